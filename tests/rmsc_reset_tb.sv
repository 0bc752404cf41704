`timescale 1ns / 1ps

module rmsc_reset_tb;

  localparam int WIDTH  = 64;
  localparam int HEIGHT = 16;
  localparam int PIXELS = WIDTH * HEIGHT;

  localparam logic [1:0] KIND_READ  = 2'd0;
  localparam logic [1:0] KIND_WRITE = 2'd1;
  localparam logic [1:0] KIND_OK    = 2'd2;

  // CLOCKS
  logic pix_clk = 1'b0;
  logic ring_clk = 1'b0;
  int   pix_edges = 0;
  int   ring_edges = 0;

  always #0.5 pix_clk = ~pix_clk;

  initial begin
    #0.25;
    forever #2.0 ring_clk = ~ring_clk;
  end

  always @(posedge pix_clk) pix_edges <= pix_edges + 1;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  // DUT
  logic        pix_rst_n;
  logic        pix_in_valid = 1'b0;
  logic [9:0]  pix_in_data = '0;
  logic        pix_in_sof = 1'b0;
  logic        pix_in_eol = 1'b0;
  logic        pix_out_valid;
  logic [9:0]  pix_out_data;
  logic        pix_out_sof;
  logic        pix_out_eol;
  logic        ring_rst_n;
  logic        ring_in_valid = 1'b0;
  logic [1:0]  ring_in_kind = '0;
  logic [3:0]  ring_in_hop = '0;
  logic [11:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [1:0]  ring_out_kind;
  logic [3:0]  ring_out_hop;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic [15:0] scan_out;

  rmsc dut (
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_data    (pix_in_data),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_out_valid  (pix_out_valid),
    .pix_out_data   (pix_out_data),
    .pix_out_sof    (pix_out_sof),
    .pix_out_eol    (pix_out_eol),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_kind   (ring_in_kind),
    .ring_in_hop    (ring_in_hop),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_kind  (ring_out_kind),
    .ring_out_hop   (ring_out_hop),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'h0000),
    .scan_out       (scan_out)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.2f ns: %s", $realtime, text);
  endtask

  initial begin
    #200000;
    fail("watchdog");
    $display("RESET BENCH FAIL: watchdog");
    $finish;
  end

  // OUTPUT CHECKS
  // Edges are counted from the last fall of each reset port. From the third
  // edge on, the control outputs launched on every edge must be known, and the
  // valid output is 0 up to the fourth edge after the rise.
  int pix_fall_edge = 0;
  int pix_window_end = 1 << 30;
  int ring_fall_edge = 0;
  int ring_window_end = 1 << 30;
  int pix_checked = 0;
  int ring_checked = 0;

  always @(negedge pix_clk) begin
    if (pix_edges >= pix_fall_edge + 3) begin
      pix_checked++;
      if ((^{pix_out_valid, pix_out_sof, pix_out_eol}) === 1'bx)
        fail($sformatf("pixel edge %0d: valid %b sof %b eol %b", pix_edges, pix_out_valid, pix_out_sof, pix_out_eol));
      else if (pix_edges <= pix_window_end && pix_out_valid !== 1'b0)
        fail($sformatf("pixel edge %0d: valid output inside the reset window", pix_edges));
      else if (pix_out_valid && (^pix_out_data) === 1'bx)
        fail($sformatf("pixel edge %0d: valid output with data %b", pix_edges, pix_out_data));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= ring_fall_edge + 3) begin
      ring_checked++;
      if ((^{ring_out_valid, ring_out_kind, ring_out_hop}) === 1'bx)
        fail($sformatf("ring edge %0d: valid %b kind %b hop %b", ring_edges, ring_out_valid, ring_out_kind, ring_out_hop));
      else if (ring_edges <= ring_window_end && ring_out_valid !== 1'b0)
        fail($sformatf("ring edge %0d: valid output inside the reset window", ring_edges));
    end
  end

  // EXPECTED FRAME
  logic [9:0] input_pixels  [0:4*PIXELS-1];  // frame 0 of the case is used
  logic [9:0] expect_pixels [0:4*PIXELS-1];
  int received = 0;

  always @(negedge pix_clk) begin
    if (pix_out_valid === 1'b1 && pix_edges > pix_window_end) begin
      if (received >= PIXELS) begin
        fail($sformatf("output pixel %03h after the frame", pix_out_data));
      end else if (pix_out_data !== expect_pixels[received] || pix_out_sof !== (received == 0)
                   || pix_out_eol !== (received % WIDTH == WIDTH - 1)) begin
        fail($sformatf("row %0d column %0d: expected %03h, got %03h sof %b eol %b", received / WIDTH,
                       received % WIDTH, expect_pixels[received], pix_out_data, pix_out_sof, pix_out_eol));
      end
      received++;
    end
  end

  // RING ACCESS
  // The slot is driven on the falling edge, sampled on the next rising edge
  // and leaves on the one after.
  task automatic ring_access(input logic [1:0] kind, input logic [11:0] addr, input logic [31:0] data,
                             output logic [31:0] result);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_kind = kind;
    ring_in_hop = 4'd0;
    ring_in_addr = addr;
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
    if (ring_out_valid !== 1'b1 || ring_out_kind !== KIND_OK || ring_out_addr !== addr)
      fail($sformatf("access to %03h answered valid %b kind %0d addr %03h", addr, ring_out_valid, ring_out_kind,
                     ring_out_addr));
    result = ring_out_data;
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] want);
    logic [31:0] value;
    ring_access(KIND_READ, addr, '0, value);
    if ((value & mask) !== want)
      fail($sformatf("register %03h reads %08h, expected %08h under mask %08h", addr, value, want, mask));
  endtask

  task automatic expect_defaults();
    expect_register(12'h000, 32'hFFFF_FFFF, 32'h524D_5343);
    expect_register(12'h001, 32'h0000_1FFF, 32'd64);
    expect_register(12'h002, 32'h0000_3FFF, 32'd16);
    expect_register(12'h003, 32'h0000_0013, 32'd0);
    expect_register(12'h004, 32'h0000_0003, 32'd0);
    expect_register(12'h006, 32'h0000_000F, 32'd0);
    expect_register(12'h007, 32'h0000_0003, 32'd0);
  endtask

  // SEQUENCE
  logic [31:0] value;
  string cases = "tests/cases/defaults";
  string state_file;

  initial begin
    void'($value$plusargs("cases=%s", cases));
    $readmemh({cases, "/input.hex"}, input_pixels);
    $readmemh({cases, "/expect.hex"}, expect_pixels);

    // power-up with both resets low
    pix_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (40) @(negedge pix_clk);

    // Every register has taken its reset by now. The state is written for
    // the script, which looks for unknown registers and nets.
    if ($value$plusargs("state=%s", state_file)) begin
      $dumpfile(state_file);
      $dumpvars(0, dut);
      #0.01;
      $dumpoff;
    end
    ring_rst_n = 1'b1;
    ring_window_end = ring_edges + 4;
    pix_rst_n = 1'b1;
    pix_window_end = pix_edges + 4;

    // automatic transfer of the defaults
    repeat (6) @(negedge ring_clk);
    expect_defaults();
    do
      ring_access(KIND_READ, 12'h005, '0, value);
    while (value[0] === 1'b1);
    repeat (100) @(negedge pix_clk);

    // one frame at the defaults
    for (int i = 0; i < PIXELS; i++) begin
      @(negedge pix_clk);
      pix_in_valid = 1'b1;
      pix_in_data = input_pixels[i];
      pix_in_sof = (i == 0);
      pix_in_eol = (i % WIDTH == WIDTH - 1);
    end
    @(negedge pix_clk);
    pix_in_valid = 1'b0;
    repeat (3 * WIDTH + 40) @(negedge pix_clk);
    if (received != PIXELS)
      fail($sformatf("%0d of %0d output pixels", received, PIXELS));

    // ring reset alone after writes to the configuration registers
    ring_access(KIND_WRITE, 12'h001, 32'd128, value);
    ring_access(KIND_WRITE, 12'h002, 32'd32, value);
    ring_access(KIND_WRITE, 12'h003, 32'h13, value);
    ring_access(KIND_WRITE, 12'h004, 32'h3, value);
    expect_register(12'h003, 32'h0000_0013, 32'h13);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_fall_edge = ring_edges;
    ring_window_end = 1 << 30;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_window_end = ring_edges + 4;
    repeat (4) @(negedge ring_clk);
    expect_defaults();
    expect_register(12'h005, 32'h0000_0001, 32'd0);
    repeat (8) @(negedge ring_clk);

    $display("pixel edges checked %0d, ring edges checked %0d, output pixels %0d", pix_checked, ring_checked, received);
    if (errors == 0)
      $display("RESET BENCH PASS");
    else
      $display("RESET BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
