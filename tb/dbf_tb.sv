// Debanding filter testbench

`timescale 1ns/1ps

module dbf_tb;

  localparam int MAX_CYCLES = 1 << 20;
  localparam int MAX_BEATS = 1 << 19;
  localparam int IDLE_CYCLES = 64;
  localparam int WATCHDOG_MARGIN = 2000;
  localparam int FIRST_CHECKED_CYCLE = 3;
  localparam int MAX_FAILURES = 5;
  localparam int PROGRESS_CYCLES = 20000;

  localparam int SPEC_LATENCY = (dbf_pkg::LUMA_LANES == 2) ? 15 : 14;
  localparam int LINE_CYCLES = 768 / dbf_pkg::LUMA_LANES;
  localparam logic [71:0] IDLE_WORD = {3'b000, 1'b1, 4'b0000, 64'h0};

  // Clock and ports
  logic core_clk;
  logic core_rst_n;
  logic s_axis_tvalid;
  logic [63:0] s_axis_tdata;
  logic [1:0] s_axis_tuser;
  logic s_axis_tlast;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic [1:0] m_axis_tuser;
  logic m_axis_tlast;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // The 8K120 part has the same ports, so the bench's longer cases can run on it as well
`ifdef DBF_TB_8K120
  dbf8k_top dut (
`else
  dbf_top dut (
`endif
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Test case files
  logic [71:0] stimulus [0:MAX_CYCLES-1];
  logic [103:0] expected [0:MAX_BEATS-1];
  logic [31:0] counts [0:1];

  string test_name = "";
  logic workload_run = 1'b0;
  int stimulus_cycles = 0;
  int expected_beats = 0;

  // Run state
  int cycle = 0;
  int beats_checked = 0;
  int failures = 0;
  int latency = -1;
  int line_cycles = -1;
  int last_line_start = -1;
  logic line_open = 1'b0;

  // Output log and failure limit
  logic log_outputs = 1'b0;
  logic keep_going = 1'b0;

  // Clock timing
  real period_ns = 0.709;
  int period_ps = 709;
  real quarter_ns = 0.177;
  real half_ns = 0.354;

  // Failure report
  task automatic fail(input string message);
    failures++;
    if (failures <= MAX_FAILURES) begin
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    end
  endtask

  function automatic string beat_fields(input logic [63:0] data, input logic [1:0] user, input logic last);
    return $sformatf("luma %4d %4d %4d %4d  Cb %4d  Cr %4d  tuser %0d  tlast %0d  (tdata %016h)",
                     data[9:0], data[19:10], data[29:20], data[39:30], data[49:40], data[59:50],
                     user, last, data);
  endfunction

  // Summary and verdict
  task automatic finish_run();
    $display("dbf_tb: %s: %0d cycles, %0d of %0d beats checked, %0d failures",
             test_name, cycle, beats_checked, expected_beats, failures);
    if (latency >= 0) begin
      $display("FIGURE latency_cycles %0d", latency);
    end
    if (workload_run) begin
      if (line_cycles >= 0) begin
        $display("FIGURE line_cycles %0d", line_cycles);
      end
      $display("FIGURE luma_lanes %0d", dbf_pkg::LUMA_LANES);
    end
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures", test_name, failures);
      $error("dbf_tb: %s failed", test_name);
    end
    $finish;
  endtask

  task automatic check_failures();
    if (failures >= MAX_FAILURES && !keep_going) begin
      $display("dbf_tb: %s: stopping after %0d failures", test_name, failures);
      finish_run();
    end
  endtask

  // Input drive
  task automatic drive(input logic [71:0] word);
    core_rst_n = word[68];
    s_axis_tvalid = word[67];
    s_axis_tuser = word[66:65];
    s_axis_tlast = word[64];
    s_axis_tdata = word[63:0];
  endtask

  // File access
  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case();
    string stimulus_file;
    string expected_file;
    string count_file;
    string folder;

    // Take the cases from +cases=FOLDER, tests/cases by default
    if ($value$plusargs("cases=%s", folder) == 0) begin
      folder = "tests/cases";
    end
    stimulus_file = $sformatf("%s/%s.stim.hex", folder, test_name);
    expected_file = $sformatf("%s/%s.expect.hex", folder, test_name);
    count_file = $sformatf("%s/%s.count.hex", folder, test_name);

    // Check that every file is there
    if (!file_exists(count_file) || !file_exists(stimulus_file) || !file_exists(expected_file)) begin
      fail($sformatf("missing %s, %s or %s", count_file, stimulus_file, expected_file));
      finish_run();
    end

    // Read the sizes
    counts[0] = '1;
    counts[1] = '1;
    $readmemh(count_file, counts);
    if (counts[0] == '1 || counts[1] == '1) begin
      fail($sformatf("%s does not hold two counts", count_file));
      finish_run();
    end
    if (counts[0] == 0 || counts[0] >= MAX_CYCLES || counts[1] >= MAX_BEATS) begin
      fail($sformatf("%s gives %0d cycles and %0d beats, outside 1 to %0d and 0 to %0d",
                     count_file, counts[0], counts[1], MAX_CYCLES - 1, MAX_BEATS - 1));
      finish_run();
    end
    stimulus_cycles = int'(counts[0]);
    expected_beats = int'(counts[1]);

    // Read the words between sentinels
    // Bits above the format's top bit are never set by a valid file, so a word left at all ones marks a short file
    // and an overwritten word past the count marks a long one.
    stimulus[stimulus_cycles - 1] = '1;
    stimulus[stimulus_cycles] = '1;
    $readmemh(stimulus_file, stimulus, 0, stimulus_cycles - 1);
    if (stimulus[stimulus_cycles - 1][71:69] != 0 || stimulus[stimulus_cycles] != '1) begin
      fail($sformatf("%s does not hold exactly %0d words", stimulus_file, stimulus_cycles));
      finish_run();
    end

    expected[expected_beats] = '1;
    if (expected_beats > 0) begin
      expected[expected_beats - 1] = '1;
      $readmemh(expected_file, expected, 0, expected_beats - 1);
      if (expected[expected_beats - 1][71:69] != 0 || expected[expected_beats] != '1) begin
        fail($sformatf("%s does not hold exactly %0d words", expected_file, expected_beats));
        finish_run();
      end
    end
  endtask

  // Output beat check
  task automatic check_beat();
    logic [103:0] word;
    int source_cycle;
    int beat_latency;
    logic data_differs;

    if (beats_checked >= expected_beats) begin
      fail($sformatf("extra beat %0d", beats_checked));
      if (failures <= MAX_FAILURES) begin
        $display("    actual    %s", beat_fields(m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end
      beats_checked++;
      return;
    end

    word = expected[beats_checked];
    source_cycle = int'(word[103:72]);

    // Check the latency
    beat_latency = cycle - source_cycle;
    if (latency < 0) begin
      latency = beat_latency;
      if (beat_latency != SPEC_LATENCY) begin
        fail($sformatf("beat %0d from cycle %0d has latency %0d, not %0d",
                       beats_checked, source_cycle, beat_latency, SPEC_LATENCY));
      end
    end else if (beat_latency != latency) begin
      fail($sformatf("beat %0d from cycle %0d has latency %0d, earlier beats %0d",
                     beats_checked, source_cycle, beat_latency, latency));
    end

    // Compare the fields
    data_differs = word[68] == 1'b0 && m_axis_tdata != word[63:0];
    if (data_differs || m_axis_tuser != word[66:65] || m_axis_tlast != word[64]) begin
      fail($sformatf("beat %0d from cycle %0d differs", beats_checked, source_cycle));
      if (failures <= MAX_FAILURES) begin
        if (word[68]) begin
          $display("    tdata not compared");
        end
        $display("    expected  %s", beat_fields(word[63:0], word[66:65], word[64]));
        $display("    actual    %s", beat_fields(m_axis_tdata, m_axis_tuser, m_axis_tlast));
      end
    end else if (m_axis_tdata[63:60] != 0) begin
      fail($sformatf("beat %0d has reserved bits %h", beats_checked, m_axis_tdata[63:60]));
    end

    beats_checked++;
  endtask

  // Output line rate
  // A line starts at a video beat after an end of line, a status packet or a start of frame. The interval is
  // not taken across a start of frame, because the blanking before it can have any length.
  task automatic measure_line();
    int interval;

    if (m_axis_tuser[1]) begin
      line_open = 1'b0;
      return;
    end
    if (m_axis_tuser[0]) begin
      last_line_start = cycle;
    end else if (!line_open) begin
      if (last_line_start >= 0) begin
        interval = cycle - last_line_start;
        if (line_cycles < 0) begin
          line_cycles = interval;
        end else if (interval != line_cycles) begin
          fail($sformatf("output line started %0d cycles after the one before, earlier lines %0d",
                         interval, line_cycles));
        end
      end
      last_line_start = cycle;
    end
    line_open = !m_axis_tlast;
  endtask

  // Output checks
  task automatic check_outputs();
    if ($isunknown({m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast})) begin
      fail($sformatf("unknown output: tvalid %b tuser %b tlast %b tdata %h",
                     m_axis_tvalid, m_axis_tuser, m_axis_tlast, m_axis_tdata));
      return;
    end
    if (m_axis_tvalid && log_outputs) begin
      $display("OUTPUT %0d %0d %0d %016h", cycle, m_axis_tuser, m_axis_tlast, m_axis_tdata);
    end
    if (!m_axis_tvalid) begin
      if (m_axis_tdata != 0 || m_axis_tuser != 0 || m_axis_tlast != 0) begin
        fail($sformatf("idle output not zero: tuser %b tlast %b tdata %h",
                       m_axis_tuser, m_axis_tlast, m_axis_tdata));
      end
      return;
    end
    check_beat();
    if (workload_run) begin
      measure_line();
    end
  endtask

  // Run
  initial begin : run
    int total_cycles;

    core_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    drive('0);

    // Set the clock period
    if ($value$plusargs("period_ns=%f", period_ns) == 0) begin
      period_ns = 0.709;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    if (period_ps < 4) begin
      period_ps = 709;
    end
    quarter_ns = (period_ps / 4) / 1000.0;
    half_ns = (period_ps / 2) / 1000.0;

    // Pick the test case
    if ($value$plusargs("test=%s", test_name) == 0) begin
      test_name = "none";
      fail("no +test given");
      finish_run();
    end
    if (!(test_name inside {"workload", "frames", "errors", "reset", "gaps", "noconfig", "classes",
                            "start_config", "frame_lines_a", "frame_lines_b", "frame_lines_c", "linebuf_lanes",
                            "short_line_c10", "short_lines_write", "short_lines_random"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    workload_run = test_name == "workload";
    load_case();

    // Print every output beat with +log_outputs, and run to the end with +keep_going
    // After the first failures only the count goes on, so that a long run's log stays short. The sign-off
    // bench writes no file, so the beats go to the log as OUTPUT lines.
    log_outputs = $test$plusargs("log_outputs");
    keep_going = $test$plusargs("keep_going");
    total_cycles = stimulus_cycles + IDLE_CYCLES;
    $display("dbf_tb: %s: %0d stimulus cycles, %0d expected beats, clock %0d ps, %0d luma lanes",
             test_name, stimulus_cycles, expected_beats, period_ps, dbf_pkg::LUMA_LANES);

    // Start the clock and the watchdog
    // The clock stays low for its first period, so cycle 0 ends at the first rising edge.
    fork
      begin : clock_source
        #(half_ns);
        forever begin
          #((period_ps - period_ps / 2) / 1000.0) core_clk = 1'b1;
          #(half_ns) core_clk = 1'b0;
        end
      end
      begin : watchdog
        #((total_cycles + WATCHDOG_MARGIN) * period_ps / 1000.0);
        fail($sformatf("watchdog after %0d cycles", total_cycles + WATCHDOG_MARGIN));
        finish_run();
      end
    join_none

    // Drive each cycle's word and check the outputs just before the edge that ends the cycle
    drive(stimulus[0]);
    #(quarter_ns);
    for (cycle = 0; cycle < total_cycles; cycle++) begin
      if (cycle < stimulus_cycles) begin
        drive(stimulus[cycle]);
      end else begin
        drive(IDLE_WORD);
      end
      #(half_ns);
      if (cycle >= FIRST_CHECKED_CYCLE) begin
        check_outputs();
        check_failures();
      end
      if (cycle % PROGRESS_CYCLES == PROGRESS_CYCLES - 1) begin
        $display("dbf_tb: %s: cycle %0d of %0d, %0d beats checked", test_name, cycle + 1, total_cycles,
                 beats_checked);
      end
      @(posedge core_clk);
      #(quarter_ns);
    end

    // Check the beat count
    if (beats_checked < expected_beats) begin
      fail($sformatf("%0d beats missing, first from cycle %0d", expected_beats - beats_checked,
                     int'(expected[beats_checked][103:72])));
    end
    if (workload_run) begin
      if (line_cycles < 0) begin
        fail("no two consecutive output lines to measure");
      end else if (line_cycles != LINE_CYCLES) begin
        fail($sformatf("output lines %0d cycles apart, not %0d", line_cycles, LINE_CYCLES));
      end
    end
    finish_run();
  end

endmodule
