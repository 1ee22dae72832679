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
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic         ahb_hmastlock,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [207:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [207:0] scan_out
);

  // resets
  logic rb_rst_n;
  logic fab_rst_n;
  logic [SLICES-1:0] slice_rst_n;

  // port masks
  logic [1:0]        shader_mask_n;
  logic              memory_mask_n;
  logic [SLICES-1:0] raster_mask_n;

  // settings
  logic                      accept_enable;
  logic                      accept_next;
  logic [SLICES-1:0]         slice_accept;
  logic [31:0]               cfg_surface_base;
  logic [15:0]               cfg_surface_pitch;
  logic                      cfg_alloc_hold;
  logic                      cfg_force_on;
  logic [7:0]                cfg_idle_cycles;
  logic [2:0]                cfg_event_number;
  logic                      cmd_flush;
  logic                      cmd_invalidate;
  logic                      cmd_next;
  logic [SLICES-1:0]         event_wake;

  // root gates
  logic [SLICES-1:0]         slice_clk;
  logic [SLICES-1:0]         slice_open;
  logic [SLICES-1:0]         port_open;
  logic [SLICES-1:0]         slice_fresh;
  logic [SLICES-1:0]         slice_work;

  // rasterizer masks
  logic [SLICES-1:0]         rz_quad_valid;
  logic [SLICES-1:0]         quad_mask;
  logic [SLICES-1:0]         pass_mask;
  logic [SLICES-1:0]         slice_quad_ready;
  logic [SLICES-1:0]         slice_pass_valid;

  // readback lanes
  logic [SLICES-1:0]                rb0_req_valid;
  logic [1:0][RB_REQ_W-1:0]         rb0_req_data;
  logic [SLICES-1:0]                rb0_req_credit;
  logic [SLICES-1:0]                rb0_rsp_valid;
  logic [SLICES-1:0]                rb0_rsp_more;
  logic [SLICES-1:0][RB_RSP_W-1:0]  rb0_rsp_data;
  logic [SLICES-1:0]                rb0_rsp_grant;
  logic [SLICES-1:0]                rb0_wake;
  logic [SLICES-1:0]                rb0_grant_next;
  logic [SLICES-1:0]                rb1_req_valid;
  logic [1:0][RB_REQ_W-1:0]         rb1_req_data;
  logic [SLICES-1:0]                rb1_req_credit;
  logic [SLICES-1:0]                rb1_rsp_valid;
  logic [SLICES-1:0]                rb1_rsp_more;
  logic [SLICES-1:0][RB_RSP_W-1:0]  rb1_rsp_data;
  logic [SLICES-1:0]                rb1_rsp_grant;
  logic [SLICES-1:0]                rb1_wake;
  logic [SLICES-1:0]                rb1_grant_next;

  // fills
  logic [SLICES-1:0]                fill_req_valid;
  logic [SLICES-1:0][LINE_W-1:0]    fill_req_line;
  logic [SLICES-1:0][FILL_ID_W-1:0] fill_req_id;
  logic [SLICES-1:0]                fill_req_grant;
  logic [SLICES-1:0]                fill_req_wake;
  logic [SLICES-1:0]                fill_valid;
  logic [1:0][BEAT_W-1:0]           fill_data;
  logic [1:0][FILL_ID_W-1:0]        fill_id;
  logic [1:0]                       fill_last;
  logic [SLICES-1:0]                fill_credit;
  logic [SLICES-1:0]                fill_wake;

  // evicts
  logic [SLICES-1:0]                evict_req;
  logic [SLICES-1:0]                evict_own;
  logic [SLICES-1:0]                evict_valid;
  logic [SLICES-1:0][LINE_W-1:0]    evict_line;
  logic [SLICES-1:0][BEAT_W-1:0]    evict_data;
  logic [SLICES-1:0]                evict_last;
  logic [SLICES-1:0]                evict_credit;
  logic [SLICES-1:0]                evict_done;
  logic [SLICES-1:0]                evict_wake;

  // slice status
  logic [SLICES-1:0][31:0]          event_count;
  logic [SLICES-1:0]                stat_lines_valid;
  logic [SLICES-1:0]                stat_busy;
  logic [SLICES-1:0]                stat_cmd_busy;
  logic [SLICES-1:0]                err_misroute;

  // reset synchronizers
  zrb_reset_sync u_rb_reset (
    .clk        (clk_rb),
    .rst_n      (rst_rb_n),
    .rst_sync_n (rb_rst_n)
  );

  // Ready and valid outputs are masked by synchronizers that clear at the assertion
  // edge, so no port transfers from then on. Each port group has its own beside its
  // pins, apart from the logic reset tree, to keep the port paths short.
  for (genvar p = 0; p < 2; p++) begin : g_shader_mask
    zrb_reset_sync u_sync (
      .clk        (clk_rb),
      .rst_n      (rst_rb_n),
      .rst_sync_n (shader_mask_n[p])
    );
  end

  zrb_reset_sync u_memory_mask (
    .clk        (clk_rb),
    .rst_n      (rst_rb_n),
    .rst_sync_n (memory_mask_n)
  );

  for (genvar s = 0; s < SLICES; s++) begin : g_raster_mask
    zrb_reset_sync u_sync (
      .clk        (clk_rb),
      .rst_n      (rst_rb_n),
      .rst_sync_n (raster_mask_n[s])
    );
  end

  zrb_reset_sync u_fab_reset (
    .clk        (clk_fab),
    .rst_n      (rst_fab_n),
    .rst_sync_n (fab_rst_n)
  );

  // one reset register per slice, each placed beside its slice
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_reset
    always_ff @(posedge clk_rb) begin
      slice_rst_n[s] <= rb_rst_n;
    end
  end

  // a copy of accept_enable for each rasterizer port, placed beside it: the one register drove
  // all eight port masks across the die (T9: -366.9 ps into u_slice0's rasterizer pin). Each copy
  // is reset from its own partition's reset register, which sits beside it: from rb_rst_n the reset
  // crossed the die into every copy (trial T13, copies at the channel mouths). The copy clears one
  // edge later than from rb_rst_n, with its slice, while the port's ready is already masked by the
  // asynchronous raster_mask_n.
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_accept
    always_ff @(posedge clk_rb) begin
      if (!slice_rst_n[s]) begin
        slice_accept[s] <= 1'b0;
      end else begin
        slice_accept[s] <= accept_next;
      end
    end
  end

  // registers and the crossings between clocks
  zrb_regs u_regs (
    .clk_fab           (clk_fab),
    .fab_rst_n         (fab_rst_n),
    .clk_rb            (clk_rb),
    .rb_rst_n          (rb_rst_n),
    .ahb_hsel          (ahb_hsel),
    .ahb_offset        (ahb_haddr[7:0]),
    .ahb_htrans_active (ahb_htrans[1]),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .accept_enable     (accept_enable),
    .accept_next       (accept_next),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_alloc_hold    (cfg_alloc_hold),
    .cfg_force_on      (cfg_force_on),
    .cfg_idle_cycles   (cfg_idle_cycles),
    .cfg_event_number  (cfg_event_number),
    .cmd_flush         (cmd_flush),
    .cmd_invalidate    (cmd_invalidate),
    .cmd_next          (cmd_next),
    .event_wake        (event_wake),
    .slice_open        (slice_open),
    .slice_lines_valid (stat_lines_valid),
    .slice_cmd_busy    (stat_cmd_busy),
    .slice_misroute    (err_misroute & slice_fresh),
    .slice_event_count (event_count)
  );

  // clock enables
  assign slice_work = stat_busy | rb0_wake | rb1_wake | fill_wake | rb0_grant_next | rb1_grant_next
                      | fill_req_wake | evict_wake | event_wake | {SLICES{cmd_next}};

  zrb_clock_ctrl u_clock (
    .clk         (clk_rb),
    .rst_n       (rb_rst_n),
    .test_mode   (test_mode),
    .force_on    (cfg_force_on),
    .idle_cycles (cfg_idle_cycles),
    .quad_enable (accept_enable),
    .rz_valid    (rz_quad_valid),
    .work        (slice_work),
    .slice_open  (slice_open),
    .port_open   (port_open),
    .slice_fresh (slice_fresh),
    .slice_clk   (slice_clk)
  );

  // request crossbar
  zrb_req_port u_req0 (
    .clk             (clk_rb),
    .rst_n           (rb_rst_n),
    .rst_mask_n      (shader_mask_n[0]),
    .accept_enable   (accept_enable),
    .sh_req_valid    (sh0_req_valid),
    .sh_req_ready    (sh0_req_ready),
    .sh_req_data     (sh0_req_data),
    .slice_credit    (rb0_req_credit & slice_fresh),
    .slice_req_valid (rb0_req_valid),
    .half_req_data   (rb0_req_data),
    .wake            (rb0_wake)
  );

  zrb_req_port u_req1 (
    .clk             (clk_rb),
    .rst_n           (rb_rst_n),
    .rst_mask_n      (shader_mask_n[1]),
    .accept_enable   (accept_enable),
    .sh_req_valid    (sh1_req_valid),
    .sh_req_ready    (sh1_req_ready),
    .sh_req_data     (sh1_req_data),
    .slice_credit    (rb1_req_credit & slice_fresh),
    .slice_req_valid (rb1_req_valid),
    .half_req_data   (rb1_req_data),
    .wake            (rb1_wake)
  );

  // response crossbar
  zrb_rsp_port u_rsp0 (
    .clk             (clk_rb),
    .rst_n           (rb_rst_n),
    .rst_mask_n      (shader_mask_n[0]),
    .slice_rsp_valid (rb0_rsp_valid),
    .slice_rsp_more  (rb0_rsp_more),
    .slice_rsp_data  (rb0_rsp_data),
    .slice_rsp_grant (rb0_rsp_grant),
    .grant_next      (rb0_grant_next),
    .sh_rsp_valid    (sh0_rsp_valid),
    .sh_rsp_ready    (sh0_rsp_ready),
    .sh_rsp_data     (sh0_rsp_data)
  );

  zrb_rsp_port u_rsp1 (
    .clk             (clk_rb),
    .rst_n           (rb_rst_n),
    .rst_mask_n      (shader_mask_n[1]),
    .slice_rsp_valid (rb1_rsp_valid),
    .slice_rsp_more  (rb1_rsp_more),
    .slice_rsp_data  (rb1_rsp_data),
    .slice_rsp_grant (rb1_rsp_grant),
    .grant_next      (rb1_grant_next),
    .sh_rsp_valid    (sh1_rsp_valid),
    .sh_rsp_ready    (sh1_rsp_ready),
    .sh_rsp_data     (sh1_rsp_data)
  );

  // fill requests and beats
  zrb_fill_arb u_fill_arb (
    .clk                (clk_rb),
    .rst_n              (rb_rst_n),
    .rst_mask_n         (memory_mask_n),
    .slice_req_valid    (fill_req_valid),
    .slice_req_line     (fill_req_line),
    .slice_req_id       (fill_req_id),
    .slice_req_grant    (fill_req_grant),
    .wake               (fill_req_wake),
    .mem_fill_req_valid (mem_fill_req_valid),
    .mem_fill_req_ready (mem_fill_req_ready),
    .mem_fill_req_line  (mem_fill_req_line),
    .mem_fill_req_id    (mem_fill_req_id)
  );

  zrb_fill_route u_fill_route (
    .clk              (clk_rb),
    .rst_n            (rb_rst_n),
    .rst_mask_n       (memory_mask_n),
    .mem_fill_valid   (mem_fill_valid),
    .mem_fill_ready   (mem_fill_ready),
    .mem_fill_data    (mem_fill_data),
    .mem_fill_id      (mem_fill_id),
    .mem_fill_last    (mem_fill_last),
    .slice_credit     (fill_credit & slice_fresh),
    .slice_fill_valid (fill_valid),
    .half_fill_data   (fill_data),
    .half_fill_id     (fill_id),
    .half_fill_last   (fill_last),
    .wake             (fill_wake)
  );

  // evicts
  zrb_evict_arb u_evict (
    .clk                (clk_rb),
    .rst_n              (rb_rst_n),
    .rst_mask_n         (memory_mask_n),
    .slice_evict_req    (evict_req),
    .slice_evict_own    (evict_own),
    .slice_evict_valid  (evict_valid & slice_fresh),
    .slice_evict_line   (evict_line),
    .slice_evict_data   (evict_data),
    .slice_evict_last   (evict_last),
    .slice_evict_credit (evict_credit),
    .slice_evict_done   (evict_done),
    .wake               (evict_wake),
    .mem_evict_valid    (mem_evict_valid),
    .mem_evict_ready    (mem_evict_ready),
    .mem_evict_line     (mem_evict_line),
    .mem_evict_data     (mem_evict_data),
    .mem_evict_last     (mem_evict_last)
  );

  // rasterizer ports: one mask on both sides, so that the slice takes exactly the
  // edges in which its port transfers
  assign rz_quad_valid = {rz7_quad_valid, rz6_quad_valid, rz5_quad_valid, rz4_quad_valid,
                          rz3_quad_valid, rz2_quad_valid, rz1_quad_valid, rz0_quad_valid};
  assign pass_mask = port_open & raster_mask_n;
  assign quad_mask = pass_mask & slice_accept;

  assign rz0_quad_ready = slice_quad_ready[0] && quad_mask[0];
  assign rz0_pass_valid = slice_pass_valid[0] && pass_mask[0];
  assign rz1_quad_ready = slice_quad_ready[1] && quad_mask[1];
  assign rz1_pass_valid = slice_pass_valid[1] && pass_mask[1];
  assign rz2_quad_ready = slice_quad_ready[2] && quad_mask[2];
  assign rz2_pass_valid = slice_pass_valid[2] && pass_mask[2];
  assign rz3_quad_ready = slice_quad_ready[3] && quad_mask[3];
  assign rz3_pass_valid = slice_pass_valid[3] && pass_mask[3];
  assign rz4_quad_ready = slice_quad_ready[4] && quad_mask[4];
  assign rz4_pass_valid = slice_pass_valid[4] && pass_mask[4];
  assign rz5_quad_ready = slice_quad_ready[5] && quad_mask[5];
  assign rz5_pass_valid = slice_pass_valid[5] && pass_mask[5];
  assign rz6_quad_ready = slice_quad_ready[6] && quad_mask[6];
  assign rz6_pass_valid = slice_pass_valid[6] && pass_mask[6];
  assign rz7_quad_ready = slice_quad_ready[7] && quad_mask[7];
  assign rz7_pass_valid = slice_pass_valid[7] && pass_mask[7];

  // scan chains of the top are stitched after placement
  assign scan_out[SLICES*SLICE_CHAINS +: TOP_CHAINS] = '0;

  // slice 0
  zrb_slice u_slice0 (
    .clk_rb            (slice_clk[0]),
    .rst_rb_n          (slice_rst_n[0]),
    .slice_id          (3'd0),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[0*SLICE_CHAINS +: SLICE_CHAINS]),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_alloc_hold    (cfg_alloc_hold),
    .cmd_flush         (cmd_flush),
    .cmd_invalidate    (cmd_invalidate),
    .cfg_event_sel     (cfg_event_number),
    .event_count       (event_count[0]),
    .stat_lines_valid  (stat_lines_valid[0]),
    .stat_busy         (stat_busy[0]),
    .stat_cmd_busy     (stat_cmd_busy[0]),
    .err_misroute      (err_misroute[0]),
    .rz_quad_valid     (rz0_quad_valid && quad_mask[0]),
    .rz_quad_ready     (slice_quad_ready[0]),
    .rz_quad_data      (rz0_quad_data),
    .rz_pass_valid     (slice_pass_valid[0]),
    .rz_pass_ready     (rz0_pass_ready && pass_mask[0]),
    .rz_pass_mask      (rz0_pass_mask),
    .rb0_req_valid     (rb0_req_valid[0]),
    .rb0_req_data      (rb0_req_data[0]),
    .rb0_req_credit    (rb0_req_credit[0]),
    .rb0_rsp_valid     (rb0_rsp_valid[0]),
    .rb0_rsp_more      (rb0_rsp_more[0]),
    .rb0_rsp_data      (rb0_rsp_data[0]),
    .rb0_rsp_grant     (rb0_rsp_grant[0]),
    .rb1_req_valid     (rb1_req_valid[0]),
    .rb1_req_data      (rb1_req_data[0]),
    .rb1_req_credit    (rb1_req_credit[0]),
    .rb1_rsp_valid     (rb1_rsp_valid[0]),
    .rb1_rsp_more      (rb1_rsp_more[0]),
    .rb1_rsp_data      (rb1_rsp_data[0]),
    .rb1_rsp_grant     (rb1_rsp_grant[0]),
    .fill_req_valid    (fill_req_valid[0]),
    .fill_req_line     (fill_req_line[0]),
    .fill_req_id       (fill_req_id[0]),
    .fill_req_grant    (fill_req_grant[0]),
    .fill_valid        (fill_valid[0]),
    .fill_data         (fill_data[0]),
    .fill_id           (fill_id[0]),
    .fill_last         (fill_last[0]),
    .fill_credit       (fill_credit[0]),
    .evict_req         (evict_req[0]),
    .evict_own         (evict_own[0]),
    .evict_valid       (evict_valid[0]),
    .evict_line        (evict_line[0]),
    .evict_data        (evict_data[0]),
    .evict_last        (evict_last[0]),
    .evict_credit      (evict_credit[0]),
    .evict_done        (evict_done[0])
  );

  // slice 1
  zrb_slice u_slice1 (
    .clk_rb            (slice_clk[1]),
    .rst_rb_n          (slice_rst_n[1]),
    .slice_id          (3'd1),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[1*SLICE_CHAINS +: SLICE_CHAINS]),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_alloc_hold    (cfg_alloc_hold),
    .cmd_flush         (cmd_flush),
    .cmd_invalidate    (cmd_invalidate),
    .cfg_event_sel     (cfg_event_number),
    .event_count       (event_count[1]),
    .stat_lines_valid  (stat_lines_valid[1]),
    .stat_busy         (stat_busy[1]),
    .stat_cmd_busy     (stat_cmd_busy[1]),
    .err_misroute      (err_misroute[1]),
    .rz_quad_valid     (rz1_quad_valid && quad_mask[1]),
    .rz_quad_ready     (slice_quad_ready[1]),
    .rz_quad_data      (rz1_quad_data),
    .rz_pass_valid     (slice_pass_valid[1]),
    .rz_pass_ready     (rz1_pass_ready && pass_mask[1]),
    .rz_pass_mask      (rz1_pass_mask),
    .rb0_req_valid     (rb0_req_valid[1]),
    .rb0_req_data      (rb0_req_data[0]),
    .rb0_req_credit    (rb0_req_credit[1]),
    .rb0_rsp_valid     (rb0_rsp_valid[1]),
    .rb0_rsp_more      (rb0_rsp_more[1]),
    .rb0_rsp_data      (rb0_rsp_data[1]),
    .rb0_rsp_grant     (rb0_rsp_grant[1]),
    .rb1_req_valid     (rb1_req_valid[1]),
    .rb1_req_data      (rb1_req_data[0]),
    .rb1_req_credit    (rb1_req_credit[1]),
    .rb1_rsp_valid     (rb1_rsp_valid[1]),
    .rb1_rsp_more      (rb1_rsp_more[1]),
    .rb1_rsp_data      (rb1_rsp_data[1]),
    .rb1_rsp_grant     (rb1_rsp_grant[1]),
    .fill_req_valid    (fill_req_valid[1]),
    .fill_req_line     (fill_req_line[1]),
    .fill_req_id       (fill_req_id[1]),
    .fill_req_grant    (fill_req_grant[1]),
    .fill_valid        (fill_valid[1]),
    .fill_data         (fill_data[0]),
    .fill_id           (fill_id[0]),
    .fill_last         (fill_last[0]),
    .fill_credit       (fill_credit[1]),
    .evict_req         (evict_req[1]),
    .evict_own         (evict_own[1]),
    .evict_valid       (evict_valid[1]),
    .evict_line        (evict_line[1]),
    .evict_data        (evict_data[1]),
    .evict_last        (evict_last[1]),
    .evict_credit      (evict_credit[1]),
    .evict_done        (evict_done[1])
  );

  // slice 2
  zrb_slice u_slice2 (
    .clk_rb            (slice_clk[2]),
    .rst_rb_n          (slice_rst_n[2]),
    .slice_id          (3'd2),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[2*SLICE_CHAINS +: SLICE_CHAINS]),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_alloc_hold    (cfg_alloc_hold),
    .cmd_flush         (cmd_flush),
    .cmd_invalidate    (cmd_invalidate),
    .cfg_event_sel     (cfg_event_number),
    .event_count       (event_count[2]),
    .stat_lines_valid  (stat_lines_valid[2]),
    .stat_busy         (stat_busy[2]),
    .stat_cmd_busy     (stat_cmd_busy[2]),
    .err_misroute      (err_misroute[2]),
    .rz_quad_valid     (rz2_quad_valid && quad_mask[2]),
    .rz_quad_ready     (slice_quad_ready[2]),
    .rz_quad_data      (rz2_quad_data),
    .rz_pass_valid     (slice_pass_valid[2]),
    .rz_pass_ready     (rz2_pass_ready && pass_mask[2]),
    .rz_pass_mask      (rz2_pass_mask),
    .rb0_req_valid     (rb0_req_valid[2]),
    .rb0_req_data      (rb0_req_data[1]),
    .rb0_req_credit    (rb0_req_credit[2]),
    .rb0_rsp_valid     (rb0_rsp_valid[2]),
    .rb0_rsp_more      (rb0_rsp_more[2]),
    .rb0_rsp_data      (rb0_rsp_data[2]),
    .rb0_rsp_grant     (rb0_rsp_grant[2]),
    .rb1_req_valid     (rb1_req_valid[2]),
    .rb1_req_data      (rb1_req_data[1]),
    .rb1_req_credit    (rb1_req_credit[2]),
    .rb1_rsp_valid     (rb1_rsp_valid[2]),
    .rb1_rsp_more      (rb1_rsp_more[2]),
    .rb1_rsp_data      (rb1_rsp_data[2]),
    .rb1_rsp_grant     (rb1_rsp_grant[2]),
    .fill_req_valid    (fill_req_valid[2]),
    .fill_req_line     (fill_req_line[2]),
    .fill_req_id       (fill_req_id[2]),
    .fill_req_grant    (fill_req_grant[2]),
    .fill_valid        (fill_valid[2]),
    .fill_data         (fill_data[1]),
    .fill_id           (fill_id[1]),
    .fill_last         (fill_last[1]),
    .fill_credit       (fill_credit[2]),
    .evict_req         (evict_req[2]),
    .evict_own         (evict_own[2]),
    .evict_valid       (evict_valid[2]),
    .evict_line        (evict_line[2]),
    .evict_data        (evict_data[2]),
    .evict_last        (evict_last[2]),
    .evict_credit      (evict_credit[2]),
    .evict_done        (evict_done[2])
  );

  // slice 3
  zrb_slice u_slice3 (
    .clk_rb            (slice_clk[3]),
    .rst_rb_n          (slice_rst_n[3]),
    .slice_id          (3'd3),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[3*SLICE_CHAINS +: SLICE_CHAINS]),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_alloc_hold    (cfg_alloc_hold),
    .cmd_flush         (cmd_flush),
    .cmd_invalidate    (cmd_invalidate),
    .cfg_event_sel     (cfg_event_number),
    .event_count       (event_count[3]),
    .stat_lines_valid  (stat_lines_valid[3]),
    .stat_busy         (stat_busy[3]),
    .stat_cmd_busy     (stat_cmd_busy[3]),
    .err_misroute      (err_misroute[3]),
    .rz_quad_valid     (rz3_quad_valid && quad_mask[3]),
    .rz_quad_ready     (slice_quad_ready[3]),
    .rz_quad_data      (rz3_quad_data),
    .rz_pass_valid     (slice_pass_valid[3]),
    .rz_pass_ready     (rz3_pass_ready && pass_mask[3]),
    .rz_pass_mask      (rz3_pass_mask),
    .rb0_req_valid     (rb0_req_valid[3]),
    .rb0_req_data      (rb0_req_data[1]),
    .rb0_req_credit    (rb0_req_credit[3]),
    .rb0_rsp_valid     (rb0_rsp_valid[3]),
    .rb0_rsp_more      (rb0_rsp_more[3]),
    .rb0_rsp_data      (rb0_rsp_data[3]),
    .rb0_rsp_grant     (rb0_rsp_grant[3]),
    .rb1_req_valid     (rb1_req_valid[3]),
    .rb1_req_data      (rb1_req_data[1]),
    .rb1_req_credit    (rb1_req_credit[3]),
    .rb1_rsp_valid     (rb1_rsp_valid[3]),
    .rb1_rsp_more      (rb1_rsp_more[3]),
    .rb1_rsp_data      (rb1_rsp_data[3]),
    .rb1_rsp_grant     (rb1_rsp_grant[3]),
    .fill_req_valid    (fill_req_valid[3]),
    .fill_req_line     (fill_req_line[3]),
    .fill_req_id       (fill_req_id[3]),
    .fill_req_grant    (fill_req_grant[3]),
    .fill_valid        (fill_valid[3]),
    .fill_data         (fill_data[1]),
    .fill_id           (fill_id[1]),
    .fill_last         (fill_last[1]),
    .fill_credit       (fill_credit[3]),
    .evict_req         (evict_req[3]),
    .evict_own         (evict_own[3]),
    .evict_valid       (evict_valid[3]),
    .evict_line        (evict_line[3]),
    .evict_data        (evict_data[3]),
    .evict_last        (evict_last[3]),
    .evict_credit      (evict_credit[3]),
    .evict_done        (evict_done[3])
  );

  // slice 4
  zrb_slice u_slice4 (
    .clk_rb            (slice_clk[4]),
    .rst_rb_n          (slice_rst_n[4]),
    .slice_id          (3'd4),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[4*SLICE_CHAINS +: SLICE_CHAINS]),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_alloc_hold    (cfg_alloc_hold),
    .cmd_flush         (cmd_flush),
    .cmd_invalidate    (cmd_invalidate),
    .cfg_event_sel     (cfg_event_number),
    .event_count       (event_count[4]),
    .stat_lines_valid  (stat_lines_valid[4]),
    .stat_busy         (stat_busy[4]),
    .stat_cmd_busy     (stat_cmd_busy[4]),
    .err_misroute      (err_misroute[4]),
    .rz_quad_valid     (rz4_quad_valid && quad_mask[4]),
    .rz_quad_ready     (slice_quad_ready[4]),
    .rz_quad_data      (rz4_quad_data),
    .rz_pass_valid     (slice_pass_valid[4]),
    .rz_pass_ready     (rz4_pass_ready && pass_mask[4]),
    .rz_pass_mask      (rz4_pass_mask),
    .rb0_req_valid     (rb0_req_valid[4]),
    .rb0_req_data      (rb0_req_data[0]),
    .rb0_req_credit    (rb0_req_credit[4]),
    .rb0_rsp_valid     (rb0_rsp_valid[4]),
    .rb0_rsp_more      (rb0_rsp_more[4]),
    .rb0_rsp_data      (rb0_rsp_data[4]),
    .rb0_rsp_grant     (rb0_rsp_grant[4]),
    .rb1_req_valid     (rb1_req_valid[4]),
    .rb1_req_data      (rb1_req_data[0]),
    .rb1_req_credit    (rb1_req_credit[4]),
    .rb1_rsp_valid     (rb1_rsp_valid[4]),
    .rb1_rsp_more      (rb1_rsp_more[4]),
    .rb1_rsp_data      (rb1_rsp_data[4]),
    .rb1_rsp_grant     (rb1_rsp_grant[4]),
    .fill_req_valid    (fill_req_valid[4]),
    .fill_req_line     (fill_req_line[4]),
    .fill_req_id       (fill_req_id[4]),
    .fill_req_grant    (fill_req_grant[4]),
    .fill_valid        (fill_valid[4]),
    .fill_data         (fill_data[0]),
    .fill_id           (fill_id[0]),
    .fill_last         (fill_last[0]),
    .fill_credit       (fill_credit[4]),
    .evict_req         (evict_req[4]),
    .evict_own         (evict_own[4]),
    .evict_valid       (evict_valid[4]),
    .evict_line        (evict_line[4]),
    .evict_data        (evict_data[4]),
    .evict_last        (evict_last[4]),
    .evict_credit      (evict_credit[4]),
    .evict_done        (evict_done[4])
  );

  // slice 5
  zrb_slice u_slice5 (
    .clk_rb            (slice_clk[5]),
    .rst_rb_n          (slice_rst_n[5]),
    .slice_id          (3'd5),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[5*SLICE_CHAINS +: SLICE_CHAINS]),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_alloc_hold    (cfg_alloc_hold),
    .cmd_flush         (cmd_flush),
    .cmd_invalidate    (cmd_invalidate),
    .cfg_event_sel     (cfg_event_number),
    .event_count       (event_count[5]),
    .stat_lines_valid  (stat_lines_valid[5]),
    .stat_busy         (stat_busy[5]),
    .stat_cmd_busy     (stat_cmd_busy[5]),
    .err_misroute      (err_misroute[5]),
    .rz_quad_valid     (rz5_quad_valid && quad_mask[5]),
    .rz_quad_ready     (slice_quad_ready[5]),
    .rz_quad_data      (rz5_quad_data),
    .rz_pass_valid     (slice_pass_valid[5]),
    .rz_pass_ready     (rz5_pass_ready && pass_mask[5]),
    .rz_pass_mask      (rz5_pass_mask),
    .rb0_req_valid     (rb0_req_valid[5]),
    .rb0_req_data      (rb0_req_data[0]),
    .rb0_req_credit    (rb0_req_credit[5]),
    .rb0_rsp_valid     (rb0_rsp_valid[5]),
    .rb0_rsp_more      (rb0_rsp_more[5]),
    .rb0_rsp_data      (rb0_rsp_data[5]),
    .rb0_rsp_grant     (rb0_rsp_grant[5]),
    .rb1_req_valid     (rb1_req_valid[5]),
    .rb1_req_data      (rb1_req_data[0]),
    .rb1_req_credit    (rb1_req_credit[5]),
    .rb1_rsp_valid     (rb1_rsp_valid[5]),
    .rb1_rsp_more      (rb1_rsp_more[5]),
    .rb1_rsp_data      (rb1_rsp_data[5]),
    .rb1_rsp_grant     (rb1_rsp_grant[5]),
    .fill_req_valid    (fill_req_valid[5]),
    .fill_req_line     (fill_req_line[5]),
    .fill_req_id       (fill_req_id[5]),
    .fill_req_grant    (fill_req_grant[5]),
    .fill_valid        (fill_valid[5]),
    .fill_data         (fill_data[0]),
    .fill_id           (fill_id[0]),
    .fill_last         (fill_last[0]),
    .fill_credit       (fill_credit[5]),
    .evict_req         (evict_req[5]),
    .evict_own         (evict_own[5]),
    .evict_valid       (evict_valid[5]),
    .evict_line        (evict_line[5]),
    .evict_data        (evict_data[5]),
    .evict_last        (evict_last[5]),
    .evict_credit      (evict_credit[5]),
    .evict_done        (evict_done[5])
  );

  // slice 6
  zrb_slice u_slice6 (
    .clk_rb            (slice_clk[6]),
    .rst_rb_n          (slice_rst_n[6]),
    .slice_id          (3'd6),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[6*SLICE_CHAINS +: SLICE_CHAINS]),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_alloc_hold    (cfg_alloc_hold),
    .cmd_flush         (cmd_flush),
    .cmd_invalidate    (cmd_invalidate),
    .cfg_event_sel     (cfg_event_number),
    .event_count       (event_count[6]),
    .stat_lines_valid  (stat_lines_valid[6]),
    .stat_busy         (stat_busy[6]),
    .stat_cmd_busy     (stat_cmd_busy[6]),
    .err_misroute      (err_misroute[6]),
    .rz_quad_valid     (rz6_quad_valid && quad_mask[6]),
    .rz_quad_ready     (slice_quad_ready[6]),
    .rz_quad_data      (rz6_quad_data),
    .rz_pass_valid     (slice_pass_valid[6]),
    .rz_pass_ready     (rz6_pass_ready && pass_mask[6]),
    .rz_pass_mask      (rz6_pass_mask),
    .rb0_req_valid     (rb0_req_valid[6]),
    .rb0_req_data      (rb0_req_data[1]),
    .rb0_req_credit    (rb0_req_credit[6]),
    .rb0_rsp_valid     (rb0_rsp_valid[6]),
    .rb0_rsp_more      (rb0_rsp_more[6]),
    .rb0_rsp_data      (rb0_rsp_data[6]),
    .rb0_rsp_grant     (rb0_rsp_grant[6]),
    .rb1_req_valid     (rb1_req_valid[6]),
    .rb1_req_data      (rb1_req_data[1]),
    .rb1_req_credit    (rb1_req_credit[6]),
    .rb1_rsp_valid     (rb1_rsp_valid[6]),
    .rb1_rsp_more      (rb1_rsp_more[6]),
    .rb1_rsp_data      (rb1_rsp_data[6]),
    .rb1_rsp_grant     (rb1_rsp_grant[6]),
    .fill_req_valid    (fill_req_valid[6]),
    .fill_req_line     (fill_req_line[6]),
    .fill_req_id       (fill_req_id[6]),
    .fill_req_grant    (fill_req_grant[6]),
    .fill_valid        (fill_valid[6]),
    .fill_data         (fill_data[1]),
    .fill_id           (fill_id[1]),
    .fill_last         (fill_last[1]),
    .fill_credit       (fill_credit[6]),
    .evict_req         (evict_req[6]),
    .evict_own         (evict_own[6]),
    .evict_valid       (evict_valid[6]),
    .evict_line        (evict_line[6]),
    .evict_data        (evict_data[6]),
    .evict_last        (evict_last[6]),
    .evict_credit      (evict_credit[6]),
    .evict_done        (evict_done[6])
  );

  // slice 7
  zrb_slice u_slice7 (
    .clk_rb            (slice_clk[7]),
    .rst_rb_n          (slice_rst_n[7]),
    .slice_id          (3'd7),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .scan_out          (scan_out[7*SLICE_CHAINS +: SLICE_CHAINS]),
    .cfg_surface_base  (cfg_surface_base),
    .cfg_surface_pitch (cfg_surface_pitch),
    .cfg_alloc_hold    (cfg_alloc_hold),
    .cmd_flush         (cmd_flush),
    .cmd_invalidate    (cmd_invalidate),
    .cfg_event_sel     (cfg_event_number),
    .event_count       (event_count[7]),
    .stat_lines_valid  (stat_lines_valid[7]),
    .stat_busy         (stat_busy[7]),
    .stat_cmd_busy     (stat_cmd_busy[7]),
    .err_misroute      (err_misroute[7]),
    .rz_quad_valid     (rz7_quad_valid && quad_mask[7]),
    .rz_quad_ready     (slice_quad_ready[7]),
    .rz_quad_data      (rz7_quad_data),
    .rz_pass_valid     (slice_pass_valid[7]),
    .rz_pass_ready     (rz7_pass_ready && pass_mask[7]),
    .rz_pass_mask      (rz7_pass_mask),
    .rb0_req_valid     (rb0_req_valid[7]),
    .rb0_req_data      (rb0_req_data[1]),
    .rb0_req_credit    (rb0_req_credit[7]),
    .rb0_rsp_valid     (rb0_rsp_valid[7]),
    .rb0_rsp_more      (rb0_rsp_more[7]),
    .rb0_rsp_data      (rb0_rsp_data[7]),
    .rb0_rsp_grant     (rb0_rsp_grant[7]),
    .rb1_req_valid     (rb1_req_valid[7]),
    .rb1_req_data      (rb1_req_data[1]),
    .rb1_req_credit    (rb1_req_credit[7]),
    .rb1_rsp_valid     (rb1_rsp_valid[7]),
    .rb1_rsp_more      (rb1_rsp_more[7]),
    .rb1_rsp_data      (rb1_rsp_data[7]),
    .rb1_rsp_grant     (rb1_rsp_grant[7]),
    .fill_req_valid    (fill_req_valid[7]),
    .fill_req_line     (fill_req_line[7]),
    .fill_req_id       (fill_req_id[7]),
    .fill_req_grant    (fill_req_grant[7]),
    .fill_valid        (fill_valid[7]),
    .fill_data         (fill_data[1]),
    .fill_id           (fill_id[1]),
    .fill_last         (fill_last[1]),
    .fill_credit       (fill_credit[7]),
    .evict_req         (evict_req[7]),
    .evict_own         (evict_own[7]),
    .evict_valid       (evict_valid[7]),
    .evict_line        (evict_line[7]),
    .evict_data        (evict_data[7]),
    .evict_last        (evict_last[7]),
    .evict_credit      (evict_credit[7]),
    .evict_done        (evict_done[7])
  );

endmodule
