module zrb_fill_arb
  import zrb_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             rst_mask_n,

  // slice fill requests
  input  logic [SLICES-1:0]                slice_req_valid,
  input  logic [SLICES-1:0][LINE_W-1:0]    slice_req_line,
  input  logic [SLICES-1:0][FILL_ID_W-1:0] slice_req_id,
  output logic [SLICES-1:0]                slice_req_grant,
  output logic [SLICES-1:0]                grant_next,

  // memory side
  output logic                             mem_fill_req_valid,
  input  logic                             mem_fill_req_ready,
  output logic [LINE_W-1:0]                mem_fill_req_line,
  output logic [FILL_ID_W-1:0]             mem_fill_req_id
);

  logic                 out_valid_q;
  logic                 allow;
  logic [SLICES-1:0]    pick;
  logic [LINE_W-1:0]    granted_line;
  logic [FILL_ID_W-1:0] granted_id;

  // one request in flight between a grant and the output register
  assign allow = !out_valid_q && slice_req_grant == '0;
  assign grant_next = allow ? pick : '0;

  zrb_round_robin #(
    .WIDTH (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (slice_req_valid),
    .advance (allow && slice_req_valid != '0),
    .grant   (pick)
  );

  always_comb begin
    granted_line = '0;
    granted_id = '0;
    for (int s = 0; s < SLICES; s++) begin
      granted_line = granted_line | (slice_req_line[s] & {LINE_W{slice_req_grant[s]}});
      granted_id = granted_id | (slice_req_id[s] & {FILL_ID_W{slice_req_grant[s]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_req_grant <= '0;
      out_valid_q <= 1'b0;
    end else begin
      slice_req_grant <= grant_next;
      if (slice_req_grant != '0) begin
        out_valid_q <= 1'b1;
      end else if (mem_fill_req_valid && mem_fill_req_ready) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // east output register
  always_ff @(posedge clk) begin
    if (slice_req_grant != '0) begin
      mem_fill_req_line <= granted_line;
      mem_fill_req_id <= granted_id;
    end
  end

  assign mem_fill_req_valid = out_valid_q && rst_mask_n;

endmodule
