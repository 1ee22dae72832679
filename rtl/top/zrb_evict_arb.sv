module zrb_evict_arb
  import zrb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          rst_mask_n,

  // slice evict beats
  input  logic [SLICES-1:0]             slice_evict_req,
  output logic [SLICES-1:0]             slice_evict_own,
  input  logic [SLICES-1:0]             slice_evict_valid,
  input  logic [SLICES-1:0][LINE_W-1:0] slice_evict_line,
  input  logic [SLICES-1:0][BEAT_W-1:0] slice_evict_data,
  input  logic [SLICES-1:0]             slice_evict_last,
  output logic [SLICES-1:0]             slice_evict_credit,
  output logic [SLICES-1:0]             slice_evict_done,
  output logic [SLICES-1:0]             wake,

  // memory side
  output logic                          mem_evict_valid,
  input  logic                          mem_evict_ready,
  output logic [LINE_W-1:0]             mem_evict_line,
  output logic [BEAT_W-1:0]             mem_evict_data,
  output logic                          mem_evict_last
);

  // one entry beyond the credits lets a credit return as a beat arrives,
  // before the memory side has taken the previous one
  localparam int DEPTH = EVICT_CREDITS + 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // The owner select is held in one copy for each quarter of the beat, because a single
  // register per slice drove 289 mux inputs spread along the spine.
  localparam int BEAT_BITS = 1 + LINE_W + BEAT_W;
  localparam int COPIES = 4;
  localparam int COPY_BITS = (BEAT_BITS + COPIES - 1) / COPIES;

  logic                    allow;
  logic [SLICES-1:0]       pick;
  logic [SLICES-1:0]       own_next;
  logic [SLICES-1:0]       credit_next;
  logic [SLICES-1:0]       done_next;
  logic                    push;
  logic [SLICES-1:0][COPIES-1:0]    select_q;
  logic [SLICES-1:0][BEAT_BITS-1:0] slice_beat;
  logic [BEAT_BITS-1:0]             push_beat;
  logic                             push_last;
  logic                    head_valid;
  logic                    head_last;
  logic                    pop;
  logic [COUNT_W-1:0]      count_q;
  logic [COUNT_W-1:0]      owed_q;
  logic                    give_credit;
  logic                    line_in_q;
  logic                    last_taken_q;

  // a new owner is chosen only after the last owner has seen its done pulse,
  // because its evict_req still shows the finished line until then
  assign allow = slice_evict_own == '0 && slice_evict_done == '0;

  zrb_round_robin #(
    .WIDTH (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (slice_evict_req),
    .advance (allow && slice_evict_req != '0),
    .grant   (pick)
  );

  // owner beats into the output stage
  assign push = (slice_evict_valid & slice_evict_own) != '0;

  always_comb begin
    push_beat = '0;
    for (int s = 0; s < SLICES; s++) begin
      slice_beat[s] = {slice_evict_last[s], slice_evict_line[s], slice_evict_data[s]};
      for (int b = 0; b < BEAT_BITS; b++) begin
        push_beat[b] = push_beat[b] | (slice_beat[s][b] & select_q[s][b / COPY_BITS]);
      end
    end
  end

  assign push_last = push_beat[BEAT_BITS-1];

  zrb_xbar_fifo #(
    .WIDTH (BEAT_BITS),
    .DEPTH (DEPTH)
  ) u_output (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (push_beat),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  ({head_last, mem_evict_line, mem_evict_data}),
    // verilator lint_off PINCONNECTEMPTY
    .space      ()
    // verilator lint_on PINCONNECTEMPTY
  );

  // the head entry is not reset: the last-beat flag is held low while no beat is offered, so that
  // it is known from reset on
  assign mem_evict_last = head_last && head_valid;
  assign mem_evict_valid = head_valid && rst_mask_n;
  assign pop = mem_evict_valid && mem_evict_ready;

  // a credit is returned while the stored beats and the credits still out fit the
  // output stage, and none after the last beat of a line
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      owed_q <= '0;
      line_in_q <= 1'b0;
      last_taken_q <= 1'b0;
    end else begin
      count_q <= count_q + COUNT_W'(push) - COUNT_W'(pop);
      owed_q <= (done_next != '0) ? '0 : owed_q + COUNT_W'(push) - COUNT_W'(give_credit);
      if (done_next != '0) begin
        line_in_q <= 1'b0;
      end else if (push && push_last) begin
        line_in_q <= 1'b1;
      end
      last_taken_q <= pop && mem_evict_last;
    end
  end

  assign give_credit = owed_q != '0 && !line_in_q && 4'(count_q) + 4'(EVICT_CREDITS) - 4'(owed_q) < 4'(DEPTH);

  // credit and done pulses come from registered state only, because they also
  // open the owner's root gate at the far end of the spine
  always_comb begin
    own_next = allow ? pick : slice_evict_own;
    credit_next = give_credit ? slice_evict_own : '0;
    done_next = '0;
    if (last_taken_q) begin
      own_next = '0;
      done_next = slice_evict_own;
    end
  end

  assign wake = own_next | credit_next | done_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_evict_own <= '0;
      slice_evict_credit <= '0;
      slice_evict_done <= '0;
    end else begin
      slice_evict_own <= own_next;
      slice_evict_credit <= credit_next;
      slice_evict_done <= done_next;
    end
  end

  // each copy a register of its own, so that synthesis keeps them apart
  for (genvar s = 0; s < SLICES; s++) begin : g_select
    for (genvar c = 0; c < COPIES; c++) begin : g_copy
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          select_q[s][c] <= 1'b0;
        end else begin
          select_q[s][c] <= own_next[s];
        end
      end
    end
  end

endmodule
