// Register-ring client with the memory access channel to the pixel domain.
module rmsc_ring_client (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         scan_en,
  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_kind,
  input  logic [3:0]   ring_in_hop,
  input  logic [11:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [1:0]   ring_out_kind,
  output logic [3:0]   ring_out_hop,
  output logic [11:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  output logic         reg_write,
  output logic         reg_read,
  output logic [11:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [31:0]  reg_rdata,
  input  logic         pix_ready_ring,
  input  logic         cfg_valid_ring,
  output logic         wgt_ring_req,
  output logic         wgt_ring_we,
  output logic [5:0]   wgt_ring_addr,
  output logic [511:0] wgt_ring_wdata,
  input  logic         wgt_ring_grant,
  input  logic [511:0] wgt_ring_rdata,
  output logic         map_ring_req,
  output logic         map_ring_we,
  output logic [6:0]   map_ring_addr,
  output logic [63:0]  map_ring_wdata,
  input  logic         map_ring_grant,
  input  logic [63:0]  map_ring_rdata
);

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_OK    = 2'd2;
  localparam logic [1:0] KIND_RETRY = 2'd3;

  // SLOT INPUT REGISTER
  logic        slot_valid;
  logic [1:0]  slot_kind;
  logic [3:0]  slot_hop;
  logic [11:0] slot_addr;
  logic [31:0] slot_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      slot_valid <= 1'b0;
      slot_kind  <= '0;
      slot_hop   <= '0;
      slot_addr  <= '0;
      slot_data  <= '0;
    end else begin
      slot_valid <= ring_in_valid;
      slot_kind  <= ring_in_kind;
      slot_hop   <= ring_in_hop;
      slot_addr  <= ring_in_addr;
      slot_data  <= ring_in_data;
    end
  end

  // ADDRESS DECODE
  logic request;
  logic response;
  logic local_request;
  logic slot_write;
  logic register_access;
  logic weight_access;
  logic map_access;
  logic memory_access;
  logic last_lane;

  assign request         = slot_valid & ~slot_kind[1];
  assign response        = slot_valid & slot_kind[1];
  assign local_request   = request & (slot_hop == 4'd0);
  assign slot_write      = slot_kind[0];
  assign register_access = local_request & (slot_addr[11:10] == 2'b00);
  assign weight_access   = local_request & (slot_addr[11:10] == 2'b01);
  assign map_access      = local_request & (slot_addr[11:8] == 4'h8);
  assign memory_access   = weight_access | map_access;
  assign last_lane       = map_access ? slot_addr[0] : (slot_addr[3:0] == 4'hF);

  assign reg_write = register_access & slot_write;
  assign reg_read  = register_access & ~slot_write;
  assign reg_addr  = slot_addr;
  assign reg_wdata = slot_data;

  // MEMORY ACCESS CONTROL
  logic        mem_req;
  logic        mem_ack;
  logic        mem_ack_ring;
  logic        op_write;
  logic [11:0] op_addr;
  logic [31:0] pix_read_data;
  logic        write_pending;
  logic        read_pending;
  logic        memory_blocked;
  logic        memory_taken;
  logic        lane_write;
  logic        access_start;
  logic        read_taken;
  logic        response_ready;
  logic        response_sent;

  // Block on the synchronised acknowledge as well, because it can still be
  // high after a ring reset from an access that the pixel side finished late.
  assign memory_blocked = write_pending | read_pending | mem_ack_ring | ~pix_ready_ring | ~cfg_valid_ring;
  assign memory_taken   = memory_access & ~memory_blocked;
  assign lane_write     = memory_taken & slot_write;
  assign access_start   = memory_taken & (~slot_write | last_lane);
  assign read_taken     = memory_taken & ~slot_write;
  assign response_ready = read_pending & ~mem_req;
  assign response_sent  = response_ready & ~slot_valid;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      mem_req       <= 1'b0;
      write_pending <= 1'b0;
      read_pending  <= 1'b0;
    end else begin
      if (access_start) begin
        mem_req <= 1'b1;
      end else if (mem_ack_ring) begin
        mem_req <= 1'b0;
      end

      if (access_start & slot_write) begin
        write_pending <= 1'b1;
      end else if (~mem_req & ~mem_ack_ring) begin
        write_pending <= 1'b0;
      end

      if (read_taken) begin
        read_pending <= 1'b1;
      end else if (response_sent) begin
        read_pending <= 1'b0;
      end
    end
  end

  rmsc_sync u_ack_sync (
    .clk      (ring_clk),
    .async_in (mem_ack),
    .sync_out (mem_ack_ring)
  );

  // HELD ACCESS AND STAGING
  // Leave the reset out of these gates and registers, because the pixel side
  // can still be in its grant cycle when a ring reset starts.
  logic op_clk;

  rmsc_clock_gate u_op_gate (
    .clk       (ring_clk),
    .enable    (access_start),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_ff @(posedge op_clk) begin
    op_write <= slot_write;
    op_addr  <= slot_addr;
  end

  logic [15:0] weight_lane_write;
  logic [1:0]  map_lane_write;

  assign weight_lane_write = (lane_write & weight_access) ? (16'd1 << slot_addr[3:0]) : 16'd0;
  assign map_lane_write    = (lane_write & map_access) ? (2'd1 << slot_addr[0]) : 2'd0;

  for (genvar lane = 0; lane < 16; lane++) begin : g_weight_lane
    logic        lane_clk;
    logic [31:0] lane_data;

    rmsc_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (weight_lane_write[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= slot_data;
    end

    assign wgt_ring_wdata[32*lane +: 32] = lane_data;
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_map_lane
    logic        lane_clk;
    logic [31:0] lane_data;

    rmsc_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (map_lane_write[lane]),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_data <= slot_data;
    end

    assign map_ring_wdata[32*lane +: 32] = lane_data;
  end

  assign wgt_ring_we   = op_write;
  assign wgt_ring_addr = op_addr[9:4];
  assign map_ring_we   = op_write;
  assign map_ring_addr = op_addr[7:1];

  // READ DATA FROM THE PIXEL SIDE
  logic        read_data_clk;
  logic [31:0] read_data;

  rmsc_clock_gate u_read_data_gate (
    .clk       (ring_clk),
    .enable    ((mem_req & mem_ack_ring) | ~ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!ring_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= pix_read_data;
    end
  end

  // OUTGOING SLOT
  logic        next_valid;
  logic [1:0]  next_kind;
  logic [3:0]  next_hop;
  logic [11:0] next_addr;
  logic [31:0] next_data;
  logic [31:0] memory_status;

  assign memory_status = {30'd0, read_pending, write_pending};

  always_comb begin
    next_valid = 1'b0;
    next_kind  = KIND_READ;
    next_hop   = 4'd0;
    next_addr  = '0;
    next_data  = '0;

    if (!slot_valid) begin
      if (response_ready) begin
        next_valid = 1'b1;
        next_kind  = KIND_OK;
        next_addr  = op_addr;
        next_data  = read_data;
      end
    end else if (response) begin
      next_valid = 1'b1;
      next_kind  = slot_kind;
      next_hop   = (slot_hop == 4'd15) ? 4'd15 : slot_hop + 4'd1;
      next_addr  = slot_addr;
      next_data  = slot_data;
    end else if (!local_request) begin
      next_valid = 1'b1;
      next_kind  = slot_kind;
      next_hop   = slot_hop - 4'd1;
      next_addr  = slot_addr;
      next_data  = slot_data;
    end else if (!read_taken) begin
      next_valid = 1'b1;
      next_kind  = (memory_access & memory_blocked) ? KIND_RETRY : KIND_OK;
      next_addr  = slot_addr;
      if (reg_read) begin
        next_data = (slot_addr[9:0] == 10'h007) ? memory_status : reg_rdata;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_kind  <= '0;
      ring_out_hop   <= '0;
      ring_out_addr  <= '0;
      ring_out_data  <= '0;
    end else begin
      ring_out_valid <= next_valid;
      ring_out_kind  <= next_kind;
      ring_out_hop   <= next_hop;
      ring_out_addr  <= next_addr;
      ring_out_data  <= next_data;
    end
  end

  // PIXEL SIDE OF THE MEMORY CHANNEL
  // The side acts only while its synchronised request is high. A pixel reset
  // clears the acknowledge, and the access is then made again because the
  // request is still high.
  logic mem_req_pix;
  logic read_capture;

  rmsc_sync u_req_sync (
    .clk      (pix_clk),
    .async_in (mem_req),
    .sync_out (mem_req_pix)
  );

  always_ff @(posedge pix_clk) begin
    if (!pix_rst_n) begin
      wgt_ring_req <= 1'b0;
      map_ring_req <= 1'b0;
      read_capture <= 1'b0;
      mem_ack      <= 1'b0;
    end else if (!mem_req_pix) begin
      wgt_ring_req <= 1'b0;
      map_ring_req <= 1'b0;
      read_capture <= 1'b0;
      mem_ack      <= 1'b0;
    end else if (wgt_ring_grant | map_ring_grant) begin
      wgt_ring_req <= 1'b0;
      map_ring_req <= 1'b0;
      read_capture <= ~op_write;
      mem_ack      <= op_write;
    end else if (read_capture) begin
      read_capture <= 1'b0;
      mem_ack      <= 1'b1;
    end else if (!mem_ack && !wgt_ring_req && !map_ring_req) begin
      wgt_ring_req <= ~op_addr[11];
      map_ring_req <= op_addr[11];
    end
  end

  // Read data register
  // Leave the reset out of this gate and register, because a pixel reset must
  // not change data that the ring side may still be taking.
  logic        pix_read_clk;
  logic [31:0] weight_lane;
  logic [31:0] map_lane;

  assign weight_lane = wgt_ring_rdata[32*op_addr[3:0] +: 32];
  assign map_lane    = op_addr[0] ? map_ring_rdata[63:32] : map_ring_rdata[31:0];

  rmsc_clock_gate u_pix_read_gate (
    .clk       (pix_clk),
    .enable    (read_capture),
    .scan_en   (scan_en),
    .gated_clk (pix_read_clk)
  );

  always_ff @(posedge pix_read_clk) begin
    pix_read_data <= op_addr[11] ? map_lane : weight_lane;
  end

endmodule
