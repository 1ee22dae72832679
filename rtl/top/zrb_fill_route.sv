module zrb_fill_route
  import zrb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 rst_mask_n,

  // memory side
  input  logic                 mem_fill_valid,
  output logic                 mem_fill_ready,
  input  logic [BEAT_W-1:0]    mem_fill_data,
  input  logic [FILL_ID_W-1:0] mem_fill_id,
  input  logic                 mem_fill_last,

  // slice beat buffers
  input  logic [SLICES-1:0]    slice_open,
  input  logic [SLICES-1:0]    slice_credit,
  output logic [SLICES-1:0]    slice_fill_valid,
  output logic [BEAT_W-1:0]    slice_fill_data,
  output logic [FILL_ID_W-1:0] slice_fill_id,
  output logic                 slice_fill_last,
  output logic [SLICES-1:0]    wake
);

  localparam int CREDIT_W = $clog2(FILL_CREDITS + 1);

  logic                            push;
  logic                            head_valid;
  logic                            pop;
  logic                            space;
  logic [SLICES-1:0]               head_target;
  logic [SLICES-1:0][CREDIT_W-1:0] credit_q;
  logic [SLICES-1:0]               credit_ok;

  // two-beat skid at the east edge
  assign push = mem_fill_valid && mem_fill_ready;

  zrb_xbar_fifo #(
    .WIDTH (1 + FILL_ID_W + BEAT_W),
    .DEPTH (2)
  ) u_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  ({mem_fill_last, mem_fill_id, mem_fill_data}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  ({slice_fill_last, slice_fill_id, slice_fill_data}),
    .space      (space)
  );

  assign mem_fill_ready = space && rst_mask_n;

  // route the head beat by the slice field of its id
  assign head_target = SLICES'(1) << slice_fill_id[4:2];

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_ok[s] = credit_q[s] != '0;
    end
  end

  assign slice_fill_valid = head_valid ? (head_target & credit_ok & slice_open) : '0;
  assign pop = slice_fill_valid != '0;
  assign wake = head_valid ? head_target : '0;

  // beat buffer credits
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        credit_q[s] <= CREDIT_W'(FILL_CREDITS);
      end else if (slice_credit[s] && !slice_fill_valid[s]) begin
        credit_q[s] <= credit_q[s] + 1'b1;
      end else if (!slice_credit[s] && slice_fill_valid[s]) begin
        credit_q[s] <= credit_q[s] - 1'b1;
      end
    end
  end

endmodule
