// Ingress crossbar
module rob_xbar
  import rob_pkg::*;
(
  input  logic                               clk_core,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // configuration for the sequence tracker
  input  logic                               cfg_enable,
  input  logic [SEQUENCE_BITS-1:0]           cfg_base_seq,

  // beats from the port registers
  input  logic [PORTS-1:0]                   beat_valid,
  input  logic [PORTS-1:0][BEAT_BITS-1:0]    beat_data,
  input  logic [PORTS-1:0][DESC_BITS-1:0]    beat_desc,

  // credits one cycle ahead of the port registers
  input  logic [PORTS*BANKS-1:0]             select,

  // crossbar output registers, to the bank pins
  output logic [BANKS-1:0]                   wr_valid,
  output logic [BANKS-1:0][BEAT_BITS-1:0]    wr_data,
  output logic [BANKS-1:0][DESC_BITS-1:0]    wr_desc,

  // status
  output logic [SEQUENCE_BITS-1:0]           seen_seq,
  output logic [2:0]                         drop_count
);

  // Bank b stands in column b mod 4, north row over south row. The west
  // columns steer beats off the passing bus into a stage register of their
  // own, and the east columns share one repeater of the whole bus and steer
  // after it, so that the bus runs once along the spine. Both ways take two
  // registers to the bank pins.
  localparam int COLUMNS = BANKS / 2;
  localparam int WEST_COLUMNS = 2;
  localparam int EAST_COLUMNS = COLUMNS - WEST_COLUMNS;
  localparam int EAST_BANKS = 2 * EAST_COLUMNS;

  logic [BANKS-1:0][PORTS-1:0]       bank_select;
  logic [PORTS-1:0][2:0]             beat_bank;
  logic [EAST_BANKS*PORTS-1:0]       east_select;
  logic [EAST_BANKS*PORTS-1:0]       repeat_select;
  logic [PORTS-1:0]                  repeat_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0]   repeat_data;
  logic [PORTS-1:0][DESC_BITS-1:0]   repeat_desc;
  logic [PORTS-1:0]                  accepted;

  // east bank of each repeater slot
  function automatic int east_bank(input int slot);
    return WEST_COLUMNS + (slot % EAST_COLUMNS) + COLUMNS * (slot / EAST_COLUMNS);
  endfunction

  // regroup credits by bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        bank_select[b][p] = select[p*BANKS + b];
      end
    end
    for (int s = 0; s < EAST_BANKS; s++) begin
      east_select[s*PORTS +: PORTS] = bank_select[east_bank(s)];
    end
    for (int p = 0; p < PORTS; p++) begin
      beat_bank[p] = beat_desc[p][BEAT_INDEX_BITS +: 3];
    end
  end

  // check beats against credits at the port registers
  rob_xbar_check u_check (
    .clk_core   (clk_core),
    .rst_n      (rst_n),
    .beat_valid (beat_valid),
    .beat_bank  (beat_bank),
    .select     (select),
    .accepted   (accepted),
    .drop_count (drop_count)
  );

  // repeat the bus for the east columns
  rob_xbar_repeater #(
    .SELECT_BITS (EAST_BANKS * PORTS)
  ) u_repeater (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_desc     (beat_desc),
    .select        (east_select),
    .repeat_valid  (repeat_valid),
    .repeat_data   (repeat_data),
    .repeat_desc   (repeat_desc),
    .repeat_select (repeat_select)
  );

  // one slice per bank
  for (genvar b = 0; b < BANKS; b++) begin : g_slice
    if (b % COLUMNS < WEST_COLUMNS) begin : g_west
      rob_xbar_west #(
        .BANK (b)
      ) u_slice (
        .clk_core   (clk_core),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_desc  (beat_desc),
        .select     (bank_select[b]),
        .wr_valid   (wr_valid[b]),
        .wr_data    (wr_data[b]),
        .wr_desc    (wr_desc[b])
      );
    end else begin : g_east
      localparam int SLOT = (b % COLUMNS - WEST_COLUMNS) + EAST_COLUMNS * (b / COLUMNS);

      rob_xbar_east #(
        .BANK (b)
      ) u_slice (
        .clk_core     (clk_core),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .repeat_valid (repeat_valid),
        .repeat_data  (repeat_data),
        .repeat_desc  (repeat_desc),
        .select       (repeat_select[SLOT*PORTS +: PORTS]),
        .wr_valid     (wr_valid[b]),
        .wr_data      (wr_data[b]),
        .wr_desc      (wr_desc[b])
      );
    end
  end

  // track the highest sequence presented with a credit
  rob_seen u_seen (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .cfg_enable   (cfg_enable),
    .cfg_base_seq (cfg_base_seq),
    .valid        (accepted),
    .beat_seq     ({repeat_desc[3][BEAT_INDEX_BITS +: SEQUENCE_BITS],
                    repeat_desc[2][BEAT_INDEX_BITS +: SEQUENCE_BITS],
                    repeat_desc[1][BEAT_INDEX_BITS +: SEQUENCE_BITS],
                    repeat_desc[0][BEAT_INDEX_BITS +: SEQUENCE_BITS]}),
    .seen_seq     (seen_seq)
  );

endmodule
