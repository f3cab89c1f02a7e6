// Line buffer writes after reset

module dbf8k_reset_write_monitor (
  input logic       clk,
  input logic       rst,
  input logic       buffer_enable,
  input logic       beat_valid,
  input logic       spare_valid,
  input logic [2:0] spare_macro,
  input logic [7:0] spare_address,
  input logic [7:0] luma_ce,
  input logic [7:0] luma_we,
  input logic [7:0][7:0] luma_address,
  input logic [3:0] chroma_ce,
  input logic [3:0] chroma_we
);

  // Set from the first reset edge until the first beat after reset
  logic       quiet = 1'b0;
  logic       held = 1'b0;
  logic [2:0] held_macro;
  logic [7:0] held_address;

  int resets;
  int held_resets;
  int held_writes;
  int other_writes;

  always @(posedge clk) begin
    // Check the macro writes of a cycle after the first reset edge
    if (quiet) begin
      for (int m = 0; m < 8; m++) begin
        if (luma_ce[m] && luma_we[m]) begin
          if (held && m == held_macro && luma_address[m] == held_address) begin
            held_writes++;
            $display("FAIL  held word written after reset: macro %0d address %0d at %0t", m, luma_address[m], $time);
          end else begin
            other_writes++;
            $display("FAIL  luma write after reset: macro %0d address %0d at %0t", m, luma_address[m], $time);
          end
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (chroma_ce[m] && chroma_we[m]) begin
          other_writes++;
          $display("FAIL  chroma write after reset: macro %0d at %0t", m, $time);
        end
      end
    end

    // Note the spare's word at the first reset edge
    if (rst) begin
      if (!quiet) begin
        resets++;
        held = spare_valid;
        held_macro = spare_macro;
        held_address = spare_address;
        held_resets += spare_valid;
        $display("RESET %0d at %0t: spare %s, buffer clock %s", resets, $time,
                 spare_valid ? $sformatf("holds macro %0d address %0d", spare_macro, spare_address) : "empty",
                 buffer_enable ? "running" : "stopped");
      end
      quiet = 1'b1;
    end else if (beat_valid) begin
      quiet = 1'b0;
    end
  end

  final begin
    $display("RESET resets %0d with the spare full %0d", resets, held_resets);
    $display("RESET writes after reset %0d of the held word %0d", held_writes + other_writes, held_writes);
  end

endmodule

bind dbf_linebuf dbf8k_reset_write_monitor u_reset_write_monitor (
  .clk           (clk),
  .rst           (rst),
  .buffer_enable (buffer_enable),
  .beat_valid    (beat_valid),
  .spare_valid   (spare_valid),
  .spare_macro   (spare_macro),
  .spare_address (spare_address),
  .luma_ce       (luma_ce),
  .luma_we       (luma_we),
  .luma_address  (luma_address),
  .chroma_ce     (chroma_ce),
  .chroma_we     (chroma_we)
);
