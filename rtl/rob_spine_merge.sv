// Return bus merge register
module rob_spine_merge #(
  parameter int WIDTH = 256
) (
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [1:0]            in_valid,
  input  logic [1:0][WIDTH-1:0] in_data,

  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data
);

  logic merge_clk;

  // hold the data while neither side returns
  rob_clock_gate u_merge_gate (
    .clk         (clk_core),
    .enable      ((|in_valid) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // Only one side is valid in a cycle, and a side that is not valid may
  // hold stale data, so each side is gated by its own valid.
  always_ff @(posedge merge_clk) begin
    out_data <= ({WIDTH{in_valid[0]}} & in_data[0]) | ({WIDTH{in_valid[1]}} & in_data[1]);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |in_valid;
    end
  end

endmodule
