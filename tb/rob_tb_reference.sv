// Bench reference model
package rob_tb_reference;

  // longest wait of a requesting pair for its credit, in cycles
  localparam int CREDIT_WAIT_LIMIT = 37;

  localparam logic [31:0] FP32_QUIET_NAN = 32'h7FC0_0000;
  localparam logic [15:0] BF16_QUIET_NAN = 16'h7FC0;

  function automatic logic [31:0] bf16_to_fp32(input logic [15:0] value);
    return {value, 16'h0000};
  endfunction

  function automatic bit fp32_is_nan(input logic [31:0] value);
    return (value[30:23] == 8'hFF) && (value[22:0] != 23'd0);
  endfunction

  // reduction in integer arithmetic

  // IEEE 754 binary32 addition, round to nearest even, subnormals kept
  function automatic logic [31:0] fp32_add(input logic [31:0] a, input logic [31:0] b);
    logic        sign_a;
    logic        sign_b;
    logic        sign_large;
    int          exp_a;
    int          exp_b;
    int          exp_large;
    int          exp_small;
    int          shift;
    logic [26:0] sig_a;
    logic [26:0] sig_b;
    logic [26:0] larger;
    logic [26:0] smaller;
    logic [26:0] aligned;
    logic        sticky;
    logic [27:0] sum;
    int          exponent;
    bit          round_up;

    sign_a = a[31];
    sign_b = b[31];

    // handle NaN and infinity
    if (fp32_is_nan(a) || fp32_is_nan(b)) begin
      return FP32_QUIET_NAN;
    end
    if (a[30:23] == 8'hFF && b[30:23] == 8'hFF) begin
      if (sign_a != sign_b) begin
        return FP32_QUIET_NAN;
      end
      return a;
    end
    if (a[30:23] == 8'hFF) begin
      return a;
    end
    if (b[30:23] == 8'hFF) begin
      return b;
    end

    // handle zero operands
    if (a[30:0] == 31'd0 && b[30:0] == 31'd0) begin
      return {sign_a & sign_b, 31'd0};
    end
    if (a[30:0] == 31'd0) begin
      return b;
    end
    if (b[30:0] == 31'd0) begin
      return a;
    end

    // unpack with three guard bits
    exp_a = (a[30:23] == 8'd0) ? 1 : int'(a[30:23]);
    exp_b = (b[30:23] == 8'd0) ? 1 : int'(b[30:23]);
    sig_a = {(a[30:23] != 8'd0), a[22:0], 3'b000};
    sig_b = {(b[30:23] != 8'd0), b[22:0], 3'b000};

    // order by magnitude
    if (exp_a > exp_b || (exp_a == exp_b && sig_a >= sig_b)) begin
      larger = sig_a;
      smaller = sig_b;
      exp_large = exp_a;
      exp_small = exp_b;
      sign_large = sign_a;
    end else begin
      larger = sig_b;
      smaller = sig_a;
      exp_large = exp_b;
      exp_small = exp_a;
      sign_large = sign_b;
    end

    // align the smaller operand, keeping a sticky bit
    shift = exp_large - exp_small;
    if (shift >= 27) begin
      aligned = 27'd0;
      sticky = (smaller != 27'd0);
    end else begin
      aligned = smaller >> shift;
      sticky = ((aligned << shift) != smaller);
    end
    aligned[0] = aligned[0] | sticky;

    // add or subtract magnitudes
    exponent = exp_large;
    if (sign_a == sign_b) begin
      sum = {1'b0, larger} + {1'b0, aligned};
      if (sum[27]) begin
        sum = {1'b0, sum[27:1]} | {27'd0, sum[0]};
        exponent = exponent + 1;
      end
    end else begin
      sum = {1'b0, larger} - {1'b0, aligned};
      if (sum == 28'd0) begin
        return 32'h0000_0000;
      end
      while (sum[26] == 1'b0 && exponent > 1) begin
        sum = sum << 1;
        exponent = exponent - 1;
      end
    end

    // round to nearest even on the three guard bits
    round_up = sum[2] && (sum[1] || sum[0] || sum[3]);
    sum = {sum[27:3], 3'b000};
    if (round_up) begin
      sum = sum + 28'd8;
    end
    if (sum[27]) begin
      sum = {1'b0, sum[27:1]};
      exponent = exponent + 1;
    end

    // pack, with overflow to infinity
    if (exponent >= 255) begin
      return {sign_large, 8'hFF, 23'd0};
    end
    if (sum[26] == 1'b0) begin
      return {sign_large, 8'd0, sum[25:3]};
    end
    return {sign_large, exponent[7:0], sum[25:3]};
  endfunction

  // FP32 to BF16, round to nearest even, every NaN to the quiet NaN
  function automatic logic [15:0] fp32_to_bf16(input logic [31:0] value);
    logic [16:0] upper;
    if (fp32_is_nan(value)) begin
      return BF16_QUIET_NAN;
    end
    upper = {1'b0, value[31:16]};
    if (value[15:0] > 16'h8000 || (value[15:0] == 16'h8000 && value[16])) begin
      upper = upper + 17'd1;
    end
    return upper[15:0];
  endfunction

  // Ordered sum of one element over a group
  function automatic logic [15:0] reduce_element(input logic [15:0] values [8], input int group_size);
    logic [31:0] accumulator;
    accumulator = bf16_to_fp32(values[0]);
    for (int c = 1; c < group_size; c++) begin
      accumulator = fp32_add(accumulator, bf16_to_fp32(values[c]));
    end
    return fp32_to_bf16(accumulator);
  endfunction

endpackage
