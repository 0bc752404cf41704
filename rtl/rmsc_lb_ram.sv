// Line-buffer bank: two columns of the six stored lines in each word.
module rmsc_lb_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [119:0] wdata,
  output logic [119:0] rdata
);

  logic [127:0] macro_rdata;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({8'h00, wdata}),
    .rd_out  (macro_rdata)
  );

  assign rdata = macro_rdata[119:0];

endmodule
