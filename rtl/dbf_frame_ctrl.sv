// Frame control
module dbf_frame_ctrl
  import dbf_pkg::*;
#(
  parameter int HALF_COPIES = 1
) (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    reset_active,

  // Beat at stage 1
  input  logic                                    in_valid,
  input  logic [59:0]                             in_samples,
  input  logic [1:0]                              in_user,
  input  logic                                    in_last,

  // Configuration side, stage 1
  input  logic [LINE_BITS-1:0]                    frame_lines_next,
  input  logic                                    config_in_line,
  input  logic                                    dither_dropped,
  output logic                                    line_open,
  output logic                                    vertical_blank,

  // Beat at stage 2
  output logic                                    beat_valid,
  output logic [LINE_COUNT_BITS-1:0]              beat_line,
  output logic [BEAT_BITS-1:0]                    beat_index,
  output logic [BEAT_PIXELS-1:0][SAMPLE_BITS-1:0] beat_luma,
  output logic [SAMPLE_BITS-1:0]                  beat_cb,
  output logic [SAMPLE_BITS-1:0]                  beat_cr,

  // Start-of-frame beat by stage
  output logic [RESULT_STAGE-1:2]                 frame_start,

  // Second lane pass of the beat at the window
  output logic [HALF_COPIES-1:0]                  lane_half,

  // Output beat ahead of the lane results, for the dither select
  output logic                                    dither_valid,
  output logic [3:0]                              dither_phase,

  // Segment classes at CLASS_STAGE
  input  logic                                    segment_valid,
  input  logic [CLASS_BITS-1:0]                   segment_class,

  // Output beat ahead of the port registers
  output logic                                    out_valid,
  output logic                                    out_start,
  output logic                                    out_last,

  // Status packet
  output logic [2:0]                              status_beat,
  output logic [FRAME_COUNT_BITS-1:0]             status_count,
  output logic [FLAG_BITS-1:0]                    status_flags,
  output logic [3:0][SEGMENT_COUNT_BITS-1:0]      status_segments,

  // Clock-gate enables
  output logic                                    buffer_enable,
  output logic                                    classify_enable,
  output logic                                    lane_enable,
  output logic                                    config_enable
);

  localparam int LAST_BEAT = LINE_BEATS - 1;
  localparam int FIRST_OUTPUT_LINE = 64;
  localparam int FIRST_OUTPUT_BEAT = 16;
  localparam int OUTPUT_STAGE = LATENCY;
  localparam bit PACED_INPUT = LUMA_LANES < BEAT_PIXELS;
  localparam int STATUS_END = LATENCY + 2;
  localparam int STATUS_HOLD = LATENCY + 3;

  // Frame and line state
  logic                       frame_open;
  logic                       overrun;
  logic [LINE_COUNT_BITS-1:0] line_count;
  logic [BEAT_BITS-1:0]       beat_count;
  logic [LINE_BITS-1:0]       frame_lines;

  // Status bookkeeping
  logic [FRAME_COUNT_BITS-1:0] frame_count;
  logic [FLAG_BITS-1:0]       flags;
  logic [4:0]                 packet_hold;
  logic [3:0][SEGMENT_COUNT_BITS-1:0] segment_count;

  // Marker pipelines, index = stage
  logic [OUTPUT_STAGE-1:3]    accept_pipe;
  logic [OUTPUT_STAGE-1:2]    output_pipe;
  logic [OUTPUT_STAGE-1:2]    start_pipe;
  logic [OUTPUT_STAGE-1:2]    last_pipe;
  logic [CLASS_STAGE:2]       end_pipe;
  logic [STATUS_END:2]        launch_pipe;
  logic [RESULT_STAGE-1:3][3:0] phase_pipe;

  // Stage 1 decode results
  logic                       video_beat;
  logic                       too_soon;
  logic                       start_beat;
  logic                       accept;
  logic [LINE_COUNT_BITS-1:0] accept_line;
  logic [BEAT_BITS-1:0]       accept_index;
  logic [LINE_COUNT_BITS-1:0] line_following;
  logic                       line_closes;
  logic                       last_line;
  logic                       end_before;
  logic                       end_after;
  logic                       launch;
  logic [FLAG_BITS-1:0]       new_flags;
  logic [FLAG_BITS-1:0]       all_flags;
  logic                       frame_open_next;
  logic                       overrun_next;
  logic [LINE_COUNT_BITS-1:0] line_count_next;
  logic [BEAT_BITS-1:0]       beat_count_next;
  logic                       output_mark;
  logic                       output_start_mark;
  logic                       output_last_mark;

  // Classify the beat
  // The stage-2 valid is the beat taken in the cycle before, so at two lanes it holds off the next one.
  assign video_beat = in_valid & ~in_user[1];
  assign too_soon = PACED_INPUT & video_beat & beat_valid;
  assign start_beat = video_beat & in_user[0] & ~too_soon;
  assign line_open = beat_count != '0;
  assign vertical_blank = ~frame_open;

  // The count's top bit stays set once the lower bits wrap, to the end of the frame
  assign line_following = {line_count[LINE_BITS] | (&line_count[LINE_BITS-1:0]), line_count[LINE_BITS-1:0] + 1'b1};
  assign last_line = (frame_lines != '0) && (line_following == {1'b0, frame_lines});

  // Line and frame rules
  always_comb begin
    accept = 1'b0;
    accept_line = line_count;
    accept_index = beat_count;
    line_closes = 1'b0;
    end_before = 1'b0;
    end_after = 1'b0;
    new_flags = '0;
    frame_open_next = frame_open;
    overrun_next = overrun;
    line_count_next = line_count;
    beat_count_next = beat_count;

    if (too_soon) begin
      // Drop a video beat right behind a taken one
      new_flags[FLAG_BEAT_TOO_SOON] = 1'b1;
    end else if (start_beat) begin
      // Start of frame closes any open frame and opens line 0
      accept = 1'b1;
      accept_line = '0;
      accept_index = '0;
      end_before = frame_open;
      new_flags[FLAG_FRAME_IN_LINE] = frame_open & line_open;
      new_flags[FLAG_EARLY_FRAME] = frame_open & ~line_open & (frame_lines != '0);
      new_flags[FLAG_SHORT_LINE] = in_last;
      overrun_next = 1'b0;
      frame_open_next = ~(in_last && (frame_lines_next == LINE_BITS'(1)));
      end_after = in_last && (frame_lines_next == LINE_BITS'(1));
      line_count_next = in_last ? LINE_COUNT_BITS'(1) : '0;
      beat_count_next = in_last ? '0 : BEAT_BITS'(1);
    end else if (video_beat && overrun) begin
      // Drop the rest of a long line up to its TLAST
      new_flags[FLAG_LONG_LINE] = 1'b1;
      overrun_next = ~in_last;
    end else if (video_beat && !frame_open) begin
      new_flags[FLAG_EXTRA_LINE] = 1'b1;
    end else if (video_beat) begin
      accept = 1'b1;
      line_closes = in_last || (beat_count == BEAT_BITS'(LAST_BEAT));
      new_flags[FLAG_SHORT_LINE] = in_last && (beat_count != BEAT_BITS'(LAST_BEAT));
      overrun_next = !in_last && (beat_count == BEAT_BITS'(LAST_BEAT));
      end_after = line_closes & last_line;
      frame_open_next = ~end_after;
      line_count_next = line_closes ? line_following : line_count;
      beat_count_next = line_closes ? '0 : beat_count + 1'b1;
    end

    new_flags[FLAG_CONFIG_IN_LINE] = config_in_line;
    new_flags[FLAG_DITHER_DROPPED] = dither_dropped;
    new_flags[FLAG_START_IN_CONFIG] = in_valid & in_user[1] & in_user[0];
  end

  // Update the frame state
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      overrun <= 1'b0;
      line_count <= '0;
      beat_count <= '0;
      frame_lines <= '0;
    end else begin
      frame_open <= frame_open_next;
      overrun <= overrun_next;
      line_count <= line_count_next;
      beat_count <= beat_count_next;
      if (start_beat) begin
        frame_lines <= frame_lines_next;
      end
    end
  end

  // Mark output beats
  assign output_mark = accept && (accept_line >= LINE_COUNT_BITS'(FIRST_OUTPUT_LINE)) && (accept_index >= BEAT_BITS'(FIRST_OUTPUT_BEAT));
  assign output_start_mark = (accept_line == LINE_COUNT_BITS'(FIRST_OUTPUT_LINE)) && (accept_index == BEAT_BITS'(FIRST_OUTPUT_BEAT));
  assign output_last_mark = accept_index == BEAT_BITS'(LAST_BEAT);

  // Register the beat at stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_line <= '0;
      beat_index <= '0;
    end else begin
      beat_valid <= accept;
      if (accept) begin
        beat_line <= accept_line;
        beat_index <= accept_index;
      end
    end
  end

  // Hold the samples of dropped beats so the buffer inputs stay still
  always_ff @(posedge clk) begin
    if (accept) begin
      beat_luma <= in_samples[BEAT_PIXELS*SAMPLE_BITS-1:0];
      beat_cb <= in_samples[49:40];
      beat_cr <= in_samples[59:50];
    end
  end

  // Advance the markers
  always_ff @(posedge clk) begin
    if (rst) begin
      accept_pipe <= '0;
      output_pipe <= '0;
      start_pipe <= '0;
      last_pipe <= '0;
      frame_start <= '0;
      end_pipe <= '0;
      launch_pipe <= '0;
      phase_pipe <= '0;
    end else begin
      accept_pipe <= {accept_pipe[OUTPUT_STAGE-2:3], beat_valid};
      output_pipe <= {output_pipe[OUTPUT_STAGE-2:2], output_mark};
      start_pipe <= {start_pipe[OUTPUT_STAGE-2:2], output_start_mark};
      last_pipe <= {last_pipe[OUTPUT_STAGE-2:2], output_last_mark};
      frame_start <= {frame_start[RESULT_STAGE-2:2], start_beat};
      end_pipe <= {end_pipe[CLASS_STAGE-1:2], end_before | end_after};
      launch_pipe <= {launch_pipe[STATUS_END-1:2], launch};
      phase_pipe <= {phase_pipe[RESULT_STAGE-2:3], beat_index[3:0]};
    end
  end

  assign dither_valid = output_pipe[RESULT_STAGE-1];
  assign dither_phase = phase_pipe[RESULT_STAGE-1];
  assign out_valid = output_pipe[OUTPUT_STAGE-1];
  assign out_start = start_pipe[OUTPUT_STAGE-1];
  assign out_last = last_pipe[OUTPUT_STAGE-1];
  assign status_beat = launch_pipe[STATUS_END:OUTPUT_STAGE];

  // Mark the second lane pass, one copy per lane tap
  // A single register would drive about a thousand tap multiplexers and set the lanes' first stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_half <= '0;
    end else begin
      lane_half <= {HALF_COPIES{accept_pipe[WINDOW_STAGE]}};
    end
  end

  // Launch a packet unless the previous one is still leaving
  assign launch = (end_before | end_after) & (packet_hold == '0);
  assign all_flags = flags | new_flags;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_hold <= '0;
    end else if (launch) begin
      packet_hold <= 5'(STATUS_HOLD);
    end else if (packet_hold != '0) begin
      packet_hold <= packet_hold - 1'b1;
    end
  end

  // Count frames and collect flags
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_count <= '0;
      flags <= '0;
      status_count <= '0;
      status_flags <= '0;
    end else begin
      frame_count <= frame_count + FRAME_COUNT_BITS'(end_before) + FRAME_COUNT_BITS'(end_after);
      if (launch) begin
        flags <= '0;
        status_count <= frame_count + 1'b1;
        status_flags <= all_flags;
      end else begin
        flags <= all_flags;
      end
    end
  end

  // Count segments per class
  logic                                count_segment;
  logic [3:0][SEGMENT_COUNT_BITS-1:0]  segment_count_next;

  assign count_segment = segment_valid & accept_pipe[CLASS_STAGE] & phase_pipe[CLASS_STAGE][0];

  always_comb begin
    segment_count_next = segment_count;
    for (int c = 0; c < 4; c++) begin
      if (count_segment && (segment_class == CLASS_BITS'(c)) && !(&segment_count[c])) begin
        segment_count_next[c] = segment_count[c] + 1'b1;
      end
    end
  end

  // Restart the counts at every frame end and keep a copy for the packet
  always_ff @(posedge clk) begin
    if (rst) begin
      segment_count <= '0;
      status_segments <= '0;
    end else begin
      if (end_pipe[CLASS_STAGE]) begin
        segment_count <= '0;
      end else begin
        segment_count <= segment_count_next;
      end
      if (launch_pipe[CLASS_STAGE]) begin
        status_segments <= segment_count_next;
      end
    end
  end

  // Open the gates ahead of the first beat and in reset
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_enable <= 1'b1;
      classify_enable <= 1'b1;
      lane_enable <= 1'b1;
      config_enable <= 1'b1;
    end else begin
      buffer_enable <= in_valid | frame_open | beat_valid | (|accept_pipe);
      classify_enable <= in_valid | frame_open | beat_valid | (|accept_pipe[CLASS_STAGE:3]);
      lane_enable <= |output_pipe[RESULT_STAGE+LANE_PASSES-3:WINDOW_STAGE-1];
      config_enable <= in_valid | (|frame_start[RESULT_STAGE-2:2]);
    end
  end

  // Check that status beats never meet video beats and that paced beats stay two cycles apart
  always_ff @(posedge clk) begin
    if (!reset_active) begin
      assert (!(out_valid && (status_beat != '0)));
      assert (!(PACED_INPUT && beat_valid && accept_pipe[3]));
    end
  end

endmodule
