module zrb_quad_test
  import zrb_pkg::*;
(
  input  logic [173:0] payload,
  input  logic [127:0] stored_depth,
  input  logic [31:0]  stored_stencil,
  output logic [127:0] result_depth,
  output logic [31:0]  result_stencil,
  output logic [15:0]  pass_mask,
  output logic         written
);

  localparam int COVER = QD_COVER - QD_DEPTH;
  localparam int SREF = QD_SREF - QD_DEPTH;
  localparam int DFUNC = QD_DFUNC - QD_DEPTH;
  localparam int DWRITE = QD_DWRITE - QD_DEPTH;
  localparam int DTEST = QD_DTEST - QD_DEPTH;
  localparam int SENABLE = QD_SENABLE - QD_DEPTH;
  localparam int SFUNC = QD_SFUNC - QD_DEPTH;
  localparam int SFAIL = QD_SFAIL - QD_DEPTH;
  localparam int ZFAIL = QD_ZFAIL - QD_DEPTH;
  localparam int ZPASS = QD_ZPASS - QD_DEPTH;
  localparam int SRMASK = QD_SRMASK - QD_DEPTH;
  localparam int SWMASK = QD_SWMASK - QD_DEPTH;

  logic [3:0] pixel_written;

  for (genvar i = 0; i < 4; i++) begin : g_pixel
    zrb_pixel_test u_pixel (
      .covered          (payload[COVER + i]),
      .depth_in         (payload[32*i +: 32]),
      .depth_stored     (stored_depth[32*i +: 32]),
      .stencil_stored   (stored_stencil[8*i +: 8]),
      .stencil_ref      (payload[SREF +: 8]),
      .depth_func       (payload[DFUNC +: 3]),
      .depth_write      (payload[DWRITE]),
      .depth_test       (payload[DTEST]),
      .stencil_enable   (payload[SENABLE]),
      .stencil_func     (payload[SFUNC +: 3]),
      .fail_op          (payload[SFAIL +: 3]),
      .depth_fail_op    (payload[ZFAIL +: 3]),
      .pass_op          (payload[ZPASS +: 3]),
      .read_mask        (payload[SRMASK +: 8]),
      .write_mask       (payload[SWMASK +: 8]),
      .depth_result     (result_depth[32*i +: 32]),
      .stencil_result   (result_stencil[8*i +: 8]),
      .final_pass       (pass_mask[i]),
      .depth_pass_bit   (pass_mask[4 + i]),
      .stencil_pass_bit (pass_mask[8 + i]),
      .written          (pixel_written[i])
    );
  end

  assign pass_mask[15:12] = pixel_written;
  assign written = |pixel_written;

endmodule
