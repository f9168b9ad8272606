// Four-state reset testbench
`timescale 1ps/1ps

module rob_xcheck_tb;
  import rob_pkg::*;

  localparam time CORE_HALF = 320;
  localparam int GROUP_SIZE = 4;
  localparam int BASE_SEQ = 1000;
  localparam int SEQUENCES = 8;
  localparam int TIMEOUT_TICKS = 2;
  localparam int EGRESS_ENTRIES = 16;
  localparam int REQUEST_MAX = (1 << REQUEST_BITS) - 1;
  localparam time RUN_LIMIT = 2_000_000;

  // The core reset takes effect at the fourth edge after its pin falls and the AXI reset
  // at the third, so outputs are checked from the edge after that on.
  localparam int CORE_SETTLE_EDGES = 5;
  localparam int AXIL_SETTLE_EDGES = 4;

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

  rob_engine dut (.*);

  // clocks with aligned rising edges
  initial begin
    clk_core = 1'b0;
    forever #CORE_HALF clk_core = ~clk_core;
  end

  initial begin
    clk_axil = 1'b0;
    forever #(2 * CORE_HALF) clk_axil = ~clk_axil;
  end

  // unknown start: every input is X until the resets are applied
  initial begin
    rst_core_n = 1'bx;
    rst_axil_n = 1'bx;
    ing_valid = 'x;
    ing_data = 'x;
    ing_desc = 'x;
    ing_req = 'x;
    egr_credit = 1'bx;
    rtx_ready = 1'bx;
    s_axil_awvalid = 1'bx;
    s_axil_awaddr = 'x;
    s_axil_awprot = 'x;
    s_axil_wvalid = 1'bx;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_bready = 1'bx;
    s_axil_arvalid = 1'bx;
    s_axil_araddr = 'x;
    s_axil_arprot = 'x;
    s_axil_rready = 1'bx;
    scan_en = 1'bx;
    test_mode = 1'bx;
    scan_in = 'x;
  end

  // unknown outputs

  int core_edges_after_reset;
  int axil_edges_after_reset;
  bit core_checking;
  bit axil_checking;
  int core_checked;
  int axil_checked;
  int unknowns;
  int unknown_edges [string];
  time unknown_last [string];

  // Report one unknown output, printing only the first few
  function automatic void unknown(input string name, input string clock);
    unknowns++;
    if (!unknown_edges.exists(name)) begin
      unknown_edges[name] = 0;
    end
    unknown_edges[name]++;
    unknown_last[name] = $time;
    if (unknowns <= 20) begin
      $error("xcheck: %s is unknown at a %s edge, %0t ps", name, clock, $time);
    end
  endfunction

  // count edges after each reset pin falls
  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0 && core_edges_after_reset < CORE_SETTLE_EDGES) begin
      core_edges_after_reset++;
    end
    if (core_edges_after_reset >= CORE_SETTLE_EDGES) begin
      core_checking = 1'b1;
    end
  end

  always @(posedge clk_axil) begin
    if (rst_axil_n === 1'b0 && axil_edges_after_reset < AXIL_SETTLE_EDGES) begin
      axil_edges_after_reset++;
    end
    if (axil_edges_after_reset >= AXIL_SETTLE_EDGES) begin
      axil_checking = 1'b1;
    end
  end

  // check core outputs
  always @(posedge clk_core) begin
    if (core_checking) begin
      core_checked++;
      if ($isunknown(ing_credit)) unknown("ing_credit", "clk_core");
      if ($isunknown(ing_link_up)) unknown("ing_link_up", "clk_core");
      if ($isunknown(egr_valid)) unknown("egr_valid", "clk_core");
      if ($isunknown(egr_link_up)) unknown("egr_link_up", "clk_core");
      if ($isunknown(rtx_valid)) unknown("rtx_valid", "clk_core");
    end
  end

  // check AXI4-Lite outputs, responses only while valid
  always @(posedge clk_axil) begin
    if (axil_checking) begin
      axil_checked++;
      if ($isunknown(s_axil_awready)) unknown("s_axil_awready", "clk_axil");
      if ($isunknown(s_axil_wready)) unknown("s_axil_wready", "clk_axil");
      if ($isunknown(s_axil_bvalid)) unknown("s_axil_bvalid", "clk_axil");
      if ($isunknown(s_axil_arready)) unknown("s_axil_arready", "clk_axil");
      if ($isunknown(s_axil_rvalid)) unknown("s_axil_rvalid", "clk_axil");
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) unknown("s_axil_bresp", "clk_axil");
      if (s_axil_rvalid === 1'b1 && $isunknown(s_axil_rresp)) unknown("s_axil_rresp", "clk_axil");
    end
  end

  // ingress ports

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [DESC_BITS-1:0] desc;
  } beat_t;

  beat_t queue [PORTS][BANKS][$];
  beat_t held [PORTS];
  bit    held_valid [PORTS];
  bit    ports_running;
  int    beats_sent;

  // Queue one packet of a contributor on its port
  task automatic push_packet(input int sequence_number, input int contributor);
    beat_t item;
    for (int beat = 0; beat < BEATS_PER_PACKET; beat++) begin
      for (int element = 0; element < ELEMENTS; element++) begin
        item.data[16*element +: 16] = 16'h3F80 + 16'(contributor + element);
      end
      item.desc = {8'(contributor), 28'(sequence_number), 4'(beat)};
      queue[contributor % PORTS][sequence_number % BANKS].push_back(item);
    end
  endtask

  // Present each credited beat two cycles after its credit
  always @(posedge clk_core) begin
    if (ports_running) begin
      for (int p = 0; p < PORTS; p++) begin
        ing_valid[p] <= held_valid[p];
        ing_data[p*BEAT_BITS +: BEAT_BITS] <= held_valid[p] ? held[p].data : 'x;
        ing_desc[p*DESC_BITS +: DESC_BITS] <= held_valid[p] ? held[p].desc : 'x;
        beats_sent += held_valid[p];
        held_valid[p] = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (ing_credit[p*BANKS+b] === 1'b1 && queue[p][b].size() > 0) begin
            held[p] = queue[p][b].pop_front();
            held_valid[p] = 1'b1;
          end
        end
        for (int b = 0; b < BANKS; b++) begin
          if (ing_link_up === 1'b1) begin
            ing_req[(p*BANKS+b)*REQUEST_BITS +: REQUEST_BITS] <=
              REQUEST_BITS'(queue[p][b].size() > REQUEST_MAX ? REQUEST_MAX : queue[p][b].size());
          end else begin
            ing_req[(p*BANKS+b)*REQUEST_BITS +: REQUEST_BITS] <= '0;
          end
        end
      end
    end
  end

  // egress and retransmit sinks

  int  credits_granted;
  int  credits_owed;
  int  beats_received;
  int  requests_taken;
  bit  sinks_running;

  // grant one credit per free entry, and one more for each beat that leaves
  always @(posedge clk_core) begin
    if (sinks_running) begin
      if (egr_link_up !== 1'b1) begin
        credits_granted = 0;
        credits_owed = 0;
        egr_credit <= 1'b0;
      end else begin
        if (egr_valid === 1'b1) begin
          beats_received++;
          credits_owed++;
        end
        if (credits_granted < EGRESS_ENTRIES) begin
          credits_granted++;
          egr_credit <= 1'b1;
        end else if (credits_owed > 0) begin
          credits_owed--;
          egr_credit <= 1'b1;
        end else begin
          egr_credit <= 1'b0;
        end
      end
      if (rtx_valid === 1'b1 && rtx_ready === 1'b1) begin
        requests_taken++;
      end
      rtx_ready <= 1'($urandom_range(0, 1));
    end
  end

  // AXI4-Lite master

  task automatic axil_write(input logic [11:0] address, input logic [31:0] value);
    bit address_done;
    bit data_done;
    @(posedge clk_axil);
    s_axil_awvalid <= 1'b1;
    s_axil_awaddr <= address;
    s_axil_wvalid <= 1'b1;
    s_axil_wdata <= value;
    s_axil_wstrb <= 4'hF;
    s_axil_bready <= 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      @(posedge clk_axil);
      if (s_axil_awvalid && s_axil_awready === 1'b1) begin
        address_done = 1'b1;
        s_axil_awvalid <= 1'b0;
        s_axil_awaddr <= 'x;
      end
      if (s_axil_wvalid && s_axil_wready === 1'b1) begin
        data_done = 1'b1;
        s_axil_wvalid <= 1'b0;
        s_axil_wdata <= 'x;
      end
    end
    do begin
      @(posedge clk_axil);
    end while (s_axil_bvalid !== 1'b1);
    s_axil_bready <= 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] value);
    @(posedge clk_axil);
    s_axil_arvalid <= 1'b1;
    s_axil_araddr <= address;
    s_axil_rready <= 1'b1;
    do begin
      @(posedge clk_axil);
    end while (s_axil_arready !== 1'b1);
    s_axil_arvalid <= 1'b0;
    s_axil_araddr <= 'x;
    while (s_axil_rvalid !== 1'b1) begin
      @(posedge clk_axil);
    end
    value = s_axil_rdata;
    s_axil_rready <= 1'b0;
  endtask

  // Hold a reset pin low for eight cycles of its clock
  task automatic pulse_core_reset();
    @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (8) @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  task automatic pulse_axil_reset();
    @(posedge clk_axil);
    rst_axil_n <= 1'b0;
    repeat (8) @(posedge clk_axil);
    rst_axil_n <= 1'b1;
  endtask

  task automatic wait_link(input string phase);
    int cycles;
    cycles = 0;
    while (ing_link_up !== 1'b1) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > 2000) begin
        $fatal(1, "xcheck: ing_link_up did not rise %s", phase);
      end
    end
    $display("xcheck: ing_link_up after %0d cycles %s", cycles, phase);
  endtask

  // stop a run that hangs
  initial begin
    #RUN_LIMIT;
    $fatal(1, "xcheck: FAIL, no end after %0t ps", RUN_LIMIT);
  end

  // sequence

  logic [31:0] read_value;

  initial begin
    repeat (5) @(posedge clk_core);

    // apply both resets from the unknown start
    $display("xcheck: %0t ps, applying both resets from an unknown start", $time);
    rst_core_n <= 1'b0;
    rst_axil_n <= 1'b0;
    ing_valid <= '0;
    ing_req <= '0;
    egr_credit <= 1'b0;
    rtx_ready <= 1'b0;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b0;
    s_axil_awprot <= '0;
    s_axil_arprot <= '0;
    scan_en <= 1'b0;
    test_mode <= 1'b0;
    scan_in <= '0;
    repeat (16) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_axil_n <= 1'b1;
    ports_running = 1'b1;
    sinks_running = 1'b1;

    // idle
    $display("xcheck: %0t ps, idle", $time);
    repeat (300) @(posedge clk_core);
    axil_read(12'h000, read_value);
    axil_read(12'h014, read_value);

    // enable the engine
    $display("xcheck: %0t ps, configuring", $time);
    axil_write(12'h008, GROUP_SIZE);
    axil_write(12'h00C, BASE_SEQ);
    axil_write(12'h010, TIMEOUT_TICKS);
    axil_write(12'h004, 32'h3);
    wait_link("after the enable");
    repeat (100) @(posedge clk_core);

    // light traffic, with one packet left out so that its sequence times out
    $display("xcheck: %0t ps, light traffic", $time);
    for (int q = 0; q < SEQUENCES; q++) begin
      for (int c = 0; c < GROUP_SIZE; c++) begin
        if (!(q == SEQUENCES - 3 && c == GROUP_SIZE - 1)) begin
          push_packet(BASE_SEQ + q, c);
        end
      end
    end
    repeat (400) @(posedge clk_core);
    axil_read(12'h02C, read_value);
    axil_read(12'h028, read_value);

    // reset each domain alone in mid-traffic
    $display("xcheck: %0t ps, core reset in mid-traffic", $time);
    for (int c = 0; c < GROUP_SIZE; c++) begin
      push_packet(BASE_SEQ + SEQUENCES, c);
    end
    repeat (20) @(posedge clk_core);
    pulse_core_reset();
    wait_link("after the core reset");
    for (int c = 0; c < GROUP_SIZE; c++) begin
      push_packet(BASE_SEQ, c);
    end
    repeat (100) @(posedge clk_core);

    $display("xcheck: %0t ps, AXI4-Lite reset", $time);
    fork
      axil_read(12'h018, read_value);
    join_none
    repeat (2) @(posedge clk_axil);
    pulse_axil_reset();
    disable fork;
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b0;
    repeat (100) @(posedge clk_core);
    axil_read(12'h014, read_value);
    repeat (100) @(posedge clk_core);

    // report
    $display("xcheck: %0d core edges and %0d AXI edges checked, %0d beats sent, %0d received, %0d retransmit requests",
             core_checked, axil_checked, beats_sent, beats_received, requests_taken);
    foreach (unknown_edges[name]) begin
      $display("xcheck: %s unknown at %0d edges, the last at %0t ps", name, unknown_edges[name], unknown_last[name]);
    end
    if (beats_received == 0 || requests_taken == 0) begin
      $error("xcheck: FAIL, the traffic did not reach egress and retransmit");
    end
    if (unknowns != 0) begin
      $error("xcheck: FAIL, %0d unknown control outputs", unknowns);
    end
    if (unknowns == 0 && beats_received != 0 && requests_taken != 0) begin
      $display("xcheck: PASS, no control output unknown after reset");
    end
    $finish;
  end

endmodule
