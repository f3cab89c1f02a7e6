// Clock gate monitor

module dbf_gate_monitor (
  input logic clk,
  input logic enable,
  input logic gated_clk
);

  int   cycles;
  int   enabled;
  int   edges;
  int   errors;
  logic checking;
  logic edge_due;
  logic edge_seen = 1'b0;

  // Take the enable as the gate's latch holds it at the rising edge
  // The chip's scan enable is read rather than the gate's own pin, so a pin tied high shows as a fault.
  always @(posedge clk) begin
    checking = dbf_tb.dut.scan_en === 1'b0 && !$isunknown(enable);
    edge_due = enable;
  end

  always @(posedge gated_clk) begin
    edge_seen = 1'b1;
  end

  // Compare the gated edge with the enable at the falling edge
  always @(negedge clk) begin
    if (checking) begin
      cycles++;
      if (edge_due) enabled++;
      if (edge_seen) edges++;
      if (edge_seen !== edge_due) begin
        errors++;
        if (errors <= 3) begin
          $display("FAIL  clock gate %m cycle %0d: enable %b, gated clock edge %b", dbf_tb.cycle, edge_due, edge_seen);
        end
      end
    end
    edge_seen = 1'b0;
  end

  // Report each gate at the end of the run
  final begin
    $display("GATE %-58s cycles %7d enabled %7d edges %7d errors %0d", $sformatf("%m"), cycles, enabled, edges,
             errors);
  end

endmodule

bind dbf_clock_gate dbf_gate_monitor u_gate_monitor (
  .clk       (clk),
  .enable    (enable),
  .gated_clk (gated_clk)
);
