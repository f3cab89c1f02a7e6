// 8K120 clock gate comparison testbench

`timescale 1ns/1ps

module review_clock_gates_tb;

  localparam int LINE_BEATS = 192;
  localparam int FRAME_LINES = 70;
  localparam int LUMA_MACROS = 8;
  localparam int CHROMA_MACROS = 4;
  localparam int MAX_REPORTS = 8;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        scan_en = 1'b0;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        ref_tvalid;
  logic [63:0] ref_tdata;
  logic [1:0]  ref_tuser;
  logic        ref_tlast;
  logic [15:0] scan_out;
  logic [15:0] ref_scan_out;

  // Design under review and the committed design beside it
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
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  dbf8k_top_ref ref_top (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (ref_tvalid),
    .m_axis_tdata  (ref_tdata),
    .m_axis_tuser  (ref_tuser),
    .m_axis_tlast  (ref_tlast),
    .scan_en       (scan_en),
    .scan_in       (16'd0),
    .scan_out      (ref_scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  // Memory pins of both designs
  logic [LUMA_MACROS+CHROMA_MACROS-1:0][265:0] pins_dut;
  logic [LUMA_MACROS+CHROMA_MACROS-1:0][265:0] pins_ref;

  for (genvar m = 0; m < LUMA_MACROS; m++) begin : g_luma_pins
    assign pins_dut[m] = {dut.u_linebuf.g_luma_macro[m].u_sram.ce, dut.u_linebuf.g_luma_macro[m].u_sram.we,
                          dut.u_linebuf.g_luma_macro[m].u_sram.ce ? dut.u_linebuf.g_luma_macro[m].u_sram.addr : 8'd0,
                          (dut.u_linebuf.g_luma_macro[m].u_sram.ce & dut.u_linebuf.g_luma_macro[m].u_sram.we)
                            ? dut.u_linebuf.g_luma_macro[m].u_sram.wdata : 256'd0};
    assign pins_ref[m] = {ref_top.u_linebuf.g_luma_macro[m].u_sram.ce, ref_top.u_linebuf.g_luma_macro[m].u_sram.we,
                          ref_top.u_linebuf.g_luma_macro[m].u_sram.ce ? ref_top.u_linebuf.g_luma_macro[m].u_sram.addr : 8'd0,
                          (ref_top.u_linebuf.g_luma_macro[m].u_sram.ce & ref_top.u_linebuf.g_luma_macro[m].u_sram.we)
                            ? ref_top.u_linebuf.g_luma_macro[m].u_sram.wdata : 256'd0};
  end

  for (genvar m = 0; m < CHROMA_MACROS; m++) begin : g_chroma_pins
    assign pins_dut[LUMA_MACROS+m] = {dut.u_linebuf.g_chroma_macro[m].u_sram.ce, dut.u_linebuf.g_chroma_macro[m].u_sram.we,
                                      dut.u_linebuf.g_chroma_macro[m].u_sram.ce ? dut.u_linebuf.g_chroma_macro[m].u_sram.addr : 8'd0,
                                      (dut.u_linebuf.g_chroma_macro[m].u_sram.ce & dut.u_linebuf.g_chroma_macro[m].u_sram.we)
                                        ? dut.u_linebuf.g_chroma_macro[m].u_sram.wdata : 256'd0};
    assign pins_ref[LUMA_MACROS+m] = {ref_top.u_linebuf.g_chroma_macro[m].u_sram.ce, ref_top.u_linebuf.g_chroma_macro[m].u_sram.we,
                                      ref_top.u_linebuf.g_chroma_macro[m].u_sram.ce ? ref_top.u_linebuf.g_chroma_macro[m].u_sram.addr : 8'd0,
                                      (ref_top.u_linebuf.g_chroma_macro[m].u_sram.ce & ref_top.u_linebuf.g_chroma_macro[m].u_sram.we)
                                        ? ref_top.u_linebuf.g_chroma_macro[m].u_sram.wdata : 256'd0};
  end

  // Settings copies of both designs
  logic [1023:0] settings_dut;
  logic [1023:0] settings_ref;

  assign settings_dut = {dut.u_config.luma_shadow, dut.u_config.chroma_shadow, dut.u_config.thresholds_shadow,
                         dut.u_config.count_shadow, dut.u_config.strength_shadow, dut.u_config.lines_shadow,
                         dut.u_config.luma_frame, dut.u_config.chroma_frame, dut.u_config.thresholds_frame,
                         dut.u_config.count_frame, dut.u_config.strength_frame, dut.u_config.luma_tables,
                         dut.u_config.chroma_tables, dut.u_config.step_t1, dut.u_config.step_t2, dut.u_config.step_t3,
                         dut.u_config.count_k, dut.u_config.dither_strength, dut.u_config.pattern_low};
  assign settings_ref = {ref_top.u_config.luma_shadow, ref_top.u_config.chroma_shadow, ref_top.u_config.thresholds_shadow,
                         ref_top.u_config.count_shadow, ref_top.u_config.strength_shadow, ref_top.u_config.lines_shadow,
                         ref_top.u_config.luma_frame, ref_top.u_config.chroma_frame, ref_top.u_config.thresholds_frame,
                         ref_top.u_config.count_frame, ref_top.u_config.strength_frame, ref_top.u_config.luma_tables,
                         ref_top.u_config.chroma_tables, ref_top.u_config.step_t1, ref_top.u_config.step_t2,
                         ref_top.u_config.step_t3, ref_top.u_config.count_k, ref_top.u_config.dither_strength,
                         ref_top.u_config.pattern_low};

  // Window outputs at the lane inputs, stage 5
  logic [2047:0] taps_dut;
  logic [2047:0] taps_ref;

  assign taps_dut = {dut.luma_taps, dut.cb_taps, dut.cr_taps, dut.luma_class, dut.chroma_class,
                     dut.luma_centre_copies, dut.cb_centre_copies, dut.cr_centre_copies};
  assign taps_ref = {ref_top.luma_taps, ref_top.cb_taps, ref_top.cr_taps, ref_top.luma_class, ref_top.chroma_class,
                     ref_top.luma_centre_copies, ref_top.cb_centre_copies, ref_top.cr_centre_copies};

  // Counters
  int cycle = 0;
  string phase = "power-up";
  int output_errors = 0;
  int output_beats = 0;
  int status_beats = 0;
  int pin_errors = 0;
  int settings_errors = 0;
  int settings_reset_cycles = 0;
  int tap_output_errors = 0;
  int tap_other_errors = 0;
  int tap_beats = 0;
  int unknown_controls = 0;
  int unknown_gate_enables = 0;
  int config_gate_open = 0;
  int config_gate_stray = 0;
  logic config_cause = 1'b0;
  int reports = 0;
  int first_checked = 3;
  int scan_pin_cycles = 0;
  string tap_other_phase = "";
  logic scan_state = 1'b0;
  logic scan_reset_seen = 1'b0;

  // Mark the cycles from scan shift to the end of the reset after it, where the state is not defined
  always @(negedge core_clk) begin
    if (scan_en) begin
      scan_state <= 1'b1;
      scan_reset_seen <= 1'b0;
    end else if (scan_state && dut.reset_active) begin
      scan_reset_seen <= 1'b1;
    end else if (scan_state && scan_reset_seen) begin
      scan_state <= 1'b0;
    end
  end

  task automatic report(input string message);
    if (reports < MAX_REPORTS) begin
      $display("review_clock_gates_tb: cycle %0d (%s): %s", cycle, phase, message);
    end
    reports++;
  endtask

  // Note the beats of each cycle that may open the configuration gate in the next
  always @(negedge core_clk) begin
    config_cause <= (dut.in_valid & (dut.in_user[1] | dut.in_user[0])) | (|dut.frame_start[11:2]);
  end

  // Compare in the middle of each cycle
  always @(negedge core_clk) begin
    if (cycle >= first_checked && scan_en == 1'b0) begin
      if ({m_axis_tvalid, m_axis_tdata, m_axis_tuser, m_axis_tlast} !== {ref_tvalid, ref_tdata, ref_tuser, ref_tlast}) begin
        output_errors++;
        report($sformatf("output differs: valid %b/%b user %b/%b last %b/%b data %h/%h", m_axis_tvalid, ref_tvalid,
                         m_axis_tuser, ref_tuser, m_axis_tlast, ref_tlast, m_axis_tdata, ref_tdata));
      end
      if ($isunknown({m_axis_tvalid, m_axis_tuser, m_axis_tlast})) begin
        unknown_controls++;
        report("unknown control output");
      end
      if (!m_axis_tvalid && m_axis_tdata != '0) begin
        output_errors++;
        report("data between beats is not zero");
      end
      if (m_axis_tvalid && m_axis_tuser == 2'b10) begin
        status_beats++;
      end else if (m_axis_tvalid) begin
        output_beats++;
      end
      if (pins_dut !== pins_ref && scan_state) begin
        scan_pin_cycles++;
      end else if (pins_dut !== pins_ref) begin
        pin_errors++;
        for (int m = 0; m < LUMA_MACROS + CHROMA_MACROS; m++) begin
          if (pins_dut[m] !== pins_ref[m]) begin
            report($sformatf("memory %0d pins differ: ce %b/%b we %b/%b address %h/%h data %0s", m, pins_dut[m][265],
                             pins_ref[m][265], pins_dut[m][264], pins_ref[m][264], pins_dut[m][263:256],
                             pins_ref[m][263:256], pins_dut[m][255:0] === pins_ref[m][255:0] ? "equal"
                             : $sformatf("%h/%h", pins_dut[m][255:0], pins_ref[m][255:0])));
          end
        end
      end
      if (settings_dut !== settings_ref) begin
        if (dut.reset_active) begin
          settings_reset_cycles++;
        end else begin
          settings_errors++;
          report("settings differ");
        end
      end
      if (!dut.reset_active && $isunknown({dut.config_load_enable, dut.u_linebuf.u_gate_advance.enable})) begin
        unknown_gate_enables++;
        report("unknown gate enable after reset");
      end

      // Count the configuration gate's open cycles that no configuration beat, start of frame or reset explains
      if (!dut.reset_active && !scan_state && dut.u_gate_config.enable) begin
        config_gate_open++;
        if (!config_cause) begin
          config_gate_stray++;
          report("configuration gate open without a configuration beat, start of frame or reset");
        end
      end
      if (dut.u_frame_ctrl.accept_pipe[5]) begin
        tap_beats++;
        if (taps_dut !== taps_ref) begin
          if (dut.u_frame_ctrl.output_pipe[5]) begin
            tap_output_errors++;
            report("window taps of an output beat differ");
          end else begin
            tap_other_errors++;
            if (phase != tap_other_phase) begin
              $display("review_clock_gates_tb: cycle %0d (%s): first tap difference of the phase, beat %0d at stage 5",
                       cycle, phase, 6 * dut.u_linebuf.stage_word[5] + dut.u_linebuf.stage_phase[5]);
              tap_other_phase = phase;
            end
          end
        end
      end
    end
  end

  // Drive one beat or an idle cycle in the next cycle
  task automatic drive(input logic valid, input logic [63:0] data, input logic [1:0] user, input logic last);
    @(negedge core_clk);
    cycle++;
    s_axis_tvalid = valid;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      drive(1'b0, '0, '0, 1'b0);
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data, input logic last);
    drive(1'b1, {address, 16'd0, data}, 2'b10, last);
  endtask

  // Send a line of some beats, with idle cycles before each beat (gap -1 gives random gaps)
  task automatic send_line(input int beats, input logic start, input int gap);
    for (int b = 0; b < beats; b++) begin
      int wait_cycles;
      wait_cycles = (gap < 0) ? (($urandom % 4 == 0) ? 1 + $urandom % 3 : 0) : gap;
      if (b > 0) begin
        idle(wait_cycles);
      end
      drive(1'b1, {4'd0, 10'($urandom), 10'($urandom), 10'($urandom), 10'($urandom), 10'($urandom), 10'($urandom)},
            {1'b0, start && b == 0}, b == beats - 1);
    end
  endtask

  // Write a full configuration, then the pattern
  task automatic configure(input int strength, input int lines, input int pattern_words);
    for (int a = 0; a < 16; a++) begin
      write_register(16'(a), $urandom, 1'b0);
    end
    write_register(16'h0010, {2'b00, 10'd40, 10'd12, 10'd3}, 1'b0);
    write_register(16'h0011, 32'd5, 1'b0);
    write_register(16'h0012, 32'(strength), 1'b0);
    write_register(16'h0013, 32'(lines), pattern_words == 0);
    for (int w = 0; w < pattern_words; w++) begin
      write_register(16'h1000 + 16'(2 * w), $urandom, 1'b0);
      write_register(16'h1001 + 16'(2 * w), $urandom, w == pattern_words - 1);
    end
  endtask

  task automatic reset(input int cycles);
    @(negedge core_clk);
    cycle++;
    core_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    repeat (cycles - 1) begin
      @(negedge core_clk);
      cycle++;
    end
    @(negedge core_clk);
    cycle++;
    core_rst_n = 1'b1;
    // Cycle R, then R+1, so the next drive is at R+2
    @(negedge core_clk);
    cycle++;
  endtask

  // A frame of lines that mixes gaps, back-to-back beats and short lines
  task automatic mixed_frame(input int lines, input int stop_line, input int stop_beat);
    for (int y = 0; y < lines; y++) begin
      int beats;
      int gap;
      beats = LINE_BEATS;
      gap = y % 3 == 0 ? 0 : (y % 3 == 1 ? 1 : -1);
      if (y >= 10 && y <= 21) begin
        beats = y - 9;
        gap = 0;
      end
      if (y == 40 || y == 65) begin
        beats = 10;
        gap = 0;
      end
      if (y == stop_line) begin
        beats = stop_beat;
      end
      if (y % 8 == 0) begin
        $display("review_clock_gates_tb: cycle %0d: line %0d, %0d beats, gap %0d", cycle, y, beats, gap);
      end
      send_line(beats, y == 0, gap);
      if (y == stop_line) begin
        return;
      end
    end
  endtask

  initial begin
    process::self().srandom(7);

    // Power-up reset of the minimum length, then a configuration beat at R+2
    $display("review_clock_gates_tb: cycle %0d: core_rst_n low for 2 cycles from power-up", cycle);
    reset(2);
    phase = "frame A";
    $display("review_clock_gates_tb: cycle %0d: configuration in the first accepted cycle", cycle);
    configure(6, FRAME_LINES, 256);
    idle(3);
    mixed_frame(FRAME_LINES, -1, 0);

    // New settings in the blanking right behind the last beat, start of frame in the next cycle
    phase = "frame B";
    $display("review_clock_gates_tb: cycle %0d: three-beat packet and a start of frame behind frame A", cycle);
    write_register(16'h0012, 32'd13, 1'b0);
    write_register(16'h0000, 32'h1234_5678, 1'b0);
    write_register(16'h0008, 32'h8765_4321, 1'b1);
    mixed_frame(FRAME_LINES, 66, 100);

    // Reset in mid-line, then a start of frame in the first accepted cycle
    phase = "frame C";
    $display("review_clock_gates_tb: cycle %0d: reset in mid-line", cycle);
    reset(2);
    mixed_frame(66, -1, 0);
    idle(30);

    // Scan shift in blanking, then reset and traffic
    phase = "scan";
    $display("review_clock_gates_tb: cycle %0d: scan_en high for 40 cycles", cycle);
    @(negedge core_clk);
    cycle++;
    scan_en = 1'b1;
    repeat (40) begin
      @(negedge core_clk);
      cycle++;
      s_axis_tvalid = $urandom;
      s_axis_tdata = {$urandom, $urandom};
      s_axis_tuser = $urandom;
      s_axis_tlast = $urandom;
    end
    s_axis_tvalid = 1'b0;
    scan_en = 1'b0;
    idle(5);
    phase = "frame D";
    reset(2);
    configure(9, 66, 8);
    mixed_frame(66, -1, 0);
    idle(40);

    $display("review_clock_gates_tb: %0d cycles, %0d video and %0d status beats compared", cycle, output_beats, status_beats);
    $display("review_clock_gates_tb: output differences %0d, memory pin differences %0d, and %0d cycles between scan and reset",
             output_errors, pin_errors, scan_pin_cycles);
    $display("review_clock_gates_tb: settings differences %0d outside reset, %0d cycles inside reset", settings_errors,
             settings_reset_cycles);
    $display("review_clock_gates_tb: window beats %0d, tap differences %0d at output beats, %0d at other beats", tap_beats,
             tap_output_errors, tap_other_errors);
    $display("review_clock_gates_tb: unknown control outputs %0d, unknown gate enables %0d", unknown_controls,
             unknown_gate_enables);
    $display("review_clock_gates_tb: configuration gate open in %0d cycles outside reset, %0d of them without a cause",
             config_gate_open, config_gate_stray);
    if (output_errors != 0 || pin_errors != 0 || settings_errors != 0 || tap_output_errors != 0 || unknown_controls != 0
        || unknown_gate_enables != 0 || config_gate_stray != 0 || output_beats == 0 || status_beats == 0) begin
      $display("review_clock_gates_tb: FAIL");
    end else begin
      $display("review_clock_gates_tb: PASS");
    end
    $finish;
  end

endmodule
