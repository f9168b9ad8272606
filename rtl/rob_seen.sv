// Highest sequence presented at ingress
module rob_seen
  import rob_pkg::*;
(
  input  logic                                  clk_core,
  input  logic                                  rst_n,
  input  logic                                  cfg_enable,
  input  logic [SEQUENCE_BITS-1:0]              cfg_base_seq,

  // beats that hold a matching credit
  input  logic [PORTS-1:0]                      valid,
  input  logic [PORTS-1:0][SEQUENCE_BITS-1:0]   beat_seq,

  output logic [SEQUENCE_BITS-1:0]              seen_seq
);

  localparam int PAIRS = PORTS * (PORTS - 1) / 2;

  logic [PORTS-1:0]                      input_valid;
  logic [PORTS-1:0][SEQUENCE_BITS-1:0]   input_seq;
  logic [PORTS-1:0]                      order_valid;
  logic [PORTS-1:0][SEQUENCE_BITS-1:0]   order_seq;
  logic [PAIRS-1:0]                      order_later;
  logic [PORTS-1:0]                      last_valid;
  logic [PORTS-1:0][SEQUENCE_BITS-1:0]   last_seq;
  logic [PAIRS-1:0]                      last_later;
  logic [PORTS-1:0]                      raises;
  logic [PORTS-1:0]                      chosen;
  logic [SEQUENCE_BITS-1:0]              chosen_seq;
  logic                                  started;
  logic                                  reset_n;

  // unit reset register
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // a is ahead of b by less than half the sequence space
  function automatic logic ahead(input logic [SEQUENCE_BITS-1:0] a,
                                 input logic [SEQUENCE_BITS-1:0] b);
    logic [SEQUENCE_BITS-1:0] distance;
    distance = a - b;
    return (distance != '0) & ~distance[SEQUENCE_BITS-1];
  endfunction

  // index of the pair of ports a and b, with a above b
  function automatic int pair(input int a, input int b);
    return a * (a - 1) / 2 + b;
  endfunction

  // register the candidates
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= valid;
    end
    input_seq <= beat_seq;
  end

  // order each pair of candidates
  // Two beats that both raise SEEN_SEQ lie within 2^27 of each other, so their own order is
  // their order of distance from SEEN_SEQ. SEEN_SEQ itself is only known in the last stage.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      order_valid <= '0;
      last_valid <= '0;
    end else begin
      order_valid <= input_valid;
      last_valid <= order_valid;
    end
    order_seq <= input_seq;
    last_seq <= order_seq;
    last_later <= order_later;
    for (int a = 1; a < PORTS; a++) begin
      for (int b = 0; b < a; b++) begin
        order_later[pair(a, b)] <= ahead(input_seq[a], input_seq[b]);
      end
    end
  end

  // take the beat farthest ahead of those that raise SEEN_SEQ, the lowest port among equals
  always_comb begin
    for (int a = 0; a < PORTS; a++) begin
      raises[a] = last_valid[a] && ahead(last_seq[a], seen_seq);
    end
    chosen_seq = '0;
    for (int a = 0; a < PORTS; a++) begin
      chosen[a] = raises[a];
      for (int b = 0; b < PORTS; b++) begin
        if (b < a) begin
          chosen[a] = chosen[a] && !(raises[b] && !last_later[pair(a, b)]);
        end else if (b > a) begin
          chosen[a] = chosen[a] && !(raises[b] && last_later[pair(b, a)]);
        end
      end
      chosen_seq = chosen_seq | (chosen[a] ? last_seq[a] : '0);
    end
  end

  // start one below the base, then only move ahead
  always_ff @(posedge clk_core) begin
    if (!reset_n || !cfg_enable) begin
      started <= 1'b0;
      seen_seq <= '0;
    end else if (!started) begin
      started <= 1'b1;
      seen_seq <= cfg_base_seq - SEQUENCE_BITS'(1);
    end else if (raises != '0) begin
      seen_seq <= chosen_seq;
    end
  end

endmodule
