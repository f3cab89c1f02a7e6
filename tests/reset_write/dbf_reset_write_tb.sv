// Pattern writes at a reset edge

`timescale 1ns/1ps

module dbf_reset_write_tb;

  localparam int WORDS = 256;
  localparam int RESET_CYCLES = 2;
  localparam int SETTLE_CYCLES = 8;
  localparam logic [15:0] PATTERN_BASE = 16'h1000;

  // Words and values, each new word the complement of the old one
  localparam int BEFORE_WORD = 37;
  localparam int DURING_WORD = 194;
  localparam logic [63:0] BEFORE_OLD = 64'h0123_4567_89ab_cdef;
  localparam logic [63:0] BEFORE_NEW = ~BEFORE_OLD;
  localparam logic [63:0] DURING_OLD = 64'h5a5a_0f0f_3c3c_9669;
  localparam logic [63:0] DURING_NEW = ~DURING_OLD;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic [1:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic [15:0] scan_out;

  dbf_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  // Expected pattern memory, which starts at zero
  logic [63:0] image [WORDS];
  int cycle = 0;
  int checks = 0;
  int failed_checks = 0;

  // Step to the next cycle, whose inputs are set from its falling edge on
  task automatic next_cycle();
    @(negedge core_clk);
    cycle++;
  endtask

  // Drive one configuration beat in this cycle, or an idle cycle
  task automatic drive(input logic valid, input logic [15:0] address, input logic [31:0] data, input logic last);
    s_axis_tvalid = valid;
    s_axis_tdata = {address, 16'h0000, data};
    s_axis_tuser = valid ? 2'b10 : 2'b00;
    s_axis_tlast = valid & last;
  endtask

  task automatic idle(input int cycles);
    drive(1'b0, '0, '0, 1'b0);
    repeat (cycles) next_cycle();
  endtask

  // Compare every pattern word with the image
  // A wrong word that holds the value given as other gets the stated failure text.
  task automatic check_memory(input string step, input int word, input logic [63:0] other, input string wrong);
    logic [63:0] stored;
    int wrong_words = 0;
    for (int w = 0; w < WORDS; w++) begin
      stored = dut.u_dither.u_pattern.u_macro.mem[w];
      if (stored !== image[w]) begin
        wrong_words++;
        if (w == word && stored === other) begin
          $display("FAIL  %s: word %0d is 0x%016h, expected 0x%016h", wrong, w, stored, image[w]);
        end else begin
          $display("FAIL  pattern word %0d is 0x%016h, expected 0x%016h", w, stored, image[w]);
        end
      end
    end
    $display("dbf_reset_write_tb: cycle %0d: %s: word %0d is 0x%016h, %0d of %0d words wrong", cycle, step, word,
             dut.u_dither.u_pattern.u_macro.mem[word], wrong_words, WORDS);
    checks++;
    failed_checks += (wrong_words != 0);
  endtask

  initial begin
    for (int w = 0; w < WORDS; w++) begin
      image[w] = '0;
    end

    // Reset
    drive(1'b0, '0, '0, 1'b0);
    repeat (4) next_cycle();
    core_rst_n = 1'b1;
    idle(4);

    // Write the old words in the blanking after reset
    $display("dbf_reset_write_tb: cycle %0d: words %0d and %0d written in blanking", cycle, BEFORE_WORD, DURING_WORD);
    drive(1'b1, PATTERN_BASE + 16'(2 * BEFORE_WORD), BEFORE_OLD[31:0], 1'b0);
    next_cycle();
    drive(1'b1, PATTERN_BASE + 16'(2 * BEFORE_WORD + 1), BEFORE_OLD[63:32], 1'b0);
    next_cycle();
    drive(1'b1, PATTERN_BASE + 16'(2 * DURING_WORD), DURING_OLD[31:0], 1'b0);
    next_cycle();
    drive(1'b1, PATTERN_BASE + 16'(2 * DURING_WORD + 1), DURING_OLD[63:32], 1'b1);
    next_cycle();
    idle(SETTLE_CYCLES);
    image[BEFORE_WORD] = BEFORE_OLD;
    image[DURING_WORD] = DURING_OLD;
    check_memory("written in blanking", DURING_WORD, 64'h0, "pattern write in blanking lost");

    // Send the high half in the cycle before core_rst_n falls, which must still reach the memory
    $display("dbf_reset_write_tb: cycle %0d: word %0d, low half in cycle F-2, high half in cycle F-1", cycle,
             BEFORE_WORD);
    drive(1'b1, PATTERN_BASE + 16'(2 * BEFORE_WORD), BEFORE_NEW[31:0], 1'b0);
    next_cycle();
    drive(1'b1, PATTERN_BASE + 16'(2 * BEFORE_WORD + 1), BEFORE_NEW[63:32], 1'b1);
    next_cycle();
    $display("dbf_reset_write_tb: cycle %0d: core_rst_n low for %0d cycles (F = %0d)", cycle, RESET_CYCLES, cycle);
    core_rst_n = 1'b0;
    idle(RESET_CYCLES);
    core_rst_n = 1'b1;
    idle(SETTLE_CYCLES);
    image[BEFORE_WORD] = BEFORE_NEW;
    check_memory("high half in cycle F-1", BEFORE_WORD, BEFORE_OLD, "pattern write before the reset lost");

    // Send the high half in the first cycle with core_rst_n low, which must leave the old word
    $display("dbf_reset_write_tb: cycle %0d: word %0d, low half in cycle F-1, high half in cycle F", cycle,
             DURING_WORD);
    drive(1'b1, PATTERN_BASE + 16'(2 * DURING_WORD), DURING_NEW[31:0], 1'b0);
    next_cycle();
    $display("dbf_reset_write_tb: cycle %0d: core_rst_n low for %0d cycles (F = %0d)", cycle, RESET_CYCLES, cycle);
    core_rst_n = 1'b0;
    drive(1'b1, PATTERN_BASE + 16'(2 * DURING_WORD + 1), DURING_NEW[63:32], 1'b1);
    next_cycle();
    idle(RESET_CYCLES - 1);
    core_rst_n = 1'b1;
    idle(SETTLE_CYCLES);
    check_memory("high half in cycle F", DURING_WORD, DURING_NEW, "pattern write in the reset landed");

    if (failed_checks == 0) begin
      $display("dbf_reset_write_tb: PASS");
    end else begin
      $display("dbf_reset_write_tb: FAIL, %0d of %0d checks found a wrong word", failed_checks, checks);
    end
    $finish;
  end

endmodule
