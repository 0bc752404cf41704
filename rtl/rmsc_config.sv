// Configuration registers, their transfer to the pixel domain and the framing status.
module rmsc_config (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        pix_clk,
  input  logic        pix_rst_n,
  input  logic        scan_en,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        pix_ready_ring,
  output logic        cfg_valid_ring,
  input  logic        frame_start,
  input  logic        err_short_line,
  input  logic        err_long_line,
  input  logic        err_early_sof,
  input  logic        err_stray_pixel,
  output logic        cfg_pend_valid,
  output logic [12:0] cfg_act_width,
  output logic [13:0] cfg_act_height,
  output logic [1:0]  cfg_act_gain,
  output logic        cfg_act_page,
  output logic        cfg_act_pd_enable,
  output logic        cfg_act_cnn_enable
);

  // Configuration word, from bit 0: width 13, height 14, gain 2, page, pd_enable, cnn_enable
  localparam logic [31:0] DEFAULT_CONFIG = {1'b0, 1'b0, 1'b0, 2'd0, 14'd16, 13'd64};
  localparam logic [31:0] DEVICE_ID      = 32'h524D_5343;

  // REGISTER WRITES
  logic write_width;
  logic write_height;
  logic write_select;
  logic write_enable;
  logic write_commit;
  logic write_status;

  assign write_width  = reg_write & (reg_addr == 12'h001);
  assign write_height = reg_write & (reg_addr == 12'h002);
  assign write_select = reg_write & (reg_addr == 12'h003);
  assign write_enable = reg_write & (reg_addr == 12'h004);
  assign write_commit = reg_write & (reg_addr == 12'h005);
  assign write_status = reg_write & (reg_addr == 12'h006);

  // RING REGISTERS
  logic        width_clk;
  logic        height_clk;
  logic        select_clk;
  logic        enable_clk;
  logic [12:0] width;
  logic [13:0] height;
  logic [1:0]  gain;
  logic        page;
  logic        pd_enable;
  logic        cnn_enable;

  rmsc_clock_gate u_width_gate (
    .clk       (ring_clk),
    .enable    (write_width | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (width_clk)
  );

  rmsc_clock_gate u_height_gate (
    .clk       (ring_clk),
    .enable    (write_height | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (height_clk)
  );

  rmsc_clock_gate u_select_gate (
    .clk       (ring_clk),
    .enable    (write_select | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  rmsc_clock_gate u_enable_gate (
    .clk       (ring_clk),
    .enable    (write_enable | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (enable_clk)
  );

  always_ff @(posedge width_clk) begin
    if (!ring_rst_n) begin
      width <= DEFAULT_CONFIG[12:0];
    end else begin
      width <= reg_wdata[12:0];
    end
  end

  always_ff @(posedge height_clk) begin
    if (!ring_rst_n) begin
      height <= DEFAULT_CONFIG[26:13];
    end else begin
      height <= reg_wdata[13:0];
    end
  end

  always_ff @(posedge select_clk) begin
    if (!ring_rst_n) begin
      gain <= DEFAULT_CONFIG[28:27];
      page <= DEFAULT_CONFIG[29];
    end else begin
      gain <= reg_wdata[1:0];
      page <= reg_wdata[4];
    end
  end

  always_ff @(posedge enable_clk) begin
    if (!ring_rst_n) begin
      pd_enable  <= DEFAULT_CONFIG[30];
      cnn_enable <= DEFAULT_CONFIG[31];
    end else begin
      pd_enable  <= reg_wdata[0];
      cnn_enable <= reg_wdata[1];
    end
  end

  // COMMITTED COPY
  logic        committed_clk;
  logic [31:0] committed;

  rmsc_clock_gate u_committed_gate (
    .clk       (ring_clk),
    .enable    (write_commit | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (committed_clk)
  );

  always_ff @(posedge committed_clk) begin
    if (!ring_rst_n) begin
      committed <= DEFAULT_CONFIG;
    end else begin
      committed <= {cnn_enable, pd_enable, page, gain, height, width};
    end
  end

  // TRANSFER CONTROL
  logic       cfg_req;
  logic       cfg_ack;
  logic       cfg_ack_ring;
  logic       commit_waiting;
  logic [3:0] clear_waiting;
  logic       transfer_idle;
  logic       transfer_start;
  logic [3:0] status_ring;

  assign transfer_idle  = ~cfg_req & ~cfg_ack_ring;
  assign transfer_start = transfer_idle & (commit_waiting | (clear_waiting != 4'd0) | (pix_ready_ring & ~cfg_valid_ring));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cfg_req        <= 1'b0;
      commit_waiting <= 1'b0;
      clear_waiting  <= '0;
    end else begin
      if (transfer_start) begin
        cfg_req <= 1'b1;
      end else if (cfg_ack_ring) begin
        cfg_req <= 1'b0;
      end

      commit_waiting <= (commit_waiting & ~transfer_start) | write_commit;
      clear_waiting  <= (clear_waiting & ~{4{transfer_start}}) | (write_status ? reg_wdata[3:0] : 4'd0);
    end
  end

  // Transfer hold register
  // Send a held copy of the committed copy, with no reset on it or its gate,
  // because a ring reset returns the committed copy to its defaults while the
  // pixel side may still be taking the transfer.
  logic        hold_clk;
  logic [31:0] hold_config;
  logic [3:0]  hold_clear;

  rmsc_clock_gate u_hold_gate (
    .clk       (ring_clk),
    .enable    (transfer_start),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_config <= committed;
    hold_clear  <= clear_waiting;
  end

  // REGISTER READS
  logic [31:0] read_data;

  always_comb begin
    case (reg_addr)
      12'h000: read_data = DEVICE_ID;
      12'h001: read_data = {19'd0, width};
      12'h002: read_data = {18'd0, height};
      12'h003: read_data = {27'd0, page, 2'd0, gain};
      12'h004: read_data = {30'd0, cnn_enable, pd_enable};
      12'h005: read_data = {31'd0, commit_waiting | ~transfer_idle};
      12'h006: read_data = {28'd0, status_ring};
      default: read_data = '0;
    endcase
  end

  assign reg_rdata = reg_read ? read_data : 32'd0;

  // PIXEL SIDE
  logic       cfg_req_pix;
  logic       capture;
  logic       pix_ready;
  logic [3:0] sticky_errors;

  rmsc_sync u_req_sync (
    .clk      (pix_clk),
    .async_in (cfg_req),
    .sync_out (cfg_req_pix)
  );

  assign capture = cfg_req_pix & ~cfg_ack;

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      pix_ready      <= 1'b0;
      cfg_ack        <= 1'b0;
      cfg_pend_valid <= 1'b0;
      sticky_errors  <= '0;
    end else begin
      pix_ready <= 1'b1;
      cfg_ack   <= cfg_req_pix;
      if (capture) begin
        cfg_pend_valid <= 1'b1;
      end

      // A new error wins over a clear in the same cycle
      sticky_errors <= (sticky_errors & ~(capture ? hold_clear : 4'd0))
                     | {err_stray_pixel, err_early_sof, err_long_line, err_short_line};
    end
  end

  // Pending and active copies
  logic        pending_clk;
  logic        active_clk;
  logic [31:0] pending;
  logic [31:0] active;

  rmsc_clock_gate u_pending_gate (
    .clk       (pix_clk),
    .enable    (capture | ~pix_rst_n),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  rmsc_clock_gate u_active_gate (
    .clk       (pix_clk),
    .enable    (frame_start | ~pix_rst_n),
    .scan_en   (scan_en),
    .gated_clk (active_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!pix_rst_n) begin
      pending <= DEFAULT_CONFIG;
    end else begin
      pending <= hold_config;
    end
  end

  always_ff @(posedge active_clk) begin
    if (!pix_rst_n) begin
      active <= DEFAULT_CONFIG;
    end else begin
      active <= pending;
    end
  end

  assign cfg_act_width      = active[12:0];
  assign cfg_act_height     = active[26:13];
  assign cfg_act_gain       = active[28:27];
  assign cfg_act_page       = active[29];
  assign cfg_act_pd_enable  = active[30];
  assign cfg_act_cnn_enable = active[31];

  // RETURN CROSSING
  rmsc_sync #(
    .WIDTH (7)
  ) u_return_sync (
    .clk      (ring_clk),
    .async_in ({sticky_errors, cfg_pend_valid, pix_ready, cfg_ack}),
    .sync_out ({status_ring, cfg_valid_ring, pix_ready_ring, cfg_ack_ring})
  );

endmodule
