module zrb_xbar_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  // enables from the count register alone, for a FIFO whose push or pop comes late from a port
  parameter bit COUNT_ENABLES = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             space
);

  localparam int COUNT_W = $clog2(DEPTH + 1);

  // The head always sits in entry 0 and the others move up on a pop, so the head leaves
  // straight from its register with no read mux, because it drives the spine or a port.
  logic [WIDTH-1:0]   entry [DEPTH];
  logic [COUNT_W-1:0] count;
  logic [COUNT_W-1:0] count_next;

  assign head_valid = count != '0;
  assign head_data = entry[0];

  always_comb begin
    count_next = count;
    if (push && !pop) begin
      count_next = count + 1'b1;
    end else if (pop && !push) begin
      count_next = count - 1'b1;
    end
  end

  // occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      space <= 1'b0;
    end else begin
      count <= count_next;
      space <= count_next < COUNT_W'(DEPTH);
    end
  end

  if (COUNT_ENABLES) begin : g_count_enables
    // Every entry up to the count is clocked, so that the enables come from the count register
    // alone, and push and pop only select each entry's next value: the entry kept or the entry
    // above, each with push_data where a new entry lands (at count without a pop, at count - 1 with
    // one). An entry at or above the count holds nothing valid, so taking push_data without a push
    // is harmless. Entry 0 is clocked in every cycle. (Run T11: sh*_req_valid into the enables of
    // clock gates that the tree builder had cloned beside the far registers, -354.8 ps at SS.)
    logic [DEPTH-1:0]            entry_enable;
    logic [DEPTH-1:0][WIDTH-1:0] entry_kept;
    logic [DEPTH-1:0][WIDTH-1:0] entry_moved;

    always_comb begin
      for (int k = 0; k < DEPTH; k++) begin
        entry_enable[k] = count >= COUNT_W'(k);
        entry_kept[k] = (count == COUNT_W'(k)) ? push_data : entry[k];
        entry_moved[k] = (count == COUNT_W'(k + 1)) ? push_data : entry[(k < DEPTH - 1) ? k + 1 : k];
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (entry_enable[k]) begin
          entry[k] <= pop ? entry_moved[k] : entry_kept[k];
        end
      end
    end
  end else begin : g_push_enables
    logic [COUNT_W-1:0] slot;

    // a new entry lands behind those that stay
    assign slot = pop ? count - 1'b1 : count;

    // The data select depends on the occupancy only, so that push (from a port) reaches
    // only the enables. An entry that a pop frees may take push_data without a push, which
    // is harmless because it is not valid.
    always_ff @(posedge clk) begin
      for (int k = 0; k < DEPTH; k++) begin
        if ((push && slot == COUNT_W'(k)) || (pop && k < DEPTH - 1)) begin
          entry[k] <= (slot == COUNT_W'(k)) ? push_data : entry[(k < DEPTH - 1) ? k + 1 : k];
        end
      end
    end
  end

endmodule
