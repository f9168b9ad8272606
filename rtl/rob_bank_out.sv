// Bank result FIFO and pull port
module rob_bank_out
  import rob_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // lane results
  input  logic                          reserve,
  input  logic                          lane_result_valid,
  input  logic [LANES*16-1:0]           lane_result,

  // result space for the lane feed
  output logic                          result_room,
  output logic                          result_room_after,
  output logic                          results_pending,

  // pull port
  input  logic                          pull,
  output logic                          result_ready,
  output logic                          rd_valid,
  output logic [BEAT_BITS-1:0]          rd_data,

  // row free after the last pull of a result
  output logic                          free
);

  localparam int ENTRIES = BEATS_PER_PACKET;
  localparam int PARTS = ELEMENTS / LANES;
  localparam int PART_BITS = (PARTS > 1) ? $clog2(PARTS) : 1;
  localparam int PART_WIDTH = LANES * 16;

  // Input register
  logic pull_in;

  always_ff @(posedge clk_core) begin
    pull_in <= pull;
  end

  // Take lane results
  // A lane flags its result only in an advance cycle. Lane valid flags have
  // no reset, so they are ignored while no result is in flight.
  logic [4:0]            in_flight;
  logic [4:0]            held;
  logic [4:0]            reserved;
  logic [PART_BITS-1:0]  write_part;
  logic [3:0]            write_pointer;
  logic [3:0]            read_pointer;
  logic [3:0]            pull_count;
  logic                  capture;
  logic                  complete;

  assign capture = lane_result_valid && in_flight != '0;
  assign complete = capture && write_part == PART_BITS'(PARTS - 1);

  // Count results in flight, held and reserved
  logic [4:0] held_next;
  logic [3:0] pull_count_next;

  assign held_next = held + complete - pull_in;
  assign pull_count_next = pull_count + pull_in;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      in_flight <= '0;
      held <= '0;
      reserved <= '0;
      write_part <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      pull_count <= '0;
      result_ready <= 1'b0;
      rd_valid <= 1'b0;
      free <= 1'b0;
    end else begin
      in_flight <= in_flight + reserve - complete;
      held <= held_next;
      reserved <= reserved + reserve - pull_in;
      if (capture) begin
        write_part <= (PARTS > 1) ? PART_BITS'(write_part + 1'b1) : '0;
      end
      write_pointer <= write_pointer + complete;
      read_pointer <= read_pointer + pull_in;
      pull_count <= pull_count_next;
      result_ready <= held_next == 5'(ENTRIES) && pull_count_next == '0;
      rd_valid <= pull_in;
      free <= pull_in && pull_count == 4'd15;
    end
  end

  assign result_room = reserved < 5'(ENTRIES);
  assign result_room_after = reserved < 5'(ENTRIES - 1);
  assign results_pending = in_flight != '0;

  // Write the FIFO, one clock gate per entry and part
  logic [PART_WIDTH-1:0] entry [ENTRIES][PARTS];

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    for (genvar section = 0; section < PARTS; section++) begin : g_part
      logic entry_clock;

      rob_clock_gate u_entry_gate (
        .clk         (clk_core),
        .enable      (capture && write_pointer == index && write_part == section),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      logic [PART_WIDTH-1:0] data;

      always_ff @(posedge entry_clock) begin
        data <= lane_result;
      end

      assign entry[index][section] = data;
    end
  end

  // Load the output register on a pull
  logic output_clock;

  rob_clock_gate u_output_gate (
    .clk         (clk_core),
    .enable      (pull_in),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    for (int section = 0; section < PARTS; section++) begin
      rd_data[section * PART_WIDTH +: PART_WIDTH] <= entry[read_pointer][section];
    end
  end

  // Check the result accounting
  pull_held : assert property (
    @(posedge clk_core) disable iff (rst_n !== 1'b1)
    pull_in |-> held != '0
  );

  reserve_bound : assert property (
    @(posedge clk_core) disable iff (rst_n !== 1'b1)
    reserved <= 5'(ENTRIES)
  );

endmodule
