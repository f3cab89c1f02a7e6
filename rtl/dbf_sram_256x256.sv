// Line buffer memory
module dbf_sram_256x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic chip_enable;

  // Keep the macro idle during scan shift
  assign chip_enable = ce & ~scan_en;

  // Clock the macro only in cycles with an access. Its clock pin draws the same energy
  // on every edge, enabled or not, so the gate saves what the chip enable cannot.
  // Scan shift opens the gate, and the chip enable keeps the macro idle.
  logic macro_clk;

  dbf_clock_gate u_gate (
    .clk       (clk),
    .enable    (ce),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram7_256x256 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (chip_enable)
  );

endmodule
