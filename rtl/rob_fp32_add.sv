// Pipelined binary32 adder
module rob_fp32_add #(
  parameter int TAG_BITS = 1
) (
  input  logic                clk,

  // operands, start takes b alone as if a were -0
  input  logic [31:0]         a,
  input  logic [31:0]         b,
  input  logic                start,
  input  logic [TAG_BITS-1:0] tag_in,

  output logic [31:0]         sum,
  output logic [TAG_BITS-1:0] tag_out
);

  // stage 1: classify, order by magnitude, exponent difference

  logic [7:0]  a_exp;
  logic [7:0]  b_exp;
  logic        a_nan;
  logic        b_nan;
  logic        a_inf;
  logic        b_inf;
  logic [7:0]  a_scale;
  logic [7:0]  b_scale;
  logic [7:0]  a_minus_b;
  logic [7:0]  b_minus_a;
  logic [4:0]  shift_ab;
  logic [4:0]  shift_ba;
  logic        swap;
  logic [31:0] larger;
  logic [30:0] smaller;

  assign a_exp = a[30:23];
  assign b_exp = b[30:23];

  // classify specials
  assign a_nan = (&a_exp) & (|a[22:0]);
  assign b_nan = (&b_exp) & (|b[22:0]);
  assign a_inf = (&a_exp) & ~(|a[22:0]);
  assign b_inf = (&b_exp) & ~(|b[22:0]);

  // subnormals share the scale of exponent 1
  assign a_scale = {a_exp[7:1], a_exp[0] | ~(|a_exp)};
  assign b_scale = {b_exp[7:1], b_exp[0] | ~(|b_exp)};

  // Form both differences next to the compare so that the swap is the last
  // step. Shifts of 27 or more leave only sticky, so they saturate at 31.
  assign a_minus_b = a_scale - b_scale;
  assign b_minus_a = b_scale - a_scale;
  assign shift_ab = (|a_minus_b[7:5]) ? 5'd31 : a_minus_b[4:0];
  assign shift_ba = (|b_minus_a[7:5]) ? 5'd31 : b_minus_a[4:0];

  // order by magnitude, so the difference is never negative
  assign swap = b[30:0] > a[30:0];
  assign larger = swap ? b : a;
  assign smaller = swap ? a[30:0] : b[30:0];

  logic                s1_sign;
  logic [7:0]          s1_scale;
  logic [23:0]         s1_larger;
  logic [23:0]         s1_smaller;
  logic [4:0]          s1_shift;
  logic                s1_subtract;
  logic                s1_nan;
  logic                s1_inf;
  logic [TAG_BITS-1:0] s1_tag;

  // Apply start as the last select, which keeps it off the compare path.
  // With the smaller operand at zero the shift does not matter.
  always_ff @(posedge clk) begin
    s1_sign <= start ? b[31] : larger[31];
    s1_scale <= start ? b_scale : (swap ? b_scale : a_scale);
    s1_larger <= start ? {|b_exp, b[22:0]} : {|larger[30:23], larger[22:0]};
    s1_smaller <= start ? 24'd0 : {|smaller[30:23], smaller[22:0]};
    s1_shift <= swap ? shift_ba : shift_ab;
    s1_subtract <= ~start & (a[31] ^ b[31]);
    s1_nan <= b_nan | (~start & (a_nan | (a_inf & b_inf & (a[31] ^ b[31]))));
    s1_inf <= b_inf | (~start & a_inf);
    s1_tag <= tag_in;
  end

  // stage 2: align the smaller operand, keep guard, round and sticky

  logic [26:0] align [6];
  logic [26:0] aligned;

  // shift right, folding lost bits into sticky
  always_comb begin
    align[0] = {s1_smaller, 3'b000};
    for (int k = 0; k < 5; k++) begin
      if (s1_shift[k]) begin
        align[k+1] = align[k] >> (1 << k);
        align[k+1][0] = |(align[k] & ((27'd1 << ((1 << k) + 1)) - 27'd1));
      end
      else begin
        align[k+1] = align[k];
      end
    end
  end

  assign aligned = align[5];

  logic                s2_sign;
  logic [7:0]          s2_scale;
  logic [23:0]         s2_larger;
  logic [26:0]         s2_addend;
  logic                s2_subtract;
  logic                s2_nan;
  logic                s2_inf;
  logic [TAG_BITS-1:0] s2_tag;

  // invert the addend for a subtraction, carry in comes in stage 3
  always_ff @(posedge clk) begin
    s2_sign <= s1_sign;
    s2_scale <= s1_scale;
    s2_larger <= s1_larger;
    s2_addend <= aligned ^ {27{s1_subtract}};
    s2_subtract <= s1_subtract;
    s2_nan <= s1_nan;
    s2_inf <= s1_inf;
    s2_tag <= s1_tag;
  end

  // stage 3: add or subtract, count leading zeros

  logic [27:0] total;
  logic [4:0]  left_shift;

  // add, or subtract by the inverted addend and a carry in
  assign total = {1'b0, s2_larger, 3'b000} + {s2_subtract, s2_addend} + {27'd0, s2_subtract};

  // count leading zeros
  always_comb begin
    left_shift = 5'd28;
    for (int i = 0; i < 28; i++) begin
      if (total[i]) begin
        left_shift = 5'(27 - i);
      end
    end
  end

  logic                s3_sign;
  logic [7:0]          s3_scale;
  logic [27:0]         s3_total;
  logic [4:0]          s3_left_shift;
  logic                s3_nan;
  logic                s3_inf;
  logic [TAG_BITS-1:0] s3_tag;

  // an exact zero from unlike signs is +0
  always_ff @(posedge clk) begin
    s3_sign <= s2_sign & ~(s2_subtract & ~(|total));
    s3_scale <= s2_scale;
    s3_total <= total;
    s3_left_shift <= left_shift;
    s3_nan <= s2_nan;
    s3_inf <= s2_inf;
    s3_tag <= s2_tag;
  end

  // stage 4: normalize, round to nearest even, pack

  logic [27:0] normal;
  logic [7:0]  exponent;
  logic        is_normal;
  logic        overflow;
  logic        round_up;
  logic [30:0] unrounded;
  logic [30:0] rounded;
  logic        infinite;
  logic        saturate;
  logic [4:0]  limited;

  // stop at exponent 1, so that a tiny result stays subnormal
  assign limited = (s3_scale < {3'd0, s3_left_shift}) ? s3_scale[4:0] : s3_left_shift;

  // normalize
  assign normal = s3_total << limited;
  assign exponent = s3_scale + 8'd1 - {3'd0, limited};
  assign is_normal = normal[27];
  assign overflow = is_normal & (&exponent);

  // round to nearest even, a carry out of the fraction moves the exponent
  assign round_up = normal[3] & (normal[4] | (|normal[2:0]));
  assign unrounded = {is_normal ? exponent : 8'h00, normal[26:4]};
  assign rounded = unrounded + {30'd0, round_up};

  // Force specials onto the exponent and fraction only. A NaN keeps a
  // payload and a sign that nothing reads, since the result rounding
  // turns every NaN into one code.
  assign infinite = s3_inf | overflow;
  assign saturate = s3_nan | infinite;

  always_ff @(posedge clk) begin
    sum[31] <= s3_sign;
    sum[30:23] <= rounded[30:23] | {8{saturate}};
    sum[22] <= s3_nan | (rounded[22] & ~infinite);
    sum[21:0] <= rounded[21:0] & {22{~infinite}};
    tag_out <= s3_tag;
  end

endmodule
