// Reorder and aggregation engine
module rob_engine
  import rob_pkg::*;
(
  input  logic                           clk_core,
  input  logic                           clk_axil,
  input  logic                           rst_core_n,
  input  logic                           rst_axil_n,

  // ingress
  input  logic [PORTS-1:0]               ing_valid,
  input  logic [PORTS*BEAT_BITS-1:0]     ing_data,
  input  logic [PORTS*DESC_BITS-1:0]     ing_desc,
  input  logic [PORTS*BANKS*REQUEST_BITS-1:0] ing_req,
  output logic [PORTS*BANKS-1:0]         ing_credit,
  output logic                           ing_link_up,

  // egress
  output logic                           egr_valid,
  output logic [BEAT_BITS-1:0]           egr_data,
  output logic [DESC_BITS-1:0]           egr_desc,
  input  logic                           egr_credit,
  output logic                           egr_link_up,

  // retransmit requests
  output logic                           rtx_valid,
  output logic [RTX_BITS-1:0]            rtx_data,
  input  logic                           rtx_ready,

  // AXI4-Lite registers
  input  logic                           s_axil_awvalid,
  output logic                           s_axil_awready,
  input  logic [11:0]                    s_axil_awaddr,
  input  logic [2:0]                     s_axil_awprot,
  input  logic                           s_axil_wvalid,
  output logic                           s_axil_wready,
  input  logic [31:0]                    s_axil_wdata,
  input  logic [3:0]                     s_axil_wstrb,
  output logic                           s_axil_bvalid,
  input  logic                           s_axil_bready,
  output logic [1:0]                     s_axil_bresp,
  input  logic                           s_axil_arvalid,
  output logic                           s_axil_arready,
  input  logic [11:0]                    s_axil_araddr,
  input  logic [2:0]                     s_axil_arprot,
  output logic                           s_axil_rvalid,
  input  logic                           s_axil_rready,
  output logic [31:0]                    s_axil_rdata,
  output logic [1:0]                     s_axil_rresp,

  // scan
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out
);

  // synchronized resets, and the core reset of the register block
  logic core_rst_n;
  logic axil_rst_n;
  logic csr_core_rst_n;

  // core copy of the configuration
  logic                                  cfg_enable;
  logic [3:0]                            cfg_group_size;
  logic [SEQUENCE_BITS-1:0]              cfg_base_seq;
  logic [15:0]                           cfg_timeout;

  // ingress to the crossbar
  logic [PORTS-1:0]                      beat_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0]       beat_data;
  logic [PORTS-1:0][DESC_BITS-1:0]       beat_desc;
  logic [PORTS*BANKS*REQUEST_BITS-1:0]   request;
  logic [PORTS*BANKS-1:0]                grant;
  logic [PORTS*BANKS-1:0]                select;

  // centre copy of the configuration
  logic                                  centre_enable;
  logic [SEQUENCE_BITS-1:0]              centre_base_seq;

  // bank ports, configuration shared by the two banks of a column
  logic [BANKS-1:0]                      bank_rst_n;
  logic [BANKS/2-1:0]                    column_enable;
  logic [BANKS/2-1:0][3:0]               column_group_size;
  logic [BANKS/2-1:0][SEQUENCE_BITS-1:0] column_base_seq;
  logic [BANKS/2-1:0][15:0]              column_timeout;
  logic [BANKS/2-1:0][SEQUENCE_BITS-1:0] column_seen_seq;
  logic [BANKS/2-1:0]                    column_tick;
  logic [BANKS-1:0]                      bank_wr_valid;
  logic [BANKS-1:0][BEAT_BITS-1:0]       bank_wr_data;
  logic [BANKS-1:0][DESC_BITS-1:0]       bank_wr_desc;
  logic [BANKS-1:0]                      bank_pull;
  logic [BANKS-1:0]                      bank_result_ready;
  logic [BANKS-1:0]                      bank_rd_valid;
  logic [BANKS-1:0][BEAT_BITS-1:0]       bank_rd_data;
  logic [BANKS-1:0]                      bank_hole_pull;
  logic [BANKS-1:0]                      bank_hole_valid;
  logic [BANKS-1:0][SEQUENCE_BITS-1:0]   bank_hole_seq;
  logic [BANKS-1:0][CONTRIBUTORS-1:0]    bank_hole_missing;
  logic [BANKS-1:0]                      bank_drop;
  logic [BANKS-1:0]                      bank_next_incomplete;

  // east end
  logic [BANKS-1:0]                      egress_pull;
  logic [BANKS-1:0]                      hole_poll;
  logic [BANKS-1:0]                      ready_seen;
  logic                                  return_valid;
  logic [BEAT_BITS-1:0]                  return_data;
  logic                                  hole_valid;
  logic [SEQUENCE_BITS-1:0]              hole_seq;
  logic [CONTRIBUTORS-1:0]               hole_missing;

  // status
  logic [SEQUENCE_BITS-1:0]              next_seq;
  logic [SEQUENCE_BITS-1:0]              seen_seq;
  logic [3:0]                            drop_bank_count;
  logic [2:0]                            drop_ingress_count;
  logic                                  hole_sent;
  logic                                  result_sent;
  logic                                  status_link_up;
  logic [SEQUENCE_BITS-1:0]              status_seen_seq;
  logic [2:0]                            status_drop_ingress;

  // synchronize resets
  rob_reset_sync u_core_reset (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_n)
  );

  rob_reset_sync u_axil_reset (
    .clk         (clk_axil),
    .rst_async_n (rst_axil_n),
    .test_mode   (test_mode),
    .rst_sync_n  (axil_rst_n)
  );

  // Give the register block's core side its own reset register, like
  // every unit of the core domain.
  always_ff @(posedge clk_core) begin
    csr_core_rst_n <= core_rst_n;
  end

  // registers
  rob_csr u_csr (
    .clk_axil           (clk_axil),
    .axil_rst_n         (axil_rst_n),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .clk_core           (clk_core),
    .core_rst_n         (csr_core_rst_n),
    .scan_en            (scan_en),
    .cfg_enable         (cfg_enable),
    .cfg_group_size     (cfg_group_size),
    .cfg_base_seq       (cfg_base_seq),
    .cfg_timeout        (cfg_timeout),
    .ing_link_up        (status_link_up),
    .egr_link_up        (egr_link_up),
    .next_seq           (next_seq),
    .seen_seq           (status_seen_seq),
    .drop_bank_count    (drop_bank_count),
    .drop_ingress_count (status_drop_ingress),
    .hole_sent          (hole_sent),
    .result_sent        (result_sent)
  );

  // ingress ports
  rob_ingress u_ingress (
    .clk_core      (clk_core),
    .rst_n         (core_rst_n),
    .ing_valid     (ing_valid),
    .ing_data      (ing_data),
    .ing_desc      (ing_desc),
    .ing_req       (ing_req),
    .ing_credit    (ing_credit),
    .ing_link_up   (ing_link_up),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_desc     (beat_desc),
    .request       (request),
    .grant         (grant),
    .banks_enabled (column_enable[0])
  );

  // Banks whose next sequence in reduce order is incomplete, carried to the allocator at the west
  // end through registers that the layout spreads along the spine. The flags only order the
  // allocator's choice, so their age costs no more than a late preference.
  localparam int WAITING_STAGES = 3;
  logic [BANKS-1:0] waiting_pipe [WAITING_STAGES];

  always_ff @(posedge clk_core) begin
    waiting_pipe[0] <= bank_next_incomplete;
    for (int i = 1; i < WAITING_STAGES; i++) begin
      waiting_pipe[i] <= waiting_pipe[i-1];
    end
  end

  // credit allocator
  rob_alloc u_alloc (
    .clk_core (clk_core),
    .rst_n    (core_rst_n),
    .link_up  (ing_link_up),
    .waiting  (waiting_pipe[WAITING_STAGES-1]),
    .request  (request),
    .grant    (grant),
    .select   (select)
  );

  // crossbar
  rob_xbar u_xbar (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_enable   (centre_enable),
    .cfg_base_seq (centre_base_seq),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_desc    (beat_desc),
    .select       (select),
    .wr_valid     (bank_wr_valid),
    .wr_data      (bank_wr_data),
    .wr_desc      (bank_wr_desc),
    .seen_seq     (seen_seq),
    .drop_count   (drop_ingress_count)
  );

  // spine pipelines
  rob_spine_pipe u_spine (
    .clk_core            (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cfg_enable          (cfg_enable),
    .cfg_group_size      (cfg_group_size),
    .cfg_base_seq        (cfg_base_seq),
    .cfg_timeout         (cfg_timeout),
    .centre_enable       (centre_enable),
    .centre_base_seq     (centre_base_seq),
    .seen_seq            (seen_seq),
    .bank_rst_n          (bank_rst_n),
    .column_enable       (column_enable),
    .column_group_size   (column_group_size),
    .column_base_seq     (column_base_seq),
    .column_timeout      (column_timeout),
    .column_seen_seq     (column_seen_seq),
    .column_tick         (column_tick),
    .pull                (egress_pull),
    .hole_poll           (hole_poll),
    .bank_pull           (bank_pull),
    .bank_hole_pull      (bank_hole_pull),
    .bank_result_ready   (bank_result_ready),
    .bank_rd_valid       (bank_rd_valid),
    .bank_rd_data        (bank_rd_data),
    .bank_hole_valid     (bank_hole_valid),
    .bank_hole_seq       (bank_hole_seq),
    .bank_hole_missing   (bank_hole_missing),
    .bank_drop           (bank_drop),
    .ready_seen          (ready_seen),
    .return_valid        (return_valid),
    .return_data         (return_data),
    .hole_valid          (hole_valid),
    .hole_seq            (hole_seq),
    .hole_missing        (hole_missing),
    .drop_count          (drop_bank_count),
    .link_up             (ing_link_up),
    .drop_ingress_count  (drop_ingress_count),
    .status_link_up      (status_link_up),
    .status_seen_seq     (status_seen_seq),
    .status_drop_ingress (status_drop_ingress)
  );

  // egress sequencer
  rob_egress u_egress (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_enable   (cfg_enable),
    .cfg_base_seq (cfg_base_seq),
    .ready_seen   (ready_seen),
    .pull         (egress_pull),
    .return_valid (return_valid),
    .return_data  (return_data),
    .egr_valid    (egr_valid),
    .egr_data     (egr_data),
    .egr_desc     (egr_desc),
    .egr_credit   (egr_credit),
    .egr_link_up  (egr_link_up),
    .next_seq     (next_seq),
    .result_sent  (result_sent)
  );

  // retransmit requests
  rob_rtx u_rtx (
    .clk_core     (clk_core),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cfg_enable   (cfg_enable),
    .hole_poll    (hole_poll),
    .hole_valid   (hole_valid),
    .hole_seq     (hole_seq),
    .hole_missing (hole_missing),
    .rtx_valid    (rtx_valid),
    .rtx_data     (rtx_data),
    .rtx_ready    (rtx_ready),
    .hole_sent    (hole_sent)
  );

  // banks, north row B0 to B3 and south row B4 to B7, west to east
  rob_bank u_bank0 (
    .clk_core       (clk_core),
    .rst_n          (bank_rst_n[0]),
    .bank_id        (3'd0),
    .cfg_enable     (column_enable[0]),
    .cfg_group_size (column_group_size[0]),
    .cfg_base_seq   (column_base_seq[0]),
    .cfg_timeout    (column_timeout[0]),
    .seen_seq       (column_seen_seq[0]),
    .timer_tick     (column_tick[0]),
    .wr_valid       (bank_wr_valid[0]),
    .wr_data        (bank_wr_data[0]),
    .wr_desc        (bank_wr_desc[0]),
    .pull           (bank_pull[0]),
    .result_ready   (bank_result_ready[0]),
    .rd_valid       (bank_rd_valid[0]),
    .rd_data        (bank_rd_data[0]),
    .hole_pull      (bank_hole_pull[0]),
    .hole_valid     (bank_hole_valid[0]),
    .hole_seq       (bank_hole_seq[0]),
    .hole_missing   (bank_hole_missing[0]),
    .drop           (bank_drop[0]),
    .next_incomplete (bank_next_incomplete[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  rob_bank u_bank1 (
    .clk_core       (clk_core),
    .rst_n          (bank_rst_n[1]),
    .bank_id        (3'd1),
    .cfg_enable     (column_enable[1]),
    .cfg_group_size (column_group_size[1]),
    .cfg_base_seq   (column_base_seq[1]),
    .cfg_timeout    (column_timeout[1]),
    .seen_seq       (column_seen_seq[1]),
    .timer_tick     (column_tick[1]),
    .wr_valid       (bank_wr_valid[1]),
    .wr_data        (bank_wr_data[1]),
    .wr_desc        (bank_wr_desc[1]),
    .pull           (bank_pull[1]),
    .result_ready   (bank_result_ready[1]),
    .rd_valid       (bank_rd_valid[1]),
    .rd_data        (bank_rd_data[1]),
    .hole_pull      (bank_hole_pull[1]),
    .hole_valid     (bank_hole_valid[1]),
    .hole_seq       (bank_hole_seq[1]),
    .hole_missing   (bank_hole_missing[1]),
    .drop           (bank_drop[1]),
    .next_incomplete (bank_next_incomplete[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  rob_bank u_bank2 (
    .clk_core       (clk_core),
    .rst_n          (bank_rst_n[2]),
    .bank_id        (3'd2),
    .cfg_enable     (column_enable[2]),
    .cfg_group_size (column_group_size[2]),
    .cfg_base_seq   (column_base_seq[2]),
    .cfg_timeout    (column_timeout[2]),
    .seen_seq       (column_seen_seq[2]),
    .timer_tick     (column_tick[2]),
    .wr_valid       (bank_wr_valid[2]),
    .wr_data        (bank_wr_data[2]),
    .wr_desc        (bank_wr_desc[2]),
    .pull           (bank_pull[2]),
    .result_ready   (bank_result_ready[2]),
    .rd_valid       (bank_rd_valid[2]),
    .rd_data        (bank_rd_data[2]),
    .hole_pull      (bank_hole_pull[2]),
    .hole_valid     (bank_hole_valid[2]),
    .hole_seq       (bank_hole_seq[2]),
    .hole_missing   (bank_hole_missing[2]),
    .drop           (bank_drop[2]),
    .next_incomplete (bank_next_incomplete[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  rob_bank u_bank3 (
    .clk_core       (clk_core),
    .rst_n          (bank_rst_n[3]),
    .bank_id        (3'd3),
    .cfg_enable     (column_enable[3]),
    .cfg_group_size (column_group_size[3]),
    .cfg_base_seq   (column_base_seq[3]),
    .cfg_timeout    (column_timeout[3]),
    .seen_seq       (column_seen_seq[3]),
    .timer_tick     (column_tick[3]),
    .wr_valid       (bank_wr_valid[3]),
    .wr_data        (bank_wr_data[3]),
    .wr_desc        (bank_wr_desc[3]),
    .pull           (bank_pull[3]),
    .result_ready   (bank_result_ready[3]),
    .rd_valid       (bank_rd_valid[3]),
    .rd_data        (bank_rd_data[3]),
    .hole_pull      (bank_hole_pull[3]),
    .hole_valid     (bank_hole_valid[3]),
    .hole_seq       (bank_hole_seq[3]),
    .hole_missing   (bank_hole_missing[3]),
    .drop           (bank_drop[3]),
    .next_incomplete (bank_next_incomplete[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  rob_bank u_bank4 (
    .clk_core       (clk_core),
    .rst_n          (bank_rst_n[4]),
    .bank_id        (3'd4),
    .cfg_enable     (column_enable[0]),
    .cfg_group_size (column_group_size[0]),
    .cfg_base_seq   (column_base_seq[0]),
    .cfg_timeout    (column_timeout[0]),
    .seen_seq       (column_seen_seq[0]),
    .timer_tick     (column_tick[0]),
    .wr_valid       (bank_wr_valid[4]),
    .wr_data        (bank_wr_data[4]),
    .wr_desc        (bank_wr_desc[4]),
    .pull           (bank_pull[4]),
    .result_ready   (bank_result_ready[4]),
    .rd_valid       (bank_rd_valid[4]),
    .rd_data        (bank_rd_data[4]),
    .hole_pull      (bank_hole_pull[4]),
    .hole_valid     (bank_hole_valid[4]),
    .hole_seq       (bank_hole_seq[4]),
    .hole_missing   (bank_hole_missing[4]),
    .drop           (bank_drop[4]),
    .next_incomplete (bank_next_incomplete[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  rob_bank u_bank5 (
    .clk_core       (clk_core),
    .rst_n          (bank_rst_n[5]),
    .bank_id        (3'd5),
    .cfg_enable     (column_enable[1]),
    .cfg_group_size (column_group_size[1]),
    .cfg_base_seq   (column_base_seq[1]),
    .cfg_timeout    (column_timeout[1]),
    .seen_seq       (column_seen_seq[1]),
    .timer_tick     (column_tick[1]),
    .wr_valid       (bank_wr_valid[5]),
    .wr_data        (bank_wr_data[5]),
    .wr_desc        (bank_wr_desc[5]),
    .pull           (bank_pull[5]),
    .result_ready   (bank_result_ready[5]),
    .rd_valid       (bank_rd_valid[5]),
    .rd_data        (bank_rd_data[5]),
    .hole_pull      (bank_hole_pull[5]),
    .hole_valid     (bank_hole_valid[5]),
    .hole_seq       (bank_hole_seq[5]),
    .hole_missing   (bank_hole_missing[5]),
    .drop           (bank_drop[5]),
    .next_incomplete (bank_next_incomplete[5]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

  rob_bank u_bank6 (
    .clk_core       (clk_core),
    .rst_n          (bank_rst_n[6]),
    .bank_id        (3'd6),
    .cfg_enable     (column_enable[2]),
    .cfg_group_size (column_group_size[2]),
    .cfg_base_seq   (column_base_seq[2]),
    .cfg_timeout    (column_timeout[2]),
    .seen_seq       (column_seen_seq[2]),
    .timer_tick     (column_tick[2]),
    .wr_valid       (bank_wr_valid[6]),
    .wr_data        (bank_wr_data[6]),
    .wr_desc        (bank_wr_desc[6]),
    .pull           (bank_pull[6]),
    .result_ready   (bank_result_ready[6]),
    .rd_valid       (bank_rd_valid[6]),
    .rd_data        (bank_rd_data[6]),
    .hole_pull      (bank_hole_pull[6]),
    .hole_valid     (bank_hole_valid[6]),
    .hole_seq       (bank_hole_seq[6]),
    .hole_missing   (bank_hole_missing[6]),
    .drop           (bank_drop[6]),
    .next_incomplete (bank_next_incomplete[6]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[27:24]),
    .scan_out       (scan_out[27:24])
  );

  rob_bank u_bank7 (
    .clk_core       (clk_core),
    .rst_n          (bank_rst_n[7]),
    .bank_id        (3'd7),
    .cfg_enable     (column_enable[3]),
    .cfg_group_size (column_group_size[3]),
    .cfg_base_seq   (column_base_seq[3]),
    .cfg_timeout    (column_timeout[3]),
    .seen_seq       (column_seen_seq[3]),
    .timer_tick     (column_tick[3]),
    .wr_valid       (bank_wr_valid[7]),
    .wr_data        (bank_wr_data[7]),
    .wr_desc        (bank_wr_desc[7]),
    .pull           (bank_pull[7]),
    .result_ready   (bank_result_ready[7]),
    .rd_valid       (bank_rd_valid[7]),
    .rd_data        (bank_rd_data[7]),
    .hole_pull      (bank_hole_pull[7]),
    .hole_valid     (bank_hole_valid[7]),
    .hole_seq       (bank_hole_seq[7]),
    .hole_missing   (bank_hole_missing[7]),
    .drop           (bank_drop[7]),
    .next_incomplete (bank_next_incomplete[7]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[31:28]),
    .scan_out       (scan_out[31:28])
  );

  // The engine's own chains are stitched in the layout.
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_CHAINS] = '0;

  // Each check below looks back over its whole latency and skips windows
  // that a core reset cut, because reset clears the pipelines between. The
  // register block's reset register has the timing of every unit's.

  // every accepted beat is at its bank's pins two cycles after the port register
  for (genvar p = 0; p < PORTS; p++) begin : g_write_check
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assert property (@(posedge clk_core) disable iff (csr_core_rst_n !== 1'b1)
                       $past(csr_core_rst_n, 1) && $past(csr_core_rst_n, 2) && $past(csr_core_rst_n, 3)
                       && $past(csr_core_rst_n, 4) && $past(csr_core_rst_n, 5) && $past(csr_core_rst_n, 6)
                       && $past(beat_valid[p] && beat_desc[p][BEAT_INDEX_BITS +: 3] == 3'(b), 2)
                       && $past(ing_credit[p*BANKS+b], 5)
                       |-> bank_wr_valid[b] && bank_wr_desc[b] == $past(beat_desc[p], 2)
                       && bank_wr_data[b] == $past(beat_data[p], 2))
        else $error("beat of port %0d missed bank %0d", p, b);
    end
  end

  // no write without a credit for that bank five cycles before
  for (genvar b = 0; b < BANKS; b++) begin : g_credit_check
    assert property (@(posedge clk_core) disable iff (csr_core_rst_n !== 1'b1)
                     bank_wr_valid[b] |-> $past(ing_credit[b] | ing_credit[BANKS+b]
                                                | ing_credit[2*BANKS+b] | ing_credit[3*BANKS+b], 5))
      else $error("bank %0d written without a credit", b);
  end

  // one bank on the return bus at a time
  assert property (@(posedge clk_core) disable iff (csr_core_rst_n !== 1'b1) $onehot0(bank_rd_valid))
    else $error("two banks returned in one cycle");

  // bank output register to egress port register in four cycles
  for (genvar b = 0; b < BANKS; b++) begin : g_return_check
    assert property (@(posedge clk_core) disable iff (csr_core_rst_n !== 1'b1)
                     $past(csr_core_rst_n, 1) && $past(csr_core_rst_n, 2) && $past(csr_core_rst_n, 3)
                     && $past(csr_core_rst_n, 4) && $past(bank_rd_valid[b], 4)
                     |-> egr_valid && egr_data == $past(bank_rd_data[b], 4))
      else $error("return of bank %0d missed the egress port register", b);
  end

  // every pull, and only a pull, gives an egress beat eight cycles later
  assert property (@(posedge clk_core) disable iff (csr_core_rst_n !== 1'b1)
                   $past(csr_core_rst_n, 1) && $past(csr_core_rst_n, 2) && $past(csr_core_rst_n, 3)
                   && $past(csr_core_rst_n, 4) && $past(csr_core_rst_n, 5) && $past(csr_core_rst_n, 6)
                   && $past(csr_core_rst_n, 7) && $past(csr_core_rst_n, 8)
                   && $past(|egress_pull, 8) |-> egr_valid)
    else $error("pull without an egress beat");

  assert property (@(posedge clk_core) disable iff (csr_core_rst_n !== 1'b1)
                   egr_valid |-> $past(|egress_pull, 8))
    else $error("egress beat without a pull");

endmodule
