// Reduction lane testbench
module rob_lane_tb;
  import rob_pkg::*;

  // slot counts of 16 and 8 lanes, each on its own lane and stall pattern
  localparam int CONFIGS = 2;
  localparam int CONFIG_SLOTS [CONFIGS] = '{4, 8};
  localparam int LATENCY = 6;
  localparam int MAX_CASES = 8192;
  localparam int MAX_CONTRIBUTORS = 8;

  logic clk_core = 1'b0;
  logic scan_en = 1'b0;

  always #1 clk_core = ~clk_core;

  // vectors
  int          case_count;
  int          group_size [MAX_CASES];
  logic [15:0] contributions [MAX_CASES][MAX_CONTRIBUTORS];
  logic [15:0] expected [MAX_CASES];
  string       category [MAX_CASES];
  bit          loaded = 1'b0;
  int          stall_percent = 20;

  task automatic read_vectors(input string path);
    int    handle;
    int    fields;
    string line;
    int    size;
    int    x [MAX_CONTRIBUTORS];
    int    sum;
    string name;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "lane: cannot open %s", path);
    end
    case_count = 0;
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() < 2 || line.substr(0, 1) == "//") begin
        continue;
      end
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %s",
                       size, x[0], x[1], x[2], x[3], x[4], x[5], x[6], x[7], sum, name);
      if (fields != 11 || size < 4 || size > MAX_CONTRIBUTORS || case_count == MAX_CASES) begin
        $fatal(1, "lane: bad vector line: %s", line);
      end
      group_size[case_count] = size;
      for (int k = 0; k < MAX_CONTRIBUTORS; k++) begin
        contributions[case_count][k] = x[k][15:0];
      end
      expected[case_count] = sum[15:0];
      category[case_count] = name;
      case_count++;
    end
    $fclose(handle);
  endtask

  int passed [CONFIGS];
  int failed [CONFIGS];
  bit done [CONFIGS];

  for (genvar g = 0; g < CONFIGS; g++) begin : g_config
    localparam int SLOTS = CONFIG_SLOTS[g];

    logic        advance = 1'b0;
    logic        first = 1'b0;
    logic        last = 1'b0;
    logic [15:0] element = 16'h0000;
    logic        result_valid;
    logic [15:0] result;

    rob_lane #(
      .SLOTS (SLOTS)
    ) dut (
      .clk_core     (clk_core),
      .scan_en      (scan_en),
      .advance      (advance),
      .first        (first),
      .last         (last),
      .element      (element),
      .result_valid (result_valid),
      .result       (result)
    );

    // scoreboard
    int advances = 0;
    int current_case = -1;
    bit checking = 1'b0;
    int due_case [$];
    int due_advance [$];

    // Sample at the rising edge. An advance with last books its case, and
    // every later advance either takes the booked result or must show none.
    always @(posedge clk_core) begin
      if (checking) begin
        if ($isunknown(result_valid)) begin
          failed[g]++;
          $error("lane %0d slots: result_valid unknown at advance %0d", SLOTS, advances);
        end
        else if (advance && due_advance.size() > 0 && due_advance[0] == advances) begin
          int index;
          index = due_case.pop_front();
          void'(due_advance.pop_front());
          if (result_valid !== 1'b1) begin
            failed[g]++;
            $error("lane %0d slots: case %0d (%s) missing at advance %0d",
                   SLOTS, index, category[index], advances);
          end
          else if (result !== expected[index]) begin
            failed[g]++;
            $error("lane %0d slots: case %0d (%s) gave %h, expected %h",
                   SLOTS, index, category[index], result, expected[index]);
          end
          else begin
            passed[g]++;
          end
          if ((passed[g] + failed[g]) % 1024 == 0) begin
            $display("lane %0d slots: %0d of %0d results checked, %0d failed",
                     SLOTS, passed[g] + failed[g], case_count, failed[g]);
          end
        end
        else if (result_valid) begin
          failed[g]++;
          $error("lane %0d slots: result %h at advance %0d without a case (advance %b)",
                 SLOTS, result, advances, advance);
        end
        if (advance && last) begin
          due_case.push_back(current_case);
          due_advance.push_back(advances + LATENCY);
        end
      end
      if (advance) begin
        advances++;
      end
    end

    // Stalls show random inputs, which the lane must ignore.
    task automatic stall_randomly();
      while ($urandom_range(99) < stall_percent) begin
        advance = 1'b0;
        first = 1'($urandom_range(1));
        last = 1'($urandom_range(1));
        element = 16'($urandom_range(16'hffff));
        @(negedge clk_core);
      end
    endtask

    task automatic send(input logic [15:0] value, input bit is_first, input bit is_last, input int index);
      stall_randomly();
      advance = 1'b1;
      first = is_first;
      last = is_last;
      element = value;
      current_case = index;
      @(negedge clk_core);
      advance = 1'b0;
    endtask

    task automatic send_idle(input int count);
      for (int i = 0; i < count; i++) begin
        send(16'($urandom_range(16'hffff)), 1'b0, 1'b0, -1);
      end
    endtask

    initial begin
      int rotations;

      wait (loaded);
      if (case_count % SLOTS != 0) begin
        $fatal(1, "lane %0d slots: %0d cases do not fill whole rotations", SLOTS, case_count);
      end
      rotations = case_count / SLOTS;

      // The lane has no reset, so flush its flag pipeline before checking.
      @(negedge clk_core);
      send_idle(LATENCY);
      checking = 1'b1;

      for (int r = 0; r < rotations; r++) begin
        int base;
        int size;
        base = r * SLOTS;
        size = group_size[base];
        for (int s = 1; s < SLOTS; s++) begin
          if (group_size[base + s] != size) begin
            $fatal(1, "lane %0d slots: rotation %0d mixes group sizes", SLOTS, r);
          end
        end

        // one contributor of every slot in turn
        for (int k = 0; k < size; k++) begin
          for (int s = 0; s < SLOTS; s++) begin
            send(contributions[base + s][k], k == 0, k == size - 1, base + s);
          end
        end

        // now and then whole idle rotations between groups
        if ($urandom_range(7) == 0) begin
          send_idle(SLOTS * $urandom_range(1, 3));
        end
      end

      // drain
      send_idle(LATENCY + SLOTS);
      repeat (4) @(negedge clk_core);
      if (due_case.size() != 0) begin
        failed[g] += due_case.size();
        $error("lane %0d slots: %0d results never came", SLOTS, due_case.size());
      end
      $display("lane %0d slots: %0d passed, %0d failed, %0d advances",
               SLOTS, passed[g], failed[g], advances);
      done[g] = 1'b1;
    end
  end

  initial begin
    string path;
    int    total_passed;
    int    total_failed;

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/lane_vectors.hex";
    end
    void'($value$plusargs("stall=%d", stall_percent));
    read_vectors(path);
    $display("lane: %0d cases from %s, %0d%% stalls, slot counts 4 and 8", case_count, path, stall_percent);
    loaded = 1'b1;

    wait (done[0] && done[1]);
    total_passed = passed[0] + passed[1];
    total_failed = failed[0] + failed[1];
    if (total_passed != CONFIGS * case_count && total_failed == 0) begin
      total_failed = 1;
    end
    $display("%0d passed, %0d failed", total_passed, total_failed);
    if (total_failed != 0) begin
      $error("lane: FAIL");
    end
    $finish;
  end

endmodule
