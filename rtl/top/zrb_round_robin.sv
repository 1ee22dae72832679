module zrb_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_q;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] first_masked;
  logic [WIDTH-1:0] first_any;
  logic [WIDTH-1:0] above_grant;
  logic             masked_seen;
  logic             any_seen;
  logic             grant_seen;

  // lowest request above the last winner, else the lowest request
  assign masked = request & above_q;

  always_comb begin
    masked_seen = 1'b0;
    any_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      first_masked[i] = masked[i] && !masked_seen;
      first_any[i] = request[i] && !any_seen;
      masked_seen = masked_seen || masked[i];
      any_seen = any_seen || request[i];
    end
  end

  assign grant = masked_seen ? first_masked : first_any;

  // requesters above the winner come first next time
  always_comb begin
    grant_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      above_grant[i] = grant_seen;
      grant_seen = grant_seen || grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= '1;
    end else if (advance) begin
      above_q <= above_grant;
    end
  end

endmodule
