// 7x7 window, its border and column-offset selection, and flagged-tap replacement.
module rmsc_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         column_shift,
  input  logic [59:0]  stored_column,
  input  logic [9:0]   pixel,
  input  logic [6:0]   column_flags,
  input  logic [2:0]   shift_row_up,
  input  logic [2:0]   shift_row_down,
  input  logic         form_valid,
  input  logic [48:0]  form_column_select,
  input  logic [1:0]   form_tile_row,
  input  logic [1:0]   form_tile_col,
  input  logic         form_sof,
  input  logic         form_eol,
  input  logic [1:0]   form_gain,
  input  logic         form_cnn_enable,
  output logic         s3_valid,
  output logic [1:0]   s3_tile_row,
  output logic [1:0]   s3_tile_col,
  output logic [1:0]   s3_gain,
  output logic         s3_cnn_enable,
  output logic         s4_valid,
  output logic         s4_sof,
  output logic         s4_eol,
  output logic [15:0]  s4_tile_onehot,
  // The gradient's 96 terms each select their taps by the window's parity
  // (tile row and column bit 0). One register pair per term keeps each
  // select net local; a single pair drove about 2,000 selects across the
  // block through three buffer levels (kit-update trial).
  output logic [95:0][1:0] s4_parity_copy,
  output logic [489:0] s4_taps,
  output logic [48:0]  s4_flags
);

  // Window columns that each tap column can take: its own, four to the right
  // at the start of a line, and the offsets of the last three outputs.
  localparam logic [48:0] SOURCES = {
    7'b1111100,   // tap column 6
    7'b1111110,
    7'b1111111,
    7'b1111000,
    7'b1111100,
    7'b0111110,
    7'b0011111    // tap column 0
  };

  // ENTERING COLUMN
  // Rows 0 to 5 come from the stored lines, row 6 is the input line. Rows
  // outside the frame take the row four lines away.
  logic [69:0] entering_raw;
  logic [69:0] entering_data;
  logic [6:0]  entering_flag;

  assign entering_raw = {pixel, stored_column};

  for (genvar y = 0; y < 7; y++) begin : g_entering
    if (y < 3) begin : g_top
      assign entering_data[10 * y +: 10] = shift_row_up[y] ? entering_raw[10 * (y + 4) +: 10]
                                                           : entering_raw[10 * y +: 10];
      assign entering_flag[y]            = shift_row_up[y] ? column_flags[y + 4] : column_flags[y];
    end else if (y > 3) begin : g_bottom
      assign entering_data[10 * y +: 10] = shift_row_down[y - 4] ? entering_raw[10 * (y - 4) +: 10]
                                                                 : entering_raw[10 * y +: 10];
      assign entering_flag[y]            = shift_row_down[y - 4] ? column_flags[y - 4] : column_flags[y];
    end else begin : g_centre
      assign entering_data[10 * y +: 10] = entering_raw[10 * y +: 10];
      assign entering_flag[y]            = column_flags[y];
    end
  end

  // S2 WINDOW
  // Column 6 is the newest.
  logic [6:0][69:0] window_data;   // [column], row y at bits 10 y
  logic [6:0][6:0]  window_flag;   // [column][row]
  logic             window_clk;

  rmsc_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (column_shift | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      window_data <= '0;
      window_flag <= '0;
    end else begin
      window_data <= {entering_data, window_data[6:1]};
      window_flag <= {entering_flag, window_flag[6:1]};
    end
  end

  // COLUMN REPLACEMENT AND OFFSET
  logic [48:0][9:0] bordered_data; // tap 7 y + x
  logic [48:0]      bordered_flag;

  for (genvar x = 0; x < 7; x++) begin : g_column
    logic [6:0][69:0] data_term;
    logic [6:0][6:0]  flag_term;
    logic [69:0]      column_data;  // window row y at bits 10 y
    logic [6:0]       column_flag;

    for (genvar source = 0; source < 7; source++) begin : g_source
      if (SOURCES[7 * x + source]) begin : g_used
        assign data_term[source] = {70{form_column_select[7 * x + source]}} & window_data[source];
        assign flag_term[source] = {7{form_column_select[7 * x + source]}} & window_flag[source];
      end else begin : g_unused
        assign data_term[source] = '0;
        assign flag_term[source] = '0;
      end
    end

    assign column_data = data_term[0] | data_term[1] | data_term[2] | data_term[3]
                       | data_term[4] | data_term[5] | data_term[6];
    assign column_flag = flag_term[0] | flag_term[1] | flag_term[2] | flag_term[3]
                       | flag_term[4] | flag_term[5] | flag_term[6];

    for (genvar y = 0; y < 7; y++) begin : g_row
      assign bordered_data[7 * y + x] = column_data[10 * y +: 10];
      assign bordered_flag[7 * y + x] = column_flag[y];
    end
  end

  // S3 BORDERED WINDOW
  logic [48:0][9:0] s3_taps;
  logic [48:0]      s3_flags;
  logic             s3_sof;
  logic             s3_eol;
  logic             s3_clk;

  rmsc_clock_gate u_s3_gate (
    .clk       (clk),
    .enable    (form_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= form_valid;
    end
  end

  always_ff @(posedge s3_clk) begin
    if (!rst_n) begin
      s3_taps       <= '0;
      s3_flags      <= '0;
      s3_tile_row   <= '0;
      s3_tile_col   <= '0;
      s3_gain       <= '0;
      s3_cnn_enable <= 1'b0;
      s3_sof        <= 1'b0;
      s3_eol        <= 1'b0;
    end else begin
      s3_taps       <= bordered_data;
      s3_flags      <= bordered_flag;
      s3_tile_row   <= form_tile_row;
      s3_tile_col   <= form_tile_col;
      s3_gain       <= form_gain;
      s3_cnn_enable <= form_cnn_enable;
      s3_sof        <= form_sof;
      s3_eol        <= form_eol;
    end
  end

  // FLAGGED-TAP REPLACEMENT
  // Candidate positions outside the window point at entry 49, which reads 0
  // and counts as flagged.
  logic [49:0][9:0] candidate_data;
  logic [49:0]      candidate_flag;
  logic [48:0][9:0] replaced_data;

  assign candidate_data = {10'd0, s3_taps};
  assign candidate_flag = {1'b1, s3_flags};

  for (genvar y = 0; y < 7; y++) begin : g_replace_row
    for (genvar x = 0; x < 7; x++) begin : g_replace_col
      localparam int SELF        = 7 * y + x;
      localparam int RIGHT       = (x < 6) ? SELF + 1 : 49;
      localparam int LEFT        = (x > 0) ? SELF - 1 : 49;
      localparam int BELOW       = (y < 6) ? SELF + 7 : 49;
      localparam int ABOVE       = (y > 0) ? SELF - 7 : 49;
      localparam int BELOW_RIGHT = (y < 6 && x < 6) ? SELF + 8 : 49;
      localparam int BELOW_LEFT  = (y < 6 && x > 0) ? SELF + 6 : 49;
      localparam int ABOVE_RIGHT = (y > 0 && x < 6) ? SELF - 6 : 49;
      localparam int ABOVE_LEFT  = (y > 0 && x > 0) ? SELF - 8 : 49;
      localparam int FAR_RIGHT   = (x < 3) ? SELF + 4 : ((x == 3) ? SELF + 3 : 49);
      localparam int FAR_LEFT    = (x > 3) ? SELF - 4 : ((x == 3) ? SELF - 3 : 49);
      localparam int FAR_BELOW   = (y < 3) ? SELF + 28 : ((y == 3) ? SELF + 21 : 49);
      localparam int FAR_ABOVE   = (y > 3) ? SELF - 28 : ((y == 3) ? SELF - 21 : 49);
      localparam logic X_ODD     = (x % 2) == 1;
      localparam logic Y_ODD     = (y % 2) == 1;

      // The virtual column c + x - 3 is even when c and x differ in parity.
      logic column_even;
      logic row_even;
      logic far_right;
      logic far_below;
      logic mate_h_flag;
      logic mate_v_flag;
      logic mate_d_flag;
      logic far_column_flag;
      logic far_row_flag;
      logic take_h;
      logic take_v;
      logic take_d;
      logic take_far_column;
      logic take_far_row;

      assign column_even = s3_tile_col[0] ^ X_ODD;
      assign row_even    = s3_tile_row[0] ^ Y_ODD;

      // The centre column takes column 0 for an even output column, else
      // column 6, and the centre row likewise.
      assign far_right = (x < 3) | ((x == 3) & ~column_even);
      assign far_below = (y < 3) | ((y == 3) & ~row_even);

      // CANDIDATE FLAGS
      assign mate_h_flag     = column_even ? candidate_flag[RIGHT] : candidate_flag[LEFT];
      assign mate_v_flag     = row_even ? candidate_flag[BELOW] : candidate_flag[ABOVE];
      assign mate_d_flag     = row_even ? (column_even ? candidate_flag[BELOW_RIGHT] : candidate_flag[BELOW_LEFT])
                                        : (column_even ? candidate_flag[ABOVE_RIGHT] : candidate_flag[ABOVE_LEFT]);
      assign far_column_flag = far_right ? candidate_flag[FAR_RIGHT] : candidate_flag[FAR_LEFT];
      assign far_row_flag    = far_below ? candidate_flag[FAR_BELOW] : candidate_flag[FAR_ABOVE];

      // FIRST QUALIFYING CANDIDATE
      assign take_h          = s3_flags[SELF] & ~mate_h_flag;
      assign take_v          = s3_flags[SELF] & mate_h_flag & ~mate_v_flag;
      assign take_d          = s3_flags[SELF] & mate_h_flag & mate_v_flag & ~mate_d_flag;
      assign take_far_column = s3_flags[SELF] & mate_h_flag & mate_v_flag & mate_d_flag & ~far_column_flag;
      assign take_far_row    = s3_flags[SELF] & mate_h_flag & mate_v_flag & mate_d_flag & far_column_flag
                             & ~far_row_flag;

      // The selects are one-hot, so the taps are combined by AND-OR.
      assign replaced_data[SELF] = ({10{~s3_flags[SELF]}} & candidate_data[SELF])
                                 | ({10{take_h & column_even}} & candidate_data[RIGHT])
                                 | ({10{take_h & ~column_even}} & candidate_data[LEFT])
                                 | ({10{take_v & row_even}} & candidate_data[BELOW])
                                 | ({10{take_v & ~row_even}} & candidate_data[ABOVE])
                                 | ({10{take_d & row_even & column_even}} & candidate_data[BELOW_RIGHT])
                                 | ({10{take_d & row_even & ~column_even}} & candidate_data[BELOW_LEFT])
                                 | ({10{take_d & ~row_even & column_even}} & candidate_data[ABOVE_RIGHT])
                                 | ({10{take_d & ~row_even & ~column_even}} & candidate_data[ABOVE_LEFT])
                                 | ({10{take_far_column & far_right}} & candidate_data[FAR_RIGHT])
                                 | ({10{take_far_column & ~far_right}} & candidate_data[FAR_LEFT])
                                 | ({10{take_far_row & far_below}} & candidate_data[FAR_BELOW])
                                 | ({10{take_far_row & ~far_below}} & candidate_data[FAR_ABOVE]);
    end
  end

  // S4 REPLACED WINDOW
  logic s4_clk;

  rmsc_clock_gate u_s4_gate (
    .clk       (clk),
    .enable    (s3_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge s4_clk) begin
    if (!rst_n) begin
      s4_sof         <= 1'b0;
      s4_eol         <= 1'b0;
      s4_tile_onehot <= '0;
      s4_parity_copy <= '0;
      s4_taps        <= '0;
      s4_flags       <= '0;
    end else begin
      s4_sof         <= s3_sof;
      s4_eol         <= s3_eol;
      s4_tile_onehot <= 16'd1 << {s3_tile_row, s3_tile_col};
      s4_parity_copy <= {96{s3_tile_row[0], s3_tile_col[0]}};
      s4_taps        <= replaced_data;
      s4_flags       <= s3_flags;
    end
  end

endmodule
