// Binary32 to BF16 rounding
module rob_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic        nan;
  logic        round_up;
  logic [14:0] magnitude;

  assign nan = (&value[30:23]) & (|value[22:0]);

  // round to nearest even, a carry past the largest finite value gives infinity
  assign round_up = value[15] & (value[16] | (|value[14:0]));
  assign magnitude = value[30:16] + {14'd0, round_up};

  assign rounded = nan ? 16'h7fc0 : {value[31], magnitude};

endmodule
