// Ingress sender with per-bank queues
module rob_tb_sender
  import rob_pkg::*;
  import rob_tb_common::*;
  import rob_tb_reference::CREDIT_WAIT_LIMIT;
(
  input  logic                                clk_core,
  input  logic [PORTS*BANKS-1:0]              ing_credit,
  input  logic                                ing_link_up,
  output logic [PORTS-1:0]                    ing_valid,
  output logic [PORTS*BEAT_BITS-1:0]          ing_data,
  output logic [PORTS*DESC_BITS-1:0]          ing_desc,
  output logic [PORTS*BANKS*REQUEST_BITS-1:0] ing_req
);

  localparam int REQUEST_MAX = (1 << REQUEST_BITS) - 1;

  // queued beats and the beat that each port's last credit took
  beat_t queue [PORTS][BANKS][$];
  beat_t captured [PORTS];
  bit    captured_valid [PORTS];
  bit    captured_injected [PORTS];

  // injections of beats that must be dropped
  int    uncredited_pending [PORTS];
  int    wrong_bank_pending [PORTS];

  // Discard credits while the link is down; cleared to present beats into a reset
  bit    follow_link;

  // judge credits only once a reset has acted on them
  bit    armed;

  // statistics
  bit     measuring;
  longint measured_cycles;
  longint measured_beats;
  longint credited_beats;
  longint unused_credits;
  longint uncredited_sent;
  longint wrong_bank_sent;
  longint cycle;

  // fairness probe: credit waits while every request count is saturated
  bit     probe_on;
  bit     probe_saturated;
  longint probe_cycles;
  longint probe_wait_max;
  longint probe_wait [PORTS][BANKS];
  int     probe_starved;
  bit     probe_credited [PORTS][BANKS];

  // credit wait check: cycle in which each pair's count last rose above zero, or -1
  bit     wait_check_on;
  longint wait_start [PORTS][BANKS];
  bit     wait_reported [PORTS][BANKS];
  longint wait_max;
  int     wait_violations;
  longint wait_credits;

  initial begin
    ing_valid = '0;
    ing_data = '0;
    ing_desc = '0;
    ing_req = '0;
    follow_link = 1'b1;
    armed = 1'b0;
    measuring = 1'b0;
    measured_cycles = 0;
    measured_beats = 0;
    credited_beats = 0;
    unused_credits = 0;
    uncredited_sent = 0;
    wrong_bank_sent = 0;
    cycle = 0;
    probe_on = 1'b0;
    probe_saturated = 1'b0;
    probe_cycles = 0;
    probe_wait_max = 0;
    wait_check_on = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      captured_valid[p] = 1'b0;
      captured_injected[p] = 1'b0;
      uncredited_pending[p] = 0;
      wrong_bank_pending[p] = 0;
    end
  end

  // Queue access for the test sequences
  function automatic void push_beat(input int port, input beat_t item);
    queue[port][desc_sequence(item.desc) % BANKS].push_back(item);
  endfunction

  function automatic void push_packet(input int port, input int unsigned sequence_number, input int contributor,
                                      input int unsigned salt, input int mode, input int unsigned order_seed);
    beat_t item;
    int    order [BEATS_PER_PACKET];
    int    swap_index;
    int    held;
    for (int k = 0; k < BEATS_PER_PACKET; k++) begin
      order[k] = k;
    end

    // shuffle the beats when a seed is given
    if (order_seed != 0) begin
      for (int k = BEATS_PER_PACKET - 1; k > 0; k--) begin
        swap_index = mix(order_seed, k, 1, 2, 3) % (k + 1);
        held = order[k];
        order[k] = order[swap_index];
        order[swap_index] = held;
      end
    end

    for (int k = 0; k < BEATS_PER_PACKET; k++) begin
      item.salt = salt;
      item.mode = mode[1:0];
      item.corrupt = 1'b0;
      item.desc = make_desc(sequence_number, contributor, order[k]);
      push_beat(port, item);
    end
  endfunction

  function automatic int pending_beats();
    int total = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        total += queue[p][b].size();
      end
      total += captured_valid[p];
    end
    return total;
  endfunction

  function automatic int port_pending(input int port);
    int total = 0;
    for (int b = 0; b < BANKS; b++) begin
      total += queue[port][b].size();
    end
    return total;
  endfunction

  function automatic void flush();
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        queue[p][b].delete();
      end
      captured_valid[p] = 1'b0;
      uncredited_pending[p] = 0;
      wrong_bank_pending[p] = 0;
    end
  endfunction

  function automatic void inject_uncredited(input int port);
    uncredited_pending[port]++;
  endfunction

  function automatic void inject_wrong_bank(input int port);
    wrong_bank_pending[port]++;
  endfunction

  function automatic void start_measure();
    measuring = 1'b1;
    measured_cycles = 0;
    measured_beats = 0;
  endfunction

  function automatic void stop_measure();
    measuring = 1'b0;
  endfunction

  function automatic void start_probe();
    probe_on = 1'b1;
    probe_saturated = 1'b0;
    probe_cycles = 0;
    probe_wait_max = 0;
    probe_starved = 0;
  endfunction

  function automatic void stop_probe();
    probe_on = 1'b0;
  endfunction

  // Follow the longest wait for a credit while every port reports 7 beats for every bank
  function automatic void follow_probe();
    bit saturated;
    bit credited;
    saturated = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (ing_req[(p*BANKS + b)*REQUEST_BITS +: REQUEST_BITS] != REQUEST_BITS'(REQUEST_MAX)) begin
          saturated = 1'b0;
        end
      end
    end
    if (saturated && !probe_saturated) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          probe_wait[p][b] = 0;
          probe_credited[p][b] = 1'b0;
        end
      end
    end

    // a pair still waiting when the window closes has waited at least that long
    if (saturated || probe_saturated) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          credited = (ing_credit[p*BANKS + b] === 1'b1);
          if (saturated) begin
            probe_wait[p][b]++;
            probe_credited[p][b] |= credited;
          end
          if (!saturated && !probe_credited[p][b]) begin
            probe_starved++;
          end
          if ((saturated && credited) || !saturated) begin
            if (probe_wait[p][b] > probe_wait_max) begin
              probe_wait_max = probe_wait[p][b];
            end
            probe_wait[p][b] = 0;
          end
        end
      end
    end
    if (saturated) begin
      probe_cycles++;
    end
    probe_saturated = saturated;
  endfunction

  function automatic void start_wait_check();
    wait_check_on = 1'b1;
    wait_max = 0;
    wait_violations = 0;
    wait_credits = 0;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        wait_start[p][b] = -1;
        wait_reported[p][b] = 1'b0;
      end
    end
  endfunction

  function automatic void stop_wait_check();
    wait_check_on = 1'b0;
  endfunction

  // Check every pair's wait for a credit against the bound, at the pins
  // A count in cycle t already excludes every credit before t, so a nonzero count is owed a credit.
  function automatic void follow_waits(input bit link);
    bit     credited;
    bit     requesting;
    longint waited;
    for (int p = 0; p < PORTS; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        credited = (ing_credit[p*BANKS + b] === 1'b1);
        requesting = (ing_req[(p*BANKS + b)*REQUEST_BITS +: REQUEST_BITS] != '0);

        // forget waits across a link drop
        if (!link) begin
          wait_start[p][b] = -1;
          continue;
        end
        if (requesting && wait_start[p][b] < 0) begin
          wait_start[p][b] = cycle;
          wait_reported[p][b] = 1'b0;
        end
        if (wait_start[p][b] < 0) begin
          continue;
        end

        // close the wait at a credit, or when the count falls to zero without one
        waited = cycle - wait_start[p][b];
        if (credited || waited > CREDIT_WAIT_LIMIT) begin
          if (waited > wait_max) begin
            wait_max = waited;
          end
        end
        if (waited > CREDIT_WAIT_LIMIT && !wait_reported[p][b]) begin
          wait_violations++;
          wait_reported[p][b] = 1'b1;
          $error("cycle %0d: port %0d bank %0d has waited %0d cycles for a credit, bound %0d", cycle, p, b, waited,
                 CREDIT_WAIT_LIMIT);
          bench_error("sender", $sformatf("cycle %0d: credit wait of port %0d bank %0d over %0d cycles", cycle, p, b,
                                          CREDIT_WAIT_LIMIT));
        end
        if (credited) begin
          wait_credits++;
          wait_start[p][b] = -1;
        end else if (!requesting) begin
          wait_start[p][b] = -1;
        end
      end
    end
  endfunction

  // Head of any non-empty queue of a port, for beats that must be dropped
  function automatic bit pick_victim(input int port, input int avoid_bank, output beat_t item);
    for (int i = 1; i <= BANKS; i++) begin
      int b;
      b = (avoid_bank + i) % BANKS;
      if (b != avoid_bank && queue[port][b].size() > 0) begin
        item = queue[port][b][0];
        item.corrupt = 1'b1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk_core) begin
    logic [PORTS-1:0]                    valid_next;
    logic [PORTS*BEAT_BITS-1:0]          data_next;
    logic [PORTS*DESC_BITS-1:0]          desc_next;
    logic [PORTS*BANKS*REQUEST_BITS-1:0] request_next;
    bit                                  link;
    beat_t                               item;
    int                                  count;

    link = (ing_link_up === 1'b1);
    cycle++;
    if (probe_on) begin
      follow_probe();
    end
    if (wait_check_on) begin
      follow_waits(link);
    end
    valid_next = '0;
    data_next = '0;
    desc_next = '0;
    request_next = '0;

    // return beats of discarded credits to their queues
    if (!link && follow_link) begin
      for (int p = 0; p < PORTS; p++) begin
        if (captured_valid[p] && !captured_injected[p]) begin
          queue[p][desc_sequence(captured[p].desc) % BANKS].push_front(captured[p]);
        end
        captured_valid[p] = 1'b0;
      end
    end

    // present beats whose credits were captured at the last edge
    for (int p = 0; p < PORTS; p++) begin
      if (captured_valid[p]) begin
        valid_next[p] = 1'b1;
        data_next[p*BEAT_BITS +: BEAT_BITS] = queued_beat_data(captured[p]);
        desc_next[p*DESC_BITS +: DESC_BITS] = captured[p].desc;
        if (captured_injected[p]) begin
          wrong_bank_sent++;
        end else begin
          credited_beats++;
          if (measuring) begin
            measured_beats++;
          end
        end
      end else if (uncredited_pending[p] > 0 && (link || !follow_link)) begin
        if (pick_victim(p, -1, item)) begin
          valid_next[p] = 1'b1;
          data_next[p*BEAT_BITS +: BEAT_BITS] = queued_beat_data(item);
          desc_next[p*DESC_BITS +: DESC_BITS] = item.desc;
          uncredited_pending[p]--;
          uncredited_sent++;
        end
      end
    end
    if (measuring) begin
      measured_cycles++;
    end

    // capture the credits of the cycle that just ended
    for (int p = 0; p < PORTS; p++) begin
      captured_valid[p] = 1'b0;
      captured_injected[p] = 1'b0;
      if (link || !follow_link) begin
        for (int b = 0; b < BANKS; b++) begin
          if (ing_credit[p*BANKS + b] === 1'b1 && !captured_valid[p]) begin

            // every credit must answer a beat that the port reported and still holds
            if (armed && queue[p][b].size() == 0) begin
              bench_error("sender", $sformatf("cycle %0d: credit for port %0d bank %0d, which holds no beat for it", cycle,
                                              p, b));
            end
            if (wrong_bank_pending[p] > 0 && pick_victim(p, b, item)) begin
              captured[p] = item;
              captured_valid[p] = 1'b1;
              captured_injected[p] = 1'b1;
              wrong_bank_pending[p]--;
            end else if (queue[p][b].size() > 0) begin
              captured[p] = queue[p][b].pop_front();
              captured_valid[p] = 1'b1;
            end else begin
              unused_credits++;
            end
          end
        end
      end
    end

    // report held beats beyond the credits received
    if (link) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          count = queue[p][b].size();
          if (count > REQUEST_MAX) begin
            count = REQUEST_MAX;
          end
          request_next[(p*BANKS + b)*REQUEST_BITS +: REQUEST_BITS] = count[REQUEST_BITS-1:0];
        end
      end
    end

    ing_valid <= valid_next;
    ing_data <= data_next;
    ing_desc <= desc_next;
    ing_req <= request_next;
  end

endmodule
