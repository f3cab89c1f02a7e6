// Debanding filter top level, 8K120 part
module dbf8k_top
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
  initial assert (LUMA_LANES == 4);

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
  // One lane pass, so the half select is not used
  localparam int HALF_COPIES = 1;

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

  // Open the configuration clock in reset and only behind a configuration or start-of-frame beat,
  // through the start of frame's run to the lane results
  // Every configuration register loads on a write, a pattern beat, a frame start stage or reset,
  // and each but reset follows such a beat by at least a cycle. Video beats leave it shut, so the
  // configuration registers stand still through the lines. Reset opens it directly.
  logic config_load_enable;

  always_ff @(posedge core_clk) begin
    if (rst[RESET_CONFIG]) begin
      config_load_enable <= 1'b0;
    end else begin
      config_load_enable <= (in_valid & (in_user[1] | in_user[0])) | (|frame_start[RESULT_STAGE-2:2]);
    end
  end

  dbf_clock_gate u_gate_config (
    .clk       (core_clk),
    .enable    (config_load_enable | rst[RESET_CONFIG]),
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
  logic [BEAT_PIXELS-1:0][2:0][SAMPLE_BITS-1:0]      luma_centre_copies;
  logic [2:0][SAMPLE_BITS-1:0]                       cb_centre_copies;
  logic [2:0][SAMPLE_BITS-1:0]                       cr_centre_copies;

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
    .luma_centre_copies (luma_centre_copies),
    .cb_centre_copies   (cb_centre_copies),
    .cr_centre_copies   (cr_centre_copies),
    .segment_valid (segment_valid),
    .segment_class (segment_class)
  );

  // Class-selected tables
  // The four pixels of a beat lie in one segment and share its class, so one select serves every
  // luma lane and one the two chroma lanes.
  logic [15:0][3:0] luma_table;
  logic [15:0][3:0] chroma_table;

  assign luma_table = luma_tables[luma_class[0]];
  assign chroma_table = chroma_tables[chroma_class];

  // Lane scan segments, stitched into the top's chains after placement
  logic [LUMA_LANES-1:0][1:0]   luma_scan_out;
  logic [CHROMA_LANES-1:0][1:0] chroma_scan_out;

  // Filter lanes
  // Each lane takes its centre sample on four ports: taps[4] from the window's centre register, and
  // each centre copy port from a copy of that register of its own, which the flow places beside the pin.
  logic [LUMA_LANES-1:0][RESULT_BITS-1:0]   luma_result;
  logic [CHROMA_LANES-1:0][RESULT_BITS-1:0] chroma_result;
  logic [CHROMA_LANES-1:0][TAPS-1:0][SAMPLE_BITS-1:0] chroma_lane_taps;
  logic [CHROMA_LANES-1:0][2:0][SAMPLE_BITS-1:0]      chroma_centre_copies;

  assign chroma_lane_taps = {cr_taps, cb_taps};
  assign chroma_centre_copies = {cr_centre_copies, cb_centre_copies};

  for (genvar i = 0; i < LUMA_LANES; i++) begin : u_luma_lane
    dbf_lane_block u_lane (
      .core_clk      (clk_luma[i]),
      .taps          (luma_taps[i]),
      .centre_copies (luma_centre_copies[i]),
      .centre_table  (luma_table),
      .result        (luma_result[i]),
      .scan_en       (scan_en),
      .scan_in       (2'b00),
      .scan_out      (luma_scan_out[i])
    );
  end

  for (genvar i = 0; i < CHROMA_LANES; i++) begin : u_chroma_lane
    dbf_lane_block u_lane (
      .core_clk      (clk_chroma[i]),
      .taps          (chroma_lane_taps[i]),
      .centre_copies (chroma_centre_copies[i]),
      .centre_table  (chroma_table),
      .result        (chroma_result[i]),
      .scan_en       (scan_en),
      .scan_in       (2'b00),
      .scan_out      (chroma_scan_out[i])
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
