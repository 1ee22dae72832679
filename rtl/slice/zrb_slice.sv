module zrb_slice
  import zrb_pkg::*;
#(
  parameter int RBQ_DEPTH = 16
) (
  input  logic                    clk_rb,
  input  logic                    rst_rb_n,
  input  logic [2:0]              slice_id,

  // scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SLICE_CHAINS-1:0] scan_in,
  output logic [SLICE_CHAINS-1:0] scan_out,

  // configuration and status
  input  logic [31:0]             cfg_surface_base,
  input  logic [15:0]             cfg_surface_pitch,
  input  logic                    cfg_alloc_hold,
  input  logic                    cmd_flush,
  input  logic                    cmd_invalidate,
  input  logic [2:0]              cfg_event_sel,
  output logic [31:0]             event_count,
  output logic                    stat_lines_valid,
  output logic                    stat_busy,
  output logic                    stat_cmd_busy,
  output logic                    err_misroute,

  // rasterizer quads and pass masks
  input  logic                    rz_quad_valid,
  output logic                    rz_quad_ready,
  input  logic [QUAD_W-1:0]       rz_quad_data,
  output logic                    rz_pass_valid,
  input  logic                    rz_pass_ready,
  output logic [PASS_W-1:0]       rz_pass_mask,

  // readback lane 0 (shader port 0)
  input  logic                    rb0_req_valid,
  input  logic [RB_REQ_W-1:0]     rb0_req_data,
  output logic                    rb0_req_credit,
  output logic                    rb0_rsp_valid,
  output logic                    rb0_rsp_more,
  output logic [RB_RSP_W-1:0]     rb0_rsp_data,
  input  logic                    rb0_rsp_grant,

  // readback lane 1 (shader port 1)
  input  logic                    rb1_req_valid,
  input  logic [RB_REQ_W-1:0]     rb1_req_data,
  output logic                    rb1_req_credit,
  output logic                    rb1_rsp_valid,
  output logic                    rb1_rsp_more,
  output logic [RB_RSP_W-1:0]     rb1_rsp_data,
  input  logic                    rb1_rsp_grant,

  // fill requests
  output logic                    fill_req_valid,
  output logic [LINE_W-1:0]       fill_req_line,
  output logic [FILL_ID_W-1:0]    fill_req_id,
  input  logic                    fill_req_grant,

  // fill beats
  input  logic                    fill_valid,
  input  logic [BEAT_W-1:0]       fill_data,
  input  logic [FILL_ID_W-1:0]    fill_id,
  input  logic                    fill_last,
  output logic                    fill_credit,

  // evict beats
  output logic                    evict_req,
  input  logic                    evict_own,
  output logic                    evict_valid,
  output logic [LINE_W-1:0]       evict_line,
  output logic [BEAT_W-1:0]       evict_data,
  output logic                    evict_last,
  input  logic                    evict_credit,
  input  logic                    evict_done
);

endmodule
