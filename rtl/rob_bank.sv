// Bank partition
module rob_bank
  import rob_pkg::*;
(
  input  logic                     clk_core,
  input  logic                     rst_n,

  // position in the engine, tied at the engine level
  input  logic [2:0]               bank_id,

  // configuration and status broadcast along the spine
  input  logic                     cfg_enable,
  input  logic [3:0]               cfg_group_size,
  input  logic [SEQUENCE_BITS-1:0] cfg_base_seq,
  input  logic [15:0]              cfg_timeout,
  input  logic [SEQUENCE_BITS-1:0] seen_seq,
  input  logic                     timer_tick,

  // beats from the crossbar output register
  input  logic                     wr_valid,
  input  logic [BEAT_BITS-1:0]     wr_data,
  input  logic [DESC_BITS-1:0]     wr_desc,

  // result pull and return
  input  logic                     pull,
  output logic                     result_ready,
  output logic                     rd_valid,
  output logic [BEAT_BITS-1:0]     rd_data,

  // hole reports
  input  logic                     hole_pull,
  output logic                     hole_valid,
  output logic [SEQUENCE_BITS-1:0] hole_seq,
  output logic [CONTRIBUTORS-1:0]  hole_missing,

  // dropped beat count
  output logic                     drop,

  // the next sequence in reduce order is still incomplete
  output logic                     next_incomplete,

  // scan
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [BANK_CHAINS-1:0]   scan_in,
  output logic [BANK_CHAINS-1:0]   scan_out
);

  // Register the reset at the pin edge
  logic reset_n;

  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // Window, timers and hole reports
  logic                       open;
  logic [2:0]                 bank;
  logic [3:0]                 group_size;
  logic [CONTRIBUTORS-1:0]    contributor_ok;
  logic [ROWS-1:0]            row_wrapped;
  logic [SEQUENCE_BITS-7:0]   base_upper;
  logic [SEQUENCE_BITS-7:0]   next_upper;
  logic [WINDOW-1:0]          slot_full;
  logic                       free;
  logic                       clear_valid;
  logic [2:0]                 clear_row;
  logic                       next_valid;
  logic [2:0]                 next_row;
  logic                       take;

  rob_window u_window (
    .clk_core       (clk_core),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .bank_id        (bank_id),
    .cfg_enable     (cfg_enable),
    .cfg_group_size (cfg_group_size),
    .cfg_base_seq   (cfg_base_seq),
    .cfg_timeout    (cfg_timeout),
    .seen_seq       (seen_seq),
    .timer_tick     (timer_tick),
    .hole_pull      (hole_pull),
    .hole_valid     (hole_valid),
    .hole_seq       (hole_seq),
    .hole_missing   (hole_missing),
    .open           (open),
    .bank           (bank),
    .group_size     (group_size),
    .contributor_ok (contributor_ok),
    .row_wrapped    (row_wrapped),
    .base_upper     (base_upper),
    .next_upper     (next_upper),
    .slot_full      (slot_full),
    .free           (free),
    .clear_valid    (clear_valid),
    .clear_row      (clear_row),
    .next_valid     (next_valid),
    .next_row       (next_row),
    .take           (take),
    .next_incomplete (next_incomplete)
  );

  // Input register, window check, masks and SRAM write
  logic                       busy_valid;
  logic [1:0]                 busy_pair;
  logic [3:0]                 read_request;
  logic [3:0][7:0]            read_address;
  logic [3:0]                 sram_chip_enable;
  logic [3:0]                 sram_write_enable;
  logic [3:0][7:0]            sram_address;
  logic [BEAT_BITS-1:0]       sram_write_data;

  rob_bank_write u_write (
    .clk_core          (clk_core),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .wr_valid          (wr_valid),
    .wr_data           (wr_data),
    .wr_desc           (wr_desc),
    .open              (open),
    .bank              (bank),
    .contributor_ok    (contributor_ok),
    .row_wrapped       (row_wrapped),
    .base_upper        (base_upper),
    .next_upper        (next_upper),
    .clear_valid       (clear_valid),
    .clear_row         (clear_row),
    .busy_valid        (busy_valid),
    .busy_pair         (busy_pair),
    .read_request      (read_request),
    .read_address      (read_address),
    .sram_chip_enable  (sram_chip_enable),
    .sram_write_enable (sram_write_enable),
    .sram_address      (sram_address),
    .sram_write_data   (sram_write_data),
    .slot_full         (slot_full),
    .drop              (drop)
  );

  // Four SRAM pairs, low and high halves of a beat
  logic [3:0][BEAT_BITS-1:0] sram_read_data;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    rob_sram u_low (
      .clk          (clk_core),
      .chip_enable  (sram_chip_enable[pair]),
      .write_enable (sram_write_enable[pair]),
      .address      (sram_address[pair]),
      .write_data   (sram_write_data[127:0]),
      .read_data    (sram_read_data[pair][127:0])
    );

    rob_sram u_high (
      .clk          (clk_core),
      .chip_enable  (sram_chip_enable[pair]),
      .write_enable (sram_write_enable[pair]),
      .address      (sram_address[pair]),
      .write_data   (sram_write_data[255:128]),
      .read_data    (sram_read_data[pair][255:128])
    );
  end

  // Read-ahead buffer and lane feed
  logic                       result_room;
  logic                       result_room_after;
  logic                       results_pending;
  logic                       reserve;
  logic                       lane_advance;
  logic                       lane_first;
  logic                       lane_last;
  logic [LANES*16-1:0]        lane_element;

  rob_readahead u_readahead (
    .clk_core          (clk_core),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .group_size        (group_size),
    .next_valid        (next_valid),
    .next_row          (next_row),
    .take              (take),
    .busy_valid        (busy_valid),
    .busy_pair         (busy_pair),
    .read_request      (read_request),
    .read_address      (read_address),
    .sram_read_data    (sram_read_data),
    .result_room       (result_room),
    .result_room_after (result_room_after),
    .results_pending   (results_pending),
    .reserve           (reserve),
    .lane_advance      (lane_advance),
    .lane_first        (lane_first),
    .lane_last         (lane_last),
    .lane_element      (lane_element)
  );

  // Reduction lanes
  // All lanes step together, so the first lane's valid flag stands for all.
  logic [LANES-1:0]           lane_valid;
  logic [LANES*16-1:0]        lane_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    rob_lane u_lane (
      .clk_core     (clk_core),
      .scan_en      (scan_en),
      .advance      (lane_advance),
      .first        (lane_first),
      .last         (lane_last),
      .element      (lane_element[lane * 16 +: 16]),
      .result_valid (lane_valid[lane]),
      .result       (lane_result[lane * 16 +: 16])
    );
  end

  // Result FIFO and pull port
  rob_bank_out u_out (
    .clk_core          (clk_core),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .reserve           (reserve),
    .lane_result_valid (lane_valid[0]),
    .lane_result       (lane_result),
    .result_room       (result_room),
    .result_room_after (result_room_after),
    .results_pending   (results_pending),
    .pull              (pull),
    .result_ready      (result_ready),
    .rd_valid          (rd_valid),
    .rd_data           (rd_data),
    .free              (free)
  );

  // Check that the lanes step together
  lanes_in_step : assert property (
    @(posedge clk_core) disable iff (reset_n !== 1'b1)
    lane_advance && results_pending |-> lane_valid == {LANES{lane_valid[0]}}
  );

  // Leave the chains to the layout
  // Scan chains are stitched after placement, and test_mode acts only at the
  // engine's reset synchronizers, so scan_in and test_mode are not read here.
  assign scan_out = '0;

endmodule
