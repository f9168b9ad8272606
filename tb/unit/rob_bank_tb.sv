// Bank partition testbench
`timescale 1ps / 1ps

module rob_bank_tb;
  import rob_pkg::*;

  localparam int PERIOD = 640;
  localparam logic [SEQUENCE_BITS-1:0] HALF_RANGE = 28'h800_0000;

  // Clock and pins
  logic                       clk_core = 1'b0;
  logic                       rst_n;
  logic [2:0]                 bank_id;
  logic                       cfg_enable;
  logic [3:0]                 cfg_group_size;
  logic [SEQUENCE_BITS-1:0]   cfg_base_seq;
  logic [15:0]                cfg_timeout;
  logic [SEQUENCE_BITS-1:0]   seen_seq;
  logic                       timer_tick;
  logic                       wr_valid;
  logic [BEAT_BITS-1:0]       wr_data;
  logic [DESC_BITS-1:0]       wr_desc;
  logic                       pull;
  logic                       result_ready;
  logic                       rd_valid;
  logic [BEAT_BITS-1:0]       rd_data;
  logic                       hole_pull;
  logic                       hole_valid;
  logic [SEQUENCE_BITS-1:0]   hole_seq;
  logic [CONTRIBUTORS-1:0]    hole_missing;
  logic                       drop;
  logic                       next_incomplete;
  logic [BANK_CHAINS-1:0]     scan_out;

  always #(PERIOD / 2) clk_core = ~clk_core;

  rob_bank dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .bank_id        (bank_id),
    .cfg_enable     (cfg_enable),
    .cfg_group_size (cfg_group_size),
    .cfg_base_seq   (cfg_base_seq),
    .cfg_timeout    (cfg_timeout),
    .seen_seq       (seen_seq),
    .timer_tick     (timer_tick),
    .wr_valid       (wr_valid),
    .wr_data        (wr_data),
    .wr_desc        (wr_desc),
    .pull           (pull),
    .result_ready   (result_ready),
    .rd_valid       (rd_valid),
    .rd_data        (rd_data),
    .hole_pull      (hole_pull),
    .hole_valid     (hole_valid),
    .hole_seq       (hole_seq),
    .hole_missing   (hole_missing),
    .drop           (drop),
    .next_incomplete (next_incomplete),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // Results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // Beat records
  typedef struct {
    bit                         valid;
    logic [7:0]                 contributor;
    logic [SEQUENCE_BITS-1:0]   sequence_number;
    logic [3:0]                 beat;
    logic [BEAT_BITS-1:0]       data;
  } beat_t;

  beat_t stream [$];

  // Reference state
  int                         cycle = 0;
  bit                         model_open = 1'b0;
  int                         group = 4;
  logic [2:0]                 model_bank = '0;
  logic [SEQUENCE_BITS-1:0]   model_base = '0;
  logic [BEAT_BITS-1:0]       stored [logic [34:0]];
  int                         expected_drops = 0;
  int                         seen_drops = 0;
  int                         results_checked = 0;
  int                         beats_sent = 0;
  bit                         real_values = 1'b0;

  // Loop bound held in a variable, which keeps compiled simulators from
  // unrolling the reference once per element
  int                         element_count = ELEMENTS;

  // Pull and hole report control
  bit                         pulling = 1'b0;
  int                         pulls_left = 0;
  int                         ready_blind = 0;
  int                         pull_gap_percent = 20;
  int                         pull_cycles [$];
  int                         ready_cycles [$];
  int                         rd_count = 0;
  int                         rd_errors = 0;
  bit                         hole_polling = 1'b0;
  int                         hole_pull_cycles [$];
  int                         hole_errors = 0;
  typedef struct {
    int                       cycle;
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic [7:0]               missing;
  } report_t;
  report_t                    reports [$];
  int                         stray_outputs = 0;
  int                         unknown_outputs = 0;

  function automatic logic [34:0] key(input logic [SEQUENCE_BITS-1:0] q, input int c, input int b);
    return {q, 3'(c), 4'(b)};
  endfunction

  function automatic bit in_window(input logic [SEQUENCE_BITS-1:0] q);
    logic [SEQUENCE_BITS-1:0] distance;
    distance = q - model_base;
    return model_open && q[2:0] == model_bank && distance < 64;
  endfunction

  function automatic bit at_or_below(input logic [SEQUENCE_BITS-1:0] a, input logic [SEQUENCE_BITS-1:0] b);
    logic [SEQUENCE_BITS-1:0] difference;
    difference = b - a;
    return difference < HALF_RANGE;
  endfunction

  // Decide a beat as the window rules do
  function automatic void model_beat(input beat_t beat);
    bit accept;
    accept = in_window(beat.sequence_number) && beat.contributor < 8'(group)
             && !stored.exists(key(beat.sequence_number, beat.contributor, beat.beat));
    if (accept) begin
      stored[key(beat.sequence_number, beat.contributor, beat.beat)] = beat.data;
    end else begin
      expected_drops++;
    end
  endfunction

  // Reference reduction
  function automatic logic [15:0] round_bf16(input logic [31:0] value);
    logic [31:0] rounded;
    if (value[30:23] == 8'hFF && value[22:0] != 0) begin
      return 16'h7FC0;
    end
    rounded = value + 32'h7FFF + value[16];
    return rounded[31:16];
  endfunction

  // Widen binary32 to binary64, which holds every value exactly
  function automatic logic [63:0] widen(input logic [31:0] value);
    logic [52:0] fraction;
    int lead;
    if (value[30:23] == 8'hFF) begin
      return {value[31], 11'h7FF, value[22:0], 29'h0};
    end
    if (value[30:23] != 8'h00) begin
      return {value[31], 11'(value[30:23]) + 11'd896, value[22:0], 29'h0};
    end
    if (value[22:0] == '0) begin
      return {value[31], 63'h0};
    end
    lead = 22;
    while (!value[lead]) begin
      lead--;
    end
    fraction = 53'(value[22:0]) << (52 - lead);
    return {value[31], 11'(lead + 874), fraction[51:0]};
  endfunction

  // Round binary64 to binary32, to nearest even
  function automatic logic [31:0] narrow(input logic [63:0] value);
    int          biased;
    int          shift;
    logic [63:0] kept;
    logic [63:0] rest;
    logic [63:0] half;
    if (value[62:52] == 11'h7FF) begin
      return (value[51:0] != '0) ? 32'h7FC0_0000 : {value[63], 8'hFF, 23'h0};
    end
    if (value[62:52] == 11'h000) begin
      return {value[63], 31'h0};
    end
    biased = int'(value[62:52]) - 896;
    shift = (biased >= 1) ? 29 : 30 - biased;
    if (shift > 60) begin
      return {value[63], 31'h0};
    end
    kept = {11'h001, value[51:0]} >> shift;
    rest = {11'h001, value[51:0]} & ((64'd1 << shift) - 1);
    half = 64'd1 << (shift - 1);
    if (rest > half || (rest == half && kept[0])) begin
      kept++;
    end
    if (biased < 1) begin
      return {value[63], kept[30:0]};
    end
    if (kept[24]) begin
      kept = kept >> 1;
      biased++;
    end
    if (biased >= 255) begin
      return {value[63], 8'hFF, 23'h0};
    end
    return {value[63], 8'(biased), kept[22:0]};
  endfunction

  // Add in binary64 and round once, which equals a binary32 addition
  function automatic logic [31:0] add_fp32(input logic [31:0] a, input logic [31:0] b);
    return narrow($realtobits($bitstoreal(widen(a)) + $bitstoreal(widen(b))));
  endfunction

  function automatic logic [BEAT_BITS-1:0] expected_beat(input logic [SEQUENCE_BITS-1:0] q, input int b);
    logic [BEAT_BITS-1:0] result;
    for (int element = 0; element < element_count; element++) begin
      logic [31:0] sum;
      for (int c = 0; c < group; c++) begin
        logic [31:0] value;
        value = {stored[key(q, c, b)][element * 16 +: 16], 16'h0000};
        sum = (c == 0) ? value : add_fp32(sum, value);
      end
      result[element * 16 +: 16] = round_bf16(sum);
    end
    return result;
  endfunction

  // Test data
  function automatic logic [15:0] integer_bf16(input int value);
    logic [31:0] bits;
    bits = narrow($realtobits(real'(value)));
    return bits[31:16];
  endfunction

  function automatic logic [15:0] random_bf16();
    int kind;
    kind = $urandom_range(99);
    if (kind < 4) begin
      return {1'($urandom), 8'h00, 7'($urandom)};
    end else if (kind < 6) begin
      return {1'($urandom), 15'h0000};
    end else if (kind < 7) begin
      return {1'($urandom), 8'hFF, 7'h00};
    end else if (kind < 8) begin
      return {1'($urandom), 8'hFF, 7'($urandom_range(127, 1))};
    end else begin
      return {1'($urandom), 8'($urandom_range(140, 110)), 7'($urandom)};
    end
  endfunction

  function automatic logic [BEAT_BITS-1:0] make_data();
    logic [BEAT_BITS-1:0] data;
    for (int element = 0; element < element_count; element++) begin
      data[element * 16 +: 16] = real_values ? random_bf16() : integer_bf16($urandom_range(32) - 16);
    end
    return data;
  endfunction

  function automatic beat_t make_beat(input int c, input logic [SEQUENCE_BITS-1:0] q, input int b);
    beat_t beat;
    beat.valid = 1'b1;
    beat.contributor = 8'(c);
    beat.sequence_number = q;
    beat.beat = 4'(b);
    beat.data = make_data();
    return beat;
  endfunction

  // Queue every beat of contributors [first, last] of a sequence
  task automatic add_packets(input logic [SEQUENCE_BITS-1:0] q, input int first, input int last, inout beat_t list [$]);
    for (int c = first; c <= last; c++) begin
      for (int b = 0; b < BEATS_PER_PACKET; b++) begin
        list.push_back(make_beat(c, q, b));
      end
    end
  endtask

  task automatic shuffle(inout beat_t list [$]);
    for (int i = list.size() - 1; i > 0; i--) begin
      int j;
      beat_t swap;
      j = $urandom_range(i);
      swap = list[i];
      list[i] = list[j];
      list[j] = swap;
    end
  endtask

  // Add copies with fresh data, so a kept duplicate shows in the result
  task automatic add_duplicates(input int count, inout beat_t list [$]);
    int size;
    size = list.size();
    for (int i = 0; i < count; i++) begin
      beat_t copy;
      copy = list[$urandom_range(size - 1)];
      copy.data = make_data();
      list.push_back(copy);
    end
  endtask

  // Drive and watch the pins, once per cycle on the falling edge
  always @(negedge clk_core) begin
    cycle++;

    // Watch outputs
    if (drop === 1'b1) begin
      seen_drops++;
    end
    if (rd_valid === 1'b1) begin
      if (pull_cycles.size() == 0 || pull_cycles[0] != cycle - 2) begin
        rd_errors++;
        $display("  cycle %0d: rd_valid without a pull two cycles before", cycle);
      end else begin
        logic [BEAT_BITS-1:0] expected;
        void'(pull_cycles.pop_front());
        expected = expected_beat(model_base, rd_count);
        if (rd_data !== expected) begin
          rd_errors++;
          if (rd_errors < 6) begin
            $display("  cycle %0d: sequence %0d beat %0d got %h", cycle, model_base, rd_count, rd_data);
            $display("  %0s expected %h", "", expected);
          end
        end
        rd_count++;
        if (rd_count == BEATS_PER_PACKET) begin
          rd_count = 0;
          results_checked++;
          for (int c = 0; c < CONTRIBUTORS; c++) begin
            for (int b = 0; b < BEATS_PER_PACKET; b++) begin
              stored.delete(key(model_base, c, b));
            end
          end
          model_base += 8;
        end
      end
    end else if (pull_cycles.size() != 0 && pull_cycles[0] < cycle - 2) begin
      rd_errors++;
      void'(pull_cycles.pop_front());
      $display("  cycle %0d: pull without rd_valid two cycles later", cycle);
    end
    if (hole_valid === 1'b1) begin
      if (hole_pull_cycles.size() == 0 || hole_pull_cycles[0] != cycle - 2) begin
        hole_errors++;
        $display("  cycle %0d: hole_valid without a hole_pull two cycles before", cycle);
      end else begin
        report_t report;
        report.cycle = cycle;
        report.sequence_number = hole_seq;
        report.missing = hole_missing;
        reports.push_back(report);
      end
    end
    while (hole_pull_cycles.size() != 0 && hole_pull_cycles[0] <= cycle - 2) begin
      void'(hole_pull_cycles.pop_front());
    end
    if (rst_n === 1'b1 && cycle > 8 && (result_ready === 1'bx || rd_valid === 1'bx || hole_valid === 1'bx || drop === 1'bx
                                          || next_incomplete === 1'bx)) begin
      unknown_outputs++;
    end
    if (rst_n === 1'b0 && (result_ready !== 1'b0 || rd_valid !== 1'b0 || hole_valid !== 1'b0 || drop !== 1'b0
                           || next_incomplete !== 1'b0)) begin
      stray_outputs++;
    end

    // Tick every 16 cycles
    timer_tick = cycle % TICK_CYCLES == 0;

    // Pull results
    pull = 1'b0;
    if (ready_blind > 0) begin
      ready_blind--;
    end
    if (pulling && pulls_left == 0 && ready_blind == 0 && result_ready === 1'b1) begin
      pulls_left = BEATS_PER_PACKET;
      ready_cycles.push_back(cycle);
    end
    if (pulls_left > 0 && $urandom_range(99) >= pull_gap_percent) begin
      pull = 1'b1;
      pull_cycles.push_back(cycle);
      pulls_left--;
      if (pulls_left == 0) begin
        ready_blind = 2;
      end
    end

    // Poll hole reports
    hole_pull = hole_polling;
    if (hole_polling) begin
      hole_pull_cycles.push_back(cycle);
    end

    // Present the next beat
    wr_valid = 1'b0;
    if (stream.size() != 0) begin
      beat_t beat;
      beat = stream.pop_front();
      if (beat.valid) begin
        wr_valid = 1'b1;
        wr_data = beat.data;
        wr_desc = {beat.contributor, beat.sequence_number, beat.beat};
        beats_sent++;
        if (!at_or_below(beat.sequence_number, seen_seq)) begin
          seen_seq = beat.sequence_number;
        end
        model_beat(beat);
      end
    end
  end

  // Phase helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic reset_bank();
    rst_n = 1'b0;
    cfg_enable = 1'b0;
    pulling = 1'b0;
    pulls_left = 0;
    hole_polling = 1'b0;
    stream.delete();
    wait_cycles(6);
    pull_cycles.delete();
    hole_pull_cycles.delete();
    reports.delete();
    stored.delete();
    rd_count = 0;
    model_open = 1'b0;
    rst_n = 1'b1;
    wait_cycles(2);
  endtask

  task automatic open_window(input logic [2:0] bank, input int size, input logic [SEQUENCE_BITS-1:0] base, input int timeout);
    bank_id = bank;
    cfg_group_size = 4'(size);
    cfg_base_seq = base;
    cfg_timeout = 16'(timeout);
    seen_seq = base - 1'b1;
    wait_cycles(2);
    cfg_enable = 1'b1;
    wait_cycles(6);
    group = size;
    model_bank = bank;
    model_base = base + 3'(bank - base[2:0]);
    model_open = 1'b1;
    expected_drops = 0;
    seen_drops = 0;
    $display("cycle %0d: window open, bank %0d, N = %0d, base %0d", cycle, bank, size, model_base);
  endtask

  task automatic send(inout beat_t list [$]);
    foreach (list[i]) begin
      stream.push_back(list[i]);
    end
    list.delete();
  endtask

  task automatic wait_stream(input int limit);
    int waited;
    waited = 0;
    while (stream.size() != 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(4);
  endtask

  // Pull until the base reaches a sequence, or give up
  task automatic drain_to(input logic [SEQUENCE_BITS-1:0] target, input int limit, input string name);
    int waited;
    waited = 0;
    pulling = 1'b1;
    while (model_base != target && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(4);
    check(model_base == target, $sformatf("%s: results reached sequence %0d (at %0d)", name, target, model_base));
  endtask

  task automatic check_results(input string name, input int count_before, input int expected_count);
    check(rd_errors == 0, $sformatf("%s: every result beat matches the reference and its pull", name));
    check(results_checked - count_before == expected_count,
          $sformatf("%s: %0d results checked", name, results_checked - count_before));
    $display("cycle %0d: %s, %0d results, %0d beat errors", cycle, name, results_checked - count_before, rd_errors);
    rd_errors = 0;
  endtask

  task automatic check_drops(input string name);
    check(seen_drops == expected_drops, $sformatf("%s: drops %0d, expected %0d", name, seen_drops, expected_drops));
    $display("cycle %0d: %s, %0d drops, %0d expected", cycle, name, seen_drops, expected_drops);
    seen_drops = 0;
    expected_drops = 0;
  endtask

  // Hole report helpers
  function automatic int find_report(input logic [SEQUENCE_BITS-1:0] q);
    foreach (reports[i]) begin
      if (reports[i].sequence_number == q) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Scenarios
  task automatic scenario_scrambled_small_group();
    beat_t list [$];
    logic [SEQUENCE_BITS-1:0] base;
    int results_before;

    reset_bank();
    check(next_incomplete === 1'b0, "N=4: no sequence waits while the window is closed");
    open_window(3'd3, 4, 28'd1000, 0);
    base = model_base;
    check(next_incomplete === 1'b1, "N=4: the first sequence is incomplete before any beat");

    // Write four sequences in scrambled order with stray beats
    for (int s = 0; s < 4; s++) begin
      add_packets(base + 8 * s, 0, 3, list);
    end
    add_duplicates(40, list);
    list.push_back(make_beat(1, base + 64, 2));
    list.push_back(make_beat(1, base - 8, 2));
    list.push_back(make_beat(0, base + 800, 0));
    list.push_back(make_beat(0, base + HALF_RANGE, 0));
    list.push_back(make_beat(4, base, 0));
    list.push_back(make_beat(7, base + 8, 3));
    list.push_back(make_beat(200, base + 16, 5));
    list.push_back(make_beat(0, base + 1, 0));
    shuffle(list);
    send(list);
    wait_stream(2000);
    wait_cycles(300);
    check(result_ready === 1'b1, "N=4: a result is ready before any pull");
    check(next_incomplete === 1'b0, "N=4: the next sequence to reduce is complete while results wait");
    check_drops("N=4 scrambled write");

    results_before = results_checked;
    drain_to(base + 32, 3000, "N=4 scrambled");
    check_results("N=4 scrambled", results_before, 4);

    // Write the rest of the window while results are pulled
    // Contributor 0 of base+32 goes first, each beat followed at once by a
    // copy with other data, which must be dropped.
    results_before = results_checked;
    for (int b = 0; b < BEATS_PER_PACKET; b++) begin
      beat_t copy;
      copy = make_beat(0, base + 32, b);
      stream.push_back(copy);
      copy.data = make_data();
      stream.push_back(copy);
    end
    add_packets(base + 32, 1, 3, list);
    for (int s = 5; s < 8; s++) begin
      add_packets(base + 8 * s, 0, 3, list);
    end
    add_duplicates(20, list);
    shuffle(list);
    send(list);
    wait_stream(2000);
    drain_to(base + 64, 4000, "N=4 concurrent");
    check_results("N=4 concurrent", results_before, 4);
    check_drops("N=4 concurrent write");

    // Reuse every row, and cut a packet at the window edge
    // Beats 0 to 5 of contributor 2 of base+128 arrive while its row holds
    // base+64 and are dropped, so that slot stays incomplete after the free.
    results_before = results_checked;
    for (int b = 0; b < 6; b++) begin
      list.push_back(make_beat(2, base + 128, b));
    end
    send(list);
    wait_stream(100);
    for (int s = 8; s < 16; s++) begin
      add_packets(base + 8 * s, 0, 3, list);
    end
    shuffle(list);
    send(list);
    wait_stream(2000);
    drain_to(base + 72, 3000, "N=4 row reuse");
    for (int b = 6; b < 16; b++) begin
      list.push_back(make_beat(2, base + 128, b));
    end
    add_packets(base + 128, 0, 1, list);
    add_packets(base + 128, 3, 3, list);
    send(list);
    wait_stream(200);
    drain_to(base + 128, 4000, "N=4 row reuse");
    wait_cycles(300);
    check(result_ready === 1'b0, "N=4: a packet cut at the window edge leaves its sequence incomplete");
    for (int b = 0; b < 6; b++) begin
      list.push_back(make_beat(2, base + 128, b));
    end
    send(list);
    drain_to(base + 136, 2000, "N=4 cut packet");
    check_results("N=4 row reuse", results_before, 9);
    check_drops("N=4 row reuse");
  endtask

  task automatic scenario_full_group_wrap();
    beat_t list [$];
    logic [SEQUENCE_BITS-1:0] base;
    int results_before;

    // Reset in mid-traffic
    real_values = 1'b1;
    for (int s = 0; s < 4; s++) begin
      add_packets(model_base + 8 * s, 0, group - 1, list);
    end
    shuffle(list);
    send(list);
    pulling = 1'b1;
    wait_cycles(150);
    rst_n = 1'b0;
    wait_cycles(3);
    stray_outputs = 0;
    wait_cycles(3);
    check(stray_outputs == 0, "reset: result_ready, rd_valid, hole_valid and drop stay low in reset");
    reset_bank();
    check(result_ready === 1'b0 && rd_valid === 1'b0 && hole_valid === 1'b0, "reset: outputs low after reset");

    // Open across the sequence wrap with eight contributors
    open_window(3'd6, 8, 28'hFFF_FFEC, 0);
    base = model_base;
    results_before = results_checked;
    for (int s = 0; s < 8; s++) begin
      add_packets(base + 8 * s, 0, 7, list);
    end
    add_duplicates(64, list);
    list.push_back(make_beat(3, base - 64, 1));
    list.push_back(make_beat(9, base, 1));
    shuffle(list);
    send(list);
    pulling = 1'b1;
    wait_stream(3000);
    drain_to(base + 64, 5000, "N=8 wrap");
    check_results("N=8 wrap", results_before, 8);
    check_drops("N=8 wrap");

    // Reuse the rows past the wrap
    results_before = results_checked;
    for (int s = 8; s < 12; s++) begin
      add_packets(base + 8 * s, 0, 7, list);
    end
    shuffle(list);
    send(list);
    wait_stream(3000);
    drain_to(base + 96, 4000, "N=8 reuse");
    check_results("N=8 reuse", results_before, 4);
    check_drops("N=8 reuse");
    real_values = 1'b0;
  endtask

  task automatic scenario_timeout();
    beat_t list [$];
    logic [SEQUENCE_BITS-1:0] base;
    int start;
    int index;
    int results_before;
    int timeout;
    logic [7:0] missing;

    timeout = 12;
    reset_bank();
    open_window(3'd0, 5, 28'd0, timeout);
    base = model_base;

    // Leave contributors 1 and 3 incomplete in the base sequence
    add_packets(base, 0, 0, list);
    add_packets(base, 2, 2, list);
    add_packets(base, 4, 4, list);
    for (int b = 0; b < 15; b++) begin
      list.push_back(make_beat(1, base, b));
    end
    add_packets(base + 8, 0, 4, list);
    shuffle(list);
    start = cycle + 1;
    hole_polling = 1'b1;
    send(list);
    wait_cycles(16 * (timeout + 1) + 64 + 20);
    hole_polling = 1'b0;
    wait_cycles(4);

    index = find_report(base);
    check(index >= 0, "timeout: the incomplete base sequence is reported");
    if (index >= 0) begin
      int delay;
      delay = reports[index].cycle - 2 - start;
      check(reports[index].missing == 8'h0A, $sformatf("timeout: missing bitmap %h, expected 0a", reports[index].missing));
      check(delay >= 16 * timeout && delay <= 16 * (timeout + 1) + 64,
            $sformatf("timeout: first report %0d cycles after the first beat", delay));
      $display("cycle %0d: first hole report after %0d cycles", cycle, delay);
    end
    check(find_report(base + 8) < 0, "timeout: a complete sequence is not reported");
    check(find_report(base + 16) < 0, "timeout: a sequence beyond seen_seq is not reported");
    check(reports.size() >= 1 && reports.size() <= 2, $sformatf("timeout: %0d reports in the first window", reports.size()));

    // Check the restart
    reports.delete();
    hole_polling = 1'b1;
    wait_cycles(16 * (timeout + 1) + 8);
    hole_polling = 1'b0;
    wait_cycles(4);
    check(find_report(base) >= 0, "timeout: the timer restarts and reports again");

    // Complete the sequence while its report waits
    reports.delete();
    wait_cycles(16 * (timeout + 1) + 8);
    add_packets(base, 3, 3, list);
    list.push_back(make_beat(1, base, 15));
    send(list);
    wait_stream(100);
    hole_polling = 1'b1;
    wait_cycles(4);
    hole_polling = 1'b0;
    wait_cycles(4);
    index = find_report(base);
    check(index >= 0, "timeout: a report that waits is still sent after the sequence completes");
    if (index >= 0) begin
      check(reports[index].missing == 8'h0A, "timeout: the waiting report keeps its bitmap");
    end
    check(reports.size() == 1, $sformatf("timeout: one report pending, %0d seen", reports.size()));

    // Deliver both results
    results_before = results_checked;
    drain_to(base + 16, 3000, "timeout");
    check_results("timeout", results_before, 2);

    // Report every sequence dropped whole beyond the window
    reports.delete();
    list.push_back(make_beat(0, base + 800, 0));
    start = cycle + 1;
    hole_polling = 1'b1;
    send(list);
    wait_cycles(16 * (timeout + 1) + 64 + 20);
    hole_polling = 1'b0;
    wait_cycles(4);
    missing = 8'h1F;
    for (int s = 2; s < 10; s++) begin
      index = find_report(base + 8 * s);
      check(index >= 0 && reports[index].missing == missing,
            $sformatf("timeout: empty sequence %0d reported with bitmap 1f", base + 8 * s));
      if (index >= 0) begin
        int delay;
        delay = reports[index].cycle - 2 - start;
        check(delay >= 16 * timeout && delay <= 16 * (timeout + 1) + 64,
              $sformatf("timeout: sequence %0d first reported %0d cycles after seen_seq passed it", base + 8 * s, delay));
      end
    end

    // Stop the timers with a timeout of zero
    cfg_timeout = '0;
    wait_cycles(40);
    hole_polling = 1'b1;
    wait_cycles(16);
    hole_polling = 1'b0;
    wait_cycles(4);
    reports.delete();
    hole_polling = 1'b1;
    wait_cycles(16 * (timeout + 2));
    hole_polling = 1'b0;
    wait_cycles(4);
    check(reports.size() == 0, $sformatf("timeout: no report with a timeout of zero, %0d seen", reports.size()));
    check(hole_errors == 0, "timeout: every hole_valid follows its hole_pull by two cycles");
    check_drops("timeout");
  endtask

  task automatic scenario_drain_rate();
    beat_t list [$];
    logic [SEQUENCE_BITS-1:0] base;
    int results_before;
    int span;
    real rate;

    // Hold three complete sequences, then reduce them while ingress writes
    // the next ones as four interleaved packets, so that every pair in turn
    // is taken by writes four cycles running.
    reset_bank();
    open_window(3'd2, 8, 28'd5000, 0);
    base = model_base;
    pull_gap_percent = 0;
    for (int s = 0; s < 3; s++) begin
      add_packets(base + 8 * s, 0, 7, list);
    end
    send(list);
    wait_stream(1000);
    for (int s = 3; s < 6; s++) begin
      for (int quarter = 0; quarter < 2; quarter++) begin
        for (int b = 0; b < BEATS_PER_PACKET; b++) begin
          for (int c = 4 * quarter; c < 4 * quarter + 4; c++) begin
            list.push_back(make_beat(c, base + 8 * s, b));
          end
        end
      end
    end
    ready_cycles.delete();
    results_before = results_checked;
    pulling = 1'b1;
    send(list);
    drain_to(base + 48, 3000, "drain rate");
    check_results("drain rate", results_before, 6);
    span = ready_cycles.size() >= 3 ? ready_cycles[2] - ready_cycles[0] : 0;
    rate = span > 0 ? 2.0 * 16 * 8 / span : 0.0;
    $display("cycle %0d: bank drain rate %0.3f beats per cycle under interleaved writes, LANES/16 = %0.3f", cycle, rate, LANES / 16.0);
    check(rate >= 0.9 * LANES / 16.0, $sformatf("drain rate %0.3f reaches 90%% of LANES/16", rate));
    pull_gap_percent = 20;
  endtask

  // Run
  initial begin
    rst_n = 1'b0;
    bank_id = '0;
    cfg_enable = 1'b0;
    cfg_group_size = 4'd4;
    cfg_base_seq = '0;
    cfg_timeout = '0;
    seen_seq = '0;
    timer_tick = 1'b0;
    wr_valid = 1'b0;
    wr_data = '0;
    wr_desc = '0;
    pull = 1'b0;
    hole_pull = 1'b0;
    void'($urandom(1));

    $display("bank testbench, %0d lanes", LANES);
    scenario_scrambled_small_group();
    scenario_full_group_wrap();
    scenario_timeout();
    scenario_drain_rate();
    check(scan_out == '0, "scan_out is tied low");
    check(unknown_outputs == 0, $sformatf("no control output is unknown out of reset (%0d cycles)", unknown_outputs));

    $display("%0d beats presented, %0d results checked", beats_sent, results_checked);
    if (failed != 0) begin
      $error("bank testbench: %0d checks failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #(PERIOD * 200000);
    $error("bank testbench: time limit reached");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
