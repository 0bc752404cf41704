// Quad-Bayer to Bayer remosaic engine for one vertical stripe.
module rmsc #(
  parameter int CNN_CHANNELS = 3,
  parameter int SCAN_CHAINS = 16
) (
  // PIXEL DOMAIN
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        pix_in_valid,
  input  logic [9:0]  pix_in_data,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  output logic        pix_out_valid,
  output logic [9:0]  pix_out_data,
  output logic        pix_out_sof,
  output logic        pix_out_eol,

  // RING DOMAIN
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [1:0]  ring_in_kind,
  input  logic [3:0]  ring_in_hop,
  input  logic [11:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [1:0]  ring_out_kind,
  output logic [3:0]  ring_out_hop,
  output logic [11:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  // TEST
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // RESETS
  logic pix_rst_sync_n;
  logic ring_rst_sync_n;

  rmsc_reset_sync u_pix_reset (
    .clk       (pix_clk),
    .rst_in_n  (pix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pix_rst_sync_n)
  );

  rmsc_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // CONFIGURATION AND RING
  logic        cfg_pend_valid;
  logic        frame_start;
  logic [12:0] cfg_act_width;
  logic [13:0] cfg_act_height;
  logic [1:0]  cfg_act_gain;
  logic        cfg_act_page;
  logic        cfg_act_pd_enable;
  logic        cfg_act_cnn_enable;
  logic        err_short_line;
  logic        err_long_line;
  logic        err_early_sof;
  logic        err_stray_pixel;

  logic         reg_write;
  logic         reg_read;
  logic [11:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         pix_ready_ring;
  logic         cfg_valid_ring;

  logic         wgt_ring_req;
  logic         wgt_ring_we;
  logic [5:0]   wgt_ring_addr;
  logic [511:0] wgt_ring_wdata;
  logic         wgt_ring_grant;
  logic [511:0] wgt_ring_rdata;
  logic         map_ring_req;
  logic         map_ring_we;
  logic [6:0]   map_ring_addr;
  logic [63:0]  map_ring_wdata;
  logic         map_ring_grant;
  logic [63:0]  map_ring_rdata;

  rmsc_ring_client u_ring_client (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .pix_clk         (pix_clk),
    .pix_rst_n       (pix_rst_sync_n),
    .scan_en         (scan_en),
    .ring_in_valid   (ring_in_valid),
    .ring_in_kind    (ring_in_kind),
    .ring_in_hop     (ring_in_hop),
    .ring_in_addr    (ring_in_addr),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_kind   (ring_out_kind),
    .ring_out_hop    (ring_out_hop),
    .ring_out_addr   (ring_out_addr),
    .ring_out_data   (ring_out_data),
    .reg_write       (reg_write),
    .reg_read        (reg_read),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .pix_ready_ring  (pix_ready_ring),
    .cfg_valid_ring  (cfg_valid_ring),
    .wgt_ring_req    (wgt_ring_req),
    .wgt_ring_we     (wgt_ring_we),
    .wgt_ring_addr   (wgt_ring_addr),
    .wgt_ring_wdata  (wgt_ring_wdata),
    .wgt_ring_grant  (wgt_ring_grant),
    .wgt_ring_rdata  (wgt_ring_rdata),
    .map_ring_req    (map_ring_req),
    .map_ring_we     (map_ring_we),
    .map_ring_addr   (map_ring_addr),
    .map_ring_wdata  (map_ring_wdata),
    .map_ring_grant  (map_ring_grant),
    .map_ring_rdata  (map_ring_rdata)
  );

  rmsc_config u_config (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_sync_n),
    .pix_clk            (pix_clk),
    .pix_rst_n          (pix_rst_sync_n),
    .scan_en            (scan_en),
    .reg_write          (reg_write),
    .reg_read           (reg_read),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .pix_ready_ring     (pix_ready_ring),
    .cfg_valid_ring     (cfg_valid_ring),
    .frame_start        (frame_start),
    .err_short_line     (err_short_line),
    .err_long_line      (err_long_line),
    .err_early_sof      (err_early_sof),
    .err_stray_pixel    (err_stray_pixel),
    .cfg_pend_valid     (cfg_pend_valid),
    .cfg_act_width      (cfg_act_width),
    .cfg_act_height     (cfg_act_height),
    .cfg_act_gain       (cfg_act_gain),
    .cfg_act_page       (cfg_act_page),
    .cfg_act_pd_enable  (cfg_act_pd_enable),
    .cfg_act_cnn_enable (cfg_act_cnn_enable)
  );

  // FRONT END
  logic         s3_valid;
  logic [1:0]   s3_tile_row;
  logic [1:0]   s3_tile_col;
  logic [1:0]   s3_gain;
  logic         s3_cnn_enable;
  logic         s4_valid;
  logic         s4_sof;
  logic         s4_eol;
  logic [15:0]  s4_tile_onehot;
  logic [95:0][1:0] s4_parity_copy;
  logic [489:0] s4_taps;
  logic [48:0]  s4_flags;

  logic        fe_frame_active;
  logic        fe_column_shift;
  logic [12:0] fe_column;
  logic        fe_line_end;
  logic [9:0]  fe_s1_data;
  logic [59:0] fe_stored_column;
  logic [6:0]  fe_column_flags;
  logic [2:0]  fe_shift_row_up;
  logic [2:0]  fe_shift_row_down;
  logic        fe_form_valid;
  logic [48:0] fe_form_column_select;
  logic [1:0]  fe_form_tile_row;
  logic [1:0]  fe_form_tile_col;
  logic        fe_form_sof;
  logic        fe_form_eol;
  logic [1:0]  fe_form_gain;
  logic        fe_form_cnn_enable;

  rmsc_frame_control u_frame_control (
    .clk                (pix_clk),
    .rst_n              (pix_rst_sync_n),
    .scan_en            (scan_en),
    .pix_in_valid       (pix_in_valid),
    .pix_in_data        (pix_in_data),
    .pix_in_sof         (pix_in_sof),
    .pix_in_eol         (pix_in_eol),
    .cfg_pend_valid     (cfg_pend_valid),
    .cfg_act_width      (cfg_act_width),
    .cfg_act_height     (cfg_act_height),
    .cfg_act_gain       (cfg_act_gain),
    .cfg_act_cnn_enable (cfg_act_cnn_enable),
    .frame_start        (frame_start),
    .err_short_line     (err_short_line),
    .err_long_line      (err_long_line),
    .err_early_sof      (err_early_sof),
    .err_stray_pixel    (err_stray_pixel),
    .frame_active       (fe_frame_active),
    .column_shift       (fe_column_shift),
    .column             (fe_column),
    .line_end           (fe_line_end),
    .s1_data            (fe_s1_data),
    .shift_row_up       (fe_shift_row_up),
    .shift_row_down     (fe_shift_row_down),
    .form_valid         (fe_form_valid),
    .form_column_select (fe_form_column_select),
    .form_tile_row      (fe_form_tile_row),
    .form_tile_col      (fe_form_tile_col),
    .form_sof           (fe_form_sof),
    .form_eol           (fe_form_eol),
    .form_gain          (fe_form_gain),
    .form_cnn_enable    (fe_form_cnn_enable)
  );

  rmsc_line_buffer u_line_buffer (
    .clk           (pix_clk),
    .rst_n         (pix_rst_sync_n),
    .scan_en       (scan_en),
    .frame_start   (frame_start),
    .frame_active  (fe_frame_active),
    .column_shift  (fe_column_shift),
    .column        (fe_column),
    .pixel         (fe_s1_data),
    .width         (cfg_act_width),
    .stored_column (fe_stored_column)
  );

  rmsc_pdaf_map u_pdaf_map (
    .clk            (pix_clk),
    .rst_n          (pix_rst_sync_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .frame_active   (fe_frame_active),
    .line_end       (fe_line_end),
    .column         (fe_column[5:0]),
    .page           (cfg_act_page),
    .pd_enable      (cfg_act_pd_enable),
    .map_ring_req   (map_ring_req),
    .map_ring_we    (map_ring_we),
    .map_ring_addr  (map_ring_addr),
    .map_ring_wdata (map_ring_wdata),
    .map_ring_grant (map_ring_grant),
    .map_ring_rdata (map_ring_rdata),
    .column_flags   (fe_column_flags)
  );

  rmsc_window u_window (
    .clk                (pix_clk),
    .rst_n              (pix_rst_sync_n),
    .scan_en            (scan_en),
    .column_shift       (fe_column_shift),
    .stored_column      (fe_stored_column),
    .pixel              (fe_s1_data),
    .column_flags       (fe_column_flags),
    .shift_row_up       (fe_shift_row_up),
    .shift_row_down     (fe_shift_row_down),
    .form_valid         (fe_form_valid),
    .form_column_select (fe_form_column_select),
    .form_tile_row      (fe_form_tile_row),
    .form_tile_col      (fe_form_tile_col),
    .form_sof           (fe_form_sof),
    .form_eol           (fe_form_eol),
    .form_gain          (fe_form_gain),
    .form_cnn_enable    (fe_form_cnn_enable),
    .s3_valid           (s3_valid),
    .s3_tile_row        (s3_tile_row),
    .s3_tile_col        (s3_tile_col),
    .s3_gain            (s3_gain),
    .s3_cnn_enable      (s3_cnn_enable),
    .s4_valid           (s4_valid),
    .s4_sof             (s4_sof),
    .s4_eol             (s4_eol),
    .s4_tile_onehot     (s4_tile_onehot),
    .s4_parity_copy     (s4_parity_copy),
    .s4_taps            (s4_taps),
    .s4_flags           (s4_flags)
  );

  // ESTIMATE AND CLASSIFIER
  logic [9:0] s9_median;

  logic        s5_valid;
  logic        s6_valid;
  logic        s7_valid;
  logic        s8_valid;
  logic [1:0]  s8_direction;
  logic [39:0] s8_estimates;

  rmsc_estimate u_estimate (
    .pix_clk        (pix_clk),
    .pix_rst_sync_n (pix_rst_sync_n),
    .scan_en        (scan_en),
    .s4_valid       (s4_valid),
    .s4_tile_onehot (s4_tile_onehot),
    .s4_taps        (s4_taps),
    .s5_valid       (s5_valid),
    .s6_valid       (s6_valid),
    .s7_valid       (s7_valid),
    .s8_valid       (s8_valid),
    .s8_estimates   (s8_estimates)
  );

  rmsc_gradient u_gradient (
    .pix_clk        (pix_clk),
    .pix_rst_sync_n (pix_rst_sync_n),
    .scan_en        (scan_en),
    .s4_valid       (s4_valid),
    .s5_valid       (s5_valid),
    .s6_valid       (s6_valid),
    .s7_valid       (s7_valid),
    .s4_parity      (s4_parity_copy),
    .s4_taps        (s4_taps),
    .s4_flags       (s4_flags),
    .s8_direction   (s8_direction)
  );

  rmsc_classifier u_classifier (
    .pix_clk        (pix_clk),
    .pix_rst_sync_n (pix_rst_sync_n),
    .scan_en        (scan_en),
    .s8_valid       (s8_valid),
    .s8_direction   (s8_direction),
    .s8_estimates   (s8_estimates),
    .s9_median      (s9_median)
  );

  // CNN RESIDUAL
  logic       s11_valid;
  logic       s11_sof;
  logic       s11_eol;
  logic [9:0] s11_pixel;

  rmsc_cnn #(
    .CNN_CHANNELS (CNN_CHANNELS)
  ) u_cnn (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_sync_n),
    .scan_en        (scan_en),
    .s3_valid       (s3_valid),
    .s3_tile_row    (s3_tile_row),
    .s3_tile_col    (s3_tile_col),
    .s3_gain        (s3_gain),
    .s3_cnn_enable  (s3_cnn_enable),
    .s4_valid       (s4_valid),
    .s4_sof         (s4_sof),
    .s4_eol         (s4_eol),
    .s4_taps        (s4_taps),
    .s9_median      (s9_median),
    .wgt_ring_req   (wgt_ring_req),
    .wgt_ring_we    (wgt_ring_we),
    .wgt_ring_addr  (wgt_ring_addr),
    .wgt_ring_wdata (wgt_ring_wdata),
    .wgt_ring_grant (wgt_ring_grant),
    .wgt_ring_rdata (wgt_ring_rdata),
    .s11_valid      (s11_valid),
    .s11_sof        (s11_sof),
    .s11_eol        (s11_eol),
    .s11_pixel      (s11_pixel)
  );

  // TRANSPORT AND OUTPUT REGISTERS
  logic       s12_valid;
  logic       s12_sof;
  logic       s12_eol;
  logic [9:0] s12_pixel;

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_sync_n) begin
      s12_valid     <= 1'b0;
      s12_sof       <= 1'b0;
      s12_eol       <= 1'b0;
      s12_pixel     <= '0;
      pix_out_valid <= 1'b0;
      pix_out_sof   <= 1'b0;
      pix_out_eol   <= 1'b0;
      pix_out_data  <= '0;
    end else begin
      s12_valid     <= s11_valid;
      s12_sof       <= s11_valid & s11_sof;
      s12_eol       <= s11_valid & s11_eol;
      s12_pixel     <= s11_pixel;
      pix_out_valid <= s12_valid;
      pix_out_sof   <= s12_sof;
      pix_out_eol   <= s12_eol;
      pix_out_data  <= s12_pixel;
    end
  end

endmodule
