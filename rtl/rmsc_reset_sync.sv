// Reset synchroniser: asynchronous assertion, release and assertion both seen on one clean edge.
module rmsc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  // ASYNCHRONOUS PAIR
  // The cells have only QN, so each is set while the port is low and QN is
  // the active-low reset.
  logic meta_n;
  logic pair_n;

  DFFASRHQNx1_ASAP7_75t_L u_meta (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (meta_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_pair (
    .CLK    (clk),
    .D      (~meta_n),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (pair_n)
  );

  // CLEAN EDGE STAGES
  // The pair's output falls between edges, so two plain flops retime it and
  // every synchronous reset and gate enable then changes on the same edge.
  logic retime_n;
  logic stable_n;

  always_ff @(posedge clk) begin
    retime_n <= pair_n;
    stable_n <= retime_n;
  end

  assign rst_out_n = test_mode ? rst_in_n : stable_n;

endmodule
