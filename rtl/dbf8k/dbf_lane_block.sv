// Filter lane block of the 8K120 part

module dbf_lane_block (
  input  logic                  core_clk,
  input  logic [32:0][9:0]      taps,
  input  logic [2:0][9:0]       centre_copies,
  input  logic [15:0][3:0]      centre_table,
  output logic [11:0]           result,
  input  logic                  scan_en,
  input  logic [1:0]            scan_in,
  output logic [1:0]            scan_out
);

  localparam int TAPS = 33;
  localparam int CENTRE = 4;
  localparam int WEIGHT_GROUPS = 3;
  localparam int WEIGHT_GROUP_TAPS = 11;
  localparam int CENTRE_GROUP_TAPS = 8;

  // Product matrix of S
  localparam int COLUMNS = 19;
  localparam int DEPTH = 4 * TAPS;
  localparam int LEVELS_7 = 3;
  localparam int LEVELS_8 = 9;

  typedef logic [LEVELS_8:0][COLUMNS-1:0][7:0] heights_t;
  typedef logic [COLUMNS-1:0][DEPTH-1:0] matrix_t;
  typedef logic [COLUMNS*DEPTH-1:0] matrix_bits_t;

  // S is reduced as a matrix of partial product bits. At each level every three bits of a
  // column go through a full adder and the others pass on, so no half adders are built.
  // Stages 7 and 8 register the matrix after levels 3 and 9, which saves a carry-propagate
  // adder in each of them.

  // Count the bits of every column at each level
  function automatic heights_t column_heights();
    heights_t height;
    height = '0;
    for (int b = 0; b < 4; b++) begin
      for (int k = 0; k < 10; k++) begin
        height[0][b + k] = height[0][b + k] + 8'(TAPS);
      end
    end
    for (int l = 0; l < LEVELS_8; l++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        height[l + 1][c] = height[l][c] / 8'd3 + height[l][c] % 8'd3;
        if (c > 0) begin
          height[l + 1][c] = height[l + 1][c] + height[l][c - 1] / 8'd3;
        end
      end
    end
    return height;
  endfunction

  localparam heights_t HEIGHT = column_heights();

  function automatic int level_bits(int level);
    int total;
    total = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      total = total + int'(HEIGHT[level][c]);
    end
    return total;
  endfunction

  function automatic int level_rows(int level);
    int rows;
    rows = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      if (int'(HEIGHT[level][c]) > rows) begin
        rows = int'(HEIGHT[level][c]);
      end
    end
    return rows;
  endfunction

  localparam int BITS_7 = level_bits(LEVELS_7);
  localparam int BITS_8 = level_bits(LEVELS_8);
  localparam int ROWS_8 = level_rows(LEVELS_8);

  // Reduce one level
  function automatic matrix_t compress(matrix_t bits, int level);
    matrix_t next;
    int slot;
    next = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      slot = 0;
      for (int f = 0; f < int'(HEIGHT[level][c]) / 3; f++) begin
        next[c][slot] = bits[c][3 * f] ^ bits[c][3 * f + 1] ^ bits[c][3 * f + 2];
        slot = slot + 1;
      end
      for (int r = 3 * (int'(HEIGHT[level][c]) / 3); r < int'(HEIGHT[level][c]); r++) begin
        next[c][slot] = bits[c][r];
        slot = slot + 1;
      end
      if (c > 0) begin
        for (int f = 0; f < int'(HEIGHT[level][c - 1]) / 3; f++) begin
          next[c][slot] = (bits[c - 1][3 * f] & bits[c - 1][3 * f + 1]) | (bits[c - 1][3 * f + 2] & (bits[c - 1][3 * f] | bits[c - 1][3 * f + 1]));
          slot = slot + 1;
        end
      end
    end
    return next;
  endfunction

  // Pack the bits of a level into a word and back
  function automatic matrix_bits_t flatten(matrix_t bits, int level);
    matrix_bits_t flat;
    int slot;
    flat = '0;
    slot = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < int'(HEIGHT[level][c]); r++) begin
        flat[slot] = bits[c][r];
        slot = slot + 1;
      end
    end
    return flat;
  endfunction

  function automatic matrix_t unflatten(matrix_bits_t flat, int level);
    matrix_t bits;
    int slot;
    bits = '0;
    slot = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      for (int r = 0; r < int'(HEIGHT[level][c]); r++) begin
        bits[c][r] = flat[slot];
        slot = slot + 1;
      end
    end
    return bits;
  endfunction

  // Chains are stitched after placement
  assign scan_out = '0;

  // Stage 6: range index and class table

  logic [15:0][3:0]     table_6;
  logic [TAPS-1:0][9:0] pixel_6;
  logic [TAPS-1:0][3:0] weight;

  always_ff @(posedge core_clk) begin
    table_6 <= centre_table;
    pixel_6 <= taps;
  end

  for (genvar j = 0; j < TAPS; j++) begin : g_tap
    if (j == CENTRE) begin : g_centre
      assign weight[j] = table_6[0];
    end else begin : g_ring
      // Each group of eight ring taps takes the centre sample from its own port, so that no
      // register at the top drives more than 32 sinks through the block's edge.
      localparam int RING = (j < CENTRE) ? j : j - 1;
      localparam int GROUP = RING / CENTRE_GROUP_TAPS;

      logic [9:0]  centre;
      logic [10:0] difference;
      logic [9:0]  distance;
      logic [3:0]  index;
      logic [3:0]  index_6;

      if (GROUP == 0) begin : g_centre_port
        assign centre = taps[CENTRE];
      end else begin : g_copy_port
        assign centre = centre_copies[GROUP - 1];
      end

      assign difference = {1'b0, taps[j]} - {1'b0, centre};
      assign distance = difference[10] ? 10'(-difference[9:0]) : difference[9:0];
      assign index = (distance >= 10'd60) ? 4'd15 : distance[5:2];

      always_ff @(posedge core_clk) index_6 <= index;

      // Look up the weight in stage 7
      assign weight[j] = table_6[index_6];
    end
  end

  // Stage 7: weights, partial products and first levels

  logic [BITS_7-1:0]             matrix;
  logic [BITS_7-1:0]             matrix_7;
  logic [WEIGHT_GROUPS-1:0][7:0] weight_part_7;
  logic [9:0]                    centre_7;

  // Form the partial products and reduce them
  always_comb begin
    matrix_t bits;
    int fill [COLUMNS];
    bits = '0;
    for (int c = 0; c < COLUMNS; c++) begin
      fill[c] = 0;
    end
    for (int j = 0; j < TAPS; j++) begin
      for (int b = 0; b < 4; b++) begin
        for (int k = 0; k < 10; k++) begin
          bits[b + k][fill[b + k]] = weight[j][b] & pixel_6[j][k];
          fill[b + k] = fill[b + k] + 1;
        end
      end
    end
    for (int l = 0; l < LEVELS_7; l++) begin
      bits = compress(bits, l);
    end
    matrix = BITS_7'(flatten(bits, LEVELS_7));
  end

  // Sum the weights in groups
  for (genvar g = 0; g < WEIGHT_GROUPS; g++) begin : g_weight_part
    logic [7:0] total;

    always_comb begin
      total = 8'd0;
      for (int k = 0; k < WEIGHT_GROUP_TAPS; k++) begin
        total = total + 8'(weight[g * WEIGHT_GROUP_TAPS + k]);
      end
    end

    always_ff @(posedge core_clk) weight_part_7[g] <= total;
  end

  always_ff @(posedge core_clk) begin
    matrix_7 <= matrix;
    centre_7 <= pixel_6[CENTRE];
  end

  // Stage 8: remaining levels and weight sum

  logic [BITS_8-1:0] matrix_next;
  logic [BITS_8-1:0] matrix_8;
  logic [8:0]        weight_sum_8;
  logic [9:0]        centre_8;

  always_comb begin
    matrix_t bits;
    bits = unflatten(matrix_bits_t'(matrix_7), LEVELS_7);
    for (int l = LEVELS_7; l < LEVELS_8; l++) begin
      bits = compress(bits, l);
    end
    matrix_next = BITS_8'(flatten(bits, LEVELS_8));
  end

  always_ff @(posedge core_clk) begin
    matrix_8 <= matrix_next;
    weight_sum_8 <= 9'(weight_part_7[0]) + 9'(weight_part_7[1]) + 9'(weight_part_7[2]);
    centre_8 <= centre_7;
  end

  // Stage 9: weighted sum and reciprocal

  logic [ROWS_8-1:0][18:0] row;
  logic [9:0]              passed_centre;
  logic [18:0]             sum;
  logic [20:0]             reciprocal;
  logic [18:0]             sum_9;
  logic [20:0]             reciprocal_9;

  // Read the matrix out as rows
  always_comb begin
    matrix_t bits;
    bits = unflatten(matrix_bits_t'(matrix_8), LEVELS_8);
    for (int r = 0; r < ROWS_8; r++) begin
      for (int c = 0; c < COLUMNS; c++) begin
        row[r][c] = bits[c][r];
      end
    end
  end

  // Pass the centre sample through the product when every weight is 0, because R[0] is 2^20
  assign passed_centre = (weight_sum_8 == 9'd0) ? centre_8 : 10'd0;

  always_comb begin
    sum = 19'(passed_centre);
    for (int r = 0; r < ROWS_8; r++) begin
      sum = sum + row[r];
    end
  end

  dbf_recip u_recip (
    .weight_sum (weight_sum_8),
    .reciprocal (reciprocal)
  );

  always_ff @(posedge core_clk) begin
    sum_9 <= sum;
    reciprocal_9 <= reciprocal;
  end

  // Stages 10 to 13: product in slices of R
  //
  // Each stage adds S times one slice of R and drops the bits below the next slice, which
  // are final. Bits from 30 up are dropped as well, because r never exceeds 4093.

  logic [18:0] product_10;
  logic [18:0] partial_10;
  logic [18:0] sum_10;
  logic [15:0] reciprocal_10;

  // Add the rounding constant 2^17 with the first slice
  assign product_10 = 19'((24'(sum_9) * 24'(reciprocal_9[4:0]) + 24'h020000) >> 5);

  always_ff @(posedge core_clk) begin
    partial_10 <= product_10;
    sum_10 <= sum_9;
    reciprocal_10 <= reciprocal_9[20:5];
  end

  logic [18:0] product_11;
  logic [18:0] partial_11;
  logic [18:0] sum_11;
  logic [10:0] reciprocal_11;

  assign product_11 = 19'((24'(partial_10) + 24'(sum_10) * 24'(reciprocal_10[4:0])) >> 5);

  always_ff @(posedge core_clk) begin
    partial_11 <= product_11;
    sum_11 <= sum_10;
    reciprocal_11 <= reciprocal_10[15:5];
  end

  logic [14:0] product_12;
  logic [14:0] partial_12;
  logic [14:0] sum_12;
  logic [5:0]  reciprocal_12;

  assign product_12 = 15'((20'(partial_11) + 20'(sum_11) * 20'(reciprocal_11[4:0])) >> 5);

  always_ff @(posedge core_clk) begin
    partial_12 <= product_12;
    sum_12 <= sum_11[14:0];
    reciprocal_12 <= reciprocal_11[10:5];
  end

  logic [14:0] product_13;

  assign product_13 = partial_12 + sum_12 * 15'(reciprocal_12);

  always_ff @(posedge core_clk) result <= 12'(product_13 >> 3);

endmodule
