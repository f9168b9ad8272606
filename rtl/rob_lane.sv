// Reduction lane
module rob_lane
  import rob_pkg::*;
(
  input  logic        clk_core,
  input  logic        scan_en,

  // one element per advance, accumulator slots in strict rotation
  input  logic        advance,
  input  logic        first,
  input  logic        last,
  input  logic [15:0] element,

  // rounded result, in the same slot order
  output logic        result_valid,
  output logic [15:0] result
);

endmodule
