// Debanding filter package
package dbf_pkg;

  // Lane counts
  localparam int LUMA_LANES = 2;
  localparam int CHROMA_LANES = LUMA_LANES / 2;
  localparam int BEAT_PIXELS = 4;

  // A beat stays at the window for this many lane passes, half a beat a pass at two lanes
  localparam int LANE_PASSES = BEAT_PIXELS / LUMA_LANES;

  // Pipeline depths
  localparam int WINDOW_STAGE = 5;
  localparam int LANE_STAGES = 8;
  localparam int RESULT_STAGE = WINDOW_STAGE + LANE_STAGES;
  localparam int LATENCY = RESULT_STAGE + LANE_PASSES;
  localparam int CLASS_STAGE = 9;

  // Stream widths
  localparam int SAMPLE_BITS = 10;
  localparam int RESULT_BITS = 12;
  localparam int LINE_BITS = 13;
  // A frame's line count has one bit more, which stays set from line 2^LINE_BITS to the
  // frame's end, so that its compares with the first lines hold in a frame of any length
  localparam int LINE_COUNT_BITS = LINE_BITS + 1;
  localparam int BEAT_BITS = 8;
  localparam int LINE_BEATS = 192;
  localparam int CLASS_BITS = 2;
  localparam int DITHER_BITS = 4;

  // Window taps, centre row first
  localparam int TAPS = 33;
  localparam int CENTRE_TAP = 4;

  // Status packet counters
  localparam int FRAME_COUNT_BITS = 16;
  localparam int SEGMENT_COUNT_BITS = 20;
  localparam int FLAG_BITS = 9;

  // Error flag positions
  localparam int FLAG_SHORT_LINE = 0;
  localparam int FLAG_LONG_LINE = 1;
  localparam int FLAG_EARLY_FRAME = 2;
  localparam int FLAG_FRAME_IN_LINE = 3;
  localparam int FLAG_EXTRA_LINE = 4;
  localparam int FLAG_DITHER_DROPPED = 5;
  localparam int FLAG_CONFIG_IN_LINE = 6;
  localparam int FLAG_BEAT_TOO_SOON = 7;
  localparam int FLAG_START_IN_CONFIG = 8;

endpackage
