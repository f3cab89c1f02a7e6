// Scan shift testbench of the 8K120 part

`timescale 1ns/1ps

module dbf8k_scan_tb;

  localparam int CHAINS = 16;
  localparam real HALF_NS = 5.0;
  localparam int CHECKED_BITS = 256;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_REPORTS = 3;

  // Clock and ports
  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        s_axis_tvalid;
  logic [63:0] s_axis_tdata;
  logic [1:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tlast;
  logic        scan_en;
  logic [15:0] scan_in;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Shift clock at 100 MHz
  always #(HALF_NS) core_clk = ~core_clk;

  // Chain lengths and polarities from the netlist
  int length [CHAINS];
  int inverting [CHAINS];
  int longest = 0;

  // Shifted bits and results, per chain
  logic [CHAINS-1:0] shifted [MAX_LENGTH + CHECKED_BITS];
  int first_known [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int cycle = 0;

  // Read the chains file
  task automatic read_chains();
    string path;
    int file;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "dbf8k_scan_tb: no +chains=FILE");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "dbf8k_scan_tb: cannot open %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d", length[c], inverting[c]) != 2 || length[c] < 1 || length[c] > MAX_LENGTH) begin
        $fatal(1, "dbf8k_scan_tb: %s has no valid line for chain %0d", path, c);
      end
      longest = (length[c] > longest) ? length[c] : longest;
      first_known[c] = -1;
    end
    $fclose(file);
  endtask

  // Compare the outputs of the cycle with the bits shifted in a chain length before
  task automatic check_outputs();
    for (int c = 0; c < CHAINS; c++) begin
      if (first_known[c] < 0 && !$isunknown(scan_out[c])) begin
        first_known[c] = cycle;
      end
      if (cycle >= length[c]) begin
        checked[c]++;
        if (scan_out[c] !== (shifted[cycle - length[c]][c] ^ 1'(inverting[c]))) begin
          errors[c]++;
          if (errors[c] <= MAX_REPORTS) begin
            $display("dbf8k_scan_tb: chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c],
                     shifted[cycle - length[c]][c] ^ 1'(inverting[c]));
          end
        end
      end
    end
  endtask

  initial begin
    int failures;
    read_chains();
    core_rst_n = 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = '0;
    s_axis_tlast = 1'b0;
    scan_en = 1'b1;
    $display("dbf8k_scan_tb: shifting %0d cycles through %0d chains from an unknown state", longest + CHECKED_BITS,
             CHAINS);

    // Shift random bits, one a cycle, changing them between clock edges
    for (cycle = 0; cycle < longest + CHECKED_BITS; cycle++) begin
      if (cycle > 0) begin
        @(negedge core_clk);
        check_outputs();
      end
      shifted[cycle] = CHAINS'($urandom);
      scan_in = shifted[cycle];
      if (cycle % 500 == 0) begin
        $display("dbf8k_scan_tb: cycle %0d", cycle);
      end
    end

    // Report each chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      logic pass;
      pass = first_known[c] == length[c] && errors[c] == 0 && checked[c] >= CHECKED_BITS;
      failures += pass ? 0 : 1;
      $display("dbf8k_scan_tb: chain %2d length %4d %-13s first known output in cycle %4d, %0d bits, %0d wrong  %s",
               c, length[c], inverting[c] ? "inverting" : "not inverting", first_known[c], checked[c], errors[c],
               pass ? "PASS" : "FAIL");
    end
    if (failures != 0) begin
      $error("dbf8k_scan_tb: FAIL, %0d chains", failures);
    end else begin
      $display("dbf8k_scan_tb: PASS");
    end
    $finish;
  end

endmodule
