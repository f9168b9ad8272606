// Scan shift testbench
`timescale 1ns / 1ps

module rob_scan_tb;

`ifdef SCAN_ENGINE
  localparam int CHAINS = 40;
`else
  localparam int CHAINS = 4;
`endif
  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN = 64;
  localparam int STRIDE = 64;
  localparam int SHOWN_MISSES = 3;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int     length [CHAINS];
  int     inversions [CHAINS];
  string  first_flop [CHAINS];
  string  last_flop [CHAINS];
  int     checked [CHAINS];
  int     misses [CHAINS];
  int     longest;
  int     span;

  // shift clock at 100 MHz
  always #(PERIOD_NS / 2) clock = ~clock;

  // design with scan held on
  // Functional inputs are left open, because with scan_en high no flip-flop takes its D input.
`ifdef SCAN_ENGINE
  rob_engine dut (
    .clk_core   (clock),
    .clk_axil   (clock),
    .rst_core_n (1'b1),
    .rst_axil_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  rob_bank dut (
    .clk_core  (clock),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Read the chain report
  task automatic read_report(input string path);
    int    file;
    string line;
    int    chain;
    int    chain_length;
    int    chain_inversions;
    string first;
    string last;
    string clock_name;
    bit    seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open the chain report %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if ($sscanf(line, "%d %d %s %s %s %d", chain, chain_length, first, last, clock_name, chain_inversions) != 6) begin
        continue;
      end
      if (chain < 0 || chain >= CHAINS || seen[chain]) begin
        $fatal(1, "scan: chain %0d in %s is out of range or listed twice", chain, path);
      end
      seen[chain] = 1'b1;
      length[chain] = chain_length;
      inversions[chain] = chain_inversions;
      first_flop[chain] = first;
      last_flop[chain] = last;
    end
    $fclose(file);
    foreach (seen[chain_index]) begin
      if (!seen[chain_index] || length[chain_index] < 1) begin
        $fatal(1, "scan: chain %0d is missing from %s", chain_index, path);
      end
    end
  endtask

  // Bit t of the pattern shifted into a chain
  // Alternating bits come first, then walking ones that sit at a different offset in each chain.
  function automatic logic pattern(int chain, int t);
    if (t < span) begin
      return logic'((t + chain) % 2);
    end
    if (t < 2 * span) begin
      return logic'((t - span) % STRIDE == chain % STRIDE);
    end
    return 1'b0;
  endfunction

  initial begin
    string report;
    int    cycles;
    logic  expected;
    bit    failed;

    if (!$value$plusargs("chains=%s", report)) begin
      $fatal(1, "scan: give the chain report as +chains=FILE");
    end
    read_report(report);
    longest = 0;
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
    end
    span = longest + MARGIN;
    cycles = 2 * span + longest;
    $display("scan: %0d chains from %s, longest %0d flip-flops, %0d shift cycles", CHAINS, report, longest, cycles);

    // Shift the patterns through every chain
    // After rising edge m the last flip-flop holds pattern bit m - length, inverted once a stage.
    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, edge_count - 1);
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count < length[chain] || edge_count - length[chain] >= 2 * span) begin
          continue;
        end
        expected = pattern(chain, edge_count - length[chain]) ^ logic'(inversions[chain] % 2);
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if (misses[chain] < SHOWN_MISSES) begin
            $display("scan: chain %0d after edge %0d: scan_out %b, expected %b", chain, edge_count, scan_out[chain], expected);
          end
          misses[chain]++;
        end
      end
      if (edge_count % 2000 == 0) begin
        $display("scan: %0d of %0d cycles shifted", edge_count, cycles);
      end
    end

    // Report each chain
    failed = 1'b0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %0d, %0d flip-flops, %0s, %0d bits checked, %0d misses, %0s", chain, length[chain],
               inversions[chain] % 2 ? "inverting" : "not inverting", checked[chain], misses[chain],
               misses[chain] == 0 && checked[chain] == 2 * span ? "pass" : "FAIL");
      if (misses[chain] != 0 || checked[chain] != 2 * span) begin
        failed = 1'b1;
      end
    end
    if (failed) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
