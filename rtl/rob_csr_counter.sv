// Event counter for the register block
module rob_csr_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 count_enable,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic [STEP_BITS-1:0] step_q;

  // register the step, then accumulate with wrap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= '0;
      count <= '0;
    end else begin
      step_q <= count_enable ? step : '0;
      count <= count + 32'(step_q);
    end
  end

endmodule
