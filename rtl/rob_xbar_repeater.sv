// Crossbar repeater for the east bank columns
module rob_xbar_repeater
  import rob_pkg::*;
#(
  parameter int SELECT_BITS = 16
) (
  input  logic                               clk_core,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // ingress bus from the port registers
  input  logic [PORTS-1:0]                   beat_valid,
  input  logic [PORTS-1:0][BEAT_BITS-1:0]    beat_data,
  input  logic [PORTS-1:0][DESC_BITS-1:0]    beat_desc,

  // credits of the east banks, one cycle ahead of the port registers
  input  logic [SELECT_BITS-1:0]             select,

  // the same, one cycle later
  output logic [PORTS-1:0]                   repeat_valid,
  output logic [PORTS-1:0][BEAT_BITS-1:0]    repeat_data,
  output logic [PORTS-1:0][DESC_BITS-1:0]    repeat_desc,
  output logic [SELECT_BITS-1:0]             repeat_select
);

  logic             reset_n;
  logic [PORTS-1:0] port_clk;

  // unit reset register
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // repeat each port's beat
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [BEAT_BITS-1:0] data_q;
    logic [DESC_BITS-1:0] desc_q;

    rob_clock_gate u_port_gate (
      .clk         (clk_core),
      .enable      (beat_valid[p] | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (port_clk[p])
    );

    always_ff @(posedge port_clk[p]) begin
      data_q <= beat_data[p];
      desc_q <= beat_desc[p];
    end

    assign repeat_data[p] = data_q;
    assign repeat_desc[p] = desc_q;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      repeat_valid <= '0;
    end else begin
      repeat_valid <= beat_valid;
    end
  end

  // The credits need no clear, as the allocator's own reset flushes them.
  always_ff @(posedge clk_core) begin
    repeat_select <= select;
  end

endmodule
