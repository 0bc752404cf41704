// Input register, frame and line counters, framing checks and the control of output formation.
module rmsc_frame_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pix_in_valid,
  input  logic [9:0]  pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic        cfg_pend_valid,
  input  logic [12:0] cfg_act_width,
  input  logic [13:0] cfg_act_height,
  input  logic [1:0]  cfg_act_gain,
  input  logic        cfg_act_cnn_enable,
  output logic        frame_start,
  output logic        err_short_line,
  output logic        err_long_line,
  output logic        err_early_sof,
  output logic        err_stray_pixel,
  output logic        frame_active,        // frame open or draining
  output logic        column_shift,        // a real or drained pixel enters the window
  output logic [12:0] column,              // column of that pixel
  output logic        line_end,            // and it is the last of its line
  output logic [9:0]  s1_data,
  output logic [2:0]  shift_row_up,        // rows 0 to 2 of the entering column take row + 4
  output logic [2:0]  shift_row_down,      // rows 4 to 6 of the entering column take row - 4
  output logic        form_valid,          // an output pixel is formed from the window
  output logic [48:0] form_column_select,  // one-hot window column for each tap column
  output logic [1:0]  form_tile_row,
  output logic [1:0]  form_tile_col,
  output logic        form_sof,
  output logic        form_eol,
  output logic [1:0]  form_gain,
  output logic        form_cnn_enable
);

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    OPEN    = 2'd1,
    DRAIN   = 2'd2,
    DISCARD = 2'd3
  } frame_state_t;

  // S1 INPUT REGISTER
  logic s1_valid;
  logic s1_sof;
  logic s1_eol;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_sof   <= 1'b0;
      s1_eol   <= 1'b0;
      s1_data  <= '0;
    end else begin
      s1_valid <= pix_in_valid;
      s1_sof   <= pix_in_sof;
      s1_eol   <= pix_in_eol;
      s1_data  <= pix_in_data;
    end
  end

  // PIXEL CLASSIFICATION
  frame_state_t state;
  logic [12:0]  column_count;
  logic [12:0]  column_plus;   // column_count + 1
  logic [14:0]  line_count;
  logic [14:0]  line_plus;     // line_count + 1
  logic [1:0]   drain_line;

  logic sof_seen;
  logic pixel_in_frame;
  logic virtual_pixel;
  logic last_column;
  logic last_line;
  logic checked;
  logic pixel_error;

  assign sof_seen       = s1_valid & s1_sof;
  assign frame_start    = sof_seen & cfg_pend_valid;
  assign frame_active   = (state == OPEN) | (state == DRAIN);
  assign pixel_in_frame = s1_valid & ~s1_sof & (state == OPEN);
  assign virtual_pixel  = (state == DRAIN) & ~sof_seen;
  assign column_shift   = frame_start | pixel_in_frame | virtual_pixel;
  assign column         = frame_start ? 13'd0 : column_count;
  assign last_column    = ~frame_start & (column_plus == cfg_act_width);
  assign last_line      = line_plus == {1'b0, cfg_act_height};
  assign line_end       = column_shift & last_column;

  // FRAMING CHECKS
  // A sof pixel is checked only as column 0 of its own frame.
  assign checked         = frame_start | pixel_in_frame;
  assign err_short_line  = checked & s1_eol & ~last_column;
  assign err_long_line   = checked & ~s1_eol & last_column;
  assign err_early_sof   = frame_start & frame_active;
  assign err_stray_pixel = s1_valid & ~s1_sof & ((state == IDLE) | (state == DRAIN));
  assign pixel_error     = err_short_line | err_long_line;

  // FRAME STATE
  // An abandoned frame and a frame without configuration both ignore their
  // pixels until the next sof.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (frame_start & ~pixel_error) begin
      state <= OPEN;
    end else if (sof_seen | pixel_error) begin
      state <= DISCARD;
    end else if (line_end & (state == OPEN) & last_line) begin
      state <= DRAIN;
    end else if (line_end & (state == DRAIN) & (drain_line == 2'd2)) begin
      state <= IDLE;
    end
  end

  // COLUMN COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_count <= '0;
      column_plus  <= 13'd1;
    end else if (line_end) begin
      column_count <= '0;
      column_plus  <= 13'd1;
    end else if (frame_start) begin
      column_count <= 13'd1;
      column_plus  <= 13'd2;
    end else if (column_shift) begin
      column_count <= column_plus;
      column_plus  <= column_plus + 13'd1;
    end
  end

  // LINE COUNTER
  // Lines H to H + 2 are the drained lines.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_count <= '0;
      line_plus  <= 15'd1;
      drain_line <= '0;
    end else if (frame_start) begin
      line_count <= '0;
      line_plus  <= 15'd1;
      drain_line <= '0;
    end else if (line_end) begin
      line_count <= line_plus;
      line_plus  <= line_plus + 15'd1;
      if (state == DRAIN) begin
        drain_line <= drain_line + 2'd1;
      end
    end
  end

  // OUTPUT FORMATION
  // Pixel (i, j) in S1 forms output (i - 3, j - 3) from the window in the next
  // cycle. The last three outputs of a line follow in the three cycles after
  // the eol pixel's own output, whatever pixels arrive.
  logic       line_ready;
  logic       column_ready;
  logic       form_new;
  logic       form_tail;
  logic       tail_cancel;
  logic [1:0] tail_index;     // tail output 1 to 3 computed in this cycle, 0 for none
  logic [1:0] tail_shifts;    // window shifts since the eol pixel, before this cycle
  logic [1:0] tail_shifts_now;

  assign line_ready      = (line_count[14:2] != '0) | (line_count[1:0] == 2'd3);
  assign column_ready    = (column_count[12:2] != '0) | (column_count[1:0] == 2'd3);
  assign form_new        = (pixel_in_frame | virtual_pixel) & line_ready & column_ready & ~pixel_error;
  assign tail_cancel     = pixel_error | (sof_seen & frame_active);
  assign form_tail       = (tail_index != 2'd0) & ~tail_cancel;
  assign tail_shifts_now = tail_shifts + {1'b0, column_shift};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_index  <= '0;
      tail_shifts <= '0;
    end else if (form_new & line_end) begin
      tail_index  <= 2'd1;
      tail_shifts <= '0;
    end else if (tail_cancel) begin
      tail_index  <= '0;
    end else if (tail_index != 2'd0) begin
      tail_index  <= tail_index + 2'd1;
      tail_shifts <= tail_shifts_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_valid <= 1'b0;
    end else begin
      form_valid <= form_new | form_tail;
    end
  end

  // ROW SELECTS
  // Rows above the frame in lines 3 to 5 and rows below it in the drained
  // lines are replaced as a column enters the window. Every output takes its
  // taps from columns of its own line only, so the window can hold them
  // replaced.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_row_up   <= '0;
      shift_row_down <= '0;
    end else if (frame_start) begin
      shift_row_up   <= '0;
      shift_row_down <= '0;
    end else if (line_end) begin
      case (line_plus)
        15'd3:   shift_row_up <= 3'b111;
        15'd4:   shift_row_up <= 3'b011;
        15'd5:   shift_row_up <= 3'b001;
        default: shift_row_up <= 3'b000;
      endcase
      if (state == DRAIN) begin
        shift_row_down <= (drain_line == 2'd0) ? 3'b110 : 3'b111;
      end else if (last_line) begin
        shift_row_down <= 3'b100;
      end else begin
        shift_row_down <= 3'b000;
      end
    end
  end

  // COLUMN SELECTS
  // The first three outputs of a line replace the taps left of column 0. A
  // tail output k takes tap column x from window column x + k, or x + k - 4
  // beyond the line's end, moved left by the shifts since the eol pixel.
  logic [1:0]  start_limit;
  logic [48:0] column_select_next;

  always_comb begin
    start_limit = 2'd0;
    if (column_count == 13'd3) begin
      start_limit = 2'd3;
    end else if (column_count == 13'd4) begin
      start_limit = 2'd2;
    end else if (column_count == 13'd5) begin
      start_limit = 2'd1;
    end
  end

  always_comb begin
    int source;
    column_select_next = '0;
    for (int x = 0; x < 7; x++) begin
      if (form_tail) begin
        if (x + int'(tail_index) <= 6) begin
          source = x + int'(tail_index) - int'(tail_shifts_now);
        end else begin
          source = x + int'(tail_index) - int'(tail_shifts_now) - 4;
        end
      end else if (x < int'(start_limit)) begin
        source = x + 4;
      end else begin
        source = x;
      end
      for (int window_column = 0; window_column < 7; window_column++) begin
        column_select_next[7 * x + window_column] = (source == window_column);
      end
    end
  end

  // FORMATION REGISTERS
  // The line bank is loaded only by new outputs, so tail outputs keep the tile
  // row, gain and CNN enable of their own line even when a new frame has
  // started.
  logic line_bank_clk;
  logic column_bank_clk;

  rmsc_clock_gate u_line_bank_gate (
    .clk       (clk),
    .enable    (form_new | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (line_bank_clk)
  );

  rmsc_clock_gate u_column_bank_gate (
    .clk       (clk),
    .enable    (form_new | form_tail | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (column_bank_clk)
  );

  always_ff @(posedge line_bank_clk) begin
    if (!rst_n) begin
      form_tile_row   <= '0;
      form_gain       <= '0;
      form_cnn_enable <= 1'b0;
    end else begin
      form_tile_row   <= line_count[1:0] + 2'd1;
      form_gain       <= cfg_act_gain;
      form_cnn_enable <= cfg_act_cnn_enable;
    end
  end

  always_ff @(posedge column_bank_clk) begin
    if (!rst_n) begin
      form_column_select <= '0;
      form_tile_col      <= '0;
      form_sof           <= 1'b0;
      form_eol           <= 1'b0;
    end else if (form_tail) begin
      form_column_select <= column_select_next;
      form_tile_col      <= form_tile_col + 2'd1;
      form_sof           <= 1'b0;
      form_eol           <= tail_index == 2'd3;
    end else begin
      form_column_select <= column_select_next;
      form_tile_col      <= column_count[1:0] + 2'd1;
      form_sof           <= (line_count == 15'd3) & (column_count == 13'd3);
      form_eol           <= 1'b0;
    end
  end

endmodule
