// Dither pattern reads
module dbf_dither
  import dbf_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    reset_active,
  input  logic                                    scan_en,

  // Beat at stage 2
  input  logic                                    beat_valid,
  input  logic [LINE_COUNT_BITS-1:0]              beat_line,
  input  logic [BEAT_BITS-1:0]                    beat_index,

  // Pattern write at stage 3
  input  logic                                    pattern_write,
  input  logic [7:0]                              pattern_address,
  input  logic [63:0]                             pattern_data,

  // Output beat one stage ahead of the lane results
  input  logic                                    select_valid,
  input  logic [3:0]                              select_phase,

  // Pattern entries with the lane results, held for every lane pass
  output logic [BEAT_PIXELS-1:0][DITHER_BITS-1:0] luma_dither,
  output logic [DITHER_BITS-1:0]                  cb_dither,
  output logic [DITHER_BITS-1:0]                  cr_dither
);

  localparam int FIRST_OUTPUT_LINE = 64;
  localparam int FIRST_READ_BEAT = 14;
  localparam int LAST_READ_BEAT = LINE_BEATS - 5;

  // Four groups of four beats are in flight between stage 2 and the lane results
  logic [3:0][3:0][BEAT_PIXELS-1:0][DITHER_BITS-1:0] luma_entry;
  logic [3:0][3:0][1:0][DITHER_BITS-1:0]            chroma_entry;

  logic       read;
  logic       read_chroma;
  logic [1:0] read_group;
  logic [1:0] read_quarter;
  logic [7:0] read_address;
  logic       luma_loaded;
  logic       chroma_loaded;
  logic [1:0] loaded_group;

  logic       memory_enable;
  logic [7:0] memory_address;
  logic [63:0] read_data;

  // Read the next group's words on the last two beats of a group
  assign read = beat_valid
              && (beat_line >= LINE_COUNT_BITS'(FIRST_OUTPUT_LINE))
              && beat_index[1]
              && (beat_index >= BEAT_BITS'(FIRST_READ_BEAT))
              && (beat_index <= BEAT_BITS'(LAST_READ_BEAT));
  assign read_chroma = beat_index[0];
  assign read_group = beat_index[3:2] + 1'b1;

  // Output beat k reads column quarter (k mod 16) / 4, and k = j - 8
  assign read_quarter = read_group ^ 2'b10;

  // Luma rows sit 32 lines above the input line, chroma rows on it
  assign read_address = read_chroma ? {beat_line[5:0], read_quarter} : {~beat_line[5], beat_line[4:0], read_quarter};

  assign memory_enable = read | pattern_write;
  assign memory_address = pattern_write ? pattern_address : read_address;

  dbf_sram_256x64 u_pattern (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (memory_enable),
    .write_enable (pattern_write),
    .address      (memory_address),
    .write_data   (pattern_data),
    .read_data    (read_data)
  );

  // Take the read data in the cycle after the read only
  always_ff @(posedge clk) begin
    if (rst) begin
      luma_loaded <= 1'b0;
      chroma_loaded <= 1'b0;
    end else begin
      luma_loaded <= read & ~read_chroma;
      chroma_loaded <= read & read_chroma;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      loaded_group <= read_group;
    end
  end

  always_ff @(posedge clk) begin
    if (luma_loaded) begin
      luma_entry[loaded_group] <= read_data;
    end
  end

  // Keep the Cb and Cr entries, columns 4k and 4k+2
  always_ff @(posedge clk) begin
    if (chroma_loaded) begin
      for (int s = 0; s < 4; s++) begin
        chroma_entry[loaded_group][s][0] <= read_data[16*s +: DITHER_BITS];
        chroma_entry[loaded_group][s][1] <= read_data[16*s+8 +: DITHER_BITS];
      end
    end
  end

  // Present the entries with the lane results
  // The select comes at most every other cycle at two lanes, so the entries stay for both passes.
  always_ff @(posedge clk) begin
    if (select_valid) begin
      luma_dither <= luma_entry[select_phase[3:2]][select_phase[1:0]];
      cb_dither <= chroma_entry[select_phase[3:2]][select_phase[1:0]][0];
      cr_dither <= chroma_entry[select_phase[3:2]][select_phase[1:0]][1];
    end
  end

  // Check that a pattern write never meets a read
  always_ff @(posedge clk) begin
    if (!reset_active) begin
      assert (!(read && pattern_write));
    end
  end

endmodule
