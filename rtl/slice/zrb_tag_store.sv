module zrb_tag_store
  import zrb_pkg::*;
(
  input  logic            clk_rb,
  input  logic            rst_rb_n,

  // lookups: port 0 serves T1, ports 1 and 2 the readback lanes; each port's tile in four copies,
  // copy g for lines 16g to 16g + 15, copy 0 also for the rest
  input  logic [2:0][3:0][18:0] lookup_tile,
  output logic [2:0]       lookup_hit,
  output logic [2:0][5:0]  lookup_line,
  output logic [2:0]       lookup_filling,
  output logic [2:0]       lookup_parked,
  // a request is at the port, so that a line it finds counts as used; a line's bit of the lookup
  // implies the port's hit, which therefore need not come back here
  input  logic [2:0]       lookup_live,

  // allocation, one line a cycle
  input  logic            alloc_enable,
  input  logic [2:0]      alloc_request,
  output logic [2:0]      alloc_done,
  output logic [1:0]      lane_alloc_owner,
  output logic [5:0]      alloc_line,
  output logic            alloc_possible,

  // the allocation of the previous cycle, for the fill engine and the counter clear
  output logic            new_valid,
  output logic [5:0]      new_line,
  output logic [18:0]     new_tile,
  output logic            new_evict,
  output logic [18:0]     new_victim_tile,

  // parked quads
  input  logic            park_valid,
  input  logic [5:0]      park_line,
  input  logic            replay_valid,
  input  logic [5:0]      replay_line,
  output logic            parked_zero_valid,
  output logic [5:0]      parked_zero_line,

  // quads in flight from T2 to T5
  input  logic [3:0]      stage_valid,
  input  logic [3:0][5:0] stage_line,
  input  logic            dirty_valid,
  input  logic [5:0]      dirty_line,

  input  logic            fill_done_valid,
  input  logic [5:0]      fill_done_line,

  // command walk
  input  logic            walk_active,
  input  logic [5:0]      walk_line,
  output logic            walk_valid,
  output logic            walk_dirty,
  output logic [18:0]     walk_tile,
  input  logic            invalidate,

  output logic            lines_valid
);

  logic [2:0][63:0]       lookup_vector;
  logic [2:0]             new_hit;
  (* keep *) logic [63:0] new_one;
  logic [LINES-1:0][18:0] tag;
  logic [LINES-1:0]       valid;
  logic [LINES-1:0]       filling;
  logic [LINES-1:0]       dirty;
  logic [LINES-1:0]       used;
  logic [LINES-1:0][3:0]  parked;
  logic [LINES-1:0]       parked_any;
  logic                   count_valid;
  logic                   count_up;
  logic [5:0]             count_line;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      parked_any[i] = (parked[i] != 4'd0) | (count_valid & count_up & count_line == 6'(i));
    end
  end

  // fully associative compare
  for (genvar p = 0; p < 3; p++) begin : g_lookup
    always_comb begin
      for (int i = 0; i < LINES; i++) begin
        lookup_vector[p][i] = valid[i] & ~new_one[i] & (tag[i] == lookup_tile[p][i / 16]);
      end
    end

    always_comb begin
      lookup_line[p] = new_hit[p] ? new_line : '0;
      for (int i = 0; i < LINES; i++) begin
        lookup_line[p] = lookup_line[p] | ({6{lookup_vector[p][i]}} & 6'(i));
      end
    end

    // the line allocated in the previous cycle still holds its old tag, which is masked above
    assign new_hit[p] = new_valid & (new_tile == lookup_tile[p][0]);
    assign lookup_hit[p] = (|lookup_vector[p]) | new_hit[p];
    assign lookup_filling[p] = (|(lookup_vector[p] & filling)) | new_hit[p];
    assign lookup_parked[p] = |(lookup_vector[p] & parked_any);
  end

  // busy lines cannot be victims
  logic [LINES-1:0] in_flight;
  logic [LINES-1:0] busy;

  always_comb begin
    in_flight = '0;
    for (int s = 0; s < 4; s++) begin
      if (stage_valid[s]) begin
        in_flight = in_flight | (64'd1 << stage_line[s]);
      end
    end
  end

  assign busy = filling | parked_any | in_flight | new_one;

  // The victim is chosen from the parked and in-flight lines of the previous cycle, so that the
  // stage decode stays off the choice. A line that turned busy since is refused at allocation.
  // The copy loads while a stage or count is active or was in the previous cycle, since only
  // then can its source change.
  logic [LINES-1:0] held_lines;
  logic             held_active;
  logic             held_load;

  assign held_load = held_active | count_valid | (|stage_valid);

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      held_active <= 1'b0;
    end else begin
      held_active <= count_valid | (|stage_valid);
    end
  end

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n || held_load) begin
      held_lines <= rst_rb_n ? (parked_any | in_flight) : '0;
    end
  end

  // victim register: an invalid line, else a line not used lately, else any idle line
  logic [LINES-1:0] victim;
  logic             victim_found;
  logic [5:0]       victim_line;
  logic [18:0]      victim_tile;
  logic             victim_dirty;
  logic [LINES-1:0] free_lines;
  logic [LINES-1:0] cold_lines;
  logic [LINES-1:0] idle_lines;
  logic [LINES-1:0] next_victim;
  logic             age_reset;

  assign free_lines = ~valid;
  // the victim is chosen from registered state only. After an allocation the register names a
  // filling line for one cycle, which the check below refuses.
  assign idle_lines = valid & ~filling & ~new_one & ~held_lines;
  assign cold_lines = idle_lines & ~used;

  // lowest set bit of each vector. The ORs of its quarters of four and groups of 16 lines are kept,
  // so that synthesis builds no chain through them (run S15: 16 levels from a line into the choice).
  (* keep *) logic [2:0][15:0] quarter_any;
  (* keep *) logic [2:0][3:0]  group_any;
  logic [2:0]             vector_any;
  logic [2:0][LINES-1:0]  choice;
  logic [2:0][LINES-1:0]  lowest;

  assign choice[0] = free_lines;
  assign choice[1] = cold_lines;
  assign choice[2] = idle_lines;

  for (genvar v = 0; v < 3; v++) begin : g_lowest
    always_comb begin
      for (int q = 0; q < 16; q++) begin
        quarter_any[v][q] = |choice[v][q * 4 +: 4];
      end
      for (int g = 0; g < 4; g++) begin
        group_any[v][g] = |quarter_any[v][g * 4 +: 4];
      end
      vector_any[v] = |group_any[v];
    end

    always_comb begin
      for (int i = 0; i < LINES; i++) begin
        lowest[v][i] = choice[v][i];
        for (int j = (i / 4) * 4; j < i; j++) begin
          lowest[v][i] = lowest[v][i] & ~choice[v][j];
        end
        for (int q = (i / 16) * 4; q < i / 4; q++) begin
          lowest[v][i] = lowest[v][i] & ~quarter_any[v][q];
        end
        for (int g = 0; g < i / 16; g++) begin
          lowest[v][i] = lowest[v][i] & ~group_any[v][g];
        end
      end
    end
  end

  always_comb begin
    age_reset = 1'b0;
    if (vector_any[0]) begin
      next_victim = lowest[0];
    end else if (vector_any[1]) begin
      next_victim = lowest[1];
    end else begin
      next_victim = lowest[2];
      age_reset = 1'b1;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      victim <= '0;
      victim_found <= 1'b0;
    end else begin
      victim <= next_victim;
      // found without the priority chain, since cold lines are idle too
      victim_found <= vector_any[0] | vector_any[2];
    end
  end

  // one tag read port, shared by the victim and the command walk, which never allocates
  logic [LINES-1:0] read_select;
  logic [18:0]      read_tile;

  assign read_select = walk_active ? (64'd1 << walk_line) : victim;

  always_comb begin
    victim_line = '0;
    read_tile = '0;
    victim_dirty = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      victim_line = victim_line | ({6{victim[i]}} & 6'(i));
      read_tile = read_tile | ({19{read_select[i]}} & tag[i]);
      victim_dirty = victim_dirty | (victim[i] & valid[i] & dirty[i]);
    end
  end

  assign victim_tile = read_tile;

  // the victim must still be idle and not hit by T1 in this cycle
  logic victim_ok;
  logic can_allocate;

  assign victim_ok = victim_found & ~(|(victim & busy)) & ~(lookup_live[0] & (|(victim & lookup_vector[0])));
  assign can_allocate = alloc_enable & victim_ok;
  assign alloc_possible = can_allocate;

  // T1 first, then lane 0, then lane 1. A request for the winner's tile shares its fill.
  logic [2:0]  winner;
  logic        alloc_valid;
  logic [18:0] alloc_tile;

  always_comb begin
    winner = '0;
    if (can_allocate) begin
      if (alloc_request[0]) begin
        winner[0] = 1'b1;
      end else if (alloc_request[1]) begin
        winner[1] = 1'b1;
      end else if (alloc_request[2]) begin
        winner[2] = 1'b1;
      end
    end
  end

  assign alloc_valid = |winner;
  assign alloc_line = victim_line;
  assign alloc_tile = winner[0] ? lookup_tile[0][0] : (winner[1] ? lookup_tile[1][0] : lookup_tile[2][0]);

  // tag and line state are written a cycle after the decision. new_valid has four copies, each of
  // which qualifies 16 lines of the one-hot below; each is a register of its own, since synthesis
  // folds equal bits of one register.
  (* keep *) logic       valid_new;
  (* keep *) logic [3:0] one_valid;

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      valid_new <= 1'b0;
    end else begin
      valid_new <= alloc_valid;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_one_valid
    always_ff @(posedge clk_rb) begin
      if (!rst_rb_n) begin
        one_valid[g] <= 1'b0;
      end else begin
        one_valid[g] <= alloc_valid;
      end
    end
  end

  assign new_valid = valid_new;

  // The allocated line's one-hot comes from the one-hot victim, so that the lookup mask does not
  // decode new_line in T1's cycle (run S10: new_line through the decode and the lookup into T1's
  // decision, -177.7 ps at SS). The decision, which comes after the three lookups, reaches only
  // new_valid with its copies and, as the select of the allocated tile, the tile's 19 registers:
  // the victim, its line, tile and dirty flag and the allocated tile are loaded whenever allocation
  // is enabled, and are read only while new_valid is set, the victim through the AND below. The
  // decision used to load the one-hot and to enable the others, 109 registers and their clock gate
  // (run S12: -153.0 ps at SS into the one-hot at global route).
  logic [LINES-1:0] victim_held;

  always_ff @(posedge clk_rb) begin
    if (alloc_enable) begin
      victim_held <= victim;
      new_line <= victim_line;
      new_tile <= alloc_tile;
      new_evict <= victim_dirty;
      new_victim_tile <= victim_tile;
    end
  end

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      new_one[i] = victim_held[i] & one_valid[i / 16];
    end
  end

  assign lane_alloc_owner = winner[2:1];
  assign alloc_done[0] = winner[0];
  assign alloc_done[1] = alloc_request[1] & (winner[1] | (winner[0] & lookup_tile[1][0] == lookup_tile[0][0]));
  assign alloc_done[2] = alloc_request[2] & (winner[2] | (winner[0] & lookup_tile[2][0] == lookup_tile[0][0]) | (winner[1] & lookup_tile[2][0] == lookup_tile[1][0]));

  // line state
  logic [LINES-1:0] touched;
  logic [LINES-1:0] allocate_one;
  logic [LINES-1:0] invalidate_one;
  logic [LINES-1:0] filled_one;
  logic [LINES-1:0] dirty_one;

  assign allocate_one = new_one;
  assign invalidate_one = invalidate ? (64'd1 << walk_line) : '0;
  assign filled_one = fill_done_valid ? (64'd1 << fill_done_line) : '0;
  assign dirty_one = dirty_valid ? (64'd1 << dirty_line) : '0;

  always_comb begin
    touched = '0;
    for (int p = 0; p < 3; p++) begin
      if (lookup_live[p]) begin
        touched = touched | lookup_vector[p];
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      valid <= '0;
      filling <= '0;
      dirty <= '0;
      used <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (allocate_one[i]) begin
          valid[i] <= 1'b1;
          filling[i] <= 1'b1;
          dirty[i] <= 1'b0;
          used[i] <= 1'b1;
        end else begin
          if (invalidate_one[i]) begin
            valid[i] <= 1'b0;
          end
          if (filled_one[i]) begin
            filling[i] <= 1'b0;
            used[i] <= 1'b1;
          end else if (touched[i]) begin
            used[i] <= 1'b1;
          end else if (age_reset) begin
            used[i] <= 1'b0;
          end
          if (dirty_one[i]) begin
            dirty[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < LINES; i++) begin
      if (allocate_one[i]) begin
        tag[i] <= new_tile;
      end
    end
  end

  // parked quad counts are updated a cycle after T1 parks or replays a quad. A park in flight
  // already counts, so that the next quad of its line parks behind it.
  logic [3:0]       count_now;
  logic [3:0]       count_next;

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= park_valid | replay_valid;
    end
  end

  always_ff @(posedge clk_rb) begin
    count_up <= park_valid;
    count_line <= park_valid ? park_line : replay_line;
  end

  assign count_now = parked[count_line];
  assign count_next = count_up ? count_now + 4'd1 : count_now - 4'd1;

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < LINES; i++) begin
      if (!rst_rb_n || (count_valid && count_line == 6'(i))) begin
        parked[i] <= rst_rb_n ? count_next : 4'd0;
      end
    end
  end

  assign parked_zero_valid = count_valid & ~count_up & (count_now == 4'd1);
  assign parked_zero_line = count_line;

  // command walk
  assign walk_valid = valid[walk_line];
  assign walk_dirty = dirty[walk_line];
  assign walk_tile = read_tile;

  assign lines_valid = |valid;

endmodule
