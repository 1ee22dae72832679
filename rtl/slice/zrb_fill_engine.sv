module zrb_fill_engine
  import zrb_pkg::*;
(
  input  logic               clk_rb,
  input  logic               rst_rb_n,
  input  logic [2:0]         slice_id,
  input  logic [31:0]        cfg_surface_base,
  input  logic [15:0]        cfg_surface_pitch,

  // a new line, with the victim to write back first
  input  logic               alloc_valid,
  input  logic [5:0]         alloc_line,
  input  logic [18:0]        alloc_tile,
  input  logic               alloc_evict,
  input  logic [18:0]        alloc_victim_tile,

  // write-back of a dirty line for a flush, without a fill
  input  logic               flush_valid,
  input  logic [5:0]         flush_line,
  input  logic [18:0]        flush_tile,

  output logic [2:0]         idle_slots,

  // fill requests
  output logic               fill_req_valid,
  output logic [LINE_W-1:0]  fill_req_line,
  output logic [FILL_ID_W-1:0] fill_req_id,
  input  logic               fill_req_grant,

  // fill beats
  input  logic               fill_valid,
  input  logic [BEAT_W-1:0]  fill_data,
  input  logic [FILL_ID_W-1:0] fill_id,
  output logic               fill_credit,

  // bank writes
  output logic [3:0]         write_request,
  output logic [3:0][7:0]    write_row,
  output logic [3:0]         write_stencil,
  output logic [3:0][127:0]  write_depth,
  output logic [3:0][31:0]   write_stencil_data,
  input  logic [3:0]         write_grant,

  // evict engine
  output logic               evict_start,
  output logic [1:0]         evict_slot,
  output logic [5:0]         evict_line_index,
  output logic [31:0]        evict_number,
  input  logic               evict_idle,
  input  logic               evict_finished,
  input  logic [1:0]         evict_finished_slot,

  output logic               fill_done_valid,
  output logic [5:0]         fill_done_line,
  output logic               starve,
  output logic               idle,
  output logic               busy
);

  localparam int SLOTS = FILL_SLOTS;
  localparam int BUFFERS = FILL_CREDITS;

  // generation bit, toggled once at the start of every reset and not itself reset
  logic generation;
  logic reset_seen;

  always_ff @(posedge clk_rb) begin
    reset_seen <= rst_rb_n;
    if (!rst_rb_n && reset_seen) begin
      generation <= ~generation;
    end
  end

  // slots
  logic [SLOTS-1:0]             slot_busy;
  logic [SLOTS-1:0][5:0]        slot_line;
  logic [SLOTS-1:0][18:0]       slot_tile;
  logic [SLOTS-1:0][18:0]       slot_victim;
  logic [SLOTS-1:0]             slot_evict;
  logic [SLOTS-1:0]             slot_evict_started;
  logic [SLOTS-1:0]             slot_fill;
  logic [SLOTS-1:0][SLOTS-1:0]  slot_hold;
  logic [SLOTS-1:0]             slot_launched;
  logic [SLOTS-1:0]             slot_requested;
  logic [SLOTS-1:0][3:0]        slot_received;
  logic [SLOTS-1:0][3:0]        slot_written;
  logic [SLOTS-1:0]             slot_finishing;

  logic             new_slot_valid;
  logic [SLOTS-1:0] new_slot;
  logic [5:0]       new_line;
  logic [18:0]      new_tile;
  logic [18:0]      new_victim;
  logic             new_evict;

  assign new_slot = ~slot_busy & (slot_busy + SLOTS'(1));

  assign new_slot_valid = alloc_valid | flush_valid;
  assign new_line = flush_valid ? flush_line : alloc_line;
  assign new_tile = alloc_tile;
  assign new_victim = flush_valid ? flush_tile : alloc_victim_tile;
  assign new_evict = flush_valid | alloc_evict;

  // line number unit, shared by fill requests and evicts
  logic       calc_busy;
  logic       calc_evict;
  logic [1:0] calc_slot;
  logic       calc_start;
  logic [18:0] calc_tile;
  logic       calc_done;
  logic [31:0] calc_number;

  logic [SLOTS-1:0] evict_ready;
  logic [SLOTS-1:0] fill_ready;
  logic [1:0]       evict_pick;
  logic [1:0]       fill_pick;
  logic             evict_any;
  logic             fill_any;

  always_comb begin
    evict_any = 1'b0;
    fill_any = 1'b0;
    evict_pick = '0;
    fill_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      evict_ready[s] = slot_busy[s] & slot_evict[s] & ~slot_evict_started[s];
      fill_ready[s] = slot_busy[s] & slot_fill[s] & ~slot_evict[s] & (slot_hold[s] == '0) & ~slot_launched[s];
      if (evict_ready[s]) begin
        evict_any = 1'b1;
        evict_pick = 2'(s);
      end
      if (fill_ready[s]) begin
        fill_any = 1'b1;
        fill_pick = 2'(s);
      end
    end
  end

  logic launch_evict;
  logic launch_fill;

  assign launch_evict = ~calc_busy & evict_any & evict_idle;
  assign launch_fill = ~calc_busy & ~launch_evict & fill_any & ~fill_req_valid;
  assign calc_start = launch_evict | launch_fill;
  assign calc_tile = launch_evict ? slot_victim[evict_pick] : slot_tile[fill_pick];

  zrb_line_number u_number (
    .clk_rb        (clk_rb),
    .rst_rb_n      (rst_rb_n),
    .slice_id      (slice_id),
    .surface_base  (cfg_surface_base),
    .surface_pitch (cfg_surface_pitch),
    .start         (calc_start),
    .tile          (calc_tile),
    .done          (calc_done),
    .number        (calc_number)
  );

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      calc_busy <= 1'b0;
    end else if (calc_start) begin
      calc_busy <= 1'b1;
    end else if (calc_done) begin
      calc_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (calc_start) begin
      calc_evict <= launch_evict;
      calc_slot <= launch_evict ? evict_pick : fill_pick;
    end
  end

  assign evict_start = calc_done & calc_evict;
  assign evict_slot = calc_slot;
  assign evict_line_index = slot_line[calc_slot];
  assign evict_number = calc_number;

  // fill request register and its slot
  logic [1:0] calc_slot_request;

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      fill_req_valid <= 1'b0;
    end else if (calc_done && !calc_evict) begin
      fill_req_valid <= 1'b1;
    end else if (fill_req_grant) begin
      fill_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (calc_done && !calc_evict) begin
      fill_req_line <= calc_number;
      fill_req_id <= {generation, slice_id, calc_slot};
      calc_slot_request <= calc_slot;
    end
  end

  // beat buffer, written to the banks from its head
  logic [BUFFERS-1:0][1:0]        buffer_slot;
  logic [BUFFERS-1:0][3:0]        buffer_beat;
  logic [BUFFERS-1:0][BEAT_W-1:0] buffer_data;
  logic [1:0]                     head;
  logic [1:0]                     tail;
  logic [2:0]                     stored;
  logic                           head_started;
  logic [7:0]                     head_pending;
  logic [4:0]                     head_age;

  logic [1:0] beat_slot;
  logic       beat_keep;

  // each slot's readiness comes from its registers and is kept apart, so that the late fill id
  // only selects one bit of it
  (* keep *) logic [SLOTS-1:0] slot_taking;

  for (genvar s = 0; s < SLOTS; s++) begin : g_taking
    assign slot_taking[s] = slot_busy[s] & slot_requested[s] & (slot_received[s] != 4'(BEATS_PER_LINE));
  end

  assign beat_slot = fill_id[1:0];
  assign beat_keep = fill_valid & (fill_id[FILL_ID_W-1] == generation) & slot_taking[beat_slot];

  function automatic logic [7:0] beat_parts(input logic stencil, input logic pair);
    logic [7:0] parts;
    parts = '0;
    if (stencil) begin
      parts = 8'hff;
    end else begin
      parts[{pair, 1'b0, 1'b0}] = 1'b1;
      parts[{pair, 1'b1, 1'b0}] = 1'b1;
    end
    return parts;
  endfunction

  always_ff @(posedge clk_rb) begin
    if (beat_keep) begin
      buffer_slot[tail] <= beat_slot;
      buffer_beat[tail] <= slot_received[beat_slot];
      buffer_data[tail] <= fill_data;
    end
  end

  logic              head_valid;
  logic [1:0]        head_slot;
  logic [3:0]        head_beat;
  logic [BEAT_W-1:0] head_data;
  logic [7:0]        parts;
  logic [7:0]        parts_left;
  logic              head_finish;
  logic [3:0]        second;

  assign head_valid = (stored != 3'd0);
  assign head_slot = buffer_slot[head];
  assign head_beat = buffer_beat[head];
  assign head_data = buffer_data[head];
  assign parts = head_started ? head_pending : beat_parts(head_beat[3], head_beat[1]);

  // a depth beat holds banks {pair, 0} and {pair, 1}, a stencil beat two rows of every bank
  for (genvar b = 0; b < 4; b++) begin : g_write
    assign second[b] = ~parts[2 * b];
    assign write_request[b] = head_valid & (parts[2 * b] | parts[2 * b + 1]);
    assign write_stencil[b] = head_beat[3];
    assign write_row[b] = head_beat[3] ? {slot_line[head_slot], head_beat[0], second[b]} : {slot_line[head_slot], head_beat[2], head_beat[0]};
    assign write_depth[b] = head_data[128 * (b % 2) +: 128];
    assign write_stencil_data[b] = second[b] ? head_data[32 * (4 * (b / 2) + 2 + (b % 2)) +: 32] : head_data[32 * (4 * (b / 2) + (b % 2)) +: 32];
  end

  always_comb begin
    parts_left = parts;
    for (int b = 0; b < 4; b++) begin
      if (write_grant[b]) begin
        parts_left[2 * b + 32'(second[b])] = 1'b0;
      end
    end
  end

  assign head_finish = head_valid & (parts_left == 8'd0);

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      head <= '0;
      tail <= '0;
      stored <= '0;
      head_started <= 1'b0;
      head_age <= '0;
    end else begin
      if (beat_keep) begin
        tail <= tail + 2'd1;
      end
      stored <= stored + 3'(beat_keep) - 3'(head_finish);
      if (head_finish) begin
        head <= head + 2'd1;
        head_started <= 1'b0;
        head_age <= '0;
      end else if (head_valid) begin
        head_started <= 1'b1;
        if (head_age != 5'd16) begin
          head_age <= head_age + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    if (head_valid) begin
      head_pending <= parts_left;
    end
  end

  // a fill write that has waited 16 cycles stops new quads
  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      starve <= 1'b0;
    end else begin
      starve <= head_valid & ~head_finish & (head_age >= 5'd15);
    end
  end

  // credits: one back for every beat taken off the buffer or discarded
  logic [2:0] owed;
  logic [2:0] freed;

  assign freed = 3'(fill_valid & !beat_keep) + 3'(head_finish);

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      owed <= '0;
      fill_credit <= 1'b0;
    end else begin
      owed <= owed + freed - 3'(owed != 3'd0);
      fill_credit <= (owed != 3'd0);
    end
  end

  // slot state
  logic [SLOTS-1:0] done_pick;

  always_comb begin
    done_pick = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (slot_finishing[s]) begin
        done_pick = '0;
        done_pick[s] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      slot_busy <= '0;
      slot_evict <= '0;
      slot_evict_started <= '0;
      slot_launched <= '0;
      slot_requested <= '0;
      slot_finishing <= '0;
      slot_hold <= '0;
      fill_done_valid <= 1'b0;
    end else begin
      fill_done_valid <= |done_pick;
      for (int s = 0; s < SLOTS; s++) begin
        if (new_slot_valid && new_slot[s]) begin
          slot_busy[s] <= 1'b1;
          slot_evict[s] <= new_evict;
          slot_evict_started[s] <= 1'b0;
          slot_fill[s] <= ~flush_valid;
          slot_launched[s] <= 1'b0;
          slot_requested[s] <= 1'b0;
          slot_finishing[s] <= 1'b0;
          slot_received[s] <= '0;
          slot_written[s] <= '0;
          for (int o = 0; o < SLOTS; o++) begin
            slot_hold[s][o] <= slot_busy[o] & slot_evict[o] & (slot_victim[o] == new_tile) & ~(evict_finished & evict_finished_slot == 2'(o));
          end
        end else begin
          if (launch_evict && evict_pick == 2'(s)) begin
            slot_evict_started[s] <= 1'b1;
          end
          if (launch_fill && fill_pick == 2'(s)) begin
            slot_launched[s] <= 1'b1;
          end
          if (fill_req_grant && fill_req_valid && calc_slot_request == 2'(s)) begin
            slot_requested[s] <= 1'b1;
          end
          if (beat_keep && beat_slot == 2'(s)) begin
            slot_received[s] <= slot_received[s] + 4'd1;
          end
          if (head_finish && head_slot == 2'(s)) begin
            slot_written[s] <= slot_written[s] + 4'd1;
            if (slot_written[s] == 4'(BEATS_PER_LINE - 1)) begin
              slot_finishing[s] <= 1'b1;
            end
          end
          if (evict_finished && evict_finished_slot == 2'(s)) begin
            slot_evict[s] <= 1'b0;
            if (!slot_fill[s]) begin
              slot_busy[s] <= 1'b0;
            end
          end
          if (done_pick[s]) begin
            slot_busy[s] <= 1'b0;
            slot_finishing[s] <= 1'b0;
          end
          for (int o = 0; o < SLOTS; o++) begin
            if (evict_finished && evict_finished_slot == 2'(o)) begin
              slot_hold[s][o] <= 1'b0;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (new_slot_valid && new_slot[s]) begin
        slot_line[s] <= new_line;
        slot_tile[s] <= new_tile;
        slot_victim[s] <= new_victim;
      end
    end
    if (|done_pick) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (done_pick[s]) begin
          fill_done_line <= slot_line[s];
        end
      end
    end
  end

  // idle slots after this cycle
  logic [SLOTS-1:0] busy_next;

  always_comb begin
    busy_next = slot_busy;
    if (new_slot_valid) begin
      busy_next = busy_next | new_slot;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      idle_slots <= '0;
    end else begin
      idle_slots <= 3'(!busy_next[0]) + 3'(!busy_next[1]) + 3'(!busy_next[2]) + 3'(!busy_next[3]);
    end
  end

  assign idle = ~(|slot_busy) & ~head_valid;
  assign busy = ~idle | (owed != 3'd0) | fill_credit | fill_req_valid | calc_busy;

endmodule
