// CNN weight memory: 64 words of 512 bits in two macros side by side.
module rmsc_weight_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [511:0] wdata,
  output logic [511:0] rdata
);

  fakeram7_64x256 u_low (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[255:0]),
    .rd_out  (rdata[255:0])
  );

  fakeram7_64x256 u_high (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata[511:256]),
    .rd_out  (rdata[511:256])
  );

endmodule
