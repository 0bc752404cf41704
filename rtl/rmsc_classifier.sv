// Weighted median of the four estimates, the one along the edge counted twice.
module rmsc_classifier (
  input  logic        pix_clk,
  input  logic        pix_rst_sync_n,
  input  logic        scan_en,
  input  logic        s8_valid,
  input  logic [1:0]  s8_direction,
  input  logic [39:0] s8_estimates,
  output logic [9:0]  s9_median
);

  // RANKS
  // Estimate i sorts ahead of estimate j when it is smaller, or equal with the
  // lower index. The median is the second of the four when the doubled
  // estimate ranks first or second, and the third otherwise.
  logic [9:0] estimate [4];
  logic       ahead [4][4];
  logic [1:0] rank [4];
  logic [9:0] second;
  logic [9:0] third;
  logic       doubled_low;
  logic [9:0] median;

  for (genvar i = 0; i < 4; i++) begin : unpack
    assign estimate[i] = s8_estimates[10 * i +: 10];
  end

  for (genvar i = 0; i < 4; i++) begin : compare
    for (genvar j = 0; j < 4; j++) begin : against
      if (i < j) begin : pair
        logic in_order;
        assign in_order = estimate[i] <= estimate[j];
        assign ahead[i][j] = in_order;
        assign ahead[j][i] = ~in_order;
      end else if (i == j) begin : self
        assign ahead[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = '0;
      for (int j = 0; j < 4; j++)
        rank[i] = rank[i] + 2'(ahead[j][i]);
    end
  end

  always_comb begin
    second = '0;
    third = '0;
    for (int i = 0; i < 4; i++) begin
      second = second | ({10{rank[i] == 2'd1}} & estimate[i]);
      third = third | ({10{rank[i] == 2'd2}} & estimate[i]);
    end
  end

  assign doubled_low = ~rank[s8_direction][1];
  assign median = doubled_low ? second : third;

  // S9 REGISTER
  logic s9_clk;

  rmsc_clock_gate u_s9_gate (
    .clk       (pix_clk),
    .enable    (s8_valid | ~pix_rst_sync_n),
    .scan_en   (scan_en),
    .gated_clk (s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    if (!pix_rst_sync_n)
      s9_median <= '0;
    else
      s9_median <= median;
  end

endmodule
