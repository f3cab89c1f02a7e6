// Register and memory activity monitor

module dbf_activity_monitor;

  localparam int CLASSES = 3;
  localparam int MACROS = 13;
  localparam int LANE_STAGES = dbf_pkg::LANE_STAGES;
  localparam int WINDOW_STAGE = dbf_pkg::WINDOW_STAGE;
  localparam int FIRST_OUTPUT_LINE = 64;

  // Cycle classes: vertical blanking, lines with no output, output lines
  localparam string CLASS_NAME [CLASSES] = '{"blanking", "input_line", "output_line"};

  // Counters, one per cycle class
  typedef int count_t [CLASSES];

  count_t cycles;
  count_t buffer_open;
  count_t classify_open;
  count_t lane_open;
  count_t config_open;
  count_t stage_load [3:9];
  count_t window_load;
  count_t classify_beat;
  count_t lane_pass [1:LANE_STAGES];
  count_t lane_accept_pass [1:LANE_STAGES];
  count_t luma_channel_load [2][4];
  count_t chroma_channel_load [2];
  count_t any_read_before;
  count_t macro_ce [MACROS];
  count_t macro_read [MACROS];
  count_t macro_write [MACROS];
  count_t macro_stream [MACROS];
  count_t macro_above [MACROS];
  count_t macro_full_write [MACROS];
  count_t macro_early_write [MACROS];
  count_t macro_config_write [MACROS];

  logic [MACROS-1:0] ce;
  logic [MACROS-1:0] we;
  logic [MACROS-1:0] read_before;
  int                kind;

  // Sample every cycle just before its closing edge
  always @(posedge dbf_tb.dut.core_clk) begin
    if (!dbf_tb.dut.reset_active) begin
      if (!dbf_tb.dut.u_frame_ctrl.frame_open) begin
        kind = 0;
      end else if (dbf_tb.dut.u_frame_ctrl.line_count < FIRST_OUTPUT_LINE) begin
        kind = 1;
      end else begin
        kind = 2;
      end
      cycles[kind]++;

      // Clock gates
      if (dbf_tb.dut.u_frame_ctrl.buffer_enable) buffer_open[kind]++;
      if (dbf_tb.dut.u_frame_ctrl.classify_enable) classify_open[kind]++;
      if (dbf_tb.dut.u_frame_ctrl.lane_enable) lane_open[kind]++;
      if (dbf_tb.dut.u_frame_ctrl.config_enable) config_open[kind]++;

      // Beats loaded into each stage register at this edge
      if (dbf_tb.dut.u_linebuf.beat_valid) stage_load[3][kind]++;
      for (int s = 4; s <= 9; s++) begin
        if (dbf_tb.dut.u_linebuf.stage_valid[s - 1]) stage_load[s][kind]++;
      end
      if (dbf_tb.dut.u_linebuf.stage_valid[4]) window_load[kind]++;
      if (dbf_tb.dut.u_linebuf.stage_valid[5]) classify_beat[kind]++;

      // Lane passes: a beat at the window feeds two passes, in the cycle it arrives and the next
      for (int j = 1; j <= LANE_STAGES; j++) begin
        if (dbf_tb.dut.u_frame_ctrl.output_pipe[WINDOW_STAGE + j - 1]
            || dbf_tb.dut.u_frame_ctrl.output_pipe[WINDOW_STAGE + j]) lane_pass[j][kind]++;
        if (dbf_tb.dut.u_frame_ctrl.accept_pipe[WINDOW_STAGE + j - 1]
            || dbf_tb.dut.u_frame_ctrl.accept_pipe[WINDOW_STAGE + j]) lane_accept_pass[j][kind]++;
      end

      // Channel registers load read data only from a macro read in the cycle before
      for (int c = 0; c < 2; c++) begin
        for (int p = 0; p < 4; p++) begin
          if (dbf_tb.dut.u_linebuf.luma_port_select[p][4 * c +: 4] != 0) luma_channel_load[c][p][kind]++;
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (dbf_tb.dut.u_linebuf.chroma_port_select[p] != 0) chroma_channel_load[p][kind]++;
      end
      read_before = {1'b0, dbf_tb.dut.u_linebuf.chroma_read_done, dbf_tb.dut.u_linebuf.luma_read_done};
      if (read_before != 0) any_read_before[kind]++;

      // Macro accesses by cause
      ce = {dbf_tb.dut.u_dither.memory_enable, dbf_tb.dut.u_linebuf.chroma_ce, dbf_tb.dut.u_linebuf.luma_ce};
      we = {dbf_tb.dut.u_dither.pattern_write, dbf_tb.dut.u_linebuf.chroma_we, dbf_tb.dut.u_linebuf.luma_we};
      for (int m = 0; m < MACROS; m++) begin
        if (ce[m]) macro_ce[m][kind]++;
        if (ce[m] && !we[m]) macro_read[m][kind]++;
        if (ce[m] && we[m]) macro_write[m][kind]++;
      end
      for (int m = 0; m < 8; m++) begin
        if (dbf_tb.dut.u_linebuf.luma_stream_read[m]) macro_stream[m][kind]++;
        if (dbf_tb.dut.u_linebuf.above_read_s3[m] && !dbf_tb.dut.u_linebuf.luma_stream_read[m]) macro_above[m][kind]++;
        if (dbf_tb.dut.u_linebuf.luma_write_grant[m]) macro_full_write[m][kind]++;
        if (dbf_tb.dut.u_linebuf.early_grant[m]) macro_early_write[m][kind]++;
      end
      for (int m = 0; m < 4; m++) begin
        if (dbf_tb.dut.u_linebuf.chroma_stream_read[m]) macro_stream[8 + m][kind]++;
        if (dbf_tb.dut.u_linebuf.chroma_write_grant[m]) macro_full_write[8 + m][kind]++;
      end
      if (dbf_tb.dut.u_dither.read) macro_stream[12][kind]++;
      if (dbf_tb.dut.u_dither.pattern_write) macro_config_write[12][kind]++;
    end
  end

  // Print one counter row
  task automatic show(input string name, input count_t count);
    $display("ACTIVITY %-28s %8d %8d %8d", name, count[0], count[1], count[2]);
  endtask

  // Report at the end of the run
  final begin
    $display("ACTIVITY %-28s %8s %8s %8s", "counter", CLASS_NAME[0], CLASS_NAME[1], CLASS_NAME[2]);
    show("cycles", cycles);
    show("buffer_gate_open", buffer_open);
    show("classify_gate_open", classify_open);
    show("lane_gate_open", lane_open);
    show("config_gate_open", config_open);
    for (int s = 3; s <= 9; s++) show($sformatf("stage_%0d_load", s), stage_load[s]);
    show("window_load", window_load);
    show("classify_beat", classify_beat);
    for (int j = 1; j <= LANE_STAGES; j++) show($sformatf("lane_stage_%0d_pass", j), lane_pass[j]);
    for (int j = 1; j <= LANE_STAGES; j++) show($sformatf("lane_stage_%0d_any_pass", j), lane_accept_pass[j]);
    for (int c = 0; c < 2; c++) begin
      for (int p = 0; p < 4; p++) show($sformatf("luma_channel_%0d_port_%0d_load", c, p), luma_channel_load[c][p]);
    end
    for (int p = 0; p < 2; p++) show($sformatf("chroma_channel_port_%0d_load", p), chroma_channel_load[p]);
    show("any_macro_read_before", any_read_before);
    for (int m = 0; m < MACROS; m++) begin
      show($sformatf("macro_%0d_ce", m), macro_ce[m]);
      show($sformatf("macro_%0d_read", m), macro_read[m]);
      show($sformatf("macro_%0d_write", m), macro_write[m]);
      show($sformatf("macro_%0d_stream_read", m), macro_stream[m]);
      show($sformatf("macro_%0d_above_read", m), macro_above[m]);
      show($sformatf("macro_%0d_full_write", m), macro_full_write[m]);
      show($sformatf("macro_%0d_early_write", m), macro_early_write[m]);
      show($sformatf("macro_%0d_config_write", m), macro_config_write[m]);
    end
  end

endmodule

bind dbf_top dbf_activity_monitor u_activity_monitor ();
