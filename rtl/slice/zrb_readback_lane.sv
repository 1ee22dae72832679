module zrb_readback_lane
  import zrb_pkg::*;
(
  input  logic                clk_rb,
  input  logic                rst_rb_n,

  // requests from the top, one credit each
  input  logic                req_valid,
  input  logic [RB_REQ_W-1:0] req_data,
  output logic                req_credit,

  // retry from the readback queue
  input  logic                retry_valid,
  input  logic [42:0]         retry_request,
  input  logic [4:0]          retry_index,
  input  logic                retry_refused,
  output logic                retry_take,
  input  logic                queue_room,
  output logic                new_issue,
  output logic                new_done,

  // tag lookup and allocation
  output logic [3:0][18:0]    lookup_tile,
  input  logic                lookup_hit,
  input  logic [5:0]          lookup_line,
  input  logic                lookup_filling,
  input  logic                lookup_parked,
  output logic                lookup_live,
  output logic                alloc_request,
  input  logic                alloc_done,
  input  logic                alloc_owner,
  input  logic [5:0]          alloc_line,

  // bank read
  output logic                bank_request,
  output logic [1:0]          bank_select,
  output logic [7:0]          bank_row,
  output logic                bank_refused,
  input  logic                bank_grant,
  input  logic [3:0][127:0]   bank_depth,
  input  logic [3:0][31:0]    bank_stencil,

  // counter read
  output logic                counter_request,
  output logic                counter_macro,
  output logic [6:0]          counter_row,
  input  logic                counter_grant,
  input  logic [1:0][63:0]    counter_data,
  output logic [22:0]         compare_address,
  output logic [3:0]          compare_mask,
  input  logic                counter_blocked,

  // quads in the skid, which includes T1; a quad in T2 reads the bank of the same address in this
  // cycle with priority, so a readback of that address is refused by its bank read instead
  input  logic [1:0]          skid_valid,
  input  logic [1:0][22:0]    skid_address,
  input  logic [1:0][3:0]     skid_cover,

  // bypass sources
  input  logic                t4_valid,
  input  logic [7:0]          t4_row,
  input  logic [1:0]          t4_bank,
  input  logic [127:0]        t4_depth,
  input  logic [31:0]         t4_stencil,
  input  logic                t5_valid,
  input  logic [7:0]          t5_row,
  input  logic [1:0]          t5_bank,
  input  logic [127:0]        t5_depth,
  input  logic [31:0]         t5_stencil,

  // registered wake events
  input  logic                fill_done_valid,
  input  logic [5:0]          fill_done_line,
  input  logic                parked_zero_valid,
  input  logic [5:0]          parked_zero_line,
  input  logic                pipe_event,
  input  logic                alloc_possible,

  // refused readbacks
  output logic                queue_write,
  output logic                queue_new,
  output logic [4:0]          queue_index,
  output logic [42:0]         queue_request,
  output logic [1:0]          queue_reason,
  output logic [5:0]          queue_line,
  output logic                queue_fill,
  output logic                queue_refused,
  output logic                queue_free,

  // responses
  output logic                rsp_valid,
  output logic                rsp_more,
  output logic [RB_RSP_W-1:0] rsp_data,
  input  logic                rsp_grant,

  output logic                event_miss,
  output logic                event_queued,
  output logic                event_conflict,
  output logic                busy
);

  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_LINE = 2'd1;
  localparam logic [1:0] WAIT_PIPE = 2'd2;
  localparam logic [1:0] WAIT_ALLOC = 2'd3;

  // cycle 2 register, loaded from the readback queue first, then the input queue, then the port
  logic        response_room;
  logic        present;
  logic        issue;
  logic        advance;
  logic        l2_valid;
  logic        l2_retry;
  logic [4:0]  l2_index;
  logic        l2_refused;
  logic [42:0] request_next;
  logic [22:0] address;
  logic [3:0]  mask;
  logic [1:0]  bank;
  logic [1:0]  quad;
  logic        skid_match;
  logic        blocked;

  // input queue of {mask, tag, tile, quad}, head in entry 0
  logic [REQ_CREDITS-1:0][42:0] fifo;
  logic [2:0]                   fifo_count;
  logic [2:0]                   fifo_after_pop;
  logic                         fifo_pop;
  logic                         fifo_push;
  logic                         take_port;
  logic                         load_new;
  logic [42:0]                  incoming;
  logic [12:0]                  in_qx;
  logic [12:0]                  in_qy;

  assign in_qx = req_data[RQ_QX +: 13];
  assign in_qy = req_data[RQ_QY +: 13];
  assign incoming = {req_data[RQ_MASK +: 4], req_data[RQ_TAG +: TAG_W], in_qy[12:3], in_qx[12:4], in_qy[1:0], in_qx[1:0]};

  // a new request holds a readback queue entry from the time it enters the cycle 2 register
  assign advance = ~l2_valid | issue;
  assign retry_take = advance & retry_valid;
  assign load_new = advance & ~retry_valid & queue_room & ((fifo_count != 3'd0) | req_valid);
  assign fifo_pop = load_new & (fifo_count != 3'd0);
  assign take_port = load_new & (fifo_count == 3'd0);
  assign fifo_push = req_valid & ~take_port;
  assign fifo_after_pop = fifo_count - 3'(fifo_pop);

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      fifo_count <= '0;
      req_credit <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      fifo_count <= fifo_after_pop + 3'(fifo_push);
      req_credit <= issue & ~l2_retry;
      if (advance) begin
        l2_valid <= retry_valid | load_new;
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < REQ_CREDITS; i++) begin
      if (fifo_push && fifo_after_pop == 3'(i)) begin
        fifo[i] <= incoming;
      end else if (fifo_pop && i < REQ_CREDITS - 1) begin
        fifo[i] <= fifo[(i + 1) % REQ_CREDITS];
      end
    end
  end

  always_comb begin
    if (retry_valid) begin
      request_next = retry_request;
    end else if (fifo_count != 3'd0) begin
      request_next = fifo[0];
    end else begin
      request_next = incoming;
    end
  end

  // The cycle 2 tile also sits in four copies of the request register, loaded alike, each for the
  // compares of 16 lines of the lane's port of the tag store (the first also for the compare with
  // the line allocated in the previous cycle and the allocation's tile), so that each copy is placed
  // with its lines. One register drove the 64-tag compare, which spans much of the slice, the
  // counter unit's compare and the lane, through eight slew buffers (run S12 at SS: -153.0 ps into
  // the allocation at global route, -127.8 ps into the counter macros' read address when placed).
  // Synthesis keeps apart registers whose variables carry keep (flow/common/synth.tcl), and folds
  // equal bits of one register, so each copy has its own.
  (* keep *) logic [42:0]      request;
  (* keep *) logic [3:0][18:0] lookup_copy;

  always_ff @(posedge clk_rb) begin
    if (advance) begin
      l2_retry <= retry_valid;
      l2_index <= retry_index;
      l2_refused <= retry_valid & retry_refused;
      request <= request_next;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_lookup_copy
    always_ff @(posedge clk_rb) begin
      if (advance) begin
        lookup_copy[g] <= request_next[22:4];
      end
    end
  end

  // cycle 2: lookup, bank and counter reads, address compare
  // the lookup, bank read, counter read and allocation go ahead without the response buffer check,
  // which depends on the late grant from the top. A request without room stays and tries again.
  assign present = l2_valid;
  assign issue = present & response_room;
  assign new_issue = load_new;

  assign address = request[22:0];
  assign mask = request[42:39];
  assign bank = {address[2], address[0]};
  assign quad = {address[3], address[1]};

  assign lookup_tile = lookup_copy;
  assign lookup_live = present;
  assign alloc_request = present & ~lookup_hit;

  assign bank_request = present;
  assign bank_select = bank;
  assign bank_row = {lookup_line, quad};
  assign bank_refused = l2_refused;

  assign counter_request = present & lookup_hit & lookup_parked & ~lookup_filling;
  assign counter_macro = bank[1];
  assign counter_row = {lookup_line, bank[0]};
  assign compare_address = address;
  assign compare_mask = mask;

  always_comb begin
    skid_match = 1'b0;
    for (int i = 0; i < 2; i++) begin
      if (skid_valid[i] && skid_address[i] == address && (|(skid_cover[i] & mask))) begin
        skid_match = 1'b1;
      end
    end
  end

  assign blocked = skid_match | counter_blocked;

  // cycle 3
  logic        l3_valid;
  logic        l3_retry;
  logic [4:0]  l3_index;
  logic [42:0] l3_request;
  logic [5:0]  l3_line;
  logic        l3_hit;
  logic        l3_filling;
  logic        l3_allocated;
  logic        l3_counter_used;
  logic        l3_counter_granted;
  logic        l3_bank_granted;
  logic        l3_blocked;
  logic [1:0]  l3_bank;
  logic [1:0]  l3_quad;

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= issue;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (present) begin
      l3_retry <= l2_retry;
      l3_index <= l2_index;
      l3_request <= request;
      l3_line <= lookup_hit ? lookup_line : alloc_line;
      l3_hit <= lookup_hit;
      l3_filling <= lookup_filling;
      l3_allocated <= alloc_done;
      l3_counter_used <= counter_request;
      l3_counter_granted <= counter_grant;
      l3_bank_granted <= bank_grant;
      l3_blocked <= blocked;
      l3_bank <= bank;
      l3_quad <= quad;
    end
  end

  logic from_t4;
  logic from_t5;

  // bypass: the read in cycle 2 misses the writes of the quads then in T3 and T4, which are now
  // in T4 and T5. The younger one wins, taken whole as in the test pipe.
  assign from_t4 = t4_valid & (t4_row == {l3_line, l3_quad}) & (t4_bank == l3_bank);
  assign from_t5 = t5_valid & (t5_row == {l3_line, l3_quad}) & (t5_bank == l3_bank);

  logic line_event;

  assign line_event = (fill_done_valid & fill_done_line == l3_line) | (parked_zero_valid & parked_zero_line == l3_line);

  // cycle 4
  logic        l4_valid;
  logic        l4_retry;
  logic [4:0]  l4_index;
  logic [42:0] l4_request;
  logic [5:0]  l4_line;
  logic        l4_hit;
  logic        l4_filling;
  logic        l4_allocated;
  logic        l4_counter_used;
  logic        l4_counter_granted;
  logic        l4_bank_granted;
  logic        l4_blocked;
  logic [127:0] l4_depth;
  logic [31:0]  l4_stencil;
  logic [15:0]  l4_counters;
  logic         l4_line_seen;
  logic         l4_pipe_seen;
  logic         l4_alloc_seen;

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      l4_valid <= 1'b0;
    end else begin
      l4_valid <= l3_valid;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (l3_valid) begin
      l4_retry <= l3_retry;
      l4_index <= l3_index;
      l4_request <= l3_request;
      l4_line <= l3_line;
      l4_hit <= l3_hit;
      l4_filling <= l3_filling;
      l4_allocated <= l3_allocated;
      l4_counter_used <= l3_counter_used;
      l4_counter_granted <= l3_counter_granted;
      l4_bank_granted <= l3_bank_granted;
      l4_blocked <= l3_blocked;
      if (from_t4) begin
        l4_depth <= t4_depth;
        l4_stencil <= t4_stencil;
      end else if (from_t5) begin
        l4_depth <= t5_depth;
        l4_stencil <= t5_stencil;
      end else begin
        l4_depth <= bank_depth[l3_bank];
        l4_stencil <= bank_stencil[l3_bank];
      end
      l4_counters <= counter_data[l3_bank[1]][16 * l3_quad +: 16];
      l4_line_seen <= line_event;
      l4_pipe_seen <= pipe_event;
      l4_alloc_seen <= alloc_possible;
    end
  end

  // admission
  logic [3:0]   l4_mask;
  logic         counters_zero;
  logic         counters_ok;
  logic         admit;
  logic         line_seen;
  logic [1:0]   reason;
  logic [127:0] depth;
  logic [31:0]  stencil;
  logic [RB_RSP_W-1:0] response;

  assign l4_mask = l4_request[42:39];

  always_comb begin
    counters_zero = 1'b1;
    for (int i = 0; i < 4; i++) begin
      if (l4_mask[i] && l4_counters[4 * i +: 4] != 4'd0) begin
        counters_zero = 1'b0;
      end
    end
  end

  assign counters_ok = ~l4_counter_used | (l4_counter_granted & counters_zero);
  assign admit = l4_hit & ~l4_filling & l4_bank_granted & ~l4_blocked & counters_ok;
  assign line_seen = l4_line_seen | (fill_done_valid & fill_done_line == l4_line) | (parked_zero_valid & parked_zero_line == l4_line);

  // a refused readback waits only for an event that can change its outcome
  always_comb begin
    if (!l4_hit) begin
      reason = l4_allocated ? WAIT_LINE : WAIT_ALLOC;
    end else if (l4_filling) begin
      reason = WAIT_LINE;
    end else if (l4_counter_used && l4_counter_granted && !counters_zero) begin
      reason = WAIT_LINE;
    end else if (l4_blocked) begin
      reason = WAIT_PIPE;
    end else begin
      reason = WAIT_NONE;
    end
    if (reason == WAIT_LINE && line_seen) begin
      reason = WAIT_NONE;
    end
    if (reason == WAIT_PIPE && (l4_pipe_seen || pipe_event)) begin
      reason = WAIT_NONE;
    end
    if (reason == WAIT_ALLOC && (l4_alloc_seen || alloc_possible)) begin
      reason = WAIT_NONE;
    end
  end

  assign queue_write = l4_valid & ~admit;
  assign queue_new = ~l4_retry;
  assign queue_index = l4_index;
  assign queue_request = l4_request;
  assign queue_reason = reason;
  assign queue_line = l4_line;
  assign queue_fill = ~l4_hit | l4_filling;
  assign queue_refused = ~l4_bank_granted | (l4_counter_used & ~l4_counter_granted);
  assign queue_free = l4_valid & admit & l4_retry;
  assign new_done = l4_valid & ~l4_retry;

  assign depth = l4_depth;
  assign stencil = l4_stencil;

  always_comb begin
    response = '0;
    response[RB_RSP_W-1 -: TAG_W] = l4_request[38:23];
    for (int i = 0; i < 4; i++) begin
      if (l4_mask[i]) begin
        response[40 * i +: 40] = {stencil[8 * i +: 8], depth[32 * i +: 32]};
      end
    end
  end

  logic response_empty;

  zrb_response_buffer u_response (
    .clk_rb    (clk_rb),
    .rst_rb_n  (rst_rb_n),
    .reserve   (issue),
    .cancel    (l4_valid & ~admit),
    .room      (response_room),
    .push      (l4_valid & admit),
    .push_data (response),
    .rsp_valid (rsp_valid),
    .rsp_more  (rsp_more),
    .rsp_data  (rsp_data),
    .rsp_grant (rsp_grant),
    .empty     (response_empty)
  );

  // a request that shares another requester's allocation is not a miss of its own
  assign event_miss = alloc_owner;
  assign event_queued = l4_valid & ~admit & ~l4_retry;
  assign event_conflict = l3_valid & ~l3_bank_granted;
  logic unused_request;

  assign unused_request = ^{req_data[RB_REQ_W-1:RQ_MASK+4], in_qx[3:2], in_qy[2]};

  assign busy = (fifo_count != 3'd0) | l2_valid | l3_valid | l4_valid | ~response_empty | req_credit;

endmodule
