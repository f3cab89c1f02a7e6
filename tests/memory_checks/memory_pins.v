// One register ahead of each memory's pins
module memory_pins (
  input  wire clk,
  input  wire d
);

  wire q;
  wire q_n;

  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(d), .QN(q_n));
  INVx1_ASAP7_75t_R u_inv (.A(q_n), .Y(q));

  fakeram7_256x256 u_line (.clk(clk), .ce_in(q), .we_in(q), .addr_in({8{q}}), .wd_in({256{q}}));
  fakeram_256x64 u_pattern (.clk(clk), .ce_in(q), .we_in(q), .addr_in({8{q}}), .wd_in({64{q}}));

endmodule
