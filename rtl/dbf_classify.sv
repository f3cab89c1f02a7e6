// Gradient classifier
module dbf_classify (
  input  logic             clk,
  input  logic             rst,
  input  logic             beat_valid,
  input  logic             beat_first,
  input  logic             beat_odd,
  input  logic             line_first,
  input  logic             above_load,
  input  logic [239:0]     above_word,
  input  logic [3:0][9:0]  beat_luma,
  input  logic [9:0]       step_t1,
  input  logic [9:0]       step_t2,
  input  logic [9:0]       step_t3,
  input  logic [4:0]       count_k,
  output logic             segment_valid,
  output logic [1:0]       segment_class
);

  function automatic logic [9:0] distance(input logic [9:0] a, input logic [9:0] b);
    distance = (a > b) ? a - b : b - a;
  endfunction

  // Stage 6: beat and the line above
  logic            valid_s6;
  logic            first_s6;
  logic            odd_s6;
  logic            line_first_s6;
  logic [3:0][9:0] luma_s6;
  logic [3:0][9:0] above_s6;
  logic [199:0]    above_rest;
  logic [9:0]      left_sample;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s6 <= 1'b0;
    end else begin
      valid_s6 <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_s6 <= beat_first;
    odd_s6 <= beat_odd;
    line_first_s6 <= line_first;
    luma_s6 <= beat_luma;
  end

  // Step through the word of the line above, one group a beat
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      above_s6 <= above_load ? above_word[39:0] : above_rest[39:0];
      above_rest <= above_load ? above_word[239:40] : above_rest >> 40;
    end
  end

  // Keep the last sample of the previous beat
  always_ff @(posedge clk) begin
    if (valid_s6) begin
      left_sample <= luma_s6[3];
    end
  end

  // Stage 7: horizontal and vertical steps
  logic             valid_s7;
  logic             odd_s7;
  logic [7:0][9:0]  steps_s7;
  logic [9:0]       t1_s7;
  logic [9:0]       t2_s7;
  logic [9:0]       t3_s7;
  logic [4:0]       k_s7;
  logic [7:0][9:0]  steps;

  always_comb begin
    steps[0] = first_s6 ? 10'd0 : distance(luma_s6[0], left_sample);
    for (int i = 1; i < 4; i++) begin
      steps[i] = distance(luma_s6[i], luma_s6[i-1]);
    end
    for (int i = 0; i < 4; i++) begin
      steps[4+i] = line_first_s6 ? 10'd0 : distance(luma_s6[i], above_s6[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s7 <= 1'b0;
    end else begin
      valid_s7 <= valid_s6;
    end
  end

  // Take the frame settings while the beat is in stage 6
  always_ff @(posedge clk) begin
    odd_s7 <= odd_s6;
    steps_s7 <= steps;
    t1_s7 <= step_t1;
    t2_s7 <= step_t2;
    t3_s7 <= step_t3;
    k_s7 <= count_k;
  end

  // Stage 8: bin counts of the beat
  logic        valid_s8;
  logic        odd_s8;
  logic [3:0]  count1_s8;
  logic [3:0]  count2_s8;
  logic [3:0]  count3_s8;
  logic [4:0]  k_s8;
  logic [3:0]  count1;
  logic [3:0]  count2;
  logic [3:0]  count3;
  logic        over1;
  logic        over2;
  logic        over3;

  // Count steps in bins 1 to 3, 2 to 3 and 3
  always_comb begin
    count1 = 4'd0;
    count2 = 4'd0;
    count3 = 4'd0;
    for (int i = 0; i < 8; i++) begin
      over1 = steps_s7[i] >= t1_s7;
      over2 = steps_s7[i] >= t2_s7;
      over3 = steps_s7[i] >= t3_s7;
      count1 = count1 + {3'd0, over1 | over2 | over3};
      count2 = count2 + {3'd0, (over1 & over2) | (over1 & over3) | (over2 & over3)};
      count3 = count3 + {3'd0, over1 & over2 & over3};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_s8 <= 1'b0;
    end else begin
      valid_s8 <= valid_s7;
    end
  end

  always_ff @(posedge clk) begin
    odd_s8 <= odd_s7;
    count1_s8 <= count1;
    count2_s8 <= count2;
    count3_s8 <= count3;
    k_s8 <= k_s7;
  end

  // Stage 9: segment class
  logic [3:0] half1;
  logic [3:0] half2;
  logic [3:0] half3;
  logic [4:0] total1;
  logic [4:0] total2;
  logic [4:0] total3;

  // Hold the counts of the first beat of the segment
  always_ff @(posedge clk) begin
    if (valid_s8) begin
      half1 <= count1_s8;
      half2 <= count2_s8;
      half3 <= count3_s8;
    end
  end

  assign total1 = 5'(count1_s8) + 5'(half1);
  assign total2 = 5'(count2_s8) + 5'(half2);
  assign total3 = 5'(count3_s8) + 5'(half3);

  always_ff @(posedge clk) begin
    if (rst) begin
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= valid_s8 & odd_s8;
    end
  end

  always_ff @(posedge clk) begin
    if (total3 >= k_s8) begin
      segment_class <= 2'd3;
    end else if (total2 >= k_s8) begin
      segment_class <= 2'd2;
    end else if (total1 >= k_s8) begin
      segment_class <= 2'd1;
    end else begin
      segment_class <= 2'd0;
    end
  end

endmodule
