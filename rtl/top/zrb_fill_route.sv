module zrb_fill_route
  import zrb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         rst_mask_n,

  // memory side
  input  logic                         mem_fill_valid,
  output logic                         mem_fill_ready,
  input  logic [BEAT_W-1:0]            mem_fill_data,
  input  logic [FILL_ID_W-1:0]         mem_fill_id,
  input  logic                         mem_fill_last,

  // slice beat buffers; beat fields from the stage of the slice's half of the die (half 0 west,
  // columns 0 and 1: slices 0, 1, 4, 5; half 1 east: slices 2, 3, 6, 7)
  input  logic [SLICES-1:0]            slice_credit,
  output logic [SLICES-1:0]            slice_fill_valid,
  output logic [1:0][BEAT_W-1:0]       half_fill_data,
  output logic [1:0][FILL_ID_W-1:0]    half_fill_id,
  output logic [1:0]                   half_fill_last,
  output logic [SLICES-1:0]            wake
);

  localparam int CREDIT_W = $clog2(FILL_CREDITS + 1);
  localparam int HALVES = 2;
  localparam int STAGE_W = 1 + FILL_ID_W + BEAT_W;

  logic                            push;
  logic                            head_valid;
  logic [STAGE_W-1:0]              head_beat;
  logic [FILL_ID_W-1:0]            head_id;
  logic                            pop;
  logic                            space;
  logic [SLICES-1:0]               head_target;
  logic [SLICES-1:0]               send;
  logic [SLICES-1:0][CREDIT_W-1:0] credit_q;
  logic [SLICES-1:0]               credit_ok;
  logic [HALVES-1:0][STAGE_W-1:0]  stage_beat;

  // two-beat skid at the east edge
  assign push = mem_fill_valid && mem_fill_ready;

  zrb_xbar_fifo #(
    .WIDTH (STAGE_W),
    .DEPTH (2)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  ({mem_fill_last, mem_fill_id, mem_fill_data}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (head_beat),
    .space      (space)
  );

  assign mem_fill_ready = space && rst_mask_n;

  // route the head beat by the slice field of its id
  assign head_id = head_beat[BEAT_W +: FILL_ID_W];
  assign head_target = SLICES'(1) << head_id[4:2];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_ok[s] = credit_q[s] != '0;
    end
  end

  // The head leaves the skid when its slice has a credit, into the stage of the slice's half, which
  // presents it to the slice in the next cycle. No register drives the beat across the whole die: the
  // skid drives the two stages, each in the middle of its half, and each stage its four slices (run
  // T12: fill_id into u_slice4, -192.4 ps at SS). The stage never holds a beat for a second cycle,
  // since the credit was taken as the beat left the skid and the slice's root gate is open in the
  // next cycle: the head's wake opened it.
  assign send = head_valid ? (head_target & credit_ok) : '0;
  assign pop = send != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_fill_valid <= '0;
    end else begin
      slice_fill_valid <= send;
    end
  end

  // A stage loads the head whenever the head is for its half, with or without a credit, so that its
  // enable comes from the skid's registers alone; without the credit the stage's valid stays low.
  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      if (head_valid && head_id[3] == 1'(h)) begin
        stage_beat[h] <= head_beat;
      end
    end
  end

  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      {half_fill_last[h], half_fill_id[h], half_fill_data[h]} = stage_beat[h];
    end
  end

  // a beat at the head or in a stage keeps its slice's root gate open
  assign wake = (head_valid ? head_target : '0) | slice_fill_valid;

  // beat buffer credits, taken as a beat leaves the skid
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        credit_q[s] <= CREDIT_W'(FILL_CREDITS);
      end else if (slice_credit[s] && !send[s]) begin
        credit_q[s] <= credit_q[s] + 1'b1;
      end else if (!slice_credit[s] && send[s]) begin
        credit_q[s] <= credit_q[s] - 1'b1;
      end
    end
  end

endmodule
