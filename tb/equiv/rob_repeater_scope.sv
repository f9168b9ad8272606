// Crossbar and bank write paths for the repeater proof
module rob_repeater_scope
  import rob_pkg::*;
(
  input  logic                                   clk_core,
  input  logic                                   rst_n,
  input  logic                                   bank_rst_n,
  input  logic                                   scan_en,

  // crossbar inputs
  input  logic                                   cfg_enable,
  input  logic [SEQUENCE_BITS-1:0]               cfg_base_seq,
  input  logic [PORTS-1:0]                       beat_valid,
  input  logic [PORTS-1:0][BEAT_BITS-1:0]        beat_data,
  input  logic [PORTS-1:0][DESC_BITS-1:0]        beat_desc,
  input  logic [PORTS*BANKS-1:0]                 credit,

  // window state of each bank
  input  logic [BANKS-1:0]                       open,
  input  logic [BANKS-1:0][2:0]                  bank,
  input  logic [BANKS-1:0][CONTRIBUTORS-1:0]     contributor_ok,
  input  logic [BANKS-1:0][ROWS-1:0]             row_wrapped,
  input  logic [BANKS-1:0][SEQUENCE_BITS-7:0]    base_upper,
  input  logic [BANKS-1:0][SEQUENCE_BITS-7:0]    next_upper,
  input  logic [BANKS-1:0]                       clear_valid,
  input  logic [BANKS-1:0][2:0]                  clear_row,
  input  logic [BANKS-1:0][3:0]                  read_request,
  input  logic [BANKS-1:0][3:0][7:0]             read_address,

  // crossbar status
  output logic [SEQUENCE_BITS-1:0]               seen_seq,
  output logic [2:0]                             drop_count,

  // bank write paths
  output logic [BANKS-1:0]                       busy_valid,
  output logic [BANKS-1:0][1:0]                  busy_pair_taken,
  output logic [BANKS-1:0][3:0]                  sram_chip_enable,
  output logic [BANKS-1:0][3:0]                  sram_write_enable,
  output logic [BANKS-1:0][3:0][7:0]             sram_address,
  output logic [BANKS-1:0][BEAT_BITS-1:0]        sram_write_data,
  output logic [BANKS-1:0][WINDOW-1:0]           slot_full,
  output logic [BANKS-1:0]                       drop
);

  logic [PORTS*BANKS-1:0]           select;
  logic [BANKS-1:0][1:0]            busy_pair;
  logic [BANKS-1:0]                 wr_valid;
  logic [BANKS-1:0][BEAT_BITS-1:0]  wr_data;
  logic [BANKS-1:0][DESC_BITS-1:0]  wr_desc;

  // Keep the lowest port of each bank. The allocator issues at most one credit for each bank
  // in a cycle, and only that rule keeps stale repeater data off a bank's write pins.
  always_comb begin
    select = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (credit[p*BANKS + b]) begin
          for (int q = 0; q < PORTS; q++) begin
            select[q*BANKS + b] = q == p;
          end
        end
      end
    end
  end

  rob_xbar u_xbar (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_enable   (cfg_enable),
    .cfg_base_seq (cfg_base_seq),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_desc    (beat_desc),
    .select       (select),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_desc      (wr_desc),
    .seen_seq     (seen_seq),
    .drop_count   (drop_count)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    rob_bank_write u_write (
      .clk_core          (clk_core),
      .rst_n             (bank_rst_n),
      .scan_en           (scan_en),
      .wr_valid          (wr_valid[b]),
      .wr_data           (wr_data[b]),
      .wr_desc           (wr_desc[b]),
      .open              (open[b]),
      .bank              (bank[b]),
      .contributor_ok    (contributor_ok[b]),
      .row_wrapped       (row_wrapped[b]),
      .base_upper        (base_upper[b]),
      .next_upper        (next_upper[b]),
      .clear_valid       (clear_valid[b]),
      .clear_row         (clear_row[b]),
      .busy_valid        (busy_valid[b]),
      .busy_pair         (busy_pair[b]),
      .read_request      (read_request[b]),
      .read_address      (read_address[b]),
      .sram_chip_enable  (sram_chip_enable[b]),
      .sram_write_enable (sram_write_enable[b]),
      .sram_address      (sram_address[b]),
      .sram_write_data   (sram_write_data[b]),
      .slot_full         (slot_full[b]),
      .drop              (drop[b])
    );

    // The read selection takes the pair only with busy_valid, and the pair follows the beat
    // index even without a beat, so only the pair in use is compared.
    assign busy_pair_taken[b] = busy_valid[b] ? busy_pair[b] : 2'd0;
  end

endmodule
