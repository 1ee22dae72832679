module zrb_req_port
  import zrb_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst_mask_n,
  input  logic                     accept_enable,

  // shader port
  input  logic                     sh_req_valid,
  output logic                     sh_req_ready,
  input  logic [RB_REQ_W-1:0]      sh_req_data,

  // slice lanes; request data from the stage of the slice's half of the die (half 0 west,
  // columns 0 and 1: slices 0, 1, 4, 5; half 1 east: slices 2, 3, 6, 7)
  input  logic [SLICES-1:0]        slice_credit,
  output logic [SLICES-1:0]        slice_req_valid,
  output logic [1:0][RB_REQ_W-1:0] half_req_data,
  output logic [SLICES-1:0]        wake
);

  localparam int CREDIT_W = $clog2(REQ_CREDITS + 1);
  localparam int HALVES = 2;

  logic                            push;
  logic [2:0]                      slice_number;
  logic [SLICES-1:0]               target;
  logic                            head_valid;
  logic [SLICES-1:0]               head_target;
  logic [RB_REQ_W-1:0]             head_data;
  logic [SLICES-1:0]               send;
  logic                            pop;
  logic                            space;
  logic [SLICES-1:0][CREDIT_W-1:0] credit_q;
  logic [SLICES-1:0]               credit_ok;
  logic [HALVES-1:0][RB_REQ_W-1:0] stage_data;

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
    .head_data  ({head_target, head_data}),
    .space      (space)
  );

  assign sh_req_ready = space && accept_enable && rst_mask_n;

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      credit_ok[s] = credit_q[s] != '0;
    end
  end

  // The head leaves the ingress FIFO when its lane has a credit, into the stage of its slice's half,
  // which presents it to the slice in the next cycle. No register drives the request pins across the
  // whole die: the ingress FIFO at the west edge drives the two stages, each in the middle of its half,
  // and each stage its four slices (run T12: the ingress count into u_slice3, -168.9 ps at SS). The
  // stage never holds a request for a second cycle, since the credit was taken as the request left the
  // FIFO and the slice's root gate is open in the next cycle: the head's wake opened it.
  assign send = head_valid ? (head_target & credit_ok) : '0;
  assign pop = send != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_req_valid <= '0;
    end else begin
      slice_req_valid <= send;
    end
  end

  // A stage loads the head whenever the head is for its half (bit 1 of the slice number, qx[3]), with
  // or without a credit, so that its clock-gate enable comes from the FIFO's registers alone; without
  // the credit the lane's valid stays low.
  always_ff @(posedge clk) begin
    for (int h = 0; h < HALVES; h++) begin
      if (head_valid && head_data[RQ_QX + 3] == 1'(h)) begin
        stage_data[h] <= head_data;
      end
    end
  end

  assign half_req_data = stage_data;

  // a request at the head or in a stage keeps its slice's root gate open
  assign wake = (head_valid ? head_target : '0) | slice_req_valid;

  // lane credits, taken as a request leaves the FIFO
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        credit_q[s] <= CREDIT_W'(REQ_CREDITS);
      end else if (slice_credit[s] && !send[s]) begin
        credit_q[s] <= credit_q[s] + 1'b1;
      end else if (!slice_credit[s] && send[s]) begin
        credit_q[s] <= credit_q[s] - 1'b1;
      end
    end
  end

endmodule
