// Early write order monitor

module dbf_early_write_monitor (
  input logic                          clk,
  input logic                          rst,
  input logic                          reset_active,
  input logic                          early_complete,
  input logic [5:0]                    early_line,
  input logic [4:0]                    early_word,
  input logic [7:0]                    early_address,
  input logic [7:0]                    early_grant,
  input logic [7:0]                    full_grant,
  input logic [7:0]                    luma_write_address,
  input logic                          early_cancel,
  input logic [5:0]                    complete_line
);

  localparam int MACROS = 8;

  // Words whose full write has landed since their early word was taken
  logic [MACROS-1:0][255:0] full_written = '0;

  int early_writes [MACROS];
  int full_writes [MACROS];
  int cancels [MACROS];
  int errors;

  always @(posedge clk) begin
    if (rst) begin
      full_written = '0;
    end else if (!reset_active) begin
      for (int m = 0; m < MACROS; m++) begin
        if (early_grant[m]) begin
          early_writes[m]++;
          if (full_written[m][early_address]) begin
            errors++;
            $display("FAIL  early write lands over its full word: macro %0d address %0d at %0t", m,
                     early_address, $time);
          end
        end
        if (full_grant[m]) begin
          full_writes[m]++;
          full_written[m][luma_write_address] = 1'b1;
        end
      end
      if (early_cancel) cancels[complete_line[5:3]]++;

      // Start a new word at the early write's capture
      if (early_complete) full_written[early_line[5:3]][{early_line[2:0], early_word}] = 1'b0;
    end
  end

  // Report each macro at the end of the run
  final begin
    for (int m = 0; m < MACROS; m++) begin
      $display("EARLY macro %0d early writes %4d full writes %4d dropped %2d", m, early_writes[m], full_writes[m],
               cancels[m]);
    end
    $display("EARLY errors %0d", errors);
  end

endmodule

bind dbf_linebuf dbf_early_write_monitor u_early_write_monitor (
  .clk                (clk_buffer),
  .rst                (rst),
  .reset_active       (reset_active),
  .early_complete     (early_complete),
  .early_line         (stage_line[3]),
  .early_word         (stage_word[3]),
  .early_address      (early_address),
  .early_grant        (early_grant),
  .full_grant         (luma_write_grant),
  .luma_write_address (luma_write_address),
  .early_cancel       (early_cancel),
  .complete_line      (stage_line[9])
);
