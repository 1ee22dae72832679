module scan_harness #(
  parameter int CHAINS = 208
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // both clocks shift together, each chain holds one clock's flops
  zrb_top dut (
    .clk_rb    (clk),
    .clk_fab   (clk),
    .rst_rb_n  (1'b1),
    .rst_fab_n (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
