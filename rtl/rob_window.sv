// Bank window, timers and hole reports
module rob_window
  import rob_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // configuration pins
  input  logic [2:0]                    bank_id,
  input  logic                          cfg_enable,
  input  logic [3:0]                    cfg_group_size,
  input  logic [SEQUENCE_BITS-1:0]      cfg_base_seq,
  input  logic [15:0]                   cfg_timeout,
  input  logic [SEQUENCE_BITS-1:0]      seen_seq,
  input  logic                          timer_tick,

  // hole report pins
  input  logic                          hole_pull,
  output logic                          hole_valid,
  output logic [SEQUENCE_BITS-1:0]      hole_seq,
  output logic [CONTRIBUTORS-1:0]       hole_missing,

  // window state
  output logic                          open,
  output logic [2:0]                    bank,
  output logic [3:0]                    group_size,
  output logic [CONTRIBUTORS-1:0]       contributor_ok,
  output logic [ROWS-1:0]               row_wrapped,
  output logic [SEQUENCE_BITS-7:0]      base_upper,
  output logic [SEQUENCE_BITS-7:0]      next_upper,
  input  logic [WINDOW-1:0]             slot_full,

  // row free after the last pull, with the mask clear on the same edge
  input  logic                          free,
  output logic                          clear_valid,
  output logic [2:0]                    clear_row,

  // reduce order
  output logic                          next_valid,
  output logic [2:0]                    next_row,
  input  logic                          take,

  // the next row in reduce order is in the window and still incomplete (registered)
  output logic                          next_incomplete
);

  localparam int UPPER_BITS = SEQUENCE_BITS - 6;

  // Input register
  logic                       enable_in;
  logic [3:0]                 group_size_in;
  logic [SEQUENCE_BITS-1:0]   base_in;
  logic [15:0]                timeout_in;
  logic [SEQUENCE_BITS-1:0]   seen_in;
  logic                       tick_in;
  logic                       hole_pull_in;

  always_ff @(posedge clk_core) begin
    bank <= bank_id;
    enable_in <= cfg_enable;
    group_size_in <= cfg_group_size;
    base_in <= cfg_base_seq;
    timeout_in <= cfg_timeout;
    seen_in <= seen_seq;
    tick_in <= timer_tick;
    hole_pull_in <= hole_pull;
  end

  // Open the window
  // The base is the first sequence at or after the configured one that
  // belongs to this bank. It is taken once, and the rows follow a cycle later.
  logic                       armed;
  logic                       base_carry;
  logic [SEQUENCE_BITS-4:0]   base_start;

  assign base_carry = bank < base_in[2:0];
  assign base_start = base_in[SEQUENCE_BITS-1:3] + base_carry;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      armed <= 1'b0;
      open <= 1'b0;
      group_size <= 4'd4;
      contributor_ok <= '0;
    end else begin
      if (enable_in && !armed) begin
        armed <= 1'b1;
        group_size <= group_size_in;
        for (int contributor = 0; contributor < CONTRIBUTORS; contributor++) begin
          contributor_ok[contributor] <= contributor < group_size_in;
        end
      end
      if (armed) begin
        open <= 1'b1;
      end
    end
  end

  // Advance the base row on every free
  // Rows below the base row already hold the next turn of the window. That
  // flag is kept per row, so the window check needs no compare.
  logic [2:0] base_row;
  logic [2:0] base_row_next;

  always_comb begin
    base_row_next = base_row;
    if (enable_in && !armed) begin
      base_row_next = base_start[2:0];
    end else if (open && free) begin
      base_row_next = base_row + 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      base_row <= '0;
      row_wrapped <= '0;
      base_upper <= '0;
      next_upper <= '0;
    end else begin
      base_row <= base_row_next;
      for (int row = 0; row < ROWS; row++) begin
        row_wrapped[row] <= row < base_row_next;
      end
      if (enable_in && !armed) begin
        base_upper <= base_start[SEQUENCE_BITS-4:3];
      end else if (armed && !open) begin
        next_upper <= base_upper + 1'b1;
      end else if (free && base_row == 3'd7) begin
        base_upper <= next_upper;
        next_upper <= next_upper + 1'b1;
      end
    end
  end

  assign clear_valid = free;
  assign clear_row = base_row;

  // Hold the row state for one cycle after a free
  // Slot completion and the seen distance lag the masks and the base by a
  // register, so the freed row must not start a timer or a reduction then.
  logic settle;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      settle <= 1'b0;
    end else begin
      settle <= free;
    end
  end

  // Derive row completion and missing contributors
  logic [ROWS-1:0]                     row_complete;
  logic [ROWS-1:0][CONTRIBUTORS-1:0]   row_missing;

  always_comb begin
    for (int row = 0; row < ROWS; row++) begin
      for (int contributor = 0; contributor < CONTRIBUTORS; contributor++) begin
        row_missing[row][contributor] = contributor_ok[contributor] && !slot_full[contributor * ROWS + row];
      end
      row_complete[row] = row_missing[row] == '0;
    end
  end

  // Offer the next row in sequence order
  logic [2:0] reduce_row;
  logic [3:0] reduce_count;

  assign next_row = reduce_row;
  assign next_valid = open && !settle && reduce_count != 4'd8 && row_complete[reduce_row];

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      reduce_row <= '0;
      reduce_count <= '0;
    end else begin
      if (enable_in && !armed) begin
        reduce_row <= base_start[2:0];
      end else if (take) begin
        reduce_row <= reduce_row + 1'b1;
      end
      reduce_count <= reduce_count + take - free;
    end
  end

  // The lanes take this row next, so its missing beats are the ones that the engine's allocator
  // favours.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      next_incomplete <= 1'b0;
    end else begin
      next_incomplete <= open && reduce_count != 4'd8 && !row_complete[reduce_row];
    end
  end

  // Measure how far ingress has reached past the base
  logic [SEQUENCE_BITS-1:0] seen_distance;
  logic                     seen_behind;
  logic                     seen_far;
  logic [2:0]               seen_rows;

  assign seen_distance = seen_in - {base_upper, base_row, bank};

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      seen_behind <= 1'b1;
      seen_far <= 1'b1;
      seen_rows <= '0;
    end else begin
      seen_behind <= seen_distance[SEQUENCE_BITS-1];
      seen_far <= seen_distance[SEQUENCE_BITS-2:6] != '0;
      seen_rows <= seen_distance[5:3];
    end
  end

  // Run one timer per row
  logic [ROWS-1:0]          reached;
  logic [ROWS-1:0]          row_freed;
  logic [ROWS-1:0]          timer_running;
  logic [15:0]              timer_count [ROWS];
  logic [ROWS-1:0]          timer_due;
  logic [ROWS-1:0]          expire;
  logic [ROWS-1:0]          timer_enable;
  logic [ROWS-1:0]          timer_clock;
  logic [ROWS-1:0]          report_valid;
  logic [ROWS-1:0]          report_clear;

  // Register the start and the free of each row's timer
  // A timer clears a cycle after its row is freed. It cannot expire in
  // between, because the row is still complete then.
  always_ff @(posedge clk_core) begin
    for (int row = 0; row < ROWS; row++) begin
      if (!rst_n) begin
        reached[row] <= 1'b0;
        row_freed[row] <= 1'b0;
      end else begin
        // A row is at or below SEEN_SEQ while the distance less its offset stays under 2^27, so a
        // distance just past 2^27 still reaches the rows ahead of the distance's own row.
        reached[row] <= open && !settle && (seen_behind ^ (seen_far || 3'(row - base_row) <= seen_rows));
        row_freed[row] <= free && base_row == 3'(row);
      end
    end
  end

  for (genvar row = 0; row < ROWS; row++) begin : g_timer
    assign timer_due[row] = tick_in && timer_running[row] && !row_complete[row] && timeout_in != '0;
    assign expire[row] = timer_due[row] && timer_count[row] >= timeout_in && !report_valid[row] && !row_freed[row];
    assign timer_enable[row] = !rst_n || tick_in || row_freed[row] || (reached[row] && !timer_running[row]);

    rob_clock_gate u_timer_gate (
      .clk         (clk_core),
      .enable      (timer_enable[row]),
      .test_enable (scan_en),
      .gated_clk   (timer_clock[row])
    );

    // Count whole ticks, and hold while the previous report still waits
    // The tick that follows the start is only part of one, so a timer expires
    // on its count of TIMEOUT and restarts at 1 on the expiring tick.
    logic        running;
    logic [15:0] count;

    always_ff @(posedge timer_clock[row]) begin
      if (!rst_n || row_freed[row]) begin
        running <= 1'b0;
        count <= '0;
      end else begin
        if (reached[row]) begin
          running <= 1'b1;
        end
        if (expire[row]) begin
          count <= 16'd1;
        end else if (timer_due[row] && count < timeout_in) begin
          count <= count + 1'b1;
        end
      end
    end

    assign timer_running[row] = running;
    assign timer_count[row] = count;
  end

  // Take a report snapshot on expiry
  // The snapshot keeps the sequence, so a report outlives the row's free.
  logic [UPPER_BITS-1:0]   report_upper [ROWS];
  logic [CONTRIBUTORS-1:0] report_missing [ROWS];
  logic [ROWS-1:0]         report_clock;

  for (genvar row = 0; row < ROWS; row++) begin : g_report
    rob_clock_gate u_report_gate (
      .clk         (clk_core),
      .enable      (expire[row]),
      .test_enable (scan_en),
      .gated_clk   (report_clock[row])
    );

    logic [UPPER_BITS-1:0]   upper;
    logic [CONTRIBUTORS-1:0] missing;

    always_ff @(posedge report_clock[row]) begin
      upper <= row_wrapped[row] ? next_upper : base_upper;
      missing <= row_missing[row];
    end

    assign report_upper[row] = upper;
    assign report_missing[row] = missing;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        report_valid[row] <= 1'b0;
      end else if (expire[row]) begin
        report_valid[row] <= 1'b1;
      end else if (report_clear[row]) begin
        report_valid[row] <= 1'b0;
      end
    end
  end

  // Pick the oldest waiting report a cycle ahead
  // The pick leaves out the report that a pull takes now, and a report that
  // has just expired joins the pick a cycle later.
  logic [ROWS-1:0] report_left;
  logic            report_any;
  logic [2:0]      report_row;
  logic            pick_any;
  logic [2:0]      pick_row;

  assign report_left = report_valid & ~report_clear;

  always_comb begin
    pick_any = 1'b0;
    pick_row = base_row;
    for (int step = 0; step < ROWS; step++) begin
      if (!pick_any && report_left[3'(base_row + step)]) begin
        pick_any = 1'b1;
        pick_row = 3'(base_row + step);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      report_any <= 1'b0;
      report_row <= '0;
    end else begin
      report_any <= pick_any;
      report_row <= pick_row;
    end
  end

  always_comb begin
    report_clear = '0;
    report_clear[report_row] = hole_pull_in && report_any;
  end

  // Register the hole report outputs
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      hole_valid <= 1'b0;
    end else begin
      hole_valid <= hole_pull_in && report_any;
    end
  end

  always_ff @(posedge clk_core) begin
    if (hole_pull_in) begin
      hole_seq <= {report_upper[report_row], report_row, bank};
      hole_missing <= report_missing[report_row];
    end
  end

endmodule
