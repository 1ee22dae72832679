module scan_harness #(
  parameter int CHAINS = 24
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic              test_mode,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // functional inputs stay open, so zero in a two-state simulation; shift does not read them
  zrb_slice dut (
    .clk_rb    (clk),
    .rst_rb_n  (1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
