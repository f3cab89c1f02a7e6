// 8K120 early write starvation testbench

`timescale 1ns/1ps

module dbf8k_early_write_tb;

  localparam int SHORT_LINE = 49;
  localparam int SHORT_BEATS = 12;
  localparam int LAST_LINE = 55;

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

  // Send one video beat in the next cycle
  task automatic send(input logic start, input logic last);
    @(negedge core_clk);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = {1'b0, start};
    s_axis_tlast = last;
    s_axis_tdata = {4'd0, 30'($urandom), 30'($urandom)};
  endtask

  task automatic pause();
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
  endtask

  initial begin
    // Reset
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // Fill the lines ahead of the short line with one beat each
    $display("dbf8k_early_write_tb: lines 0 to %0d, one beat each", SHORT_LINE - 1);
    for (int y = 0; y < SHORT_LINE; y++) begin
      send(y == 0, 1'b1);
      pause();
    end

    // End a line right after word 1, then hold its macro with one-beat lines in consecutive cycles
    // Every one-beat line reads the macro at stage 2, and the last one's classifier read of the line above
    // follows at stage 3, so the early write of word 1 waits until its full word is complete. The one-beat
    // lines stay in the short line's group of eight, because a line's classifier read is not issued once the
    // next line has begun, and a next line in another group would leave the macro free. The short line's own
    // beats keep an idle cycle between them, so that the full write of word 0 finds a free cycle before the
    // macro is held.
    $display("dbf8k_early_write_tb: line %0d with %0d beats, lines %0d to %0d with one beat in consecutive cycles",
             SHORT_LINE, SHORT_BEATS, SHORT_LINE + 1, LAST_LINE);
    for (int b = 0; b < SHORT_BEATS; b++) begin
      send(1'b0, b == SHORT_BEATS - 1);
      if (b < SHORT_BEATS - 1) begin
        pause();
      end
    end
    for (int y = SHORT_LINE + 1; y <= LAST_LINE; y++) begin
      send(1'b0, 1'b1);
    end
    pause();

    // Let the writes drain
    repeat (40) @(negedge core_clk);
    $display("dbf8k_early_write_tb: done at %0t", $time);
    $finish;
  end

endmodule
