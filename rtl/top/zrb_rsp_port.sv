module zrb_rsp_port
  import zrb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             rst_mask_n,

  // slice lane heads
  input  logic [SLICES-1:0]                slice_rsp_valid,
  input  logic [SLICES-1:0]                slice_rsp_more,
  input  logic [SLICES-1:0][RB_RSP_W-1:0]  slice_rsp_data,
  output logic [SLICES-1:0]                slice_rsp_grant,
  output logic [SLICES-1:0]                grant_next,

  // shader port
  output logic                             sh_rsp_valid,
  input  logic                             sh_rsp_ready,
  output logic [RB_RSP_W-1:0]              sh_rsp_data
);

  // four entries cover the loop from a grant to the returned credit: the grant, the half stage, the
  // egress register and the registered pop
  localparam int EGRESS_DEPTH = 4;
  localparam int CREDIT_W = $clog2(EGRESS_DEPTH + 1);
  localparam int HALVES = 2;
  // slices of each half of the die: half 0 west (columns 0 and 1), half 1 east (columns 2 and 3)
  localparam logic [HALVES-1:0][SLICES-1:0] HALF_SLICES = {8'b1100_1100, 8'b0011_0011};

  logic [SLICES-1:0]               eligible;
  logic [SLICES-1:0]               pick;
  logic                            can_grant;
  logic                            granting;
  logic [CREDIT_W-1:0]             credit_q;
  logic                            pop;
  logic                            pop_q;
  logic                            push;
  logic [RB_RSP_W-1:0]             push_data;
  logic                            head_valid;
  logic [HALVES-1:0]               half_grant;
  logic [HALVES-1:0]               half_valid;
  logic [HALVES-1:0][RB_RSP_W-1:0] half_merged;
  logic [HALVES-1:0][RB_RSP_W-1:0] half_data;

  // a slice granted now is eligible again only with a second entry
  assign eligible = (slice_rsp_grant & slice_rsp_more) | (~slice_rsp_grant & slice_rsp_valid);
  assign can_grant = credit_q != '0 || pop_q;
  assign granting = can_grant && eligible != '0;
  assign grant_next = can_grant ? pick : '0;

  zrb_round_robin #(
    .WIDTH (SLICES)
  ) u_merge (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (granting),
    .grant   (pick)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_rsp_grant <= '0;
      credit_q <= CREDIT_W'(EGRESS_DEPTH);
      pop_q <= 1'b0;
    end else begin
      slice_rsp_grant <= grant_next;
      credit_q <= credit_q + CREDIT_W'(pop_q) - CREDIT_W'(granting);
      pop_q <= pop;
    end
  end

  // Granted data is merged and registered in each half of the die, in the middle of its four slices,
  // and the half that holds a response goes on along the spine into the egress register in the next
  // cycle: no slice's response crosses the die to the west edge in one cycle (run T12: u_slice3 into
  // the sh1 egress register, -159.3 ps at SS). One slice is granted a cycle, so at most one half
  // holds a response. The half's data register loads only in a cycle with a grant in its half.
  always_comb begin
    for (int h = 0; h < HALVES; h++) begin
      half_grant[h] = (slice_rsp_grant & HALF_SLICES[h]) != '0;
      half_merged[h] = '0;
      for (int s = 0; s < SLICES; s++) begin
        half_merged[h] = half_merged[h] | (slice_rsp_data[s] & {RB_RSP_W{slice_rsp_grant[s] && HALF_SLICES[h][s]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= '0;
    end else begin
      half_valid <= half_grant;
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      if (half_grant[h]) begin
        half_data[h] <= half_merged[h];
      end
    end
  end

  assign push = half_valid != '0;
  assign push_data = half_valid[0] ? half_data[0] : half_data[1];

  // west egress register
  zrb_xbar_fifo #(
    .WIDTH (RB_RSP_W),
    .DEPTH (EGRESS_DEPTH)
  ) u_egress (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  (push_data),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  (sh_rsp_data),
    // verilator lint_off PINCONNECTEMPTY
    .space      ()
    // verilator lint_on PINCONNECTEMPTY
  );

  assign sh_rsp_valid = head_valid && rst_mask_n;
  assign pop = sh_rsp_valid && sh_rsp_ready;

endmodule
