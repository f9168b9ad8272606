// Testbench data, expected results and error reporting
package rob_tb_common;
  import rob_pkg::*;
  import rob_tb_reference::*;

  localparam int MODE_NORMAL = 0;
  localparam int MODE_SPECIAL = 1;

  // directed cases take the first DIRECTED_CASES of every 64 element positions
  localparam int DIRECTED_CASES = 26;
  localparam int SEQUENCE_MASK = (1 << SEQUENCE_BITS) - 1;

  // cycles past 16 * (TIMEOUT + 1) by which the first report of a sequence is transferred
  localparam int REPORT_MARGIN = 145;

  // Errors of every bench unit; the run stops once too many have been printed
  localparam int ERROR_PRINT_LIMIT = 30;
  int unsigned error_count = 0;

  function automatic void bench_error(input string unit_name, input string message);
    error_count++;
    if (error_count <= ERROR_PRINT_LIMIT) begin
      $display("ERROR [%s] %s", unit_name, message);
    end
  endfunction

  // Queued beat: descriptor plus what its data is made from
  typedef struct packed {
    logic [31:0]          salt;
    logic [1:0]           mode;
    logic                 corrupt;
    logic [DESC_BITS-1:0] desc;
  } beat_t;

  function automatic logic [DESC_BITS-1:0] make_desc(input int unsigned sequence_number, input int unsigned contributor, input int unsigned beat);
    return {contributor[7:0], sequence_number[SEQUENCE_BITS-1:0], beat[3:0]};
  endfunction

  function automatic int unsigned desc_contributor(input logic [DESC_BITS-1:0] desc);
    return 32'(desc[39:32]);
  endfunction

  function automatic int unsigned desc_sequence(input logic [DESC_BITS-1:0] desc);
    return 32'(desc[31:4]);
  endfunction

  function automatic int unsigned desc_beat(input logic [DESC_BITS-1:0] desc);
    return 32'(desc[3:0]);
  endfunction

  // Serial arithmetic on 28-bit sequence numbers
  function automatic int unsigned seq_add(input int unsigned a, input int b);
    return (a + b) & SEQUENCE_MASK;
  endfunction

  function automatic int unsigned seq_distance(input int unsigned from_seq, input int unsigned to_seq);
    return (to_seq - from_seq) & SEQUENCE_MASK;
  endfunction

  function automatic bit seq_at_or_below(input int unsigned a, input int unsigned b);
    return seq_distance(a, b) < (1 << (SEQUENCE_BITS - 1));
  endfunction

  // 32-bit hash of the element coordinates
  function automatic int unsigned mix(input int unsigned salt, input int unsigned sequence_number, input int unsigned contributor,
                                      input int unsigned beat, input int unsigned element);
    int unsigned h;
    h = salt * 32'h165667B1;
    h = h ^ (sequence_number * 32'h9E3779B1);
    h = (h ^ (h >> 15)) * 32'h2C1B3C6D;
    h = h ^ (contributor * 32'h85EBCA77) ^ (beat * 32'hC2B2AE3D) ^ (element * 32'h27D4EB2F);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Directed cases for special values, contributors 0 to 4
  function automatic logic [15:0] directed_value(input int index, input int contributor);
    logic [15:0] row [5];
    case (index)
      0:  row = '{16'h7F80, 16'hFF80, 16'h3F80, 16'h0000, 16'h0000};
      1:  row = '{16'h7F80, 16'h3F80, 16'hC000, 16'h4000, 16'h0000};
      2:  row = '{16'h7F81, 16'h3F80, 16'h0000, 16'h0000, 16'h0000};
      3:  row = '{16'hFFC1, 16'h3F80, 16'h0000, 16'h0000, 16'h0000};
      4:  row = '{16'h3F80, 16'hBF80, 16'h0000, 16'h8000, 16'h0000};
      5:  row = '{16'h8000, 16'h8000, 16'h8000, 16'h8000, 16'h8000};
      6:  row = '{16'h8000, 16'h0000, 16'h8000, 16'h8000, 16'h8000};
      7:  row = '{16'h4049, 16'hC049, 16'h8000, 16'h8000, 16'h8000};
      8:  row = '{16'h3F80, 16'h3B80, 16'h0000, 16'h0000, 16'h0000};
      9:  row = '{16'h3F81, 16'h3B80, 16'h0000, 16'h0000, 16'h0000};
      10: row = '{16'hBF81, 16'hBB80, 16'h8000, 16'h8000, 16'h8000};
      11: row = '{16'h7F7F, 16'h7B00, 16'h0000, 16'h0000, 16'h0000};
      12: row = '{16'hFF7F, 16'hFB00, 16'h8000, 16'h8000, 16'h8000};
      13: row = '{16'h7F7F, 16'h7A80, 16'h0000, 16'h0000, 16'h0000};
      14: row = '{16'h7F7F, 16'h7F7F, 16'h7F7F, 16'h0000, 16'h0000};
      15: row = '{16'h7F7F, 16'h7F7F, 16'hFF80, 16'h0000, 16'h0000};
      16: row = '{16'h0001, 16'h0001, 16'h0001, 16'h0001, 16'h0001};
      17: row = '{16'h807F, 16'h0080, 16'h0000, 16'h0000, 16'h0000};
      18: row = '{16'h0100, 16'h8081, 16'h0000, 16'h0000, 16'h0000};
      19: row = '{16'h3F80, 16'h4B80, 16'hCB80, 16'h3F80, 16'h0000};
      20: row = '{16'h4B80, 16'h4040, 16'hCB80, 16'h0000, 16'h0000};
      21: row = '{16'h3FFF, 16'h3B80, 16'h0000, 16'h0000, 16'h0000};
      22: row = '{16'h7F7F, 16'hFF7F, 16'h3F80, 16'h0000, 16'h0000};
      23: row = '{16'h3F80, 16'h3B81, 16'h0000, 16'h0000, 16'h0000};
      24: row = '{16'h0080, 16'h8080, 16'h0000, 16'h0000, 16'h8000};
      default: row = '{16'h8001, 16'h0001, 16'h8000, 16'h8000, 16'h8000};
    endcase
    if (contributor < 5) begin
      return row[contributor];
    end
    return 16'h0000;
  endfunction

  // Sums that cancel all but their lowest bits, so that the adder normalizes by m + 1 places. Rows 0 to 22
  // add 1 + 2^-m to -1 and rows 23 to 31 add 2^-m - 1 to +1, with the sign turning with m.
  function automatic logic [15:0] cancel_value(input int index, input int contributor);
    int          steps [9] = '{3, 4, 7, 8, 11, 12, 15, 16, 19};
    int          m;
    logic [15:0] one;
    logic [15:0] lowest;
    logic [15:0] row [5];
    m = (index < 23) ? index + 1 : steps[index - 23];
    one = {m[0], 15'h3F80};
    lowest = {m[0], 8'(127 - m), 7'd0};
    if (index < 23) begin
      row = '{one, lowest, one ^ 16'h8000, 16'h0000, 16'h0000};
    end else begin
      row = '{lowest, one ^ 16'h8000, one, 16'h0000, 16'h0000};
    end
    if (contributor < 5) begin
      return row[contributor];
    end
    return 16'h0000;
  endfunction

  // Special values drawn at random in the special mode
  function automatic logic [15:0] pool_value(input int unsigned index);
    case (index % 25)
      0:  return 16'h0000;
      1:  return 16'h8000;
      2:  return 16'h0001;
      3:  return 16'h8001;
      4:  return 16'h007F;
      5:  return 16'h807F;
      6:  return 16'h0080;
      7:  return 16'h8080;
      8:  return 16'h7F7F;
      9:  return 16'hFF7F;
      10: return 16'h7F80;
      11: return 16'hFF80;
      12: return 16'h7FC0;
      13: return 16'h7F81;
      14: return 16'hFFC1;
      15: return 16'h3F80;
      16: return 16'hBF80;
      17: return 16'h3B80;
      18: return 16'h4B80;
      19: return 16'hCB80;
      20: return 16'h3F81;
      21: return 16'h7B00;
      22: return 16'hFB00;
      23: return 16'h0100;
      default: return 16'h8081;
    endcase
  endfunction

  // One BF16 element of one contributor's packet
  function automatic logic [15:0] element_value(input int unsigned salt, input int mode, input int unsigned sequence_number,
                                                input int unsigned contributor, input int unsigned beat, input int unsigned element);
    int unsigned h;
    int unsigned position;
    int unsigned exponent;
    h = mix(salt, sequence_number, contributor, beat, element);

    // draw the special mode from directed cases, the pool and raw bits
    if (mode == MODE_SPECIAL) begin

      // give every element of every bank each cancelling sum within two sequences of the bank
      if (((sequence_number >> 3) & 14) == 6) begin
        return cancel_value(int'((((sequence_number >> 3) & 1) * 16 + beat + element) % 32), int'(contributor));
      end
      position = (sequence_number * 7 + beat * 16 + element) % 64;
      if (position < DIRECTED_CASES) begin
        return directed_value(position, contributor);
      end
      case (h[29:28])
        2'd0:    return pool_value(32'(h[23:16]));
        2'd1:    return h[15:0];
        default: return {h[31], 5'b00000, h[26:24], h[6:0]};
      endcase
    end

    // keep most exponents close together so that sums round often
    if (h[27:24] == 4'd0) begin
      exponent = 32'(h[23:16]);
      if (exponent == 255) begin
        exponent = 254;
      end
    end else begin
      exponent = 112 + 32'(h[20:16]);
    end
    return {h[31], exponent[7:0], h[6:0]};
  endfunction

  function automatic logic [BEAT_BITS-1:0] beat_data(input int unsigned salt, input int mode, input int unsigned sequence_number,
                                                     input int unsigned contributor, input int unsigned beat);
    logic [BEAT_BITS-1:0] data;
    for (int i = 0; i < ELEMENTS; i++) begin
      data[16*i +: 16] = element_value(salt, mode, sequence_number, contributor, beat, i);
    end
    return data;
  endfunction

  // Data presented for a queued beat; a corrupt beat carries data that no result may contain
  function automatic logic [BEAT_BITS-1:0] queued_beat_data(input beat_t item);
    if (item.corrupt) begin
      return beat_data(item.salt ^ 32'h5A5A_0F0F, MODE_NORMAL, desc_sequence(item.desc) ^ 32'h0ABC_DEF,
                       desc_contributor(item.desc), desc_beat(item.desc));
    end
    return beat_data(item.salt, int'(item.mode), desc_sequence(item.desc), desc_contributor(item.desc), desc_beat(item.desc));
  endfunction

  // Expected result beat
  function automatic logic [BEAT_BITS-1:0] expected_beat(input int unsigned salt, input int mode, input int unsigned sequence_number,
                                                         input int unsigned beat, input int group_size);
    logic [BEAT_BITS-1:0] data;
    logic [15:0]          values [8];
    for (int i = 0; i < ELEMENTS; i++) begin
      for (int c = 0; c < 8; c++) begin
        values[c] = (c < group_size) ? element_value(salt, mode, sequence_number, c, beat, i) : 16'h0000;
      end
      data[16*i +: 16] = reduce_element(values, group_size);
    end
    return data;
  endfunction

endpackage
