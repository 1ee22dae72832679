module zrb_req_port
  import zrb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    rst_mask_n,
  input  logic                    accept_enable,

  // shader port
  input  logic                    sh_req_valid,
  output logic                    sh_req_ready,
  input  logic [RB_REQ_W-1:0]     sh_req_data,

  // slice lanes
  input  logic [SLICES-1:0]       slice_open,
  input  logic [SLICES-1:0]       slice_credit,
  output logic [SLICES-1:0]       slice_req_valid,
  output logic [RB_REQ_W-1:0]     slice_req_data,
  output logic [SLICES-1:0]       wake
);

  localparam int CREDIT_W = $clog2(REQ_CREDITS + 1);

  logic                           push;
  logic [2:0]                     slice_number;
  logic [SLICES-1:0]              target;
  logic                           head_valid;
  logic [SLICES-1:0]              head_target;
  logic                           pop;
  logic                           space;
  logic [SLICES-1:0][CREDIT_W-1:0] credit_q;
  logic [SLICES-1:0]              credit_ok;

  // ingress register, routed on entry
  assign push = sh_req_valid && sh_req_ready;
  assign slice_number = {sh_req_data[RQ_QY + 2], sh_req_data[RQ_QX + 3 -: 2]};
  assign target = SLICES'(1) << slice_number;

  zrb_xbar_fifo #(
    .WIDTH         (SLICES + RB_REQ_W),
    .DEPTH         (2),
    .COUNT_ENABLES (1'b1)
  ) u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (push),
    .push_data  ({target, sh_req_data}),
    .pop        (pop),
    .head_valid (head_valid),
    .head_data  ({head_target, slice_req_data}),
    .space      (space)
  );

  assign sh_req_ready = space && accept_enable && rst_mask_n;

  // send the head to its slice when that lane has a credit and the slice clock runs
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_ok[s] = credit_q[s] != '0;
    end
  end

  assign slice_req_valid = head_valid ? (head_target & credit_ok & slice_open) : '0;
  assign pop = slice_req_valid != '0;
  assign wake = head_valid ? head_target : '0;

  // lane credits
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        credit_q[s] <= CREDIT_W'(REQ_CREDITS);
      end else if (slice_credit[s] && !slice_req_valid[s]) begin
        credit_q[s] <= credit_q[s] + 1'b1;
      end else if (!slice_credit[s] && slice_req_valid[s]) begin
        credit_q[s] <= credit_q[s] - 1'b1;
      end
    end
  end

endmodule
