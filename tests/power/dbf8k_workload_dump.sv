// 8K120 workload net dump

`timescale 1ns/1ps

module dbf8k_workload_dump;

  string file;
  real from_ns;
  real to_ns;

  // Dump the top's own nets inside the window when +vcd names a file
  // The lane copies and the cells are the next level down, so depth 1 leaves their insides out.
  initial begin
    if ($value$plusargs("vcd=%s", file)) begin
      if ($value$plusargs("from_ns=%f", from_ns) == 0 || $value$plusargs("to_ns=%f", to_ns) == 0) begin
        $error("dbf8k_workload_dump: +vcd needs +from_ns and +to_ns");
        $finish;
      end
      if (from_ns < 0.0 || to_ns <= from_ns) begin
        $error("dbf8k_workload_dump: window %0.3f to %0.3f ns is empty", from_ns, to_ns);
        $finish;
      end
      $display("dbf8k_workload_dump: dumping the nets of dbf8k_tb.dut from %0.3f to %0.3f ns to %s",
               from_ns, to_ns, file);
      #(from_ns);
      $dumpfile(file);
      $dumpvars(1, dbf8k_tb.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $dumpoff;
      $display("dbf8k_workload_dump: window closed at %0.3f ns", $realtime);
    end
  end

endmodule
