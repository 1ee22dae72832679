module zrb_wait_list #(
  parameter int DATA_W = 178
) (
  input  logic              clk_rb,
  input  logic              rst_rb_n,

  // parking, with the entry written ahead of the late push decision
  input  logic              capture,
  input  logic              push,
  input  logic [DATA_W-1:0] push_data,
  input  logic [5:0]        push_line,
  input  logic [1:0]        push_bank,
  input  logic [1:0]        push_quad,
  input  logic              push_ready,

  // replay of the oldest quad whose line is filled
  input  logic              pop,
  output logic              replay_valid,
  output logic [DATA_W-1:0] replay_data,
  output logic [5:0]        replay_line,
  output logic [1:0]        replay_bank,
  output logic [1:0]        replay_quad,

  input  logic              fill_done_valid,
  input  logic [5:0]        fill_done_line,

  output logic              full,
  output logic              empty
);

  localparam int ENTRIES = 8;

  logic [ENTRIES-1:0]              valid;
  logic [ENTRIES-1:0]              ready;
  logic [ENTRIES-1:0][ENTRIES-1:0] older;
  logic [ENTRIES-1:0][DATA_W-1:0]  data;
  logic [ENTRIES-1:0][5:0]         line;
  logic [ENTRIES-1:0][1:0]         bank;
  logic [ENTRIES-1:0][1:0]         quad;

  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] select;
  logic [ENTRIES-1:0] free_slot;

  assign full = &valid;
  assign empty = ~(|valid);
  assign candidate = valid & ready;

  // oldest ready entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      select[i] = candidate[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (candidate[j] && older[j][i]) begin
          select[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    replay_data = '0;
    replay_line = '0;
    replay_bank = '0;
    replay_quad = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      replay_data = replay_data | ({DATA_W{select[i]}} & data[i]);
      replay_line = replay_line | ({6{select[i]}} & line[i]);
      replay_bank = replay_bank | ({2{select[i]}} & bank[i]);
      replay_quad = replay_quad | ({2{select[i]}} & quad[i]);
    end
  end

  assign replay_valid = |candidate;

  // first free entry
  assign free_slot = ~valid & (valid + ENTRIES'(1));

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      valid <= '0;
      ready <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (push && free_slot[i]) begin
          valid[i] <= 1'b1;
          ready[i] <= push_ready;
        end else begin
          if (pop && select[i]) begin
            valid[i] <= 1'b0;
          end
          if (fill_done_valid && line[i] == fill_done_line) begin
            ready[i] <= 1'b1;
          end
        end
      end
    end
  end

  // age order: a new entry is younger than every entry present
  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (capture && free_slot[i]) begin
        data[i] <= push_data;
        line[i] <= push_line;
        bank[i] <= push_bank;
        quad[i] <= push_quad;
      end
      if (push && free_slot[i]) begin
        for (int j = 0; j < ENTRIES; j++) begin
          older[i][j] <= 1'b0;
          older[j][i] <= valid[j];
        end
      end
    end
  end

endmodule
