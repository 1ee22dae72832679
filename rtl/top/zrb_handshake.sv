module zrb_handshake #(
  parameter int WIDTH = 8,
  parameter bit DROP_IN_RESET = 1'b0
) (
  // sending domain
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_idle,

  // receiving domain
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic             dst_load,
  output logic [WIDTH-1:0] dst_data
);

  logic             req;
  logic             ack;
  logic             req_sync;
  logic             ack_sync;
  logic [WIDTH-1:0] data;

  // four-phase handshake, data held from the rise of req until ack has fallen again
  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      req <= 1'b0;
    end else if (src_send) begin
      req <= 1'b1;
    end else if (ack_sync) begin
      req <= 1'b0;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_send) begin
      data <= src_data;
    end
  end

  assign src_idle = !req && !ack_sync;

  zrb_sync u_ack_sync (
    .clk (src_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // receiver loads data once per rise of req, also when req is still high after its own reset.
  // With DROP_IN_RESET, ack follows req during that reset too, so a transfer in flight then is
  // acknowledged and dropped instead.
  zrb_sync u_req_sync (
    .clk (dst_clk),
    .d   (req),
    .q   (req_sync)
  );

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n && !DROP_IN_RESET) begin
      ack <= 1'b0;
    end else begin
      ack <= req_sync;
    end
  end

  assign dst_load = req_sync && !ack && dst_rst_n;
  assign dst_data = data;

endmodule
