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

endmodule
