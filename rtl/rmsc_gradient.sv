// Edge direction from the same-colour gradients of the replaced window.
module rmsc_gradient (
  input  logic         pix_clk,
  input  logic         pix_rst_sync_n,
  input  logic         scan_en,
  input  logic         s4_valid,
  input  logic         s5_valid,
  input  logic         s6_valid,
  input  logic         s7_valid,
  // One copy of {tile row bit 0, tile column bit 0} for each term, so that
  // each copy selects only its own term's taps (see the window).
  input  logic [95:0][1:0] s4_parity,
  input  logic [489:0] s4_taps,
  input  logic [48:0]  s4_flags,
  output logic [1:0]   s8_direction
);

  localparam int TERMS = 96;
  localparam int SUM_BITS = 15;           // 30 terms of up to 1023
  localparam int SCORE_BITS = SUM_BITS + 4;

  // TERM TABLE
  // GH, GV, G45 and G135 terms in order
  function automatic int first_term(int gradient);
    return (gradient < 2) ? 30 * gradient : 60 + 18 * (gradient - 2);
  endfunction

  // Tap index of one side of a term for a window parity (row odd, column odd).
  // Within a cluster pair the first side is the tap on the odd row (odd column
  // for GH), so it moves less with the parity and its multiplexer is smaller.
  function automatic int term_tap(int term, int parity, int side);
    int row_odd;
    int column_odd;
    int gradient;
    int index;
    int row_start;
    int column_start;
    int y [2];
    int x [2];
    int swap;
    row_odd = parity / 2;
    column_odd = parity % 2;
    row_start = 1 - row_odd;
    column_start = 1 - column_odd;
    gradient = (term < 30) ? 0 : (term < 60) ? 1 : (term < 78) ? 2 : 3;
    index = term - first_term(gradient);
    swap = 0;
    case (gradient)
      0: begin
        if (index < 15) begin
          y[0] = 1 + index / 3;
          x[0] = column_start + 2 * (index % 3);
          y[1] = y[0];
          x[1] = x[0] + 1;
          swap = x[1] % 2;
        end else begin
          y[0] = 1 + (index - 15) / 3;
          x[0] = (index - 15) % 3;
          y[1] = y[0];
          x[1] = x[0] + 4;
        end
      end
      1: begin
        if (index < 15) begin
          x[0] = 1 + index / 3;
          y[0] = row_start + 2 * (index % 3);
          x[1] = x[0];
          y[1] = y[0] + 1;
          swap = y[1] % 2;
        end else begin
          x[0] = 1 + (index - 15) / 3;
          y[0] = (index - 15) % 3;
          x[1] = x[0];
          y[1] = y[0] + 4;
        end
      end
      2: begin
        if (index < 9) begin
          y[0] = row_start + 2 * (index / 3) + 1;
          x[0] = column_start + 2 * (index % 3);
          y[1] = y[0] - 1;
          x[1] = x[0] + 1;
          swap = y[1] % 2;
        end else begin
          y[0] = (index - 9) / 3 + 4;
          x[0] = (index - 9) % 3;
          y[1] = y[0] - 4;
          x[1] = x[0] + 4;
        end
      end
      default: begin
        if (index < 9) begin
          y[0] = row_start + 2 * (index / 3);
          x[0] = column_start + 2 * (index % 3);
          y[1] = y[0] + 1;
          x[1] = x[0] + 1;
          swap = y[1] % 2;
        end else begin
          y[0] = (index - 9) / 3;
          x[0] = (index - 9) % 3;
          y[1] = y[0] + 4;
          x[1] = x[0] + 4;
        end
      end
    endcase
    return 7 * y[side ^ swap] + x[side ^ swap];
  endfunction

  // 3:2 level counts
  function automatic int operands_after(int operands, int levels);
    int count;
    count = operands;
    for (int level = 0; level < levels; level++)
      count = count - count / 3;
    return count;
  endfunction

  function automatic int levels_to_two(int operands);
    int levels;
    levels = 0;
    while (operands_after(operands, levels) > 2)
      levels++;
    return levels;
  endfunction

  function automatic int compressors_before(int operands, int levels);
    int count;
    int total;
    count = operands;
    total = 0;
    for (int level = 0; level < levels; level++) begin
      total = total + count / 3;
      count = count - count / 3;
    end
    return total;
  endfunction

  // STAGE VALID CLOCKS
  logic s5_clk;
  logic s6_clk;
  logic s7_clk;
  logic s8_clk;

  rmsc_clock_gate u_s5_gate (
    .clk       (pix_clk),
    .enable    (s4_valid | ~pix_rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  rmsc_clock_gate u_s6_gate (
    .clk       (pix_clk),
    .enable    (s5_valid | ~pix_rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (s6_clk)
  );

  rmsc_clock_gate u_s7_gate (
    .clk       (pix_clk),
    .enable    (s6_valid | ~pix_rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (s7_clk)
  );

  rmsc_clock_gate u_s8_gate (
    .clk       (pix_clk),
    .enable    (s7_valid | ~pix_rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (s8_clk)
  );

  // S5 ABSOLUTE DIFFERENCES
  // A difference is kept in ones' complement form, |a - b| = magnitude +
  // correction, and the correction bits are added in the trees below.
  logic [9:0]  s5_magnitude [TERMS];
  logic [TERMS-1:0] s5_correction;

  for (genvar t = 0; t < TERMS; t++) begin : term
    logic [3:0][9:0] first_choice;
    logic [3:0][9:0] second_choice;
    logic [3:0]      first_flag_choice;
    logic [3:0]      second_flag_choice;
    logic [9:0]      first;
    logic [9:0]      second;
    logic            keep;
    logic [10:0]     difference;
    logic [9:0]      magnitude;
    logic [1:0]      parity;

    assign parity = s4_parity[t];

    for (genvar p = 0; p < 4; p++) begin : choice
      localparam int FIRST_TAP = term_tap(t, p, 0);
      localparam int SECOND_TAP = term_tap(t, p, 1);
      assign first_choice[p]       = s4_taps[10 * FIRST_TAP +: 10];
      assign second_choice[p]      = s4_taps[10 * SECOND_TAP +: 10];
      assign first_flag_choice[p]  = s4_flags[FIRST_TAP];
      assign second_flag_choice[p] = s4_flags[SECOND_TAP];
    end

    assign first  = first_choice[parity];
    assign second = second_choice[parity];
    assign keep   = ~(first_flag_choice[parity] | second_flag_choice[parity]);

    assign difference = {1'b0, first} + {1'b0, ~second};
    assign magnitude  = difference[9:0] ^ {10{~difference[10]}};

    always_ff @(posedge s5_clk) begin
      if (!pix_rst_sync_n) begin
        s5_magnitude[t]  <= '0;
        s5_correction[t] <= 1'b0;
      end else begin
        s5_magnitude[t]  <= keep ? magnitude : '0;
        s5_correction[t] <= keep & difference[10];
      end
    end
  end

  // S6 CARRY-SAVE TREES
  // Each 3:2 row leaves bit 0 of its carry free, and a correction bit fills it.
  // The two corrections left over are registered beside the two vectors.
  logic [SUM_BITS-1:0] s7_gradient [4];

  for (genvar g = 0; g < 4; g++) begin : gradient
    localparam int FIRST = first_term(g);
    localparam int COUNT = first_term(g + 1) - first_term(g);
    localparam int LEVELS = levels_to_two(COUNT);
    localparam int FILLED = compressors_before(COUNT, LEVELS);
    localparam int LEFTOVER = COUNT - FILLED;

    for (genvar level = 0; level <= LEVELS; level++) begin : reduce
      localparam int OPERANDS = operands_after(COUNT, level);
      logic [SUM_BITS-1:0] row [OPERANDS];

      if (level == 0) begin : load
        for (genvar i = 0; i < COUNT; i++) begin : operand
          assign row[i] = SUM_BITS'(s5_magnitude[FIRST + i]);
        end
      end else begin : compress
        localparam int PREVIOUS = operands_after(COUNT, level - 1);
        localparam int GROUPS = PREVIOUS / 3;
        localparam int BASE = FIRST + compressors_before(COUNT, level - 1);

        for (genvar k = 0; k < GROUPS; k++) begin : adder
          logic [SUM_BITS-1:0] a;
          logic [SUM_BITS-1:0] b;
          logic [SUM_BITS-1:0] c;
          logic [SUM_BITS-2:0] majority;
          assign a = reduce[level - 1].row[3 * k];
          assign b = reduce[level - 1].row[3 * k + 1];
          assign c = reduce[level - 1].row[3 * k + 2];
          assign majority = (a[SUM_BITS-2:0] & b[SUM_BITS-2:0])
                          | (a[SUM_BITS-2:0] & c[SUM_BITS-2:0])
                          | (b[SUM_BITS-2:0] & c[SUM_BITS-2:0]);
          assign row[2 * k] = a ^ b ^ c;
          assign row[2 * k + 1] = {majority, s5_correction[BASE + k]};
        end

        for (genvar k = 3 * GROUPS; k < PREVIOUS; k++) begin : pass
          assign row[k - GROUPS] = reduce[level - 1].row[k];
        end
      end
    end

    logic [SUM_BITS-1:0] s6_vector [2];
    logic [LEFTOVER-1:0] s6_leftover;

    always_ff @(posedge s6_clk) begin
      if (!pix_rst_sync_n) begin
        s6_vector[0] <= '0;
        s6_vector[1] <= '0;
        s6_leftover  <= '0;
      end else begin
        s6_vector[0] <= reduce[LEVELS].row[0];
        s6_vector[1] <= reduce[LEVELS].row[1];
        s6_leftover  <= s5_correction[FIRST + FILLED +: LEFTOVER];
      end
    end

    // S7 GRADIENT SUM
    logic [SUM_BITS-1:0] total;

    always_comb begin
      total = s6_vector[0] + s6_vector[1];
      for (int i = 0; i < LEFTOVER; i++)
        total = total + SUM_BITS'(s6_leftover[i]);
    end

    always_ff @(posedge s7_clk) begin
      if (!pix_rst_sync_n)
        s7_gradient[g] <= '0;
      else
        s7_gradient[g] <= total;
    end
  end

  // S8 SCORES AND DIRECTION
  // Scores are 3 GH, 3 GV, 5 G45 and 5 G135. A pair with equal weights is
  // compared directly, and a mixed pair by the sign of 5 b - 3 a.
  logic                  horizontal_first;
  logic                  diagonal_first;
  logic [1:0][1:0]       axis_first;
  logic                  wins [4];
  logic [1:0]            direction;

  assign horizontal_first = s7_gradient[0] <= s7_gradient[1];
  assign diagonal_first   = s7_gradient[2] <= s7_gradient[3];

  for (genvar a = 0; a < 2; a++) begin : axis
    for (genvar b = 0; b < 2; b++) begin : diagonal
      logic [SCORE_BITS-1:0] margin;
      logic [SCORE_BITS-1:0] diagonal_score;
      logic [SCORE_BITS-1:0] axis_score;
      assign diagonal_score = SCORE_BITS'(s7_gradient[2 + b]);
      assign axis_score = SCORE_BITS'(s7_gradient[a]);
      assign margin = (diagonal_score << 2) + diagonal_score - (axis_score << 1) - axis_score;
      assign axis_first[a][b] = ~margin[SCORE_BITS-1];
    end
  end

  // Lowest index wins a tie
  assign wins[0] = horizontal_first & axis_first[0][0] & axis_first[0][1];
  assign wins[1] = ~horizontal_first & axis_first[1][0] & axis_first[1][1];
  assign wins[2] = ~axis_first[0][0] & ~axis_first[1][0] & diagonal_first;
  assign wins[3] = ~axis_first[0][1] & ~axis_first[1][1] & ~diagonal_first;

  assign direction = {wins[2] | wins[3], wins[1] | wins[3]};

  always_ff @(posedge s8_clk) begin
    if (!pix_rst_sync_n)
      s8_direction <= '0;
    else
      s8_direction <= direction;
  end

endmodule
