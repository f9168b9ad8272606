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

  // credits lined up with the centre register
  input  logic [PORTS*BANKS-1:0]             select,

  // crossbar output registers, to the bank pins
  output logic [BANKS-1:0]                   wr_valid,
  output logic [BANKS-1:0][BEAT_BITS-1:0]    wr_data,
  output logic [BANKS-1:0][DESC_BITS-1:0]    wr_desc,

  // status
  output logic [SEQUENCE_BITS-1:0]           seen_seq,
  output logic [2:0]                         drop_count
);

  logic [PORTS-1:0]                centre_clk;
  logic [PORTS-1:0]                centre_valid;
  logic [PORTS-1:0][BEAT_BITS-1:0] centre_data;
  logic [PORTS-1:0][DESC_BITS-1:0] centre_desc;

  logic [PORTS-1:0][BANKS-1:0]     port_select;
  logic [PORTS-1:0][2:0]           centre_bank;
  logic [PORTS-1:0]                accepted;
  logic [PORTS-1:0]                dropped;
  logic [BANKS-1:0][PORTS-1:0]     hit;
  logic [BANKS-1:0]                bank_load;
  logic [BANKS-1:0]                output_clk;
  logic [BANKS-1:0][BEAT_BITS-1:0] steered_data;
  logic [BANKS-1:0][DESC_BITS-1:0] steered_desc;

  // centre registers
  for (genvar p = 0; p < PORTS; p++) begin : g_centre
    logic [BEAT_BITS-1:0] data_q;
    logic [DESC_BITS-1:0] desc_q;

    rob_clock_gate u_centre_gate (
      .clk         (clk_core),
      .enable      (beat_valid[p] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (centre_clk[p])
    );

    always_ff @(posedge centre_clk[p]) begin
      data_q <= beat_data[p];
      desc_q <= beat_desc[p];
    end

    assign centre_data[p] = data_q;
    assign centre_desc[p] = desc_q;
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      centre_valid <= '0;
    end else begin
      centre_valid <= beat_valid;
    end
  end

  // check each beat against its credit
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      port_select[p] = select[p*BANKS +: BANKS];
      centre_bank[p] = centre_desc[p][BEAT_INDEX_BITS +: 3];
      accepted[p] = centre_valid[p] & port_select[p][centre_bank[p]];
      dropped[p] = centre_valid[p] & ~accepted[p];
      for (int b = 0; b < BANKS; b++) begin
        hit[b][p] = port_select[p][b] & centre_valid[p] & (centre_bank[p] == 3'(b));
      end
    end
  end

  // The credit names at most one port for each bank, so its select steers
  // the data alone and the descriptor check only decides the valid.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      steered_data[b] = '0;
      steered_desc[b] = '0;
      bank_load[b] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        steered_data[b] = steered_data[b] | ({BEAT_BITS{port_select[p][b]}} & centre_data[p]);
        steered_desc[b] = steered_desc[b] | ({DESC_BITS{port_select[p][b]}} & centre_desc[p]);
        bank_load[b] = bank_load[b] | port_select[p][b];
      end
    end
  end

  // crossbar output registers
  for (genvar b = 0; b < BANKS; b++) begin : g_output
    logic [BEAT_BITS-1:0] data_q;
    logic [DESC_BITS-1:0] desc_q;

    rob_clock_gate u_output_gate (
      .clk         (clk_core),
      .enable      (bank_load[b] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (output_clk[b])
    );

    always_ff @(posedge output_clk[b]) begin
      data_q <= steered_data[b];
      desc_q <= steered_desc[b];
    end

    assign wr_data[b] = data_q;
    assign wr_desc[b] = desc_q;

    always_ff @(posedge clk_core) begin
      if (!rst_n) begin
        wr_valid[b] <= 1'b0;
      end else begin
        wr_valid[b] <= |hit[b];
      end
    end
  end

  // count beats without a matching credit
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= 3'(dropped[0]) + 3'(dropped[1]) + 3'(dropped[2]) + 3'(dropped[3]);
    end
  end

  // track the highest sequence presented with a credit
  rob_seen u_seen (
    .clk_core     (clk_core),
    .rst_n        (rst_n),
    .cfg_enable   (cfg_enable),
    .cfg_base_seq (cfg_base_seq),
    .valid        (accepted),
    .beat_seq     ({centre_desc[3][BEAT_INDEX_BITS +: SEQUENCE_BITS],
                    centre_desc[2][BEAT_INDEX_BITS +: SEQUENCE_BITS],
                    centre_desc[1][BEAT_INDEX_BITS +: SEQUENCE_BITS],
                    centre_desc[0][BEAT_INDEX_BITS +: SEQUENCE_BITS]}),
    .seen_seq     (seen_seq)
  );

endmodule
