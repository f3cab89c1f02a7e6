// Output port registers
module dbf_output
  import dbf_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,

  // Output beat ahead of the port registers
  input  logic                                     out_valid,
  input  logic                                     out_start,
  input  logic                                     out_last,

  // Lane results, pixels 0 and 1 and Cb first at two lanes, then pixels 2 and 3 and Cr
  input  logic [LUMA_LANES-1:0][RESULT_BITS-1:0]   luma_result,
  input  logic [CHROMA_LANES-1:0][RESULT_BITS-1:0] chroma_result,
  input  logic [BEAT_PIXELS-1:0][DITHER_BITS-1:0]  luma_dither,
  input  logic [DITHER_BITS-1:0]                   cb_dither,
  input  logic [DITHER_BITS-1:0]                   cr_dither,
  input  logic [DITHER_BITS-1:0]                   dither_strength,

  // Status packet
  input  logic [2:0]                               status_beat,
  input  logic [FRAME_COUNT_BITS-1:0]              status_count,
  input  logic [FLAG_BITS-1:0]                     status_flags,
  input  logic [3:0][SEGMENT_COUNT_BITS-1:0]       status_segments,

  // Port registers
  output logic                                     m_axis_tvalid,
  output logic [63:0]                              m_axis_tdata,
  output logic [1:0]                               m_axis_tuser,
  output logic                                     m_axis_tlast
);

  // Add the scaled dither entry and clip to 10 bits
  function automatic logic [SAMPLE_BITS-1:0] dithered(
    input logic [RESULT_BITS-1:0] result,
    input logic [DITHER_BITS-1:0] entry,
    input logic [DITHER_BITS-1:0] strength
  );
    logic signed [5:0]  step;
    logic signed [4:0]  scale;
    logic signed [10:0] product;
    logic signed [13:0] term;
    logic signed [13:0] base;
    logic signed [13:0] sum;

    step = {1'b0, entry, 1'b0} - 6'sd15;
    scale = {1'b0, strength};
    product = step * scale;

    // Force the term to 0 at strength 0, so an unwritten entry never reaches the port
    term = (strength == '0) ? 14'sd0 : 14'(product >>> 3);
    base = {2'b00, result};
    sum = base + term;

    if (sum < 14'sd0) begin
      dithered = '0;
    end else if (sum > 14'sd4095) begin
      dithered = '1;
    end else begin
      dithered = SAMPLE_BITS'(sum >>> 2);
    end
  endfunction

  // Dither the lane results
  logic [BEAT_PIXELS-1:0][SAMPLE_BITS-1:0] luma_out;
  logic [SAMPLE_BITS-1:0]                  cb_out;
  logic [SAMPLE_BITS-1:0]                  cr_out;

  if (LANE_PASSES == 1) begin : g_one_pass
    always_comb begin
      for (int i = 0; i < BEAT_PIXELS; i++) begin
        luma_out[i] = dithered(luma_result[i], luma_dither[i], dither_strength);
      end
      cb_out = dithered(chroma_result[0], cb_dither, dither_strength);
      cr_out = dithered(chroma_result[1], cr_dither, dither_strength);
    end
  end else begin : g_two_passes
    logic [LUMA_LANES-1:0][SAMPLE_BITS-1:0] luma_held;
    logic [SAMPLE_BITS-1:0]                 cb_held;

    // Hold the first pass for a cycle
    // It has no load enable, because the port registers take it in the cycle right after the first pass.
    always_ff @(posedge clk) begin
      for (int i = 0; i < LUMA_LANES; i++) begin
        luma_held[i] <= dithered(luma_result[i], luma_dither[i], dither_strength);
      end
      cb_held <= dithered(chroma_result[0], cb_dither, dither_strength);
    end

    // Join it with the second pass
    always_comb begin
      for (int i = 0; i < LUMA_LANES; i++) begin
        luma_out[i] = luma_held[i];
        luma_out[LUMA_LANES+i] = dithered(luma_result[i], luma_dither[LUMA_LANES+i], dither_strength);
      end
      cb_out = cb_held;
      cr_out = dithered(chroma_result[0], cr_dither, dither_strength);
    end
  end

  // Pack the video beat
  logic [63:0] video_data;

  always_comb begin
    video_data = '0;
    for (int i = 0; i < BEAT_PIXELS; i++) begin
      video_data[SAMPLE_BITS*i +: SAMPLE_BITS] = luma_out[i];
    end
    video_data[49:40] = cb_out;
    video_data[59:50] = cr_out;
  end

  // Pack the status beats
  logic [63:0] status_data;

  always_comb begin
    status_data = '0;
    if (status_beat[0]) begin
      status_data[15:0] = status_count;
      status_data[24:16] = status_flags;
    end
    if (status_beat[1]) begin
      status_data[19:0] = status_segments[0];
      status_data[39:20] = status_segments[1];
      status_data[59:40] = status_segments[2];
    end
    if (status_beat[2]) begin
      status_data[19:0] = status_segments[3];
    end
  end

  // Load the port registers, all zero while no beat leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end else if (status_beat != '0) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= status_data;
      m_axis_tuser <= 2'b10;
      m_axis_tlast <= status_beat[2];
    end else if (out_valid) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata <= video_data;
      m_axis_tuser <= {1'b0, out_start};
      m_axis_tlast <= out_last;
    end else begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tuser <= '0;
      m_axis_tlast <= 1'b0;
    end
  end

endmodule
