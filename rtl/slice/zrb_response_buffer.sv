module zrb_response_buffer
  import zrb_pkg::*;
#(
  parameter int ENTRIES = 4
) (
  input  logic                clk_rb,
  input  logic                rst_rb_n,

  // an entry is held from the bank read until admission
  input  logic                reserve,
  input  logic                cancel,
  output logic                room,

  input  logic                push,
  input  logic [RB_RSP_W-1:0] push_data,

  // top merge
  output logic                rsp_valid,
  output logic                rsp_more,
  output logic [RB_RSP_W-1:0] rsp_data,
  input  logic                rsp_grant,

  output logic                empty
);

  localparam int COUNT_W = $clog2(ENTRIES + 1);

  logic [ENTRIES-1:0][RB_RSP_W-1:0] entry;
  logic [COUNT_W-1:0]               stored;
  logic [COUNT_W-1:0]               held;
  logic [COUNT_W-1:0]               stored_next;
  logic [COUNT_W-1:0]               position;

  assign room = (stored + held - COUNT_W'(rsp_grant)) < COUNT_W'(ENTRIES);
  assign stored_next = stored + COUNT_W'(push) - COUNT_W'(rsp_grant);
  assign position = stored - COUNT_W'(rsp_grant);
  assign rsp_data = entry[0];
  assign empty = (stored == '0) & (held == '0);

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      stored <= '0;
      held <= '0;
      rsp_valid <= 1'b0;
      rsp_more <= 1'b0;
    end else begin
      stored <= stored_next;
      held <= held + COUNT_W'(reserve) - COUNT_W'(push) - COUNT_W'(cancel);
      rsp_valid <= (stored_next != '0);
      rsp_more <= (stored_next > COUNT_W'(1));
    end
  end

  // head is entry 0, entries move down on a grant
  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (push && position == COUNT_W'(i)) begin
        entry[i] <= push_data;
      end else if (rsp_grant && i < ENTRIES - 1) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

endmodule
