// Configuration registers
module dbf_config
  import dbf_pkg::*;
(
  input  logic                            clk,
  input  logic                            clk_config,
  input  logic                            rst,

  // Beat at stage 1
  input  logic                            in_valid,
  input  logic                            in_config,
  input  logic [15:0]                     in_address,
  input  logic [31:0]                     in_word,
  input  logic                            in_last,

  // Frame state at stage 1
  input  logic                            line_open,
  input  logic                            vertical_blank,
  output logic                            config_in_line,
  output logic                            dither_dropped,
  output logic [LINE_BITS-1:0]            frame_lines_next,

  // Start-of-frame beat by stage
  input  logic [RESULT_STAGE-1:2]         frame_start,

  // Classifier settings, switched as the start of frame enters stage 6
  output logic [SAMPLE_BITS-1:0]          step_t1,
  output logic [SAMPLE_BITS-1:0]          step_t2,
  output logic [SAMPLE_BITS-1:0]          step_t3,
  output logic [4:0]                      count_k,

  // Lane tables, switched as the start of frame enters the window stage
  output logic [3:0][15:0][3:0]           luma_tables,
  output logic [3:0][15:0][3:0]           chroma_tables,

  // Dither strength, switched as the start of frame meets the lane results
  output logic [DITHER_BITS-1:0]          dither_strength,

  // Pattern write at stage 3
  output logic                            pattern_write,
  output logic [7:0]                      pattern_address,
  output logic [63:0]                     pattern_data
);

  localparam logic [15:0] ADDRESS_THRESHOLDS = 16'h0010;
  localparam logic [15:0] ADDRESS_COUNT = 16'h0011;
  localparam logic [15:0] ADDRESS_STRENGTH = 16'h0012;
  localparam logic [15:0] ADDRESS_LINES = 16'h0013;
  localparam logic [6:0]  PATTERN_PAGE = 7'h08;

  // Packet state
  logic        packet_active;
  logic        packet_drop;

  // Beat at stage 2
  // write_data, the luma, chroma and threshold shadow and frame registers and pattern_low hold
  // the complement of the word. Each then loads from the QN of the one before it in the same
  // polarity as its hold path, which takes the inverters off their outputs.
  logic        register_write;
  logic        pattern_accept;
  logic [15:0] write_address;
  logic [31:0] write_data;

  // Shadow copy
  logic [7:0][31:0]       luma_shadow;
  logic [7:0][31:0]       chroma_shadow;
  logic [29:0]            thresholds_shadow;
  logic [4:0]             count_shadow;
  logic [DITHER_BITS-1:0] strength_shadow;
  logic [LINE_BITS-1:0]   lines_shadow;

  // Frame set
  logic [7:0][31:0]       luma_frame;
  logic [7:0][31:0]       chroma_frame;
  logic [29:0]            thresholds_frame;
  logic [4:0]             count_frame;
  logic [DITHER_BITS-1:0] strength_frame;

  // Held low half of a pattern word
  logic [31:0]            pattern_low;

  // Decode the beat at stage 1
  logic        config_beat;
  logic        packet_start;
  logic        beat_drop;
  logic        pattern_beat;

  assign config_beat = in_valid & in_config;
  assign packet_start = config_beat & ~packet_active;
  assign beat_drop = packet_start ? line_open : packet_drop;
  assign pattern_beat = in_address[15:9] == PATTERN_PAGE;

  assign config_in_line = packet_start & line_open;
  assign dither_dropped = config_beat & ~beat_drop & pattern_beat & ~vertical_blank;

  // Track the packet and its fate
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_active <= 1'b0;
      packet_drop <= 1'b0;
    end else if (config_beat) begin
      packet_active <= ~in_last;
      packet_drop <= beat_drop;
    end
  end

  // Register the write at stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      register_write <= 1'b0;
      pattern_accept <= 1'b0;
    end else begin
      register_write <= config_beat & ~beat_drop & ~pattern_beat & (in_address[15:5] == '0);
      pattern_accept <= config_beat & ~beat_drop & pattern_beat & vertical_blank;
    end
  end

  always_ff @(posedge clk) begin
    if (config_beat) begin
      write_address <= in_address;
      write_data <= ~in_word;
    end
  end

  // Write the shadow copy
  always_ff @(posedge clk_config) begin
    if (rst) begin
      luma_shadow <= '1;
      chroma_shadow <= '1;
      thresholds_shadow <= '1;
      count_shadow <= '0;
      strength_shadow <= '0;
      lines_shadow <= '0;
    end else if (register_write) begin
      if (write_address[4:3] == 2'd0) begin
        luma_shadow[write_address[2:0]] <= write_data;
      end
      if (write_address[4:3] == 2'd1) begin
        chroma_shadow[write_address[2:0]] <= write_data;
      end
      if (write_address == ADDRESS_THRESHOLDS) begin
        thresholds_shadow <= write_data[29:0];
      end
      if (write_address == ADDRESS_COUNT) begin
        count_shadow <= ~write_data[4:0];
      end
      if (write_address == ADDRESS_STRENGTH) begin
        strength_shadow <= ~write_data[DITHER_BITS-1:0];
      end
      if (write_address == ADDRESS_LINES) begin
        lines_shadow <= ~write_data[LINE_BITS-1:0];
      end
    end
  end

  // Pass a frame length written just ahead of the start of frame
  assign frame_lines_next = (register_write && (write_address == ADDRESS_LINES)) ? ~write_data[LINE_BITS-1:0] : lines_shadow;

  // Copy the shadow to the frame set at the start of frame
  always_ff @(posedge clk_config) begin
    if (rst) begin
      luma_frame <= '1;
      chroma_frame <= '1;
      thresholds_frame <= '1;
      count_frame <= '0;
      strength_frame <= '0;
    end else if (frame_start[2]) begin
      luma_frame <= luma_shadow;
      chroma_frame <= chroma_shadow;
      thresholds_frame <= thresholds_shadow;
      count_frame <= count_shadow;
      strength_frame <= strength_shadow;
    end
  end

  // Switch the lane tables behind the last beat of the old frame
  // At two lanes that beat takes its second pass in the cycle after it reached the window, which is
  // still ahead of the switch, because taken beats are at least two cycles apart.
  always_ff @(posedge clk_config) begin
    if (rst) begin
      luma_tables <= '0;
      chroma_tables <= '0;
    end else if (frame_start[WINDOW_STAGE-1]) begin
      luma_tables <= ~luma_frame;
      chroma_tables <= ~chroma_frame;
    end
  end

  // Switch the classifier settings
  always_ff @(posedge clk_config) begin
    if (rst) begin
      step_t1 <= '0;
      step_t2 <= '0;
      step_t3 <= '0;
      count_k <= '0;
    end else if (frame_start[5]) begin
      step_t1 <= ~thresholds_frame[9:0];
      step_t2 <= ~thresholds_frame[19:10];
      step_t3 <= ~thresholds_frame[29:20];
      count_k <= count_frame;
    end
  end

  // Switch the dither strength
  // Both passes of the old frame's last beat have met the lane results by then, for the same reason.
  always_ff @(posedge clk_config) begin
    if (rst) begin
      dither_strength <= '0;
    end else if (frame_start[RESULT_STAGE-1]) begin
      dither_strength <= strength_frame;
    end
  end

  // Hold the low half, write the word with the high half
  always_ff @(posedge clk_config) begin
    if (rst) begin
      pattern_low <= '1;
    end else if (pattern_accept && !write_address[0]) begin
      pattern_low <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pattern_write <= 1'b0;
    end else begin
      pattern_write <= pattern_accept & write_address[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pattern_accept && write_address[0]) begin
      pattern_address <= write_address[8:1];
      pattern_data <= ~{write_data, pattern_low};
    end
  end

endmodule
