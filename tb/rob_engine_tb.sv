// Bangweulu-ROB top-level testbench
`timescale 1ns / 1ps

module rob_engine_tb;
  import rob_pkg::*;
  import rob_tb_common::*;
  import rob_tb_reference::CREDIT_WAIT_LIMIT;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_GROUP_SIZE = 12'h008;
  localparam logic [11:0] REG_BASE_SEQ = 12'h00C;
  localparam logic [11:0] REG_TIMEOUT = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_NEXT_SEQ = 12'h018;
  localparam logic [11:0] REG_SEEN_SEQ = 12'h01C;
  localparam logic [11:0] REG_DROP_BANK = 12'h020;
  localparam logic [11:0] REG_DROP_INGRESS = 12'h024;
  localparam logic [11:0] REG_HOLE_REPORTS = 12'h028;
  localparam logic [11:0] REG_RESULTS = 12'h02C;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // limits of the bench
  localparam int     AXI_WAIT_LIMIT = 200;
  localparam longint RUN_CYCLE_LIMIT = 80000;
  localparam int     ERROR_STOP = 200;
  localparam int     RATE_WARMUP = 400;
  localparam int     RATE_WINDOW = 2000;
  localparam real    RATE_GOAL = 99.0;

  // Sprayed workload: contributors release batches of 1 to 4 consecutive sequences, at most two a
  // cycle, while the newest lies below B + SPRAY_AHEAD, and put every beat on a random port. Each
  // seed starts from an empty engine, warms up until egress is SPRAY_WARMUP sequences on and then
  // counts accepted beats over SPRAY_WINDOW cycles. +spray_seeds=K and +spray_seed=S run seeds S to
  // S+K-1 instead of 1 to SPRAY_SEEDS.
  localparam int     SPRAY_SEEDS = 4;
  localparam int     SPRAY_AHEAD = 62;
  localparam int     SPRAY_WARMUP = 80;
  localparam int     SPRAY_WINDOW = 20000;
  localparam int     DRAIN_SLACK = 4;
  localparam int     PAUSE_RESULTS = 32;
  localparam int unsigned SEQUENCE_HALF = 1 << (SEQUENCE_BITS - 1);
  localparam int     FAR_SEEN_TIMEOUT = 12;

  // rtx_ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_SOMETIMES = 2;

  // clocks and resets
  logic clk_core;
  logic clk_axil;
  logic rst_core_n;
  logic rst_axil_n;
  real  period_ns;

  // ingress
  logic [PORTS-1:0]                    ing_valid;
  logic [PORTS*BEAT_BITS-1:0]          ing_data;
  logic [PORTS*DESC_BITS-1:0]          ing_desc;
  logic [PORTS*BANKS*REQUEST_BITS-1:0] ing_req;
  logic [PORTS*BANKS-1:0]              ing_credit;
  logic                                ing_link_up;

  // egress
  logic                                egr_valid;
  logic [BEAT_BITS-1:0]                egr_data;
  logic [DESC_BITS-1:0]                egr_desc;
  logic                                egr_credit;
  logic                                egr_link_up;

  // retransmit requests
  logic                                rtx_valid;
  logic [RTX_BITS-1:0]                 rtx_data;
  logic                                rtx_ready;

  // AXI4-Lite
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [11:0] s_axil_awaddr;
  logic [2:0]  s_axil_awprot;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [11:0] s_axil_araddr;
  logic [2:0]  s_axil_arprot;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;

  // AXI4-Lite inputs as the tasks set them
  logic        axil_next_awvalid;
  logic [11:0] axil_next_awaddr;
  logic [2:0]  axil_next_awprot;
  logic        axil_next_wvalid;
  logic [31:0] axil_next_wdata;
  logic [3:0]  axil_next_wstrb;
  logic        axil_next_bready;
  logic        axil_next_arvalid;
  logic [11:0] axil_next_araddr;
  logic [2:0]  axil_next_arprot;
  logic        axil_next_rready;

  // scan held off
  logic                   scan_en;
  logic                   test_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  rob_engine dut (
    .clk_core       (clk_core),
    .clk_axil       (clk_axil),
    .rst_core_n     (rst_core_n),
    .rst_axil_n     (rst_axil_n),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .ing_desc       (ing_desc),
    .ing_req        (ing_req),
    .ing_credit     (ing_credit),
    .ing_link_up    (ing_link_up),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .egr_desc       (egr_desc),
    .egr_credit     (egr_credit),
    .egr_link_up    (egr_link_up),
    .rtx_valid      (rtx_valid),
    .rtx_data       (rtx_data),
    .rtx_ready      (rtx_ready),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awprot  (s_axil_awprot),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arprot  (s_axil_arprot),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  rob_tb_sender sender (
    .clk_core    (clk_core),
    .ing_credit  (ing_credit),
    .ing_link_up (ing_link_up),
    .ing_valid   (ing_valid),
    .ing_data    (ing_data),
    .ing_desc    (ing_desc),
    .ing_req     (ing_req)
  );

  rob_tb_replication replication (
    .clk_core    (clk_core),
    .egr_link_up (egr_link_up),
    .egr_valid   (egr_valid),
    .egr_credit  (egr_credit)
  );

  rob_tb_scoreboard scoreboard (
    .clk_core       (clk_core),
    .clk_axil       (clk_axil),
    .rst_core_n     (rst_core_n),
    .rst_axil_n     (rst_axil_n),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .ing_desc       (ing_desc),
    .ing_credit     (ing_credit),
    .ing_link_up    (ing_link_up),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .egr_desc       (egr_desc),
    .egr_credit     (egr_credit),
    .egr_link_up    (egr_link_up),
    .rtx_valid      (rtx_valid),
    .rtx_data       (rtx_data),
    .rtx_ready      (rtx_ready),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // stimulus state
  string           test_name;
  longint unsigned random_state;
  int unsigned     current_salt;
  int              data_mode;
  int              shuffle_percent;
  bit              generator_stop;
  int              generators_running;
  int unsigned     spray_next;
  longint          run_cycle_limit;
  bit              skip_slot [int];
  bit              withheld_slot [int];

  // SEEN_SEQ has read other than expected
  bit              seen_diverged;

  // retransmit agent
  typedef struct packed {
    longint      due;
    logic [31:0] sequence_number;
    logic [7:0]  missing;
  } response_t;

  int          rtx_ready_mode;
  int          agent_delay;
  response_t   responses [$];
  logic [35:0] report_log [$];
  longint      report_cycle [$];

  // Generate both clocks in one process so that their rising edges fall in one time step
  initial begin
    period_ns = 0.64;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    clk_axil = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axil = ~clk_axil;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Random numbers from a fixed seed
  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  function automatic void fail(input string message);
    bench_error(test_name, $sformatf("cycle %0d: %s", scoreboard.cycle, message));
  endfunction

  function automatic int slot_index(input int unsigned sequence_number, input int contributor);
    return int'({1'b0, sequence_number[SEQUENCE_BITS-1:0], contributor[2:0]});
  endfunction

  // Wait for a number of core cycles
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // AXI4-Lite master; each task starts and ends at a rising edge of clk_axil
  // Drive the AXI4-Lite inputs half a core cycle after the clock edge
  // A gate-level model whose registers see the clock through an assignment takes inputs that
  // change at the edge itself as the new values, so the inputs change away from the edge.
  always @(negedge clk_core) begin
    s_axil_awvalid <= axil_next_awvalid;
    s_axil_awaddr <= axil_next_awaddr;
    s_axil_awprot <= axil_next_awprot;
    s_axil_wvalid <= axil_next_wvalid;
    s_axil_wdata <= axil_next_wdata;
    s_axil_wstrb <= axil_next_wstrb;
    s_axil_bready <= axil_next_bready;
    s_axil_arvalid <= axil_next_arvalid;
    s_axil_araddr <= axil_next_araddr;
    s_axil_arprot <= axil_next_arprot;
    s_axil_rready <= axil_next_rready;
  end

  task automatic axil_write_raw(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output logic [1:0] response);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    response = 2'b11;
    axil_next_awvalid <= 1'b1;
    axil_next_awaddr <= address;
    axil_next_wvalid <= 1'b1;
    axil_next_wdata <= data;
    axil_next_wstrb <= strobe;
    axil_next_bready <= 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge clk_axil);
      waited++;
      if (!address_done && s_axil_awready === 1'b1) begin
        address_done = 1'b1;
        axil_next_awvalid <= 1'b0;
      end
      if (!data_done && s_axil_wready === 1'b1) begin
        data_done = 1'b1;
        axil_next_wvalid <= 1'b0;
      end
      if (waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("write of %h not accepted", address));
        axil_next_awvalid <= 1'b0;
        axil_next_wvalid <= 1'b0;
        axil_next_bready <= 1'b0;
        return;
      end
    end
    forever begin
      @(posedge clk_axil);
      waited++;
      if (s_axil_bvalid === 1'b1) begin
        response = s_axil_bresp;
        axil_next_bready <= 1'b0;
        return;
      end
      if (waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("no write response for %h", address));
        axil_next_bready <= 1'b0;
        return;
      end
    end
  endtask

  task automatic axil_read_raw(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                               output int accept_cycles);
    int waited;
    bit address_done;
    waited = 0;
    address_done = 1'b0;
    data = '0;
    response = 2'b11;
    accept_cycles = -1;
    axil_next_arvalid <= 1'b1;
    axil_next_araddr <= address;
    axil_next_rready <= 1'b1;
    forever begin
      @(posedge clk_axil);
      waited++;
      if (address_done && s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        axil_next_rready <= 1'b0;
        return;
      end
      if (!address_done && s_axil_arready === 1'b1) begin
        address_done = 1'b1;
        accept_cycles = waited;
        axil_next_arvalid <= 1'b0;
      end
      if (waited > AXI_WAIT_LIMIT) begin
        fail($sformatf("read of %h not completed", address));
        axil_next_arvalid <= 1'b0;
        axil_next_rready <= 1'b0;
        return;
      end
    end
  endtask

  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                                input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    @(posedge clk_axil);
    axil_write_raw(address, data, strobe, response);
    if (response !== expected) begin
      fail($sformatf("write of %h to %h answered %b, expected %b", data, address, response, expected));
    end
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = RESP_OKAY);
    logic [1:0] response;
    int         accept_cycles;
    @(posedge clk_axil);
    axil_read_raw(address, data, response, accept_cycles);
    if (response !== expected) begin
      fail($sformatf("read of %h answered %b, expected %b", address, response, expected));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
    end
  endtask

  // Configure and enable the engine, checking the link-up delay
  task automatic start_engine(input int group_size, input int unsigned base, input int timeout);
    logic [1:0] response;
    longint     answered;
    scoreboard.group_size = group_size;
    scoreboard.base_seq = base;
    scoreboard.salt = current_salt;
    scoreboard.data_mode = data_mode;
    scoreboard.timeout = timeout;
    scoreboard.seen_max = seq_add(base, -1);
    register_write(REG_GROUP_SIZE, group_size);
    register_write(REG_BASE_SEQ, base);
    register_write(REG_TIMEOUT, timeout);
    @(posedge clk_axil);
    scoreboard.enable_cycle = scoreboard.cycle;
    axil_write_raw(REG_CONTROL, 32'h3, 4'hF, response);
    answered = scoreboard.cycle;
    if (response !== RESP_OKAY) begin
      fail("enable write not answered OKAY");
    end
    while (ing_link_up !== 1'b1 && scoreboard.cycle < answered + 200) begin
      @(posedge clk_core);
    end
    if (ing_link_up !== 1'b1 || scoreboard.cycle > answered + 64) begin
      fail($sformatf("ing_link_up rose %0d cycles after the enable response", scoreboard.cycle - answered));
    end
    $display("[%s] cycle %0d: engine enabled, N %0d, base %0d, timeout %0d", test_name, scoreboard.cycle, group_size, base,
             timeout);
  endtask

  // Push one block of sequences, packets shuffled over the ports
  task automatic push_block(input int unsigned first, input int count, input int group_size);
    int packets [$];
    int pick;
    int held;
    int unsigned sequence_number;
    int contributor;
    for (int i = 0; i < count; i++) begin
      for (int c = 0; c < group_size; c++) begin
        if (!skip_slot.exists(slot_index(seq_add(first, i), c))) begin
          packets.push_back(i * 8 + c);
        end
      end
    end
    for (int i = packets.size() - 1; i > 0; i--) begin
      pick = random_below(i + 1);
      held = packets[i];
      packets[i] = packets[pick];
      packets[pick] = held;
    end

    // deal the shuffled packets over the ports in turn, so that every port carries an equal share
    foreach (packets[i]) begin
      sequence_number = seq_add(first, packets[i] / 8);
      contributor = packets[i] % 8;
      sender.push_packet(i % PORTS, sequence_number, contributor, current_salt, data_mode,
                         (random_below(100) < shuffle_percent) ? (random_next() | 1) : 0);
    end
  endtask

  // Feed sequences in blocks of eight, waiting for room in the window unless told to run past it
  task automatic generate_sequences(input int unsigned first, input int count, input int group_size,
                                    input bit respect_window);
    int unsigned last;
    int          size;
    generators_running++;
    for (int block = 0; block < count && !generator_stop; block += 8) begin
      size = (count - block < 8) ? count - block : 8;
      last = seq_add(first, block + size - 1);
      while (respect_window && !generator_stop && seq_distance(scoreboard.next_seq, last) >= WINDOW) begin
        @(posedge clk_core);
      end
      if (!generator_stop) begin
        push_block(seq_add(first, block), size, group_size);
      end
    end
    generators_running--;
  endtask

  task automatic stop_generators();
    generator_stop = 1'b1;
    while (generators_running > 0) begin
      @(posedge clk_core);
    end
    generator_stop = 1'b0;
  endtask

  // Wait until egress has sent every sequence before the given one
  task automatic wait_results(input int unsigned stop_seq, input int limit);
    longint started;
    started = scoreboard.cycle;
    while ((scoreboard.next_seq != stop_seq || scoreboard.next_beat != 0) && scoreboard.cycle < started + longint'(limit)
           && error_count < ERROR_STOP) begin
      @(posedge clk_core);
    end
    if (scoreboard.next_seq != stop_seq || scoreboard.next_beat != 0) begin
      fail($sformatf("egress reached sequence %0d beat %0d, expected all before %0d within %0d cycles",
                     scoreboard.next_seq, scoreboard.next_beat, stop_seq, limit));
    end
  endtask

  task automatic wait_sender_empty(input int limit);
    longint started;
    started = scoreboard.cycle;
    while (sender.pending_beats() > 0 && scoreboard.cycle < started + longint'(limit)) begin
      @(posedge clk_core);
    end
    if (sender.pending_beats() > 0) begin
      fail($sformatf("sender still holds %0d beats after %0d cycles", sender.pending_beats(), limit));
    end
  endtask

  // Wait until no beat, request or retransmission is on its way
  task automatic wait_quiet(input int limit);
    longint started;
    int     quiet;
    started = scoreboard.cycle;
    quiet = 0;
    while (quiet < 100 && scoreboard.cycle < started + longint'(limit)) begin
      @(posedge clk_core);
      if (sender.pending_beats() == 0 && responses.size() == 0 && rtx_valid !== 1'b1 && ing_valid == '0
          && egr_valid !== 1'b1) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 100) begin
      fail($sformatf("traffic still moving %0d cycles after the last result", limit));
    end
  endtask

  // Compare every status register with the pin-level model
  task automatic check_counters();
    logic [31:0] data;
    wait_quiet(4000);
    expect_register(REG_NEXT_SEQ, scoreboard.next_seq, "NEXT_SEQ");
    expect_register(REG_SEEN_SEQ, scoreboard.seen_max, "SEEN_SEQ");
    expect_register(REG_RESULTS, 32'(scoreboard.results), "RESULTS");
    expect_register(REG_HOLE_REPORTS, 32'(scoreboard.reports), "HOLE_REPORTS");
    expect_register(REG_DROP_INGRESS, 32'(scoreboard.drop_ingress_expected), "DROP_INGRESS");
    register_read(REG_DROP_BANK, data);
    if (longint'(data) < scoreboard.drop_bank_certain
        || longint'(data) > scoreboard.drop_bank_certain + scoreboard.drop_bank_uncertain) begin
      fail($sformatf("DROP_BANK reads %0d, expected %0d to %0d", data, scoreboard.drop_bank_certain,
                     scoreboard.drop_bank_certain + scoreboard.drop_bank_uncertain));
    end
    expect_register(REG_STATUS, 32'h7, "STATUS");
    $display("[%s] cycle %0d: counters read: results %0d, reports %0d, ingress drops %0d, bank drops %0d",
             test_name, scoreboard.cycle, scoreboard.results, scoreboard.reports, scoreboard.drop_ingress_expected, data);
  endtask

  // Assert the core reset between clock edges and release it; the neighbours follow the link
  task automatic core_reset_assert(input int hold_cycles, input bit rude);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    while (!scoreboard.core_in_reset) begin
      @(posedge clk_core);
    end
    $display("[%s] cycle %0d: core reset in effect", test_name, scoreboard.cycle);
    stop_generators();
    if (rude) begin
      wait_cycles(3);
    end
    sender.flush();
    responses.delete();
    current_salt++;
    scoreboard.salt = current_salt;
    repeat (hold_cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  // Release the core reset and wait for the edge at which the core logic runs again
  task automatic core_reset_pulse(input int hold_cycles, input bit rude);
    core_reset_assert(hold_cycles, rude);
    repeat (scoreboard.CORE_RESET_EDGES) @(posedge clk_core);
    $display("[%s] cycle %0d: core reset ended", test_name, scoreboard.cycle);
  endtask

  // Wait for the link to come back after a core reset
  task automatic wait_link_up(input int limit);
    longint started;
    started = scoreboard.cycle;
    while (ing_link_up !== 1'b1 && scoreboard.cycle < started + longint'(limit)) begin
      @(posedge clk_core);
    end
    if (ing_link_up !== 1'b1) begin
      fail($sformatf("ing_link_up still low %0d cycles after the core reset", limit));
    end
  endtask

  // Retransmit agent: takes requests and sends the named packets again
  always @(posedge clk_core) begin
    response_t response;
    if (scoreboard.core_armed && !scoreboard.core_in_reset && rtx_valid === 1'b1 && rtx_ready === 1'b1) begin
      response.due = scoreboard.cycle + longint'(agent_delay);
      response.sequence_number = 32'(rtx_data[63:36]);
      response.missing = rtx_data[35:28];
      responses.push_back(response);
      report_log.push_back({rtx_data[63:36], rtx_data[35:28]});
      report_cycle.push_back(scoreboard.cycle);
    end
    while (responses.size() > 0 && responses[0].due <= scoreboard.cycle) begin
      response = responses.pop_front();
      for (int c = 0; c < 8; c++) begin
        if (response.missing[c] && !withheld_slot.exists(slot_index(response.sequence_number, c))) begin
          sender.push_packet(random_below(PORTS), response.sequence_number, c, current_salt, data_mode, 0);
        end
      end
    end
    rtx_ready <= (rtx_ready_mode == READY_ALWAYS) || (rtx_ready_mode == READY_SOMETIMES && random_below(4) == 0);
  end

  // Stop a run that hangs or has failed too often
  initial begin
    forever begin
      @(posedge clk_core);
      if (scoreboard.cycle > run_cycle_limit) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", run_cycle_limit));
        $display("BENCH FAIL");
        $finish;
      end
      if (error_count >= ERROR_STOP) begin
        $display("[%s] stopping after %0d errors", test_name, error_count);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Release one batch of consecutive sequences: every beat on a port drawn at random, the batch's
  // beats queued in random order
  task automatic spray_batch(input int unsigned first, input int count, input int group_size);
    beat_t beats [$];
    beat_t item;
    int    pick;
    for (int i = 0; i < count; i++) begin
      for (int c = 0; c < group_size; c++) begin
        for (int k = 0; k < BEATS_PER_PACKET; k++) begin
          item.salt = current_salt;
          item.mode = data_mode[1:0];
          item.corrupt = 1'b0;
          item.desc = make_desc(seq_add(first, i), c, k);
          beats.push_back(item);
        end
      end
    end
    for (int i = beats.size() - 1; i > 0; i--) begin
      pick = random_below(i + 1);
      item = beats[i];
      beats[i] = beats[pick];
      beats[pick] = item;
    end
    foreach (beats[i]) begin
      sender.push_beat(random_below(PORTS), beats[i]);
    end
  endtask

  // Release batches of 1 to 4 sequences from first on, at most two a cycle, each once its newest
  // sequence lies below B + SPRAY_AHEAD; spray_next is the first sequence not yet released. Batches
  // are released between edges, so that every simulator orders them alike against the sender.
  task automatic spray_sequences(input int unsigned first, input int group_size);
    int size;
    int released;
    generators_running++;
    spray_next = first;
    size = 1 + random_below(4);
    @(negedge clk_core);
    while (!generator_stop) begin
      released = 0;
      while (released < 2 && seq_distance(scoreboard.next_seq, seq_add(spray_next, size - 1)) < SPRAY_AHEAD) begin
        spray_batch(spray_next, size, group_size);
        spray_next = seq_add(spray_next, size);
        size = 1 + random_below(4);
        released++;
      end
      @(negedge clk_core);
    end
    generators_running--;
  endtask

  // Egress has passed SPRAY_WARMUP sequences from first on
  function automatic bit spray_warm(input int unsigned first);
    return seq_distance(first, scoreboard.next_seq) >= SPRAY_WARMUP
        && seq_distance(first, scoreboard.next_seq) < SEQUENCE_HALF;
  endfunction

  // Sustained line rate under sprayed traffic, on SPRAY_SEEDS seeds in turn; each seed's window
  // starts from an empty engine, and the figure is the lowest rate of the seeds
  task automatic run_spray_workload(input int group_size, input int unsigned base);
    int unsigned first;
    longint      started;
    real         rate;
    real         lowest;
    real         egress_rate;
    longint      egress_before;
    int          seeds;
    int          first_seed;
    seeds = SPRAY_SEEDS;
    first_seed = 1;
    void'($value$plusargs("spray_seeds=%d", seeds));
    void'($value$plusargs("spray_seed=%d", first_seed));
    run_cycle_limit = RUN_CYCLE_LIMIT + seeds * (SPRAY_WINDOW + 5000);
    start_engine(group_size, base, 1024);
    replication.random_return = 1'b1;
    first = base;
    lowest = 100.0;
    for (int seed = first_seed; seed < first_seed + seeds; seed++) begin
      random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) << 32);
      replication.random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
      fork
        spray_sequences(first, group_size);
      join_none
      started = scoreboard.cycle;
      while (!spray_warm(first) && scoreboard.cycle < started + 10000 && error_count < ERROR_STOP) begin
        @(posedge clk_core);
      end
      if (!spray_warm(first)) begin
        fail($sformatf("seed %0d: egress reached sequence %0d, %0d after the first, within 10000 cycles", seed,
                       scoreboard.next_seq, seq_distance(first, scoreboard.next_seq)));
      end
      sender.start_measure();
      egress_before = scoreboard.egress_beats;
      wait_cycles(SPRAY_WINDOW);
      sender.stop_measure();
      rate = 100.0 * real'(sender.measured_beats) / real'(PORTS * sender.measured_cycles);
      egress_rate = 100.0 * real'(scoreboard.egress_beats - egress_before) / real'(sender.measured_cycles);
      $display("[%s] seed %0d: ingress %0.2f%% of %0d beats a cycle, egress %0.2f%% of one, over %0d cycles from cycle %0d",
               test_name, seed, rate, PORTS, egress_rate, sender.measured_cycles, scoreboard.cycle - sender.measured_cycles);
      if (rate < RATE_GOAL) begin
        fail($sformatf("seed %0d: ingress rate %0.2f%% below %0.0f%%", seed, rate, RATE_GOAL));
      end
      if (rate < lowest) begin
        lowest = rate;
      end
      stop_generators();
      first = spray_next;
      wait_results(first, 4000);
    end
    replication.random_return = 1'b0;
    $display("FIGURE ingress_rate_pct %0.2f", lowest);
    if (group_size == PORTS) begin
      fairness_probe(first);
    end
    check_counters();
  endtask

  // Sustained line rate with packets dealt over the ports in turn, measured after a warm-up
  task automatic run_workload(input int group_size, input int unsigned base);
    int     count;
    int     warmup;
    real    rate;
    real    egress_rate;
    longint egress_before;

    // Warm up for longer than a whole window takes at line rate, so that a slow egress shows in the figure.
    warmup = WINDOW * group_size * BEATS_PER_PACKET / PORTS + RATE_WARMUP;
    count = (warmup + RATE_WINDOW) * PORTS / (group_size * BEATS_PER_PACKET) + WINDOW + 16;
    start_engine(group_size, base, 1024);
    fork
      generate_sequences(base, count, group_size, 1'b1);
    join_none
    wait_cycles(warmup);
    sender.start_measure();
    egress_before = scoreboard.egress_beats;
    wait_cycles(RATE_WINDOW);
    sender.stop_measure();
    rate = 100.0 * real'(sender.measured_beats) / real'(PORTS * sender.measured_cycles);
    egress_rate = 100.0 * real'(scoreboard.egress_beats - egress_before) / real'(sender.measured_cycles);
    $display("FIGURE ingress_rate_pct %0.2f", rate);
    $display("[%s] egress beats per cycle %0.2f%%, unused credits %0d, over %0d cycles", test_name, egress_rate,
             sender.unused_credits, sender.measured_cycles);
    if (rate < RATE_GOAL) begin
      fail($sformatf("ingress rate %0.2f%% below %0.0f%%", rate, RATE_GOAL));
    end
    wait_results(seq_add(base, count), 40 * count);
    check_counters();
  endtask

  // Give every port three packets for every bank at once, so that every request count stays at 7,
  // and measure the longest wait of any port and bank for its next credit
  task automatic fairness_probe(input int unsigned first);
    int count;
    count = 3 * BANKS;
    sender.start_probe();
    for (int i = 0; i < count; i++) begin
      for (int c = 0; c < PORTS; c++) begin
        sender.push_packet(c, seq_add(first, i), c, current_salt, data_mode, 0);
      end
    end
    wait_sender_empty(2000);
    sender.stop_probe();
    $display("FIGURE workload_credit_wait_max %0d", sender.probe_wait_max);
    $display("[%s] every request count at 7 for %0d cycles, longest wait for a credit %0d cycles, %0d of %0d pairs without one",
             test_name, sender.probe_cycles, sender.probe_wait_max, sender.probe_starved, PORTS * BANKS);
    if (sender.probe_cycles == 0) begin
      fail("request counts never all at 7 in the fairness probe");
    end
    wait_results(seq_add(first, count), 4000);
  endtask

  // Push packets of consecutive sequences, contributor c of each sequence on the port that place picks
  task automatic push_placed(input int unsigned first, input int count, input int place [BANKS][PORTS]);
    for (int i = 0; i < count; i++) begin
      for (int c = 0; c < PORTS; c++) begin
        sender.push_packet(place[seq_add(first, i) % BANKS][c], seq_add(first, i), c, current_salt, data_mode, 0);
      end
    end
  endtask

  // Run one traffic pattern to its last result under the credit wait check
  task automatic credit_wait_phase(input string name, input int unsigned first, input int count,
                                   input int place [BANKS][PORTS]);
    longint started;
    started = scoreboard.cycle;
    push_placed(first, count, place);
    wait_sender_empty(4000);
    wait_results(seq_add(first, count), 4000);
    $display("[%s] cycle %0d: %s done in %0d cycles, longest credit wait so far %0d", test_name, scoreboard.cycle, name,
             scoreboard.cycle - started, sender.wait_max);
  endtask

  // Check the credit wait bound on the patterns that starved pairs, and on a bank that three ports crowd
  task automatic run_credit_wait();
    int unsigned base;
    int unsigned first;
    int          place [BANKS][PORTS];
    base = 32'h0030_0000;
    first = base;
    start_engine(4, base, 1024);
    sender.start_wait_check();

    // every count at 7: each port carries its own contributor of every sequence
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < PORTS; c++) begin
        place[b][c] = c;
      end
    end
    credit_wait_phase("every count at 7", first, 3 * BANKS, place);
    first = seq_add(first, 3 * BANKS);

    // only the pairs that the time-driven priority never reached: banks p+2 and p+6 on port p
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < PORTS; c++) begin
        place[b][c] = (b + 2) % PORTS;
      end
    end
    credit_wait_phase("starved pairs alone", first, 4 * BANKS, place);
    first = seq_add(first, 4 * BANKS);

    // Port 0 requests every bank, and ports 1 to 3 crowd bank 2 alone, so port 0 can take bank 2 only
    // in its own slot-0 turns, after its bank priority has stepped past every other bank.
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < PORTS; c++) begin
        place[b][c] = (b == 2) ? c : 0;
      end
    end
    credit_wait_phase("crowded bank", first, 3 * BANKS, place);

    sender.stop_wait_check();
    $display("FIGURE credit_wait_max %0d", sender.wait_max);
    $display("[%s] %0d credits checked, longest wait %0d cycles against %0d, %0d pairs over", test_name,
             sender.wait_credits, sender.wait_max, CREDIT_WAIT_LIMIT, sender.wait_violations);
    if (sender.wait_credits == 0) begin
      fail("no credit reached the wait check");
    end
    check_counters();
  endtask

  // Stop egress credits after beat k of a result while the bank's next result is already complete in the
  // window. The lanes then write k beats of that result into entries that the paused result has freed,
  // and the entry of beat k must keep the beat that has not left yet.
  task automatic egress_pause_phase(input int unsigned first, input int group_size);
    int unsigned paused_seq;
    int          count;
    int          beat;
    int          hold_cycles;
    int          pauses;
    longint      start_beats;
    longint      allowed;
    longint      target;
    longint      started;
    count = PAUSE_RESULTS + BANKS + 2;
    pauses = 0;

    // withhold credits and complete every sequence that a pause needs
    replication.hold = 1'b1;
    wait_cycles(4);
    start_beats = scoreboard.egress_beats;
    allowed = scoreboard.engine_credits;
    generate_sequences(first, count, group_size, 1'b1);
    wait_sender_empty(4000);
    $display("[%s] cycle %0d: sequences %0d to %0d complete, engine holds %0d credits", test_name, scoreboard.cycle,
             first, seq_add(first, count - 1), allowed);

    // pause once in each result, at a beat that steps through all sixteen
    for (int i = 0; i < PAUSE_RESULTS && error_count < ERROR_STOP; i++) begin
      paused_seq = seq_add(first, i + 1);
      beat = (4 + 5 * i) % BEATS_PER_PACKET;
      target = longint'(BEATS_PER_PACKET * (i + 1) + beat);
      replication.single_grants = int'(target - allowed);
      allowed = target;

      started = scoreboard.cycle;
      while (scoreboard.egress_beats - start_beats < target && scoreboard.cycle < started + 4000) begin
        @(posedge clk_core);
      end

      // Hold until the lanes have written the next result's beats below k, with two beats and 32 cycles to spare.
      hold_cycles = (beat + 2) * group_size * ELEMENTS / LANES + 32;
      wait_cycles(hold_cycles);
      if (scoreboard.egress_beats - start_beats != target || scoreboard.next_seq != paused_seq
          || scoreboard.next_beat != beat) begin
        fail($sformatf("pause %0d stopped at sequence %0d beat %0d, expected sequence %0d beat %0d", i,
                       scoreboard.next_seq, scoreboard.next_beat, paused_seq, beat));
      end else if (beat != 0) begin
        pauses++;
      end
      $display("[%s] cycle %0d: credits withheld for %0d cycles before beat %0d of sequence %0d (bank %0d)",
               test_name, scoreboard.cycle, hold_cycles, beat, paused_seq, paused_seq % BANKS);
    end

    // release the credits and drain
    replication.hold = 1'b0;
    wait_results(seq_add(first, count), 8000);
    $display("FIGURE egress_pauses %0d", pauses);
    if (pauses != PAUSE_RESULTS - PAUSE_RESULTS / BEATS_PER_PACKET) begin
      fail($sformatf("%0d pauses in the middle of a result, expected %0d", pauses,
                     PAUSE_RESULTS - PAUSE_RESULTS / BEATS_PER_PACKET));
    end
  endtask

  task automatic run_egress_pause();
    int unsigned base;
    base = 32'h0051_0003;
    start_engine(4, base, 1024);
    egress_pause_phase(base, 4);
    check_counters();
  endtask

  // Four ports feeding one bank: the result latency at two group sizes gives the drain rate
  task automatic onebank_phase(input int group_size, input int unsigned base, output longint latency);
    int unsigned first_beat_cycle;
    longint      complete;
    longint      started;
    for (int row = 0; row < 4; row++) begin
      for (int c = 0; c < group_size; c++) begin
        sender.push_packet(c % PORTS, seq_add(base, 8 * row), c, current_salt, data_mode, 0);
        skip_slot[slot_index(seq_add(base, 8 * row), c)] = 1'b1;
      end
    end
    started = scoreboard.cycle;
    wait_sender_empty(4 * group_size * BEATS_PER_PACKET + 200);
    $display("FIGURE bank_ingress_rate %0.3f", real'(4 * group_size * BEATS_PER_PACKET) / real'(scoreboard.cycle - started));
    while (scoreboard.seq_egress_cycle(base) < 0 && scoreboard.cycle < started + 4000) begin
      @(posedge clk_core);
    end
    complete = scoreboard.seq_complete_cycle(base);
    latency = scoreboard.seq_egress_cycle(base) - complete;
    $display("[%s] N %0d: sequence %0d complete at cycle %0d, first result beat %0d cycles later", test_name, group_size,
             base, complete, latency);
    generate_sequences(base, 32, group_size, 1'b1);
    wait_results(seq_add(base, 32), 6000);
    skip_slot.delete();
  endtask

  task automatic run_onebank();
    int unsigned base;
    longint      latency_small;
    longint      latency_large;
    real         drain;
    base = 32'h0123_4563;
    start_engine(4, base, 1024);
    onebank_phase(4, base, latency_small);
    check_counters();

    // take the larger group through a core reset, which loads the new size
    register_write(REG_GROUP_SIZE, 8);
    scoreboard.group_size = 8;
    core_reset_pulse(6, 1'b0);
    wait_link_up(200);
    onebank_phase(8, base, latency_large);
    check_counters();

    drain = real'(4 * BEATS_PER_PACKET) / real'(latency_large - latency_small);
    $display("FIGURE bank_drain_rate %0.3f", drain);
    $display("[%s] drain rate %0.3f beats per cycle against LANES/16 = %0.3f", test_name, drain, real'(LANES) / 16.0);
    if (latency_large - latency_small > 64'(4 * BEATS_PER_PACKET * 16 / LANES + DRAIN_SLACK)) begin
      fail($sformatf("64 more contributor beats took %0d more cycles, expected at most %0d", latency_large - latency_small,
                     4 * BEATS_PER_PACKET * 16 / LANES + DRAIN_SLACK));
    end
  endtask

  // Loss, timeout and retransmit with contributors running past the window
  task automatic run_loss();
    int unsigned base;
    int unsigned hole;
    int unsigned partial;
    int unsigned first_lost;
    int unsigned cut;
    int unsigned sequence_number;
    int          group_size;
    int          contributor;
    int          held_back [int];
    bit          reported;
    longint      reports_before;
    beat_t       item;
    group_size = 6;
    base = 992;
    hole = seq_add(base, 8);
    partial = seq_add(hole, 3);
    first_lost = seq_add(hole, 5);
    cut = seq_add(hole, WINDOW);
    start_engine(group_size, base, 48);
    scoreboard.deadline_checks = 1'b1;
    item.salt = current_salt;
    item.mode = data_mode[1:0];
    item.corrupt = 1'b0;

    // hold back one whole packet and half of another
    skip_slot[slot_index(hole, 1)] = 1'b1;
    withheld_slot[slot_index(hole, 1)] = 1'b1;
    skip_slot[slot_index(partial, 4)] = 1'b1;
    for (int k = 0; k < 8; k++) begin
      item.desc = make_desc(partial, 4, k);
      sender.push_beat(random_below(PORTS), item);
    end

    // lose only the first beat of one packet; the rest of its sequence goes ahead of the stream
    for (int c = 0; c < group_size; c++) begin
      skip_slot[slot_index(first_lost, c)] = 1'b1;
      if (c != 3) begin
        sender.push_packet(c % PORTS, first_lost, c, current_salt, data_mode, 0);
      end
    end
    for (int k = 1; k < BEATS_PER_PACKET; k++) begin
      item.desc = make_desc(first_lost, 3, k);
      sender.push_beat(random_below(PORTS), item);
    end

    // keep one packet of every other sequence in the window back, so that stale beats meet an open slot
    for (int i = 1; i < WINDOW; i++) begin
      sequence_number = seq_add(hole, i);
      if (sequence_number != partial && sequence_number != first_lost) begin
        contributor = (i + 2) % group_size;
        held_back[int'(sequence_number)] = contributor;
        skip_slot[slot_index(sequence_number, contributor)] = 1'b1;
        withheld_slot[slot_index(sequence_number, contributor)] = 1'b1;
      end
    end
    generate_sequences(base, WINDOW + 8, group_size, 1'b1);
    while (scoreboard.next_seq != hole && error_count < ERROR_STOP) begin
      @(posedge clk_core);
    end

    // present a beat of the sequence 64 below each open slot, for the same row and contributor
    $display("[%s] cycle %0d: window held at %0d, stale beats for %0d open slots", test_name, scoreboard.cycle, hole,
             held_back.size());
    foreach (held_back[key]) begin
      item.desc = make_desc(seq_add(key, -WINDOW), held_back[key], key % BEATS_PER_PACKET);
      sender.push_beat(random_below(PORTS), item);
    end

    // cut one packet at the window edge: its first six beats come while B is the hole
    skip_slot[slot_index(cut, 2)] = 1'b1;
    for (int k = 0; k < 6; k++) begin
      item.desc = make_desc(cut, 2, k);
      sender.push_beat(k % PORTS, item);
    end

    // run past the window while the hole holds it
    generate_sequences(seq_add(base, WINDOW + 8), 12, group_size, 1'b0);
    wait_sender_empty(4000);
    if (scoreboard.next_seq != hole) begin
      fail("window moved past the missing packet");
    end

    // send the held packets and then the lost one; every sequence beyond the window is reported after one timeout
    reports_before = scoreboard.reports;
    foreach (held_back[key]) begin
      sender.push_packet(random_below(PORTS), key, held_back[key], current_salt, data_mode, random_next() | 1);
    end
    withheld_slot.delete();
    sender.push_packet(0, hole, 1, current_salt, data_mode, 0);

    // send the rest of the cut packet once the hole has been sent
    while (scoreboard.next_seq == hole && error_count < ERROR_STOP) begin
      @(posedge clk_core);
    end
    for (int k = 6; k < BEATS_PER_PACKET; k++) begin
      item.desc = make_desc(cut, 2, k);
      sender.push_beat(k % PORTS, item);
    end
    wait_results(seq_add(hole, WINDOW + 12), 8000);
    if (scoreboard.reports - reports_before < 12) begin
      fail($sformatf("only %0d reports after the lost packet came back, expected one per dropped sequence",
                     scoreboard.reports - reports_before));
    end

    // expect the lost first beat reported alone and the cut packet reported
    reported = 1'b0;
    foreach (report_log[i]) begin
      if (32'(report_log[i][35:8]) == first_lost && report_log[i][7:0] != 8'b0000_1000) begin
        fail($sformatf("sequence %0d, which lost beat 0 of contributor 3, reported with missing %b", first_lost,
                       report_log[i][7:0]));
      end
      if (32'(report_log[i][35:8]) == cut && report_log[i][2]) begin
        reported = 1'b1;
      end
    end
    if (scoreboard.report_count.exists(int'(first_lost)) == 0) begin
      fail($sformatf("sequence %0d, which lost beat 0 of contributor 3, never reported", first_lost));
    end
    if (!reported) begin
      fail($sformatf("sequence %0d, cut at the window edge, never reported with contributor 2 missing", cut));
    end
    skip_slot.delete();
    scoreboard.deadline_checks = 1'b0;
    check_counters();
  endtask

  // Present one beat on two ports at once, so that the allocator credits the copies in consecutive cycles
  task automatic duplicate_back_to_back(input int unsigned first, input int count, input int group_size);
    logic [DESC_BITS-1:0] desc;
    logic [31:0]          drops_before;
    logic [31:0]          drops_after;
    int unsigned          sequence_number;
    int                   contributor;
    int                   beat;
    int                   back_to_back;
    beat_t                item;
    item.salt = current_salt;
    item.mode = data_mode[1:0];
    item.corrupt = 1'b0;
    wait_cycles(40);
    register_read(REG_DROP_BANK, drops_before);
    back_to_back = 0;
    for (int i = 0; i < count; i++) begin
      sequence_number = seq_add(first, i);
      contributor = i % group_size;
      beat = (5 * i) % BEATS_PER_PACKET;
      desc = make_desc(sequence_number, contributor, beat);
      skip_slot[slot_index(sequence_number, contributor)] = 1'b1;
      scoreboard.watch_count[desc] = 0;
      item.desc = desc;
      sender.push_beat(i % PORTS, item);
      sender.push_beat((i + 1) % PORTS, item);
      wait_sender_empty(200);
      wait_cycles(2);
      if (scoreboard.watch_count[desc] != 2) begin
        fail($sformatf("copies of %h presented %0d times with credits, expected 2", desc, scoreboard.watch_count[desc]));
      end else if (scoreboard.watch_last[desc] - scoreboard.watch_first[desc] == 1) begin
        back_to_back++;
      end
    end

    // expect one drop per pair and the rest of each packet accepted
    wait_cycles(40);
    register_read(REG_DROP_BANK, drops_after);
    $display("[%s] cycle %0d: %0d of %0d copies in the cycle after the first, DROP_BANK rose by %0d", test_name,
             scoreboard.cycle, back_to_back, count, drops_after - drops_before);
    if (drops_after - drops_before != 32'(count)) begin
      fail($sformatf("DROP_BANK rose by %0d for %0d duplicated beats", drops_after - drops_before, count));
    end
    if (back_to_back == 0) begin
      fail("no copy of a beat reached its bank in the cycle after the first");
    end
    for (int i = 0; i < count; i++) begin
      for (int k = 0; k < BEATS_PER_PACKET; k++) begin
        if (k != (5 * i) % BEATS_PER_PACKET) begin
          item.desc = make_desc(seq_add(first, i), i % group_size, k);
          sender.push_beat(k % PORTS, item);
        end
      end
    end
  endtask

  // Window edges, the sequence wrap, duplicates and beats without a matching credit
  task automatic run_edges();
    int unsigned base;
    int unsigned stuck;
    int unsigned straddle;
    int          group_size;
    beat_t       item;
    bit          reported;
    longint      ingress_drops;
    group_size = 4;
    base = 32'h0FFF_FFD8;
    stuck = seq_add(base, 10);
    straddle = seq_add(stuck, WINDOW);
    start_engine(group_size, base, 20);
    scoreboard.deadline_checks = 1'b1;
    item.salt = current_salt;
    item.mode = data_mode[1:0];
    item.corrupt = 1'b0;

    // send a copy before its sequence is complete
    for (int c = 0; c < 2; c++) begin
      skip_slot[slot_index(seq_add(base, 2), c)] = 1'b1;
      sender.push_packet(c, seq_add(base, 2), c, current_salt, data_mode, 0);
    end
    item.desc = make_desc(seq_add(base, 2), 1, 5);
    sender.push_beat(1, item);
    wait_sender_empty(400);
    duplicate_back_to_back(seq_add(base, 3), 6, group_size);
    generate_sequences(base, 10, group_size, 1'b1);
    wait_results(stuck, 3000);
    skip_slot.delete();

    // hold the window at a hole whose packet is withheld
    $display("[%s] cycle %0d: window held at %0d", test_name, scoreboard.cycle, stuck);
    skip_slot[slot_index(stuck, 3)] = 1'b1;
    withheld_slot[slot_index(stuck, 3)] = 1'b1;

    // fill the window up to B+63 with uncredited and wrong-bank beats among them
    fork
      generate_sequences(stuck, WINDOW, group_size, 1'b1);
    join_none
    wait_cycles(50);
    sender.inject_uncredited(0);
    sender.inject_uncredited(1);
    sender.inject_wrong_bank(3);
    wait_cycles(40);
    sender.inject_uncredited(2);
    sender.inject_wrong_bank(0);

    // send a copy while its sequence is reduced
    while (!scoreboard.seq_certainly_complete(seq_add(stuck, 1)) && error_count < ERROR_STOP) begin
      @(posedge clk_core);
    end
    item.desc = make_desc(seq_add(stuck, 1), 0, 7);
    sender.push_beat(1, item);
    while (generators_running > 0) begin
      @(posedge clk_core);
    end
    wait_sender_empty(3000);

    // send a copy after its sequence was sent, beats of contributors beyond N and the first beats for B+64
    item.desc = make_desc(seq_add(base, 9), 0, 0);
    sender.push_beat(2, item);
    item.desc = make_desc(seq_add(stuck, 1), group_size, 0);
    sender.push_beat(3, item);
    item.desc = make_desc(seq_add(stuck, 1), 200, 3);
    sender.push_beat(0, item);
    for (int k = 0; k < 6; k++) begin
      item.desc = make_desc(straddle, 2, k);
      sender.push_beat(k % PORTS, item);
    end
    wait_sender_empty(200);
    if (sender.uncredited_sent != 3 || sender.wrong_bank_sent != 2) begin
      fail($sformatf("bench sent %0d uncredited and %0d wrong-bank beats, expected 3 and 2", sender.uncredited_sent,
                     sender.wrong_bank_sent));
    end
    if (scoreboard.next_seq != stuck) begin
      fail("window moved past the withheld packet");
    end

    // release the hole; B+64 enters when B advances and gets the rest of its beats
    withheld_slot.delete();
    sender.push_packet(2, stuck, 3, current_salt, data_mode, 0);
    while (scoreboard.next_seq == stuck && error_count < ERROR_STOP) begin
      @(posedge clk_core);
    end
    for (int c = 0; c < group_size; c++) begin
      if (c == 2) begin
        for (int k = 6; k < BEATS_PER_PACKET; k++) begin
          item.desc = make_desc(straddle, 2, k);
          sender.push_beat(k % PORTS, item);
        end
      end else begin
        sender.push_packet(c, straddle, c, current_salt, data_mode, 0);
      end
    end
    wait_results(seq_add(straddle, 1), 8000);

    // expect B+64 reported with contributor 2 missing, finally alone
    reported = 1'b0;
    foreach (report_log[i]) begin
      if (32'(report_log[i][35:8]) == straddle) begin
        if (!report_log[i][2]) begin
          fail($sformatf("sequence %0d reported with missing %b, without contributor 2", straddle, report_log[i][7:0]));
        end
        if (report_log[i][7:0] == 8'b0000_0100) begin
          reported = 1'b1;
        end
      end
    end
    if (!reported) begin
      fail($sformatf("sequence %0d, cut at the window edge, never reported with contributor 2 alone missing", straddle));
    end

    // send a copy after the sequence was sent
    item.desc = make_desc(straddle, 0, 0);
    sender.push_beat(3, item);
    wait_sender_empty(100);
    if (scoreboard.drop_bank_uncertain != 0) begin
      fail($sformatf("bench left %0d beats with an open outcome", scoreboard.drop_bank_uncertain));
    end
    ingress_drops = scoreboard.drop_ingress_expected;
    if (ingress_drops != 5) begin
      fail($sformatf("pins show %0d beats without a matching credit, expected 5", ingress_drops));
    end
    skip_slot.delete();
    scoreboard.deadline_checks = 1'b0;
    check_counters();
  endtask

  // Special values through the ordered sum, after two results that wait for egress credits
  task automatic run_fp();
    int unsigned base;
    int          count;
    longint      started;
    longint      latency;
    base = 32'h0000_1005;
    count = 59;
    data_mode = MODE_SPECIAL;
    start_engine(5, base, 1024);

    // complete B and B+8 while the replication stage grants no credit; the first fills the result FIFO
    started = scoreboard.cycle;
    for (int c = 0; c < 5; c++) begin
      sender.push_packet(c % PORTS, base, c, current_salt, data_mode, random_next() | 1);
      sender.push_packet((c + 1) % PORTS, seq_add(base, 8), c, current_salt, data_mode, random_next() | 1);
      skip_slot[slot_index(base, c)] = 1'b1;
      skip_slot[slot_index(seq_add(base, 8), c)] = 1'b1;
    end
    wait_sender_empty(400);
    while (scoreboard.cycle < started + 500) begin
      @(posedge clk_core);
    end
    if (scoreboard.egress_beats != 0 || scoreboard.engine_credits != 0) begin
      fail($sformatf("%0d egress beats and %0d credits while credits were withheld", scoreboard.egress_beats,
                     scoreboard.engine_credits));
    end

    // grant one credit; its beat must leave within the engine's twelve cycles of the loop
    replication.single_grants = 1;
    while (scoreboard.egress_beats == 0 && scoreboard.cycle < started + 600) begin
      @(posedge clk_core);
    end
    latency = scoreboard.seq_egress_cycle(base) - 1 - replication.last_grant_cycle;
    $display("FIGURE egress_credit_cycles %0d", latency);
    if (scoreboard.egress_beats != 1 || latency > 12) begin
      fail($sformatf("%0d egress beats, the first %0d cycles after its credit, expected one within 12",
                     scoreboard.egress_beats, latency));
    end
    replication.hold = 1'b0;
    wait_results(seq_add(base, 1), 400);

    // send the rest, with sums that cancel down to their lowest bits among them
    generate_sequences(base, count, 5, 1'b1);
    wait_results(seq_add(base, count), 8000);
    skip_slot.delete();
    check_counters();
  endtask

  // Core reset alone in mid-traffic, then traffic again from BASE_SEQ
  task automatic run_core_reset();
    int unsigned base;
    logic [31:0] status;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    int          accept_cycles;
    base = 32'h0765_4320;
    start_engine(4, base, 1024);
    fork
      generate_sequences(base, 400, 4, 1'b1);
    join_none
    wait_cycles(600);

    // a new timeout in the register only; the end of the reset loads it
    register_write(REG_TIMEOUT, 12);
    scoreboard.timeout = 12;
    core_reset_assert(6, 1'b0);

    // access the registers in the first cycle after the pin rises, while the core is still in reset
    @(posedge clk_axil);
    $display("[%s] cycle %0d: core reset pin released, APPLY and a STATUS read start", test_name, scoreboard.cycle);
    fork
      axil_write_raw(REG_CONTROL, 32'h3, 4'hF, write_response);
      begin
        logic [31:0] data;
        axil_read_raw(REG_STATUS, data, read_response, accept_cycles);
        status = data;
      end
    join
    if (write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
      fail($sformatf("accesses after the reset answered %b and %b", write_response, read_response));
    end
    wait_link_up(200);

    // resume from BASE_SEQ with a hole that the timeout must report
    scoreboard.deadline_checks = 1'b1;
    skip_slot[slot_index(seq_add(base, 5), 2)] = 1'b1;
    generate_sequences(base, 40, 4, 1'b1);
    wait_results(seq_add(base, 40), 6000);
    skip_slot.delete();
    scoreboard.deadline_checks = 1'b0;
    if (scoreboard.reports == 0) begin
      fail("no hole report after the core reset");
    end
    expect_register(REG_TIMEOUT, 12, "TIMEOUT");
    expect_register(REG_BASE_SEQ, base, "BASE_SEQ");
    tail_loss(seq_add(base, 40), 8, 4);
    check_counters();
  endtask

  // Lose every beat of the last three sequences of a stream: no beat reaches them, so nothing is reported,
  // and the contributors send them again on their own timeout
  task automatic tail_loss(input int unsigned first, input int count, input int group_size);
    int unsigned tail;
    longint      reports_before;
    tail = seq_add(first, count - 3);
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < group_size; c++) begin
        skip_slot[slot_index(seq_add(tail, i), c)] = 1'b1;
        withheld_slot[slot_index(seq_add(tail, i), c)] = 1'b1;
      end
    end
    generate_sequences(first, count, group_size, 1'b1);
    wait_results(tail, 4000);
    reports_before = scoreboard.reports;
    wait_cycles(2 * (TICK_CYCLES * (scoreboard.timeout + 1) + REPORT_MARGIN));
    if (scoreboard.reports != reports_before || rtx_valid === 1'b1) begin
      fail($sformatf("%0d retransmit requests after a stream whose last three sequences were lost",
                     scoreboard.reports - reports_before));
    end
    $display("[%s] cycle %0d: no request for the lost tail at %0d, contributors send it again", test_name,
             scoreboard.cycle, tail);
    skip_slot.delete();
    withheld_slot.delete();
    for (int i = 0; i < 3; i++) begin
      for (int c = 0; c < group_size; c++) begin
        sender.push_packet(c, seq_add(tail, i), c, current_salt, data_mode, 0);
      end
    end
    wait_results(seq_add(first, count), 4000);
  endtask

  // AXI reset alone in mid-traffic; the registers return the configuration in use
  task automatic run_axil_reset();
    int unsigned base;
    int          count;
    logic [31:0] data;
    logic [1:0]  response;
    int          accept_cycles;
    base = 32'h00AA_0002;
    count = 200;
    start_engine(4, base, 1000);
    fork
      generate_sequences(base, count, 4, 1'b1);
    join_none
    wait_cycles(400);

    // write registers that differ from the core copy
    register_write(REG_GROUP_SIZE, 6);
    register_write(REG_TIMEOUT, 2000);
    register_write(REG_BASE_SEQ, 32'h0000_1234);
    @(negedge clk_core);
    rst_axil_n = 1'b0;
    repeat (12) @(negedge clk_core);
    rst_axil_n = 1'b1;

    // read in the first cycle after the pin rises; the port takes it once its logic runs again
    @(posedge clk_axil);
    axil_read_raw(REG_GROUP_SIZE, data, response, accept_cycles);
    $display("[%s] cycle %0d: read started after the AXI reset taken at edge %0d", test_name, scoreboard.cycle,
             accept_cycles);
    if (accept_cycles < 0) begin
      fail("read started in the first cycle after the AXI reset was not accepted");
    end
    if (response !== RESP_OKAY || data !== 32'd4) begin
      fail($sformatf("GROUP_SIZE reads %h (%b) after the AXI reset, expected 4", data, response));
    end
    expect_register(REG_STATUS, 32'h7, "STATUS");
    expect_register(REG_CONTROL, 32'h1, "CONTROL");
    expect_register(REG_BASE_SEQ, base, "BASE_SEQ");
    expect_register(REG_TIMEOUT, 1000, "TIMEOUT");

    // apply one field afterwards
    register_write(REG_TIMEOUT, 1500);
    register_write(REG_CONTROL, 32'h3);
    scoreboard.timeout = 1500;
    expect_register(REG_TIMEOUT, 1500, "TIMEOUT");
    expect_register(REG_GROUP_SIZE, 4, "GROUP_SIZE");
    wait_results(seq_add(base, count), 8000);
    check_counters();
  endtask

  // Each reset under pending handshakes on every port
  task automatic run_reset_handshake();
    int unsigned base;
    logic [31:0] data;
    logic [1:0]  response;
    int          accept_cycles;
    int          waited;
    base = 32'h0200_0000;

    // reset the core with beats credited, credits held and a request waiting
    start_engine(4, base, 8);
    rtx_ready_mode = READY_NEVER;
    skip_slot[slot_index(seq_add(base, 3), 1)] = 1'b1;
    fork
      generate_sequences(base, 120, 4, 1'b1);
    join_none
    waited = 0;
    while ((rtx_valid !== 1'b1 || ing_credit == '0) && waited < 3000) begin
      @(posedge clk_core);
      waited++;
    end
    if (rtx_valid !== 1'b1) begin
      fail("no retransmit request pending before the core reset");
    end
    sender.follow_link = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      sender.inject_uncredited(p);
    end
    replication.stray_credits = 3;
    core_reset_pulse(8, 1'b1);
    sender.follow_link = 1'b1;
    rtx_ready_mode = READY_ALWAYS;
    skip_slot.delete();

    // keep credits scarce after the reset, so that a counted stray credit would show
    replication.return_delay = 30;
    wait_link_up(200);
    fork
      generate_sequences(base, 24, 4, 1'b1);
    join_none
    wait_cycles(200);
    replication.return_delay = 4;

    // reset the AXI port with a write response, a read response and a further write and read waiting
    @(posedge clk_axil);
    axil_next_awvalid <= 1'b1;
    axil_next_awaddr <= REG_TIMEOUT;
    axil_next_wvalid <= 1'b1;
    axil_next_wdata <= 32'd77;
    axil_next_wstrb <= 4'hF;
    axil_next_bready <= 1'b0;
    axil_next_arvalid <= 1'b1;
    axil_next_araddr <= REG_ID;
    axil_next_rready <= 1'b0;
    waited = 0;
    while ((s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1) && waited < AXI_WAIT_LIMIT) begin
      @(posedge clk_axil);
      waited++;
      if (s_axil_awready === 1'b1) begin
        axil_next_awaddr <= REG_BASE_SEQ;
      end
      if (s_axil_wready === 1'b1) begin
        axil_next_wdata <= 32'd99;
      end
      if (s_axil_arready === 1'b1) begin
        axil_next_araddr <= REG_GROUP_SIZE;
      end
    end
    if (s_axil_bvalid !== 1'b1 || s_axil_rvalid !== 1'b1) begin
      fail("write and read responses not both pending before the AXI reset");
    end
    repeat (3) @(posedge clk_axil);
    @(negedge clk_core);
    rst_axil_n = 1'b0;
    repeat (12) @(negedge clk_core);
    rst_axil_n = 1'b1;

    // the master leaves reset with the engine's port and starts a read at once
    @(posedge clk_axil);
    axil_next_awvalid <= 1'b0;
    axil_next_wvalid <= 1'b0;
    axil_read_raw(REG_TIMEOUT, data, response, accept_cycles);
    if (accept_cycles < 0) begin
      fail("read started in the first cycle after the AXI reset was not accepted");
    end
    if (response !== RESP_OKAY || data !== 32'd8) begin
      fail($sformatf("TIMEOUT reads %0d (%b) after the AXI reset, expected the core's 8", data, response));
    end
    expect_register(REG_BASE_SEQ, base, "BASE_SEQ");
    wait_results(seq_add(base, 24), 6000);
    check_counters();
  endtask

  // Read with s_axil_rready held low for some cycles after s_axil_rvalid
  task automatic slow_read(input logic [11:0] address, input logic [31:0] expected, input int hold,
                           input logic [1:0] expected_response = RESP_OKAY);
    int waited;
    @(posedge clk_axil);
    axil_next_arvalid <= 1'b1;
    axil_next_araddr <= address;
    axil_next_rready <= 1'b0;
    waited = 0;
    do begin
      @(posedge clk_axil);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < AXI_WAIT_LIMIT);
    axil_next_arvalid <= 1'b0;
    while (s_axil_rvalid !== 1'b1 && waited < AXI_WAIT_LIMIT) begin
      @(posedge clk_axil);
      waited++;
    end
    repeat (hold) @(posedge clk_axil);
    axil_next_rready <= 1'b1;
    @(posedge clk_axil);
    axil_next_rready <= 1'b0;
    if (waited >= AXI_WAIT_LIMIT || s_axil_rdata !== expected || s_axil_rresp !== expected_response) begin
      fail($sformatf("read of %h held for %0d cycles returned %h (%b), expected %h (%b)", address, hold, s_axil_rdata,
                     s_axil_rresp, expected, expected_response));
    end
  endtask

  // Write with s_axil_bready held low for some cycles after s_axil_bvalid
  task automatic slow_write(input logic [11:0] address, input logic [31:0] data, input int hold);
    int waited;
    bit address_done;
    bit data_done;
    @(posedge clk_axil);
    axil_next_awvalid <= 1'b1;
    axil_next_awaddr <= address;
    axil_next_wvalid <= 1'b1;
    axil_next_wdata <= data;
    axil_next_wstrb <= 4'hF;
    axil_next_bready <= 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    while (!(address_done && data_done) && waited < AXI_WAIT_LIMIT) begin
      @(posedge clk_axil);
      waited++;
      if (s_axil_awready === 1'b1) begin
        address_done = 1'b1;
        axil_next_awvalid <= 1'b0;
      end
      if (s_axil_wready === 1'b1) begin
        data_done = 1'b1;
        axil_next_wvalid <= 1'b0;
      end
    end
    while (s_axil_bvalid !== 1'b1 && waited < AXI_WAIT_LIMIT) begin
      @(posedge clk_axil);
      waited++;
    end
    repeat (hold) @(posedge clk_axil);
    axil_next_bready <= 1'b1;
    @(posedge clk_axil);
    axil_next_bready <= 1'b0;
    if (waited >= AXI_WAIT_LIMIT || s_axil_bresp !== RESP_OKAY) begin
      fail($sformatf("write of %h held for %0d cycles answered %b", address, hold, s_axil_bresp));
    end
  endtask

  // Register map, strobes, same-cycle access, idle engine and an apply in mid-traffic
  task automatic run_config();
    int unsigned base;
    int unsigned other_base;
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    longint      reports_before;
    base = 32'h0050_0000;
    other_base = 32'h0060_0003;

    // check reset values
    expect_register(REG_ID, 32'h524F_4201, "ID");
    expect_register(REG_CONTROL, 32'h0, "CONTROL");
    expect_register(REG_GROUP_SIZE, 32'h4, "GROUP_SIZE");
    expect_register(REG_BASE_SEQ, 32'h0, "BASE_SEQ");
    expect_register(REG_TIMEOUT, 32'd1024, "TIMEOUT");
    expect_register(REG_NEXT_SEQ, 32'h0, "NEXT_SEQ");
    expect_register(REG_SEEN_SEQ, 32'h0, "SEEN_SEQ");
    expect_register(REG_DROP_BANK, 32'h0, "DROP_BANK");
    expect_register(REG_DROP_INGRESS, 32'h0, "DROP_INGRESS");
    expect_register(REG_HOLE_REPORTS, 32'h0, "HOLE_REPORTS");
    expect_register(REG_RESULTS, 32'h0, "RESULTS");
    register_read(REG_STATUS, data);
    if (data !== 32'h4 || egr_link_up !== 1'b1) begin
      fail($sformatf("STATUS reads %h before enable with egr_link_up %b, expected 4 and 1", data, egr_link_up));
    end

    // hold each response for a while before taking it
    slow_read(REG_ID, 32'h524F_4201, 5);
    slow_write(REG_BASE_SEQ, 32'h0123_4567, 4);
    slow_read(REG_BASE_SEQ, 32'h0123_4567, 1);
    slow_read(12'h040, 32'h0, 3, RESP_SLVERR);

    // present beats while ing_link_up is 0; they are neither counted nor seen
    sender.follow_link = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      sender.push_packet(p, base, p, current_salt, data_mode, 0);
      sender.inject_uncredited(p);
    end
    wait_cycles(20);
    if (sender.uncredited_sent != PORTS) begin
      fail($sformatf("bench presented %0d beats while the link was down, expected %0d", sender.uncredited_sent, PORTS));
    end
    sender.flush();
    sender.follow_link = 1'b1;

    // access addresses outside the map
    register_read(12'h030, data, RESP_SLVERR);
    if (data !== 32'h0) begin
      fail($sformatf("unmapped read returned %h", data));
    end
    register_read(12'hFFC, data, RESP_SLVERR);
    register_read(12'h800, data, RESP_SLVERR);
    register_write(12'h030, 32'hFFFF_FFFF, 4'hF, RESP_SLVERR);
    register_write(12'h400, 32'h1, 4'hF, RESP_SLVERR);

    // write read-only registers, which ignore it
    register_write(REG_ID, 32'h0);
    register_write(REG_RESULTS, 32'h1234);
    register_write(REG_STATUS, 32'h7);
    expect_register(REG_ID, 32'h524F_4201, "ID");
    expect_register(REG_RESULTS, 32'h0, "RESULTS");

    // check field widths
    register_write(REG_BASE_SEQ, 32'hFFFF_FFFF);
    expect_register(REG_BASE_SEQ, 32'h0FFF_FFFF, "BASE_SEQ");
    register_write(REG_TIMEOUT, 32'hFFFF_ABCD);
    expect_register(REG_TIMEOUT, 32'h0000_ABCD, "TIMEOUT");
    register_write(REG_CONTROL, 32'h2);
    expect_register(REG_CONTROL, 32'h0, "CONTROL");
    wait_cycles(80);
    if (ing_link_up !== 1'b0) begin
      fail("APPLY without ENABLE raised ing_link_up");
    end

    // write group sizes outside 4 to 8, which are ignored
    register_write(REG_GROUP_SIZE, 8);
    expect_register(REG_GROUP_SIZE, 8, "GROUP_SIZE");
    register_write(REG_GROUP_SIZE, 3);
    expect_register(REG_GROUP_SIZE, 8, "GROUP_SIZE");
    register_write(REG_GROUP_SIZE, 9);
    expect_register(REG_GROUP_SIZE, 8, "GROUP_SIZE");
    register_write(REG_GROUP_SIZE, 0);
    expect_register(REG_GROUP_SIZE, 8, "GROUP_SIZE");
    register_write(REG_GROUP_SIZE, 5);
    expect_register(REG_GROUP_SIZE, 5, "GROUP_SIZE");

    // write with byte strobes
    register_write(REG_BASE_SEQ, 32'h0AAA_AAAA);
    register_write(REG_BASE_SEQ, 32'h0555_5555, 4'b0101);
    expect_register(REG_BASE_SEQ, 32'h0A55_AA55, "BASE_SEQ");
    register_write(REG_TIMEOUT, 32'h1234);
    register_write(REG_TIMEOUT, 32'hABCD, 4'b0010);
    expect_register(REG_TIMEOUT, 32'hAB34, "TIMEOUT");
    register_write(REG_GROUP_SIZE, 6, 4'b0000);
    expect_register(REG_GROUP_SIZE, 5, "GROUP_SIZE");

    // present a write and a read of one register in the same cycle
    old_value = 32'h0A55_AA55;
    begin
      int write_accept;
      int read_accept;
      bit write_done;
      bit read_done;
      int waited;
      @(posedge clk_axil);
      axil_next_awvalid <= 1'b1;
      axil_next_awaddr <= REG_BASE_SEQ;
      axil_next_wvalid <= 1'b1;
      axil_next_wdata <= 32'h0000_0777;
      axil_next_wstrb <= 4'hF;
      axil_next_bready <= 1'b1;
      axil_next_arvalid <= 1'b1;
      axil_next_araddr <= REG_BASE_SEQ;
      axil_next_rready <= 1'b1;
      write_accept = -1;
      read_accept = -1;
      write_done = 1'b0;
      read_done = 1'b0;
      data = '0;
      write_response = RESP_SLVERR;
      read_response = RESP_SLVERR;
      waited = 0;
      while (!(write_done && read_done) && waited < AXI_WAIT_LIMIT) begin
        @(posedge clk_axil);
        waited++;
        if (write_accept >= 0 && !write_done && s_axil_bvalid === 1'b1) begin
          write_done = 1'b1;
          write_response = s_axil_bresp;
          axil_next_bready <= 1'b0;
        end
        if (read_accept >= 0 && !read_done && s_axil_rvalid === 1'b1) begin
          read_done = 1'b1;
          read_response = s_axil_rresp;
          data = s_axil_rdata;
          axil_next_rready <= 1'b0;
        end
        if (write_accept < 0 && s_axil_awready === 1'b1) begin
          write_accept = waited;
          axil_next_awvalid <= 1'b0;
          axil_next_wvalid <= 1'b0;
        end
        if (read_accept < 0 && s_axil_arready === 1'b1) begin
          read_accept = waited;
          axil_next_arvalid <= 1'b0;
        end
      end
      if (!write_done || !read_done || write_response !== RESP_OKAY || read_response !== RESP_OKAY) begin
        fail("same-cycle write and read not both answered OKAY");
      end
      if (read_accept <= write_accept && data !== old_value) begin
        fail($sformatf("read accepted %0d cycles after the write returned %h, expected the old %h",
                       read_accept - write_accept, data, old_value));
      end else if (read_accept > write_accept && data !== 32'h777) begin
        fail($sformatf("read accepted after the write returned %h", data));
      end
      $display("[%s] same-cycle access: write taken after %0d cycles, read after %0d, read %h", test_name, write_accept,
               read_accept, data);
    end

    // wait on an idle engine with a short timeout; nobody sent anything, so nothing is reported
    start_engine(4, base, 10);
    wait_cycles(3 * 16 * 11 + 64);
    if (scoreboard.reports != 0) begin
      fail("idle engine sent retransmit requests");
    end

    // send traffic with one hole, reported in time
    scoreboard.deadline_checks = 1'b1;
    skip_slot[slot_index(seq_add(base, 20), 1)] = 1'b1;
    generate_sequences(base, 30, 4, 1'b1);
    wait_results(seq_add(base, 30), 4000);
    skip_slot.delete();
    if (scoreboard.reports == 0) begin
      fail("hole not reported");
    end

    // apply in mid-traffic; only TIMEOUT changes, here to 0, which stops reports
    scoreboard.deadline_checks = 1'b0;
    scoreboard.timing_checks = 1'b0;
    skip_slot[slot_index(seq_add(base, 40), 2)] = 1'b1;
    withheld_slot[slot_index(seq_add(base, 40), 2)] = 1'b1;
    fork
      generate_sequences(seq_add(base, 30), 30, 4, 1'b1);
    join_none
    wait_cycles(100);
    register_write(REG_GROUP_SIZE, 6);
    register_write(REG_BASE_SEQ, other_base);
    register_write(REG_TIMEOUT, 0);
    register_write(REG_CONTROL, 32'h3);
    scoreboard.timeout = 0;
    wait_cycles(64);
    reports_before = scoreboard.reports;
    wait_cycles(16 * 11 * 4);
    if (scoreboard.reports != reports_before) begin
      fail("retransmit requests sent with TIMEOUT 0");
    end
    expect_register(REG_GROUP_SIZE, 6, "GROUP_SIZE");
    expect_register(REG_BASE_SEQ, other_base, "BASE_SEQ");

    // set a timeout again, which reports the hole
    withheld_slot.delete();
    register_write(REG_TIMEOUT, 10);
    register_write(REG_CONTROL, 32'h3);
    scoreboard.timeout = 10;
    wait_results(seq_add(base, 60), 4000);
    skip_slot.delete();
    if (scoreboard.reports == reports_before) begin
      fail("hole not reported after TIMEOUT was set again");
    end
    scoreboard.timing_checks = 1'b1;
    check_counters();

    // reset the core, which takes the new group size and base
    scoreboard.group_size = 6;
    scoreboard.base_seq = other_base;
    core_reset_pulse(6, 1'b0);
    wait_link_up(200);
    expect_register(REG_NEXT_SEQ, other_base, "NEXT_SEQ");
    generate_sequences(other_base, 20, 6, 1'b1);
    wait_results(seq_add(other_base, 20), 4000);
    check_counters();
  endtask

  // Long stretches of rtx_ready low: every hole is still reported once there is room. With free_first, the
  // first hole expires again while the report queue is full, and is then completed and sent; the sequence
  // that enters its row must not be reported before a beat reaches it.
  task automatic rtx_stretch(input int unsigned first, input int count, input int holes, input int group_size,
                             input int release_mode, input bit free_first);
    int unsigned sequence_number;
    int unsigned freed;
    longint      latest;
    longint      released;
    longint      due;
    int          earlier_reports [int];
    rtx_ready_mode = READY_NEVER;
    freed = seq_add(first, 4);
    for (int i = 0; i < holes; i++) begin
      sequence_number = seq_add(first, 4 + i);
      skip_slot[slot_index(sequence_number, sequence_number % group_size)] = 1'b1;
      earlier_reports[int'(sequence_number)] = scoreboard.report_count.exists(int'(sequence_number))
                                      ? scoreboard.report_count[int'(sequence_number)] : 0;
    end
    generate_sequences(first, count, group_size, 1'b1);
    wait_sender_empty(4000);

    // hold ready low until every hole is past its deadline
    latest = 0;
    for (int i = 0; i < holes; i++) begin
      sequence_number = seq_add(first, 4 + i);
      due = scoreboard.first_seen[int'(sequence_number)];
      if (scoreboard.entry_upper[int'(sequence_number)] > due) begin
        due = scoreboard.entry_upper[int'(sequence_number)];
      end
      if (due > latest) begin
        latest = due;
      end
    end
    latest = latest + 64'(TICK_CYCLES * (scoreboard.timeout + 1) + REPORT_MARGIN + 200);
    while (scoreboard.cycle < latest) begin
      @(posedge clk_core);
      if (rtx_valid !== 1'b1 && scoreboard.cycle > latest - 100) begin
        fail("no retransmit request waits while rtx_ready is low");
        break;
      end
    end

    // Let every hole expire once more, so that the first waits in its bank behind a full queue, then
    // complete and send it. Release one timeout after the first deadline, as without it, so that no
    // new expiry comes within the window that the release is judged by.
    if (free_first) begin
      latest = scoreboard.cycle + 64'(TICK_CYCLES * scoreboard.timeout);
      wait_cycles(TICK_CYCLES * scoreboard.timeout - 200);
      sender.push_packet(0, freed, freed % group_size, current_salt, data_mode, 0);
      while (scoreboard.next_seq == freed && error_count < ERROR_STOP) begin
        @(posedge clk_core);
      end
      while (scoreboard.cycle < latest) begin
        @(posedge clk_core);
      end
      $display("[%s] cycle %0d: sequence %0d sent while its report waited", test_name, scoreboard.cycle, freed);
    end

    // release and expect every hole within a few cycles each
    rtx_ready_mode = release_mode;
    released = scoreboard.cycle;
    $display("[%s] cycle %0d: rtx_ready released after a stretch of %0d holes", test_name, released, holes);
    wait_cycles((release_mode == READY_ALWAYS ? 8 : 32) * holes + 64);
    for (int i = 0; i < holes; i++) begin
      sequence_number = seq_add(first, 4 + i);
      if ((!free_first || sequence_number != freed) && (!scoreboard.report_count.exists(int'(sequence_number))
          || scoreboard.report_count[int'(sequence_number)] == earlier_reports[int'(sequence_number)])) begin
        fail($sformatf("hole in sequence %0d not reported after rtx_ready rose", sequence_number));
      end
    end
    rtx_ready_mode = READY_ALWAYS;
    wait_results(seq_add(first, count), 6000);
    skip_slot.delete();
    if (free_first && scoreboard.report_count.exists(int'(seq_add(freed, WINDOW)))) begin
      fail($sformatf("sequence %0d reported after the row of %0d was freed under a waiting report",
                     seq_add(freed, WINDOW), freed));
    end
  endtask

  // Idle engine with TIMEOUT 1: nothing is reported until a beat arrives, and then only the sequences up to it,
  // naming every contributor that has not sent them
  task automatic report_before_seen(input int unsigned base, input int group_size);
    logic [7:0] everyone;
    longint     sent;
    beat_t      item;
    everyone = 8'((1 << group_size) - 1);
    wait_cycles(1000);
    if (scoreboard.reports != 0) begin
      fail($sformatf("%0d retransmit requests before any beat was presented", scoreboard.reports));
    end

    // contributors ignore requests for packets that they have not sent
    for (int i = 0; i < 8; i++) begin
      for (int c = 0; c < group_size; c++) begin
        withheld_slot[slot_index(seq_add(base, i), c)] = 1'b1;
      end
    end
    item.salt = current_salt;
    item.mode = data_mode[1:0];
    item.corrupt = 1'b0;
    item.desc = make_desc(seq_add(base, 5), 0, 0);
    sender.push_beat(0, item);
    wait_sender_empty(100);
    wait_cycles(TICK_CYCLES * 2 + 64 + 16);
    for (int i = 0; i < 6; i++) begin
      if (!scoreboard.report_count.exists(int'(seq_add(base, i)))) begin
        fail($sformatf("sequence %0d not reported after a beat reached %0d", seq_add(base, i), seq_add(base, 5)));
      end
    end

    // contributor 0 sends all of B+1, contributor 1 nothing
    sender.push_packet(1, seq_add(base, 1), 0, current_salt, data_mode, 0);
    wait_sender_empty(100);
    sent = scoreboard.cycle;
    wait_cycles(4 * TICK_CYCLES + 64);
    foreach (report_log[i]) begin
      if (32'(report_log[i][35:8]) == base && report_log[i][7:0] != everyone) begin
        fail($sformatf("report of %0d, which no contributor sent, names %b", base, report_log[i][7:0]));
      end
      if (32'(report_log[i][35:8]) == seq_add(base, 1) && report_cycle[i] > sent + 2 * TICK_CYCLES + 32
          && report_log[i][7:0] != (everyone & 8'hFE)) begin
        fail($sformatf("report of %0d, which only contributor 0 sent, names %b", seq_add(base, 1), report_log[i][7:0]));
      end
    end
    $display("[%s] cycle %0d: %0d reports for sequences %0d to %0d before their packets were sent", test_name,
             scoreboard.cycle, scoreboard.reports, base, seq_add(base, 5));
    withheld_slot.delete();
  endtask

  // Send all of a sequence but the last beat of its last contributor; contributors ignore its reports
  task automatic last_beat_prepare(input int unsigned sequence_number, input int group_size);
    beat_t item;
    item.salt = current_salt;
    item.mode = data_mode[1:0];
    item.corrupt = 1'b0;
    for (int c = 0; c < group_size; c++) begin
      withheld_slot[slot_index(sequence_number, c)] = 1'b1;
    end
    for (int c = 0; c < group_size - 1; c++) begin
      sender.push_packet(c % PORTS, sequence_number, c, current_salt, data_mode, 0);
    end
    for (int k = 0; k < BEATS_PER_PACKET - 1; k++) begin
      item.desc = make_desc(sequence_number, group_size - 1, k);
      sender.push_beat(k % PORTS, item);
    end
  endtask

  // Push the last beat a given number of cycles from the expiry that follows a report naming only its
  // contributor, and prepare the next sequence meanwhile. Returns the offset at which the beat was
  // presented, and whether the sequence was reported again.
  task automatic last_beat_try(input int unsigned sequence_number, input int group_size, input int push,
                               output int offset, output bit again);
    logic [DESC_BITS-1:0] desc;
    longint               reference;
    longint               limit;
    int                   key;
    int                   reports_before;
    beat_t                item;
    item.salt = current_salt;
    item.mode = data_mode[1:0];
    item.corrupt = 1'b0;
    key = int'(sequence_number);
    offset = 0;
    again = 1'b0;

    // wait for a report that names only the last contributor, early enough to push at the offset
    limit = scoreboard.cycle + 64'(BEATS_PER_PACKET * group_size + 3 * TICK_CYCLES * (scoreboard.timeout + 1) + 200);
    while (!(scoreboard.last_missing.exists(key) && scoreboard.last_missing[key] == 8'(1 << (group_size - 1))
             && scoreboard.last_report[key] + 64'(TICK_CYCLES * scoreboard.timeout + push) > scoreboard.cycle)
           && scoreboard.cycle < limit) begin
      @(posedge clk_core);
    end
    if (scoreboard.cycle >= limit) begin
      fail($sformatf("sequence %0d without its last beat never reported with that contributor alone", sequence_number));
      return;
    end
    reference = scoreboard.last_report[key];
    reports_before = scoreboard.report_count[key];

    // push the last beat and note when it is presented
    desc = make_desc(sequence_number, group_size - 1, BEATS_PER_PACKET - 1);
    scoreboard.watch_count[desc] = 0;
    while (scoreboard.cycle < reference + 64'(TICK_CYCLES * scoreboard.timeout + push)) begin
      @(posedge clk_core);
    end
    item.desc = desc;
    sender.push_beat(3, item);
    last_beat_prepare(seq_add(sequence_number, 1), group_size);
    limit = scoreboard.cycle + 100;
    while (scoreboard.watch_count[desc] == 0 && scoreboard.cycle < limit) begin
      @(posedge clk_core);
    end
    if (scoreboard.watch_count[desc] == 0) begin
      fail($sformatf("last beat of sequence %0d not presented within 100 cycles", sequence_number));
      return;
    end
    offset = int'(scoreboard.watch_first[desc] - reference) - TICK_CYCLES * scoreboard.timeout;

    // a further report may only follow an expiry before the beat counted
    wait_results(seq_add(sequence_number, 1), 400);
    while (scoreboard.cycle < reference + 64'(TICK_CYCLES * scoreboard.timeout + 24)) begin
      @(posedge clk_core);
    end
    again = (scoreboard.report_count[key] > reports_before);
    for (int c = 0; c < group_size; c++) begin
      withheld_slot.delete(slot_index(sequence_number, c));
    end
    $display("[%s] cycle %0d: last beat of %0d pushed at %0d, presented at %0d, reported again %0d", test_name,
             scoreboard.cycle, sequence_number, push, offset, again);
  endtask

  // Move the last beat of a sequence across the expiry that follows its report, one sequence a try, then
  // through every cycle from four before to four after the offsets where the outcome changes. The report
  // path and the credits add a few cycles of their own, so the offsets reached are printed.
  task automatic last_beat_sweep(input int unsigned first, input int group_size);
    int          coarse [3] = '{-36, -22, -8};
    int          outcome [int];
    bit          aimed [int];
    int          offset;
    int          lowest_again;
    int          highest_quiet;
    int          low;
    int          high;
    int          tries;
    bit          again;
    bit          found;
    string       reached;
    string       missed;
    int unsigned sequence_number;
    sequence_number = first;
    tries = 0;
    last_beat_prepare(sequence_number, group_size);
    foreach (coarse[i]) begin
      last_beat_try(sequence_number, group_size, coarse[i], offset, again);
      outcome[offset] = again;
      sequence_number = seq_add(sequence_number, 1);
      tries++;
    end

    // fill in the cycles around the change, aiming at each once
    forever begin
      lowest_again = 1 << 20;
      highest_quiet = -(1 << 20);
      foreach (outcome[d]) begin
        if (outcome[d] && d < lowest_again) begin
          lowest_again = d;
        end
        if (!outcome[d] && d > highest_quiet) begin
          highest_quiet = d;
        end
      end
      if (lowest_again == (1 << 20) || highest_quiet == -(1 << 20)) begin
        fail("the last beat of a sequence never landed on both sides of its expiry");
        break;
      end
      low = ((lowest_again < highest_quiet) ? lowest_again : highest_quiet) - 4;
      high = ((lowest_again > highest_quiet) ? lowest_again : highest_quiet) + 4;
      found = 1'b0;
      for (int step = 0; step <= high - low && !found; step++) begin
        for (int side = 0; side < 2 && !found; side++) begin
          offset = (low + high) / 2 + (side ? -step : step);
          if (offset >= low && offset <= high && !outcome.exists(offset) && !aimed.exists(offset)) begin
            found = 1'b1;
          end
        end
      end
      if (!found || tries >= 14 || error_count >= ERROR_STOP) begin
        break;
      end
      aimed[offset] = 1'b1;
      last_beat_try(sequence_number, group_size, offset - 10, offset, again);
      outcome[offset] = again;
      sequence_number = seq_add(sequence_number, 1);
      tries++;
    end

    // finish the sequence prepared last
    begin
      beat_t item;
      item.salt = current_salt;
      item.mode = data_mode[1:0];
      item.corrupt = 1'b0;
      item.desc = make_desc(sequence_number, group_size - 1, BEATS_PER_PACKET - 1);
      sender.push_beat(3, item);
      wait_results(seq_add(sequence_number, 1), 1000);
      for (int c = 0; c < group_size; c++) begin
        withheld_slot.delete(slot_index(sequence_number, c));
      end
    end

    reached = "";
    missed = "";
    for (int d = low; d <= high; d++) begin
      if (outcome.exists(d)) begin
        reached = {reached, $sformatf(" %0d:%0d", d, outcome[d])};
      end else begin
        missed = {missed, $sformatf(" %0d", d)};
      end
    end
    $display("[%s] cycle %0d: last beat over %0d sequences, offset:reported again%s; not reached%s", test_name,
             scoreboard.cycle, tries, reached, missed);
  endtask

  // Reach every sequence of the window with one beat, so that all 64 timers start in one cycle and expire at
  // one tick, and hold rtx_ready high. Each try presents the beat one cycle later in the tick, so that one try
  // starts its timers just after a tick. Returns the longest wait for a first report.
  task automatic rtx_burst(input int unsigned first, input int group_size, input int tries, output longint longest);
    int unsigned window_base;
    int unsigned last;
    longint      presented;
    bit          phase_reached [TICK_CYCLES];
    string       missed;
    beat_t       item;
    item.salt = current_salt;
    item.mode = data_mode[1:0];
    item.corrupt = 1'b0;
    longest = 0;
    phase_reached = '{default: 1'b0};
    scoreboard.deadline_checks = 1'b1;
    for (int i = 0; i < tries && error_count < ERROR_STOP; i++) begin
      window_base = seq_add(first, WINDOW * i);
      last = seq_add(window_base, WINDOW - 1);
      scoreboard.first_report_max = 0;

      // hold back every packet of the window; contributors ignore its reports
      for (int q = 0; q < WINDOW; q++) begin
        for (int c = 0; c < group_size; c++) begin
          withheld_slot[slot_index(seq_add(window_base, q), c)] = 1'b1;
        end
      end

      // present beat 0 of the last sequence on the next port and a cycle later in the tick
      while (scoreboard.cycle % TICK_CYCLES != i % TICK_CYCLES) begin
        @(posedge clk_core);
      end
      item.desc = make_desc(last, 0, 0);
      scoreboard.watch_count[item.desc] = 0;
      sender.push_beat(i % PORTS, item);
      while (scoreboard.watch_count[item.desc] == 0 && error_count < ERROR_STOP) begin
        @(posedge clk_core);
      end
      presented = scoreboard.watch_first[item.desc];
      phase_reached[presented % TICK_CYCLES] = 1'b1;

      // expect a first report of every sequence within the bound
      wait_cycles(TICK_CYCLES * (scoreboard.timeout + 1) + REPORT_MARGIN + 32);
      for (int q = 0; q < WINDOW; q++) begin
        if (!scoreboard.report_count.exists(int'(seq_add(window_base, q)))) begin
          fail($sformatf("sequence %0d not reported after a burst of %0d expiries", seq_add(window_base, q), WINDOW));
        end
      end
      $display("[%s] cycle %0d: burst %0d, beat at %0d presented at phase %0d, longest wait for a first report %0d",
               test_name, scoreboard.cycle, i, last, presented % TICK_CYCLES, scoreboard.first_report_max);
      if (scoreboard.first_report_max > longest) begin
        longest = scoreboard.first_report_max;
      end

      // send the rest of the window and let it drain
      for (int q = 0; q < WINDOW; q++) begin
        for (int c = 0; c < group_size; c++) begin
          if (q == WINDOW - 1 && c == 0) begin
            for (int k = 1; k < BEATS_PER_PACKET; k++) begin
              item.desc = make_desc(last, 0, k);
              sender.push_beat(k % PORTS, item);
            end
          end else begin
            sender.push_packet(c % PORTS, seq_add(window_base, q), c, current_salt, data_mode, 0);
          end
        end
      end
      wait_results(seq_add(window_base, WINDOW), 6000);
      withheld_slot.delete();
    end
    scoreboard.deadline_checks = 1'b0;

    // list the phases that no try reached
    missed = "";
    for (int phase = 0; phase < TICK_CYCLES; phase++) begin
      if (!phase_reached[phase]) begin
        missed = {missed, $sformatf(" %0d", phase)};
      end
    end
    if (missed != "") begin
      $display("[%s] cycle %0d: bursts missed the tick phases%s", test_name, scoreboard.cycle, missed);
    end
  endtask

  task automatic run_rtx_backpressure();
    int unsigned base;
    int          group_size;
    longint      longest;
    base = 32'h0444_4440;
    group_size = 7;
    start_engine(group_size, base, 1);
    report_before_seen(base, group_size);

    // fill the first block and take a longer timeout
    register_write(REG_TIMEOUT, 40);
    register_write(REG_CONTROL, 32'h3);
    scoreboard.timeout = 40;
    wait_cycles(64);
    generate_sequences(base, 8, group_size, 1'b1);
    wait_results(seq_add(base, 8), 3000);
    rtx_stretch(seq_add(base, 8), 32, 20, group_size, READY_ALWAYS, 1'b1);
    rtx_stretch(seq_add(base, 40), 16, 10, group_size, READY_SOMETIMES, 1'b0);

    // sweep the last beat of a sequence across its expiry
    register_write(REG_TIMEOUT, 3);
    register_write(REG_CONTROL, 32'h3);
    scoreboard.timeout = 3;
    wait_cycles(64);
    last_beat_sweep(seq_add(base, 56), group_size);

    // expire the whole window at one tick
    register_write(REG_TIMEOUT, 8);
    register_write(REG_CONTROL, 32'h3);
    scoreboard.timeout = 8;
    wait_cycles(64);
    rtx_burst(scoreboard.next_seq, group_size, TICK_CYCLES, longest);
    $display("FIGURE rtx_first_report_cycles %0d", longest);
    $display("[%s] cycle %0d: longest wait for a first report %0d cycles, %0d allowed with TIMEOUT 8", test_name,
             scoreboard.cycle, longest, TICK_CYCLES * 9 + REPORT_MARGIN);
    check_counters();
  endtask

  // Set the ingress drop counter through the simulator, between edges and with no drop on its way.
  // A netlist has no such name, so a bench built without ROB_TB_RTL fails here instead of skipping.
  task automatic preload_drop_ingress(input logic [31:0] value);
    wait_cycles(8);
    @(negedge clk_core);
`ifdef ROB_TB_RTL
    dut.u_csr.u_drop_ingress.count = value;
    $display("[%s] cycle %0d: DROP_INGRESS preloaded with %h", test_name, scoreboard.cycle, value);
`else
    fail("the counter preload needs the RTL: build the bench with ROB_TB_RTL defined");
`endif
  endtask

  // Count drops from a preload across bit 23, into bit 31 and through the wrap
  task automatic run_counter_wrap();
    int unsigned     base;
    logic [31:0]     preload [3];
    logic [31:0]     expected;
    logic [31:0]     data;
    longint          drops_before;
    longint          uncredited_before;
    base = 32'h0200_0000;
    preload = '{32'h007F_FFFC, 32'h7FFF_FFFC, 32'hFFFF_FFFC};
    start_engine(4, base, 0);

    for (int phase = 0; phase < 3; phase++) begin
      // preload and read it back
      wait_quiet(4000);
      preload_drop_ingress(preload[phase]);
      expect_register(REG_DROP_INGRESS, preload[phase], "DROP_INGRESS after preload");
      drops_before = scoreboard.drop_ingress_expected;
      uncredited_before = sender.uncredited_sent;

      // drop two beats on every port while the first requests wait for credit
      for (int p = 0; p < PORTS; p++) begin
        sender.inject_uncredited(p);
        sender.inject_uncredited(p);
      end
      fork
        generate_sequences(seq_add(base, 16 * phase), 16, 4, 1'b1);
      join_none
      while (generators_running > 0) begin
        @(posedge clk_core);
      end
      wait_sender_empty(3000);
      wait_results(seq_add(base, 16 * (phase + 1)), 4000);
      wait_quiet(4000);
      if (sender.uncredited_sent - uncredited_before != 2 * PORTS) begin
        fail($sformatf("bench sent %0d uncredited beats, expected %0d", sender.uncredited_sent - uncredited_before,
                       2 * PORTS));
      end

      // read the sum, wrapped to 32 bits
      expected = preload[phase] + 32'(scoreboard.drop_ingress_expected - drops_before);
      register_read(REG_DROP_INGRESS, data);
      if (data !== expected) begin
        fail($sformatf("DROP_INGRESS reads %h after %0d drops from %h, expected %h", data,
                       scoreboard.drop_ingress_expected - drops_before, preload[phase], expected));
      end
      $display("[%s] cycle %0d: DROP_INGRESS reads %h after %0d drops from %h", test_name, scoreboard.cycle, data,
               scoreboard.drop_ingress_expected - drops_before, preload[phase]);
    end
  endtask

  // SEEN_SEQ after beats presented in the given cycles. The beats of one cycle are each compared with
  // SEEN_SEQ as it stood before that cycle, and the one farthest ahead that raises it is taken.
  function automatic int unsigned seen_after(input int unsigned seen, input int unsigned sequences [$],
                                             input longint cycles [$]);
    longint      order [$];
    int unsigned distance;
    int unsigned farthest;
    order = cycles.unique();
    order.sort();
    foreach (order[k]) begin
      farthest = 0;
      foreach (sequences[i]) begin
        distance = seq_distance(seen, sequences[i]);
        if (cycles[i] == order[k] && distance < SEQUENCE_HALF && distance > farthest) begin
          farthest = distance;
        end
      end
      seen = seq_add(seen, farthest);
    end
    return seen;
  endfunction

  // Push single beats, each a given number of cycles after the first, and return the cycles at which they
  // were presented with their credits
  task automatic present_beats(input int ports [$], input logic [DESC_BITS-1:0] descs [$], input int lags [$],
                               output longint presented [$]);
    beat_t  item;
    longint limit;
    int     last_lag;
    bit     waiting;
    item.salt = current_salt;
    item.mode = data_mode[1:0];
    item.corrupt = 1'b0;
    last_lag = 0;
    foreach (descs[i]) begin
      scoreboard.watch_count[descs[i]] = 0;
      if (lags[i] > last_lag) begin
        last_lag = lags[i];
      end
    end

    // push between edges, so that each count rises in a known cycle
    for (int step = 0; step <= last_lag; step++) begin
      @(negedge clk_core);
      foreach (descs[i]) begin
        if (lags[i] == step) begin
          item.desc = descs[i];
          sender.push_beat(ports[i], item);
        end
      end
    end

    // wait for every beat to be presented
    limit = scoreboard.cycle + 200;
    do begin
      @(posedge clk_core);
      waiting = 1'b0;
      foreach (descs[i]) begin
        waiting |= (scoreboard.watch_count[descs[i]] == 0);
      end
    end while (waiting && scoreboard.cycle < limit);
    presented.delete();
    foreach (descs[i]) begin
      if (scoreboard.watch_count[descs[i]] == 0) begin
        fail($sformatf("beat %h on port %0d not presented within 200 cycles", descs[i], ports[i]));
      end
      presented.push_back(scoreboard.watch_first[descs[i]]);
    end
  endtask

  // Read SEEN_SEQ once its stages have taken every beat, and compare it with the rule and with the scoreboard
  // The next beats are placed from the value read, so after a wrong value the scoreboard is no longer compared.
  task automatic check_seen(input string what, input int unsigned expected, output int unsigned seen);
    logic [31:0] data;
    wait_cycles(40);
    register_read(REG_SEEN_SEQ, data);
    seen = data;
    if (data !== 32'(expected)) begin
      fail($sformatf("%s: SEEN_SEQ reads %0d, expected %0d", what, data, expected));
      seen_diverged = 1'b1;
    end
    if (!seen_diverged && scoreboard.seen_max != expected) begin
      fail($sformatf("%s: scoreboard holds SEEN_SEQ %0d, expected %0d", what, scoreboard.seen_max, expected));
    end
  endtask

  // Move SEEN_SEQ to a target with single beats, none raising it by more than 2^27 - 1
  task automatic move_seen(input int unsigned target, inout int unsigned seen);
    int unsigned          step;
    logic [DESC_BITS-1:0] desc;
    longint               presented [$];
    int                   hops;
    hops = 0;
    while (seen != target && hops < 4 && error_count < ERROR_STOP) begin
      step = (seq_distance(seen, target) < SEQUENCE_HALF) ? target : seq_add(seen, SEQUENCE_HALF - 1);
      desc = make_desc(step, 0, 8 + hops);
      present_beats('{hops % PORTS}, '{desc}, '{0}, presented);
      check_seen($sformatf("beat %0d ahead of SEEN_SEQ", seq_distance(seen, step)), step, seen);
      hops++;
    end
    $display("[%s] cycle %0d: SEEN_SEQ moved to %0d with %0d beats", test_name, scoreboard.cycle, seen, hops);
  endtask

  // Present beats at offsets from SEEN_SEQ on the given ports, spaced by whole cycles, and check SEEN_SEQ.
  // A port's credit comes one or two cycles after its count, by the allocator's rotation, so from idle a
  // port can reach only three of every four cycles and no four single beats meet in one. Each try starts
  // in the next phase of the rotation and moves the later beats by a cycle either way, until the beats
  // come as wanted. Every try is checked.
  task automatic seen_case(input string name, input int ports [$], input int unsigned offsets [$],
                           input int spacing [$], inout int unsigned seen, inout int beat_count);
    logic [DESC_BITS-1:0] descs [$];
    int unsigned          sequences [$];
    int unsigned          previous;
    int                   lags [$];
    int                   skew [3] = '{0, -1, 1};
    int                   tries;
    int                   combination;
    int                   lowest;
    longint               presented [$];
    bit                   reached;
    string                timing;
    reached = 1'b0;
    tries = PORTS;
    for (int i = 1; i < offsets.size(); i++) begin
      tries *= 3;
    end
    for (int attempt = 0; attempt < tries && !reached && error_count < ERROR_STOP; attempt++) begin
      while (scoreboard.cycle % PORTS != attempt % PORTS) begin
        @(posedge clk_core);
      end
      descs.delete();
      sequences.delete();
      lags.delete();
      combination = attempt / PORTS;
      lowest = 0;
      foreach (offsets[i]) begin
        sequences.push_back(seq_add(seen, offsets[i]));
        descs.push_back(make_desc(sequences[i], beat_count % 4, (beat_count / 4) % BEATS_PER_PACKET));
        beat_count++;
        lags.push_back(spacing[i]);
        if (i > 0) begin
          lags[i] += skew[combination % 3];
          combination /= 3;
        end
        if (lags[i] < lowest) begin
          lowest = lags[i];
        end
      end
      foreach (lags[i]) begin
        lags[i] -= lowest;
      end
      present_beats(ports, descs, lags, presented);

      // judge every try by the cycles in which its beats came
      reached = 1'b1;
      timing = "";
      foreach (presented[i]) begin
        reached &= (presented[i] - presented[0] == longint'(spacing[i]));
        timing = {timing, $sformatf(" %0d", presented[i] - presented[0])};
      end
      previous = seen;
      check_seen(name, seen_after(seen, sequences, presented), seen);
      $display("[%s] cycle %0d: %s, try %0d, cycles%s: SEEN_SEQ %0d, %0d past the value before", test_name,
               scoreboard.cycle, name, attempt, timing, seen, seq_distance(previous, seen));
    end
    if (!reached) begin
      fail($sformatf("%s: beats never presented with the wanted spacing", name));
    end
  endtask

  // Beats 2^27 or more ahead of SEEN_SEQ next to beats that raise it, in one cycle and in consecutive cycles.
  // Every sequence of the window ends complete and SEEN_SEQ just below the next base, as after ordinary traffic.
  task automatic seen_order_phase(input int group_size);
    localparam int unsigned NEAR = 10;
    localparam int unsigned NEAR_MORE = 20;
    localparam int unsigned FAR = SEQUENCE_HALF + 5;
    localparam int unsigned FAR_MORE = SEQUENCE_HALF + 15;
    int unsigned first;
    int unsigned seen;
    int          timeout;
    int          beat_count;
    logic [31:0] data;
    wait_quiet(4000);
    first = scoreboard.next_seq;
    timeout = scoreboard.timeout;
    beat_count = 0;

    // stop reports while the tries leave sequences of the window incomplete
    register_write(REG_TIMEOUT, 0);
    register_write(REG_CONTROL, 32'h3);
    scoreboard.timeout = 0;
    scoreboard.far_raises = 1'b1;
    wait_cycles(64);
    register_read(REG_SEEN_SEQ, data);
    seen = data;
    $display("[%s] cycle %0d: beats far ahead of SEEN_SEQ %0d, window at %0d", test_name, scoreboard.cycle, seen, first);

    // one cycle, both ways round within each pair of ports, and across the pairs
    seen_case("one cycle, near on port 0, far on port 1", '{0, 1}, '{NEAR, FAR}, '{0, 0}, seen, beat_count);
    seen_case("one cycle, far on port 0, near on port 1", '{0, 1}, '{FAR, NEAR}, '{0, 0}, seen, beat_count);
    seen_case("one cycle, near on port 2, far on port 3", '{2, 3}, '{NEAR, FAR}, '{0, 0}, seen, beat_count);
    seen_case("one cycle, far on port 2, near on port 3", '{2, 3}, '{FAR, NEAR}, '{0, 0}, seen, beat_count);
    seen_case("one cycle, near on port 1, far on port 2", '{1, 2}, '{NEAR, FAR}, '{0, 0}, seen, beat_count);
    seen_case("one cycle, far on port 0, near on port 3", '{0, 3}, '{FAR, NEAR}, '{0, 0}, seen, beat_count);

    // one cycle, two beats that raise SEEN_SEQ next to one that does not, the farther on the lower or higher port
    seen_case("one cycle, farther raise on port 0 of 0 to 2", '{0, 1, 2}, '{NEAR_MORE, FAR, NEAR}, '{0, 0, 0}, seen,
              beat_count);
    seen_case("one cycle, farther raise on port 3 of 1 to 3", '{1, 2, 3}, '{NEAR, FAR_MORE, NEAR_MORE}, '{0, 0, 0}, seen,
              beat_count);
    seen_case("one cycle, farther raise on port 2 of 0, 2, 3", '{0, 2, 3}, '{NEAR, NEAR_MORE, FAR}, '{0, 0, 0}, seen,
              beat_count);
    seen_case("one cycle, farther raise on port 1 of 0, 1, 3", '{0, 1, 3}, '{FAR_MORE, NEAR_MORE, NEAR}, '{0, 0, 0},
              seen, beat_count);

    // consecutive cycles take effect in turn
    seen_case("near on port 0, far on port 1 a cycle later", '{0, 1}, '{NEAR, FAR}, '{0, 1}, seen, beat_count);
    seen_case("far on port 0, near on port 1 a cycle later", '{0, 1}, '{FAR, NEAR}, '{0, 1}, seen, beat_count);
    seen_case("near on port 3, far on port 2 a cycle later", '{3, 2}, '{NEAR, FAR}, '{0, 1}, seen, beat_count);
    seen_case("far on port 3, near on port 2 a cycle later", '{3, 2}, '{FAR, NEAR}, '{0, 1}, seen, beat_count);

    // bring SEEN_SEQ to the top of the window and complete it
    move_seen(seq_add(first, WINDOW - 1), seen);
    scoreboard.far_raises = 1'b0;
    generate_sequences(first, WINDOW, group_size, 1'b1);
    wait_results(seq_add(first, WINDOW), 6000);
    register_write(REG_TIMEOUT, timeout);
    register_write(REG_CONTROL, 32'h3);
    scoreboard.timeout = timeout;
    wait_cycles(64);
  endtask

  task automatic run_seen_order();
    int unsigned base;
    base = 32'h0D00_0006;
    start_engine(4, base, 20);
    seen_order_phase(4);
    check_counters();
    generate_sequences(scoreboard.next_seq, 16, 4, 1'b1);
    wait_results(seq_add(base, WINDOW + 16), 4000);
    check_counters();
  endtask

  // Raise SEEN_SEQ to B + 2^27 + 4 with two single beats, which puts it 2^27 or more past the oldest
  // sequence of five banks but ahead of most of their rows, and expect every sequence of the window reported
  // in time, naming every contributor. Contributors ignore the requests.
  task automatic far_timer_phase(input int group_size, input int timeout);
    int unsigned          first;
    int unsigned          seen;
    int unsigned          sequence_number;
    int                   timeout_before;
    int                   ready_before;
    int                   log_start;
    int                   late;
    longint               far_cycle;
    longint               bound;
    longint               latest;
    longint               presented [$];
    logic [7:0]           everyone;
    logic [DESC_BITS-1:0] desc;
    string                missed;
    wait_quiet(4000);
    first = scoreboard.next_seq;
    everyone = 8'((1 << group_size) - 1);
    bound = longint'(TICK_CYCLES * (timeout + 1) + REPORT_MARGIN);
    if (seq_distance(scoreboard.seen_max, seq_add(first, 5)) == 0
        || seq_distance(scoreboard.seen_max, seq_add(first, 5)) >= SEQUENCE_HALF) begin
      fail($sformatf("SEEN_SEQ %0d is not below %0d, the first beat's sequence", scoreboard.seen_max, seq_add(first, 5)));
      return;
    end

    // take the timeout and keep rtx_ready high
    timeout_before = scoreboard.timeout;
    ready_before = rtx_ready_mode;
    rtx_ready_mode = READY_ALWAYS;
    register_write(REG_TIMEOUT, timeout);
    register_write(REG_CONTROL, 32'h3);
    scoreboard.timeout = timeout;
    wait_cycles(64);
    for (int q = 0; q < WINDOW; q++) begin
      for (int c = 0; c < group_size; c++) begin
        withheld_slot[slot_index(seq_add(first, q), c)] = 1'b1;
      end
    end
    log_start = report_log.size();
    scoreboard.deadline_checks = 1'b1;
    scoreboard.far_raises = 1'b1;
    seen = scoreboard.seen_max;

    // raise SEEN_SEQ to B + 5, then by 2^27 - 1
    desc = make_desc(seq_add(first, 5), 0, 3);
    present_beats('{0}, '{desc}, '{0}, presented);
    check_seen("one beat for B + 5", seq_add(first, 5), seen);
    desc = make_desc(seq_add(first, SEQUENCE_HALF + 4), 0, 0);
    present_beats('{1}, '{desc}, '{0}, presented);
    far_cycle = presented[0];
    check_seen("one beat for B + 2^27 + 4", seq_add(first, SEQUENCE_HALF + 4), seen);
    $display("[%s] cycle %0d: SEEN_SEQ %0d from a beat at cycle %0d, window at %0d, TIMEOUT %0d", test_name,
             scoreboard.cycle, seen, far_cycle, first, timeout);

    // expect a first report of every sequence of the window within the bound
    while (scoreboard.cycle <= far_cycle + bound) begin
      @(posedge clk_core);
    end
    missed = "";
    late = 0;
    latest = 0;
    for (int q = 0; q < WINDOW; q++) begin
      sequence_number = seq_add(first, q);
      if (!scoreboard.first_report.exists(int'(sequence_number))) begin
        missed = {missed, $sformatf(" B+%0d", q)};
        late++;
      end else if (scoreboard.first_report[int'(sequence_number)] - far_cycle > latest) begin
        latest = scoreboard.first_report[int'(sequence_number)] - far_cycle;
      end
    end
    if (late > 0) begin
      fail($sformatf("%0d of %0d sequences not reported within %0d cycles of the beat for B + 2^27 + 4:%s", late,
                     WINDOW, bound, missed));
    end

    // expect every report to name a sequence of the window, its bank and every contributor
    for (int i = log_start; i < report_log.size(); i++) begin
      sequence_number = 32'(report_log[i][35:8]);
      if (seq_distance(first, sequence_number) >= WINDOW || report_log[i][7:0] != everyone) begin
        fail($sformatf("report of sequence %0d names %b, expected a sequence from %0d to %0d naming %b",
                       sequence_number, report_log[i][7:0], first, seq_add(first, WINDOW - 1), everyone));
      end
    end
    $display("FIGURE far_seen_first_report_cycles %0d", latest);
    $display("[%s] cycle %0d: %0d of %0d sequences reported, the last first report %0d cycles after the beat, %0d allowed",
             test_name, scoreboard.cycle, WINDOW - late, WINDOW, latest, bound);

    // bring SEEN_SEQ to the top of the window, then complete it
    scoreboard.deadline_checks = 1'b0;
    register_write(REG_TIMEOUT, timeout_before);
    register_write(REG_CONTROL, 32'h3);
    scoreboard.timeout = timeout_before;
    move_seen(seq_add(first, WINDOW - 1), seen);
    scoreboard.far_raises = 1'b0;
    generate_sequences(first, WINDOW, group_size, 1'b1);
    wait_results(seq_add(first, WINDOW), 6000);
    withheld_slot.delete();
    rtx_ready_mode = ready_before;
  endtask

  task automatic run_far_timers();
    int unsigned base;
    base = 32'h0ABC_DE13;
    start_engine(5, base, 1024);
    far_timer_phase(5, FAR_SEEN_TIMEOUT);
    check_counters();
    generate_sequences(scoreboard.next_seq, 16, 5, 1'b1);
    wait_results(seq_add(base, WINDOW + 16), 4000);
    check_counters();
  endtask

  // Select and run one test

  initial begin
    random_state = 64'h2545_F491_4F6C_DD1D;
    current_salt = 1;
    data_mode = MODE_NORMAL;
    shuffle_percent = 25;
    generator_stop = 1'b0;
    generators_running = 0;
    run_cycle_limit = RUN_CYCLE_LIMIT;
    seen_diverged = 1'b0;
    rtx_ready_mode = READY_ALWAYS;
    agent_delay = 16;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));

    // Keep the design's assertions off until the first reset has reached every unit
    // Registers power up in any state, and a random start can satisfy an assertion's own
    // reset condition before the synchronized reset arrives.
    $assertoff(0, dut);

    // hold inputs idle and both resets asserted from the start
    rst_core_n = 1'b0;
    rst_axil_n = 1'b0;
    rtx_ready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axil_awvalid = 1'b0;
    axil_next_awvalid = 1'b0;
    s_axil_awaddr = '0;
    axil_next_awaddr = '0;
    s_axil_awprot = '0;
    axil_next_awprot = '0;
    s_axil_wvalid = 1'b0;
    axil_next_wvalid = 1'b0;
    s_axil_wdata = '0;
    axil_next_wdata = '0;
    s_axil_wstrb = '0;
    axil_next_wstrb = '0;
    s_axil_bready = 1'b0;
    axil_next_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    axil_next_arvalid = 1'b0;
    s_axil_araddr = '0;
    axil_next_araddr = '0;
    s_axil_arprot = '0;
    axil_next_arprot = '0;
    s_axil_rready = 1'b0;
    axil_next_rready = 1'b0;

    // withhold egress credits from the start where a test fills the result FIFO
    repeat (12) @(negedge clk_core);
    replication.hold = (test_name == "fp" || test_name == "egress_pause");

    // release both resets between edges
    $asserton(0, dut);
    rst_core_n = 1'b1;
    rst_axil_n = 1'b1;
    repeat (4) @(posedge clk_core);
    sender.armed = 1'b1;
    sender.start_wait_check();
    $display("[%s] cycle %0d: out of reset, clock period %0.3f ns", test_name, scoreboard.cycle, period_ns);

    case (test_name)
      "workload":         run_spray_workload(4, 32'h0000_0100);
      "n8":               run_workload(8, 32'h00AB_CDE5);
      "onebank":          run_onebank();
      "loss":             run_loss();
      "edges":            run_edges();
      "fp":               run_fp();
      "core_reset":       run_core_reset();
      "axil_reset":       run_axil_reset();
      "reset_handshake":  run_reset_handshake();
      "config":           run_config();
      "rtx_backpressure": run_rtx_backpressure();
      "credit_wait":      run_credit_wait();
      "egress_pause":     run_egress_pause();
      "counter_wrap":     run_counter_wrap();
      "seen_order":       run_seen_order();
      "far_timers":       run_far_timers();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    // Sign-off takes twelve runs at most, so there plusargs add the steps of other tests to a run.
    if ($test$plusargs("with_egress_pause") && test_name != "egress_pause") begin
      egress_pause_phase(scoreboard.next_seq, scoreboard.group_size);
      check_counters();
    end
    if ($test$plusargs("with_far_timers") && test_name != "far_timers") begin
      far_timer_phase(scoreboard.group_size, FAR_SEEN_TIMEOUT);
      check_counters();
    end
    if ($test$plusargs("with_seen_order") && test_name != "seen_order") begin
      seen_order_phase(scoreboard.group_size);
      check_counters();
    end

    $display("[%s] cycle %0d: %0d beats sent, %0d results, %0d retransmit requests, %0d errors", test_name,
             scoreboard.cycle, sender.credited_beats, scoreboard.results, scoreboard.reports, error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
