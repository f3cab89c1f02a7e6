// Line buffer
module dbf_linebuf
  import dbf_pkg::*;
(
  input  logic                               clk,
  input  logic                               clk_buffer,
  input  logic                               clk_classify,
  input  logic                               buffer_enable,
  input  logic                               rst,
  input  logic                               reset_active,
  input  logic                               scan_en,
  input  logic                               beat_valid,
  input  logic [LINE_COUNT_BITS-1:0]         beat_line,
  input  logic [7:0]                         beat_index,
  input  logic [3:0][9:0]                    beat_luma,
  input  logic [9:0]                         beat_cb,
  input  logic [9:0]                         beat_cr,
  input  logic [9:0]                         step_t1,
  input  logic [9:0]                         step_t2,
  input  logic [9:0]                         step_t3,
  input  logic [4:0]                         count_k,
  output logic [BEAT_PIXELS-1:0][32:0][9:0]  luma_taps,
  output logic [BEAT_PIXELS-1:0][1:0]        luma_class,
  output logic [32:0][9:0]                   cb_taps,
  output logic [32:0][9:0]                   cr_taps,
  output logic [1:0]                         chroma_class,
  output logic                               segment_valid,
  output logic [1:0]                         segment_class
);

  localparam int LUMA_MACROS = 8;
  localparam int CHROMA_MACROS = 4;
  localparam int ROWS = 8;
  localparam int LUMA_BITS = 246;
  localparam int CHROMA_BITS = 252;

  // At four lanes a beat comes in every cycle, and runs of short lines can keep a macro read in
  // every cycle for longer than a word takes. The write buffer then keeps a spare word, and the
  // classifier's read for a line's last beat gives way once the next line has begun. At two
  // lanes neither is built.
  localparam bit WRITE_SPARE = LUMA_LANES == BEAT_PIXELS;

  // Read phase of each tap row (row 0 is dy = -32), luma in beats mod 6
  localparam logic [ROWS-1:0][2:0] LUMA_PHASE = {3'd2, 3'd4, 3'd0, 3'd0, 3'd0, 3'd4, 3'd2, 3'd0};

  // Rows dy = -8 and +8 lead by one word less
  localparam logic [ROWS-1:0] LUMA_BACK = 8'b0010_1000;

  // Chroma read phase in beats mod 12, as {word parity, beat mod 6}
  localparam logic [ROWS-1:0][3:0] CHROMA_PHASE = {4'b0010, 4'b0100, 4'b1000, 4'b0000,
                                                   4'b1000, 4'b0100, 4'b0010, 4'b0000};

  // Check the classifier depth
  if (CLASS_STAGE != 9) begin : g_stage_check
    $error("dbf_classify gives the segment class at stage 9");
  end

  // Word and phase of the beat at stage 2. A beat either opens its line or follows
  // the previous beat, so both are kept one beat ahead in registers, which keeps a
  // division by six out of the macro address path.
  logic       line_start;
  logic [4:0] beat_word;
  logic [4:0] beat_word_back;
  logic [2:0] beat_phase;
  logic [4:0] next_word;
  logic [4:0] next_word_back;
  logic [2:0] next_phase;

  assign line_start = beat_index == 8'd0;
  assign beat_word = line_start ? 5'd0 : next_word;
  assign beat_word_back = line_start ? 5'd31 : next_word_back;
  assign beat_phase = line_start ? 3'd0 : next_phase;

  always_ff @(posedge clk_buffer) begin
    if (rst) begin
      next_word <= 5'd0;
      next_word_back <= 5'd31;
      next_phase <= 3'd0;
    end else if (beat_valid) begin
      next_word <= beat_word + 5'(beat_phase == 3'd5);
      next_word_back <= beat_word - 5'(beat_phase != 3'd5);
      next_phase <= (beat_phase == 3'd5) ? 3'd0 : beat_phase + 3'd1;
    end
  end

  // Beat pipeline, stages 3 to 9
  logic [9:3]                 stage_valid;
  logic [9:3][5:0]            stage_line;
  logic [9:3][4:0]            stage_word;
  logic [9:3][2:0]            stage_phase;
  logic [5:3]                 stage_first_line;
  logic [9:3][3:0][9:0]       stage_luma;
  logic [9:3][1:0][9:0]       stage_chroma;
  logic [9:3][3:0][9:0]       luma_at_stage;
  logic [9:3][1:0][9:0]       chroma_at_stage;

  always_ff @(posedge clk_buffer) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[8:3], beat_valid};
    end
  end

  always_ff @(posedge clk_buffer) begin
    stage_line <= {stage_line[8:3], beat_line[5:0]};
    stage_word <= {stage_word[8:3], beat_word};
    stage_phase <= {stage_phase[8:3], beat_phase};
    stage_first_line <= {stage_first_line[4:3], beat_line == '0};
    stage_luma <= ~{stage_luma[8:3], beat_luma};
    stage_chroma <= ~{stage_chroma[8:3], beat_cr, beat_cb};
  end

  // Recover the samples of each stage
  // Every stage stores the complement of the one before, so that it loads from the QN of its
  // neighbour without an inverter. The odd stages hold the complement, like the collect and
  // write data registers that they feed.
  for (genvar stage = 3; stage <= 9; stage++) begin : g_stage
    if (stage % 2 == 1) begin : g_odd
      assign luma_at_stage[stage] = ~stage_luma[stage];
      assign chroma_at_stage[stage] = ~stage_chroma[stage];
    end else begin : g_even
      assign luma_at_stage[stage] = stage_luma[stage];
      assign chroma_at_stage[stage] = stage_chroma[stage];
    end
  end

  // Clock of the registers that load as a beat leaves stage 4: the stream words, the
  // class words and the window. It runs only in the cycle after a beat enters stage 4,
  // within the buffer clock's frame, so these registers hold their value without a
  // multiplexer and take no clock between beats. Scan shift opens it.
  logic clk_advance;

  dbf_clock_gate u_gate_advance (
    .clk       (clk),
    .enable    (buffer_enable & stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (clk_advance)
  );

  // Luma stream reads at stage 2
  logic [LUMA_MACROS-1:0][2:0] luma_role;
  logic [LUMA_MACROS-1:0]      luma_stream_read;
  logic [LUMA_MACROS-1:0][7:0] luma_stream_address;

  always_comb begin
    for (int m = 0; m < LUMA_MACROS; m++) begin
      luma_role[m] = 3'(m) - beat_line[5:3];
      luma_stream_read[m] = beat_valid && beat_phase == LUMA_PHASE[luma_role[m]];
      luma_stream_address[m] = {beat_line[2:0], LUMA_BACK[luma_role[m]] ? beat_word_back : beat_word};
    end
  end

  // Classifier read of the line above at stage 3
  logic [5:0]             above_line;
  logic [LUMA_MACROS-1:0] above_read_s3;
  logic [7:0]             above_address_s3;
  logic [LUMA_MACROS-1:0] above_select_s4;

  assign above_line = beat_line[5:0] - 6'd1;

  always_ff @(posedge clk_buffer) begin
    if (rst) begin
      above_read_s3 <= '0;
    end else begin
      for (int m = 0; m < LUMA_MACROS; m++) begin
        above_read_s3[m] <= beat_valid && beat_phase == 3'd0 && beat_line != '0 && above_line[5:3] == 3'(m);
      end
    end
  end

  always_ff @(posedge clk_buffer) begin
    above_address_s3 <= {above_line[2:0], beat_word};
    above_select_s4 <= above_read_s3;
  end

  // Drop the classifier's read for the last beat of a line once the next line has begun, at four
  // lanes. That beat opens a segment that is never completed and port 3 goes to row +8 in the next
  // cycle, so the word is never used, and the macro stays free for beat 0's stream read or a
  // waiting write.
  logic [LUMA_MACROS-1:0] above_issue;

  assign above_issue = (WRITE_SPARE && beat_valid && line_start) ? '0 : above_read_s3;

  // Luma write buffer
  // The collect, early and write data registers hold the complement of the word, so that
  // the macro data pins take the QN of the write data directly.
  logic [LUMA_BITS-1:0]   luma_write_data;
  logic [7:0]             luma_write_address;
  logic [LUMA_MACROS-1:0] luma_write_pending;
  logic [LUMA_MACROS-1:0] luma_write_grant;
  logic                   luma_complete;
  logic                   luma_write_busy;
  logic [LUMA_BITS-1:0]   spare_data;
  logic [7:0]             spare_address;
  logic [2:0]             spare_macro;
  logic                   spare_valid;
  logic                   spare_load;
  logic [199:0]           luma_collect;
  logic [3:0]             luma_class_collect;

  assign luma_complete = stage_valid[9] && stage_phase[9] == 3'd5;

  // Collect the word at stage 9, where its classes arrive
  always_ff @(posedge clk_buffer) begin
    if (stage_valid[9]) begin
      luma_collect <= {stage_luma[9], luma_collect[199:40]};
    end
  end

  always_ff @(posedge clk_buffer) begin
    if (stage_valid[9] && stage_phase[9][0]) begin
      luma_class_collect <= {~segment_class, luma_class_collect[3:2]};
    end
  end

  // Hold a word that completes while the write buffer is full, at four lanes
  // The spare moves into the buffer as soon as it is empty, and the load enables see only
  // registers, to keep the read decode off the 246-bit loads.
  if (WRITE_SPARE) begin : g_spare
    assign spare_load = luma_complete && (luma_write_busy || spare_valid);

    always_ff @(posedge clk_buffer) begin
      if (spare_load) begin
        spare_data <= {~segment_class, luma_class_collect, stage_luma[9], luma_collect};
        spare_address <= {stage_line[9][2:0], stage_word[9]};
        spare_macro <= stage_line[9][5:3];
      end
    end

    always_ff @(posedge clk_buffer) begin
      if (rst) begin
        spare_valid <= 1'b0;
      end else if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (!luma_write_busy) begin
        spare_valid <= 1'b0;
      end
    end
  end else begin : g_no_spare
    assign spare_load = 1'b0;
    assign spare_valid = 1'b0;
    assign spare_data = '0;
    assign spare_address = '0;
    assign spare_macro = '0;
  end

  // A complete word waits for the spare to move at four lanes
  logic luma_take;

  assign luma_take = luma_complete && !(WRITE_SPARE && luma_write_busy);

  always_ff @(posedge clk_buffer) begin
    if (!luma_write_busy && spare_valid) begin
      luma_write_address <= spare_address;
    end else if (luma_take) begin
      luma_write_address <= {stage_line[9][2:0], stage_word[9]};
    end
  end

  always_ff @(posedge clk_buffer) begin
    if (rst) begin
      luma_write_pending <= '0;
    end else if (!luma_write_busy && spare_valid) begin
      luma_write_pending <= LUMA_MACROS'(1) << spare_macro;
    end else if (luma_take) begin
      luma_write_pending <= LUMA_MACROS'(1) << stage_line[9][5:3];
    end else begin
      luma_write_pending <= luma_write_pending & ~luma_write_grant;
    end
  end

  // Early write of the first two words of a line, without classes. A line that ends
  // within a few beats of such a word would otherwise leave it unwritten when the
  // next line's classifier reads it, so that read takes the held word instead.
  logic [199:0]           early_collect;
  logic                   early_complete;
  logic [239:0]           early_data;
  logic [7:0]             early_address;
  logic [LUMA_MACROS-1:0] early_pending;
  logic [LUMA_MACROS-1:0] early_grant;
  logic                   early_cancel;
  logic                   above_forward_s3;
  logic                   above_forward_s4;
  logic                   above_forward_s5;

  assign early_complete = stage_valid[3] && stage_phase[3] == 3'd5 && stage_word[3] <= 5'd1;

  always_ff @(posedge clk_buffer) begin
    if (stage_valid[3]) begin
      early_collect <= {stage_luma[3], early_collect[199:40]};
    end
  end

  always_ff @(posedge clk_buffer) begin
    if (early_complete) begin
      early_data <= {stage_luma[3], early_collect};
      early_address <= {stage_line[3][2:0], stage_word[3]};
    end
  end

  // Drop the early write once the full word is on its way
  assign early_cancel = luma_complete && (early_pending & (LUMA_MACROS'(1) << stage_line[9][5:3])) != '0
                        && early_address == {stage_line[9][2:0], stage_word[9]};

  always_ff @(posedge clk_buffer) begin
    if (rst) begin
      early_pending <= '0;
    end else if (early_complete) begin
      early_pending <= LUMA_MACROS'(1) << stage_line[3][5:3];
    end else if (early_cancel) begin
      early_pending <= '0;
    end else begin
      early_pending <= early_pending & ~early_grant;
    end
  end

  assign above_forward_s3 = (above_read_s3 & early_pending) != '0 && above_address_s3 == early_address;

  always_ff @(posedge clk_buffer) begin
    above_forward_s4 <= above_forward_s3;
    above_forward_s5 <= above_forward_s4;
  end

  // Luma macro access: stream read, classifier read, write, early write
  logic [LUMA_MACROS-1:0]        luma_ce;
  logic [LUMA_MACROS-1:0]        luma_we;
  logic [LUMA_MACROS-1:0]        luma_read;
  logic [LUMA_MACROS-1:0][7:0]   luma_address;
  logic [LUMA_MACROS-1:0][255:0] luma_rdata;

  // Drive the write bus from one register: it holds the full word while one is
  // pending and follows the early word otherwise, so the macro data pins see no mux.
  // Its load enable leaves out the grant to keep the read decode off this path, so an
  // early write waits one cycle after a full word has gone.
  logic luma_bus_early;

  always_ff @(posedge clk_buffer) begin
    if (!luma_write_busy && spare_valid) begin
      luma_write_data <= spare_data;
    end else if (luma_take) begin
      luma_write_data <= {~segment_class, luma_class_collect, stage_luma[9], luma_collect};
    end else if (!luma_write_busy) begin
      luma_write_data <= {6'h3f, early_complete ? {stage_luma[3], early_collect} : early_data};
    end
  end

  always_ff @(posedge clk_buffer) begin
    if (rst) begin
      luma_bus_early <= 1'b0;
    end else begin
      luma_bus_early <= !luma_complete && !luma_write_busy && !spare_valid;
    end
  end

  // Hold early writes while a full word is pending
  always_ff @(posedge clk_buffer) begin
    if (rst) begin
      luma_write_busy <= 1'b0;
    end else if (luma_take || (!luma_write_busy && spare_valid)) begin
      luma_write_busy <= 1'b1;
    end else if (luma_write_grant != '0) begin
      luma_write_busy <= 1'b0;
    end
  end

  always_comb begin
    for (int m = 0; m < LUMA_MACROS; m++) begin
      luma_read[m] = luma_stream_read[m] | above_issue[m];
      luma_ce[m] = luma_read[m] | luma_write_pending[m] | (early_pending[m] & luma_bus_early);
      luma_we[m] = ~luma_read[m];
      luma_write_grant[m] = luma_write_pending[m] & ~luma_read[m];
      early_grant[m] = early_pending[m] & ~luma_read[m] & luma_bus_early;
      if (luma_stream_read[m]) begin
        luma_address[m] = luma_stream_address[m];
      end else if (above_issue[m]) begin
        luma_address[m] = above_address_s3;
      end else if (luma_write_busy) begin
        luma_address[m] = luma_write_address;
      end else begin
        luma_address[m] = early_address;
      end
    end
  end

  for (genvar m = 0; m < LUMA_MACROS; m++) begin : g_luma_macro
    dbf_sram_256x256 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (luma_ce[m]),
      .we      (luma_we[m]),
      .addr    (luma_address[m]),
      .wdata   ({10'd0, ~luma_write_data}),
      .rdata   (luma_rdata[m])
    );
  end

  // Chroma stream reads at stage 2
  logic [ROWS-1:0][4:0]            chroma_slot;
  logic [ROWS-1:0]                 chroma_row_read;
  logic [ROWS-1:0][7:0]            chroma_row_address;
  logic [CHROMA_MACROS-1:0][ROWS-1:0] chroma_hit;
  logic [CHROMA_MACROS-1:0]        chroma_stream_read;
  logic [CHROMA_MACROS-1:0][7:0]   chroma_stream_address;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      chroma_slot[r] = beat_line[5:1] + 5'(4 * r);
      chroma_row_read[r] = beat_valid && {beat_word[0], beat_phase} == CHROMA_PHASE[r];
      chroma_row_address[r] = {chroma_slot[r][2:0], beat_line[0], beat_word[4:1]};
    end
    for (int m = 0; m < CHROMA_MACROS; m++) begin
      chroma_stream_address[m] = 8'd0;
      for (int r = 0; r < ROWS; r++) begin
        chroma_hit[m][r] = chroma_row_read[r] && chroma_slot[r][4:3] == 2'(m);
        chroma_stream_address[m] = chroma_stream_address[m] | ({8{chroma_hit[m][r]}} & chroma_row_address[r]);
      end
      chroma_stream_read[m] = |chroma_hit[m];
    end
  end

  // Chroma write buffer, which holds the complement like the luma one
  logic [CHROMA_BITS-1:0]   chroma_write_data;
  logic [7:0]               chroma_write_address;
  logic [CHROMA_MACROS-1:0] chroma_write_pending;
  logic [CHROMA_MACROS-1:0] chroma_write_grant;
  logic                     chroma_complete;
  logic [219:0]             chroma_collect;
  logic [9:0]               chroma_class_collect;

  assign chroma_complete = stage_valid[9] && stage_phase[9] == 3'd5 && stage_word[9][0];

  always_ff @(posedge clk_buffer) begin
    if (stage_valid[9]) begin
      chroma_collect <= {stage_chroma[9], chroma_collect[219:20]};
    end
  end

  always_ff @(posedge clk_buffer) begin
    if (stage_valid[9] && stage_phase[9][0]) begin
      chroma_class_collect <= {~segment_class, chroma_class_collect[9:2]};
    end
  end

  always_ff @(posedge clk_buffer) begin
    if (chroma_complete) begin
      chroma_write_data <= {~segment_class, chroma_class_collect, stage_chroma[9], chroma_collect};
      chroma_write_address <= {stage_line[9][3:1], stage_line[9][0], stage_word[9][4:1]};
    end
  end

  always_ff @(posedge clk_buffer) begin
    if (rst) begin
      chroma_write_pending <= '0;
    end else if (chroma_complete) begin
      chroma_write_pending <= CHROMA_MACROS'(1) << stage_line[9][5:4];
    end else begin
      chroma_write_pending <= chroma_write_pending & ~chroma_write_grant;
    end
  end

  // Chroma macro access: stream read, then write
  logic [CHROMA_MACROS-1:0]        chroma_ce;
  logic [CHROMA_MACROS-1:0]        chroma_we;
  logic [CHROMA_MACROS-1:0][7:0]   chroma_address;
  logic [CHROMA_MACROS-1:0][255:0] chroma_rdata;

  always_comb begin
    for (int m = 0; m < CHROMA_MACROS; m++) begin
      chroma_ce[m] = chroma_stream_read[m] | chroma_write_pending[m];
      chroma_we[m] = ~chroma_stream_read[m];
      chroma_write_grant[m] = chroma_write_pending[m] & ~chroma_stream_read[m];
      chroma_address[m] = chroma_stream_read[m] ? chroma_stream_address[m] : chroma_write_address;
    end
  end

  for (genvar m = 0; m < CHROMA_MACROS; m++) begin : g_chroma_macro
    dbf_sram_256x256 u_sram (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (chroma_ce[m]),
      .we      (chroma_we[m]),
      .addr    (chroma_address[m]),
      .wdata   ({4'd0, ~chroma_write_data}),
      .rdata   (chroma_rdata[m])
    );
  end

  // Reads of the cycle before, which the crossbar selects follow and which open the channel clock
  logic [LUMA_MACROS-1:0]   luma_read_done;
  logic [CHROMA_MACROS-1:0] chroma_read_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      luma_read_done <= '0;
      chroma_read_done <= '0;
    end else begin
      luma_read_done <= luma_read;
      chroma_read_done <= chroma_stream_read;
    end
  end

  // Crossbar ports. Rows that load at different phases share a port: luma rows
  // -32, -24, -16 on port 0, rows -8, +16, +24 on port 1, the centre row on port 2,
  // row +8 and the classifier on port 3. Chroma rows -16 to -4 use port 0 and the
  // others port 1. The selects turn with every eighth line.
  localparam int LUMA_PORTS = 4;
  localparam int CHROMA_PORTS = 2;
  localparam int LUMA_CHANNELS = 2;
  localparam int CHANNEL_MACROS = LUMA_MACROS / LUMA_CHANNELS;
  localparam logic [ROWS-1:0][1:0] LUMA_PORT = {2'd1, 2'd1, 2'd3, 2'd2, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [ROWS-1:0]      CHROMA_PORT = 8'b1111_0000;

  // Select the macros that the beat at stage 3 has read. A select is high only for a
  // macro read in the cycle before, because the macro drives X on its read port after
  // an idle cycle and the crossbar takes the read port directly.
  logic [LUMA_PORTS-1:0][LUMA_MACROS-1:0]     luma_port_select;
  logic [CHROMA_PORTS-1:0][CHROMA_MACROS-1:0] chroma_port_select;
  logic [ROWS-1:0][4:0]                       chroma_slot_s3;

  always_comb begin
    luma_port_select = '0;
    chroma_port_select = '0;
    for (int r = 0; r < ROWS; r++) begin
      chroma_slot_s3[r] = stage_line[3][5:1] + 5'(4 * r);
      if (stage_valid[3] && stage_phase[3] == LUMA_PHASE[r]) begin
        luma_port_select[LUMA_PORT[r]] = LUMA_MACROS'(1) << (stage_line[3][5:3] + 3'(r));
      end
      if (stage_valid[3] && {stage_word[3][0], stage_phase[3]} == CHROMA_PHASE[r]) begin
        chroma_port_select[CHROMA_PORT[r]] = CHROMA_MACROS'(1) << chroma_slot_s3[r][4:3];
      end
    end
    // Give port 3 to the classifier unless row +8 loads in the same cycle
    if (!(stage_valid[3] && stage_phase[3] == 3'd0)) begin
      luma_port_select[3] = above_select_s4;
    end
  end

  // Crossbar, first level at stage 4
  // A luma channel register holds one port's selection among the four macros around
  // one channel, macros 0 to 3 at the west channel and 4 to 7 at the east one. The
  // chroma macros share one channel, so their registers hold the whole selection.
  logic [LUMA_CHANNELS-1:0][LUMA_PORTS-1:0][LUMA_BITS-1:0] luma_channel_next;
  logic [LUMA_CHANNELS-1:0][LUMA_PORTS-1:0][LUMA_BITS-1:0] luma_channel_port;
  logic [CHROMA_PORTS-1:0][CHROMA_BITS-1:0]                chroma_channel_next;
  logic [CHROMA_PORTS-1:0][CHROMA_BITS-1:0]                chroma_channel_port;

  always_comb begin
    for (int c = 0; c < LUMA_CHANNELS; c++) begin
      for (int p = 0; p < LUMA_PORTS; p++) begin
        luma_channel_next[c][p] = '0;
        for (int k = 0; k < CHANNEL_MACROS; k++) begin
          luma_channel_next[c][p] = luma_channel_next[c][p]
                                    | ({LUMA_BITS{luma_port_select[p][CHANNEL_MACROS * c + k]}}
                                       & luma_rdata[CHANNEL_MACROS * c + k][LUMA_BITS-1:0]);
        end
      end
    end
    for (int p = 0; p < CHROMA_PORTS; p++) begin
      chroma_channel_next[p] = '0;
      for (int m = 0; m < CHROMA_MACROS; m++) begin
        chroma_channel_next[p] = chroma_channel_next[p]
                                 | ({CHROMA_BITS{chroma_port_select[p][m]}} & chroma_rdata[m][CHROMA_BITS-1:0]);
      end
    end
  end

  // The channel registers load only in a cycle after a macro read. A select is high
  // only for a macro read in the cycle before, so in every cycle with a select the gate
  // is open and the channel registers of unselected macros load zero; between reads
  // they hold a value that no select passes on.
  logic clk_channel;

  dbf_clock_gate u_gate_channel (
    .clk       (clk),
    .enable    ((luma_read_done != '0) | (chroma_read_done != '0)),
    .scan_en   (scan_en),
    .gated_clk (clk_channel)
  );

  always_ff @(posedge clk_channel) begin
    luma_channel_port <= luma_channel_next;
    chroma_channel_port <= chroma_channel_next;
  end

  // Crossbar, second level at stage 5
  logic [LUMA_PORTS-1:0][LUMA_BITS-1:0]     luma_port;
  logic [CHROMA_PORTS-1:0][CHROMA_BITS-1:0] chroma_port;
  logic [ROWS-1:0][LUMA_BITS-1:0]           luma_fetch;
  logic [ROWS-1:0][CHROMA_BITS-1:0]         chroma_fetch;
  logic [239:0]                             above_fetch;

  always_comb begin
    for (int p = 0; p < LUMA_PORTS; p++) begin
      luma_port[p] = '0;
      for (int c = 0; c < LUMA_CHANNELS; c++) begin
        luma_port[p] = luma_port[p] | luma_channel_port[c][p];
      end
    end
    chroma_port = chroma_channel_port;
    for (int r = 0; r < ROWS; r++) begin
      luma_fetch[r] = luma_port[LUMA_PORT[r]];
      chroma_fetch[r] = chroma_port[CHROMA_PORT[r]];
    end
    above_fetch = above_forward_s5 ? ~early_data : luma_port[3][239:0];
  end

  // Stream word registers, stepped one group or pair a beat on the advance clock
  logic [ROWS-1:0]          luma_load;
  logic [ROWS-1:0]          chroma_load;
  logic [ROWS-1:0][199:0]   luma_word;
  logic [ROWS-1:0][219:0]   chroma_word;
  logic [9:0]               luma_class_word;
  logic [21:0]              chroma_class_word;
  logic [8:0][3:0][9:0]     luma_lead;
  logic [8:0][1:0][9:0]     chroma_lead;
  logic [1:0]               luma_lead_class;
  logic [1:0]               chroma_lead_class;

  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      luma_load[r] = stage_phase[4] == LUMA_PHASE[r];
      chroma_load[r] = {stage_word[4][0], stage_phase[4]} == CHROMA_PHASE[r];
      luma_lead[r] = luma_load[r] ? luma_fetch[r][39:0] : luma_word[r][39:0];
      chroma_lead[r] = chroma_load[r] ? chroma_fetch[r][19:0] : chroma_word[r][19:0];
    end
    luma_lead[8] = luma_at_stage[4];
    chroma_lead[8] = chroma_at_stage[4];
    luma_lead_class = luma_load[4] ? luma_fetch[4][241:240] : luma_class_word[1:0];
    chroma_lead_class = chroma_load[4] ? chroma_fetch[4][241:240] : chroma_class_word[1:0];
  end

  always_ff @(posedge clk_advance) begin
    for (int r = 0; r < ROWS; r++) begin
      luma_word[r] <= luma_load[r] ? luma_fetch[r][239:40] : luma_word[r] >> 40;
      chroma_word[r] <= chroma_load[r] ? chroma_fetch[r][239:20] : chroma_word[r] >> 20;
    end
  end

  // Spread the centre row classes to one entry a group or pair
  logic [9:0]  luma_class_spread;
  logic [21:0] chroma_class_spread;

  assign luma_class_spread = {{2{luma_fetch[4][245:244]}}, {2{luma_fetch[4][243:242]}}, luma_fetch[4][241:240]};
  assign chroma_class_spread = {{2{chroma_fetch[4][251:250]}}, {2{chroma_fetch[4][249:248]}},
                                {2{chroma_fetch[4][247:246]}}, {2{chroma_fetch[4][245:244]}},
                                {2{chroma_fetch[4][243:242]}}, chroma_fetch[4][241:240]};

  always_ff @(posedge clk_advance) begin
    luma_class_word <= luma_load[4] ? luma_class_spread : luma_class_word >> 2;
    chroma_class_word <= chroma_load[4] ? chroma_class_spread : chroma_class_word >> 2;
  end

  // Window
  dbf_window u_window (
    .clk               (clk_advance),
    .luma_lead         (luma_lead),
    .luma_lead_class   (luma_lead_class),
    .chroma_lead       (chroma_lead),
    .chroma_lead_class (chroma_lead_class),
    .luma_taps         (luma_taps),
    .luma_class        (luma_class),
    .cb_taps           (cb_taps),
    .cr_taps           (cr_taps),
    .chroma_class      (chroma_class)
  );

  // Classifier
  dbf_classify u_classify (
    .clk           (clk_classify),
    .rst           (rst),
    .beat_valid    (stage_valid[5]),
    .beat_first    (stage_word[5] == 5'd0 && stage_phase[5] == 3'd0),
    .beat_odd      (stage_phase[5][0]),
    .line_first    (stage_first_line[5]),
    .above_load    (stage_phase[5] == 3'd0),
    .above_word    (above_fetch),
    .beat_luma     (luma_at_stage[5]),
    .step_t1       (step_t1),
    .step_t2       (step_t2),
    .step_t3       (step_t3),
    .count_k       (count_k),
    .segment_valid (segment_valid),
    .segment_class (segment_class)
  );

  // Unused macro bits
  logic [LUMA_MACROS-1:0][9:0]   luma_rdata_unused;
  logic [CHROMA_MACROS-1:0][3:0] chroma_rdata_unused;

  always_comb begin
    for (int m = 0; m < LUMA_MACROS; m++) begin
      luma_rdata_unused[m] = luma_rdata[m][255:LUMA_BITS];
    end
    for (int m = 0; m < CHROMA_MACROS; m++) begin
      chroma_rdata_unused[m] = chroma_rdata[m][255:CHROMA_BITS];
    end
  end

  // Schedule checks
  logic [2:0] row_start_macro;
  logic [7:0] row_start_address;
  logic [1:0] chroma_row_start_macro;
  logic [7:0] chroma_row_start_address;

  logic row_start_live;

  // Track the words that the dy = -32 streams have read
  // Rows -32 of input lines 0 to 63 feed no output, and the previous frame's
  // last writes may still land on them, so the check starts at line 64.
  always_ff @(posedge clk_buffer) begin
    if (beat_valid) begin
      row_start_live <= beat_line >= LINE_COUNT_BITS'(64);
    end
    if (beat_valid && beat_phase == 3'd0) begin
      row_start_macro <= beat_line[5:3];
      row_start_address <= {beat_line[2:0], beat_word};
    end
    if (chroma_row_read[0]) begin
      chroma_row_start_macro <= chroma_slot[0][4:3];
      chroma_row_start_address <= chroma_row_address[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && !reset_active) begin
      assert (!beat_valid || beat_index == 8'd6 * 8'(beat_word) + 8'(beat_phase));
      for (int m = 0; m < LUMA_MACROS; m++) begin
        assert (!(luma_stream_read[m] && above_issue[m]) || (!WRITE_SPARE && beat_index == 8'd0));
        assert (!(row_start_live && luma_write_grant[m] && row_start_macro == 3'(m)
                  && row_start_address[7:5] == luma_write_address[7:5]
                  && row_start_address[4:0] < luma_write_address[4:0]));
        assert (!(row_start_live && early_grant[m] && row_start_macro == 3'(m)
                  && row_start_address[7:5] == early_address[7:5]
                  && row_start_address[4:0] < early_address[4:0]));
      end
      for (int p = 0; p < LUMA_PORTS; p++) begin
        assert ((luma_port_select[p] & ~luma_read_done) == '0);
      end
      for (int p = 0; p < CHROMA_PORTS; p++) begin
        assert ((chroma_port_select[p] & ~chroma_read_done) == '0);
      end
      for (int m = 0; m < CHROMA_MACROS; m++) begin
        assert ((chroma_hit[m] & (chroma_hit[m] - 8'd1)) == 8'd0);
        assert (!(row_start_live && chroma_write_grant[m] && chroma_row_start_macro == 2'(m)
                  && chroma_row_start_address[7:4] == chroma_write_address[7:4]
                  && chroma_row_start_address[3:0] < chroma_write_address[3:0]));
      end
      assert ((luma_write_pending & (luma_write_pending - 8'd1)) == 8'd0);
      assert (luma_write_busy == (luma_write_pending != '0));
      assert (early_grant == '0 || luma_write_data == {6'h3f, early_data});
      assert (WRITE_SPARE || !luma_complete || luma_write_pending == '0 || luma_write_grant != '0);
      assert (!(luma_complete && luma_write_busy && spare_valid));
      assert (!chroma_complete || chroma_write_pending == '0 || chroma_write_grant != '0);
    end
  end

endmodule
