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

endmodule
