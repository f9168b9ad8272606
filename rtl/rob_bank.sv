// Bank partition
module rob_bank
  import rob_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,

  // position in the engine, tied at the engine level
  input  logic [2:0]               bank_id,

  // configuration and status broadcast along the spine
  input  logic                     cfg_enable,
  input  logic [3:0]               cfg_group_size,
  input  logic [SEQUENCE_BITS-1:0] cfg_base_seq,
  input  logic [15:0]              cfg_timeout,
  input  logic [SEQUENCE_BITS-1:0] seen_seq,
  input  logic                     timer_tick,

  // beats from the crossbar output register
  input  logic                     wr_valid,
  input  logic [BEAT_BITS-1:0]     wr_data,
  input  logic [DESC_BITS-1:0]     wr_desc,

  // result pull and return
  input  logic                     pull,
  output logic                     result_ready,
  output logic                     rd_valid,
  output logic [BEAT_BITS-1:0]     rd_data,

  // hole reports
  input  logic                     hole_pull,
  output logic                     hole_valid,
  output logic [SEQUENCE_BITS-1:0] hole_seq,
  output logic [CONTRIBUTORS-1:0]  hole_missing,

  // dropped beat count
  output logic                     drop,

  // scan
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [BANK_CHAINS-1:0]   scan_in,
  output logic [BANK_CHAINS-1:0]   scan_out
);

endmodule
