// Input port registers
module dbf_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        s_axis_tvalid,
  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [1:0]  beat_user,
  output logic        beat_last
);

  // Clear the valid flag in reset so no beat is taken before rst falls
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_user <= s_axis_tuser;
    beat_last <= s_axis_tlast;
  end

endmodule
