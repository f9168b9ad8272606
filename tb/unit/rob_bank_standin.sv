// Behavioural bank for the engine smoke testbench
module rob_bank
  import rob_pkg::*;
  import rob_engine_smoke_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,
  input  logic [2:0]               bank_id,
  input  logic                     cfg_enable,
  input  logic [3:0]               cfg_group_size,
  input  logic [SEQUENCE_BITS-1:0] cfg_base_seq,
  input  logic [15:0]              cfg_timeout,
  input  logic [SEQUENCE_BITS-1:0] seen_seq,
  input  logic                     timer_tick,
  input  logic                     wr_valid,
  input  logic [BEAT_BITS-1:0]     wr_data,
  input  logic [DESC_BITS-1:0]     wr_desc,
  input  logic                     pull,
  output logic                     result_ready,
  output logic                     rd_valid,
  output logic [BEAT_BITS-1:0]     rd_data,
  input  logic                     hole_pull,
  output logic                     hole_valid,
  output logic [SEQUENCE_BITS-1:0] hole_seq,
  output logic [CONTRIBUTORS-1:0]  hole_missing,
  output logic                     drop,
  output logic                     next_incomplete,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [BANK_CHAINS-1:0]   scan_in,
  output logic [BANK_CHAINS-1:0]   scan_out
);
  timeunit 1ps;
  timeprecision 1ps;

  // Results are the XOR of the contributors' beats, enough to check
  // steering and order without the lanes.

  logic                     in_valid;
  logic [BEAT_BITS-1:0]     in_data;
  logic [DESC_BITS-1:0]     in_desc;
  logic                     write_valid;
  logic [BEAT_BITS-1:0]     write_data;
  logic [DESC_BITS-1:0]     write_desc;
  logic                     pull_q;
  logic                     hole_pull_q;
  logic                     enable_q;
  logic                     tick_q;
  logic [SEQUENCE_BITS-1:0] seen_q;

  logic                     open;
  logic [SEQUENCE_BITS-1:0] oldest;
  logic [3:0]               group_size;
  int                       pulled;

  logic [BEAT_BITS-1:0]     store [logic [DESC_BITS-1:0]];
  int                       timer [int];
  logic [SEQUENCE_BITS+CONTRIBUTORS-1:0] holes[$];

  assign scan_out = '0;

  // the allocator's preference is not modelled here
  assign next_incomplete = 1'b0;

  function automatic int beats_held(input logic [SEQUENCE_BITS-1:0] q, input int contributor);
    int count = 0;
    for (int k = 0; k < BEATS_PER_PACKET; k++) begin
      if (store.exists({8'(contributor), q, 4'(k)})) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic logic complete(input logic [SEQUENCE_BITS-1:0] q);
    for (int c = 0; c < group_size; c++) begin
      if (beats_held(q, c) != BEATS_PER_PACKET) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [BEAT_BITS-1:0] result(input logic [SEQUENCE_BITS-1:0] q, input int k);
    logic [BEAT_BITS-1:0] sum = '0;
    for (int c = 0; c < group_size; c++) begin
      sum = sum ^ store[{8'(c), q, 4'(k)}];
    end
    return sum;
  endfunction

  // register every input at the pin edge
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      write_valid <= 1'b0;
      pull_q <= 1'b0;
      hole_pull_q <= 1'b0;
      enable_q <= 1'b0;
      tick_q <= 1'b0;
    end else begin
      in_valid <= wr_valid;
      write_valid <= in_valid;
      pull_q <= pull;
      hole_pull_q <= hole_pull;
      enable_q <= cfg_enable;
      tick_q <= timer_tick;
    end
    in_data <= wr_data;
    in_desc <= wr_desc;
    write_data <= in_data;
    write_desc <= in_desc;
    seen_q <= seen_seq;
  end

  // log beats and pulls as they reach the pins
  always @(posedge clk_core) begin
    if (rst_n && wr_valid) begin
      write_log.push_back('{bank: int'(bank_id), time_ps: $time, desc: wr_desc, data: wr_data});
    end
    if (rst_n && pull) begin
      pull_log.push_back('{bank: int'(bank_id), time_ps: $time});
    end
  end

  // open the window, store beats, serve pulls and holes
  always @(posedge clk_core) begin
    drop <= 1'b0;
    hole_valid <= 1'b0;
    rd_valid <= 1'b0;
    if (!rst_n) begin
      open <= 1'b0;
      result_ready <= 1'b0;
      pulled = 0;
      store.delete();
      timer.delete();
      holes.delete();
    end else begin
      if (enable_q && !open) begin
        open <= 1'b1;
        oldest <= cfg_base_seq + SEQUENCE_BITS'((bank_id - cfg_base_seq[2:0]) & 3'h7);
        group_size <= cfg_group_size;
      end

      // write two edges after the input register
      if (open && write_valid) begin
        logic [SEQUENCE_BITS-1:0] q;
        q = write_desc[BEAT_INDEX_BITS +: SEQUENCE_BITS];
        if (((q - oldest) >= SEQUENCE_BITS'(WINDOW)) || (write_desc[DESC_BITS-1 -: 8] >= 8'(group_size))
            || store.exists(write_desc) || complete(q) || (q[2:0] != bank_id)) begin
          drop <= 1'b1;
        end else begin
          store[write_desc] = write_data;
        end
      end

      // count ticks for sequences that contributors have passed
      if (open && tick_q && cfg_timeout != 0) begin
        for (int r = 0; r < ROWS; r++) begin
          logic [SEQUENCE_BITS-1:0] q;
          q = oldest + SEQUENCE_BITS'(8 * r);
          if (((seen_q - q) < SEQUENCE_BITS'(1 << 27)) && !complete(q)) begin
            timer[int'(q)] = timer.exists(int'(q)) ? timer[int'(q)] + 1 : 1;
            if (timer[int'(q)] >= cfg_timeout) begin
              logic [CONTRIBUTORS-1:0] missing;
              missing = '0;
              for (int c = 0; c < group_size; c++) begin
                missing[c] = beats_held(q, c) != BEATS_PER_PACKET;
              end
              holes.push_back({q, missing});
              timer[int'(q)] = 0;
            end
          end
        end
      end

      // answer a hole pull two cycles later
      if (hole_pull_q && holes.size() != 0) begin
        {hole_seq, hole_missing} <= holes.pop_front();
        hole_valid <= 1'b1;
      end

      // serve pulls two cycles later
      if (open && pull_q) begin
        rd_valid <= 1'b1;
        rd_data <= result(oldest, pulled);
        return_log.push_back('{bank: int'(bank_id), time_ps: $time});
        pulled = pulled + 1;
        result_ready <= 1'b0;
        if (pulled == BEATS_PER_PACKET) begin
          for (int c = 0; c < CONTRIBUTORS; c++) begin
            for (int k = 0; k < BEATS_PER_PACKET; k++) begin
              store.delete({8'(c), oldest, 4'(k)});
            end
          end
          timer.delete(int'(oldest));
          oldest <= oldest + SEQUENCE_BITS'(ROWS);
          pulled = 0;
        end
      end else if (open && pulled == 0) begin
        result_ready <= complete(oldest);
      end
    end
  end

endmodule
