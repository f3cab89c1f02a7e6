// Tap window, 8K120 part
// Its clock runs once a beat, so every shift stage and tap steps on each edge.
// Beside the 8K60 part's window it holds three copies of each lane's centre register, one for each
// centre port of the lane block, so that every register of the layout stands in the RTL. The rows
// that reach two or more beats apart hold their delays between taps in rings instead of shift
// registers.
module dbf_window
  import dbf_pkg::*;
(
  input  logic                              clk,
  input  logic                              core_clk,
  input  logic                              advance,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic [8:0][3:0][9:0]              luma_lead,
  input  logic [1:0]                        luma_lead_class,
  input  logic [8:0][1:0][9:0]              chroma_lead,
  input  logic [1:0]                        chroma_lead_class,
  output logic [BEAT_PIXELS-1:0][32:0][9:0] luma_taps,
  output logic [BEAT_PIXELS-1:0][1:0]       luma_class,
  output logic [32:0][9:0]                  cb_taps,
  output logic [32:0][9:0]                  cr_taps,
  output logic [1:0]                        chroma_class,
  output logic [BEAT_PIXELS-1:0][2:0][9:0]  luma_centre_copies,
  output logic [2:0][9:0]                   cb_centre_copies,
  output logic [2:0][9:0]                   cr_centre_copies
);

  localparam int CENTRE_ROW = 4;
  localparam int CENTRE_STAGES = 17;
  localparam int CLASS_STAGES = 9;
  localparam int CENTRE_STAGE = 16 - 2 * CENTRE_TAP;

  // Check the beat width
  if (BEAT_PIXELS != 4) begin : g_beat_check
    $error("dbf_window takes four luma samples a beat");
  end

  // Delay lines and taps of each row
  for (genvar row = 0; row < 9; row++) begin : g_row
    localparam int REACH = (row < CENTRE_ROW) ? CENTRE_ROW - row : row - CENTRE_ROW;
    localparam int STAGES = (row == CENTRE_ROW) ? CENTRE_STAGES : 4 * REACH + 1;

    logic [STAGES-1:0][3:0][9:0] luma_line;
    logic [STAGES-1:0][1:0][9:0] chroma_line;
    logic [STAGES-1:0][3:0][9:0] luma_store;
    logic [STAGES-1:0][1:0][9:0] chroma_store;

    if (row == CENTRE_ROW || REACH < 2) begin : g_shift
      // Store every stage as the complement of the one before, so that each flop takes
      // the inverted output of its neighbour and the even stages, where the taps are,
      // give the sample itself.
      always_ff @(posedge clk) begin
        luma_store <= ~{luma_store[STAGES-2:0], luma_lead[row]};
        chroma_store <= ~{chroma_store[STAGES-2:0], chroma_lead[row]};
      end

      for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        if (stage % 2 == 0) begin : g_even
          assign luma_line[stage] = ~luma_store[stage];
          assign chroma_line[stage] = ~chroma_store[stage];
        end else begin : g_odd
          assign luma_line[stage] = luma_store[stage];
          assign chroma_line[stage] = chroma_store[stage];
        end
      end
    end else begin : g_ring
      // Tap registers at stages 0, 2R and 4R, each holding the complement of its sample
      // Between two taps a ring of 2R - 1 slots stands for the 2R - 1 stages of delay. Each
      // beat writes the slot that the pointer names and the next tap loads that slot before it
      // is written, so a sample reaches the next tap 2R beats after it left the one before.
      // A slot takes its clock only in the beat that writes it.
      localparam int SLOTS = 2 * REACH - 1;

      logic [2:0][3:0][9:0]             luma_tap;
      logic [2:0][1:0][9:0]             chroma_tap;
      logic [SLOTS-1:0][1:0][3:0][9:0]  luma_term;
      logic [SLOTS-1:0][1:0][1:0][9:0]  chroma_term;
      logic [1:0][3:0][9:0]             luma_oldest;
      logic [1:0][1:0][9:0]             chroma_oldest;
      logic [SLOTS-1:0]                 pointer;

      // Step the one-hot write pointer once a beat
      always_ff @(posedge core_clk) begin
        if (rst) begin
          pointer <= SLOTS'(1);
        end else if (advance) begin
          pointer <= {pointer[SLOTS-2:0], pointer[SLOTS-1]};
        end
      end

      always_comb begin
        luma_oldest = '0;
        chroma_oldest = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
          luma_oldest = luma_oldest | luma_term[slot];
          chroma_oldest = chroma_oldest | chroma_term[slot];
        end
      end

      always_ff @(posedge clk) begin
        luma_tap <= ~{luma_oldest, luma_lead[row]};
        chroma_tap <= ~{chroma_oldest, chroma_lead[row]};
      end

      for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
        logic                 clk_slot;
        logic [1:0][3:0][9:0] luma_value;
        logic [1:0][1:0][9:0] chroma_value;

        dbf_clock_gate u_gate (
          .clk       (core_clk),
          .enable    (advance & pointer[slot]),
          .scan_en   (scan_en),
          .gated_clk (clk_slot)
        );

        always_ff @(posedge clk_slot) begin
          luma_value <= ~luma_tap[1:0];
          chroma_value <= ~chroma_tap[1:0];
        end

        assign luma_term[slot] = {80{pointer[slot]}} & luma_value;
        assign chroma_term[slot] = {40{pointer[slot]}} & chroma_value;
      end

      // Give the taps at stages 0, 2R and 4R; the stages between them carry no tap
      for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        if (stage % (2 * REACH) == 0) begin : g_tap
          assign luma_line[stage] = ~luma_tap[stage / (2 * REACH)];
          assign chroma_line[stage] = ~chroma_tap[stage / (2 * REACH)];
        end else begin : g_none
          assign luma_line[stage] = '0;
          assign chroma_line[stage] = '0;
        end
      end
    end

    if (row == CENTRE_ROW) begin : g_centre
      for (genvar tap = 0; tap < 9; tap++) begin : g_tap
        for (genvar lane = 0; lane < BEAT_PIXELS; lane++) begin : g_lane
          assign luma_taps[lane][tap] = luma_line[16 - 2 * tap][lane];
        end
        assign cb_taps[tap] = chroma_line[16 - 2 * tap][0];
        assign cr_taps[tap] = chroma_line[16 - 2 * tap][1];
      end

      // Copies of the centre tap's register, each loaded as that register is
      // The centre stage is even, so it stores the complement of the sample.
      if (CENTRE_STAGE % 2 != 0) begin : g_copy_check
        $error("dbf_window: the centre tap must lie on an even stage");
      end

      logic [BEAT_PIXELS-1:0][2:0][9:0] luma_copy_store;
      logic [1:0][2:0][9:0]             chroma_copy_store;

      always_ff @(posedge clk) begin
        for (int port = 0; port < 3; port++) begin
          for (int lane = 0; lane < BEAT_PIXELS; lane++) begin
            luma_copy_store[lane][port] <= ~luma_store[CENTRE_STAGE-1][lane];
          end
          for (int lane = 0; lane < 2; lane++) begin
            chroma_copy_store[lane][port] <= ~chroma_store[CENTRE_STAGE-1][lane];
          end
        end
      end

      assign luma_centre_copies = ~luma_copy_store;
      assign cb_centre_copies = ~chroma_copy_store[0];
      assign cr_centre_copies = ~chroma_copy_store[1];
    end else begin : g_side
      localparam int BASE = (row < CENTRE_ROW) ? 9 + 3 * row : 6 + 3 * row;

      for (genvar lane = 0; lane < BEAT_PIXELS; lane++) begin : g_lane
        assign luma_taps[lane][BASE] = luma_line[4 * REACH][lane];
        assign luma_taps[lane][BASE + 1] = luma_line[2 * REACH][lane];
        assign luma_taps[lane][BASE + 2] = luma_line[0][lane];
      end
      assign cb_taps[BASE] = chroma_line[4 * REACH][0];
      assign cb_taps[BASE + 1] = chroma_line[2 * REACH][0];
      assign cb_taps[BASE + 2] = chroma_line[0][0];
      assign cr_taps[BASE] = chroma_line[4 * REACH][1];
      assign cr_taps[BASE + 1] = chroma_line[2 * REACH][1];
      assign cr_taps[BASE + 2] = chroma_line[0][1];
    end
  end

  // Centre classes
  logic [CLASS_STAGES-1:0][1:0] luma_class_store;
  logic [CLASS_STAGES-1:0][1:0] chroma_class_store;

  always_ff @(posedge clk) begin
    luma_class_store <= ~{luma_class_store[CLASS_STAGES-2:0], luma_lead_class};
    chroma_class_store <= ~{chroma_class_store[CLASS_STAGES-2:0], chroma_lead_class};
  end

  // Take the class from the last stage, which holds the complement when its index is even
  if ((CLASS_STAGES - 1) % 2 == 0) begin : g_class_even
    for (genvar lane = 0; lane < BEAT_PIXELS; lane++) begin : g_class
      assign luma_class[lane] = ~luma_class_store[CLASS_STAGES-1];
    end
    assign chroma_class = ~chroma_class_store[CLASS_STAGES-1];
  end else begin : g_class_odd
    for (genvar lane = 0; lane < BEAT_PIXELS; lane++) begin : g_class
      assign luma_class[lane] = luma_class_store[CLASS_STAGES-1];
    end
    assign chroma_class = chroma_class_store[CLASS_STAGES-1];
  end

endmodule
