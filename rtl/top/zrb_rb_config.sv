module zrb_rb_config
  import zrb_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // bundle from clk_fab, valid in the load cycle only
  input  logic                          bundle_load,
  input  logic                          bundle_sequence,
  input  logic                          bundle_enable,
  input  logic                          bundle_flush,
  input  logic                          bundle_invalidate,
  input  logic [31:0]                   bundle_surface_base,
  input  logic [15:0]                   bundle_surface_pitch,
  input  logic                          bundle_force_on,
  input  logic [7:0]                    bundle_idle_cycles,
  input  logic [2:0]                    bundle_event_slice,
  input  logic [2:0]                    bundle_event_number,
  output logic                          refresh_request,

  // settings in effect
  output logic                          accept_enable,
  output logic                          accept_next,
  output logic [31:0]                   cfg_surface_base,
  output logic [15:0]                   cfg_surface_pitch,
  output logic                          cfg_alloc_hold,
  output logic                          cfg_force_on,
  output logic [7:0]                    cfg_idle_cycles,
  output logic [2:0]                    cfg_event_number,
  output logic                          cmd_flush,
  output logic                          cmd_invalidate,
  output logic                          cmd_next,
  output logic [SLICES-1:0]             event_wake,

  // slice status
  input  logic [SLICES-1:0]             slice_open,
  input  logic [SLICES-1:0]             slice_lines_valid,
  input  logic [SLICES-1:0]             slice_cmd_busy,
  input  logic [SLICES-1:0]             slice_misroute,
  input  logic [SLICES-1:0][31:0]       slice_event_count,

  // status to clk_fab
  input  logic                          status_idle,
  output logic                          status_send,
  output logic                          status_sequence,
  output logic                          status_surface_pending,
  output logic                          status_cmd_busy,
  output logic                          status_lines_valid,
  output logic [7:0]                    status_clock_running,
  output logic [7:0]                    status_misroute,
  output logic [31:0]                   status_event_count
);

  localparam logic [2:0] HOLD_DONE = 3'd5;

  logic        enable_q;
  logic        refreshed_q;
  logic [1:0]  settle_q;
  logic [31:0] shadow_base_q;
  logic [15:0] shadow_pitch_q;
  logic        sequence_q;
  logic        surface_pending;
  logic [2:0]  hold_q;
  logic [2:0]  event_slice_q;
  logic        event_change;
  logic        apply;
  logic [1:0]  cmd_recent_q;
  logic [SLICES-1:0] lines_valid_q;
  logic [SLICES-1:0] cmd_busy_q;
  logic [31:0] event_count_q;
  logic [SLICES-1:0] misroute_q;

  // bundle fields that act at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b1;
      cfg_force_on <= 1'b0;
      cfg_idle_cycles <= IDLE_CYCLES_DEFAULT;
      event_slice_q <= '0;
      cfg_event_number <= '0;
      shadow_base_q <= '0;
      shadow_pitch_q <= SURFACE_PITCH_DEFAULT[15:0];
      sequence_q <= 1'b0;
    end else if (bundle_load) begin
      enable_q <= bundle_enable;
      cfg_force_on <= bundle_force_on;
      cfg_idle_cycles <= bundle_idle_cycles;
      event_slice_q <= bundle_event_slice;
      cfg_event_number <= bundle_event_number;
      shadow_base_q <= bundle_surface_base;
      shadow_pitch_q <= bundle_surface_pitch;
      sequence_q <= bundle_sequence;
    end
  end

  // commands, one pulse to every slice
  assign cmd_next = bundle_load && (bundle_flush || bundle_invalidate);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_flush <= 1'b0;
      cmd_invalidate <= 1'b0;
      cmd_recent_q <= '0;
    end else begin
      cmd_flush <= bundle_load && bundle_flush;
      cmd_invalidate <= bundle_load && bundle_invalidate;
      cmd_recent_q <= {cmd_recent_q[0], cmd_flush || cmd_invalidate};
    end
  end

  // surface values change only after allocation has been held for four cycles
  // and no slice holds a valid line. The slice flags arrive one register late,
  // so the hold counts to five.
  assign surface_pending = shadow_base_q != cfg_surface_base || shadow_pitch_q != cfg_surface_pitch;
  assign apply = hold_q == HOLD_DONE && lines_valid_q == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_alloc_hold <= 1'b0;
      hold_q <= '0;
      cfg_surface_base <= '0;
      cfg_surface_pitch <= SURFACE_PITCH_DEFAULT[15:0];
    end else begin
      cfg_alloc_hold <= surface_pending;
      if (!cfg_alloc_hold) begin
        hold_q <= '0;
      end else if (hold_q != HOLD_DONE) begin
        hold_q <= hold_q + 1'b1;
      end
      if (apply) begin
        cfg_surface_base <= shadow_base_q;
        cfg_surface_pitch <= shadow_pitch_q;
      end
    end
  end

  // shader and rasterizer ports open once a bundle has arrived and taken effect
  assign accept_next = enable_q && refreshed_q;

  // A bundle loaded in the first two cycles after the release can have left clk_fab before
  // rst_rb_n rose and miss a write made just before it. It takes effect but does not end the
  // refresh, so the ports open on a later bundle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= '0;
    end else begin
      settle_q <= {settle_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_request <= 1'b1;
      refreshed_q <= 1'b0;
      accept_enable <= 1'b0;
    end else begin
      if (bundle_load && settle_q[1]) begin
        refresh_request <= 1'b0;
      end
      if (!refresh_request && !bundle_load && !surface_pending) begin
        refreshed_q <= 1'b1;
      end
      accept_enable <= accept_next;
    end
  end

  // a gated slice keeps showing the counter it selected last, so a new
  // selection opens the gate of the selected slice for at least one edge
  assign event_change = bundle_load && (bundle_event_slice != event_slice_q || bundle_event_number != cfg_event_number);
  assign event_wake = event_change ? SLICES'(1) << bundle_event_slice : '0;

  // the selected slice's counter is registered by a register of its own slice before the select,
  // so that no path runs from every slice's pins through the select (run T11: -240.0 ps at SS)
  logic [SLICES-1:0][31:0] event_near_q;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!rst_n) begin
        event_near_q[s] <= '0;
      end else if (event_slice_q == 3'(s)) begin
        event_near_q[s] <= slice_event_count[s];
      end
    end
  end

  // slice status
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_valid_q <= '0;
      cmd_busy_q <= '0;
      event_count_q <= '0;
    end else begin
      lines_valid_q <= slice_lines_valid;
      cmd_busy_q <= slice_cmd_busy;
      event_count_q <= event_near_q[event_slice_q];
    end
  end

  // status bundle, sent whenever the handshake is free, with the misroute pulses
  // gathered since the last one
  assign status_send = status_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      misroute_q <= '0;
    end else if (status_send) begin
      misroute_q <= '0;
    end else begin
      misroute_q <= misroute_q | slice_misroute;
    end
  end

  assign status_sequence = sequence_q;
  assign status_surface_pending = surface_pending;
  assign status_cmd_busy = cmd_flush || cmd_invalidate || cmd_recent_q != '0 || cmd_busy_q != '0;
  assign status_lines_valid = lines_valid_q != '0;
  assign status_clock_running = slice_open;
  assign status_misroute = misroute_q | slice_misroute;
  assign status_event_count = event_count_q;

endmodule
