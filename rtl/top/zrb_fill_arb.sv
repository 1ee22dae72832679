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
  output logic [SLICES-1:0]                wake,

  // memory side
  output logic                             mem_fill_req_valid,
  input  logic                             mem_fill_req_ready,
  output logic [LINE_W-1:0]                mem_fill_req_line,
  output logic [FILL_ID_W-1:0]             mem_fill_req_id
);

  logic                 out_valid_q;
  logic                 allow;
  logic                 transfer;
  logic [SLICES-1:0]    request;
  logic [SLICES-1:0]    pick;
  logic [SLICES-1:0]    selected;
  logic [SLICES-1:0]    owner;
  logic [LINE_W-1:0]    selected_line;
  logic [FILL_ID_W-1:0] selected_id;

  // one request in flight from its pick to its transfer
  assign allow = !out_valid_q && selected == '0;

  // a slice still shows its request in the cycle of its grant
  assign request = slice_req_valid & ~slice_req_grant;

  zrb_round_robin #(
    .WIDTH (SLICES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .advance (allow && request != '0),
    .grant   (pick)
  );

  always_comb begin
    selected_line = '0;
    selected_id = '0;
    for (int s = 0; s < SLICES; s++) begin
      selected_line = selected_line | (slice_req_line[s] & {LINE_W{selected[s]}});
      selected_id = selected_id | (slice_req_id[s] & {FILL_ID_W{selected[s]}});
    end
  end

  // The grant follows the transfer at mem_fill_req, because the slot takes beats of its id from the
  // grant on, and after rst_rb_n the memory side may still drain old beats of that id while the
  // request waits for mem_fill_req_ready. The last old beat, taken at the edge before the transfer,
  // reaches the slice in the grant's cycle and is discarded (no beat waits in the skid for a credit
  // while every beat is discarded), so a register added to the beat path needs one here as well.
  assign transfer = mem_fill_req_valid && mem_fill_req_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selected <= '0;
      slice_req_grant <= '0;
      out_valid_q <= 1'b0;
    end else begin
      selected <= allow ? pick : '0;
      slice_req_grant <= transfer ? owner : '0;
      if (selected != '0) begin
        out_valid_q <= 1'b1;
      end else if (transfer) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // east output register
  always_ff @(posedge clk) begin
    if (selected != '0) begin
      mem_fill_req_line <= selected_line;
      mem_fill_req_id <= selected_id;
      owner <= selected;
    end
  end

  assign mem_fill_req_valid = out_valid_q && rst_mask_n;

  // the waiting slice's gate is open for the cycle of its grant
  assign wake = out_valid_q ? owner : '0;

endmodule
