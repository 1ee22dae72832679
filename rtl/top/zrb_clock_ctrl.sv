module zrb_clock_ctrl
  import zrb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  // configuration
  input  logic              force_on,
  input  logic [7:0]        idle_cycles,
  input  logic              quad_enable,

  // wake sources
  input  logic [SLICES-1:0] rz_valid,
  input  logic [SLICES-1:0] work,

  // root gates
  output logic [SLICES-1:0] slice_open,
  output logic [SLICES-1:0] port_open,
  output logic [SLICES-1:0] slice_fresh,
  output logic [SLICES-1:0] slice_clk
);

  localparam int RESET_HOLD = 8;

  logic [3:0]              hold_q;
  logic [SLICES-1:0]       rz_valid_q;
  logic [SLICES-1:0][7:0]  idle_q;
  logic [SLICES-1:0][7:0]  idle_step;
  logic [7:0]              idle_limit;
  logic [SLICES-1:0]       busy;
  logic [SLICES-1:0]       open_next;

  // slice clocks stay on through reset and for eight cycles after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 4'(RESET_HOLD);
    end else if (hold_q != '0) begin
      hold_q <= hold_q - 1'b1;
    end
  end

  // the rasterizer valid is registered before it opens a gate, because the pin
  // is too far from the gate enable for the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rz_valid_q <= '0;
    end else begin
      rz_valid_q <= rz_valid;
    end
  end

  assign busy = work | (rz_valid_q & {SLICES{quad_enable}});

  // The gate stays open while the next idle count is below idle_cycles. That is compared
  // as idle_q < idle_cycles - 1, once for all slices, to keep the increment out of the path.
  assign idle_limit = (idle_cycles == '0) ? '0 : idle_cycles - 1'b1;

  // idle count and gate enable
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      idle_step[s] = (idle_q[s] == 8'hff) ? idle_q[s] : idle_q[s] + 1'b1;
      open_next[s] = force_on || hold_q != '0 || busy[s] || idle_q[s] < idle_limit;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        idle_q[s] <= '0;
      end else if (busy[s]) begin
        idle_q[s] <= '0;
      end else begin
        idle_q[s] <= idle_step[s];
      end
    end
  end

  // a slice output is new when the slice took the previous edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_open <= '1;
      slice_fresh <= '1;
    end else begin
      slice_open <= open_next;
      slice_fresh <= slice_open;
    end
  end

  // The rasterizer port masks take a copy of the gate enable, which placement puts between the
  // enable logic and the masks: the enable register sits at its root gate in the middle of the die
  // (T16 placed: -67.7 ps from it into u_slice4's rz_quad_valid).
  (* keep *) logic [SLICES-1:0] open_copy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_copy <= '1;
    end else begin
      open_copy <= open_next;
    end
  end

  assign port_open = open_copy;

  // root gates
  for (genvar s = 0; s < SLICES; s++) begin : g_root
    zrb_clock_gate u_gate (
      .clk       (clk),
      .enable    (slice_open[s]),
      .test_mode (test_mode),
      .clk_gated (slice_clk[s])
    );
  end

endmodule
