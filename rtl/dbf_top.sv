// Debanding filter top level
module dbf_top
  import dbf_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        s_axis_tvalid,
  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        m_axis_tvalid,
  output logic [63:0] m_axis_tdata,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Check the lane count
  initial assert (LUMA_LANES == 2 || LUMA_LANES == 4);

  // Chains are stitched after placement
  assign scan_out = '0;

  // Reset copies
  localparam int RESET_INPUT = 0;
  localparam int RESET_FRAME = 1;
  localparam int RESET_CONFIG = 2;
  localparam int RESET_BUFFER = 3;
  localparam int RESET_DITHER = 4;
  localparam int RESET_OUTPUT = 5;

  logic [5:0] rst;
  logic       reset_active;

  dbf_reset #(
    .COPIES (6)
  ) u_reset (
    .clk          (core_clk),
    .core_rst_n   (core_rst_n),
    .rst          (rst),
    .reset_active (reset_active)
  );

  // Input registers, stage 1
  logic        in_valid;
  logic [63:0] in_data;
  logic [1:0]  in_user;
  logic        in_last;

  dbf_input u_input (
    .clk           (core_clk),
    .rst           (rst[RESET_INPUT]),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .beat_valid    (in_valid),
    .beat_data     (in_data),
    .beat_user     (in_user),
    .beat_last     (in_last)
  );

  // Frame control
  localparam int HALF_COPIES = (LANE_PASSES == 1) ? 1 : (LUMA_LANES + CHROMA_LANES) * TAPS;

  logic [LINE_BITS-1:0]                    frame_lines_next;
  logic                                    config_in_line;
  logic                                    dither_dropped;
  logic                                    line_open;
  logic                                    vertical_blank;
  logic                                    beat_valid;
  logic [LINE_COUNT_BITS-1:0]              beat_line;
  logic [BEAT_BITS-1:0]                    beat_index;
  logic [BEAT_PIXELS-1:0][SAMPLE_BITS-1:0] beat_luma;
  logic [SAMPLE_BITS-1:0]                  beat_cb;
  logic [SAMPLE_BITS-1:0]                  beat_cr;
  logic [RESULT_STAGE-1:2]                 frame_start;
  logic [HALF_COPIES-1:0]                  lane_half;
  logic                                    dither_valid;
  logic [3:0]                              dither_phase;
  logic                                    segment_valid;
  logic [CLASS_BITS-1:0]                   segment_class;
  logic                                    out_valid;
  logic                                    out_start;
  logic                                    out_last;
  logic [2:0]                              status_beat;
  logic [FRAME_COUNT_BITS-1:0]             status_count;
  logic [FLAG_BITS-1:0]                    status_flags;
  logic [3:0][SEGMENT_COUNT_BITS-1:0]      status_segments;
  logic                                    buffer_enable;
  logic                                    classify_enable;
  logic                                    lane_enable;
  logic                                    config_enable;

  dbf_frame_ctrl #(
    .HALF_COPIES (HALF_COPIES)
  ) u_frame_ctrl (
    .clk              (core_clk),
    .rst              (rst[RESET_FRAME]),
    .reset_active     (reset_active),
    .in_valid         (in_valid),
    .in_samples       (in_data[59:0]),
    .in_user          (in_user),
    .in_last          (in_last),
    .frame_lines_next (frame_lines_next),
    .config_in_line   (config_in_line),
    .dither_dropped   (dither_dropped),
    .line_open        (line_open),
    .vertical_blank   (vertical_blank),
    .beat_valid       (beat_valid),
    .beat_line        (beat_line),
    .beat_index       (beat_index),
    .beat_luma        (beat_luma),
    .beat_cb          (beat_cb),
    .beat_cr          (beat_cr),
    .frame_start      (frame_start),
    .lane_half        (lane_half),
    .dither_valid     (dither_valid),
    .dither_phase     (dither_phase),
    .segment_valid    (segment_valid),
    .segment_class    (segment_class),
    .out_valid        (out_valid),
    .out_start        (out_start),
    .out_last         (out_last),
    .status_beat      (status_beat),
    .status_count     (status_count),
    .status_flags     (status_flags),
    .status_segments  (status_segments),
    .buffer_enable    (buffer_enable),
    .classify_enable  (classify_enable),
    .lane_enable      (lane_enable),
    .config_enable    (config_enable)
  );

  // Clock gates
  logic                    clk_buffer;
  logic                    clk_classify;
  logic                    clk_config;
  logic [LUMA_LANES-1:0]   clk_luma;
  logic [CHROMA_LANES-1:0] clk_chroma;

  dbf_clock_gate u_gate_buffer (
    .clk       (core_clk),
    .enable    (buffer_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_buffer)
  );

  dbf_clock_gate u_gate_classify (
    .clk       (core_clk),
    .enable    (classify_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_classify)
  );

  dbf_clock_gate u_gate_config (
    .clk       (core_clk),
    .enable    (config_enable),
    .scan_en   (scan_en),
    .gated_clk (clk_config)
  );

  for (genvar i = 0; i < LUMA_LANES; i++) begin : u_gate_luma
    dbf_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (lane_enable),
      .scan_en   (scan_en),
      .gated_clk (clk_luma[i])
    );
  end

  for (genvar i = 0; i < CHROMA_LANES; i++) begin : u_gate_chroma
    dbf_clock_gate u_gate (
      .clk       (core_clk),
      .enable    (lane_enable),
      .scan_en   (scan_en),
      .gated_clk (clk_chroma[i])
    );
  end

  // Configuration
  logic [SAMPLE_BITS-1:0]   step_t1;
  logic [SAMPLE_BITS-1:0]   step_t2;
  logic [SAMPLE_BITS-1:0]   step_t3;
  logic [4:0]               count_k;
  logic [3:0][15:0][3:0]    luma_tables;
  logic [3:0][15:0][3:0]    chroma_tables;
  logic [DITHER_BITS-1:0]   dither_strength;
  logic                     pattern_write;
  logic [7:0]               pattern_address;
  logic [63:0]              pattern_data;

  dbf_config u_config (
    .clk              (core_clk),
    .clk_config       (clk_config),
    .rst              (rst[RESET_CONFIG]),
    .in_valid         (in_valid),
    .in_config        (in_user[1]),
    .in_address       (in_data[63:48]),
    .in_word          (in_data[31:0]),
    .in_last          (in_last),
    .line_open        (line_open),
    .vertical_blank   (vertical_blank),
    .config_in_line   (config_in_line),
    .dither_dropped   (dither_dropped),
    .frame_lines_next (frame_lines_next),
    .frame_start      (frame_start),
    .step_t1          (step_t1),
    .step_t2          (step_t2),
    .step_t3          (step_t3),
    .count_k          (count_k),
    .luma_tables      (luma_tables),
    .chroma_tables    (chroma_tables),
    .dither_strength  (dither_strength),
    .pattern_write    (pattern_write),
    .pattern_address  (pattern_address),
    .pattern_data     (pattern_data)
  );

  // Line buffer, classifier and window
  logic [BEAT_PIXELS-1:0][TAPS-1:0][SAMPLE_BITS-1:0] luma_taps;
  logic [BEAT_PIXELS-1:0][CLASS_BITS-1:0]            luma_class;
  logic [TAPS-1:0][SAMPLE_BITS-1:0]                  cb_taps;
  logic [TAPS-1:0][SAMPLE_BITS-1:0]                  cr_taps;
  logic [CLASS_BITS-1:0]                             chroma_class;

  dbf_linebuf u_linebuf (
    .clk           (core_clk),
    .clk_buffer    (clk_buffer),
    .clk_classify  (clk_classify),
    .buffer_enable (buffer_enable),
    .rst           (rst[RESET_BUFFER]),
    .reset_active  (reset_active),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_line     (beat_line),
    .beat_index    (beat_index),
    .beat_luma     (beat_luma),
    .beat_cb       (beat_cb),
    .beat_cr       (beat_cr),
    .step_t1       (step_t1),
    .step_t2       (step_t2),
    .step_t3       (step_t3),
    .count_k       (count_k),
    .luma_taps     (luma_taps),
    .luma_class    (luma_class),
    .cb_taps       (cb_taps),
    .cr_taps       (cr_taps),
    .chroma_class  (chroma_class),
    .segment_valid (segment_valid),
    .segment_class (segment_class)
  );

  // Lane inputs
  logic [LUMA_LANES-1:0][TAPS-1:0][SAMPLE_BITS-1:0]   luma_lane_taps;
  logic [LUMA_LANES-1:0][CLASS_BITS-1:0]              luma_lane_class;
  logic [CHROMA_LANES-1:0][TAPS-1:0][SAMPLE_BITS-1:0] chroma_lane_taps;

  if (LANE_PASSES == 1) begin : g_one_pass
    assign luma_lane_taps = luma_taps;
    assign luma_lane_class = luma_class;
    assign chroma_lane_taps = {cr_taps, cb_taps};
  end else begin : g_two_passes
    // Feed pixels 0 and 1 and Cb in the first cycle at the window, pixels 2 and 3 and Cr in the second
    always_comb begin
      for (int i = 0; i < LUMA_LANES; i++) begin
        for (int t = 0; t < TAPS; t++) begin
          luma_lane_taps[i][t] = lane_half[TAPS*i+t] ? luma_taps[LUMA_LANES+i][t] : luma_taps[i][t];
        end
        luma_lane_class[i] = lane_half[TAPS*i+CENTRE_TAP] ? luma_class[LUMA_LANES+i] : luma_class[i];
      end
      for (int t = 0; t < TAPS; t++) begin
        chroma_lane_taps[0][t] = lane_half[TAPS*LUMA_LANES+t] ? cr_taps[t] : cb_taps[t];
      end
    end
  end

  // Filter lanes
  logic [LUMA_LANES-1:0][RESULT_BITS-1:0]   luma_result;
  logic [CHROMA_LANES-1:0][RESULT_BITS-1:0] chroma_result;

  for (genvar i = 0; i < LUMA_LANES; i++) begin : u_luma_lane
    dbf_lane u_lane (
      .clk          (clk_luma[i]),
      .taps         (luma_lane_taps[i]),
      .centre_class (luma_lane_class[i]),
      .tables       (luma_tables),
      .result       (luma_result[i])
    );
  end

  for (genvar i = 0; i < CHROMA_LANES; i++) begin : u_chroma_lane
    dbf_lane u_lane (
      .clk          (clk_chroma[i]),
      .taps         (chroma_lane_taps[i]),
      .centre_class (chroma_class),
      .tables       (chroma_tables),
      .result       (chroma_result[i])
    );
  end

  // Dither pattern
  logic [BEAT_PIXELS-1:0][DITHER_BITS-1:0] luma_dither;
  logic [DITHER_BITS-1:0]                  cb_dither;
  logic [DITHER_BITS-1:0]                  cr_dither;

  dbf_dither u_dither (
    .clk             (core_clk),
    .rst             (rst[RESET_DITHER]),
    .reset_active    (reset_active),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_line       (beat_line),
    .beat_index      (beat_index),
    .pattern_write   (pattern_write),
    .pattern_address (pattern_address),
    .pattern_data    (pattern_data),
    .select_valid    (dither_valid),
    .select_phase    (dither_phase),
    .luma_dither     (luma_dither),
    .cb_dither       (cb_dither),
    .cr_dither       (cr_dither)
  );

  // Output registers
  dbf_output u_output (
    .clk             (core_clk),
    .rst             (rst[RESET_OUTPUT]),
    .out_valid       (out_valid),
    .out_start       (out_start),
    .out_last        (out_last),
    .luma_result     (luma_result),
    .chroma_result   (chroma_result),
    .luma_dither     (luma_dither),
    .cb_dither       (cb_dither),
    .cr_dither       (cr_dither),
    .dither_strength (dither_strength),
    .status_beat     (status_beat),
    .status_count    (status_count),
    .status_flags    (status_flags),
    .status_segments (status_segments),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tlast    (m_axis_tlast)
  );

endmodule
