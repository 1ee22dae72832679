module zrb_line_number (
  input  logic        clk_rb,
  input  logic        rst_rb_n,
  input  logic [2:0]  slice_id,
  input  logic [31:0] surface_base,
  input  logic [15:0] surface_pitch,

  input  logic        start,
  input  logic [18:0] tile,
  output logic        done,
  output logic [31:0] number
);

  // SURFACE_BASE + ty * SURFACE_PITCH + tx over two stages
  logic [10:0] tile_x;
  logic [10:0] tile_y;
  logic        product_valid;
  logic [21:0] product_low;
  logic [20:0] product_high;
  logic [10:0] product_x;

  assign tile_x = {tile[8:0], slice_id[1:0]};
  assign tile_y = {tile[18:9], slice_id[2]};

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      product_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      product_valid <= start;
      done <= product_valid;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (start) begin
      product_low <= tile_y[5:0] * surface_pitch;
      product_high <= tile_y[10:6] * surface_pitch;
      product_x <= tile_x;
    end
    if (product_valid) begin
      number <= surface_base + {5'd0, product_high, 6'd0} + {10'd0, product_low} + {21'd0, product_x};
    end
  end

endmodule
