// Phase-detect map memory, its flag rows for the window and the ring access to it.
module rmsc_pdaf_map (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_start,
  input  logic        frame_active,
  input  logic        line_end,
  input  logic [5:0]  column,
  input  logic        page,
  input  logic        pd_enable,
  input  logic        map_ring_req,
  input  logic        map_ring_we,
  input  logic [6:0]  map_ring_addr,
  input  logic [63:0] map_ring_wdata,
  output logic        map_ring_grant,
  output logic [63:0] map_ring_rdata,
  output logic [6:0]  column_flags     // flags of the column entering the window
);

  // ROW READS
  // A frame reads the rows of lines 0 and 1 after its sof, then the row of
  // line i + 1 after each line end. Row 0 goes straight to the newest flag
  // row, the others wait in the next-row register.
  logic       read_pending;
  logic       read_first;
  logic [5:0] read_row;
  logic       pixel_read;

  assign pixel_read = read_pending & pd_enable & frame_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_first   <= 1'b0;
      read_row     <= '0;
    end else if (frame_start) begin
      read_pending <= 1'b1;
      read_first   <= 1'b1;
      read_row     <= '0;
    end else begin
      if (line_end) begin
        read_pending <= 1'b1;
      end else if (pixel_read) begin
        read_pending <= read_first;
      end
      if (pixel_read) begin
        read_first <= 1'b0;
        read_row   <= read_row + 6'd1;
      end
    end
  end

  // RING ACCESS
  // The ring takes a cycle with no pixel read, never two cycles in a row.
  logic        grant_last;
  logic        macro_ce;
  logic [6:0]  macro_addr;
  logic [63:0] macro_rdata;

  assign map_ring_grant = rst_n & map_ring_req & ~grant_last & ~pixel_read;
  assign macro_ce       = pixel_read | map_ring_grant;
  assign macro_addr     = map_ring_grant ? map_ring_addr : {page, read_row};
  assign map_ring_rdata = macro_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_last <= 1'b0;
    end else begin
      grant_last <= map_ring_grant;
    end
  end

  rmsc_pdaf_ram u_ram (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (map_ring_grant & map_ring_we),
    .addr  (macro_addr),
    .wdata (map_ring_wdata),
    .rdata (macro_rdata)
  );

  // FLAG ROWS
  // Row y holds the map row of window row y. At a line end the rows move up
  // by one and the next-row register becomes row 6.
  logic             land_valid;
  logic             land_first;
  logic [5:0][63:0] older_rows;
  logic [63:0]      newest_row;
  logic [6:0][63:0] flag_row;
  logic [63:0]      next_row;
  logic             rows_clk;
  logic             newest_row_clk;
  logic             next_row_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land_valid <= 1'b0;
      land_first <= 1'b0;
    end else begin
      land_valid <= pixel_read;
      land_first <= pixel_read & read_first;
    end
  end

  rmsc_clock_gate u_rows_gate (
    .clk       (clk),
    .enable    (line_end | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (rows_clk)
  );

  rmsc_clock_gate u_newest_row_gate (
    .clk       (clk),
    .enable    (line_end | land_first | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (newest_row_clk)
  );

  rmsc_clock_gate u_next_row_gate (
    .clk       (clk),
    .enable    ((land_valid & ~land_first) | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (next_row_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (!rst_n) begin
      older_rows <= '0;
    end else begin
      older_rows <= flag_row[6:1];
    end
  end

  always_ff @(posedge newest_row_clk) begin
    if (!rst_n) begin
      newest_row <= '0;
    end else begin
      newest_row <= line_end ? next_row : macro_rdata;
    end
  end

  assign flag_row = {newest_row, older_rows};

  always_ff @(posedge next_row_clk) begin
    if (!rst_n) begin
      next_row <= '0;
    end else begin
      next_row <= macro_rdata;
    end
  end

  // COLUMN FLAGS
  for (genvar y = 0; y < 7; y++) begin : g_flag
    assign column_flags[y] = pd_enable & flag_row[y][column];
  end

endmodule
