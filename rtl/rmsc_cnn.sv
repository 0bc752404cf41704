// CNN residual on the window's 3x3 centre, added to the chosen estimate and clipped.
module rmsc_cnn #(
  parameter int CNN_CHANNELS = 4
) (
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         scan_en,

  // FRONT END
  input  logic         s3_valid,
  input  logic [1:0]   s3_tile_row,
  input  logic [1:0]   s3_tile_col,
  input  logic [1:0]   s3_gain,
  input  logic         s3_cnn_enable,
  input  logic         s4_valid,
  input  logic         s4_sof,
  input  logic         s4_eol,
  input  logic [489:0] s4_taps,

  // CLASSIFIER
  input  logic [9:0]   s9_median,

  // RING ACCESS
  input  logic         wgt_ring_req,
  input  logic         wgt_ring_we,
  input  logic [5:0]   wgt_ring_addr,
  input  logic [511:0] wgt_ring_wdata,
  output logic         wgt_ring_grant,
  output logic [511:0] wgt_ring_rdata,

  // CORRECTED PIXEL
  output logic         s11_valid,
  output logic         s11_sof,
  output logic         s11_eol,
  output logic [9:0]   s11_pixel
);

  localparam int WORD_BITS = 96 * CNN_CHANNELS + 24;
  localparam int HIGH_BITS = WORD_BITS - 256;
  localparam int FIELDS = 96 * CNN_CHANNELS;

  // CARRY-SAVE ARITHMETIC
  // Both layers sum radix-4 Booth rows in trees of full adders, so that each
  // dot product needs a single carry-propagate add.
  function automatic logic [21:0] add_sum(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [21:0] add_carry(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  function automatic int tree_levels(input int rows);
    int count;
    int levels;

    count  = rows;
    levels = 0;

    while (count > 2) begin
      count = 2 * (count / 3) + count % 3;
      levels++;
    end

    return levels;
  endfunction

  // Row for one Booth digit, from the three weight bits around it. The
  // negated multiplicand is registered beside it, so a negative digit needs
  // no correction bit.
  function automatic logic [11:0] booth_row(input logic [9:0] multiplicand, input logic [10:0] negated, input logic [2:0] bits);
    logic [11:0] row;
    case (bits)
      3'b001, 3'b010: row = {2'b00, multiplicand};
      3'b011:         row = {1'b0, multiplicand, 1'b0};
      3'b100:         row = {negated, 1'b0};
      3'b101, 3'b110: row = {negated[10], negated};
      default:        row = '0;
    endcase
    return row;
  endfunction

  // Applies the given number of full-adder levels to the first count rows,
  // each level taking groups of three rows to two, and returns rows 0 to 3.
  function automatic logic [3:0][21:0] reduce_rows(input logic [36:0][21:0] rows, input int count, input int levels);
    logic [36:0][21:0] current;
    logic [36:0][21:0] next;
    int remaining;
    int groups;

    current   = rows;
    remaining = count;

    for (int n = 0; n < levels; n++) begin
      groups = remaining / 3;
      next = '0;
      for (int g = 0; g < groups; g++) begin
        next[2 * g]     = add_sum(current[3 * g], current[3 * g + 1], current[3 * g + 2]);
        next[2 * g + 1] = add_carry(current[3 * g], current[3 * g + 1], current[3 * g + 2]);
      end
      for (int r = 0; r < remaining % 3; r++) begin
        next[2 * groups + r] = current[3 * groups + r];
      end
      remaining = 2 * groups + remaining % 3;
      current = next;
    end

    return current[3:0];
  endfunction

  // One channel of the first layer: 36 rows from four digits of nine weights,
  // and the bias, reduced by six levels to four rows.
  function automatic logic [3:0][21:0] first_layer(input logic [8:0][9:0] taps, input logic [8:0][10:0] negated, input logic [87:0] fields);
    logic [36:0][21:0] rows;
    logic [8:0]        weight_bits;

    for (int i = 0; i < 9; i++) begin
      weight_bits = {fields[8 * i +: 8], 1'b0};
      for (int j = 0; j < 4; j++) begin
        rows[4 * i + j] = 22'($signed(booth_row(taps[i], negated[i], weight_bits[2 * j +: 3]))) << (2 * j);
      end
    end

    rows[36] = 22'($signed(fields[72 +: 16]));

    return reduce_rows(rows, 37, 6);
  endfunction

  // The output layer: four rows for each channel, and the bias, reduced to two.
  function automatic logic [1:0][21:0] output_layer(input logic [CNN_CHANNELS-1:0][7:0] activations, input logic [CNN_CHANNELS-1:0][8:0] negated, input logic [CNN_CHANNELS-1:0][7:0] weights, input logic [15:0] bias);
    logic [36:0][21:0] rows;
    logic [8:0]        weight_bits;
    logic [8:0]        negated_value;

    rows = '0;

    for (int k = 0; k < CNN_CHANNELS; k++) begin
      weight_bits   = {weights[k], 1'b0};
      negated_value = negated[k];
      for (int j = 0; j < 4; j++) begin
        rows[4 * k + j] = 22'($signed(booth_row({2'b00, activations[k]}, {{2{negated_value[8]}}, negated_value}, weight_bits[2 * j +: 3]))) << (2 * j);
      end
    end

    rows[4 * CNN_CHANNELS] = 22'($signed(bias));

    // The tree runs to two rows, which are the low half of the four returned.
    return 44'(reduce_rows(rows, 4 * CNN_CHANNELS + 1, tree_levels(4 * CNN_CHANNELS + 1)));
  endfunction

  // STAGE MARKERS
  logic [10:5] stage_valid;
  logic [10:5] stage_sof;
  logic [10:5] stage_eol;
  logic [10:4] stage_enable;                // pixel's cnn_enable

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      stage_valid  <= '0;
      stage_sof    <= '0;
      stage_eol    <= '0;
      stage_enable <= '0;
      s11_valid    <= 1'b0;
      s11_sof      <= 1'b0;
      s11_eol      <= 1'b0;
    end else begin
      stage_valid  <= {stage_valid[9:5], s4_valid};
      stage_sof    <= {stage_sof[9:5], s4_valid & s4_sof};
      stage_eol    <= {stage_eol[9:5], s4_valid & s4_eol};
      stage_enable <= {stage_enable[9:5], s4_valid & stage_enable[4], s3_valid & s3_cnn_enable};
      s11_valid    <= stage_valid[10];
      s11_sof      <= stage_sof[10];
      s11_eol      <= stage_eol[10];
    end
  end

  // BANK CLOCK GATES
  // The datapath banks load only for valid pixels with the CNN enabled. A
  // pixel without it never reads them, so they may hold old or unknown words.
  logic [10:5] stage_load;
  logic        word_low_clk;
  logic        word_high_clk;
  logic        s5_clk;
  logic        s6_clk;
  logic        s7_clk;
  logic        s8_clk;
  logic        s9_clk;
  logic        s10_clk;
  logic        median_clk;
  logic        s11_clk;

  assign stage_load = {stage_valid[9:5] & stage_enable[9:5], s4_valid & stage_enable[4]};

  rmsc_clock_gate u_word_low_gate (
    .clk       (pix_clk),
    .enable    (stage_load[5] | ~pix_rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_low_clk)
  );

  rmsc_clock_gate u_word_high_gate (
    .clk       (pix_clk),
    .enable    (stage_load[5] | ~pix_rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_high_clk)
  );

  rmsc_clock_gate u_s5_gate (
    .clk       (pix_clk),
    .enable    (stage_load[5] | ~pix_rst_n),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  rmsc_clock_gate u_s6_gate (
    .clk       (pix_clk),
    .enable    (stage_load[6] | ~pix_rst_n),
    .scan_en   (scan_en),
    .gated_clk (s6_clk)
  );

  rmsc_clock_gate u_s7_gate (
    .clk       (pix_clk),
    .enable    (stage_load[7] | ~pix_rst_n),
    .scan_en   (scan_en),
    .gated_clk (s7_clk)
  );

  rmsc_clock_gate u_s8_gate (
    .clk       (pix_clk),
    .enable    (stage_load[8] | ~pix_rst_n),
    .scan_en   (scan_en),
    .gated_clk (s8_clk)
  );

  rmsc_clock_gate u_s9_gate (
    .clk       (pix_clk),
    .enable    (stage_load[9] | ~pix_rst_n),
    .scan_en   (scan_en),
    .gated_clk (s9_clk)
  );

  rmsc_clock_gate u_s10_gate (
    .clk       (pix_clk),
    .enable    (stage_load[10] | ~pix_rst_n),
    .scan_en   (scan_en),
    .gated_clk (s10_clk)
  );

  rmsc_clock_gate u_median_gate (
    .clk       (pix_clk),
    .enable    (stage_valid[9] | ~pix_rst_n),
    .scan_en   (scan_en),
    .gated_clk (median_clk)
  );

  rmsc_clock_gate u_s11_gate (
    .clk       (pix_clk),
    .enable    (stage_valid[10] | ~pix_rst_n),
    .scan_en   (scan_en),
    .gated_clk (s11_clk)
  );

  // WEIGHT MEMORY
  logic         grant_last;
  logic         weight_ce;
  logic         weight_we;
  logic [5:0]   weight_addr;
  logic [511:0] weight_wdata;
  logic [511:0] weight_rdata;

  // A pixel in stage 3 reads the word of its gain set and tile position, and
  // the ring takes only a cycle without such a read, never two in a row.
  assign wgt_ring_grant = pix_rst_n & wgt_ring_req & ~grant_last & ~s3_valid;
  assign weight_ce      = s3_valid | wgt_ring_grant;
  assign weight_we      = wgt_ring_grant & wgt_ring_we;
  assign weight_addr    = wgt_ring_grant ? wgt_ring_addr : {s3_gain, s3_tile_row, s3_tile_col};
  assign wgt_ring_rdata = weight_rdata;

  // The write data is held in the ring domain, so it passes only in the grant
  // cycle to keep the crossing qualified.
  assign weight_wdata = wgt_ring_wdata & {512{wgt_ring_grant}};

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      grant_last <= 1'b0;
    end else begin
      grant_last <= wgt_ring_grant;
    end
  end

  rmsc_weight_ram u_weight_ram (
    .clk   (pix_clk),
    .ce    (weight_ce),
    .we    (weight_we),
    .addr  (weight_addr),
    .wdata (weight_wdata),
    .rdata (weight_rdata)
  );

  // STAGE 5: WEIGHT WORD AND TAPS
  // Each half of the word is registered at the pins of its own macro, ahead
  // of any logic, because the macros stand in opposite corners.
  logic [255:0]          s5_word_low;
  logic [HIGH_BITS-1:0]  s5_word_high;
  logic [WORD_BITS-1:0]  s5_word;
  logic [8:0][9:0]       s5_taps;
  logic [8:0][10:0]      s5_negated_taps;

  always_ff @(posedge word_low_clk) begin
    if (!pix_rst_n) begin
      s5_word_low <= '0;
    end else begin
      s5_word_low <= weight_rdata[255:0];
    end
  end

  always_ff @(posedge word_high_clk) begin
    if (!pix_rst_n) begin
      s5_word_high <= '0;
    end else begin
      s5_word_high <= weight_rdata[WORD_BITS-1:256];
    end
  end

  assign s5_word = {s5_word_high, s5_word_low};

  always_ff @(posedge s5_clk) begin
    if (!pix_rst_n) begin
      s5_taps         <= '0;
      s5_negated_taps <= '0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        s5_taps[i]         <= s4_taps[10 * (7 * (2 + i / 3) + 2 + i % 3) +: 10];
        s5_negated_taps[i] <= -{1'b0, s4_taps[10 * (7 * (2 + i / 3) + 2 + i % 3) +: 10]};
      end
    end
  end

  // STAGE 6: FIRST-LAYER BOOTH ROWS, REDUCED TO FOUR
  logic [CNN_CHANNELS-1:0][3:0][21:0] first_rows;
  logic [CNN_CHANNELS-1:0][3:0][21:0] s6_rows;
  logic [CNN_CHANNELS-1:0][7:0]       s6_output_weights;
  logic [15:0]                        s6_output_bias;
  logic [3:0]                         s6_activation_shift;
  logic [3:0]                         s6_residual_shift;

  for (genvar k = 0; k < CNN_CHANNELS; k++) begin : g_first_channel
    assign first_rows[k] = first_layer(s5_taps, s5_negated_taps, s5_word[96 * k +: 88]);
  end

  always_ff @(posedge s6_clk) begin
    if (!pix_rst_n) begin
      s6_rows             <= '0;
      s6_output_weights   <= '0;
      s6_output_bias      <= '0;
      s6_activation_shift <= '0;
      s6_residual_shift   <= '0;
    end else begin
      s6_rows <= first_rows;
      for (int k = 0; k < CNN_CHANNELS; k++) begin
        s6_output_weights[k] <= s5_word[96 * k + 88 +: 8];
      end
      s6_output_bias      <= s5_word[FIELDS +: 16];
      s6_activation_shift <= s5_word[FIELDS + 16 +: 4];
      s6_residual_shift   <= s5_word[FIELDS + 20 +: 4];
    end
  end

  // STAGE 7: FIRST-LAYER SUMS
  logic [CNN_CHANNELS-1:0][21:0]      channel_sums;
  logic [CNN_CHANNELS-1:0][21:0]      s7_sums;
  logic [CNN_CHANNELS-1:0][7:0]       s7_output_weights;
  logic [15:0]                        s7_output_bias;
  logic [3:0]                         s7_activation_shift;
  logic [3:0]                         s7_residual_shift;

  for (genvar k = 0; k < CNN_CHANNELS; k++) begin : g_sum_channel
    logic [21:0] three_sum;
    logic [21:0] three_carry;
    logic [21:0] two_sum;
    logic [21:0] two_carry;

    assign three_sum       = add_sum(s6_rows[k][0], s6_rows[k][1], s6_rows[k][2]);
    assign three_carry     = add_carry(s6_rows[k][0], s6_rows[k][1], s6_rows[k][2]);
    assign two_sum         = add_sum(three_sum, three_carry, s6_rows[k][3]);
    assign two_carry       = add_carry(three_sum, three_carry, s6_rows[k][3]);
    assign channel_sums[k] = two_sum + two_carry;
  end

  always_ff @(posedge s7_clk) begin
    if (!pix_rst_n) begin
      s7_sums             <= '0;
      s7_output_weights   <= '0;
      s7_output_bias      <= '0;
      s7_activation_shift <= '0;
      s7_residual_shift   <= '0;
    end else begin
      s7_sums             <= channel_sums;
      s7_output_weights   <= s6_output_weights;
      s7_output_bias      <= s6_output_bias;
      s7_activation_shift <= s6_activation_shift;
      s7_residual_shift   <= s6_residual_shift;
    end
  end

  // STAGE 8: RELU AND REQUANTIZATION
  logic [CNN_CHANNELS-1:0][7:0]       activations;
  logic [CNN_CHANNELS-1:0][8:0]       negated_activations;
  logic [CNN_CHANNELS-1:0][7:0]       s8_activations;
  logic [CNN_CHANNELS-1:0][8:0]       s8_negated_activations;
  logic [CNN_CHANNELS-1:0][7:0]       s8_output_weights;
  logic [15:0]                        s8_output_bias;
  logic [3:0]                         s8_residual_shift;

  for (genvar k = 0; k < CNN_CHANNELS; k++) begin : g_activation_channel
    logic [20:0] rectified;
    logic [20:0] scaled;

    assign rectified              = s7_sums[k][21] ? '0 : s7_sums[k][20:0];
    assign scaled                 = rectified >> s7_activation_shift;
    assign activations[k]         = (|scaled[20:8]) ? 8'd255 : scaled[7:0];
    assign negated_activations[k] = -{1'b0, activations[k]};
  end

  always_ff @(posedge s8_clk) begin
    if (!pix_rst_n) begin
      s8_activations         <= '0;
      s8_negated_activations <= '0;
      s8_output_weights      <= '0;
      s8_output_bias         <= '0;
      s8_residual_shift      <= '0;
    end else begin
      s8_activations         <= activations;
      s8_negated_activations <= negated_activations;
      s8_output_weights      <= s7_output_weights;
      s8_output_bias         <= s7_output_bias;
      s8_residual_shift      <= s7_residual_shift;
    end
  end

  // STAGE 9: OUTPUT-LAYER BOOTH ROWS, REDUCED TO TWO
  logic [1:0][21:0] output_rows;
  logic [18:0]      s9_sum;
  logic [18:0]      s9_carry;
  logic [3:0]       s9_residual_shift;

  assign output_rows = output_layer(s8_activations, s8_negated_activations, s8_output_weights, s8_output_bias);

  always_ff @(posedge s9_clk) begin
    if (!pix_rst_n) begin
      s9_sum            <= '0;
      s9_carry          <= '0;
      s9_residual_shift <= '0;
    end else begin
      s9_sum            <= output_rows[0][18:0];
      s9_carry          <= output_rows[1][18:0];
      s9_residual_shift <= s8_residual_shift;
    end
  end

  // STAGE 10: RESIDUAL
  logic signed [18:0] output_sum;
  logic [18:0]        s10_residual;
  logic [9:0]         s10_median;

  assign output_sum = s9_sum + s9_carry;

  always_ff @(posedge s10_clk) begin
    if (!pix_rst_n) begin
      s10_residual <= '0;
    end else begin
      s10_residual <= output_sum >>> s9_residual_shift;
    end
  end

  always_ff @(posedge median_clk) begin
    if (!pix_rst_n) begin
      s10_median <= '0;
    end else begin
      s10_median <= s9_median;
    end
  end

  // STAGE 11: CORRECTION AND CLIP
  // The enable selects the residual, so a pixel without the CNN leaves as
  // the median even when its weight word was never written.
  logic [18:0]        residual;
  logic signed [19:0] corrected;
  logic [9:0]         clipped;

  assign residual  = stage_enable[10] ? s10_residual : '0;
  assign corrected = $signed({10'b0, s10_median}) + $signed(residual);
  assign clipped   = corrected[19] ? 10'd0 : (|corrected[18:10]) ? 10'd1023 : corrected[9:0];

  always_ff @(posedge s11_clk) begin
    if (!pix_rst_n) begin
      s11_pixel <= '0;
    end else begin
      s11_pixel <= clipped;
    end
  end

endmodule
