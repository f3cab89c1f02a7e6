// Loaded group mutant proof
module loaded_group_proof
  import dbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   frame_reset,
  input  logic                   dither_reset,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [59:0]            in_samples,
  input  logic [1:0]             in_user,
  input  logic                   in_last,
  input  logic [LINE_BITS-1:0]   frame_lines_next,
  input  logic                   config_in_line,
  input  logic                   dither_dropped,
  input  logic                   segment_valid,
  input  logic [CLASS_BITS-1:0]  segment_class,
  input  logic                   pattern_write,
  input  logic [7:0]             pattern_address,
  input  logic [63:0]            pattern_data
);

  localparam int HALF_COPIES = (LANE_PASSES == 1) ? 1 : (LUMA_LANES + CHROMA_LANES) * TAPS;

  logic                 reset_active;
  logic                 beat_valid;
  logic [LINE_BITS-1:0] beat_line;
  logic [BEAT_BITS-1:0] beat_index;
  logic                 select_valid;
  logic [3:0]           select_phase;

  assign reset_active = frame_reset | dither_reset;

  // Beats from the frame control
  dbf_frame_ctrl #(
    .HALF_COPIES (HALF_COPIES)
  ) u_frame_ctrl (
    .clk              (clk),
    .rst              (frame_reset),
    .reset_active     (reset_active),
    .in_valid         (in_valid),
    .in_samples       (in_samples),
    .in_user          (in_user),
    .in_last          (in_last),
    .frame_lines_next (frame_lines_next),
    .config_in_line   (config_in_line),
    .dither_dropped   (dither_dropped),
    .line_open        (),
    .vertical_blank   (),
    .beat_valid       (beat_valid),
    .beat_line        (beat_line),
    .beat_index       (beat_index),
    .beat_luma        (),
    .beat_cb          (),
    .beat_cr          (),
    .frame_start      (),
    .lane_half        (),
    .dither_valid     (select_valid),
    .dither_phase     (select_phase),
    .segment_valid    (segment_valid),
    .segment_class    (segment_class),
    .out_valid        (),
    .out_start        (),
    .out_last         (),
    .status_beat      (),
    .status_count     (),
    .status_flags     (),
    .status_segments  (),
    .buffer_enable    (),
    .classify_enable  (),
    .lane_enable      (),
    .config_enable    ()
  );

  // Design and mutant on the same beats
  logic [1:0][BEAT_PIXELS-1:0][DITHER_BITS-1:0] luma_dither;
  logic [1:0][DITHER_BITS-1:0]                  cb_dither;
  logic [1:0][DITHER_BITS-1:0]                  cr_dither;

  dbf_dither u_design (
    .clk             (clk),
    .rst             (dither_reset),
    .reset_active    (reset_active),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_line       (beat_line),
    .beat_index      (beat_index),
    .pattern_write   (pattern_write),
    .pattern_address (pattern_address),
    .pattern_data    (pattern_data),
    .select_valid    (select_valid),
    .select_phase    (select_phase),
    .luma_dither     (luma_dither[0]),
    .cb_dither       (cb_dither[0]),
    .cr_dither       (cr_dither[0])
  );

  dbf_dither_mutant u_mutant (
    .clk             (clk),
    .rst             (dither_reset),
    .reset_active    (reset_active),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_line       (beat_line),
    .beat_index      (beat_index),
    .pattern_write   (pattern_write),
    .pattern_address (pattern_address),
    .pattern_data    (pattern_data),
    .select_valid    (select_valid),
    .select_phase    (select_phase),
    .luma_dither     (luma_dither[1]),
    .cb_dither       (cb_dither[1]),
    .cr_dither       (cr_dither[1])
  );

  // Start in reset
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (!checking) begin
      assume (frame_reset && dither_reset);
    end
  end

  // Give both memories the same read data
  // The memory inputs are compared below, so equal read data stands for equal contents.
  always_comb begin
    assume (u_mutant.read_data == u_design.read_data);
  end

  // Compare the memory inputs and every output after the first cycle
  always_comb begin
    if (checking) begin
      assert ({u_mutant.memory_enable, u_mutant.pattern_write, u_mutant.memory_address, u_mutant.pattern_data}
              == {u_design.memory_enable, u_design.pattern_write, u_design.memory_address, u_design.pattern_data});
      assert ({luma_dither[1], cb_dither[1], cr_dither[1]} == {luma_dither[0], cb_dither[0], cr_dither[0]});
    end
  end

endmodule
