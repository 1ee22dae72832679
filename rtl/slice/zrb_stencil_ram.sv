module zrb_stencil_ram (
  input  logic        clk_rb,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  fakeram7_256x32 u_macro (
    .clk     (clk_rb),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (row),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
