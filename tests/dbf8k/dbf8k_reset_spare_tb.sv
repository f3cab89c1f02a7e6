// 8K120 reset with a full spare word testbench

`timescale 1ns/1ps

module dbf8k_reset_spare_tb;

  localparam int FULL_LINE = 40;
  localparam int LAST_LINE = 46;
  localparam int LINE_BEATS = 192;
  localparam int EPISODES = 6;

  // Reset length and the cycle of the falling core_rst_n after the last short beat
  localparam int RESET_CYCLES [EPISODES] = '{2, 2, 3, 3, 8, 8};
  localparam int RESET_DELAY [EPISODES] = '{2, 3, 2, 3, 2, 3};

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

  dbf8k_top dut (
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

  int cycle = 0;
  int output_errors = 0;

  // Send one video beat in the next cycle
  task automatic send(input logic start, input logic last);
    @(negedge core_clk);
    cycle++;
    s_axis_tvalid = 1'b1;
    s_axis_tuser = {1'b0, start};
    s_axis_tlast = last;
    s_axis_tdata = {4'd0, 30'($urandom), 30'($urandom)};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      cycle++;
      s_axis_tvalid = 1'b0;
      s_axis_tuser = '0;
      s_axis_tlast = 1'b0;
    end
  endtask

  // Hold core_rst_n low from cycle F on, and check that no output leaves from F+3 until the next frame
  task automatic reset(input int cycles, input int settle);
    int first;
    @(negedge core_clk);
    cycle++;
    first = cycle;
    core_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    $display("dbf8k_reset_spare_tb: cycle %0d: core_rst_n low for %0d cycles", cycle, cycles);
    for (int c = 1; c < cycles + settle; c++) begin
      @(negedge core_clk);
      cycle++;
      if (c == cycles) core_rst_n = 1'b1;
      if (c >= 3 && m_axis_tvalid) begin
        output_errors++;
        $display("FAIL  output beat in cycle F+%0d after the reset of cycle %0d", c, first);
      end
    end
  endtask

  // Send a whole line followed at once by one-beat lines of its group of eight
  task automatic starve_frame();
    for (int y = 0; y < FULL_LINE; y++) begin
      send(y == 0, 1'b1);
      idle(1);
    end
    for (int b = 0; b < LINE_BEATS; b++) begin
      send(1'b0, b == LINE_BEATS - 1);
    end
    for (int y = FULL_LINE + 1; y <= LAST_LINE; y++) begin
      send(1'b0, 1'b1);
    end
  endtask

  // Start with a word in the spare, the write buffer busy and the buffer clock stopped
  // No pin sequence stops the buffer clock while the spare holds a word, because a held word
  // means beats in the pipeline. A power-up state can, and the first reset edge then leaves
  // the buffer registers alone, so only the second edge clears them.
  initial begin
    #0.2;
    force dut.u_linebuf.spare_valid = 1'b1;
    force dut.u_linebuf.luma_write_busy = 1'b1;
    force dut.u_frame_ctrl.buffer_enable = 1'b0;
    force dut.u_reset.pin_sample = 1'b1;
    #0.1;
    release dut.u_linebuf.spare_valid;
    release dut.u_linebuf.luma_write_busy;
    release dut.u_frame_ctrl.buffer_enable;
    release dut.u_reset.pin_sample;
  end

  initial begin
    // Reset from power-up at the minimum length
    $display("dbf8k_reset_spare_tb: cycle %0d: power-up with the spare full and the buffer clock stopped", cycle);
    $display("dbf8k_reset_spare_tb: cycle %0d: core_rst_n low for 2 cycles", cycle);
    idle(2);
    core_rst_n = 1'b1;
    idle(40);

    for (int e = 0; e < EPISODES; e++) begin
      $display("dbf8k_reset_spare_tb: cycle %0d: frame %0d, line %0d whole, lines %0d to %0d with one beat", cycle,
               e, FULL_LINE, FULL_LINE + 1, LAST_LINE);
      starve_frame();
      idle(RESET_DELAY[e] - 1);
      reset(RESET_CYCLES[e], 40);
    end

    $display("dbf8k_reset_spare_tb: output beats after reset %0d", output_errors);
    $display("dbf8k_reset_spare_tb: done at cycle %0d", cycle);
    $finish;
  end

endmodule
