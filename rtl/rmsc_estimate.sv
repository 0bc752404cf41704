// Colour-difference estimates of the output colour along the four directions.
module rmsc_estimate (
  input  logic         pix_clk,
  input  logic         pix_rst_sync_n,
  input  logic         scan_en,
  input  logic         s4_valid,
  input  logic [15:0]  s4_tile_onehot,
  input  logic [489:0] s4_taps,
  output logic         s5_valid,
  output logic         s6_valid,
  output logic         s7_valid,
  output logic         s8_valid,
  output logic [39:0]  s8_estimates        // E_d at [10*d +: 10]
);

  localparam int GREEN = 0;
  localparam int RED = 1;
  localparam int BLUE = 2;
  localparam int SUM_BITS = 14;          // 13 taps of up to 1023
  localparam int RECIPROCAL_BITS = 15;
  localparam int PRODUCT_BITS = 26;      // keeps the rounded mean exact modulo 2**12
  localparam int MEAN_BITS = PRODUCT_BITS - 14;

  // COLOUR TABLES
  // Role 0 is the output colour X, role 1 the native colour Y
  function automatic int quad_colour(int row, int column);
    int cluster_row;
    int cluster_column;
    cluster_row = (row % 4) / 2;
    cluster_column = (column % 4) / 2;
    if (cluster_row == cluster_column)
      return GREEN;
    return (cluster_row == 0) ? RED : BLUE;
  endfunction

  function automatic int role_colour(int tile, int role);
    int tile_row;
    int tile_column;
    tile_row = tile / 4;
    tile_column = tile % 4;
    if (role == 0)
      return quad_colour(2 * (tile_row % 2), 2 * (tile_column % 2));
    return quad_colour(tile_row, tile_column);
  endfunction

  // Virtual row r + y - 3 taken as r + y + 1 modulo 4
  function automatic int tap_colour(int tile, int tap);
    return quad_colour(tile / 4 + tap / 7 + 1, tile % 4 + tap % 7 + 1);
  endfunction

  function automatic bit differs(int tile);
    return role_colour(tile, 0) != role_colour(tile, 1);
  endfunction

  // STRIP GEOMETRY
  // Each strip is three lines: rows 2 to 4, columns 2 to 4, the anti-diagonals
  // y + x = 5 to 7 and the diagonals x - y = -1 to 1. Along a line the colour
  // repeats every four taps, so a line splits into four groups of one colour.
  function automatic int line_length(int strip, int line);
    return (strip < 2 || line == 1) ? 7 : 6;
  endfunction

  function automatic int line_tap(int strip, int line, int position);
    int y;
    int x;
    case (strip)
      0: begin
        y = 2 + line;
        x = position;
      end
      1: begin
        y = position;
        x = 2 + line;
      end
      2: begin
        y = (line == 2 ? 1 : 0) + position;
        x = 5 + line - y;
      end
      default: begin
        y = (line == 0 ? 1 : 0) + position;
        x = y + line - 1;
      end
    endcase
    return 7 * y + x;
  endfunction

  function automatic int strip_count(int strip, int tile, int colour);
    int count;
    count = 0;
    for (int line = 0; line < 3; line++)
      for (int position = 0; position < line_length(strip, line); position++)
        if (tap_colour(tile, line_tap(strip, line, position)) == colour)
          count++;
    return count;
  endfunction

  // Groups of each role
  function automatic bit group_used(int strip, int line, int role, int group_index, int tile);
    return differs(tile)
        && tap_colour(tile, line_tap(strip, line, group_index)) == role_colour(tile, role);
  endfunction

  // Slot choices over the tiles
  function automatic logic [15:0] slot_mask(int strip, int line, int role, int odd, int choice);
    logic [15:0] mask;
    bit low;
    bit high;
    for (int tile = 0; tile < 16; tile++) begin
      low = group_used(strip, line, role, odd, tile);
      high = group_used(strip, line, role, odd + 2, tile);
      case (choice)
        0: mask[tile] = low & ~high;
        1: mask[tile] = high & ~low;
        default: mask[tile] = low & high;
      endcase
    end
    return mask;
  endfunction

  // R[n] = (32768 + n) div (2 n), and 0 where X equals Y so that both means are 0
  function automatic logic [RECIPROCAL_BITS-1:0] reciprocal(int strip, int role, int tile);
    int count;
    if (!differs(tile))
      return '0;
    count = strip_count(strip, tile, role_colour(tile, role));
    return RECIPROCAL_BITS'((32768 + count) / (2 * count));
  endfunction

  function automatic logic [RECIPROCAL_BITS-1:0] reciprocal_bits(int strip, int role);
    logic [RECIPROCAL_BITS-1:0] bits;
    bits = '0;
    for (int tile = 0; tile < 16; tile++)
      bits = bits | reciprocal(strip, role, tile);
    return bits;
  endfunction

  function automatic int bit_count(logic [RECIPROCAL_BITS-1:0] bits);
    int count;
    count = 0;
    for (int k = 0; k < RECIPROCAL_BITS; k++)
      count += int'(bits[k]);
    return count;
  endfunction

  function automatic int bit_position(logic [RECIPROCAL_BITS-1:0] bits, int index);
    int seen;
    seen = 0;
    for (int k = 0; k < RECIPROCAL_BITS; k++)
      if (bits[k]) begin
        if (seen == index)
          return k;
        seen++;
      end
    return 0;
  endfunction

  // Strip-sum bits that the tiles using a reciprocal bit can set
  function automatic logic [SUM_BITS-1:0] sum_reach(int strip, int role, int shift);
    int limit;
    int largest;
    logic [SUM_BITS-1:0] reach;
    limit = 0;
    for (int tile = 0; tile < 16; tile++) begin
      largest = 1023 * strip_count(strip, tile, role_colour(tile, role));
      if (((reciprocal(strip, role, tile) >> shift) & 1) != 0 && largest > limit)
        limit = largest;
    end
    reach = '0;
    for (int k = 0; k < SUM_BITS; k++)
      if ((1 << k) <= limit)
        reach[k] = 1'b1;
    return reach;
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

  // STAGE VALID
  always_ff @(posedge pix_clk) begin
    if (!pix_rst_sync_n) begin
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
    end
  end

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

  // CENTRE AND TILE PIPELINE
  logic [9:0]  s5_centre;
  logic [9:0]  s6_centre;
  logic [9:0]  s7_centre;
  logic [15:0] s5_tile_onehot;

  always_ff @(posedge s5_clk) begin
    if (!pix_rst_sync_n) begin
      s5_centre      <= '0;
      s5_tile_onehot <= '0;
    end else begin
      s5_centre      <= s4_taps[10 * 24 +: 10];
      s5_tile_onehot <= s4_tile_onehot;
    end
  end

  always_ff @(posedge s6_clk) begin
    if (!pix_rst_sync_n)
      s6_centre <= '0;
    else
      s6_centre <= s5_centre;
  end

  always_ff @(posedge s7_clk) begin
    if (!pix_rst_sync_n)
      s7_centre <= '0;
    else
      s7_centre <= s6_centre;
  end

  // STRIPS
  for (genvar strip = 0; strip < 4; strip++) begin : strip_path
    logic [12:0] s5_line [2][3];            // up to seven taps

    // S5 LINE SUMS
    for (genvar line = 0; line < 3; line++) begin : line_path
      localparam int LENGTH = line_length(strip, line);

      // Group sums, shared by both roles
      logic [10:0] group_sum [4];

      for (genvar j = 0; j < 4; j++) begin : group
        localparam int NEAR_TAP = line_tap(strip, line, j);
        if (j + 4 < LENGTH) begin : two_taps
          localparam int FAR_TAP = line_tap(strip, line, j + 4);
          assign group_sum[j] = s4_taps[10 * NEAR_TAP +: 10] + s4_taps[10 * FAR_TAP +: 10];
        end else begin : one_tap
          assign group_sum[j] = 11'(s4_taps[10 * NEAR_TAP +: 10]);
        end
      end

      // A slot takes group 0 or 2 (even) or group 1 or 3 (odd). On a diagonal
      // it may take both, so the diagonals also sum each parity of the line.
      logic [11:0] pair_sum [2];

      for (genvar odd = 0; odd < 2; odd++) begin : pair
        if (strip < 2) begin : straight
          assign pair_sum[odd] = '0;
        end else begin : diagonal
          localparam int MEMBERS = (LENGTH - odd + 1) / 2;
          logic [MEMBERS-1:0][9:0] member;

          for (genvar k = 0; k < MEMBERS; k++) begin : tap
            localparam int TAP = line_tap(strip, line, odd + 2 * k);
            assign member[k] = s4_taps[10 * TAP +: 10];
          end

          always_comb begin
            pair_sum[odd] = '0;
            for (int k = 0; k < MEMBERS; k++)
              pair_sum[odd] = pair_sum[odd] + 12'(member[k]);
          end
        end
      end

      for (genvar role = 0; role < 2; role++) begin : role_path
        logic [11:0] slot [2];

        for (genvar odd = 0; odd < 2; odd++) begin : slot_select
          localparam logic [15:0] LOW_TILES = slot_mask(strip, line, role, odd, 0);
          localparam logic [15:0] HIGH_TILES = slot_mask(strip, line, role, odd, 1);
          localparam logic [15:0] BOTH_TILES = slot_mask(strip, line, role, odd, 2);
          logic low;
          logic high;
          logic both;
          assign low  = |(s4_tile_onehot & LOW_TILES);
          assign high = |(s4_tile_onehot & HIGH_TILES);
          assign both = |(s4_tile_onehot & BOTH_TILES);
          assign slot[odd] = ({12{low}} & 12'(group_sum[odd]))
                           | ({12{high}} & 12'(group_sum[odd + 2]))
                           | ({12{both}} & pair_sum[odd]);
        end

        always_ff @(posedge s5_clk) begin
          if (!pix_rst_sync_n)
            s5_line[role][line] <= '0;
          else
            s5_line[role][line] <= 13'(slot[0]) + 13'(slot[1]);
        end
      end
    end

    for (genvar role = 0; role < 2; role++) begin : mean
      localparam logic [RECIPROCAL_BITS-1:0] USED_BITS = reciprocal_bits(strip, role);
      localparam int ROWS = bit_count(USED_BITS);
      localparam int LEVELS = levels_to_two(ROWS);

      // S6 STRIP SUM AND RECIPROCAL
      logic [SUM_BITS-1:0]              strip_sum;
      logic [15:0][RECIPROCAL_BITS-1:0] reciprocal_choice;
      logic [RECIPROCAL_BITS-1:0]       reciprocal_select;
      logic [SUM_BITS-1:0]              s6_sum;
      logic [RECIPROCAL_BITS-1:0]       s6_reciprocal;

      assign strip_sum = SUM_BITS'(s5_line[role][0]) + SUM_BITS'(s5_line[role][1])
                       + SUM_BITS'(s5_line[role][2]);

      for (genvar tile = 0; tile < 16; tile++) begin : tile_reciprocal
        localparam logic [RECIPROCAL_BITS-1:0] VALUE = reciprocal(strip, role, tile);
        assign reciprocal_choice[tile] = {RECIPROCAL_BITS{s5_tile_onehot[tile]}} & VALUE;
      end

      always_comb begin
        reciprocal_select = '0;
        for (int tile = 0; tile < 16; tile++)
          reciprocal_select = reciprocal_select | reciprocal_choice[tile];
      end

      always_ff @(posedge s6_clk) begin
        if (!pix_rst_sync_n) begin
          s6_sum        <= '0;
          s6_reciprocal <= '0;
        end else begin
          s6_sum        <= strip_sum;
          s6_reciprocal <= reciprocal_select;
        end
      end

      // S7 PRODUCT
      // Rows for the reciprocal bits in use, reduced to two vectors. The
      // rounding carry out of the low fourteen bits can be 2.
      for (genvar level = 0; level <= LEVELS; level++) begin : reduce
        localparam int OPERANDS = operands_after(ROWS, level);
        logic [PRODUCT_BITS-1:0] row [OPERANDS];

        if (level == 0) begin : load
          for (genvar i = 0; i < ROWS; i++) begin : partial
            localparam int SHIFT = bit_position(USED_BITS, i);
            localparam logic [SUM_BITS-1:0] REACH = sum_reach(strip, role, SHIFT);
            logic [SUM_BITS-1:0] gated;
            assign gated = s6_sum & REACH & {SUM_BITS{s6_reciprocal[SHIFT]}};
            assign row[i] = PRODUCT_BITS'(gated) << SHIFT;
          end
        end else begin : compress
          localparam int PREVIOUS = operands_after(ROWS, level - 1);
          localparam int GROUPS = PREVIOUS / 3;

          for (genvar k = 0; k < GROUPS; k++) begin : adder
            logic [PRODUCT_BITS-1:0] a;
            logic [PRODUCT_BITS-1:0] b;
            logic [PRODUCT_BITS-1:0] c;
            assign a = reduce[level - 1].row[3 * k];
            assign b = reduce[level - 1].row[3 * k + 1];
            assign c = reduce[level - 1].row[3 * k + 2];
            assign row[2 * k] = a ^ b ^ c;
            assign row[2 * k + 1] = ((a & b) | (a & c) | (b & c)) << 1;
          end

          for (genvar k = 3 * GROUPS; k < PREVIOUS; k++) begin : pass
            assign row[k - GROUPS] = reduce[level - 1].row[k];
          end
        end
      end

      logic [PRODUCT_BITS-1:0] product [2];
      logic [1:0]              low_carry;

      assign product[0] = reduce[LEVELS].row[0];
      assign product[1] = reduce[LEVELS].row[1];
      assign low_carry = 2'((16'(product[0][13:0]) + 16'(product[1][13:0]) + 16'd8192) >> 14);
    end

    // S7 DIFFERENCE
    // The high parts of X minus Y are reduced to two vectors. The two +1 of
    // the complements are added in S8 with the carries.
    logic [MEAN_BITS-1:0] high [4];
    logic [MEAN_BITS-1:0] first_sum;
    logic [MEAN_BITS-1:0] first_carry;
    logic [MEAN_BITS-1:0] second_carry;
    logic [MEAN_BITS-1:0] s7_difference [2];
    logic [1:0]           s7_carry [2];

    assign high[0] = mean[0].product[0][PRODUCT_BITS-1:14];
    assign high[1] = mean[0].product[1][PRODUCT_BITS-1:14];
    assign high[2] = ~mean[1].product[0][PRODUCT_BITS-1:14];
    assign high[3] = ~mean[1].product[1][PRODUCT_BITS-1:14];

    assign first_sum    = high[0] ^ high[1] ^ high[2];
    assign first_carry  = ((high[0] & high[1]) | (high[0] & high[2]) | (high[1] & high[2])) << 1;
    assign second_carry = ((first_sum & first_carry) | (first_sum & high[3]) | (first_carry & high[3])) << 1;

    always_ff @(posedge s7_clk) begin
      if (!pix_rst_sync_n) begin
        s7_difference[0] <= '0;
        s7_difference[1] <= '0;
        s7_carry[0]      <= '0;
        s7_carry[1]      <= '0;
      end else begin
        s7_difference[0] <= first_sum ^ first_carry ^ high[3];
        s7_difference[1] <= second_carry;
        s7_carry[0]      <= mean[0].low_carry;
        s7_carry[1]      <= mean[1].low_carry;
      end
    end

    // S8 ESTIMATE
    // The means stay below 1024, so the difference lies in -1023 to 2046 and
    // is exact modulo 2**12.
    logic [MEAN_BITS-1:0] difference;
    logic [9:0]           estimate;

    assign difference = MEAN_BITS'(s7_centre) + s7_difference[0] + s7_difference[1]
                      + MEAN_BITS'(s7_carry[0]) - MEAN_BITS'(s7_carry[1]) + MEAN_BITS'(2);

    always_comb begin
      if (difference[MEAN_BITS-1])
        estimate = '0;
      else if (|difference[MEAN_BITS-2:10])
        estimate = '1;
      else
        estimate = difference[9:0];
    end

    always_ff @(posedge s8_clk) begin
      if (!pix_rst_sync_n)
        s8_estimates[10 * strip +: 10] <= '0;
      else
        s8_estimates[10 * strip +: 10] <= estimate;
    end
  end

endmodule
