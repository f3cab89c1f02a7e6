// Reset pipeline
module dbf_reset #(
  parameter int COPIES = 6
) (
  input  logic              clk,
  input  logic              core_rst_n,
  output logic [COPIES-1:0] rst,
  output logic              reset_active
);

  logic pin_sample;

  // Sample the pin in the flop next to it
  always_ff @(posedge clk) begin
    pin_sample <= core_rst_n;
  end

  // Drive one copy per unit, all at the same depth
  always_ff @(posedge clk) begin
    rst <= {COPIES{~pin_sample}};
  end

  // Flag every cycle that reset reaches, pin included, so the checks stay quiet from a random start
  assign reset_active = ~core_rst_n | ~pin_sample | (|rst);

endmodule
