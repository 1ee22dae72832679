module zrb_test_pipe
  import zrb_pkg::*;
(
  input  logic               clk_rb,
  input  logic               rst_rb_n,
  input  logic [2:0]         slice_id,

  // rasterizer port
  input  logic               rz_quad_valid,
  output logic               rz_quad_ready,
  input  logic [QUAD_W-1:0]  rz_quad_data,
  output logic               rz_pass_valid,
  input  logic               rz_pass_ready,
  output logic [PASS_W-1:0]  rz_pass_mask,

  // control
  input  logic               starve,
  input  logic               new_block,
  input  logic [3:0]         urgent_banks,

  // tag lookup and allocation
  output logic [18:0]        lookup_tile,
  input  logic               lookup_hit,
  input  logic [5:0]         lookup_line,
  input  logic               lookup_filling,
  input  logic               lookup_parked,
  output logic               lookup_live,
  output logic               alloc_request,
  input  logic               alloc_grant,
  input  logic [5:0]         alloc_line,
  output logic               park_valid,
  output logic [5:0]         park_line,
  output logic               replay_go,
  output logic [5:0]         replay_line,
  input  logic               fill_done_valid,
  input  logic [5:0]         fill_done_line,

  // pending-write counters
  output logic               counter_valid,
  output logic               counter_decrement,
  output logic [5:0]         counter_line,
  output logic [1:0]         counter_bank,
  output logic [1:0]         counter_quad,
  output logic [3:0]         counter_mask,
  output logic [22:0]        counter_address,
  input  logic               counter_room,

  // banks
  output logic               t2_valid,
  output logic [1:0]         t2_bank,
  output logic [7:0]         t2_row,
  output logic               t5_write,
  output logic [1:0]         t5_bank,
  output logic [7:0]         t5_row,
  output logic [127:0]       t5_depth,
  output logic [31:0]        t5_stencil,
  input  logic [3:0][127:0]  bank_depth,
  input  logic [3:0][31:0]   bank_stencil,

  // stages seen by the tag store and the readback lanes
  output logic               t3_valid,
  output logic [5:0]         t3_line,
  output logic               t4_valid,
  output logic [127:0]       t4_depth,
  output logic [31:0]        t4_stencil,
  output logic [1:0]         t4_bank,
  output logic [7:0]         t4_row,
  output logic               t5_valid,
  output logic [1:0]         skid_valid,
  output logic [1:0][22:0]   skid_address,
  output logic [1:0][3:0]    skid_cover,

  // events and status
  output logic               err_misroute,
  output logic               event_quad,
  output logic               event_miss,
  output logic               event_conflict,
  output logic               pipe_event,
  output logic               drained,
  output logic               busy
);

  localparam int PAYLOAD_W = QUAD_W - QD_DEPTH;
  localparam int COVER = QD_COVER - QD_DEPTH;
  localparam int DWRITE = QD_DWRITE - QD_DEPTH;
  localparam int DTEST = QD_DTEST - QD_DEPTH;
  localparam int SENABLE = QD_SENABLE - QD_DEPTH;
  localparam int SWMASK = QD_SWMASK - QD_DEPTH;

  function automatic logic may_write(input logic [PAYLOAD_W-1:0] payload);
    return (|payload[COVER +: 4]) & ((payload[DTEST] & payload[DWRITE]) | (payload[SENABLE] & (|payload[SWMASK +: 8])));
  endfunction

  // pass mask entries, reserved at acceptance
  logic       accept;
  logic [3:0] pass_index;
  logic       pass_room;
  logic       pass_empty;
  logic [1:0]       pass_write;
  logic [1:0][3:0]  pass_write_index;
  logic [1:0][15:0] pass_write_mask;

  assign accept = rz_quad_valid & rz_quad_ready;

  zrb_pass_fifo u_pass (
    .clk_rb        (clk_rb),
    .rst_rb_n      (rst_rb_n),
    .reserve       (accept),
    .reserve_index (pass_index),
    .room_next     (pass_room),
    .write_valid   (pass_write),
    .write_index   (pass_write_index),
    .write_mask    (pass_write_mask),
    .pass_valid    (rz_pass_valid),
    .pass_ready    (rz_pass_ready),
    .pass_mask     (rz_pass_mask),
    .empty         (pass_empty)
  );

  // input skid of two entries; a pop moves only the head pointer, because it comes late from the lookup
  logic [1:0]                skid_misroute;
  logic [1:0][PAYLOAD_W-1:0] skid_payload;
  logic [1:0][3:0]           skid_pass;
  logic [12:0]               in_qx;
  logic [12:0]               in_qy;
  logic                      skid_head;
  logic                      skid_tail;
  logic [1:0]                skid_count;
  logic [1:0]                skid_count_next;
  logic                      pop_new;
  logic                      head_valid;
  logic                      head_misroute;
  logic [22:0]               head_address;
  logic [PAYLOAD_W-1:0]      head_payload;
  logic [3:0]                head_pass;
  logic [22:0]               in_address;
  logic                      in_misroute;

  assign in_qx = rz_quad_data[QD_QX +: 13];
  assign in_qy = rz_quad_data[QD_QY +: 13];
  assign skid_count = 2'(skid_valid[0]) + 2'(skid_valid[1]);
  assign skid_count_next = skid_count - 2'(pop_new) + 2'(accept);

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      skid_valid <= '0;
      skid_head <= 1'b0;
      skid_tail <= 1'b0;
      rz_quad_ready <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (accept && skid_tail == 1'(i)) begin
          skid_valid[i] <= 1'b1;
        end else if (pop_new && skid_head == 1'(i)) begin
          skid_valid[i] <= 1'b0;
        end
      end
      if (accept) begin
        skid_tail <= ~skid_tail;
      end
      if (pop_new) begin
        skid_head <= ~skid_head;
      end
      rz_quad_ready <= (skid_count_next != 2'd2) & pass_room & ~starve;
    end
  end

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < 2; i++) begin
      if (accept && skid_tail == 1'(i)) begin
        skid_misroute[i] <= in_misroute;
        skid_address[i] <= in_address;
        skid_payload[i] <= rz_quad_data[QUAD_W-1:QD_DEPTH];
        skid_pass[i] <= pass_index;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      skid_cover[i] = skid_payload[i][COVER +: 4];
    end
  end

  // the head address and misroute flag also sit in their own register, which feeds the tag lookup
  assign in_address = {in_qy[12:3], in_qx[12:4], in_qy[1:0], in_qx[1:0]};
  assign in_misroute = ({in_qy[2], in_qx[3:2]} != slice_id);

  always_ff @(posedge clk_rb) begin
    if (pop_new) begin
      head_address <= skid_valid[~skid_head] ? skid_address[~skid_head] : in_address;
      head_misroute <= skid_valid[~skid_head] ? skid_misroute[~skid_head] : in_misroute;
    end else if (!head_valid) begin
      head_address <= in_address;
      head_misroute <= in_misroute;
    end
  end

  assign head_valid = skid_valid[skid_head];
  assign head_payload = skid_payload[skid_head];
  assign head_pass = skid_pass[skid_head];

  // wait list
  logic                 wait_valid;
  logic [PAYLOAD_W+3:0] wait_data;
  logic [1:0]           wait_bank;
  logic [1:0]           wait_quad;
  logic                 wait_full;
  logic                 wait_empty;
  logic                 park_ready;

  // T1 decision: replays go first, in order, ahead of new quads
  logic [1:0] head_bank;
  logic [1:0] head_quad;
  logic       t4_may_write;
  logic       replay_blocked;
  logic       new_try;
  logic       drop;
  logic       new_live;
  logic       hit_clean;
  logic       proceed;
  logic       park_hit;
  logic       park_miss;
  logic       t2_load;

  function automatic logic bank_blocked(input logic [1:0] bank, input logic t4_v, input logic t4_w, input logic [1:0] t4_b, input logic [3:0] urgent);
    return (t4_v & t4_w & (t4_b == bank)) | urgent[bank];
  endfunction

  assign head_bank = {head_address[2], head_address[0]};
  assign head_quad = {head_address[3], head_address[1]};
  assign lookup_tile = head_address[22:4];

  assign replay_blocked = bank_blocked(wait_bank, t4_valid, t4_may_write, t4_bank, urgent_banks);
  assign replay_go = wait_valid & ~replay_blocked & counter_room;
  assign new_try = ~wait_valid & head_valid;
  assign drop = new_try & head_misroute;
  assign new_live = new_try & ~head_misroute & ~new_block;
  assign hit_clean = new_live & lookup_hit & ~lookup_filling & ~lookup_parked;
  assign proceed = hit_clean & ~bank_blocked(head_bank, t4_valid, t4_may_write, t4_bank, urgent_banks);
  assign park_hit = new_live & lookup_hit & (lookup_filling | lookup_parked) & ~wait_full & counter_room;
  assign alloc_request = new_live & ~lookup_hit & ~wait_full & counter_room;
  assign park_miss = alloc_request & alloc_grant;
  assign park_valid = park_hit | park_miss;
  assign park_line = lookup_hit ? lookup_line : alloc_line;
  assign park_ready = lookup_hit & (~lookup_filling | (fill_done_valid & fill_done_line == lookup_line));
  assign pop_new = drop | proceed | park_valid;
  assign t2_load = replay_go | proceed;
  assign lookup_live = new_live;

  zrb_wait_list #(
    .DATA_W (PAYLOAD_W + 4)
  ) u_wait (
    .clk_rb          (clk_rb),
    .rst_rb_n        (rst_rb_n),
    .capture         (head_valid),
    .push            (park_valid),
    .push_data       ({head_pass, head_payload}),
    .push_line       (park_line),
    .push_bank       (head_bank),
    .push_quad       (head_quad),
    .push_ready      (park_ready),
    .pop             (replay_go),
    .replay_valid    (wait_valid),
    .replay_data     (wait_data),
    .replay_line     (replay_line),
    .replay_bank     (wait_bank),
    .replay_quad     (wait_quad),
    .fill_done_valid (fill_done_valid),
    .fill_done_line  (fill_done_line),
    .full            (wait_full),
    .empty           (wait_empty)
  );

  // counter updates: increment on parking, decrement on replay
  assign counter_valid = replay_go | park_valid;
  assign counter_decrement = replay_go;
  assign counter_line = replay_go ? replay_line : park_line;
  assign counter_bank = replay_go ? wait_bank : head_bank;
  assign counter_quad = replay_go ? wait_quad : head_quad;
  assign counter_mask = replay_go ? wait_data[COVER +: 4] : head_payload[COVER +: 4];
  assign counter_address = head_address;

  // T2: bank read
  logic [PAYLOAD_W-1:0] t2_payload;
  logic [3:0]           t2_pass;
  logic                 t2_may_write;

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= t2_load;
    end
  end

  // the stage is loaded ahead of the late proceed decision, and only its valid bit waits for it
  always_ff @(posedge clk_rb) begin
    if (wait_valid) begin
      t2_payload <= wait_data[PAYLOAD_W-1:0];
      t2_pass <= wait_data[PAYLOAD_W +: 4];
      t2_row <= {replay_line, wait_quad};
      t2_bank <= wait_bank;
      t2_may_write <= may_write(wait_data[PAYLOAD_W-1:0]);
    end else if (head_valid) begin
      t2_payload <= head_payload;
      t2_pass <= head_pass;
      t2_row <= {lookup_line, head_quad};
      t2_bank <= head_bank;
      t2_may_write <= may_write(head_payload);
    end
  end


  // T3: registered bank read data
  logic [PAYLOAD_W-1:0] t3_payload;
  logic [7:0]           t3_row;
  logic [3:0]           t3_pass;
  logic [1:0]           t3_bank;
  logic                 t3_may_write;

  assign t3_line = t3_row[7:2];

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (t2_valid) begin
      t3_payload <= t2_payload;
      t3_pass <= t2_pass;
      t3_row <= t2_row;
      t3_bank <= t2_bank;
      t3_may_write <= t2_may_write;
    end
  end

  // T4: depth and stencil test on the bypassed row
  logic [PAYLOAD_W-1:0] t4_payload;
  logic [3:0]           t4_pass;
  logic [127:0]         stored_depth;
  logic [31:0]          stored_stencil;
  logic                 from_t4;
  logic                 from_t5;
  logic [127:0]         result_depth;
  logic [31:0]          result_stencil;
  logic [15:0]          result_pass;
  logic                 result_written;

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      t4_valid <= 1'b0;
    end else begin
      t4_valid <= t3_valid;
    end
  end

  // bypass: the row read in T2 misses the writes of the quads then in T3 and T4, which are now in
  // T4 and T5. The younger one wins. A quad's result is its whole row, equal to the row it found when
  // it writes nothing, so the select needs only the address compare and the register starts T4.
  assign from_t4 = t4_valid & (t4_row == t3_row) & (t4_bank == t3_bank);
  assign from_t5 = t5_valid & (t5_row == t3_row) & (t5_bank == t3_bank);

  always_ff @(posedge clk_rb) begin
    if (t3_valid) begin
      t4_payload <= t3_payload;
      t4_pass <= t3_pass;
      t4_row <= t3_row;
      t4_bank <= t3_bank;
      t4_may_write <= t3_may_write;
      if (from_t4) begin
        stored_depth <= result_depth;
        stored_stencil <= result_stencil;
      end else if (from_t5) begin
        stored_depth <= t5_depth;
        stored_stencil <= t5_stencil;
      end else begin
        stored_depth <= bank_depth[t3_bank];
        stored_stencil <= bank_stencil[t3_bank];
      end
    end
  end

  zrb_quad_test u_test (
    .payload        (t4_payload),
    .stored_depth   (stored_depth),
    .stored_stencil (stored_stencil),
    .result_depth   (result_depth),
    .result_stencil (result_stencil),
    .pass_mask      (result_pass),
    .written        (result_written)
  );

  // T5: bank write and pass mask
  logic [15:0] t5_pass_mask;
  logic [3:0]  t5_pass;

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      t5_valid <= 1'b0;
      t5_write <= 1'b0;
    end else begin
      t5_valid <= t4_valid;
      t5_write <= t4_valid & result_written;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (t4_valid) begin
      t5_row <= t4_row;
      t5_bank <= t4_bank;
      t5_depth <= result_depth;
      t5_stencil <= result_stencil;
      t5_pass_mask <= result_pass;
      t5_pass <= t4_pass;
    end
  end

  assign t4_depth = result_depth;
  assign t4_stencil = result_stencil;

  assign pass_write[0] = t5_valid;
  assign pass_write_index[0] = t5_pass;
  assign pass_write_mask[0] = t5_pass_mask;
  assign pass_write[1] = drop;
  assign pass_write_index[1] = head_pass;
  assign pass_write_mask[1] = '0;

  // events and status
  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      err_misroute <= 1'b0;
    end else begin
      err_misroute <= drop;
    end
  end

  assign event_quad = accept;
  assign event_miss = park_miss;
  assign event_conflict = (wait_valid & replay_blocked) | (hit_clean & ~proceed);
  assign pipe_event = t2_valid | park_valid | drop;
  assign drained = wait_empty & ~t2_valid & ~t3_valid & ~t4_valid & ~t5_valid;
  assign busy = ~drained | head_valid | ~pass_empty;

endmodule
