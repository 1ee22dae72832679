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

  // three entries cover the loop from a grant to the returned credit
  localparam int EGRESS_DEPTH = 3;
  localparam int CREDIT_W = $clog2(EGRESS_DEPTH + 1);

  logic [SLICES-1:0]   eligible;
  logic [SLICES-1:0]   pick;
  logic                can_grant;
  logic                granting;
  logic [CREDIT_W-1:0] credit_q;
  logic                pop;
  logic                pop_q;
  logic                push;
  logic [RB_RSP_W-1:0] push_data;
  logic                head_valid;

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

  // granted data along the spine
  always_comb begin
    push_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      push_data = push_data | (slice_rsp_data[s] & {RB_RSP_W{slice_rsp_grant[s]}});
    end
  end

  assign push = slice_rsp_grant != '0;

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
