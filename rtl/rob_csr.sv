// AXI4-Lite registers and core configuration copy
module rob_csr
  import rob_pkg::*;
(
  // AXI domain, reset already synchronized
  input  logic                     clk_axil,
  input  logic                     axil_rst_n,
  input  logic                     s_axil_awvalid,
  output logic                     s_axil_awready,
  input  logic [11:0]              s_axil_awaddr,
  input  logic                     s_axil_wvalid,
  output logic                     s_axil_wready,
  input  logic [31:0]              s_axil_wdata,
  input  logic [3:0]               s_axil_wstrb,
  output logic                     s_axil_bvalid,
  input  logic                     s_axil_bready,
  output logic [1:0]               s_axil_bresp,
  input  logic                     s_axil_arvalid,
  output logic                     s_axil_arready,
  input  logic [11:0]              s_axil_araddr,
  output logic                     s_axil_rvalid,
  input  logic                     s_axil_rready,
  output logic [31:0]              s_axil_rdata,
  output logic [1:0]               s_axil_rresp,

  // core domain, reset already synchronized
  input  logic                     clk_core,
  input  logic                     core_rst_n,
  input  logic                     scan_en,

  // core copy of the configuration
  output logic                     cfg_enable,
  output logic [3:0]               cfg_group_size,
  output logic [SEQUENCE_BITS-1:0] cfg_base_seq,
  output logic [15:0]              cfg_timeout,

  // status and events from the datapath
  input  logic                     ing_link_up,
  input  logic                     egr_link_up,
  input  logic [SEQUENCE_BITS-1:0] next_seq,
  input  logic [SEQUENCE_BITS-1:0] seen_seq,
  input  logic [3:0]               drop_bank_count,
  input  logic [2:0]               drop_ingress_count,
  input  logic                     hole_sent,
  input  logic                     result_sent
);

  // register word addresses
  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_CONTROL = 4'h1;
  localparam logic [3:0] ADDR_GROUP_SIZE = 4'h2;
  localparam logic [3:0] ADDR_BASE_SEQ = 4'h3;
  localparam logic [3:0] ADDR_TIMEOUT = 4'h4;
  localparam logic [3:0] ADDR_STATUS = 4'h5;
  localparam logic [3:0] ADDR_NEXT_SEQ = 4'h6;
  localparam logic [3:0] ADDR_SEEN_SEQ = 4'h7;
  localparam logic [3:0] ADDR_DROP_BANK = 4'h8;
  localparam logic [3:0] ADDR_DROP_INGRESS = 4'h9;
  localparam logic [3:0] ADDR_HOLE_REPORTS = 4'hA;
  localparam logic [3:0] ADDR_RESULTS = 4'hB;

  // An address outside the map is held as word 15, so word numbers 12 to 15 mean unmapped.
  localparam logic [3:0] ADDR_UNMAPPED = 4'hF;

  // constants and reset values
  localparam logic [31:0] ID_VALUE = 32'h524F_4201;
  localparam logic [3:0] GROUP_SIZE_RESET = 4'd4;
  localparam logic [15:0] TIMEOUT_RESET = 16'd1024;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // AXI-domain registers
  logic                     control_enable;
  logic [3:0]               group_size;
  logic [SEQUENCE_BITS-1:0] base_seq;
  logic [15:0]              timeout;
  logic                     apply_pulse;

  // write channel state
  logic                     awready_q;
  logic                     aw_full;
  logic [3:0]               aw_word;
  logic                     wready_q;
  logic                     w_full;
  logic [SEQUENCE_BITS-1:0] w_data;
  logic [3:0]               w_strb;
  logic                     bvalid_q;
  logic [1:0]               bresp_q;

  logic                     aw_take;
  logic                     w_take;
  logic                     aw_full_next;
  logic                     w_full_next;
  logic                     bvalid_next;
  logic                     write_commit;
  logic [3:0]               awaddr_word;

  // read channel state
  logic                     arready_q;
  logic                     ar_full;
  logic [3:0]               ar_word;
  logic                     rvalid_q;
  logic [31:0]              rdata_q;
  logic [1:0]               rresp_q;

  logic                     ar_take;
  logic                     rvalid_next;
  logic [3:0]               araddr_word;
  logic [31:0]              read_value;

  // core-domain control
  logic                     apply_seen;
  logic                     apply_core;
  logic                     reset_done;
  logic                     load_after_reset;
  logic                     config_load;
  logic                     timeout_load;
  logic                     config_clk;
  logic                     timeout_clk;

  // counters
  logic [31:0]              drop_bank_total;
  logic [31:0]              drop_ingress_total;
  logic [31:0]              hole_reports_total;
  logic [31:0]              results_total;

  // decode addresses at the port
  assign awaddr_word = (s_axil_awaddr[11:6] == 6'd0 && s_axil_awaddr[5:2] <= ADDR_RESULTS) ? s_axil_awaddr[5:2] : ADDR_UNMAPPED;
  assign araddr_word = (s_axil_araddr[11:6] == 6'd0 && s_axil_araddr[5:2] <= ADDR_RESULTS) ? s_axil_araddr[5:2] : ADDR_UNMAPPED;

  // write handshakes
  assign aw_take = s_axil_awvalid & awready_q;
  assign w_take = s_axil_wvalid & wready_q;
  assign write_commit = aw_full & w_full;
  assign aw_full_next = (aw_full | aw_take) & ~write_commit;
  assign w_full_next = (w_full | w_take) & ~write_commit;
  assign bvalid_next = write_commit | (bvalid_q & ~s_axil_bready);

  // Hold both ready outputs low from the commit until the response is taken, so a write is
  // always committed in the cycle after its second half is accepted.
  always_ff @(posedge clk_axil) begin
    if (!axil_rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      aw_full <= 1'b0;
      w_full <= 1'b0;
      bvalid_q <= 1'b0;
      bresp_q <= RESP_OKAY;
    end else begin
      awready_q <= ~aw_full_next & ~bvalid_next;
      wready_q <= ~w_full_next & ~bvalid_next;
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      bvalid_q <= bvalid_next;
      if (write_commit) begin
        bresp_q <= (aw_word > ADDR_RESULTS) ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  // capture write address and data
  always_ff @(posedge clk_axil) begin
    if (aw_take) begin
      aw_word <= awaddr_word;
    end
    if (w_take) begin
      w_data <= s_axil_wdata[SEQUENCE_BITS-1:0];
      w_strb <= s_axil_wstrb;
    end
  end

  // Load the registers from the core copy throughout an AXI reset, so they show the
  // configuration in use when the reset ends.
  always_ff @(posedge clk_axil) begin
    if (!axil_rst_n) begin
      control_enable <= cfg_enable;
      group_size <= cfg_group_size;
      base_seq <= cfg_base_seq;
      timeout <= cfg_timeout;
    end else if (write_commit) begin
      if (aw_word == ADDR_CONTROL && w_strb[0]) begin
        control_enable <= w_data[0];
      end
      if (aw_word == ADDR_GROUP_SIZE && w_strb[0] && w_data[3:0] >= 4'd4 && w_data[3:0] <= 4'd8) begin
        group_size <= w_data[3:0];
      end
      if (aw_word == ADDR_BASE_SEQ && w_strb[0]) begin
        base_seq[7:0] <= w_data[7:0];
      end
      if (aw_word == ADDR_BASE_SEQ && w_strb[1]) begin
        base_seq[15:8] <= w_data[15:8];
      end
      if (aw_word == ADDR_BASE_SEQ && w_strb[2]) begin
        base_seq[23:16] <= w_data[23:16];
      end
      if (aw_word == ADDR_BASE_SEQ && w_strb[3]) begin
        base_seq[27:24] <= w_data[27:24];
      end
      if (aw_word == ADDR_TIMEOUT && w_strb[0]) begin
        timeout[7:0] <= w_data[7:0];
      end
      if (aw_word == ADDR_TIMEOUT && w_strb[1]) begin
        timeout[15:8] <= w_data[15:8];
      end
    end
  end

  // The core detects the rising edge of this pulse. A reset can only clear it, so an AXI
  // reset never looks like an apply. Commits are at least two AXI cycles apart, so two
  // pulses never merge.
  always_ff @(posedge clk_axil) begin
    if (!axil_rst_n) begin
      apply_pulse <= 1'b0;
    end else begin
      apply_pulse <= write_commit & (aw_word == ADDR_CONTROL) & w_strb[0] & w_data[1];
    end
  end

  // check apply pulse spacing
  always_ff @(posedge clk_axil) begin
    if (axil_rst_n) begin
      assert (!(apply_pulse && write_commit));
    end
  end

  // read handshakes
  assign ar_take = s_axil_arvalid & arready_q;
  assign rvalid_next = ar_full | (rvalid_q & ~s_axil_rready);

  // The read value is taken one cycle after the address, at the same edge that commits a
  // write accepted with it, so such a read returns the value from before the write.
  always_ff @(posedge clk_axil) begin
    if (!axil_rst_n) begin
      arready_q <= 1'b0;
      ar_full <= 1'b0;
      rvalid_q <= 1'b0;
      rresp_q <= RESP_OKAY;
    end else begin
      arready_q <= ~ar_take & ~rvalid_next;
      ar_full <= ar_take;
      rvalid_q <= rvalid_next;
      if (ar_full) begin
        rresp_q <= (ar_word > ADDR_RESULTS) ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  // select read data, core values sampled directly
  always_comb begin
    read_value = '0;
    case (ar_word)
      ADDR_ID:           read_value = ID_VALUE;
      ADDR_CONTROL:      read_value[0] = control_enable;
      ADDR_GROUP_SIZE:   read_value[3:0] = group_size;
      ADDR_BASE_SEQ:     read_value[SEQUENCE_BITS-1:0] = base_seq;
      ADDR_TIMEOUT:      read_value[15:0] = timeout;
      ADDR_STATUS:       read_value[2:0] = {egr_link_up, ing_link_up, cfg_enable};
      ADDR_NEXT_SEQ:     read_value[SEQUENCE_BITS-1:0] = cfg_enable ? next_seq : '0;
      ADDR_SEEN_SEQ:     read_value[SEQUENCE_BITS-1:0] = cfg_enable ? seen_seq : '0;
      ADDR_DROP_BANK:    read_value = drop_bank_total;
      ADDR_DROP_INGRESS: read_value = drop_ingress_total;
      ADDR_HOLE_REPORTS: read_value = hole_reports_total;
      ADDR_RESULTS:      read_value = results_total;
      default:           read_value = '0;
    endcase
  end

  // capture read address and data
  always_ff @(posedge clk_axil) begin
    if (ar_take) begin
      ar_word <= araddr_word;
    end
    if (ar_full) begin
      rdata_q <= read_value;
    end
  end

  // Gate the handshake outputs with the reset so that no transfer completes at the edge
  // where the reset takes effect.
  assign s_axil_awready = awready_q & axil_rst_n;
  assign s_axil_wready = wready_q & axil_rst_n;
  assign s_axil_bvalid = bvalid_q & axil_rst_n;
  assign s_axil_arready = arready_q & axil_rst_n;
  assign s_axil_rvalid = rvalid_q & axil_rst_n;
  assign s_axil_bresp = bresp_q;
  assign s_axil_rresp = rresp_q;
  assign s_axil_rdata = rdata_q;

  // detect apply and the end of a core reset
  always_ff @(posedge clk_core) begin
    apply_seen <= apply_pulse;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      reset_done <= 1'b0;
    end else begin
      reset_done <= 1'b1;
    end
  end

  assign apply_core = apply_pulse & ~apply_seen;
  assign load_after_reset = core_rst_n & ~reset_done;

  // Clock the core copy only when it loads. Both enables are forced on in reset so the
  // copy takes its reset value.
  assign config_load = ~core_rst_n | ((load_after_reset | apply_core) & ~cfg_enable);
  assign timeout_load = ~core_rst_n | load_after_reset | apply_core;

  rob_clock_gate u_config_gate (
    .clk         (clk_core),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  rob_clock_gate u_timeout_gate (
    .clk         (clk_core),
    .enable      (timeout_load),
    .test_enable (scan_en),
    .gated_clk   (timeout_clk)
  );

  // load the core copy
  always_ff @(posedge config_clk) begin
    if (!core_rst_n) begin
      cfg_enable <= 1'b0;
      cfg_group_size <= GROUP_SIZE_RESET;
      cfg_base_seq <= '0;
    end else begin
      cfg_enable <= control_enable;
      cfg_group_size <= group_size;
      cfg_base_seq <= base_seq;
    end
  end

  always_ff @(posedge timeout_clk) begin
    if (!core_rst_n) begin
      cfg_timeout <= TIMEOUT_RESET;
    end else begin
      cfg_timeout <= timeout;
    end
  end

  // count events while enabled
  rob_csr_counter #(
    .STEP_BITS (4)
  ) u_drop_bank (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .count_enable (cfg_enable),
    .step         (drop_bank_count),
    .count        (drop_bank_total)
  );

  rob_csr_counter #(
    .STEP_BITS (3)
  ) u_drop_ingress (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .count_enable (cfg_enable),
    .step         (drop_ingress_count),
    .count        (drop_ingress_total)
  );

  rob_csr_counter #(
    .STEP_BITS (1)
  ) u_hole_reports (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .count_enable (cfg_enable),
    .step         (hole_sent),
    .count        (hole_reports_total)
  );

  rob_csr_counter #(
    .STEP_BITS (1)
  ) u_results (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .count_enable (cfg_enable),
    .step         (result_sent),
    .count        (results_total)
  );

endmodule
