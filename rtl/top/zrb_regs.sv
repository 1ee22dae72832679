module zrb_regs
  import zrb_pkg::*;
(
  input  logic                    clk_fab,
  input  logic                    fab_rst_n,
  input  logic                    clk_rb,
  input  logic                    rb_rst_n,

  // AHB-Lite
  input  logic                    ahb_hsel,
  input  logic [7:0]              ahb_offset,
  input  logic                    ahb_htrans_active,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [31:0]             ahb_hwdata,
  input  logic                    ahb_hready,
  output logic                    ahb_hreadyout,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hresp,

  // settings in clk_rb
  output logic                    accept_enable,
  output logic                    accept_next,
  output logic [31:0]             cfg_surface_base,
  output logic [15:0]             cfg_surface_pitch,
  output logic                    cfg_alloc_hold,
  output logic                    cfg_force_on,
  output logic [7:0]              cfg_idle_cycles,
  output logic [2:0]              cfg_event_number,
  output logic                    cmd_flush,
  output logic                    cmd_invalidate,
  output logic                    cmd_next,
  output logic [SLICES-1:0]       event_wake,

  // slice status in clk_rb
  input  logic [SLICES-1:0]       slice_open,
  input  logic [SLICES-1:0]       slice_lines_valid,
  input  logic [SLICES-1:0]       slice_cmd_busy,
  input  logic [SLICES-1:0]       slice_misroute,
  input  logic [SLICES-1:0][31:0] slice_event_count
);

  localparam int BUNDLE_W = 67;
  localparam int STATUS_W = 52;

  // clk_fab side of the bundle
  logic        bundle_idle;
  logic        bundle_send;
  logic        fab_sequence;
  logic        fab_enable;
  logic        fab_flush;
  logic        fab_invalidate;
  logic [31:0] fab_surface_base;
  logic [15:0] fab_surface_pitch;
  logic        fab_force_on;
  logic [7:0]  fab_idle_cycles;
  logic [2:0]  fab_event_slice;
  logic [2:0]  fab_event_number;
  logic [BUNDLE_W-1:0] bundle_src;

  // clk_rb side of the bundle
  logic        bundle_load;
  logic [BUNDLE_W-1:0] bundle_dst;
  logic        rb_sequence;
  logic        rb_enable;
  logic        rb_flush;
  logic        rb_invalidate;
  logic [31:0] rb_surface_base;
  logic [15:0] rb_surface_pitch;
  logic        rb_force_on;
  logic [7:0]  rb_idle_cycles;
  logic [2:0]  rb_event_slice;
  logic [2:0]  rb_event_number;

  // refresh request, clk_rb to clk_fab
  logic        refresh_request;
  logic        refresh_fab;

  // status in both domains
  logic        status_idle;
  logic        status_send;
  logic [STATUS_W-1:0] status_src;
  logic        status_load;
  logic [STATUS_W-1:0] status_dst;
  logic        rb_status_sequence;
  logic        rb_status_surface_pending;
  logic        rb_status_cmd_busy;
  logic        rb_status_lines_valid;
  logic [7:0]  rb_status_clock_running;
  logic [7:0]  rb_status_misroute;
  logic [31:0] rb_status_event_count;
  logic        fab_status_sequence;
  logic        fab_status_surface_pending;
  logic        fab_status_cmd_busy;
  logic        fab_status_lines_valid;
  logic [7:0]  fab_status_clock_running;
  logic [7:0]  fab_status_misroute;
  logic [31:0] fab_status_event_count;

  zrb_ahb_regs u_ahb (
    .clk                    (clk_fab),
    .rst_n                  (fab_rst_n),
    .ahb_hsel               (ahb_hsel),
    .ahb_offset             (ahb_offset),
    .ahb_htrans_active      (ahb_htrans_active),
    .ahb_hwrite             (ahb_hwrite),
    .ahb_hsize              (ahb_hsize),
    .ahb_hwdata             (ahb_hwdata),
    .ahb_hready             (ahb_hready),
    .ahb_hreadyout          (ahb_hreadyout),
    .ahb_hrdata             (ahb_hrdata),
    .ahb_hresp              (ahb_hresp),
    .bundle_idle            (bundle_idle),
    .refresh_request        (refresh_fab),
    .bundle_send            (bundle_send),
    .bundle_sequence        (fab_sequence),
    .cfg_enable             (fab_enable),
    .cmd_flush              (fab_flush),
    .cmd_invalidate         (fab_invalidate),
    .cfg_surface_base       (fab_surface_base),
    .cfg_surface_pitch      (fab_surface_pitch),
    .cfg_force_on           (fab_force_on),
    .cfg_idle_cycles        (fab_idle_cycles),
    .cfg_event_slice        (fab_event_slice),
    .cfg_event_number       (fab_event_number),
    .status_load            (status_load),
    .status_sequence        (fab_status_sequence),
    .status_surface_pending (fab_status_surface_pending),
    .status_cmd_busy        (fab_status_cmd_busy),
    .status_lines_valid     (fab_status_lines_valid),
    .status_clock_running   (fab_status_clock_running),
    .status_misroute        (fab_status_misroute),
    .status_event_count     (fab_status_event_count)
  );

  // the bundle is loaded in the sending cycle, so it carries the next sequence bit
  assign bundle_src = {!fab_sequence, fab_enable, fab_flush, fab_invalidate, fab_surface_base,
                       fab_surface_pitch, fab_force_on, fab_idle_cycles, fab_event_slice,
                       fab_event_number};

  // a bundle in flight at rst_rb_n is loaded after it, because clk_fab counts it as delivered,
  // but it does not end the refresh (zrb_rb_config)
  zrb_handshake #(
    .WIDTH (BUNDLE_W)
  ) u_bundle_to_rb (
    .src_clk   (clk_fab),
    .src_rst_n (fab_rst_n),
    .src_send  (bundle_send),
    .src_data  (bundle_src),
    .src_idle  (bundle_idle),
    .dst_clk   (clk_rb),
    .dst_rst_n (rb_rst_n),
    .dst_load  (bundle_load),
    .dst_data  (bundle_dst)
  );

  assign {rb_sequence, rb_enable, rb_flush, rb_invalidate, rb_surface_base, rb_surface_pitch,
          rb_force_on, rb_idle_cycles, rb_event_slice, rb_event_number} = bundle_dst;

  zrb_rb_config u_rb (
    .clk                    (clk_rb),
    .rst_n                  (rb_rst_n),
    .bundle_load            (bundle_load),
    .bundle_sequence        (rb_sequence),
    .bundle_enable          (rb_enable),
    .bundle_flush           (rb_flush),
    .bundle_invalidate      (rb_invalidate),
    .bundle_surface_base    (rb_surface_base),
    .bundle_surface_pitch   (rb_surface_pitch),
    .bundle_force_on        (rb_force_on),
    .bundle_idle_cycles     (rb_idle_cycles),
    .bundle_event_slice     (rb_event_slice),
    .bundle_event_number    (rb_event_number),
    .refresh_request        (refresh_request),
    .accept_enable          (accept_enable),
    .accept_next            (accept_next),
    .cfg_surface_base       (cfg_surface_base),
    .cfg_surface_pitch      (cfg_surface_pitch),
    .cfg_alloc_hold         (cfg_alloc_hold),
    .cfg_force_on           (cfg_force_on),
    .cfg_idle_cycles        (cfg_idle_cycles),
    .cfg_event_number       (cfg_event_number),
    .cmd_flush              (cmd_flush),
    .cmd_invalidate         (cmd_invalidate),
    .cmd_next               (cmd_next),
    .event_wake             (event_wake),
    .slice_open             (slice_open),
    .slice_lines_valid      (slice_lines_valid),
    .slice_cmd_busy         (slice_cmd_busy),
    .slice_misroute         (slice_misroute),
    .slice_event_count      (slice_event_count),
    .status_idle            (status_idle),
    .status_send            (status_send),
    .status_sequence        (rb_status_sequence),
    .status_surface_pending (rb_status_surface_pending),
    .status_cmd_busy        (rb_status_cmd_busy),
    .status_lines_valid     (rb_status_lines_valid),
    .status_clock_running   (rb_status_clock_running),
    .status_misroute        (rb_status_misroute),
    .status_event_count     (rb_status_event_count)
  );

  zrb_sync u_refresh_sync (
    .clk (clk_fab),
    .d   (refresh_request),
    .q   (refresh_fab)
  );

  assign status_src = {rb_status_sequence, rb_status_surface_pending, rb_status_cmd_busy,
                       rb_status_lines_valid, rb_status_clock_running, rb_status_misroute,
                       rb_status_event_count};

  // a status transfer that arrives during rst_fab_n is dropped, so that none sent before
  // that reset is loaded after it
  zrb_handshake #(
    .WIDTH         (STATUS_W),
    .DROP_IN_RESET (1'b1)
  ) u_status_to_fab (
    .src_clk   (clk_rb),
    .src_rst_n (rb_rst_n),
    .src_send  (status_send),
    .src_data  (status_src),
    .src_idle  (status_idle),
    .dst_clk   (clk_fab),
    .dst_rst_n (fab_rst_n),
    .dst_load  (status_load),
    .dst_data  (status_dst)
  );

  assign {fab_status_sequence, fab_status_surface_pending, fab_status_cmd_busy,
          fab_status_lines_valid, fab_status_clock_running, fab_status_misroute,
          fab_status_event_count} = status_dst;

endmodule
