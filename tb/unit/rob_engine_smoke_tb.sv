// Engine smoke testbench
module rob_engine_smoke_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import rob_pkg::*;
  import rob_engine_smoke_pkg::*;

  localparam int PERIOD = 640;

  // register byte addresses
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] GROUP_SIZE = 12'h008;
  localparam logic [11:0] BASE_SEQ = 12'h00C;
  localparam logic [11:0] TIMEOUT = 12'h010;
  localparam logic [11:0] NEXT_SEQ = 12'h018;
  localparam logic [11:0] SEEN_SEQ = 12'h01C;
  localparam logic [11:0] DROP_INGRESS = 12'h024;
  localparam logic [11:0] HOLE_REPORTS = 12'h028;
  localparam logic [11:0] RESULTS = 12'h02C;

  // traffic: N = 4, sixteen sequences from a base just below a wrap of bank order
  localparam int GROUP = 4;
  localparam int SEQUENCES = 16;
  localparam logic [SEQUENCE_BITS-1:0] BASE = 28'h0FF_FFFB;
  localparam int HOLE_OFFSET = 5;
  localparam int HOLE_CONTRIBUTOR = 3;
  localparam int TIMEOUT_TICKS = 32;

  // egress neighbour
  localparam int EGRESS_CREDITS = 16;
  localparam int CREDIT_RETURN = 3;

  logic                                  clk_core;
  logic                                  clk_axil;
  logic                                  rst_core_n;
  logic                                  rst_axil_n;
  logic [PORTS-1:0]                      ing_valid;
  logic [PORTS*BEAT_BITS-1:0]            ing_data;
  logic [PORTS*DESC_BITS-1:0]            ing_desc;
  logic [PORTS*BANKS*REQUEST_BITS-1:0]   ing_req;
  logic [PORTS*BANKS-1:0]                ing_credit;
  logic                                  ing_link_up;
  logic                                  egr_valid;
  logic [BEAT_BITS-1:0]                  egr_data;
  logic [DESC_BITS-1:0]                  egr_desc;
  logic                                  egr_credit;
  logic                                  egr_link_up;
  logic                                  rtx_valid;
  logic [RTX_BITS-1:0]                   rtx_data;
  logic                                  rtx_ready;
  logic                                  s_axil_awvalid;
  logic                                  s_axil_awready;
  logic [11:0]                           s_axil_awaddr;
  logic [2:0]                            s_axil_awprot;
  logic                                  s_axil_wvalid;
  logic                                  s_axil_wready;
  logic [31:0]                           s_axil_wdata;
  logic [3:0]                            s_axil_wstrb;
  logic                                  s_axil_bvalid;
  logic                                  s_axil_bready;
  logic [1:0]                            s_axil_bresp;
  logic                                  s_axil_arvalid;
  logic                                  s_axil_arready;
  logic [11:0]                           s_axil_araddr;
  logic [2:0]                            s_axil_arprot;
  logic                                  s_axil_rvalid;
  logic                                  s_axil_rready;
  logic [31:0]                           s_axil_rdata;
  logic [1:0]                            s_axil_rresp;
  logic                                  scan_en;
  logic                                  test_mode;
  logic [SCAN_CHAINS-1:0]                scan_in;
  logic [SCAN_CHAINS-1:0]                scan_out;

  typedef struct {
    logic [DESC_BITS-1:0] desc;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  int passed = 0;
  int failed = 0;

  // Checks made every cycle or beat count misses here and pass or fail
  // once at the end.
  int misses [string];
  longint cycle = 0;

  // sender state: beats held per port and bank, beats due per port and cycle
  beat_t  held [PORTS][BANKS][$];
  beat_t  due [PORTS][longint];
  longint capture_time [logic [DESC_BITS-1:0]];
  logic   withheld_sent = 1'b0;
  longint credits_seen = 0;

  // beats that the engine must drop: one for another bank than its
  // credit names, one without a credit
  localparam logic [SEQUENCE_BITS-1:0] STRAY = BASE + SEQUENCE_BITS'(100);
  logic   misdirect = 1'b0;
  logic   uncredited = 1'b0;

  // egress neighbour state
  int     credits_to_grant = 0;
  logic [CREDIT_RETURN-1:0] returning = '0;
  int     egress_beats = 0;
  logic   egress_link_seen = 1'b0;
  longint egress_time [$];

  // retransmit state
  int     rtx_requests = 0;
  int     rtx_wait = 0;
  longint link_write_cycle = 0;

  rob_engine dut (.*);

  // generate both clocks with aligned rising edges
  initial begin
    forever begin
      clk_core = 1'b1;
      clk_axil = 1'b1;
      #(PERIOD/2);
      clk_core = 1'b0;
      #(PERIOD/2);
      clk_core = 1'b1;
      clk_axil = 1'b0;
      #(PERIOD/2);
      clk_core = 1'b0;
      #(PERIOD/2);
    end
  end

  // stop a hung run
  initial begin
    #(20000 * PERIOD);
    $display("FAIL time-out after %0d cycles, %0d egress beats", cycle, egress_beats);
    foreach (misses[name]) begin
      $display("%s: %0d misses", name, misses[name]);
    end
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

  task automatic check(input string name, input logic ok);
    if (ok === 1'b1) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at cycle %0d", name, cycle);
    end
  endtask

  task automatic watch(input string name, input logic ok);
    if (!misses.exists(name)) begin
      misses[name] = 0;
    end
    if (ok !== 1'b1) begin
      if (misses[name] < 4) begin
        $display("MISS %s at cycle %0d", name, cycle);
      end
      misses[name]++;
    end
  endtask

  function automatic logic [BEAT_BITS-1:0] payload(input int q, input int c, input int k);
    logic [BEAT_BITS-1:0] value;
    for (int w = 0; w < BEAT_BITS / 32; w++) begin
      value[32*w +: 32] = 32'h9E37_79B9 * 32'(q * 131 + c * 17 + k * 7 + w + 1);
    end
    return value;
  endfunction

  function automatic logic [BEAT_BITS-1:0] expected_result(input int q, input int k);
    logic [BEAT_BITS-1:0] value = '0;
    for (int c = 0; c < GROUP; c++) begin
      value = value ^ payload(q, c, k);
    end
    return value;
  endfunction

  // queue one packet at the port that the spray picks for it
  task automatic queue_packet(input logic [SEQUENCE_BITS-1:0] q, input int c);
    int p = (c + int'(q)) % PORTS;
    for (int k = 0; k < BEATS_PER_PACKET; k++) begin
      held[p][q[2:0]].push_back('{desc: {8'(c), q, 4'(k)}, data: payload(int'(q), c, k)});
    end
  endtask

  // AXI4-Lite accesses
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    logic address_done = 1'b0;
    logic data_done = 1'b0;
    @(posedge clk_axil);
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr <= address;
    s_axil_wvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    while (!(address_done && data_done)) begin
      @(posedge clk_axil);
      if (s_axil_awvalid && s_axil_awready) begin
        address_done = 1'b1;
        s_axil_awvalid <= 1'b0;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        data_done = 1'b1;
        s_axil_wvalid <= 1'b0;
      end
    end
    s_axil_bready <= 1'b1;
    do begin
      @(posedge clk_axil);
    end while (!s_axil_bvalid);
    s_axil_bready <= 1'b0;
    check($sformatf("write response of 0x%03h", address), s_axil_bresp == 2'b00);
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge clk_axil);
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= address;
    do begin
      @(posedge clk_axil);
    end while (!s_axil_arready);
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b1;
    while (!s_axil_rvalid) begin
      @(posedge clk_axil);
    end
    data = s_axil_rdata;
    @(posedge clk_axil);
    s_axil_rready <= 1'b0;
  endtask

  // count cycles
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Sender: take credits, present each beat two cycles later, and report
  // what is held beyond the credits from the edge that took the credit.
  always @(posedge clk_core) begin
    logic [BANKS-1:0] port_credits;
    logic [PORTS-1:0] bank_credits;
    for (int p = 0; p < PORTS; p++) begin
      port_credits = ing_credit[p*BANKS +: BANKS];
      watch("at most one credit per port", $onehot0(port_credits));
      credits_seen += $countones(port_credits);
      for (int b = 0; b < BANKS; b++) begin
        if (port_credits[b]) begin
          watch("credit matches a held beat", held[p][b].size() != 0);
          if (held[p][b].size() == 0) begin
          end else begin
            due[p][cycle + 2] = held[p][b].pop_front();
            if (misdirect && due[p][cycle + 2].desc[BEAT_INDEX_BITS +: SEQUENCE_BITS] == STRAY) begin
              due[p][cycle + 2].desc[BEAT_INDEX_BITS +: SEQUENCE_BITS] = STRAY + SEQUENCE_BITS'(1);
              misdirect = 1'b0;
            end
          end
        end
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      bank_credits = '0;
      for (int p = 0; p < PORTS; p++) begin
        bank_credits[p] = ing_credit[p*BANKS + b];
      end
      watch("at most one credit per bank", $onehot0(bank_credits));
    end
    if (!ing_link_up) begin
      watch("no credit while the link is down", ing_credit == '0);
    end

    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        ing_req[(p*BANKS+b)*REQUEST_BITS +: REQUEST_BITS] <= (held[p][b].size() > 7) ? 3'd7
                                                           : 3'(held[p][b].size());
      end
      if (uncredited && p == 1 && !due[p].exists(cycle + 1)) begin
        due[p][cycle + 1] = '{desc: {8'd0, STRAY + SEQUENCE_BITS'(2), 4'd0}, data: '0};
        uncredited = 1'b0;
      end
      if (due[p].exists(cycle + 1)) begin
        ing_valid[p] <= 1'b1;
        ing_desc[p*DESC_BITS +: DESC_BITS] <= due[p][cycle + 1].desc;
        ing_data[p*BEAT_BITS +: BEAT_BITS] <= due[p][cycle + 1].data;
        capture_time[due[p][cycle + 1].desc] = $time + PERIOD;
        due[p].delete(cycle + 1);
      end else begin
        ing_valid[p] <= 1'b0;
        ing_desc[p*DESC_BITS +: DESC_BITS] <= 'x;
        ing_data[p*BEAT_BITS +: BEAT_BITS] <= 'x;
      end
    end
  end

  // Egress neighbour: grant the initial credits on link-up, return each
  // credit a few cycles after its beat, and forget them all on link-down.
  always @(posedge clk_core) begin
    logic [SEQUENCE_BITS-1:0] q;
    int k;
    egress_link_seen <= egr_link_up;
    if (!egr_link_up) begin
      credits_to_grant = 0;
    end
    if (egr_link_up && !egress_link_seen) begin
      credits_to_grant += EGRESS_CREDITS;
    end
    if (returning[CREDIT_RETURN-1]) begin
      credits_to_grant++;
    end
    returning <= {returning[CREDIT_RETURN-2:0], egr_valid};
    if (egr_link_up && credits_to_grant > 0) begin
      egr_credit <= 1'b1;
      credits_to_grant--;
    end else begin
      egr_credit <= 1'b0;
    end

    if (egr_valid) begin
      q = BASE + SEQUENCE_BITS'(egress_beats / BEATS_PER_PACKET);
      k = egress_beats % BEATS_PER_PACKET;
      watch("egress descriptor in sequence order", egr_desc == {8'h00, q, 4'(k)});
      watch("egress data is the result of its sequence", egr_data == expected_result(int'(q), k));
      egress_time.push_back($time - PERIOD);
      if (k == BEATS_PER_PACKET - 1) begin
        $display("[egress] sequence 0x%07h sent at cycle %0d", q, cycle);
      end
      egress_beats++;
    end
  end

  // Retransmit neighbour: hold ready low a few cycles, then take the
  // request and send the missing packet again.
  always @(posedge clk_core) begin
    logic [SEQUENCE_BITS-1:0] q;
    q = BASE + SEQUENCE_BITS'(HOLE_OFFSET);
    if (rtx_valid && rtx_ready) begin
      rtx_requests++;
      watch("retransmit request format",
            rtx_data == {q, 8'(1 << HOLE_CONTRIBUTOR), q[2:0], 25'b0});
      $display("[rtx] request 0x%016h at cycle %0d", rtx_data, cycle);
      if (!withheld_sent) begin
        queue_packet(q, HOLE_CONTRIBUTOR);
        withheld_sent = 1'b1;
      end
    end
    if (rtx_valid && !rtx_ready) begin
      rtx_wait++;
    end
    rtx_ready <= rtx_valid && (rtx_wait >= 3) && !rtx_ready;
  end

  // check each write at the bank pins against the ingress capture edge
  always @(posedge clk_core) begin
    #1;
    while (write_log.size() != 0) begin
      write_record_t record;
      logic [SEQUENCE_BITS-1:0] q;
      record = write_log.pop_front();
      q = record.desc[BEAT_INDEX_BITS +: SEQUENCE_BITS];
      watch("beat steered to bank sequence mod 8", record.bank == int'(q[2:0]));
      watch("beat data intact", record.data == payload(int'(q), int'(record.desc[DESC_BITS-1 -: 8]),
                                                        int'(record.desc[3:0])));
      if (capture_time.exists(record.desc)) begin
        watch("beat at the bank pins three edges after the port register",
              record.time_ps - capture_time[record.desc] == 3 * PERIOD);
        capture_time.delete(record.desc);
      end else begin
        watch("beat at the bank pins was sent", 1'b0);
      end
    end
  end

  // main sequence
  initial begin
    logic [31:0] value;
    longint start;

    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    ing_valid = '0;
    ing_data = '0;
    ing_desc = '0;
    ing_req = '0;
    egr_credit = 1'b0;
    rtx_ready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_awprot = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_arprot = '0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // reset both domains
    repeat (8) @(posedge clk_core);
    check("control outputs known and low in reset",
          {ing_credit, ing_link_up, egr_valid, egr_link_up, rtx_valid, s_axil_awready, s_axil_wready,
           s_axil_bvalid, s_axil_arready, s_axil_rvalid} === '0);
    rst_core_n <= 1'b1;
    rst_axil_n <= 1'b1;
    start = cycle;
    while (!egr_link_up && cycle - start < 40) begin
      @(posedge clk_core);
    end
    // four edges to leave reset, then at most eight cycles
    check("egress link up at most 8 cycles after reset ends", egr_link_up && (cycle - start) <= 12);
    $display("[setup] egress link up %0d cycles after the reset pin rose", cycle - start);
    check("ingress link down before enable", ing_link_up == 1'b0);
    $display("[setup] resets released");

    // configure and enable
    axil_write(GROUP_SIZE, GROUP);
    axil_write(BASE_SEQ, 32'(BASE));
    axil_write(TIMEOUT, TIMEOUT_TICKS);
    axil_write(CONTROL, 32'h3);
    start = cycle;
    while (!ing_link_up && cycle - start < 200) begin
      @(posedge clk_core);
    end
    check("ingress link up within 64 cycles of the enable", ing_link_up && (cycle - start) <= 64);
    $display("[setup] ingress link up %0d cycles after the enable write", cycle - start);

    // queue every packet but one
    for (int s = 0; s < SEQUENCES; s++) begin
      for (int c = 0; c < GROUP; c++) begin
        if (!(s == HOLE_OFFSET && c == HOLE_CONTRIBUTOR)) begin
          queue_packet(BASE + SEQUENCE_BITS'(s), c);
        end
      end
    end
    $display("[traffic] %0d packets queued, one held back", SEQUENCES * GROUP - 1);

    // wait for every result
    while (egress_beats < SEQUENCES * BEATS_PER_PACKET) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);
    $display("[traffic] %0d egress beats, %0d credits, %0d retransmit requests", egress_beats,
             credits_seen, rtx_requests);

    check("every beat credited once", credits_seen == SEQUENCES * GROUP * BEATS_PER_PACKET);
    check("every beat reached its bank", capture_time.size() == 0);
    check("one retransmit request taken", rtx_requests >= 1);

    // present two beats that must be dropped at ingress
    misdirect = 1'b1;
    held[0][STRAY[2:0]].push_back('{desc: {8'd0, STRAY, 4'd0}, data: '0});
    uncredited = 1'b1;
    repeat (40) @(posedge clk_core);
    check("mismatched and uncredited beats presented", !misdirect && !uncredited);
    check("dropped beats reach no bank", capture_time.size() == 2);
    capture_time.delete();

    // bank rd register to egress port register, pull at the pins to rd register
    check("one return per egress beat", return_log.size() == egress_time.size());
    check("one pull per egress beat", pull_log.size() == egress_time.size());
    for (int i = 0; i < egress_time.size() && i < return_log.size() && i < pull_log.size(); i++) begin
      watch("bank output register to egress port register in four cycles",
            egress_time[i] - return_log[i].time_ps == 4 * PERIOD);
      watch("pull at the bank pins to bank output register in one edge",
            return_log[i].time_ps - pull_log[i].time_ps == PERIOD);
      watch("pull and return from one bank", return_log[i].bank == pull_log[i].bank);
    end
    $display("[latency] %0d returns checked", return_log.size());

    // status registers
    axil_read(NEXT_SEQ, value);
    check("NEXT_SEQ after the run", value == 32'(BASE + SEQUENCES));
    axil_read(SEEN_SEQ, value);
    check("SEEN_SEQ after the run", value == 32'(BASE + SEQUENCES - 1));
    axil_read(RESULTS, value);
    check("RESULTS after the run", value == SEQUENCES);
    axil_read(HOLE_REPORTS, value);
    check("HOLE_REPORTS after the run", value == 32'(rtx_requests));
    axil_read(DROP_INGRESS, value);
    check("DROP_INGRESS counts the two dropped beats", value == 2);

    // Core reset alone, held for the shortest time allowed. The outputs
    // follow the pin only at the fourth edge, after the synchronizer and the
    // unit reset registers.
    @(negedge clk_core);
    rst_core_n = 1'b0;
    $display("[reset] core reset pin falls before cycle %0d", cycle + 1);
    for (int e = 1; e <= 4; e++) begin
      @(posedge clk_core);
      #1;
      if (e < 4) begin
        check($sformatf("links still up at edge %0d after the reset pin fell", e),
              ing_link_up && egr_link_up);
      end else begin
        check("control outputs low at edge 4 after the reset pin fell",
              {ing_credit, ing_link_up, egr_valid, egr_link_up, rtx_valid} === '0);
      end
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    $display("[reset] core reset pin rises before cycle %0d", cycle + 1);

    // The egress sequencer raises its link on its fourth running cycle, so a
    // core domain that runs again from the fourth edge shows it at the seventh.
    for (int e = 1; e <= 7; e++) begin
      @(posedge clk_core);
      #1;
      if (e < 7) begin
        check($sformatf("control outputs low at edge %0d after the reset pin rose", e),
              {ing_credit, ing_link_up, egr_valid, egr_link_up, rtx_valid} === '0);
      end else begin
        check("egress link up at edge 7 after the reset pin rose", egr_link_up === 1'b1);
      end
    end

    // The registers keep ENABLE, so the link returns without any access.
    start = cycle;
    while (!ing_link_up && cycle - start < 200) begin
      @(posedge clk_core);
    end
    check("ingress link up again after the core reset", ing_link_up === 1'b1);
    $display("[reset] ingress link up %0d cycles after the egress link", cycle - start);

    // send half the traffic again from BASE_SEQ
    egress_beats = 0;
    for (int s = 0; s < SEQUENCES / 2; s++) begin
      for (int c = 0; c < GROUP; c++) begin
        queue_packet(BASE + SEQUENCE_BITS'(s), c);
      end
    end
    start = cycle;
    while (egress_beats < SEQUENCES / 2 * BEATS_PER_PACKET && cycle - start < 2000) begin
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);
    check("every result sent again after the core reset", egress_beats == SEQUENCES / 2 * BEATS_PER_PACKET);
    check("every beat reached its bank after the core reset", capture_time.size() == 0);
    axil_read(RESULTS, value);
    check("RESULTS counts from zero after the core reset", value == SEQUENCES / 2);
    axil_read(NEXT_SEQ, value);
    check("NEXT_SEQ after the core reset", value == 32'(BASE + SEQUENCES / 2));

    // every-cycle checks
    foreach (misses[name]) begin
      check($sformatf("%s (%0d misses)", name, misses[name]), misses[name] == 0);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "engine smoke testbench failed");
    end
    $finish;
  end

endmodule
