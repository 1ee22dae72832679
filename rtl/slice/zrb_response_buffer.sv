module zrb_response_buffer
  import zrb_pkg::*;
#(
  // five entries: the top's grant of an entry reaches the slice in the second cycle that the entry
  // is shown, so a lane at one readback a cycle holds two entries for cycles 3 and 4 and shows two,
  // and room is counted without the grant of the cycle
  parameter int ENTRIES = 5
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

  // room is taken from registers alone: the grant arrives late from the top, and counting the entry
  // it frees reached the lane's input queue and issue logic (run S10, -191.5 ps at SS)
  assign room = (stored + held) < COUNT_W'(ENTRIES);
  assign stored_next = stored + COUNT_W'(push) - COUNT_W'(rsp_grant);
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

  // head is entry 0, entries move down on a grant. The grant comes late from the top, so it only
  // selects between two next values made without it: the entry kept, or the entry above, each with a
  // push written where it lands (at stored without a grant, at stored - 1 with one). The entry's
  // clock-gate enable is taken from the stored count alone (a push lands at stored or stored - 1; an
  // occupied entry may move down). An entry at or above stored holds no response, and its value is
  // never read before a push writes it.
  logic [ENTRIES-1:0]               entry_enable;
  logic [ENTRIES-1:0][RB_RSP_W-1:0] entry_kept;
  logic [ENTRIES-1:0][RB_RSP_W-1:0] entry_moved;
  logic [ENTRIES-1:0][RB_RSP_W-1:0] entry_next;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_enable[i] = push & ((stored == COUNT_W'(i)) | (stored == COUNT_W'(i + 1)));
      entry_kept[i] = entry[i];
      entry_moved[i] = entry[i];
      if (i < ENTRIES - 1) begin
        entry_enable[i] = entry_enable[i] | (stored > COUNT_W'(i + 1));
        entry_moved[i] = entry[i + 1];
      end
      if (push && stored == COUNT_W'(i)) begin
        entry_kept[i] = push_data;
      end
      if (push && stored == COUNT_W'(i + 1)) begin
        entry_moved[i] = push_data;
      end
      entry_next[i] = rsp_grant ? entry_moved[i] : entry_kept[i];
    end
  end

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (entry_enable[i]) begin
        entry[i] <= entry_next[i];
      end
    end
  end

endmodule
