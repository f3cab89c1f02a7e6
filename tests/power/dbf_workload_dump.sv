// Workload net dump

module dbf_workload_dump;

  string file;

  // Dump the block's own nets, without the cells' internals, when +vcd names a file
  initial begin
    if ($value$plusargs("vcd=%s", file)) begin
      $display("dbf_workload_dump: dumping the nets of dbf_tb.dut to %s", file);
      $dumpfile(file);
      $dumpvars(1, dbf_tb.dut);
    end
  end

endmodule
