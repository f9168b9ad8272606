// Ingress credit allocator
module rob_alloc
  import rob_pkg::*;
(
  input  logic                                clk_core,
  input  logic                                rst_n,
  input  logic                                link_up,

  // banks whose next sequence in reduce order is incomplete, a few cycles late
  input  logic [BANKS-1:0]                    waiting,

  // request counts from the ingress request register
  input  logic [PORTS*BANKS*REQUEST_BITS-1:0] request,

  // grant register, and the same grants three cycles later for the crossbar
  output logic [PORTS*BANKS-1:0]              grant,
  output logic [PORTS*BANKS-1:0]              select
);

  // Matching m is built in two cycles. Cycle m matches the ports in slots
  // 0 and 1 (ports m and m+1, modulo 4), cycle m+1 the ports in slots 2
  // and 3 to the banks left over, so every matching is maximal. Port m+1
  // is matched twice in cycle m+1: in slot 2 of matching m and in slot 1
  // of matching m+1. Its slot-1 match assumes the slot-2 match took every
  // bank, so the two together never exceed its count.

  // grant register to the select output: credit register and two cycles
  // at the port, so that the crossbar's own select registers line up with
  // the port registers
  localparam int SELECT_AGE = 3;

  // grants that the count in use cannot show, besides the grant register:
  // the count comes from ing_req through the ingress, count and flag
  // registers, and a grant takes two cycles to reach the credit pins; the
  // grant ages serve both, so this may not exceed SELECT_AGE
  localparam int SUMMED_AGE = 3;

  logic [REQUEST_BITS-1:0] request_q [PORTS][BANKS];
  logic [2:0]              pending   [PORTS][BANKS];
  logic [BANKS-1:0]        over      [PORTS][3];
  logic [3:0]              first_port;
  logic [3:0]              next_port;

  // flags of the ports in the next cycle's slots
  logic [BANKS-1:0]        lead_over   [3];
  logic [BANKS-1:0]        second_over [3];
  logic [BANKS-1:0]        last_over   [2];

  // matching state
  logic [BANKS-1:0]        bank_mask  [1:PORTS-1];
  logic [BANKS-1:0]        port_mask  [PORTS];
  logic [BANKS-1:0]        early_pick [2];
  logic [BANKS-1:0]        slot_grant [PORTS];
  logic [BANKS-1:0]        grant_q    [PORTS];
  logic [BANKS-1:0]        grant_age  [SELECT_AGE][PORTS];

  logic [BANKS-1:0]        eligible   [PORTS];
  logic [BANKS-1:0]        pick       [PORTS];
  logic [BANKS-1:0]        early_taken;
  logic [BANKS-1:0]        waiting_q;
  logic [BANKS-1:0]        port_grant [PORTS];
  logic                    reset_n;

  // unit reset register
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // lowest candidate at or above the mask, else lowest candidate
  function automatic logic [BANKS-1:0] round_robin(input logic [BANKS-1:0] candidates,
                                                   input logic [BANKS-1:0] mask);
    logic [BANKS-1:0] upper;
    logic [BANKS-1:0] pool;
    logic [BANKS-1:0] result;
    logic             seen;
    upper = candidates & mask;
    pool = (upper != '0) ? upper : candidates;
    seen = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      result[b] = pool[b] & ~seen;
      seen = seen | pool[b];
    end
    return result;
  endfunction

  // the candidates among the favoured banks, else all candidates
  function automatic logic [BANKS-1:0] favour(input logic [BANKS-1:0] candidates,
                                              input logic [BANKS-1:0] favoured);
    return ((candidates & favoured) != '0) ? (candidates & favoured) : candidates;
  endfunction

  // banks above a one-hot bank
  function automatic logic [BANKS-1:0] above(input logic [BANKS-1:0] onehot);
    logic [BANKS-1:0] result;
    result[0] = 1'b0;
    for (int b = 1; b < BANKS; b++) begin
      result[b] = result[b-1] | onehot[b-1];
    end
    return result;
  endfunction

  // pick one of four by a one-hot select
  function automatic logic [BANKS-1:0] choose(input logic [3:0]       onehot,
                                              input logic [BANKS-1:0] value0,
                                              input logic [BANKS-1:0] value1,
                                              input logic [BANKS-1:0] value2,
                                              input logic [BANKS-1:0] value3);
    return ({BANKS{onehot[0]}} & value0) | ({BANKS{onehot[1]}} & value1)
         | ({BANKS{onehot[2]}} & value2) | ({BANKS{onehot[3]}} & value3);
  endfunction

  // register the counts
  always_ff @(posedge clk_core) begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        request_q[p][b] <= request[(p*BANKS+b)*REQUEST_BITS +: REQUEST_BITS];
      end
    end
  end

  // sum the grants that the count cannot show
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        pending[p][b] = 3'(grant_q[p][b]);
        for (int a = 0; a < SUMMED_AGE; a++) begin
          pending[p][b] = pending[p][b] + 3'(grant_age[a][p][b]);
        end
      end
    end
  end

  // compare counts with one, two and three beats beyond them
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int k = 0; k < 3; k++) begin
          over[p][k][b] = 4'(request_q[p][b]) > 4'(pending[p][b]) + 4'(k);
        end
      end
    end
  end

  // rotate the port order every cycle
  assign next_port = {first_port[2:0], first_port[3]};

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      first_port <= 4'b0001;
    end else begin
      first_port <= next_port;
    end
  end

  // register flags in the next cycle's slot order
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < 3; k++) begin
      lead_over[k] <= choose(next_port, over[0][k], over[1][k], over[2][k], over[3][k]);
      second_over[k] <= choose(next_port, over[1][k], over[2][k], over[3][k], over[0][k]);
    end
    for (int k = 0; k < 2; k++) begin
      last_over[k] <= choose(next_port, over[2][k], over[3][k], over[0][k], over[1][k]);
    end
  end

  // Slot grants of the previous matching line up with this cycle's slots
  // by fixed wiring, because the order turns by one port a cycle.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      // slot 0, port m: previous matching in slot 2, early pick of m-1 in slot 1
      case ({slot_grant[2][b], early_pick[1][b]})
        2'b00:   eligible[0][b] = lead_over[0][b];
        2'b11:   eligible[0][b] = lead_over[2][b];
        default: eligible[0][b] = lead_over[1][b];
      endcase
      // slot 1, port m+1: its slot-2 match of m-1 is still open
      eligible[1][b] = slot_grant[3][b] ? second_over[2][b] : second_over[1][b];
      // slot 2 of m-1, port m+1
      eligible[2][b] = slot_grant[3][b] ? second_over[1][b] : second_over[0][b];
      // slot 3 of m-1, port m+2
      eligible[3][b] = slot_grant[0][b] ? last_over[1][b] : last_over[0][b];
    end
  end

  // Slots 1 to 3 favour the banks whose next sequence in reduce order is incomplete. With eight
  // lanes at N = 4 the lanes run at the arrival rate, so a cycle in which a bank's lanes wait for
  // that sequence is lost for good. Slot 0 keeps its port's own priority, which bounds every
  // pair's wait.
  always_ff @(posedge clk_core) begin
    waiting_q <= waiting;
  end

  // match slots 0 and 1 of this matching
  always_comb begin
    pick[0] = round_robin(eligible[0], port_mask[0]);
    pick[1] = round_robin(favour(eligible[1] & ~pick[0], waiting_q), bank_mask[1]);
  end

  // match slots 2 and 3 of the previous matching to the banks left over
  assign early_taken = early_pick[0] | early_pick[1];

  always_comb begin
    pick[2] = round_robin(favour(eligible[2] & ~early_taken, waiting_q), bank_mask[2]);
    pick[3] = round_robin(favour(eligible[3] & ~early_taken & ~pick[2], waiting_q), bank_mask[3]);
  end

  // return slots of the previous matching to port order
  always_comb begin
    port_grant[0] = choose(first_port, early_pick[1], early_pick[0], pick[3], pick[2]);
    port_grant[1] = choose(first_port, pick[2], early_pick[1], early_pick[0], pick[3]);
    port_grant[2] = choose(first_port, pick[3], pick[2], early_pick[1], early_pick[0]);
    port_grant[3] = choose(first_port, early_pick[0], pick[3], pick[2], early_pick[1]);
  end

  // register picks and grants
  always_ff @(posedge clk_core) begin
    if (!reset_n || !link_up) begin
      early_pick[0] <= '0;
      early_pick[1] <= '0;
      for (int s = 0; s < PORTS; s++) begin
        slot_grant[s] <= '0;
        grant_q[s] <= '0;
      end
    end else begin
      early_pick[0] <= pick[0];
      early_pick[1] <= pick[1];
      slot_grant[0] <= early_pick[0];
      slot_grant[1] <= early_pick[1];
      slot_grant[2] <= pick[2];
      slot_grant[3] <= pick[3];
      for (int p = 0; p < PORTS; p++) begin
        grant_q[p] <= port_grant[p];
      end
    end
  end

  // age grants
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      for (int a = 0; a < SELECT_AGE; a++) begin
        for (int p = 0; p < PORTS; p++) begin
          grant_age[a][p] <= '0;
        end
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        grant_age[0][p] <= grant_q[p];
        for (int a = 1; a < SELECT_AGE; a++) begin
          grant_age[a][p] <= grant_age[a-1][p];
        end
      end
    end
  end

  // Turn bank priority of slots 1 to 3 every cycle, each slot two banks apart, so that
  // first choices of the slots rarely meet.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      for (int s = 1; s < PORTS; s++) begin
        bank_mask[s] <= BANKS'('1) << (2 * s);
      end
    end else begin
      for (int s = 1; s < PORTS; s++) begin
        bank_mask[s] <= bank_mask[s][BANKS-2] ? (bank_mask[s] << 1) : '1;
      end
    end
  end

  // Give slot 0 the bank priority of its own port, moved one bank past each bank that the port
  // takes in slot 0. Slot 0 picks first, so a requesting pair is reached within eight turns of its
  // port. The priorities turn with the port order and take the grant from early_pick a cycle
  // later, to keep them off the path to the grant register.
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      for (int s = 0; s < PORTS; s++) begin
        port_mask[s] <= BANKS'('1) << (2 * s);
      end
    end else begin
      port_mask[0] <= port_mask[1];
      port_mask[1] <= port_mask[2];
      port_mask[2] <= (early_pick[0] != '0) ? above(early_pick[0]) : port_mask[3];
      port_mask[3] <= port_mask[0];
    end
  end

  // flatten outputs
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant[p*BANKS +: BANKS] = grant_q[p];
      select[p*BANKS +: BANKS] = grant_age[SELECT_AGE-1][p];
    end
  end

  // one credit per port and per bank in a cycle
  for (genvar p = 0; p < PORTS; p++) begin : g_port_check
    assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1) $onehot0(grant_q[p]))
      else $error("two credits for port %0d in one cycle", p);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_check
    assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1)
                     $onehot0({grant_q[3][b], grant_q[2][b], grant_q[1][b], grant_q[0][b]}))
      else $error("two credits for bank %0d in one cycle", b);
  end

endmodule
