module zrb_xbar_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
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
  logic [COUNT_W-1:0] slot;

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

endmodule
