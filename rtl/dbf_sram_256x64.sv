// Dither pattern memory
module dbf_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        chip_enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Hold the macro idle during scan shift
  logic macro_enable;

  assign macro_enable = chip_enable & ~scan_en;

  // Clock the macro only in cycles with an access. Its clock pin draws the same energy
  // on every edge, enabled or not, so the gate saves what the chip enable cannot.
  // Scan shift opens the gate, and the chip enable keeps the macro idle.
  logic macro_clk;

  dbf_clock_gate u_gate (
    .clk       (clk),
    .enable    (chip_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (macro_enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
