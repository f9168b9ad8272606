// Crossbar slice of a west bank column
module rob_xbar_west
  import rob_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                               clk_core,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // ingress bus from the port registers
  input  logic [PORTS-1:0]                   beat_valid,
  input  logic [PORTS-1:0][BEAT_BITS-1:0]    beat_data,
  input  logic [PORTS-1:0][DESC_BITS-1:0]    beat_desc,

  // this bank's credits one cycle ahead of the port registers
  input  logic [PORTS-1:0]                   select,

  // crossbar output register, to the bank pins
  output logic                               wr_valid,
  output logic [BEAT_BITS-1:0]               wr_data,
  output logic [DESC_BITS-1:0]               wr_desc
);

  // Keep a copy of the select for each part of the word, because one
  // register cannot drive all 296 multiplexer inputs within the cycle.
  localparam int WORD_BITS = BEAT_BITS + DESC_BITS;
  localparam int COPIES = 4;
  localparam int PART_BITS = WORD_BITS / COPIES;

  logic                             reset_n;
  logic [PORTS-1:0]                 select_q [COPIES];
  logic [PORTS-1:0]                 hit;
  logic [PORTS-1:0][WORD_BITS-1:0]  port_word;
  logic [WORD_BITS-1:0]             steered_word;
  logic                             stage_clk;
  logic                             stage_valid;
  logic                             stage_load;
  logic [WORD_BITS-1:0]             stage_word;
  logic                             output_clk;

  // unit reset register
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // Line the credits up with the port registers. A reset needs no clear
  // here, because the allocator's own reset flushes them long before the
  // first credit and every write also needs a valid beat.
  always_ff @(posedge clk_core) begin
    for (int c = 0; c < COPIES; c++) begin
      select_q[c] <= select;
    end
  end

  // The credit names at most one port for this bank, so the select steers
  // the data alone and the descriptor check only decides the valid.
  always_comb begin
    steered_word = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_word[p] = {beat_desc[p], beat_data[p]};
      hit[p] = select_q[0][p] & beat_valid[p] & (beat_desc[p][BEAT_INDEX_BITS +: 3] == 3'(BANK));
      for (int c = 0; c < COPIES; c++) begin
        steered_word[c*PART_BITS +: PART_BITS] = steered_word[c*PART_BITS +: PART_BITS]
          | ({PART_BITS{select_q[c][p]}} & port_word[p][c*PART_BITS +: PART_BITS]);
      end
    end
  end

  // stage register beside the column
  rob_clock_gate u_stage_gate (
    .clk         (clk_core),
    .enable      ((|select_q[0]) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_word <= steered_word;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      stage_valid <= 1'b0;
      stage_load <= 1'b0;
    end else begin
      stage_valid <= |hit;
      stage_load <= |select_q[0];
    end
  end

  // output register beside the bank pins
  rob_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (stage_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {wr_desc, wr_data} <= stage_word;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= stage_valid;
    end
  end

endmodule
