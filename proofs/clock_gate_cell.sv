// Clock gate cell with a free output
// Only the memory stand-in reads the gated clock, and it ignores its clock.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

endmodule
