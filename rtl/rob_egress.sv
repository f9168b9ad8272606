// Egress sequencer and port register
module rob_egress
  import rob_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       cfg_enable,
  input  logic [SEQUENCE_BITS-1:0]   cfg_base_seq,

  // ready flags through the spine, and pulls to the spine
  input  logic [BANKS-1:0]           ready_seen,
  output logic [BANKS-1:0]           pull,

  // results from the final return register
  input  logic                       return_valid,
  input  logic [BEAT_BITS-1:0]       return_data,

  // egress pins
  output logic                       egr_valid,
  output logic [BEAT_BITS-1:0]       egr_data,
  output logic [DESC_BITS-1:0]       egr_desc,
  input  logic                       egr_credit,
  output logic                       egr_link_up,

  // status
  output logic [SEQUENCE_BITS-1:0]   next_seq,
  output logic                       result_sent
);

  localparam int CREDIT_BITS = 8;

  logic [1:0]                   link_count;
  logic                         started;
  logic                         credit_in;
  logic [CREDIT_BITS-1:0]       credits;
  logic                         pull_now;

  logic [SEQUENCE_BITS-1:0]     sequence_b;
  logic [BEAT_INDEX_BITS-1:0]   pull_beat;
  logic                         sequence_open;

  logic [SEQUENCE_BITS-1:0]     out_seq;
  logic [BEAT_INDEX_BITS-1:0]   out_beat;
  logic                         port_clk;
  logic                         reset_n;

  // unit reset register
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // raise the link a few cycles after reset
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      link_count <= '0;
      egr_link_up <= 1'b0;
    end else if (!egr_link_up) begin
      link_count <= link_count + 2'd1;
      egr_link_up <= &link_count;
    end
  end

  // register returned credits
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      credit_in <= 1'b0;
    end else begin
      credit_in <= egr_credit & egr_link_up;
    end
  end

  // Take the base in the first enabled cycle, because the enable and the
  // base of the core copy change at the same edge.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      started <= 1'b0;
    end else begin
      started <= cfg_enable;
    end
  end

  // Start a sequence only when its bank shows a whole result, then pull
  // all 16 beats as credits allow. The ready flag seen here lags the bank
  // by a few cycles, far less than the 112 cycles before the sequencer
  // comes back to that bank, so a stale flag is never acted on.
  // A returned credit is used straight from its input register, because
  // a cycle more in the credit loop would cost a beat in 16 at the
  // specification's 16 credits.
  assign pull_now = started & ((credits != '0) | credit_in) & (sequence_open | ready_seen[sequence_b[2:0]]);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      credits <= '0;
    end else begin
      credits <= credits + CREDIT_BITS'(credit_in) - CREDIT_BITS'(pull_now);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n || !started) begin
      sequence_b <= cfg_base_seq;
      pull_beat <= '0;
      sequence_open <= 1'b0;
    end else if (pull_now) begin
      pull_beat <= pull_beat + BEAT_INDEX_BITS'(1);
      sequence_open <= pull_beat != '1;
      if (pull_beat == '1) begin
        sequence_b <= sequence_b + SEQUENCE_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      pull <= '0;
    end else begin
      pull <= BANKS'(pull_now) << sequence_b[2:0];
    end
  end

  // report the next sequence
  always_ff @(posedge clk_core) begin
    if (!reset_n || !started) begin
      next_seq <= '0;
    end else begin
      next_seq <= sequence_b;
    end
  end

  // Results come back in pull order, so the port register counts the
  // descriptor itself.
  always_ff @(posedge clk_core) begin
    if (!reset_n || !started) begin
      out_seq <= cfg_base_seq;
      out_beat <= '0;
    end else if (return_valid) begin
      out_beat <= out_beat + BEAT_INDEX_BITS'(1);
      if (out_beat == '1) begin
        out_seq <= out_seq + SEQUENCE_BITS'(1);
      end
    end
  end

  // egress port register
  rob_clock_gate u_port_gate (
    .clk         (clk_core),
    .enable      (return_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    egr_data <= return_data;
    egr_desc[SEQUENCE_BITS+BEAT_INDEX_BITS-1:0] <= {out_seq, out_beat};
  end

  assign egr_desc[DESC_BITS-1:SEQUENCE_BITS+BEAT_INDEX_BITS] = '0;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      egr_valid <= 1'b0;
      result_sent <= 1'b0;
    end else begin
      egr_valid <= return_valid;
      result_sent <= return_valid & (out_beat == '1);
    end
  end

  // hold no more credits than the counter can count
  assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1) !(credit_in && credits == '1))
    else $error("egress credit counter overflow");

endmodule
