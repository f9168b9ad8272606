// Pin-level checks and window model of the engine
module rob_tb_scoreboard
  import rob_pkg::*;
  import rob_tb_common::*;
(
  input logic                           clk_core,
  input logic                           clk_axil,
  input logic                           rst_core_n,
  input logic                           rst_axil_n,

  input logic [PORTS-1:0]               ing_valid,
  input logic [PORTS*BEAT_BITS-1:0]     ing_data,
  input logic [PORTS*DESC_BITS-1:0]     ing_desc,
  input logic [PORTS*BANKS-1:0]         ing_credit,
  input logic                           ing_link_up,

  input logic                           egr_valid,
  input logic [BEAT_BITS-1:0]           egr_data,
  input logic [DESC_BITS-1:0]           egr_desc,
  input logic                           egr_credit,
  input logic                           egr_link_up,

  input logic                           rtx_valid,
  input logic [RTX_BITS-1:0]            rtx_data,
  input logic                           rtx_ready,

  input logic                           s_axil_awvalid,
  input logic                           s_axil_awready,
  input logic                           s_axil_wvalid,
  input logic                           s_axil_wready,
  input logic                           s_axil_bvalid,
  input logic                           s_axil_bready,
  input logic [1:0]                     s_axil_bresp,
  input logic                           s_axil_arvalid,
  input logic                           s_axil_arready,
  input logic                           s_axil_rvalid,
  input logic                           s_axil_rready,
  input logic [31:0]                    s_axil_rdata,
  input logic [1:0]                     s_axil_rresp
);

  localparam longint NEVER = -1;
  localparam int     HALF_RANGE = 1 << (SEQUENCE_BITS - 1);
  localparam logic [15:0] FULL_SLOT = 16'hFFFF;

  // A beat is written at most this many cycles after the sender presents it.
  localparam int     WRITE_SLACK = 8;

  // rising edges from a reset pin change to the reset taking effect or ending
  localparam int     CORE_RESET_EDGES = 4;
  localparam int     AXIL_RESET_EDGES = 3;

  // configuration of the engine as the test programs it
  int          group_size;
  int unsigned base_seq;
  int unsigned salt;
  int          data_mode;
  int          timeout;
  bit          timing_checks;
  bit          deadline_checks;
  bit          far_raises;
  longint      enable_cycle;

  // reset synchronizer models, one stage per edge counted from the pin
  logic        core_sync [CORE_RESET_EDGES];
  logic        axil_sync [AXIL_RESET_EDGES];
  bit          core_in_reset;
  bit          axil_in_reset;
  bit          core_armed;
  bit          axil_armed;
  longint      core_reset_end_cycle;
  longint      cycle;

  // ingress model
  logic [PORTS*BANKS-1:0] credit_delay1;
  logic [PORTS*BANKS-1:0] credit_delay2;
  bit          window_open;
  int unsigned seen_max;
  longint      transfers;
  longint      drop_ingress_expected;
  longint      drop_bank_certain;
  longint      drop_bank_uncertain;
  logic [15:0] accepted [int];
  logic [15:0] maybe [int];
  longint      slot_done [int];
  longint      slot_possible [int];
  longint      first_seen [int];
  longint      entry_lower [int];
  longint      entry_upper [int];
  int unsigned lower_cover;
  int unsigned upper_cover;

  // presentations of watched descriptors with their credits
  int          watch_count [logic [DESC_BITS-1:0]];
  longint      watch_first [logic [DESC_BITS-1:0]];
  longint      watch_last [logic [DESC_BITS-1:0]];

  // egress model
  int unsigned next_seq;
  int          next_beat;
  int          engine_credits;
  longint      results;
  longint      egress_beats;
  longint      egress_start [int];

  // AXI4-Lite handshakes in flight
  int          reads_open;
  int          write_addresses_open;
  int          write_data_open;
  bit          read_waiting;
  bit          write_waiting;
  logic [33:0] read_held;
  logic [1:0]  write_held;

  // retransmit model
  longint      reports;
  int          report_count [int];
  longint      first_report [int];
  longint      last_report [int];
  logic [7:0]  last_missing [int];
  longint      deadline_base [int];
  longint      first_report_max;
  bit          rtx_waiting;
  bit          rtx_taken;
  logic [RTX_BITS-1:0] rtx_held;

  initial begin
    group_size = 4;
    base_seq = 0;
    salt = 1;
    data_mode = MODE_NORMAL;
    timeout = 1024;
    timing_checks = 1'b1;
    deadline_checks = 1'b0;
    far_raises = 1'b0;
    enable_cycle = 0;
    for (int i = 0; i < CORE_RESET_EDGES; i++) begin
      core_sync[i] = 1'b1;
    end
    for (int i = 0; i < AXIL_RESET_EDGES; i++) begin
      axil_sync[i] = 1'b1;
    end
    core_in_reset = 1'b0;
    axil_in_reset = 1'b0;
    core_armed = 1'b0;
    axil_armed = 1'b0;
    core_reset_end_cycle = 0;
    cycle = 0;
    axil_idle();
    reset_state();
  end

  function automatic void axil_idle();
    reads_open = 0;
    write_addresses_open = 0;
    write_data_open = 0;
    read_waiting = 1'b0;
    write_waiting = 1'b0;
  endfunction

  // Responses answer an accepted request and hold until taken
  function automatic void check_axil_protocol();
    if (s_axil_rvalid === 1'b1 && reads_open == 0) begin
      fail("s_axil_rvalid without an accepted read");
    end
    if (read_waiting && (s_axil_rvalid !== 1'b1 || {s_axil_rdata, s_axil_rresp} !== read_held)) begin
      fail($sformatf("read response %h changed or withdrawn before s_axil_rready", read_held));
    end
    if (s_axil_bvalid === 1'b1 && (write_addresses_open == 0 || write_data_open == 0)) begin
      fail("s_axil_bvalid without an accepted write");
    end
    if (write_waiting && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== write_held)) begin
      fail($sformatf("write response %b changed or withdrawn before s_axil_bready", write_held));
    end
    read_waiting = (s_axil_rvalid === 1'b1) && (s_axil_rready !== 1'b1);
    read_held = {s_axil_rdata, s_axil_rresp};
    write_waiting = (s_axil_bvalid === 1'b1) && (s_axil_bready !== 1'b1);
    write_held = s_axil_bresp;

    // count the handshakes of this edge
    if (s_axil_rvalid === 1'b1 && s_axil_rready === 1'b1 && reads_open > 0) begin
      reads_open--;
    end
    if (s_axil_bvalid === 1'b1 && s_axil_bready === 1'b1 && write_addresses_open > 0 && write_data_open > 0) begin
      write_addresses_open--;
      write_data_open--;
    end
    if (s_axil_arvalid === 1'b1 && s_axil_arready === 1'b1) begin
      reads_open++;
    end
    if (s_axil_awvalid === 1'b1 && s_axil_awready === 1'b1) begin
      write_addresses_open++;
    end
    if (s_axil_wvalid === 1'b1 && s_axil_wready === 1'b1) begin
      write_data_open++;
    end
  endfunction

  function automatic void fail(input string message);
    bench_error("scoreboard", $sformatf("cycle %0d: %s", cycle, message));
  endfunction

  // Engine state lost in a core reset
  function automatic void reset_state();
    credit_delay1 = '0;
    credit_delay2 = '0;
    window_open = 1'b0;
    seen_max = seq_add(base_seq, -1);
    transfers = 0;
    drop_ingress_expected = 0;
    drop_bank_certain = 0;
    drop_bank_uncertain = 0;
    accepted.delete();
    maybe.delete();
    slot_done.delete();
    slot_possible.delete();
    first_seen.delete();
    entry_lower.delete();
    entry_upper.delete();
    next_seq = base_seq;
    next_beat = 0;
    engine_credits = 0;
    results = 0;
    egress_beats = 0;
    egress_start.delete();
    reports = 0;
    report_count.delete();
    first_report.delete();
    last_report.delete();
    last_missing.delete();
    deadline_base.delete();
    rtx_waiting = 1'b0;
    rtx_taken = 1'b0;
    rtx_held = '0;
  endfunction

  // Slot and sequence state
  function automatic int slot_key(input int unsigned sequence_number, input int contributor);
    return int'({1'b0, sequence_number[SEQUENCE_BITS-1:0], contributor[2:0]});
  endfunction

  function automatic logic [15:0] slot_accepted(input int unsigned sequence_number, input int contributor);
    int key;
    key = slot_key(sequence_number, contributor);
    return accepted.exists(key) ? accepted[key] : 16'h0000;
  endfunction

  function automatic logic [15:0] slot_maybe(input int unsigned sequence_number, input int contributor);
    int key;
    key = slot_key(sequence_number, contributor);
    return maybe.exists(key) ? maybe[key] : 16'h0000;
  endfunction

  function automatic bit seq_certainly_complete(input int unsigned sequence_number);
    for (int c = 0; c < group_size; c++) begin
      if (slot_accepted(sequence_number, c) != FULL_SLOT) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit seq_possibly_complete(input int unsigned sequence_number);
    for (int c = 0; c < group_size; c++) begin
      if ((slot_accepted(sequence_number, c) | slot_maybe(sequence_number, c)) != FULL_SLOT) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Cycle at which the last beat of a sequence was presented, or NEVER
  function automatic longint seq_complete_cycle(input int unsigned sequence_number);
    longint latest = 0;
    int     key;
    for (int c = 0; c < group_size; c++) begin
      key = slot_key(sequence_number, c);
      if (!slot_done.exists(key)) begin
        return NEVER;
      end
      if (slot_done[key] > latest) begin
        latest = slot_done[key];
      end
    end
    return latest;
  endfunction

  function automatic longint seq_egress_cycle(input int unsigned sequence_number);
    int key;
    key = int'(sequence_number);
    return egress_start.exists(key) ? egress_start[key] : NEVER;
  endfunction

  // Highest B that the engine may have reached: pulls need credits and complete sequences
  function automatic int unsigned window_high();
    int unsigned high;
    int          steps;
    high = next_seq;
    steps = (next_beat + engine_credits + WRITE_SLACK) / BEATS_PER_PACKET;
    for (int i = 0; i < steps; i++) begin
      if (!seq_possibly_complete(high)) begin
        return high;
      end
      high = seq_add(high, 1);
    end
    return high;
  endfunction

  function automatic void note_slot(input int unsigned sequence_number, input int contributor);
    int key;
    key = slot_key(sequence_number, contributor);
    if (slot_accepted(sequence_number, contributor) == FULL_SLOT && !slot_done.exists(key)) begin
      slot_done[key] = cycle;
    end
    if ((slot_accepted(sequence_number, contributor) | slot_maybe(sequence_number, contributor)) == FULL_SLOT
        && !slot_possible.exists(key)) begin
      slot_possible[key] = cycle;
    end
  endfunction

  // Raise SEEN_SEQ by the beats of one cycle, each compared with its value before the cycle
  // A sequence gets its time of first sight here if the window has reached it, else when it enters.
  function automatic void note_seen(input int unsigned sequences [$]);
    int unsigned distance;
    int unsigned farthest;
    int unsigned raised;
    int unsigned sequence_number;
    farthest = 0;
    foreach (sequences[i]) begin
      distance = seq_distance(seen_max, sequences[i]);
      if (distance < HALF_RANGE && distance > farthest) begin
        farthest = distance;
      end
    end
    if (farthest == 0) begin
      return;
    end
    if (farthest > 4096 && !far_raises) begin
      fail($sformatf("beat for sequence %0d far ahead of every other", seq_add(seen_max, farthest)));
    end
    raised = seen_max;
    seen_max = seq_add(seen_max, farthest);
    for (int i = 0; i <= int'(seq_distance(next_seq, lower_cover)); i++) begin
      sequence_number = seq_add(next_seq, i);
      distance = seq_distance(raised, sequence_number);
      if (distance != 0 && distance <= farthest) begin
        first_seen[int'(sequence_number)] = cycle;
      end
    end
  endfunction

  // Apply the window rules to one beat presented with its credit
  function automatic void take_beat(input logic [DESC_BITS-1:0] desc);
    int unsigned sequence_number;
    int unsigned distance;
    int          contributor;
    int          beat;
    int          key;
    logic [15:0] held;
    logic [15:0] unsure;

    sequence_number = desc_sequence(desc);
    contributor = desc_contributor(desc);
    beat = desc_beat(desc);
    transfers++;

    // drop other contributors, old sequences, complete sequences and copies
    if (contributor >= group_size) begin
      drop_bank_certain++;
      return;
    end
    distance = seq_distance(next_seq, sequence_number);
    if (distance >= HALF_RANGE || seq_certainly_complete(sequence_number)) begin
      drop_bank_certain++;
      return;
    end
    key = slot_key(sequence_number, contributor);
    held = slot_accepted(sequence_number, contributor);
    unsure = slot_maybe(sequence_number, contributor);
    if (held[beat]) begin
      drop_bank_certain++;
      return;
    end

    // take a beat inside the window; of two copies exactly one is dropped
    if (distance < WINDOW) begin
      held[beat] = 1'b1;
      accepted[key] = held;
      if (unsure[beat]) begin
        unsure[beat] = 1'b0;
        maybe[key] = unsure;
        drop_bank_uncertain--;
        drop_bank_certain++;
      end
      note_slot(sequence_number, contributor);
      return;
    end

    // drop a beat beyond the highest possible window, else leave its outcome open
    if (seq_distance(window_high(), sequence_number) >= WINDOW) begin
      drop_bank_certain++;
      return;
    end
    if (unsure[beat]) begin
      drop_bank_certain++;
      return;
    end
    unsure[beat] = 1'b1;
    maybe[key] = unsure;
    drop_bank_uncertain++;
    note_slot(sequence_number, contributor);
  endfunction

  // Check one egress beat against the reference
  function automatic void take_result(input logic [DESC_BITS-1:0] desc, input logic [BEAT_BITS-1:0] data);
    logic [DESC_BITS-1:0] expected_desc;
    logic [BEAT_BITS-1:0] expected_data;
    expected_desc = {8'h00, next_seq[SEQUENCE_BITS-1:0], next_beat[3:0]};
    if (desc !== expected_desc) begin
      fail($sformatf("egress descriptor %h, expected sequence %0d beat %0d", desc, next_seq, next_beat));
    end
    if (next_beat == 0) begin
      egress_start[int'(next_seq)] = cycle;
      if (!seq_possibly_complete(next_seq)) begin
        fail($sformatf("result for sequence %0d, which is not complete", next_seq));
      end
    end
    expected_data = expected_beat(salt, data_mode, next_seq, next_beat, group_size);
    if (data !== expected_data) begin
      for (int i = 0; i < ELEMENTS; i++) begin
        if (data[16*i +: 16] !== expected_data[16*i +: 16]) begin
          fail($sformatf("sequence %0d beat %0d element %0d is %h, expected %h", next_seq, next_beat, i,
                         data[16*i +: 16], expected_data[16*i +: 16]));
          break;
        end
      end
    end
    egress_beats++;
    next_beat++;
    if (next_beat == BEATS_PER_PACKET) begin
      for (int c = 0; c < group_size; c++) begin
        accepted[slot_key(next_seq, c)] = FULL_SLOT;
        note_slot(next_seq, c);
      end
      results++;
      next_beat = 0;
      next_seq = seq_add(next_seq, 1);
    end
  endfunction

  // Earliest cycle at which a first hole report can be queued
  function automatic longint earliest_report(input int unsigned sequence_number);
    longint start;
    int     key;
    key = int'(sequence_number);
    start = entry_lower[key];
    if (first_seen[key] > start) begin
      start = first_seen[key];
    end
    return start + 64'(TICK_CYCLES * timeout);
  endfunction

  // Check one transferred retransmit request
  function automatic void take_report(input logic [RTX_BITS-1:0] data);
    int unsigned sequence_number;
    logic [7:0]  missing;
    logic [2:0]  bank;
    longint      earliest;
    longint      latest;
    int          key;

    sequence_number = 32'(data[63:36]);
    missing = data[35:28];
    bank = data[27:25];
    key = int'(sequence_number);
    reports++;

    if (data[24:0] != '0) begin
      fail($sformatf("retransmit request %h has reserved bits set", data));
    end
    if (bank != sequence_number[2:0]) begin
      fail($sformatf("retransmit request for sequence %0d names bank %0d", sequence_number, bank));
    end
    if (missing == 8'h00) begin
      fail($sformatf("retransmit request for sequence %0d names no contributor", sequence_number));
    end
    if (!first_seen.exists(key)) begin
      fail($sformatf("retransmit request for sequence %0d, which no beat has reached", sequence_number));
      return;
    end
    if (!entry_lower.exists(key) || seq_distance(window_high(), sequence_number) >= WINDOW
        && seq_distance(window_high(), sequence_number) < HALF_RANGE) begin
      fail($sformatf("retransmit request for sequence %0d, which has not entered the window", sequence_number));
      return;
    end

    // check the timer against the first event that can start it
    earliest = earliest_report(sequence_number);
    if (!report_count.exists(key)) begin
      report_count[key] = 0;
      first_report[key] = cycle;
      if (timing_checks && timeout > 0 && cycle < earliest) begin
        fail($sformatf("first report of sequence %0d %0d cycles early", sequence_number, earliest - cycle));
      end
      if (deadline_checks && timeout > 0 && first_seen.exists(key) && entry_upper.exists(key)) begin
        latest = (first_seen[key] > entry_upper[key]) ? first_seen[key] : entry_upper[key];
        if (cycle - latest > first_report_max) begin
          first_report_max = cycle - latest;
        end
        if (cycle > latest + 64'(TICK_CYCLES * (timeout + 1) + REPORT_MARGIN)) begin
          fail($sformatf("first report of sequence %0d %0d cycles after its timer could start, %0d allowed",
                         sequence_number, cycle - latest, TICK_CYCLES * (timeout + 1) + REPORT_MARGIN));
        end
      end
    end
    report_count[key]++;
    last_report[key] = cycle;
    last_missing[key] = missing;

    // check each contributor's bit against what was presented
    for (int c = 0; c < 8; c++) begin
      int slot;
      slot = slot_key(sequence_number, c);
      if (c >= group_size) begin
        if (missing[c]) begin
          fail($sformatf("report of sequence %0d names contributor %0d beyond the group", sequence_number, c));
        end
      end else if (missing[c]) begin
        if (timing_checks && slot_done.exists(slot) && slot_done[slot] + longint'(WRITE_SLACK) < earliest) begin
          fail($sformatf("report of sequence %0d names contributor %0d, complete since cycle %0d",
                         sequence_number, c, slot_done[slot]));
        end
      end else if (!slot_possible.exists(slot)) begin
        fail($sformatf("report of sequence %0d leaves out contributor %0d, which is incomplete", sequence_number, c));
      end
    end
  endfunction

  // Every incomplete sequence is reported within its timeout while reports flow freely
  function automatic void check_deadlines();
    int unsigned sequence_number;
    longint      start;
    int          key;
    for (int i = 0; i < WINDOW; i++) begin
      sequence_number = seq_add(next_seq, i);
      key = int'(sequence_number);
      if (first_seen.exists(key) && entry_upper.exists(key) && !seq_possibly_complete(sequence_number)) begin
        start = (first_seen[key] > entry_upper[key]) ? first_seen[key] : entry_upper[key];
        if (last_report.exists(key) && last_report[key] > start) begin
          start = last_report[key];
        end
        if (deadline_base.exists(key) && deadline_base[key] > start) begin
          start = deadline_base[key];
        end
        if (cycle > start + 64'(TICK_CYCLES * (timeout + 1) + REPORT_MARGIN)) begin
          fail($sformatf("sequence %0d incomplete since cycle %0d with no report", sequence_number, start));
          deadline_base[key] = cycle;
        end
      end
    end
  endfunction

  // Mark the sequences that the window may have reached
  function automatic void cover_window();
    int unsigned target;
    target = seq_add(window_high(), WINDOW - 1);
    while (seq_distance(lower_cover, target) != 0 && seq_distance(lower_cover, target) < HALF_RANGE) begin
      lower_cover = seq_add(lower_cover, 1);
      entry_lower[int'(lower_cover)] = cycle;
      if (seq_at_or_below(lower_cover, seen_max)) begin
        first_seen[int'(lower_cover)] = cycle;
      end else begin
        first_seen.delete(int'(lower_cover));
      end
    end
    target = seq_add(next_seq, WINDOW - 1);
    while (seq_distance(upper_cover, target) != 0 && seq_distance(upper_cover, target) < HALF_RANGE) begin
      upper_cover = seq_add(upper_cover, 1);
      entry_upper[int'(upper_cover)] = cycle;
    end
  endfunction

  function automatic void open_window();
    longint opened;
    window_open = 1'b1;
    next_seq = base_seq;
    next_beat = 0;
    seen_max = seq_add(base_seq, -1);
    opened = (enable_cycle > core_reset_end_cycle) ? enable_cycle : core_reset_end_cycle;
    for (int i = 0; i < WINDOW; i++) begin
      entry_lower[int'(seq_add(base_seq, i))] = opened;
      entry_upper[int'(seq_add(base_seq, i))] = cycle;
    end
    lower_cover = seq_add(base_seq, WINDOW - 1);
    upper_cover = lower_cover;
  endfunction

  // Control outputs while the core domain is in reset
  function automatic void check_core_reset_outputs();
    if (ing_credit !== '0 || ing_link_up !== 1'b0 || egr_valid !== 1'b0 || egr_link_up !== 1'b0 || rtx_valid !== 1'b0) begin
      fail($sformatf("core in reset but credit %h ing_link_up %b egr_valid %b egr_link_up %b rtx_valid %b",
                     ing_credit, ing_link_up, egr_valid, egr_link_up, rtx_valid));
    end
  endfunction

  // Credit rules of the ingress link
  function automatic void check_credits();
    logic [BANKS-1:0] bank_credits;
    if ($isunknown(ing_credit) || $isunknown(ing_link_up) || $isunknown(egr_valid) || $isunknown(egr_link_up)
        || $isunknown(rtx_valid)) begin
      fail("control output unknown after reset");
      return;
    end
    if (ing_link_up !== 1'b1 && ing_credit != '0) begin
      fail($sformatf("credit %h while ing_link_up is 0", ing_credit));
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_credits[b] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (!$onehot0(ing_credit[p*BANKS +: BANKS])) begin
        fail($sformatf("port %0d got credits %b in one cycle", p, ing_credit[p*BANKS +: BANKS]));
      end
      for (int b = 0; b < BANKS; b++) begin
        if (ing_credit[p*BANKS + b]) begin
          if (bank_credits[b]) begin
            fail($sformatf("bank %0d credited to two ports in one cycle", b));
          end
          bank_credits[b] = 1'b1;
        end
      end
    end
    if (egr_valid === 1'b1 && egr_link_up !== 1'b1) begin
      fail("egress beat while egr_link_up is 0");
    end
  endfunction

  always @(posedge clk_core) begin
    int unsigned presented [$];
    cycle++;

    // judge the cycle that just ended
    if (core_armed && core_in_reset) begin
      check_core_reset_outputs();
    end
    if (core_armed && !core_in_reset) begin
      check_credits();

      // match ingress beats to the credits of two cycles before
      presented.delete();
      for (int p = 0; p < PORTS; p++) begin
        if (ing_valid[p] === 1'b1) begin
          logic [DESC_BITS-1:0] desc;
          int unsigned          bank;
          desc = ing_desc[p*DESC_BITS +: DESC_BITS];
          bank = desc_sequence(desc) % BANKS;
          if (credit_delay2[p*BANKS + bank] && window_open) begin
            if (ing_data[p*BEAT_BITS +: BEAT_BITS] !== beat_data(salt, data_mode, desc_sequence(desc),
                                                                 desc_contributor(desc), desc_beat(desc))) begin
              fail($sformatf("bench sent data of another epoch for %h", desc));
            end
            if (watch_count.exists(desc)) begin
              watch_count[desc]++;
              if (watch_count[desc] == 1) begin
                watch_first[desc] = cycle;
              end
              watch_last[desc] = cycle;
            end
            presented.push_back(desc_sequence(desc));
            take_beat(desc);
          end else if (window_open && ing_link_up === 1'b1) begin
            drop_ingress_expected++;
          end
        end
      end

      note_seen(presented);

      // check egress beats and count their credits
      if (egr_link_up !== 1'b1) begin
        engine_credits = 0;
      end
      if (egr_valid === 1'b1) begin
        if (!window_open) begin
          fail("egress beat before the engine was enabled");
        end else begin
          if (engine_credits <= 0) begin
            fail("egress beat without a credit");
          end else begin
            engine_credits--;
          end
          take_result(egr_desc, egr_data);
        end
      end
      if (egr_credit === 1'b1 && egr_link_up === 1'b1) begin
        engine_credits++;
      end

      // check retransmit requests, held stable until taken
      if (rtx_waiting && (rtx_valid !== 1'b1 || rtx_data !== rtx_held)) begin
        fail($sformatf("retransmit request %h changed or withdrawn before it was taken", rtx_held));
      end
      if (rtx_taken && rtx_valid !== 1'b0) begin
        fail("retransmit request presented in the cycle after a transfer");
      end
      if (rtx_valid === 1'b1 && rtx_ready === 1'b1) begin
        take_report(rtx_data);
      end
      rtx_waiting = (rtx_valid === 1'b1) && (rtx_ready !== 1'b1);
      rtx_taken = (rtx_valid === 1'b1) && (rtx_ready === 1'b1);
      rtx_held = rtx_data;

      // follow the link-up outputs
      if (ing_link_up === 1'b1 && !window_open) begin
        open_window();
      end else if (ing_link_up !== 1'b1 && window_open) begin
        fail("ing_link_up fell outside a core reset");
      end
      if (cycle >= core_reset_end_cycle + 9 && egr_link_up !== 1'b1) begin
        fail("egr_link_up low more than 8 cycles after the core reset ended");
      end
      if (window_open) begin
        cover_window();
        if (deadline_checks && timeout > 0 && cycle % 8 == 0) begin
          check_deadlines();
        end
      end
    end

    // shift the credit history
    credit_delay2 = credit_delay1;
    credit_delay1 = (core_in_reset || ing_link_up !== 1'b1) ? '0 : ing_credit;

    // shift the core reset pin through one stage per edge
    for (int i = CORE_RESET_EDGES - 1; i > 0; i--) begin
      core_sync[i] = core_sync[i-1];
    end
    core_sync[0] = rst_core_n;
    if (core_sync[CORE_RESET_EDGES-1] !== 1'b1) begin
      if (!core_in_reset) begin
        core_armed = 1'b1;
      end
      core_in_reset = 1'b1;
      reset_state();
    end else if (core_in_reset) begin
      core_in_reset = 1'b0;
      core_reset_end_cycle = cycle;
    end
  end

  // Judge AXI handshakes half a core cycle before each rising edge of clk_axil, where both sides have settled
  always @(negedge clk_core) begin
    if (clk_axil === 1'b0) begin
      if (axil_armed && !axil_in_reset) begin
        check_axil_protocol();
      end else begin
        axil_idle();
      end
    end
  end

  // AXI outputs while the AXI domain is in reset
  always @(posedge clk_axil) begin
    if (axil_armed && axil_in_reset) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_bvalid !== 1'b0 || s_axil_arready !== 1'b0
          || s_axil_rvalid !== 1'b0) begin
        fail($sformatf("AXI in reset but awready %b wready %b bvalid %b arready %b rvalid %b",
                       s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid));
      end
    end
    if (axil_armed && !axil_in_reset) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid})) begin
        fail("AXI control output unknown after reset");
      end
    end

    // shift the AXI reset pin; its outputs fall one edge before the reset takes effect
    for (int i = AXIL_RESET_EDGES - 1; i > 0; i--) begin
      axil_sync[i] = axil_sync[i-1];
    end
    axil_sync[0] = rst_axil_n;
    if (axil_sync[AXIL_RESET_EDGES-2] !== 1'b1 || axil_sync[AXIL_RESET_EDGES-1] !== 1'b1) begin
      axil_armed = 1'b1;
      axil_in_reset = 1'b1;
    end else begin
      axil_in_reset = 1'b0;
    end
  end

endmodule
