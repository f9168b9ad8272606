// Spine pipelines between the centre, the banks and the east end
module rob_spine_pipe
  import rob_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_n,
  input  logic                                   scan_en,

  // configuration and status to broadcast
  input  logic                                   cfg_enable,
  input  logic [3:0]                             cfg_group_size,
  input  logic [SEQUENCE_BITS-1:0]               cfg_base_seq,
  input  logic [15:0]                            cfg_timeout,
  input  logic [SEQUENCE_BITS-1:0]               seen_seq,

  // broadcast to the banks
  output logic [BANKS-1:0]                       bank_rst_n,
  output logic                                   bank_enable,
  output logic [3:0]                             bank_group_size,
  output logic [SEQUENCE_BITS-1:0]               bank_base_seq,
  output logic [15:0]                            bank_timeout,
  output logic [SEQUENCE_BITS-1:0]               bank_seen_seq,
  output logic                                   bank_tick,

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
  output logic [3:0]                             drop_count
);

  // Banks pair up by column, B(k) north over B(k+4) south. Every return
  // passes a column, a half and a final register, so every bank is the
  // same three cycles from the east end.
  localparam int COLUMNS = BANKS / 2;
  localparam int HOLE_BITS = SEQUENCE_BITS + CONTRIBUTORS;

  logic                     reset_stage;
  logic [3:0]               tick_count;

  logic [BANKS-1:0]         pull_half;
  logic [BANKS-1:0]         hole_poll_half;
  logic [BANKS-1:0]         ready_column;
  logic [BANKS-1:0]         ready_half;

  logic [COLUMNS-1:0]                  column_valid;
  logic [COLUMNS-1:0][BEAT_BITS-1:0]   column_data;
  logic [1:0]                          half_valid;
  logic [1:0][BEAT_BITS-1:0]           half_data;

  logic [COLUMNS-1:0]                  hole_column_valid;
  logic [COLUMNS-1:0][HOLE_BITS-1:0]   hole_column_report;
  logic [1:0]                          hole_half_valid;
  logic [1:0][HOLE_BITS-1:0]           hole_half_report;

  logic [COLUMNS-1:0][1:0]             drop_column;
  logic [1:0][2:0]                     drop_half;

  // delay the reset to the banks, one last register for each bank
  always_ff @(posedge clk_core) begin
    reset_stage <= rst_n;
    bank_rst_n <= {BANKS{reset_stage}};
  end

  // Send the enable only once the banks are out of reset, so that each
  // bank sees it rise.
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      bank_enable <= 1'b0;
    end else begin
      bank_enable <= cfg_enable & bank_rst_n[0];
    end
  end

  // broadcast configuration and status
  always_ff @(posedge clk_core) begin
    bank_group_size <= cfg_group_size;
    bank_base_seq <= cfg_base_seq;
    bank_timeout <= cfg_timeout;
    bank_seen_seq <= seen_seq;
  end

  // divide the timer tick
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      tick_count <= '0;
      bank_tick <= 1'b0;
    end else begin
      tick_count <= tick_count + 4'd1;
      bank_tick <= tick_count == 4'(TICK_CYCLES - 1);
    end
  end

  // carry pulls out to the banks
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      pull_half <= '0;
      bank_pull <= '0;
      hole_poll_half <= '0;
      bank_hole_pull <= '0;
    end else begin
      pull_half <= pull;
      bank_pull <= pull_half;
      hole_poll_half <= hole_poll;
      bank_hole_pull <= hole_poll_half;
    end
  end

  // carry ready flags back
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ready_column <= '0;
      ready_half <= '0;
      ready_seen <= '0;
    end else begin
      ready_column <= bank_result_ready;
      ready_half <= ready_column;
      ready_seen <= ready_half;
    end
  end

  // merge results by column
  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    rob_spine_merge #(.WIDTH(BEAT_BITS)) u_return_column (
      .clk_core  (clk_core),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  ({bank_rd_valid[k+COLUMNS], bank_rd_valid[k]}),
      .in_data   ({bank_rd_data[k+COLUMNS], bank_rd_data[k]}),
      .out_valid (column_valid[k]),
      .out_data  (column_data[k])
    );

    rob_spine_merge #(.WIDTH(HOLE_BITS)) u_hole_column (
      .clk_core  (clk_core),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  ({bank_hole_valid[k+COLUMNS], bank_hole_valid[k]}),
      .in_data   ({{bank_hole_seq[k+COLUMNS], bank_hole_missing[k+COLUMNS]},
                   {bank_hole_seq[k], bank_hole_missing[k]}}),
      .out_valid (hole_column_valid[k]),
      .out_data  (hole_column_report[k])
    );

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        drop_column[k] <= '0;
      end else begin
        drop_column[k] <= 2'(bank_drop[k]) + 2'(bank_drop[k+COLUMNS]);
      end
    end
  end

  // merge columns by half
  for (genvar h = 0; h < 2; h++) begin : g_half
    rob_spine_merge #(.WIDTH(BEAT_BITS)) u_return_half (
      .clk_core  (clk_core),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (column_valid[2*h +: 2]),
      .in_data   (column_data[2*h +: 2]),
      .out_valid (half_valid[h]),
      .out_data  (half_data[h])
    );

    rob_spine_merge #(.WIDTH(HOLE_BITS)) u_hole_half (
      .clk_core  (clk_core),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (hole_column_valid[2*h +: 2]),
      .in_data   (hole_column_report[2*h +: 2]),
      .out_valid (hole_half_valid[h]),
      .out_data  (hole_half_report[h])
    );

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        drop_half[h] <= '0;
      end else begin
        drop_half[h] <= 3'(drop_column[2*h]) + 3'(drop_column[2*h+1]);
      end
    end
  end

  // merge halves at the east end
  rob_spine_merge #(.WIDTH(BEAT_BITS)) u_return_final (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (half_valid),
    .in_data   (half_data),
    .out_valid (return_valid),
    .out_data  (return_data)
  );

  rob_spine_merge #(.WIDTH(HOLE_BITS)) u_hole_final (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (hole_half_valid),
    .in_data   (hole_half_report),
    .out_valid (hole_valid),
    .out_data  ({hole_seq, hole_missing})
  );

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= 4'(drop_half[0]) + 4'(drop_half[1]);
    end
  end

endmodule
