// Reduction lane
module rob_lane
  import rob_pkg::*;
#(
  // a group is four beats of every element, shared out over the lanes
  parameter int SLOTS = ELEMENTS * 4 / LANES
) (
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

  localparam int ADDER_STAGES = 4;
  localparam int HOLD_STAGES = SLOTS - ADDER_STAGES;

  // hold the whole lane while advance is low
  logic lane_clk;

  rob_clock_gate u_clock_gate (
    .clk         (clk_core),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Register the inputs first, because the element reaches the lane through
  // the read-ahead buffer's multiplexers late in the cycle.
  logic [15:0] element_q;
  logic        first_q;
  logic        last_q;

  always_ff @(posedge lane_clk) begin
    element_q <= element;
    first_q <= first;
    last_q <= last;
  end

  // add the element to its slot's sum
  logic [31:0] accumulator;
  logic [31:0] sum;
  logic        sum_last;

  rob_fp32_add #(
    .TAG_BITS (1)
  ) u_add (
    .clk     (lane_clk),
    .a       (accumulator),
    .b       ({element_q, 16'h0000}),
    .start   (first_q),
    .tag_in  (last_q),
    .sum     (sum),
    .tag_out (sum_last)
  );

  // Close the ring. A slot's sum comes back exactly SLOTS advances after its
  // element went in, through the adder stages and any hold stages.
  if (HOLD_STAGES > 0) begin : g_hold
    logic [31:0] hold [HOLD_STAGES];

    always_ff @(posedge lane_clk) begin
      hold[0] <= sum;
      for (int i = 1; i < HOLD_STAGES; i++) begin
        hold[i] <= hold[i-1];
      end
    end

    assign accumulator = hold[HOLD_STAGES-1];
  end
  else begin : g_direct
    assign accumulator = sum;
  end

  // round the finished sum
  logic [15:0] rounded;
  logic        result_last;

  rob_bf16_round u_round (
    .value   (sum),
    .rounded (rounded)
  );

  always_ff @(posedge lane_clk) begin
    result <= rounded;
    result_last <= sum_last;
  end

  // The output register holds through a stall, so the flag is qualified
  // by advance to mark exactly one cycle per result.
  assign result_valid = result_last & advance;

  // check that the ring is long enough for the adder
  ring_length : assert property (@(posedge clk_core) SLOTS >= ADDER_STAGES);

endmodule
