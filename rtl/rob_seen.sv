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

  logic [PORTS-1:0]                      input_valid;
  logic [PORTS-1:0][SEQUENCE_BITS-1:0]   input_seq;
  logic [1:0]                            pair_valid;
  logic [1:0][SEQUENCE_BITS-1:0]         pair_seq;
  logic                                  best_valid;
  logic [SEQUENCE_BITS-1:0]              best_seq;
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

  // register the candidates
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= valid;
    end
    input_seq <= beat_seq;
  end

  // reduce pairs of ports
  always_ff @(posedge clk_core) begin
    for (int h = 0; h < 2; h++) begin
      if (!reset_n) begin
        pair_valid[h] <= 1'b0;
      end else begin
        pair_valid[h] <= input_valid[2*h] | input_valid[2*h+1];
      end
      if (input_valid[2*h+1] && (!input_valid[2*h] || ahead(input_seq[2*h+1], input_seq[2*h]))) begin
        pair_seq[h] <= input_seq[2*h+1];
      end else begin
        pair_seq[h] <= input_seq[2*h];
      end
    end
  end

  // reduce the pairs
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      best_valid <= 1'b0;
    end else begin
      best_valid <= |pair_valid;
    end
    if (pair_valid[1] && (!pair_valid[0] || ahead(pair_seq[1], pair_seq[0]))) begin
      best_seq <= pair_seq[1];
    end else begin
      best_seq <= pair_seq[0];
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
    end else if (best_valid && ahead(best_seq, seen_seq)) begin
      seen_seq <= best_seq;
    end
  end

endmodule
