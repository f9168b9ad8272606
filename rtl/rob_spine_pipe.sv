// Spine pipelines between the centre, the banks and the east end
module rob_spine_pipe
  import rob_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // configuration from the register block
  input  logic                                   cfg_enable,
  input  logic [3:0]                             cfg_group_size,
  input  logic [SEQUENCE_BITS-1:0]               cfg_base_seq,
  input  logic [15:0]                            cfg_timeout,

  // centre copy for the sequence tracker, and the sequence it keeps
  output logic                                   centre_enable,
  output logic [SEQUENCE_BITS-1:0]               centre_base_seq,
  input  logic [SEQUENCE_BITS-1:0]               seen_seq,

  // configuration, status and reset of each bank column
  output logic [BANKS-1:0]                       bank_rst_n,
  output logic [BANKS/2-1:0]                     column_enable,
  output logic [BANKS/2-1:0][3:0]                column_group_size,
  output logic [BANKS/2-1:0][SEQUENCE_BITS-1:0]  column_base_seq,
  output logic [BANKS/2-1:0][15:0]               column_timeout,
  output logic [BANKS/2-1:0][SEQUENCE_BITS-1:0]  column_seen_seq,
  output logic [BANKS/2-1:0]                     column_tick,

  // result and hole pulls from the east end
  input  logic [BANKS-1:0]                       pull,
  input  logic [BANKS-1:0]                       hole_poll,
  output logic [BANKS-1:0]                       bank_pull,
  output logic [BANKS-1:0]                       bank_hole_pull,

  // bank outputs
  input  logic [BANKS-1:0]                       bank_result_ready,
  input  logic [BANKS-1:0]                       bank_rd_valid,
  input  logic [BANKS-1:0][BEAT_BITS-1:0]        bank_rd_data,
  input  logic [BANKS-1:0]                       bank_hole_valid,
  input  logic [BANKS-1:0][SEQUENCE_BITS-1:0]    bank_hole_seq,
  input  logic [BANKS-1:0][CONTRIBUTORS-1:0]     bank_hole_missing,
  input  logic [BANKS-1:0]                       bank_drop,

  // returns at the east end
  output logic [BANKS-1:0]                       ready_seen,
  output logic                                   return_valid,
  output logic [BEAT_BITS-1:0]                   return_data,
  output logic                                   hole_valid,
  output logic [SEQUENCE_BITS-1:0]               hole_seq,
  output logic [CONTRIBUTORS-1:0]                hole_missing,
  output logic [3:0]                             drop_count,

  // status from the west end, carried to the register block
  input  logic                                   link_up,
  input  logic [2:0]                             drop_ingress_count,
  output logic                                   status_link_up,
  output logic [SEQUENCE_BITS-1:0]               status_seen_seq,
  output logic [2:0]                             status_drop_ingress
);

  // Banks pair up by column, B(k) north over B(k+4) south. Every return
  // passes a column, a half and a final register, so every bank is the
  // same three cycles from the east end. Each of these places has its own
  // reset register, one stage behind the synchronizer like every unit.
  localparam int COLUMNS = BANKS / 2;
  localparam int HOLE_BITS = SEQUENCE_BITS + CONTRIBUTORS;

  // Each return register steers its 256 bits with four copies of its
  // select, because one register cannot drive them all within the cycle.
  localparam int RETURN_COPIES = 4;

  logic                                centre_reset_n;
  logic                                east_reset_n;

  logic [3:0]                          centre_group_size;
  logic [15:0]                         centre_timeout;
  logic [3:0]                          tick_count;
  logic                                centre_tick;
  logic                                centre_link_up;
  logic [2:0]                          centre_drop_ingress;

  logic [BANKS-1:0]                    pull_half;
  logic [BANKS-1:0]                    hole_poll_half;
  logic [BANKS-1:0]                    ready_column;
  logic [BANKS-1:0]                    ready_half;

  logic [COLUMNS-1:0]                  column_valid;
  logic [COLUMNS-1:0][BEAT_BITS-1:0]   column_data;
  logic [1:0][RETURN_COPIES-1:0]       odd_column_select;
  logic [1:0]                          half_valid;
  logic [1:0][BEAT_BITS-1:0]           half_data;
  logic [RETURN_COPIES-1:0]            east_half_select;

  logic [COLUMNS-1:0]                  hole_column_valid;
  logic [COLUMNS-1:0][HOLE_BITS-1:0]   hole_column_report;
  logic [1:0]                          hole_half_valid;
  logic [1:0][HOLE_BITS-1:0]           hole_half_report;

  logic [COLUMNS-1:0][1:0]             drop_column;
  logic [1:0][2:0]                     drop_half;

  // unit reset registers of the centre and the east end
  always_ff @(posedge clk_core) begin
    centre_reset_n <= rst_n;
    east_reset_n <= rst_n;
  end

  // take the configuration to the centre
  always_ff @(posedge clk_core) begin
    if (!centre_reset_n) begin
      centre_enable <= 1'b0;
    end else begin
      centre_enable <= cfg_enable;
    end
    centre_group_size <= cfg_group_size;
    centre_base_seq <= cfg_base_seq;
    centre_timeout <= cfg_timeout;
  end

  // divide the timer tick
  always_ff @(posedge clk_core) begin
    if (!centre_reset_n) begin
      tick_count <= '0;
      centre_tick <= 1'b0;
    end else begin
      tick_count <= tick_count + 4'd1;
      centre_tick <= tick_count == 4'(TICK_CYCLES - 1);
    end
  end

  // bank columns
  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    logic                     reset_n;
    logic [1:0]               bank_reset_n;
    logic                     enable_q;
    logic                     tick_q;
    logic [3:0]               group_size_q;
    logic [SEQUENCE_BITS-1:0] base_seq_q;
    logic [15:0]              timeout_q;
    logic [SEQUENCE_BITS-1:0] seen_seq_q;
    logic [1:0]               pull_q;
    logic [1:0]               hole_pull_q;
    logic [1:0]               ready_q;
    logic [1:0]               drop_q;
    logic [1:0]               pulled_q;
    logic                     return_load;
    logic [RETURN_COPIES-1:0] return_south;

    // unit reset register, then one register for each bank
    always_ff @(posedge clk_core) begin
      reset_n <= rst_n;
      bank_reset_n <= {2{reset_n}};
    end

    // Send the enable only once the banks are out of reset, so that each
    // bank sees it rise.
    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        enable_q <= 1'b0;
        tick_q <= 1'b0;
      end else begin
        enable_q <= centre_enable & bank_reset_n[0];
        tick_q <= centre_tick;
      end
      group_size_q <= centre_group_size;
      base_seq_q <= centre_base_seq;
      timeout_q <= centre_timeout;
      seen_seq_q <= seen_seq;
    end

    // carry pulls out to the banks, and ready flags back
    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        pull_q <= '0;
        hole_pull_q <= '0;
        ready_q <= '0;
        drop_q <= '0;
      end else begin
        pull_q <= {pull_half[k+COLUMNS], pull_half[k]};
        hole_pull_q <= {hole_poll_half[k+COLUMNS], hole_poll_half[k]};
        ready_q <= {bank_result_ready[k+COLUMNS], bank_result_ready[k]};
        drop_q <= 2'(bank_drop[k]) + 2'(bank_drop[k+COLUMNS]);
      end
    end

    assign bank_rst_n[k] = bank_reset_n[0];
    assign bank_rst_n[k+COLUMNS] = bank_reset_n[1];
    assign column_enable[k] = enable_q;
    assign column_tick[k] = tick_q;
    assign column_group_size[k] = group_size_q;
    assign column_base_seq[k] = base_seq_q;
    assign column_timeout[k] = timeout_q;
    assign column_seen_seq[k] = seen_seq_q;
    assign bank_pull[k] = pull_q[0];
    assign bank_pull[k+COLUMNS] = pull_q[1];
    assign bank_hole_pull[k] = hole_pull_q[0];
    assign bank_hole_pull[k+COLUMNS] = hole_pull_q[1];
    assign ready_column[k] = ready_q[0];
    assign ready_column[k+COLUMNS] = ready_q[1];
    assign drop_column[k] = drop_q;

    // A bank returns two cycles after its pull, so the pulls steer the
    // return register rather than the valid pins of the distant banks.
    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        pulled_q <= '0;
        return_load <= 1'b0;
        return_south <= '0;
      end else begin
        pulled_q <= pull_q;
        return_load <= |pulled_q;
        return_south <= {RETURN_COPIES{pulled_q[1]}};
      end
    end

    // copy the valid of an odd column for the half register's select
    if (k % 2 == 1) begin : g_select
      logic [RETURN_COPIES-1:0] valid_copy;

      always_ff @(posedge clk_core) begin
        if (!reset_n) begin
          valid_copy <= '0;
        end else begin
          valid_copy <= {RETURN_COPIES{bank_rd_valid[k] | bank_rd_valid[k+COLUMNS]}};
        end
      end

      assign odd_column_select[k/2] = valid_copy;
    end

    // merge results and hole reports of the column
    rob_spine_merge #(
      .WIDTH  (BEAT_BITS),
      .COPIES (RETURN_COPIES)
    ) u_return_column (
      .clk_core  (clk_core),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .in_valid  ({bank_rd_valid[k+COLUMNS], bank_rd_valid[k]}),
      .load      (return_load),
      .in_select (return_south),
      .in_data   ({bank_rd_data[k+COLUMNS], bank_rd_data[k]}),
      .out_valid (column_valid[k]),
      .out_data  (column_data[k])
    );

    rob_spine_merge #(.WIDTH(HOLE_BITS)) u_hole_column (
      .clk_core  (clk_core),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .in_valid  ({bank_hole_valid[k+COLUMNS], bank_hole_valid[k]}),
      .load      (bank_hole_valid[k] | bank_hole_valid[k+COLUMNS]),
      .in_select (bank_hole_valid[k+COLUMNS]),
      .in_data   ({{bank_hole_seq[k+COLUMNS], bank_hole_missing[k+COLUMNS]},
                   {bank_hole_seq[k], bank_hole_missing[k]}}),
      .out_valid (hole_column_valid[k]),
      .out_data  (hole_column_report[k])
    );
  end

  // halves of the spine, two columns each
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       reset_n;
    logic [2:0] drop_q;
    logic [1:0] north_pull_q;
    logic [1:0] south_pull_q;
    logic [1:0] north_hole_poll_q;
    logic [1:0] south_hole_poll_q;
    logic [1:0] north_ready_q;
    logic [1:0] south_ready_q;

    // unit reset register
    always_ff @(posedge clk_core) begin
      reset_n <= rst_n;
    end

    // carry pulls and ready flags of both rows
    always_ff @(posedge clk_core) begin
      if (!reset_n) begin
        drop_q <= '0;
        north_pull_q <= '0;
        south_pull_q <= '0;
        north_hole_poll_q <= '0;
        south_hole_poll_q <= '0;
        north_ready_q <= '0;
        south_ready_q <= '0;
      end else begin
        drop_q <= 3'(drop_column[2*h]) + 3'(drop_column[2*h+1]);
        north_pull_q <= pull[2*h +: 2];
        south_pull_q <= pull[2*h+COLUMNS +: 2];
        north_hole_poll_q <= hole_poll[2*h +: 2];
        south_hole_poll_q <= hole_poll[2*h+COLUMNS +: 2];
        north_ready_q <= ready_column[2*h +: 2];
        south_ready_q <= ready_column[2*h+COLUMNS +: 2];
      end
    end

    // copy the valid of the east half for the final register's select
    if (h == 1) begin : g_select
      logic [RETURN_COPIES-1:0] valid_copy;

      always_ff @(posedge clk_core) begin
        if (!reset_n) begin
          valid_copy <= '0;
        end else begin
          valid_copy <= {RETURN_COPIES{|column_valid[2*h +: 2]}};
        end
      end

      assign east_half_select = valid_copy;
    end

    assign drop_half[h] = drop_q;
    assign pull_half[2*h +: 2] = north_pull_q;
    assign pull_half[2*h+COLUMNS +: 2] = south_pull_q;
    assign hole_poll_half[2*h +: 2] = north_hole_poll_q;
    assign hole_poll_half[2*h+COLUMNS +: 2] = south_hole_poll_q;
    assign ready_half[2*h +: 2] = north_ready_q;
    assign ready_half[2*h+COLUMNS +: 2] = south_ready_q;

    // merge results and hole reports of the half
    rob_spine_merge #(
      .WIDTH  (BEAT_BITS),
      .COPIES (RETURN_COPIES)
    ) u_return_half (
      .clk_core  (clk_core),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .in_valid  (column_valid[2*h +: 2]),
      .load      (|column_valid[2*h +: 2]),
      .in_select (odd_column_select[h]),
      .in_data   (column_data[2*h +: 2]),
      .out_valid (half_valid[h]),
      .out_data  (half_data[h])
    );

    rob_spine_merge #(.WIDTH(HOLE_BITS)) u_hole_half (
      .clk_core  (clk_core),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .in_valid  (hole_column_valid[2*h +: 2]),
      .load      (|hole_column_valid[2*h +: 2]),
      .in_select (hole_column_valid[2*h+1]),
      .in_data   (hole_column_report[2*h +: 2]),
      .out_valid (hole_half_valid[h]),
      .out_data  (hole_half_report[h])
    );
  end

  // merge halves at the east end
  rob_spine_merge #(
    .WIDTH  (BEAT_BITS),
    .COPIES (RETURN_COPIES)
  ) u_return_final (
    .clk_core  (clk_core),
    .rst_n     (east_reset_n),
    .scan_en   (scan_en),
    .in_valid  (half_valid),
    .load      (|half_valid),
    .in_select (east_half_select),
    .in_data   (half_data),
    .out_valid (return_valid),
    .out_data  (return_data)
  );

  rob_spine_merge #(.WIDTH(HOLE_BITS)) u_hole_final (
    .clk_core  (clk_core),
    .rst_n     (east_reset_n),
    .scan_en   (scan_en),
    .in_valid  (hole_half_valid),
    .load      (|hole_half_valid),
    .in_select (hole_half_valid[1]),
    .in_data   (hole_half_report),
    .out_valid (hole_valid),
    .out_data  ({hole_seq, hole_missing})
  );

  always_ff @(posedge clk_core) begin
    if (!east_reset_n) begin
      drop_count <= '0;
      ready_seen <= '0;
    end else begin
      drop_count <= 4'(drop_half[0]) + 4'(drop_half[1]);
      ready_seen <= ready_half;
    end
  end

  // Carry the west end's status to the register block through the centre,
  // because the block sits in the north-east corner.
  always_ff @(posedge clk_core) begin
    if (!centre_reset_n) begin
      centre_link_up <= 1'b0;
      centre_drop_ingress <= '0;
    end else begin
      centre_link_up <= link_up;
      centre_drop_ingress <= drop_ingress_count;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!east_reset_n) begin
      status_link_up <= 1'b0;
      status_drop_ingress <= '0;
    end else begin
      status_link_up <= centre_link_up;
      status_drop_ingress <= centre_drop_ingress;
    end
    status_seen_seq <= seen_seq;
  end

endmodule
