// Replication stage model on the egress link
module rob_tb_replication
  import rob_pkg::*;
  import rob_tb_common::*;
(
  input  logic clk_core,
  input  logic egr_link_up,
  input  logic egr_valid,
  output logic egr_credit
);

  localparam int ENTRIES = 16;
  localparam int ENTRY_FREE = 0;
  localparam int ENTRY_CREDITED = 1;
  localparam int ENTRY_OCCUPIED = 2;

  int     entry_state [ENTRIES];
  longint entry_release [ENTRIES];
  longint cycle;

  // Free an entry four cycles after its beat arrives. The engine's own pull latency makes up the rest
  // of the credit loop, which must stay within the sixteen entries for one beat per cycle.
  int     return_delay;

  // credits pulsed while the link is down, which the engine must ignore
  int     stray_credits;
  longint credits_granted;

  initial begin
    egr_credit = 1'b0;
    cycle = 0;
    return_delay = 4;
    stray_credits = 0;
    credits_granted = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_state[e] = ENTRY_FREE;
      entry_release[e] = 0;
    end
  end

  function automatic int occupied_entries();
    int total = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      total += (entry_state[e] == ENTRY_OCCUPIED);
    end
    return total;
  endfunction

  always @(posedge clk_core) begin
    bit link;
    bit granted;
    bit placed;
    link = (egr_link_up === 1'b1);
    cycle++;

    // take a beat into a credited entry; the scoreboard judges beats without a credit
    if (egr_valid === 1'b1 && link) begin
      placed = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (!placed && entry_state[e] == ENTRY_CREDITED) begin
          entry_state[e] = ENTRY_OCCUPIED;
          entry_release[e] = cycle + longint'(return_delay);
          placed = 1'b1;
        end
      end
    end

    // forget credits that the engine lost with its link
    if (!link) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_state[e] == ENTRY_CREDITED) begin
          entry_state[e] = ENTRY_FREE;
        end
      end
    end

    // free entries whose beats have left
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_state[e] == ENTRY_OCCUPIED && cycle >= entry_release[e]) begin
        entry_state[e] = ENTRY_FREE;
      end
    end

    // grant one credit per free entry, one each cycle
    granted = 1'b0;
    if (link) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (!granted && entry_state[e] == ENTRY_FREE) begin
          entry_state[e] = ENTRY_CREDITED;
          granted = 1'b1;
          credits_granted++;
        end
      end
    end else if (stray_credits > 0) begin
      stray_credits--;
      granted = 1'b1;
    end
    egr_credit <= granted;
  end

endmodule
