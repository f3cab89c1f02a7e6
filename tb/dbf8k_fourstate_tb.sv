// Four-state reset testbench of the 8K120 part

`timescale 1ns/1ps

module dbf8k_fourstate_tb;

  localparam real HALF_NS = 0.3545;
  localparam int RESET_CYCLES = 2;
  localparam int FIRST_CHECKED_CYCLE = RESET_CYCLES + 1;
  localparam int FIRST_BEAT_CYCLE = RESET_CYCLES + 2;
  localparam int LINE_BEATS = 192;
  localparam int BEAT_SPACING = 1;
  localparam int DRAIN_CYCLES = 64;
  localparam int STATUS_BEATS = 3;
  localparam int MAX_REPORTS = 5;
  localparam int FLAG_LSB = 16;
  localparam int FLAG_MSB = 24;

  // Clock and ports
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        s_axis_tvalid;
  logic [63:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dbf8k_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(HALF_NS) core_clk = ~core_clk;

  int cycle = 0;
  int unknown_cycles = 0;
  int unknown_data_cycles = 0;
  int unknown_flag_beats = 0;
  int status_beats = 0;
  int other_beats = 0;
  int last_flags = 0;

  // Drive one beat, or an idle cycle
  task automatic drive(input logic valid, input logic [63:0] data, input logic [1:0] user, input logic last);
    s_axis_tvalid = valid;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
  endtask

  // Check the control outputs in the middle of the cycle
  task automatic check_outputs();
    if (cycle < FIRST_CHECKED_CYCLE) begin
      return;
    end
    if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast})) begin
      unknown_cycles++;
      if (unknown_cycles <= MAX_REPORTS) begin
        $display("dbf8k_fourstate_tb: cycle %0d: unknown control output: tvalid %b tuser %b tlast %b",
                 cycle, m_axis_tvalid, m_axis_tuser, m_axis_tlast);
      end
      return;
    end
    if ($isunknown(m_axis_tdata)) begin
      unknown_data_cycles++;
    end
    if (m_axis_tvalid && m_axis_tuser == 2'b10) begin
      if (status_beats % STATUS_BEATS == 0 && $isunknown(m_axis_tdata[FLAG_MSB:FLAG_LSB])) begin
        unknown_flag_beats++;
        $display("dbf8k_fourstate_tb: cycle %0d: unknown status flags %b", cycle, m_axis_tdata[FLAG_MSB:FLAG_LSB]);
      end
      status_beats++;
      last_flags = {last_flags, m_axis_tlast};
    end else if (m_axis_tvalid) begin
      other_beats++;
    end
  endtask

  // Step to the middle of the next cycle
  task automatic next_cycle();
    @(negedge core_clk);
    cycle++;
    check_outputs();
  endtask

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    core_rst_n = 1'b0;
    drive(1'b0, '0, '0, 1'b0);
    $display("dbf8k_fourstate_tb: reset low for %0d cycles from an unknown state", RESET_CYCLES);

    // Hold reset at its minimum length
    while (cycle < RESET_CYCLES) begin
      next_cycle();
    end
    core_rst_n = 1'b1;
    while (cycle < FIRST_BEAT_CYCLE) begin
      next_cycle();
    end

    // Set a frame of one line, so that the frame ends and a status packet leaves
    $display("dbf8k_fourstate_tb: cycle %0d: configuration beat, frame_lines = 1", cycle);
    drive(1'b1, {16'h0013, 16'h0000, 32'd1}, 2'b10, 1'b1);
    next_cycle();
    drive(1'b0, '0, '0, 1'b0);
    next_cycle();

    // Send the line, one beat in every other cycle
    $display("dbf8k_fourstate_tb: cycle %0d: start of frame, %0d beats", cycle, LINE_BEATS);
    for (int beat = 0; beat < LINE_BEATS; beat++) begin
      drive(1'b1, {4'h0, 10'(beat), 10'(beat), 10'(beat), 10'(beat + 3), 10'(beat + 2), 10'(beat)},
            {1'b0, beat == 0}, beat == LINE_BEATS - 1);
      next_cycle();
      drive(1'b0, '0, '0, 1'b0);
      for (int gap = 1; gap < BEAT_SPACING; gap++) begin
        next_cycle();
      end
    end

    // Let the status packet leave
    for (int idle = 0; idle < DRAIN_CYCLES; idle++) begin
      next_cycle();
    end

    $display("dbf8k_fourstate_tb: %0d cycles checked from cycle %0d, %0d with an unknown control output",
             cycle - FIRST_CHECKED_CYCLE + 1, FIRST_CHECKED_CYCLE, unknown_cycles);
    $display("dbf8k_fourstate_tb: %0d status beats (TLAST %b), %0d other beats, %0d cycles with unknown data",
             status_beats, last_flags[STATUS_BEATS-1:0], other_beats, unknown_data_cycles);
    $display("dbf8k_fourstate_tb: %0d status beats with unknown flags", unknown_flag_beats);
    if (unknown_cycles != 0) begin
      $error("dbf8k_fourstate_tb: FAIL, a control output is unknown after reset");
    end else if (unknown_flag_beats != 0) begin
      $error("dbf8k_fourstate_tb: FAIL, unknown control output: status flags in %0d beats", unknown_flag_beats);
    end else if (status_beats != STATUS_BEATS || last_flags[STATUS_BEATS-1:0] != 3'b001 || other_beats != 0) begin
      $error("dbf8k_fourstate_tb: FAIL, expected one status packet of %0d beats and no other beat", STATUS_BEATS);
    end else begin
      $display("dbf8k_fourstate_tb: PASS");
    end
    $finish;
  end

endmodule
