// Read-ahead buffer and lane feed
module rob_readahead
  import rob_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // reduce order
  input  logic [3:0]                    group_size,
  input  logic                          next_valid,
  input  logic [2:0]                    next_row,
  output logic                          take,

  // pair taken by ingress this cycle
  input  logic                          busy_valid,
  input  logic [1:0]                    busy_pair,

  // SRAM reads
  output logic [3:0]                    read_request,
  output logic [3:0][7:0]               read_address,
  input  logic [3:0][BEAT_BITS-1:0]     sram_read_data,

  // result space
  input  logic                          result_room,
  input  logic                          result_room_after,
  input  logic                          results_pending,
  output logic                          reserve,

  // lanes
  output logic                          lane_advance,
  output logic                          lane_first,
  output logic                          lane_last,
  output logic [LANES*16-1:0]           lane_element
);

  localparam int SLOTS = 8;
  localparam int PARTS = ELEMENTS / LANES;
  localparam int ROTATION = 4 * PARTS;
  localparam int PART_BITS = (PARTS > 1) ? $clog2(PARTS) : 1;
  localparam logic [15:0] NEGATIVE_ZERO = 16'h8000;

  // Slot state
  logic [SLOTS-1:0]         slot_valid;
  logic [SLOTS-1:0]         slot_requested;
  logic [SLOTS-1:0]         slot_present;
  logic [SLOTS-1:0]         slot_first;
  logic [SLOTS-1:0]         slot_last;
  logic [7:0]               slot_address [SLOTS];
  logic [BEAT_BITS-1:0]     slot_data [SLOTS];

  logic [2:0]               head;
  logic [PART_BITS-1:0]     part;
  logic                     filler;
  logic [$clog2(ROTATION):0] filler_left;

  // Consume the head slot with its last part
  logic                     real_advance;
  logic                     consume;
  logic [SLOTS-1:0]         consume_slot;

  assign real_advance = lane_advance && !filler;
  assign consume = real_advance && part == PART_BITS'(PARTS - 1);
  assign consume_slot = consume ? (SLOTS'(1) << head) : '0;

  // Walk the lane order of the sequence being fetched
  logic                     fetch_active;
  logic [2:0]               fetch_row;
  logic [1:0]               fetch_group;
  logic [2:0]               fetch_contributor;
  logic [2:0]               tail;
  logic [2:0]               last_contributor;
  logic                     allocate;
  logic                     fetch_last;

  assign last_contributor = 3'(group_size - 1'b1);
  assign allocate = fetch_active && (!slot_valid[tail] || consume_slot[tail]);
  assign fetch_last = fetch_group == 2'd3 && fetch_contributor == last_contributor && tail[1:0] == 2'd3;
  assign take = next_valid && (!fetch_active || (allocate && fetch_last));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_row <= '0;
      fetch_group <= '0;
      fetch_contributor <= '0;
      tail <= '0;
    end else begin
      if (allocate) begin
        tail <= tail + 1'b1;
        if (tail[1:0] == 2'd3) begin
          if (fetch_contributor == last_contributor) begin
            fetch_contributor <= '0;
            fetch_group <= fetch_group + 1'b1;
          end else begin
            fetch_contributor <= fetch_contributor + 1'b1;
          end
        end
        if (fetch_last) begin
          fetch_active <= 1'b0;
        end
      end
      if (take) begin
        fetch_active <= 1'b1;
        fetch_row <= next_row;
        fetch_group <= '0;
        fetch_contributor <= '0;
      end
    end
  end

  // Pick one read, oldest first, away from the ingress pair
  logic [SLOTS-1:0] busy_slots;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] from_head;
  logic [SLOTS-1:0] candidate_wrapped;
  logic [SLOTS-1:0] pick;

  assign busy_slots = busy_valid ? (SLOTS'(8'b0001_0001) << busy_pair) : '0;
  assign candidate = slot_valid & ~slot_requested & ~busy_slots;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      from_head[slot] = slot >= head;
    end
  end

  assign candidate_wrapped = candidate & from_head;
  assign pick = (candidate_wrapped != '0) ? (candidate_wrapped & -candidate_wrapped) : (candidate & -candidate);

  // Each pair serves the two slots that share its beat position
  for (genvar pair = 0; pair < 4; pair++) begin : g_request
    assign read_request[pair] = pick[pair] || pick[pair + 4];
    assign read_address[pair] = pick[pair + 4] ? slot_address[pair + 4] : slot_address[pair];
  end

  // Track reads through the macro and the read data register
  logic       read_valid [3];
  logic [2:0] read_slot [3];
  logic [2:0] pick_slot;

  always_comb begin
    pick_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pick[slot]) begin
        pick_slot = 3'(slot);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        read_valid[stage] <= 1'b0;
      end
    end else begin
      read_valid[0] <= pick != '0;
      read_valid[1] <= read_valid[0];
      read_valid[2] <= read_valid[1];
    end
    read_slot[0] <= pick_slot;
    read_slot[1] <= read_slot[0];
    read_slot[2] <= read_slot[1];
  end

  // Register the read data after the pair multiplexer
  logic                 read_data_clock;
  logic [BEAT_BITS-1:0] read_data;

  rob_clock_gate u_read_gate (
    .clk         (clk_core),
    .enable      (read_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    read_data <= sram_read_data[read_slot[1][1:0]];
  end

  // Fill the buffer slots
  logic [SLOTS-1:0] fill_slot;
  logic [SLOTS-1:0] slot_clock;

  assign fill_slot = read_valid[2] ? (SLOTS'(1) << read_slot[2]) : '0;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    rob_clock_gate u_slot_gate (
      .clk         (clk_core),
      .enable      (fill_slot[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[slot])
    );

    logic [BEAT_BITS-1:0] data;

    always_ff @(posedge slot_clock[slot]) begin
      data <= read_data;
    end

    assign slot_data[slot] = data;
  end

  // Update the slot state
  logic [SLOTS-1:0] allocate_slot;

  assign allocate_slot = allocate ? (SLOTS'(1) << tail) : '0;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_requested <= '0;
      slot_present <= '0;
    end else begin
      slot_valid <= (slot_valid & ~consume_slot) | allocate_slot;
      slot_requested <= (slot_requested & ~consume_slot & ~allocate_slot) | pick;
      slot_present <= (slot_present & ~consume_slot & ~allocate_slot) | fill_slot;
    end
  end

  always_ff @(posedge clk_core) begin
    if (allocate) begin
      slot_address[tail] <= {fetch_contributor, fetch_row, fetch_group};
      slot_first[tail] <= fetch_contributor == '0;
      slot_last[tail] <= fetch_contributor == last_contributor;
    end
  end

  // Decide the next lane step a cycle ahead
  // The lanes run only on advance, so results still in flight at the end of
  // a sequence are pushed out by whole rotations of negative zero. Adding -0
  // leaves every accumulator unchanged, so these fillers may fall anywhere.
  // A filler rotation is armed a cycle before it starts, which keeps its
  // select off the deep room and presence logic.
  logic [2:0]           head_next;
  logic [PART_BITS-1:0] part_next;
  logic [SLOTS-1:0]     present_next;
  logic                 ready_next;
  logic                 room_needed;
  logic                 room_next;
  logic                 filler_next;
  logic                 real_next;
  logic                 filler_armed;
  logic                 filler_arm;

  assign reserve = real_advance && lane_last && part == '0;
  assign head_next = head + consume;
  assign part_next = (real_advance && PARTS > 1) ? PART_BITS'(part + 1'b1) : part;
  assign present_next = (slot_present & ~consume_slot) | fill_slot;
  assign ready_next = present_next[head_next];
  assign room_needed = slot_last[head_next] && part_next == '0;
  assign room_next = reserve ? result_room_after : result_room;
  assign filler_next = filler_armed || filler_left != '0;
  assign real_next = !filler_next && ready_next && (!room_needed || room_next);
  assign filler_arm = !filler_next && !real_next && (results_pending || reserve)
                      && (slot_valid == '0 || (ready_next && room_needed));

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head <= '0;
      part <= '0;
      filler <= 1'b0;
      filler_armed <= 1'b0;
      filler_left <= '0;
      lane_advance <= 1'b0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      head <= head_next;
      part <= part_next;
      filler <= filler_next;
      filler_armed <= filler_arm;
      if (filler_armed) begin
        filler_left <= ($bits(filler_left))'(ROTATION - 1);
      end else if (filler_left != '0) begin
        filler_left <= filler_left - 1'b1;
      end
      lane_advance <= real_next || filler_next;
      lane_first <= real_next && slot_first[head_next];
      lane_last <= real_next && slot_last[head_next];
    end
  end

  // Register the next element for every lane
  // The beat may still be in the read data register, on its way into the
  // slot, so that register is taken directly.
  logic [BEAT_BITS-1:0]  next_data;
  logic [LANES*16-1:0]   next_part;
  logic [LANES*16-1:0]   element_next;
  logic                  element_clock;

  assign next_data = fill_slot[head_next] ? read_data : slot_data[head_next];

  if (PARTS > 1) begin : g_parts
    assign next_part = next_data[part_next * LANES * 16 +: LANES * 16];
  end else begin : g_whole
    assign next_part = next_data;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      element_next[lane * 16 +: 16] = filler_next ? NEGATIVE_ZERO : next_part[lane * 16 +: 16];
    end
  end

  rob_clock_gate u_element_gate (
    .clk         (clk_core),
    .enable      (slot_valid != '0 || filler_next),
    .test_enable (scan_en),
    .gated_clk   (element_clock)
  );

  always_ff @(posedge element_clock) begin
    lane_element <= element_next;
  end

  // Check the buffer order
  fill_allocated : assert property (
    @(posedge clk_core) disable iff (rst_n !== 1'b1)
    (fill_slot & ~slot_valid) == '0
  );

  advance_present : assert property (
    @(posedge clk_core) disable iff (rst_n !== 1'b1)
    real_advance |-> slot_present[head]
  );

endmodule
