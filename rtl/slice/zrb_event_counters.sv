module zrb_event_counters
  import zrb_pkg::*;
(
  input  logic                   clk_rb,
  input  logic                   rst_rb_n,
  input  logic [EVENTS-1:0][1:0] increment,
  input  logic [2:0]             select,
  output logic [31:0]            count
);

  logic [EVENTS-1:0][31:0] counter;
  logic [EVENTS-1:0][1:0]  step;

  // events are counted a cycle late, so that they come from flops
  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      step <= '0;
    end else begin
      step <= increment;
    end
  end

  // the reset is folded into each counter's enable so that the whole counter sits behind one clock gate
  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < EVENTS; i++) begin
      if (!rst_rb_n || step[i] != 2'd0) begin
        counter[i] <= rst_rb_n ? counter[i] + 32'(step[i]) : '0;
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      count <= '0;
    end else begin
      count <= counter[select];
    end
  end

endmodule
