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

  // Return the credit of a beat in cycle t on egr_credit in cycle t + return_delay. Four is the
  // longest that the interface allows, and with the engine's own twelve cycles it takes all sixteen
  // entries to send one beat per cycle.
  int     return_delay;
  // draw each entry's delay from 1 to return_delay instead, from a state that the test seeds
  bit              random_return;
  longint unsigned random_state;

  // withhold credits from free entries, and grant single ones on request while withheld
  bit     hold;
  int     single_grants;
  longint last_grant_cycle;

  // credits pulsed while the link is down, which the engine must ignore
  int     stray_credits;
  longint credits_granted;

  initial begin
    egr_credit = 1'b0;
    cycle = 0;
    return_delay = 4;
    random_return = 1'b0;
    random_state = 64'h9E37_79B9_7F4A_7C15;
    stray_credits = 0;
    credits_granted = 0;
    hold = 1'b0;
    single_grants = 0;
    last_grant_cycle = 0;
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

  function automatic int next_delay();
    if (!random_return) begin
      return return_delay;
    end
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return 1 + int'((random_state[31:0] ^ random_state[63:32]) % return_delay);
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
          entry_release[e] = cycle - 1 + longint'(next_delay());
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
    if (link && (!hold || single_grants > 0)) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (!granted && entry_state[e] == ENTRY_FREE) begin
          entry_state[e] = ENTRY_CREDITED;
          granted = 1'b1;
          credits_granted++;
          last_grant_cycle = cycle;
        end
      end
      if (granted && hold) begin
        single_grants--;
      end
    end else if (stray_credits > 0) begin
      stray_credits--;
      granted = 1'b1;
    end
    egr_credit <= granted;
  end

endmodule
