module zrb_counter_ram (
  input  logic        clk_rb,
  input  logic        read,
  input  logic [6:0]  read_row,
  output logic [63:0] read_data,
  input  logic        write,
  input  logic [6:0]  write_row,
  input  logic [63:0] write_data
);

  // rows are always written whole
  fakeregfile_128x64 u_macro (
    .rclk      (clk_rb),
    .ren_in    (read),
    .raddr_in  (read_row),
    .rdata_out (read_data),
    .wclk      (clk_rb),
    .wen_in    (write),
    .waddr_in  (write_row),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
