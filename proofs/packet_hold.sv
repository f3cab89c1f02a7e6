// Packet hold mutant proof
module packet_hold_proof
  import dbf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  logic [59:0]            in_samples,
  input  logic [1:0]             in_user,
  input  logic                   in_last,
  input  logic [LINE_BITS-1:0]   frame_lines_next,
  input  logic                   config_in_line,
  input  logic                   dither_dropped,
  input  logic                   segment_valid,
  input  logic [CLASS_BITS-1:0]  segment_class
);

  localparam int HALF_COPIES = (LANE_PASSES == 1) ? 1 : (LUMA_LANES + CHROMA_LANES) * TAPS;
  localparam int OUTPUT_BITS = 3 + LINE_BITS + BEAT_BITS + (BEAT_PIXELS + 2) * SAMPLE_BITS + (RESULT_STAGE - 2)
                             + HALF_COPIES + 5 + 3 + 3 + FRAME_COUNT_BITS + FLAG_BITS + 4 * SEGMENT_COUNT_BITS + 4;

  logic                        reset_active;
  logic [1:0][OUTPUT_BITS-1:0] outputs;

  assign reset_active = rst;

  // Both copies on the same inputs, index 0 the design and 1 the mutant
  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    logic                                    line_open;
    logic                                    vertical_blank;
    logic                                    beat_valid;
    logic [LINE_BITS-1:0]                    beat_line;
    logic [BEAT_BITS-1:0]                    beat_index;
    logic [BEAT_PIXELS-1:0][SAMPLE_BITS-1:0] beat_luma;
    logic [SAMPLE_BITS-1:0]                  beat_cb;
    logic [SAMPLE_BITS-1:0]                  beat_cr;
    logic [RESULT_STAGE-1:2]                 frame_start;
    logic [HALF_COPIES-1:0]                  lane_half;
    logic                                    dither_valid;
    logic [3:0]                              dither_phase;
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

    if (copy == 0) begin : g_design
      dbf_frame_ctrl #(
        .HALF_COPIES (HALF_COPIES)
      ) u_frame_ctrl (.*);
    end else begin : g_mutant
      dbf_frame_ctrl_mutant #(
        .HALF_COPIES (HALF_COPIES)
      ) u_frame_ctrl (.*);
    end

    assign outputs[copy] = {line_open, vertical_blank, beat_valid, beat_line, beat_index, beat_luma, beat_cb, beat_cr,
                            frame_start, lane_half, dither_valid, dither_phase, out_valid, out_start, out_last,
                            status_beat, status_count, status_flags, status_segments,
                            buffer_enable, classify_enable, lane_enable, config_enable};
  end

  // Start in reset
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    checking <= 1'b1;
  end

  always_comb begin
    if (!checking) begin
      assume (rst);
    end
  end

  // Compare every output after the first cycle
  always_comb begin
    if (checking) begin
      assert (outputs[0] == outputs[1]);
    end
  end

endmodule
