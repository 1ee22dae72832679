module zrb_event_counters
  import zrb_pkg::*;
(
  input  logic                 clk_rb,
  input  logic                 rst_rb_n,
  input  logic [EVENTS-1:0][1:0] increment,
  input  logic [2:0]           select,
  output logic [31:0]          count
);

  logic [EVENTS-1:0][31:0] counter;

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      counter <= '0;
      count <= '0;
    end else begin
      for (int i = 0; i < EVENTS; i++) begin
        if (increment[i] != 2'd0) begin
          counter[i] <= counter[i] + 32'(increment[i]);
        end
      end
      count <= counter[select];
    end
  end

endmodule
