// Return bus merge register
module rob_spine_merge #(
  parameter int WIDTH = 256,
  parameter int COPIES = 1
) (
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // one side at most is valid in a cycle; load and select foretell which
  input  logic [1:0]            in_valid,
  input  logic                  load,
  input  logic [COPIES-1:0]     in_select,
  input  logic [1:0][WIDTH-1:0] in_data,

  output logic                  out_valid,
  output logic [WIDTH-1:0]      out_data
);

  localparam int PART_BITS = (WIDTH + COPIES - 1) / COPIES;

  logic             merge_clk;
  logic [WIDTH-1:0] selected;

  // hold the data while neither side returns
  rob_clock_gate u_merge_gate (
    .clk         (clk_core),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  // take side 1 where its select copy is set, each copy steering one part
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      selected[i] = in_select[i / PART_BITS] ? in_data[1][i] : in_data[0][i];
    end
  end

  always_ff @(posedge merge_clk) begin
    out_data <= selected;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |in_valid;
    end
  end

endmodule
