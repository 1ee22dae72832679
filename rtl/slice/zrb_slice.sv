module zrb_slice
  import zrb_pkg::*;
#(
  parameter int RBQ_DEPTH = 8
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

  // local copies of the configuration, so that no spine input drives deep logic
  logic        alloc_hold;
  logic [31:0] surface_base;
  logic [15:0] surface_pitch;
  logic [2:0]  slice;

  // the top changes the surface only while cfg_alloc_hold is high and no line is valid
  always_ff @(posedge clk_rb) begin
    if (cfg_alloc_hold || !stat_lines_valid) begin
      surface_base <= cfg_surface_base;
      surface_pitch <= cfg_surface_pitch;
    end
    slice <= slice_id;
  end

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      alloc_hold <= 1'b1;
    end else begin
      alloc_hold <= cfg_alloc_hold;
    end
  end

  // registered wake events for the readback path
  logic       fill_done_valid;
  logic [5:0] fill_done_line;
  logic       parked_zero_valid;
  logic [5:0] parked_zero_line;
  logic       pipe_event;
  logic       alloc_possible;
  logic       wake_fill;
  logic [5:0] wake_fill_line;
  logic       wake_parked;
  logic [5:0] wake_parked_line;
  logic       wake_pipe;
  logic       wake_alloc;
  logic       park_written;

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      wake_fill <= 1'b0;
      wake_parked <= 1'b0;
      wake_pipe <= 1'b0;
      wake_alloc <= 1'b0;
    end else begin
      wake_fill <= fill_done_valid;
      wake_parked <= parked_zero_valid;
      wake_pipe <= pipe_event | park_written;
      wake_alloc <= alloc_possible;
    end
  end

  always_ff @(posedge clk_rb) begin
    wake_fill_line <= fill_done_line;
    wake_parked_line <= parked_zero_line;
  end

  // test pipe
  logic        queue_starve;
  logic        fill_starve;
  logic        command_block;
  logic [3:0]  urgent_banks;
  logic [2:0][3:0][18:0] lookup_tile;
  logic [18:0]      t1_tile;
  logic [2:0]       lookup_hit;
  logic [2:0][5:0]  lookup_line;
  logic [2:0]       lookup_filling;
  logic [2:0]       lookup_parked;
  logic [2:0]       lookup_live;
  logic [2:0]       alloc_request;
  logic [2:0]       alloc_done;
  logic [1:0]       lane_alloc_owner;
  logic [5:0]       alloc_line;
  logic             new_valid;
  logic [5:0]       new_line;
  logic [18:0]      new_tile;
  logic             new_evict;
  logic [18:0]      new_victim_tile;
  logic             park_valid;
  logic [5:0]       park_line;
  logic             replay_go;
  logic [5:0]       replay_line;

  logic        counter_valid;
  logic        counter_decrement;
  logic [5:0]  counter_line;
  logic [1:0]  counter_bank;
  logic [1:0]  counter_quad;
  logic [3:0]  counter_mask;
  logic [22:0] counter_address;
  logic        counter_room;
  logic        counter_empty;

  logic         t2_valid;
  logic [1:0]   t2_bank;
  logic [7:0]   t2_row;
  logic         t3_valid;
  logic [5:0]   t3_line;
  logic         t4_valid;
  logic [127:0] t4_depth;
  logic [31:0]  t4_stencil;
  logic [1:0]   t4_bank;
  logic [7:0]   t4_row;
  logic         t5_valid;
  logic         t5_write;
  logic [1:0]   t5_bank;
  logic [7:0]   t5_row;
  logic [127:0] t5_depth;
  logic [31:0]  t5_stencil;
  logic [1:0]       skid_valid;
  logic [1:0][22:0] skid_address;
  logic [1:0][3:0]  skid_cover;
  logic [3:0][127:0] bank_depth;
  logic [3:0][31:0]  bank_stencil;

  logic event_quad;
  logic event_miss;
  logic event_conflict;
  logic pipe_drained;
  logic pipe_busy;

  zrb_test_pipe u_test (
    .clk_rb            (clk_rb),
    .rst_rb_n          (rst_rb_n),
    .slice_id          (slice),
    .rz_quad_valid     (rz_quad_valid),
    .rz_quad_ready     (rz_quad_ready),
    .rz_quad_data      (rz_quad_data),
    .rz_pass_valid     (rz_pass_valid),
    .rz_pass_ready     (rz_pass_ready),
    .rz_pass_mask      (rz_pass_mask),
    .starve            (queue_starve | fill_starve),
    .new_block         (command_block),
    .urgent_banks      (urgent_banks),
    .lookup_tile       (t1_tile),
    .lookup_hit        (lookup_hit[0]),
    .lookup_line       (lookup_line[0]),
    .lookup_filling    (lookup_filling[0]),
    .lookup_parked     (lookup_parked[0]),
    .lookup_live       (lookup_live[0]),
    .alloc_request     (alloc_request[0]),
    .alloc_grant       (alloc_done[0]),
    .alloc_line        (alloc_line),
    .park_valid        (park_valid),
    .park_line         (park_line),
    .replay_go         (replay_go),
    .replay_line       (replay_line),
    .fill_done_valid   (fill_done_valid),
    .fill_done_line    (fill_done_line),
    .counter_valid     (counter_valid),
    .counter_decrement (counter_decrement),
    .counter_line      (counter_line),
    .counter_bank      (counter_bank),
    .counter_quad      (counter_quad),
    .counter_mask      (counter_mask),
    .counter_address   (counter_address),
    .counter_room      (counter_room),
    .t2_valid          (t2_valid),
    .t2_bank           (t2_bank),
    .t2_row            (t2_row),
    .t5_write          (t5_write),
    .t5_bank           (t5_bank),
    .t5_row            (t5_row),
    .t5_depth          (t5_depth),
    .t5_stencil        (t5_stencil),
    .bank_depth        (bank_depth),
    .bank_stencil      (bank_stencil),
    .t3_valid          (t3_valid),
    .t3_line           (t3_line),
    .t4_valid          (t4_valid),
    .t4_depth          (t4_depth),
    .t4_stencil        (t4_stencil),
    .t4_bank           (t4_bank),
    .t4_row            (t4_row),
    .t5_valid          (t5_valid),
    .skid_valid        (skid_valid),
    .skid_address      (skid_address),
    .skid_cover        (skid_cover),
    .err_misroute      (err_misroute),
    .event_quad        (event_quad),
    .event_miss        (event_miss),
    .event_conflict    (event_conflict),
    .pipe_event        (pipe_event),
    .drained           (pipe_drained),
    .busy              (pipe_busy)
  );

  // T1's head address has a register of its own already, which serves all 64 lines
  assign lookup_tile[0] = {4{t1_tile}};

  // tags
  logic [2:0]  idle_slots;
  logic        walk_valid;
  logic        walk_dirty;
  logic [18:0] walk_tile;
  logic [5:0]  walk_line;
  logic        invalidate;
  logic        write_back;
  logic        lines_valid;

  zrb_tag_store u_tags (
    .clk_rb            (clk_rb),
    .rst_rb_n          (rst_rb_n),
    .lookup_tile       (lookup_tile),
    .lookup_hit        (lookup_hit),
    .lookup_line       (lookup_line),
    .lookup_filling    (lookup_filling),
    .lookup_parked     (lookup_parked),
    .lookup_live       (lookup_live),
    .alloc_enable      ((idle_slots > 3'(new_valid)) & counter_room & ~alloc_hold & ~command_block),
    .alloc_request     (alloc_request),
    .alloc_done        (alloc_done),
    .lane_alloc_owner  (lane_alloc_owner),
    .alloc_line        (alloc_line),
    .alloc_possible    (alloc_possible),
    .new_valid         (new_valid),
    .new_line          (new_line),
    .new_tile          (new_tile),
    .new_evict         (new_evict),
    .new_victim_tile   (new_victim_tile),
    .park_valid        (park_valid),
    .park_line         (park_line),
    .replay_valid      (replay_go),
    .replay_line       (replay_line),
    .parked_zero_valid (parked_zero_valid),
    .parked_zero_line  (parked_zero_line),
    .stage_valid       ({t5_valid, t4_valid, t3_valid, t2_valid}),
    .stage_line        ({t5_row[7:2], t4_row[7:2], t3_line, t2_row[7:2]}),
    .dirty_valid       (t5_write),
    .dirty_line        (t5_row[7:2]),
    .fill_done_valid   (fill_done_valid),
    .fill_done_line    (fill_done_line),
    .walk_active       (command_block),
    .walk_line         (walk_line),
    .walk_valid        (walk_valid),
    .walk_dirty        (walk_dirty),
    .walk_tile         (walk_tile),
    .invalidate        (invalidate),
    .lines_valid       (lines_valid)
  );

  // pending-write counters
  logic [1:0]       counter_read_request;
  logic [1:0]       counter_read_macro;
  logic [1:0][6:0]  counter_read_row;
  logic [1:0]       counter_read_grant;
  logic [1:0][63:0] counter_read_data;
  logic             counter_conflict;
  logic             lane_order;
  logic [1:0][22:0] compare_address;
  logic [1:0][3:0]  compare_mask;
  logic [1:0]       counter_blocked;

  zrb_counter_unit u_counters (
    .clk_rb        (clk_rb),
    .rst_rb_n      (rst_rb_n),
    .op_valid      (counter_valid),
    .op_decrement  (counter_decrement),
    .op_line       (counter_line),
    .op_bank       (counter_bank),
    .op_quad       (counter_quad),
    .op_mask       (counter_mask),
    .op_address    (counter_address),
    .clear_valid   (new_valid),
    .clear_line    (new_line),
    .room          (counter_room),
    .empty         (counter_empty),
    .park_written  (park_written),
    .read_request  (counter_read_request),
    .read_macro    (counter_read_macro),
    .read_row      (counter_read_row),
    .read_grant    (counter_read_grant),
    .read_data     (counter_read_data),
    .lane_order    (lane_order),
    .read_conflict (counter_conflict),
    .lane_address  (compare_address),
    .lane_mask     (compare_mask),
    .lane_blocked  (counter_blocked)
  );

  // readback lanes
  logic [1:0]                req_valid;
  logic [1:0][RB_REQ_W-1:0]  req_data;
  logic [1:0]                req_credit;
  logic [1:0]                rsp_valid;
  logic [1:0]                rsp_more;
  logic [1:0][RB_RSP_W-1:0]  rsp_data;
  logic [1:0]                rsp_grant;

  logic [1:0]       retry_valid;
  logic [1:0][42:0] retry_request;
  logic [1:0][4:0]  retry_index;
  logic [1:0]       retry_refused;
  logic [1:0]       retry_take;
  logic [1:0]       queue_room;
  logic [1:0]       new_issue;
  logic [1:0]       new_done;
  logic [1:0]       queue_write;
  logic [1:0]       queue_new;
  logic [1:0][4:0]  queue_index;
  logic [1:0][42:0] queue_request;
  logic [1:0][1:0]  queue_reason;
  logic [1:0][5:0]  queue_line;
  logic [1:0]       queue_fill;
  logic [1:0]       queue_refused;
  logic [1:0]       queue_free;
  logic             queue_empty;

  logic [1:0]       lane_bank_request;
  logic [1:0][1:0]  lane_bank;
  logic [1:0][7:0]  lane_row;
  logic [1:0]       lane_refused;
  logic [1:0]       lane_bank_grant;
  logic             lane_conflict;
  logic [1:0]       lane_miss;
  logic [1:0]       lane_queued;
  logic [1:0]       lane_stalled;
  logic [1:0]       lane_busy;

  assign req_valid = {rb1_req_valid, rb0_req_valid};
  assign req_data = {rb1_req_data, rb0_req_data};
  assign rsp_grant = {rb1_rsp_grant, rb0_rsp_grant};
  assign rb0_req_credit = req_credit[0];
  assign rb1_req_credit = req_credit[1];
  assign rb0_rsp_valid = rsp_valid[0];
  assign rb1_rsp_valid = rsp_valid[1];
  assign rb0_rsp_more = rsp_more[0];
  assign rb1_rsp_more = rsp_more[1];
  assign rb0_rsp_data = rsp_data[0];
  assign rb1_rsp_data = rsp_data[1];

  for (genvar p = 0; p < 2; p++) begin : g_lane
    zrb_readback_lane u_lane (
      .clk_rb            (clk_rb),
      .rst_rb_n          (rst_rb_n),
      .req_valid         (req_valid[p]),
      .req_data          (req_data[p]),
      .req_credit        (req_credit[p]),
      .retry_valid       (retry_valid[p]),
      .retry_request     (retry_request[p]),
      .retry_index       (retry_index[p]),
      .retry_refused     (retry_refused[p]),
      .retry_take        (retry_take[p]),
      .queue_room        (queue_room[p]),
      .new_issue         (new_issue[p]),
      .new_done          (new_done[p]),
      .lookup_tile       (lookup_tile[p + 1]),
      .lookup_hit        (lookup_hit[p + 1]),
      .lookup_line       (lookup_line[p + 1]),
      .lookup_filling    (lookup_filling[p + 1]),
      .lookup_parked     (lookup_parked[p + 1]),
      .lookup_live       (lookup_live[p + 1]),
      .alloc_request     (alloc_request[p + 1]),
      .alloc_done        (alloc_done[p + 1]),
      .alloc_owner       (lane_alloc_owner[p]),
      .alloc_line        (alloc_line),
      .bank_request      (lane_bank_request[p]),
      .bank_select       (lane_bank[p]),
      .bank_row          (lane_row[p]),
      .bank_refused      (lane_refused[p]),
      .bank_grant        (lane_bank_grant[p]),
      .bank_depth        (bank_depth),
      .bank_stencil      (bank_stencil),
      .counter_request   (counter_read_request[p]),
      .counter_macro     (counter_read_macro[p]),
      .counter_row       (counter_read_row[p]),
      .counter_grant     (counter_read_grant[p]),
      .counter_data      (counter_read_data),
      .compare_address   (compare_address[p]),
      .compare_mask      (compare_mask[p]),
      .counter_blocked   (counter_blocked[p]),
      .skid_valid        (skid_valid),
      .skid_address      (skid_address),
      .skid_cover        (skid_cover),
      .t4_valid          (t4_valid),
      .t4_row            (t4_row),
      .t4_bank           (t4_bank),
      .t4_depth          (t4_depth),
      .t4_stencil        (t4_stencil),
      .t5_valid          (t5_valid),
      .t5_row            (t5_row),
      .t5_bank           (t5_bank),
      .t5_depth          (t5_depth),
      .t5_stencil        (t5_stencil),
      .fill_done_valid   (wake_fill),
      .fill_done_line    (wake_fill_line),
      .parked_zero_valid (wake_parked),
      .parked_zero_line  (wake_parked_line),
      .pipe_event        (wake_pipe),
      .alloc_possible    (wake_alloc),
      .queue_write       (queue_write[p]),
      .queue_new         (queue_new[p]),
      .queue_index       (queue_index[p]),
      .queue_request     (queue_request[p]),
      .queue_reason      (queue_reason[p]),
      .queue_line        (queue_line[p]),
      .queue_fill        (queue_fill[p]),
      .queue_refused     (queue_refused[p]),
      .queue_free        (queue_free[p]),
      .rsp_valid         (rsp_valid[p]),
      .rsp_more          (rsp_more[p]),
      .rsp_data          (rsp_data[p]),
      .rsp_grant         (rsp_grant[p]),
      .event_miss        (lane_miss[p]),
      .event_queued      (lane_queued[p]),
      .event_conflict    (lane_stalled[p]),
      .busy              (lane_busy[p])
    );
  end

  // readback queues, one a lane
  logic [1:0] queue_starves;
  logic [1:0] queue_empties;

  for (genvar p = 0; p < 2; p++) begin : g_queue
    zrb_readback_queue #(
      .DEPTH ((RBQ_DEPTH + 1 - p) / 2)
    ) u_queue (
      .clk_rb            (clk_rb),
      .rst_rb_n          (rst_rb_n),
      .write             (queue_write[p]),
      .write_new         (queue_new[p]),
      .write_index       (queue_index[p]),
      .write_request     (queue_request[p]),
      .write_reason      (queue_reason[p]),
      .write_line        (queue_line[p]),
      .write_fill        (queue_fill[p]),
      .write_refused     (queue_refused[p]),
      .free              (queue_free[p]),
      .new_issue         (new_issue[p]),
      .new_done          (new_done[p]),
      .room              (queue_room[p]),
      .retry_valid       (retry_valid[p]),
      .retry_request     (retry_request[p]),
      .retry_index       (retry_index[p]),
      .retry_refused     (retry_refused[p]),
      .retry_take        (retry_take[p]),
      .fill_done_valid   (wake_fill),
      .fill_done_line    (wake_fill_line),
      .parked_zero_valid (wake_parked),
      .parked_zero_line  (wake_parked_line),
      .pipe_event        (wake_pipe),
      .alloc_possible    (wake_alloc),
      .starve            (queue_starves[p]),
      .empty             (queue_empties[p])
    );
  end

  assign queue_starve = |queue_starves;
  assign queue_empty = &queue_empties;

  // banks
  logic [3:0]        fill_write_request;
  logic [3:0][7:0]   fill_write_row;
  logic [3:0]        fill_write_stencil;
  logic [3:0][127:0] fill_write_depth;
  logic [3:0][31:0]  fill_write_stencil_data;
  logic [3:0]        fill_write_grant;
  logic [3:0]        evict_read_request;
  logic [3:0][7:0]   evict_read_row;
  logic [3:0]        evict_read_stencil;
  logic [3:0]        evict_read_grant;

  zrb_bank_array u_banks (
    .clk_rb            (clk_rb),
    .rst_rb_n          (rst_rb_n),
    .t5_write          (t5_write),
    .t5_bank           (t5_bank),
    .t5_row            (t5_row),
    .t5_depth          (t5_depth),
    .t5_stencil        (t5_stencil),
    .t2_valid          (t2_valid),
    .t2_bank           (t2_bank),
    .t2_row            (t2_row),
    .fill_request      (fill_write_request),
    .fill_row          (fill_write_row),
    .fill_stencil      (fill_write_stencil),
    .fill_depth        (fill_write_depth),
    .fill_stencil_data (fill_write_stencil_data),
    .fill_grant        (fill_write_grant),
    .evict_request     (evict_read_request),
    .evict_row         (evict_read_row),
    .evict_stencil     (evict_read_stencil),
    .evict_grant       (evict_read_grant),
    .lane_request      (lane_bank_request),
    .lane_bank         (lane_bank),
    .lane_row          (lane_row),
    .lane_refused      (lane_refused),
    .lane_grant        (lane_bank_grant),
    .counter_conflict  (counter_conflict),
    .lane_order        (lane_order),
    .read_depth        (bank_depth),
    .read_stencil      (bank_stencil),
    .lane_conflict     (lane_conflict)
  );

  // fills and evicts
  logic        evict_start;
  logic [1:0]  evict_slot;
  logic [5:0]  evict_line_index;
  logic [31:0] evict_number;
  logic        evict_idle;
  logic        evict_finished;
  logic [1:0]  evict_finished_slot;
  logic        fill_idle;
  logic        fill_busy;

  zrb_fill_engine u_fill (
    .clk_rb              (clk_rb),
    .rst_rb_n            (rst_rb_n),
    .slice_id            (slice),
    .cfg_surface_base    (surface_base),
    .cfg_surface_pitch   (surface_pitch),
    .alloc_valid         (new_valid),
    .alloc_line          (new_line),
    .alloc_tile          (new_tile),
    .alloc_evict         (new_evict),
    .alloc_victim_tile   (new_victim_tile),
    .flush_valid         (write_back),
    .flush_line          (walk_line),
    .flush_tile          (walk_tile),
    .idle_slots          (idle_slots),
    .fill_req_valid      (fill_req_valid),
    .fill_req_line       (fill_req_line),
    .fill_req_id         (fill_req_id),
    .fill_req_grant      (fill_req_grant),
    .fill_valid          (fill_valid),
    .fill_data           (fill_data),
    .fill_id             (fill_id),
    .fill_credit         (fill_credit),
    .write_request       (fill_write_request),
    .write_row           (fill_write_row),
    .write_stencil       (fill_write_stencil),
    .write_depth         (fill_write_depth),
    .write_stencil_data  (fill_write_stencil_data),
    .write_grant         (fill_write_grant),
    .evict_start         (evict_start),
    .evict_slot          (evict_slot),
    .evict_line_index    (evict_line_index),
    .evict_number        (evict_number),
    .evict_idle          (evict_idle),
    .evict_finished      (evict_finished),
    .evict_finished_slot (evict_finished_slot),
    .fill_done_valid     (fill_done_valid),
    .fill_done_line      (fill_done_line),
    .starve              (fill_starve),
    .idle                (fill_idle),
    .busy                (fill_busy)
  );

  zrb_evict_engine u_evict (
    .clk_rb        (clk_rb),
    .rst_rb_n      (rst_rb_n),
    .start         (evict_start),
    .start_slot    (evict_slot),
    .start_line    (evict_line_index),
    .start_number  (evict_number),
    .idle          (evict_idle),
    .finished      (evict_finished),
    .finished_slot (evict_finished_slot),
    .read_request  (evict_read_request),
    .read_row      (evict_read_row),
    .read_stencil  (evict_read_stencil),
    .read_grant    (evict_read_grant),
    .bank_depth    (bank_depth),
    .bank_stencil  (bank_stencil),
    .urgent_banks  (urgent_banks),
    .evict_req     (evict_req),
    .evict_own     (evict_own),
    .evict_valid   (evict_valid),
    .evict_line    (evict_line),
    .evict_data    (evict_data),
    .evict_last    (evict_last),
    .evict_credit  (evict_credit),
    .evict_done    (evict_done)
  );

  // flush and invalidate
  logic command_busy;

  zrb_command u_command (
    .clk_rb         (clk_rb),
    .rst_rb_n       (rst_rb_n),
    .cmd_flush      (cmd_flush),
    .cmd_invalidate (cmd_invalidate),
    .drained        (pipe_drained & counter_empty),
    .slots_idle     (fill_idle),
    .slot_free      (idle_slots != 3'd0),
    .walk_line      (walk_line),
    .walk_valid     (walk_valid),
    .walk_dirty     (walk_dirty),
    .invalidate     (invalidate),
    .write_back     (write_back),
    .block          (command_block),
    .busy           (command_busy)
  );

  // event counters
  logic [EVENTS-1:0][1:0] increment;

  always_comb begin
    increment = '0;
    increment[EV_QUADS] = 2'(event_quad);
    increment[EV_QUAD_MISSES] = 2'(event_miss);
    increment[EV_READBACKS] = 2'(rb0_req_valid) + 2'(rb1_req_valid);
    increment[EV_READBACK_MISSES] = 2'(lane_miss[0]) + 2'(lane_miss[1]);
    increment[EV_READBACKS_QUEUED] = 2'(lane_queued[0]) + 2'(lane_queued[1]);
    increment[EV_FILLS] = 2'(fill_req_valid & fill_req_grant);
    increment[EV_EVICTS] = 2'(evict_valid & evict_last);
    increment[EV_BANK_CONFLICTS] = 2'(event_conflict) + 2'(lane_stalled[0]) + 2'(lane_stalled[1]);
  end

  zrb_event_counters u_events (
    .clk_rb    (clk_rb),
    .rst_rb_n  (rst_rb_n),
    .increment (increment),
    .select    (cfg_event_sel),
    .count     (event_count)
  );

  // status
  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      stat_lines_valid <= 1'b0;
      stat_busy <= 1'b0;
    end else begin
      stat_lines_valid <= lines_valid | ~fill_idle;
      stat_busy <= pipe_busy | ~counter_empty | (|lane_busy) | ~queue_empty | fill_busy | ~evict_idle | command_busy | cmd_flush | cmd_invalidate;
    end
  end

  assign stat_cmd_busy = command_busy;

  // scan chains are stitched after placement
  assign scan_out = '0;

  logic unused_inputs;

  assign unused_inputs = ^{scan_en, test_mode, scan_in, fill_last, lane_conflict};

endmodule
