// Retransmit request generator
module rob_rtx
  import rob_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       cfg_enable,

  // hole polls to the spine, reports from the final hole register
  output logic [BANKS-1:0]           hole_poll,
  input  logic                       hole_valid,
  input  logic [SEQUENCE_BITS-1:0]   hole_seq,
  input  logic [CONTRIBUTORS-1:0]    hole_missing,

  // retransmit request pins
  output logic                       rtx_valid,
  output logic [RTX_BITS-1:0]        rtx_data,
  input  logic                       rtx_ready,

  // status
  output logic                       hole_sent
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = $clog2(DEPTH);

  // poll register to final hole register: two spine stages, two cycles in
  // the bank, then column, half and final registers
  localparam int ROUND_TRIP = 7;

  localparam int REPORT_BITS = SEQUENCE_BITS + CONTRIBUTORS + 3;

  logic [2:0]                     poll_bank;
  logic                           poll_now;
  logic [ROUND_TRIP:0]            flight_valid;
  logic [ROUND_TRIP:0][2:0]       flight_bank;
  logic [POINTER_BITS:0]          reserved;
  logic                           release_now;
  logic                           popped;

  logic [DEPTH-1:0]               entry_clk;
  logic [REPORT_BITS-1:0]         entry [DEPTH];
  logic [POINTER_BITS:0]          write_pointer;
  logic [POINTER_BITS:0]          read_pointer;
  logic                           write_now;
  logic                           head_valid;
  logic                           load_now;
  logic                           shown_before;
  logic [REPORT_BITS-1:0]         head;
  logic                           reset_n;

  // unit reset register
  always_ff @(posedge clk_core) begin
    reset_n <= rst_n;
  end

  // Poll one bank a cycle, and only with a queue entry reserved for the
  // answer, so a report is never lost.
  assign poll_now = cfg_enable & (reserved != (POINTER_BITS+1)'(DEPTH));

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      poll_bank <= '0;
      hole_poll <= '0;
    end else begin
      poll_bank <= poll_bank + 3'(poll_now);
      hole_poll <= BANKS'(poll_now) << poll_bank;
    end
  end

  // follow polls until their answer returns
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[ROUND_TRIP-1:0], poll_now};
    end
    flight_bank <= {flight_bank[ROUND_TRIP-1:0], poll_bank};
  end

  assign write_now = flight_valid[ROUND_TRIP] & hole_valid;
  assign release_now = flight_valid[ROUND_TRIP] & ~hole_valid;

  // free a popped entry's reservation a cycle late
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (POINTER_BITS+1)'(poll_now) - (POINTER_BITS+1)'(release_now)
                - (POINTER_BITS+1)'(popped);
    end
  end

  // write reports into the queue
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [REPORT_BITS-1:0] report_q;

    rob_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      ((write_now & (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(e))) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      report_q <= {hole_seq, hole_missing, flight_bank[ROUND_TRIP]};
    end

    assign entry[e] = report_q;
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + (POINTER_BITS+1)'(write_now);
    end
  end

  // read the queue head into the output register
  // The request register loads only while rtx_valid is low, so that rtx_ready meets rtx_valid alone.
  // Its 350 ps input budget leaves too narrow a window to time a pin into some 40 registers, and
  // the cost is one cycle with rtx_valid low after every transfer.
  assign head_valid = write_pointer != read_pointer;
  assign head = entry[read_pointer[POINTER_BITS-1:0]];
  assign load_now = ~rtx_valid & head_valid;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      read_pointer <= '0;
      popped <= 1'b0;
      rtx_valid <= 1'b0;
      shown_before <= 1'b0;
    end else begin
      read_pointer <= read_pointer + (POINTER_BITS+1)'(load_now);
      popped <= load_now;
      rtx_valid <= rtx_valid ? ~rtx_ready : head_valid;
      shown_before <= rtx_valid;
    end
  end

  // count a transfer from the fall of rtx_valid, which only a transfer or the reset causes
  assign hole_sent = shown_before & ~rtx_valid;

  // Only the report's bits are registers; the rest of rtx_data is constant.
  always_ff @(posedge clk_core) begin
    if (load_now | ~reset_n) begin
      rtx_data[RTX_BITS-1 -: REPORT_BITS] <= head;
    end
  end

  assign rtx_data[RTX_BITS-REPORT_BITS-1:0] = '0;

  // hold the request until it is taken
  assert property (@(posedge clk_core) disable iff (reset_n !== 1'b1)
                   rtx_valid && !rtx_ready |=> rtx_valid && $stable(rtx_data))
    else $error("retransmit request changed before it was taken");

endmodule
