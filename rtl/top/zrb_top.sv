module zrb_top
  import zrb_pkg::*;
(
  input  logic         clk_rb,
  input  logic         rst_rb_n,
  input  logic         clk_fab,
  input  logic         rst_fab_n,

  // shader port 0
  input  logic         sh0_req_valid,
  output logic         sh0_req_ready,
  input  logic [63:0]  sh0_req_data,
  output logic         sh0_rsp_valid,
  input  logic         sh0_rsp_ready,
  output logic [175:0] sh0_rsp_data,

  // shader port 1
  input  logic         sh1_req_valid,
  output logic         sh1_req_ready,
  input  logic [63:0]  sh1_req_data,
  output logic         sh1_rsp_valid,
  input  logic         sh1_rsp_ready,
  output logic [175:0] sh1_rsp_data,

  // rasterizer port 0
  input  logic         rz0_quad_valid,
  output logic         rz0_quad_ready,
  input  logic [199:0] rz0_quad_data,
  output logic         rz0_pass_valid,
  input  logic         rz0_pass_ready,
  output logic [15:0]  rz0_pass_mask,

  // rasterizer port 1
  input  logic         rz1_quad_valid,
  output logic         rz1_quad_ready,
  input  logic [199:0] rz1_quad_data,
  output logic         rz1_pass_valid,
  input  logic         rz1_pass_ready,
  output logic [15:0]  rz1_pass_mask,

  // rasterizer port 2
  input  logic         rz2_quad_valid,
  output logic         rz2_quad_ready,
  input  logic [199:0] rz2_quad_data,
  output logic         rz2_pass_valid,
  input  logic         rz2_pass_ready,
  output logic [15:0]  rz2_pass_mask,

  // rasterizer port 3
  input  logic         rz3_quad_valid,
  output logic         rz3_quad_ready,
  input  logic [199:0] rz3_quad_data,
  output logic         rz3_pass_valid,
  input  logic         rz3_pass_ready,
  output logic [15:0]  rz3_pass_mask,

  // rasterizer port 4
  input  logic         rz4_quad_valid,
  output logic         rz4_quad_ready,
  input  logic [199:0] rz4_quad_data,
  output logic         rz4_pass_valid,
  input  logic         rz4_pass_ready,
  output logic [15:0]  rz4_pass_mask,

  // rasterizer port 5
  input  logic         rz5_quad_valid,
  output logic         rz5_quad_ready,
  input  logic [199:0] rz5_quad_data,
  output logic         rz5_pass_valid,
  input  logic         rz5_pass_ready,
  output logic [15:0]  rz5_pass_mask,

  // rasterizer port 6
  input  logic         rz6_quad_valid,
  output logic         rz6_quad_ready,
  input  logic [199:0] rz6_quad_data,
  output logic         rz6_pass_valid,
  input  logic         rz6_pass_ready,
  output logic [15:0]  rz6_pass_mask,

  // rasterizer port 7
  input  logic         rz7_quad_valid,
  output logic         rz7_quad_ready,
  input  logic [199:0] rz7_quad_data,
  output logic         rz7_pass_valid,
  input  logic         rz7_pass_ready,
  output logic [15:0]  rz7_pass_mask,

  // memory side
  output logic         mem_fill_req_valid,
  input  logic         mem_fill_req_ready,
  output logic [31:0]  mem_fill_req_line,
  output logic [5:0]   mem_fill_req_id,
  input  logic         mem_fill_valid,
  output logic         mem_fill_ready,
  input  logic [255:0] mem_fill_data,
  input  logic [5:0]   mem_fill_id,
  input  logic         mem_fill_last,
  output logic         mem_evict_valid,
  input  logic         mem_evict_ready,
  output logic [31:0]  mem_evict_line,
  output logic [255:0] mem_evict_data,
  output logic         mem_evict_last,

  // registers
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [207:0] scan_in,
  output logic [207:0] scan_out
);

endmodule
