// Bank write path
module rob_bank_write
  import rob_pkg::*;
(
  input  logic                          clk_core,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // beat pins
  input  logic                          wr_valid,
  input  logic [BEAT_BITS-1:0]          wr_data,
  input  logic [DESC_BITS-1:0]          wr_desc,

  // window state
  input  logic                          open,
  input  logic [2:0]                    bank,
  input  logic [CONTRIBUTORS-1:0]       contributor_ok,
  input  logic [ROWS-1:0]               row_wrapped,
  input  logic [SEQUENCE_BITS-7:0]      base_upper,
  input  logic [SEQUENCE_BITS-7:0]      next_upper,
  input  logic                          clear_valid,
  input  logic [2:0]                    clear_row,

  // pair taken by ingress this cycle, and reads for the free pairs
  output logic                          busy_valid,
  output logic [1:0]                    busy_pair,
  input  logic [3:0]                    read_request,
  input  logic [3:0][7:0]               read_address,

  // SRAM pairs
  output logic [3:0]                    sram_chip_enable,
  output logic [3:0]                    sram_write_enable,
  output logic [3:0][7:0]               sram_address,
  output logic [BEAT_BITS-1:0]          sram_write_data,

  // completion and drops
  output logic [WINDOW-1:0]             slot_full,
  output logic                          drop
);

  localparam int UPPER_BITS = SEQUENCE_BITS - 6;

  // Input register
  logic                   in_valid;
  logic [BEAT_BITS-1:0]   in_data;
  logic [DESC_BITS-1:0]   in_desc;

  always_ff @(posedge clk_core) begin
    in_valid <= wr_valid;
    in_data <= wr_data;
    in_desc <= wr_desc;
  end

  // Descriptor fields
  logic [CONTRIBUTOR_BITS-1:0] in_contributor;
  logic [SEQUENCE_BITS-1:0]    in_sequence;
  logic [BEAT_INDEX_BITS-1:0]  in_beat;
  logic [2:0]                  in_row;
  logic [UPPER_BITS-1:0]       in_upper;
  logic [5:0]                  in_slot;

  assign in_contributor = in_desc[DESC_BITS-1 -: CONTRIBUTOR_BITS];
  assign in_sequence = in_desc[BEAT_INDEX_BITS +: SEQUENCE_BITS];
  assign in_beat = in_desc[BEAT_INDEX_BITS-1:0];
  assign in_row = in_sequence[5:3];
  assign in_upper = in_sequence[SEQUENCE_BITS-1:6];
  assign in_slot = {in_contributor[2:0], in_row};

  // Check the window
  // Both upper halves are compared in parallel and the row picks one.
  logic upper_match;
  logic bank_match;
  logic contributor_match;
  logic in_window;
  logic [BEATS_PER_PACKET-1:0] mask [WINDOW];

  assign upper_match = row_wrapped[in_row] ? (in_upper == next_upper) : (in_upper == base_upper);
  assign bank_match = in_sequence[2:0] == bank;
  assign contributor_match = (in_contributor[CONTRIBUTOR_BITS-1:3] == '0) && contributor_ok[in_contributor[2:0]];
  assign in_window = in_valid && open && bank_match && upper_match && contributor_match;

  // Update the beat masks, one clock gate per row
  // Every beat inside the window sets its bit, which changes nothing for a
  // copy. The masks thus load in the cycle of the window check, without the
  // mask lookup, and the next beat already sees the update.
  logic [ROWS-1:0] mask_enable;
  logic [ROWS-1:0] mask_clock;

  for (genvar row = 0; row < ROWS; row++) begin : g_mask_row
    assign mask_enable[row] = !rst_n || (in_valid && in_row == row) || (clear_valid && clear_row == row);

    rob_clock_gate u_mask_gate (
      .clk         (clk_core),
      .enable      (mask_enable[row]),
      .test_enable (scan_en),
      .gated_clk   (mask_clock[row])
    );

    for (genvar contributor = 0; contributor < CONTRIBUTORS; contributor++) begin : g_slot
      localparam int SLOT = contributor * ROWS + row;
      logic [BEATS_PER_PACKET-1:0] beats;

      always_ff @(posedge mask_clock[row]) begin
        if (!rst_n) begin
          beats <= '0;
        end else if (clear_valid && clear_row == row) begin
          beats <= '0;
        end else if (in_window && in_slot == 6'(SLOT)) begin
          beats[in_beat] <= 1'b1;
        end
      end

      assign mask[SLOT] = beats;
    end
  end

  // Register slot completion
  always_ff @(posedge clk_core) begin
    for (int slot = 0; slot < WINDOW; slot++) begin
      if (!rst_n) begin
        slot_full[slot] <= 1'b0;
      end else begin
        slot_full[slot] <= &mask[slot];
      end
    end
  end

  // Register the slot's mask beside the write
  // The bit of the beat itself is picked after the SRAM write register, in
  // front of the macro pins, so the 1,024-bit lookup spans two cycles. A
  // complete sequence has every mask bit of its slots set, so this also keeps
  // beats away from sequences that are complete.
  logic [BEATS_PER_PACKET-1:0] beat_select;
  logic [BEATS_PER_PACKET-1:0] seen_bits;
  logic                        held_valid;
  logic                        held_window;
  logic                        beat_held;

  assign beat_select = BEATS_PER_PACKET'(1) << in_beat;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_window <= 1'b0;
    end else begin
      held_valid <= in_valid;
      held_window <= in_window;
    end
    seen_bits <= mask[in_slot] & beat_select;
  end

  assign beat_held = seen_bits != '0;

  // Report the ingress pair
  // A dropped beat still holds its pair for the cycle, which keeps the read
  // selection off the window check.
  logic [3:0] write_hit;

  assign busy_valid = in_valid;
  assign busy_pair = in_beat[1:0];

  for (genvar pair = 0; pair < 4; pair++) begin : g_write_hit
    assign write_hit[pair] = in_valid && in_beat[1:0] == pair;
  end

  // Load the SRAM pair registers
  logic [3:0] write_pending;
  logic [3:0] read_pending;

  always_ff @(posedge clk_core) begin
    for (int pair = 0; pair < 4; pair++) begin
      if (!rst_n) begin
        write_pending[pair] <= 1'b0;
        read_pending[pair] <= 1'b0;
      end else begin
        write_pending[pair] <= write_hit[pair] && in_window;
        read_pending[pair] <= read_request[pair];
      end
      sram_address[pair] <= write_hit[pair] ? {in_slot, in_beat[3:2]} : read_address[pair];
    end
  end

  // Drive the macro pins, cancelling writes of beats already held
  assign sram_write_enable = beat_held ? 4'b0000 : write_pending;
  assign sram_chip_enable = read_pending | sram_write_enable;

  // Load the shared write data
  logic data_clock;

  rob_clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    sram_write_data <= in_data;
  end

  // Count drops
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drop <= 1'b0;
    end else begin
      drop <= held_valid && !(held_window && !beat_held);
    end
  end

  // Check the write latency
  // An accepted beat must reach its macro pair two edges after the input
  // register took it, and nothing else may be written. The reference takes
  // the whole lookup in one cycle.
  logic [3:0] accept_pair;

  assign accept_pair = (in_window && !mask[in_slot][in_beat]) ? (4'b0001 << in_beat[1:0]) : 4'b0000;

  write_latency : assert property (
    @(posedge clk_core) disable iff (rst_n !== 1'b1)
    sram_write_enable == $past(accept_pair)
  );

  write_content : assert property (
    @(posedge clk_core) disable iff (rst_n !== 1'b1)
    accept_pair != '0 |=> sram_address[$past(in_beat[1:0])] == $past({in_slot, in_beat[3:2]}) && sram_write_data == $past(in_data)
  );

  read_clear_of_write : assert property (
    @(posedge clk_core) disable iff (rst_n !== 1'b1)
    (read_request & write_hit) == 4'b0000
  );

endmodule
