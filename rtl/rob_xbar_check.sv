// Ingress credit check
module rob_xbar_check
  import rob_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,

  // port registers
  input  logic [PORTS-1:0]            beat_valid,
  input  logic [PORTS-1:0][2:0]       beat_bank,

  // credits one cycle ahead of the port registers
  input  logic [PORTS*BANKS-1:0]      select,

  // beats with a matching credit, in line with the repeater
  output logic [PORTS-1:0]            accepted,
  output logic [2:0]                  drop_count
);

  logic                   reset_n;
  logic [BANKS-1:0]       select_q [PORTS];
  logic [PORTS-1:0]       matched;
  logic [PORTS-1:0]       dropped;

  // unit reset register
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // Line the credits up with the port registers. They need no clear, as
  // the allocator's own reset flushes them and a check also needs a valid.
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < PORTS; p++) begin
      select_q[p] <= select[p*BANKS +: BANKS];
    end
  end

  // check each beat against its credit
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      matched[p] = beat_valid[p] & select_q[p][beat_bank[p]];
      dropped[p] = beat_valid[p] & ~matched[p];
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      accepted <= '0;
      drop_count <= '0;
    end else begin
      accepted <= matched;
      drop_count <= 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
    end
  end

endmodule
