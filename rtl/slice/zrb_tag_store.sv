module zrb_tag_store
  import zrb_pkg::*;
(
  input  logic            clk_rb,
  input  logic            rst_rb_n,

  // lookups: port 0 serves T1, ports 1 and 2 the readback lanes
  input  logic [2:0][18:0] lookup_tile,
  output logic [2:0]       lookup_hit,
  output logic [2:0][5:0]  lookup_line,
  output logic [2:0]       lookup_filling,
  output logic [2:0]       lookup_parked,
  output logic [1:0][63:0] lane_vector,
  input  logic [2:0]       lookup_used,

  // allocation, one line a cycle
  input  logic            alloc_enable,
  input  logic [2:0]      alloc_request,
  output logic [2:0]      alloc_done,
  output logic            alloc_valid,
  output logic [5:0]      alloc_line,
  output logic [18:0]     alloc_tile,
  output logic            alloc_evict,
  output logic [18:0]     alloc_victim_tile,
  output logic            alloc_possible,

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
  input  logic [5:0]      walk_line,
  output logic            walk_valid,
  output logic            walk_dirty,
  output logic [18:0]     walk_tile,
  input  logic            invalidate,

  output logic            lines_valid
);

  logic [2:0][63:0]       lookup_vector;
  logic [LINES-1:0][18:0] tag;
  logic [LINES-1:0]       valid;
  logic [LINES-1:0]       filling;
  logic [LINES-1:0]       dirty;
  logic [LINES-1:0]       used;
  logic [LINES-1:0][3:0]  parked;
  logic [LINES-1:0]       parked_any;

  always_comb begin
    for (int i = 0; i < LINES; i++) begin
      parked_any[i] = (parked[i] != 4'd0);
    end
  end

  // fully associative compare
  for (genvar p = 0; p < 3; p++) begin : g_lookup
    always_comb begin
      for (int i = 0; i < LINES; i++) begin
        lookup_vector[p][i] = valid[i] & (tag[i] == lookup_tile[p]);
      end
    end

    always_comb begin
      lookup_line[p] = '0;
      for (int i = 0; i < LINES; i++) begin
        lookup_line[p] = lookup_line[p] | ({6{lookup_vector[p][i]}} & 6'(i));
      end
    end

    assign lookup_hit[p] = |lookup_vector[p];
    assign lookup_filling[p] = |(lookup_vector[p] & filling);
    assign lookup_parked[p] = |(lookup_vector[p] & parked_any);
  end

  // busy lines cannot be victims
  logic [LINES-1:0] in_flight;
  logic [LINES-1:0] busy;

  always_comb begin
    in_flight = '0;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < LINES; i++) begin
        if (stage_valid[s] && stage_line[s] == 6'(i)) begin
          in_flight[i] = 1'b1;
        end
      end
    end
  end

  assign busy = filling | parked_any | in_flight;

  // victim register: an invalid line, else a line not used lately, else any idle line
  logic [LINES-1:0] victim;
  logic             victim_found;
  logic [5:0]       victim_line;
  logic [18:0]      victim_tile;
  logic             victim_dirty;
  logic [LINES-1:0] allocated;
  logic [LINES-1:0] free_lines;
  logic [LINES-1:0] cold_lines;
  logic [LINES-1:0] idle_lines;
  logic [LINES-1:0] next_victim;
  logic             age_reset;

  assign allocated = alloc_valid ? (64'd1 << alloc_line) : 64'd0;
  assign free_lines = ~valid;
  assign cold_lines = valid & ~busy & ~used & ~allocated;
  assign idle_lines = valid & ~busy & ~allocated;

  function automatic logic [63:0] first_one(input logic [63:0] vector);
    logic [63:0] result;
    result = '0;
    for (int i = 63; i >= 0; i--) begin
      if (vector[i]) begin
        result = '0;
        result[i] = 1'b1;
      end
    end
    return result;
  endfunction

  always_comb begin
    age_reset = 1'b0;
    if (|free_lines) begin
      next_victim = first_one(free_lines);
    end else if (|cold_lines) begin
      next_victim = first_one(cold_lines);
    end else begin
      next_victim = first_one(idle_lines);
      age_reset = 1'b1;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      victim <= '0;
      victim_found <= 1'b0;
    end else begin
      victim <= next_victim;
      victim_found <= |next_victim;
    end
  end

  always_comb begin
    victim_line = '0;
    victim_tile = '0;
    victim_dirty = 1'b0;
    for (int i = 0; i < LINES; i++) begin
      victim_line = victim_line | ({6{victim[i]}} & 6'(i));
      victim_tile = victim_tile | ({19{victim[i]}} & tag[i]);
      victim_dirty = victim_dirty | (victim[i] & valid[i] & dirty[i]);
    end
  end

  // the victim must still be idle and not hit by T1 in this cycle
  logic victim_ok;
  logic can_allocate;

  assign victim_ok = victim_found & ~(|(victim & busy)) & ~(lookup_used[0] & (|(victim & lookup_vector[0])));
  assign can_allocate = alloc_enable & victim_ok;
  assign alloc_possible = can_allocate;

  // T1 first, then lane 0, then lane 1; a request for the winner's tile shares its fill
  logic [2:0] winner;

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
  assign alloc_tile = winner[0] ? lookup_tile[0] : (winner[1] ? lookup_tile[1] : lookup_tile[2]);
  assign alloc_evict = victim_dirty;
  assign alloc_victim_tile = victim_tile;
  assign alloc_done[0] = winner[0];
  assign alloc_done[1] = alloc_request[1] & (winner[1] | (winner[0] & lookup_tile[1] == lookup_tile[0]));
  assign alloc_done[2] = alloc_request[2] & (winner[2] | (winner[0] & lookup_tile[2] == lookup_tile[0]) | (winner[1] & lookup_tile[2] == lookup_tile[1]));

  // line state
  logic [LINES-1:0] touched;

  always_comb begin
    touched = '0;
    for (int p = 0; p < 3; p++) begin
      if (lookup_used[p]) begin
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
        if (alloc_valid && alloc_line == 6'(i)) begin
          valid[i] <= 1'b1;
          filling[i] <= 1'b1;
          dirty[i] <= 1'b0;
          used[i] <= 1'b1;
        end else begin
          if (invalidate && walk_line == 6'(i)) begin
            valid[i] <= 1'b0;
          end
          if (fill_done_valid && fill_done_line == 6'(i)) begin
            filling[i] <= 1'b0;
            used[i] <= 1'b1;
          end else if (touched[i]) begin
            used[i] <= 1'b1;
          end else if (age_reset) begin
            used[i] <= 1'b0;
          end
          if (dirty_valid && dirty_line == 6'(i)) begin
            dirty[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    if (alloc_valid) begin
      tag[alloc_line] <= alloc_tile;
    end
  end

  // parked quad counts; T1 parks or replays at most one quad a cycle
  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      parked <= '0;
    end else begin
      for (int i = 0; i < LINES; i++) begin
        if (park_valid && park_line == 6'(i)) begin
          parked[i] <= parked[i] + 4'd1;
        end else if (replay_valid && replay_line == 6'(i)) begin
          parked[i] <= parked[i] - 4'd1;
        end
      end
    end
  end

  assign parked_zero_valid = replay_valid & (parked[replay_line] == 4'd1);
  assign parked_zero_line = replay_line;

  // command walk
  assign walk_valid = valid[walk_line];
  assign walk_dirty = dirty[walk_line];
  assign walk_tile = tag[walk_line];

  assign lines_valid = |valid;
  assign lane_vector = lookup_vector[2:1];

endmodule
