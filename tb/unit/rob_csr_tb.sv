// Register block unit testbench
module rob_csr_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import rob_pkg::*;

  // register byte addresses
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] GROUP_SIZE = 12'h008;
  localparam logic [11:0] BASE_SEQ = 12'h00C;
  localparam logic [11:0] TIMEOUT = 12'h010;
  localparam logic [11:0] STATUS = 12'h014;
  localparam logic [11:0] NEXT_SEQ = 12'h018;
  localparam logic [11:0] SEEN_SEQ = 12'h01C;
  localparam logic [11:0] DROP_BANK = 12'h020;
  localparam logic [11:0] DROP_INGRESS = 12'h024;
  localparam logic [11:0] HOLE_REPORTS = 12'h028;
  localparam logic [11:0] RESULTS = 12'h02C;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Inputs change this long after a rising edge, like the outputs of flip-flops.
  localparam int DRIVE = 20;

  // write orders
  localparam int TOGETHER = 0;
  localparam int ADDRESS_FIRST = 1;
  localparam int DATA_FIRST = 2;

  logic                     clk_core = 1'b0;
  logic                     clk_axil = 1'b0;
  logic                     core_rst_n = 1'b0;
  logic                     axil_rst_n = 1'b0;
  logic                     scan_en = 1'b0;

  logic                     s_axil_awvalid = 1'b0;
  logic                     s_axil_awready;
  logic [11:0]              s_axil_awaddr = '0;
  logic                     s_axil_wvalid = 1'b0;
  logic                     s_axil_wready;
  logic [31:0]              s_axil_wdata = '0;
  logic [3:0]               s_axil_wstrb = '0;
  logic                     s_axil_bvalid;
  logic                     s_axil_bready = 1'b0;
  logic [1:0]               s_axil_bresp;
  logic                     s_axil_arvalid = 1'b0;
  logic                     s_axil_arready;
  logic [11:0]              s_axil_araddr = '0;
  logic                     s_axil_rvalid;
  logic                     s_axil_rready = 1'b0;
  logic [31:0]              s_axil_rdata;
  logic [1:0]               s_axil_rresp;

  logic                     cfg_enable;
  logic [3:0]               cfg_group_size;
  logic [SEQUENCE_BITS-1:0] cfg_base_seq;
  logic [15:0]              cfg_timeout;

  logic                     ing_link_up = 1'b0;
  logic                     egr_link_up = 1'b0;
  logic [SEQUENCE_BITS-1:0] next_seq = '0;
  logic [SEQUENCE_BITS-1:0] seen_seq = '0;
  logic [3:0]               drop_bank_count = '0;
  logic [2:0]               drop_ingress_count = '0;
  logic                     hole_sent = 1'b0;
  logic                     result_sent = 1'b0;

  int passed = 0;
  int failed = 0;

  // handshake edges, counted in AXI cycles
  longint axil_cycle = 0;
  longint aw_edge;
  longint w_edge;
  longint ar_edge;
  longint reset_handshakes = 0;
  int apply_count = 0;

  rob_csr dut (.*);

  // generate both clocks with aligned rising edges
  initial begin
    forever begin
      clk_core = 1'b1;
      clk_axil = 1'b1;
      #320;
      clk_core = 1'b0;
      #320;
      clk_core = 1'b1;
      clk_axil = 1'b0;
      #320;
      clk_core = 1'b0;
      #320;
    end
  end

  // count AXI cycles
  always @(posedge clk_axil) begin
    axil_cycle <= axil_cycle + 1;
  end

  // watch for handshakes while the AXI domain is in reset
  always @(posedge clk_axil) begin
    if (!axil_rst_n) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid) begin
        reset_handshakes <= reset_handshakes + 1;
      end
    end
  end

  // count applies seen by the core
  always @(posedge clk_core) begin
    if (core_rst_n && dut.apply_core) begin
      apply_count <= apply_count + 1;
    end
  end

  // stop a hung run
  initial begin
    #5ms;
    $display("FAIL time-out");
    $fatal(1, "time-out");
  end

  task automatic check(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s: got 0x%08h, expected 0x%08h", name, actual, expected);
    end
  endtask

  task automatic axil_wait(input int cycles);
    repeat (cycles) begin
      @(posedge clk_axil);
    end
    #DRIVE;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
    end
    #DRIVE;
  endtask

  // AXI channel drivers, started and ended just after a rising edge of clk_axil
  task automatic send_aw(input logic [11:0] address, input int delay);
    int guard;
    repeat (delay) begin
      @(posedge clk_axil);
      #DRIVE;
    end
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    guard = 0;
    do begin
      @(posedge clk_axil);
      guard++;
    end while (!s_axil_awready && guard < 50);
    aw_edge = axil_cycle;
    if (guard >= 50) begin
      check("awready timeout", 1, 0);
    end
    #DRIVE;
    s_axil_awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    int guard;
    repeat (delay) begin
      @(posedge clk_axil);
      #DRIVE;
    end
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    guard = 0;
    do begin
      @(posedge clk_axil);
      guard++;
    end while (!s_axil_wready && guard < 50);
    w_edge = axil_cycle;
    if (guard >= 50) begin
      check("wready timeout", 1, 0);
    end
    #DRIVE;
    s_axil_wvalid = 1'b0;
  endtask

  task automatic take_b(output logic [1:0] response);
    int guard;
    s_axil_bready = 1'b1;
    guard = 0;
    do begin
      @(posedge clk_axil);
      guard++;
    end while (!s_axil_bvalid && guard < 50);
    response = s_axil_bresp;
    if (guard >= 50) begin
      check("bvalid timeout", 1, 0);
      response = 2'bxx;
    end
    #DRIVE;
    s_axil_bready = 1'b0;
  endtask

  task automatic send_ar(input logic [11:0] address, input int delay);
    int guard;
    repeat (delay) begin
      @(posedge clk_axil);
      #DRIVE;
    end
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    guard = 0;
    do begin
      @(posedge clk_axil);
      guard++;
    end while (!s_axil_arready && guard < 50);
    ar_edge = axil_cycle;
    if (guard >= 50) begin
      check("arready timeout", 1, 0);
    end
    #DRIVE;
    s_axil_arvalid = 1'b0;
  endtask

  task automatic take_r(output logic [31:0] data, output logic [1:0] response);
    int guard;
    s_axil_rready = 1'b1;
    guard = 0;
    do begin
      @(posedge clk_axil);
      guard++;
    end while (!s_axil_rvalid && guard < 50);
    data = s_axil_rdata;
    response = s_axil_rresp;
    if (guard >= 50) begin
      check("rvalid timeout", 1, 0);
      data = 'x;
      response = 2'bxx;
    end
    #DRIVE;
    s_axil_rready = 1'b0;
  endtask

  // whole transactions
  task automatic write_order(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, output logic [1:0] response);
    fork
      send_aw(address, order == DATA_FIRST ? 3 : 0);
      send_w(data, strobe, order == ADDRESS_FIRST ? 3 : 0);
      take_b(response);
    join
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    write_order(address, data, 4'hF, TOGETHER, response);
    check($sformatf("write 0x%03h response", address), response, OKAY);
  endtask

  task automatic write_strobe(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    logic [1:0] response;
    write_order(address, data, strobe, TOGETHER, response);
    check($sformatf("write 0x%03h response", address), response, OKAY);
  endtask

  task automatic read_response(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    fork
      send_ar(address, 0);
      take_r(data, response);
    join
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    read_response(address, data, response);
    check($sformatf("read 0x%03h response", address), response, OKAY);
  endtask

  task automatic expect_read(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    read(address, data);
    check(name, data, expected);
  endtask

  task automatic expect_config(input string name, input logic enable, input logic [3:0] group_size,
                               input logic [27:0] base, input logic [15:0] timeout);
    check({name, " cfg_enable"}, cfg_enable, enable);
    check({name, " cfg_group_size"}, cfg_group_size, group_size);
    check({name, " cfg_base_seq"}, cfg_base_seq, base);
    check({name, " cfg_timeout"}, cfg_timeout, timeout);
  endtask

  task automatic expect_registers(input string name, input logic enable, input logic [3:0] group_size,
                                  input logic [27:0] base, input logic [15:0] timeout);
    expect_read({name, " CONTROL"}, CONTROL, {31'd0, enable});
    expect_read({name, " GROUP_SIZE"}, GROUP_SIZE, {28'd0, group_size});
    expect_read({name, " BASE_SEQ"}, BASE_SEQ, {4'd0, base});
    expect_read({name, " TIMEOUT"}, TIMEOUT, {16'd0, timeout});
  endtask

  // assert a reset just after an edge of its own clock
  task automatic core_reset(input int cycles);
    @(posedge clk_core);
    #DRIVE;
    core_rst_n = 1'b0;
    core_wait(cycles);
    core_rst_n = 1'b1;
  endtask

  // Hold drop and event inputs for some core cycles and return the expected totals.
  task automatic drive_events(input int cycles, inout longint drop_bank, inout longint drop_ingress,
                              inout longint holes, inout longint results);
    @(posedge clk_core);
    #DRIVE;
    repeat (cycles) begin
      drop_bank_count = 4'($urandom_range(0, 15));
      drop_ingress_count = 3'($urandom_range(0, 7));
      hole_sent = 1'($urandom_range(0, 1));
      result_sent = 1'($urandom_range(0, 1));
      drop_bank += drop_bank_count;
      drop_ingress += drop_ingress_count;
      holes += hole_sent;
      results += result_sent;
      @(posedge clk_core);
      #DRIVE;
    end
    drop_bank_count = '0;
    drop_ingress_count = '0;
    hole_sent = 1'b0;
    result_sent = 1'b0;
  endtask

  task automatic expect_counters(input string name, input longint drop_bank, input longint drop_ingress,
                                 input longint holes, input longint results);
    axil_wait(2);
    expect_read({name, " DROP_BANK"}, DROP_BANK, 32'(drop_bank));
    expect_read({name, " DROP_INGRESS"}, DROP_INGRESS, 32'(drop_ingress));
    expect_read({name, " HOLE_REPORTS"}, HOLE_REPORTS, 32'(holes));
    expect_read({name, " RESULTS"}, RESULTS, 32'(results));
  endtask

  initial begin
    logic [31:0] data;
    logic [31:0] old_data;
    logic [1:0] response;
    logic [1:0] read_resp;
    int applies;
    int expected;
    longint count_drop_bank;
    longint count_drop_ingress;
    longint count_holes;
    longint count_results;
    longint release_edge;
    longint first_edge;
    logic [11:0] unmapped [6];

    void'($urandom(1));

    // both resets at power-up
    $display("[csr] power-up reset");
    core_wait(6);
    core_rst_n = 1'b1;
    axil_rst_n = 1'b1;
    axil_wait(2);

    // reset values
    $display("[csr] reset values");
    next_seq = 28'h0AB_CDEF;
    seen_seq = 28'h123_4567;
    expect_config("reset", 1'b0, 4'd4, 28'd0, 16'd1024);
    expect_read("reset ID", ID, 32'h524F_4201);
    expect_read("reset CONTROL", CONTROL, 32'd0);
    expect_read("reset GROUP_SIZE", GROUP_SIZE, 32'd4);
    expect_read("reset BASE_SEQ", BASE_SEQ, 32'd0);
    expect_read("reset TIMEOUT", TIMEOUT, 32'd1024);
    expect_read("reset STATUS", STATUS, 32'd0);
    expect_read("reset NEXT_SEQ", NEXT_SEQ, 32'd0);
    expect_read("reset SEEN_SEQ", SEEN_SEQ, 32'd0);
    expect_read("reset DROP_BANK", DROP_BANK, 32'd0);
    expect_read("reset DROP_INGRESS", DROP_INGRESS, 32'd0);
    expect_read("reset HOLE_REPORTS", HOLE_REPORTS, 32'd0);
    expect_read("reset RESULTS", RESULTS, 32'd0);

    // write and read every field
    $display("[csr] field writes");
    write(GROUP_SIZE, 32'hFFFF_FFF7);
    expect_read("GROUP_SIZE upper bits", GROUP_SIZE, 32'd7);
    write(BASE_SEQ, 32'hFFFF_FFFF);
    expect_read("BASE_SEQ all ones", BASE_SEQ, 32'h0FFF_FFFF);
    write(BASE_SEQ, 32'h0246_8ACE);
    expect_read("BASE_SEQ pattern", BASE_SEQ, 32'h0246_8ACE);
    write(TIMEOUT, 32'hFFFF_FFFF);
    expect_read("TIMEOUT all ones", TIMEOUT, 32'h0000_FFFF);
    write(TIMEOUT, 32'h0000_1357);
    expect_read("TIMEOUT pattern", TIMEOUT, 32'h0000_1357);
    write(CONTROL, 32'hFFFF_FFFD);
    expect_read("CONTROL enable set", CONTROL, 32'd1);
    write(CONTROL, 32'h0000_0000);
    expect_read("CONTROL enable clear", CONTROL, 32'd0);
    check("field writes make no apply", apply_count, 0);
    expect_config("field writes before apply", 1'b0, 4'd4, 28'd0, 16'd1024);

    // byte strobes
    $display("[csr] byte strobes");
    write(BASE_SEQ, 32'h0000_0000);
    write_strobe(BASE_SEQ, 32'hFFFF_FFFF, 4'b0001);
    expect_read("BASE_SEQ strobe 0001", BASE_SEQ, 32'h0000_00FF);
    write_strobe(BASE_SEQ, 32'hA5A5_A5A5, 4'b0100);
    expect_read("BASE_SEQ strobe 0100", BASE_SEQ, 32'h00A5_00FF);
    write_strobe(BASE_SEQ, 32'hFFFF_FFFF, 4'b1000);
    expect_read("BASE_SEQ strobe 1000", BASE_SEQ, 32'h0FA5_00FF);
    write_strobe(BASE_SEQ, 32'h1234_5678, 4'b0010);
    expect_read("BASE_SEQ strobe 0010", BASE_SEQ, 32'h0FA5_56FF);
    write_strobe(BASE_SEQ, 32'h0000_0000, 4'b0000);
    expect_read("BASE_SEQ strobe 0000", BASE_SEQ, 32'h0FA5_56FF);
    write_strobe(TIMEOUT, 32'hFFFF_FFFF, 4'b1100);
    expect_read("TIMEOUT strobe 1100", TIMEOUT, 32'h0000_1357);
    write_strobe(TIMEOUT, 32'h0000_AB00, 4'b0010);
    expect_read("TIMEOUT strobe 0010", TIMEOUT, 32'h0000_AB57);
    write_strobe(TIMEOUT, 32'h0000_00CD, 4'b0001);
    expect_read("TIMEOUT strobe 0001", TIMEOUT, 32'h0000_ABCD);
    write_strobe(GROUP_SIZE, 32'h0000_0005, 4'b1110);
    expect_read("GROUP_SIZE strobe 1110", GROUP_SIZE, 32'd7);
    write_strobe(GROUP_SIZE, 32'h0000_0005, 4'b0001);
    expect_read("GROUP_SIZE strobe 0001", GROUP_SIZE, 32'd5);
    write_strobe(CONTROL, 32'h0000_0003, 4'b1110);
    expect_read("CONTROL strobe 1110", CONTROL, 32'd0);
    check("CONTROL strobe 1110 makes no apply", apply_count, 0);

    // group size range
    $display("[csr] illegal GROUP_SIZE");
    write(GROUP_SIZE, 32'd6);
    expected = 6;
    for (int value = 0; value < 16; value++) begin
      write(GROUP_SIZE, 32'(value));
      if (value >= 4 && value <= 8) begin
        expected = value;
      end
      expect_read($sformatf("GROUP_SIZE after writing %0d", value), GROUP_SIZE, 32'(expected));
    end

    // read-only registers
    $display("[csr] read-only registers");
    write(ID, 32'h0000_0000);
    expect_read("ID after write", ID, 32'h524F_4201);
    write(STATUS, 32'hFFFF_FFFF);
    expect_read("STATUS after write", STATUS, 32'd0);
    write(NEXT_SEQ, 32'hFFFF_FFFF);
    expect_read("NEXT_SEQ after write", NEXT_SEQ, 32'd0);
    write(SEEN_SEQ, 32'hFFFF_FFFF);
    expect_read("SEEN_SEQ after write", SEEN_SEQ, 32'd0);
    write(DROP_BANK, 32'hFFFF_FFFF);
    expect_read("DROP_BANK after write", DROP_BANK, 32'd0);
    write(DROP_INGRESS, 32'hFFFF_FFFF);
    expect_read("DROP_INGRESS after write", DROP_INGRESS, 32'd0);
    write(HOLE_REPORTS, 32'hFFFF_FFFF);
    expect_read("HOLE_REPORTS after write", HOLE_REPORTS, 32'd0);
    write(RESULTS, 32'hFFFF_FFFF);
    expect_read("RESULTS after write", RESULTS, 32'd0);

    // unmapped addresses
    $display("[csr] unmapped addresses");
    unmapped = '{12'h030, 12'h03C, 12'h040, 12'h100, 12'h804, 12'hFFC};
    foreach (unmapped[i]) begin
      write_order(unmapped[i], 32'h0000_0003, 4'hF, TOGETHER, response);
      check($sformatf("write 0x%03h SLVERR", unmapped[i]), response, SLVERR);
      read_response(unmapped[i], data, read_resp);
      check($sformatf("read 0x%03h SLVERR", unmapped[i]), read_resp, SLVERR);
      check($sformatf("read 0x%03h data", unmapped[i]), data, 32'd0);
    end
    expect_read("CONTROL after alias write", CONTROL, 32'd0);
    check("unmapped writes make no apply", apply_count, 0);

    // write channel orders
    $display("[csr] address before data and data before address");
    write_order(TIMEOUT, 32'h0000_1111, 4'hF, ADDRESS_FIRST, response);
    check("address first response", response, OKAY);
    check("address first, data 3 cycles later", 32'(w_edge - aw_edge), 32'd3);
    expect_read("address first value", TIMEOUT, 32'h0000_1111);
    write_order(TIMEOUT, 32'h0000_2222, 4'hF, DATA_FIRST, response);
    check("data first response", response, OKAY);
    check("data first, address 3 cycles later", 32'(aw_edge - w_edge), 32'd3);
    expect_read("data first value", TIMEOUT, 32'h0000_2222);
    write_order(TIMEOUT, 32'h0000_3333, 4'hF, TOGETHER, response);
    check("together response", response, OKAY);
    check("together on one edge", 32'(aw_edge - w_edge), 32'd0);
    expect_read("together value", TIMEOUT, 32'h0000_3333);

    // write and read of one register in one cycle
    $display("[csr] same-cycle write and read");
    fork
      write_order(TIMEOUT, 32'h0000_4444, 4'hF, TOGETHER, response);
      read_response(TIMEOUT, data, read_resp);
    join
    check("same cycle accepted together", 32'(ar_edge - aw_edge), 32'd0);
    check("same cycle read returns old TIMEOUT", data, 32'h0000_3333);
    expect_read("same cycle write lands", TIMEOUT, 32'h0000_4444);
    fork
      write_order(BASE_SEQ, 32'h0765_4321, 4'hF, ADDRESS_FIRST, response);
      begin
        axil_wait(3);
        read_response(BASE_SEQ, data, read_resp);
      end
    join
    check("same cycle with late data accepted together", 32'(ar_edge - w_edge), 32'd0);
    check("same cycle read returns old BASE_SEQ", data, 32'h0FA5_56FF);
    expect_read("same cycle BASE_SEQ lands", BASE_SEQ, 32'h0765_4321);

    // apply without enable copies every field
    $display("[csr] APPLY semantics");
    write(GROUP_SIZE, 32'd6);
    write(BASE_SEQ, 32'h00A_BCDE);
    write(TIMEOUT, 32'h0000_0123);
    expect_config("before first apply", 1'b0, 4'd4, 28'd0, 16'd1024);
    applies = apply_count;
    write(CONTROL, 32'h0000_0002);
    axil_wait(1);
    check("apply counted once", apply_count - applies, 1);
    expect_config("apply without enable", 1'b0, 4'd6, 28'h00A_BCDE, 16'h0123);
    expect_read("CONTROL after apply", CONTROL, 32'd0);
    expect_read("NEXT_SEQ not enabled", NEXT_SEQ, 32'd0);

    // enable
    write(CONTROL, 32'h0000_0003);
    axil_wait(1);
    check("enable apply counted once", apply_count - applies, 2);
    expect_config("enable", 1'b1, 4'd6, 28'h00A_BCDE, 16'h0123);
    expect_read("CONTROL after enable", CONTROL, 32'd1);
    expect_read("STATUS enabled", STATUS, 32'd1);
    expect_read("NEXT_SEQ enabled", NEXT_SEQ, 32'h0AB_CDEF);
    expect_read("SEEN_SEQ enabled", SEEN_SEQ, 32'h123_4567);

    // enabled copy is locked but TIMEOUT follows every apply
    write(GROUP_SIZE, 32'd8);
    write(BASE_SEQ, 32'h123_4567);
    write(TIMEOUT, 32'h0000_0456);
    write(CONTROL, 32'h0000_0002);
    axil_wait(1);
    check("locked apply counted once", apply_count - applies, 3);
    expect_config("apply while enabled", 1'b1, 4'd6, 28'h00A_BCDE, 16'h0456);
    write(TIMEOUT, 32'h0000_0000);
    write(CONTROL, 32'h0000_0002);
    axil_wait(1);
    expect_config("apply of zero TIMEOUT", 1'b1, 4'd6, 28'h00A_BCDE, 16'h0000);
    write(TIMEOUT, 32'h0000_0456);
    write(CONTROL, 32'h0000_0003);
    axil_wait(1);
    check("applies counted once each", apply_count - applies, 5);
    expect_config("second enable", 1'b1, 4'd6, 28'h00A_BCDE, 16'h0456);
    expect_read("STATUS still enabled", STATUS, 32'd1);

    // apply with the CONTROL byte masked
    write_strobe(CONTROL, 32'h0000_0002, 4'b0000);
    axil_wait(1);
    check("masked apply not counted", apply_count - applies, 5);

    // status inputs
    $display("[csr] STATUS");
    ing_link_up = 1'b1;
    expect_read("STATUS ingress link", STATUS, 32'd3);
    egr_link_up = 1'b1;
    expect_read("STATUS both links", STATUS, 32'd7);
    ing_link_up = 1'b0;
    expect_read("STATUS egress link", STATUS, 32'd5);

    // counters
    $display("[csr] counters");
    count_drop_bank = 0;
    count_drop_ingress = 0;
    count_holes = 0;
    count_results = 0;
    drive_events(200, count_drop_bank, count_drop_ingress, count_holes, count_results);
    expect_counters("counters after 200 cycles", count_drop_bank, count_drop_ingress, count_holes, count_results);
    drive_events(57, count_drop_bank, count_drop_ingress, count_holes, count_results);
    expect_counters("counters after 257 cycles", count_drop_bank, count_drop_ingress, count_holes, count_results);

    // wrap past 2^32
    $display("[csr] counter wrap");
    @(posedge clk_core);
    #DRIVE;
    force dut.u_drop_bank.count = 32'hFFFF_FFF0;
    force dut.u_results.count = 32'hFFFF_FFFF;
    @(posedge clk_core);
    #DRIVE;
    release dut.u_drop_bank.count;
    release dut.u_results.count;
    drop_bank_count = 4'd15;
    result_sent = 1'b1;
    core_wait(2);
    drop_bank_count = 4'd0;
    result_sent = 1'b0;
    axil_wait(2);
    expect_read("DROP_BANK wraps", DROP_BANK, 32'h0000_000E);
    expect_read("RESULTS wraps", RESULTS, 32'h0000_0001);

    // core reset alone
    $display("[csr] core reset alone");
    write(GROUP_SIZE, 32'd7);
    write(BASE_SEQ, 32'h0FF_FFF0);
    write(TIMEOUT, 32'h0000_0789);
    expect_config("before core reset", 1'b1, 4'd6, 28'h00A_BCDE, 16'h0456);
    fork
      core_reset(64);
      begin
        core_wait(3);
        expect_config("during core reset", 1'b0, 4'd4, 28'd0, 16'd1024);
        expect_read("STATUS during core reset", STATUS, 32'd4);
        expect_registers("registers during core reset", 1'b1, 4'd7, 28'h0FF_FFF0, 16'h0789);
      end
    join
    core_wait(1);
    expect_config("after core reset", 1'b1, 4'd7, 28'h0FF_FFF0, 16'h0789);
    expect_registers("registers after core reset", 1'b1, 4'd7, 28'h0FF_FFF0, 16'h0789);
    expect_counters("counters after core reset", 0, 0, 0, 0);

    // core reset with ENABLE cleared in the register
    write(CONTROL, 32'h0000_0000);
    core_reset(6);
    core_wait(1);
    expect_config("core reset with ENABLE 0", 1'b0, 4'd7, 28'h0FF_FFF0, 16'h0789);
    expect_read("STATUS not enabled", STATUS, 32'd4);
    expect_read("NEXT_SEQ not enabled after core reset", NEXT_SEQ, 32'd0);
    expect_read("SEEN_SEQ not enabled after core reset", SEEN_SEQ, 32'd0);

    // counters stay 0 while not enabled
    count_drop_bank = 0;
    count_drop_ingress = 0;
    count_holes = 0;
    count_results = 0;
    drive_events(40, count_drop_bank, count_drop_ingress, count_holes, count_results);
    expect_counters("counters while not enabled", 0, 0, 0, 0);

    // apply written during a core reset is taken at its end
    $display("[csr] APPLY during core reset");
    write(GROUP_SIZE, 32'd5);
    fork
      core_reset(16);
      begin
        axil_wait(1);
        applies = apply_count;
        write(CONTROL, 32'h0000_0003);
        expect_config("apply during core reset", 1'b0, 4'd4, 28'd0, 16'd1024);
      end
    join
    core_wait(1);
    check("apply in core reset not counted", apply_count - applies, 0);
    expect_config("after core reset with apply", 1'b1, 4'd5, 28'h0FF_FFF0, 16'h0789);

    // access in the first cycle after a core reset ends
    $display("[csr] access in the first cycle after core reset");
    write(CONTROL, 32'h0000_0000);
    @(posedge clk_axil);
    #DRIVE;
    core_rst_n = 1'b0;
    axil_wait(4);
    core_rst_n = 1'b1;
    applies = apply_count;
    fork
      write(CONTROL, 32'h0000_0003);
      expect_read("STATUS in first cycle after core reset", STATUS, 32'd4);
    join
    axil_wait(1);
    check("first-cycle apply counted once", apply_count - applies, 1);
    expect_config("first-cycle apply", 1'b1, 4'd5, 28'h0FF_FFF0, 16'h0789);
    expect_counters("counters in first cycles after core reset", 0, 0, 0, 0);

    // AXI reset alone
    $display("[csr] AXI reset alone");
    write(GROUP_SIZE, 32'd8);
    write(BASE_SEQ, 32'h000_0077);
    write(TIMEOUT, 32'h0000_0099);
    write(CONTROL, 32'h0000_0000);
    drive_events(20, count_drop_bank, count_drop_ingress, count_holes, count_results);
    count_drop_bank = 0;
    count_drop_ingress = 0;
    count_holes = 0;
    count_results = 0;
    read(DROP_BANK, data);
    count_drop_bank = data;
    read(RESULTS, data);
    count_results = data;
    applies = apply_count;
    axil_rst_n = 1'b0;
    axil_wait(5);
    expect_config("during AXI reset", 1'b1, 4'd5, 28'h0FF_FFF0, 16'h0789);
    axil_rst_n = 1'b1;
    axil_wait(1);
    expect_config("after AXI reset", 1'b1, 4'd5, 28'h0FF_FFF0, 16'h0789);
    check("AXI reset makes no apply", apply_count - applies, 0);
    expect_registers("registers after AXI reset", 1'b1, 4'd5, 28'h0FF_FFF0, 16'h0789);
    expect_read("DROP_BANK kept over AXI reset", DROP_BANK, count_drop_bank);
    expect_read("RESULTS kept over AXI reset", RESULTS, count_results);
    write(TIMEOUT, 32'h0000_0321);
    write(CONTROL, 32'h0000_0002);
    axil_wait(1);
    expect_config("apply after AXI reset", 1'b1, 4'd5, 28'h0FF_FFF0, 16'h0321);
    expect_read("CONTROL after apply that cleared ENABLE", CONTROL, 32'd0);

    // reset under a pending handshake
    $display("[csr] AXI reset under pending handshakes");
    applies = apply_count;
    old_data = cfg_timeout;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = CONTROL;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'h0000_0003;
    s_axil_wstrb = 4'hF;
    s_axil_arvalid = 1'b1;
    s_axil_araddr = TIMEOUT;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    check("awready before reset", s_axil_awready, 1'b1);
    check("wready before reset", s_axil_wready, 1'b1);
    check("arready before reset", s_axil_arready, 1'b1);
    axil_rst_n = 1'b0;
    #1;
    check("awready low once reset takes effect", s_axil_awready, 1'b0);
    check("wready low once reset takes effect", s_axil_wready, 1'b0);
    check("arready low once reset takes effect", s_axil_arready, 1'b0);
    axil_wait(4);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_rready = 1'b0;
    axil_rst_n = 1'b1;
    axil_wait(4);
    check("no response after reset", s_axil_bvalid | s_axil_rvalid, 1'b0);
    check("pending write makes no apply", apply_count - applies, 0);

    // half a write before the reset
    send_aw(GROUP_SIZE, 0);
    s_axil_wvalid = 1'b1;
    s_axil_wdata = 32'd4;
    s_axil_wstrb = 4'hF;
    axil_rst_n = 1'b0;
    axil_wait(4);
    s_axil_wvalid = 1'b0;
    axil_rst_n = 1'b1;
    axil_wait(4);
    check("half write gives no response", s_axil_bvalid, 1'b0);
    expect_read("half write lost", GROUP_SIZE, 32'd5);

    // write committed at the edge where reset takes effect
    applies = apply_count;
    fork
      send_aw(CONTROL, 0);
      send_w(32'h0000_0002, 4'hF, 0);
    join
    axil_rst_n = 1'b0;
    axil_wait(4);
    axil_rst_n = 1'b1;
    axil_wait(2);
    check("write at reset edge applied at most once", (apply_count - applies) <= 1, 1'b1);
    check("handshakes while AXI reset held", 32'(reset_handshakes), 32'd0);
    check("TIMEOUT kept over resets", cfg_timeout, old_data);

    // access in the first cycle after an AXI reset ends
    $display("[csr] access in the first cycle after AXI reset");
    axil_rst_n = 1'b0;
    axil_wait(4);
    axil_rst_n = 1'b1;
    release_edge = axil_cycle;
    fork
      write_order(BASE_SEQ, 32'h000_0042, 4'hF, TOGETHER, response);
      read_response(GROUP_SIZE, data, read_resp);
    join
    // handshake edges are numbered before their own increment, so add one
    first_edge = aw_edge - release_edge + 1;
    check("write accepted within two cycles", first_edge <= 2, 1'b1);
    check("read accepted within two cycles", (ar_edge - release_edge + 1) <= 2, 1'b1);
    check("first write response", response, OKAY);
    check("first read response", read_resp, OKAY);
    check("first read data", data, 32'd5);
    expect_read("first write data", BASE_SEQ, 32'h000_0042);
    $display("[csr] first access accepted at edge %0d after the reset ended", first_edge);

    // end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "register block unit testbench failed");
    end
    $finish;
  end

endmodule
