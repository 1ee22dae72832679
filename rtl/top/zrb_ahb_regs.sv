module zrb_ahb_regs
  import zrb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // AHB-Lite subordinate
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_offset,
  input  logic        ahb_htrans_active,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // bundle to clk_rb
  input  logic        bundle_idle,
  input  logic        refresh_request,
  output logic        bundle_send,
  output logic        bundle_sequence,
  output logic        cfg_enable,
  output logic        cmd_flush,
  output logic        cmd_invalidate,
  output logic [31:0] cfg_surface_base,
  output logic [15:0] cfg_surface_pitch,
  output logic        cfg_force_on,
  output logic [7:0]  cfg_idle_cycles,
  output logic [2:0]  cfg_event_slice,
  output logic [2:0]  cfg_event_number,

  // status from clk_rb
  input  logic        status_load,
  input  logic        status_sequence,
  input  logic        status_surface_pending,
  input  logic        status_cmd_busy,
  input  logic        status_lines_valid,
  input  logic [7:0]  status_clock_running,
  input  logic [7:0]  status_misroute,
  input  logic [31:0] status_event_count
);

  // data phase registers are not reset, so a transfer selected during reset is held here
  logic        phase_valid;
  logic [7:0]  phase_offset;
  logic        phase_write;
  logic        phase_word;

  logic        phase_mapped;
  logic        phase_error;
  logic        error_second_q;
  logic        perform;
  logic        write;
  logic        write_control;
  logic        write_surface;
  logic        write_config;

  logic        dirty_q;
  logic        surface_dirty_q;
  logic        surface_sent_q;
  logic        command_dirty_q;
  logic        command_sent_q;
  logic        confirm;

  logic        surface_pending_q;
  logic        cmd_busy_q;
  logic        lines_valid_q;
  logic [7:0]  clock_running_q;
  logic [7:0]  misroute_q;
  logic [31:0] event_count_q;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel && ahb_htrans_active;
      phase_offset <= ahb_offset;
      phase_write <= ahb_hwrite;
      phase_word <= ahb_hsize == 3'b010;
    end
  end

  // response: one cycle OKAY, or two cycles ERROR for another size or an unlisted offset
  assign phase_mapped = phase_offset[7:5] == 3'b000 && phase_offset[1:0] == 2'b00;
  assign phase_error = !phase_word || !phase_mapped;
  assign perform = phase_valid && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_second_q <= 1'b0;
    end else begin
      error_second_q <= perform && phase_error && !error_second_q;
    end
  end

  assign ahb_hreadyout = !phase_valid || (rst_n && (!phase_error || error_second_q));
  assign ahb_hresp = perform && phase_error;

  // register writes
  assign write = perform && phase_write && !phase_error;
  assign write_control = write && phase_offset == REG_CONTROL;
  assign write_surface = write && (phase_offset == REG_SURFACE_BASE || phase_offset == REG_SURFACE_PITCH);
  assign write_config = write_control || write_surface || (write && (phase_offset == REG_CLOCK_GATE || phase_offset == REG_EVENT_SELECT));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_surface_base <= '0;
      cfg_surface_pitch <= SURFACE_PITCH_DEFAULT[15:0];
      cfg_force_on <= 1'b0;
      cfg_idle_cycles <= IDLE_CYCLES_DEFAULT;
      cfg_event_slice <= '0;
      cfg_event_number <= '0;
    end else if (write) begin
      case (phase_offset)
        REG_CONTROL: begin
          cfg_enable <= ahb_hwdata[0];
        end
        REG_SURFACE_BASE: begin
          cfg_surface_base <= ahb_hwdata;
        end
        REG_SURFACE_PITCH: begin
          cfg_surface_pitch <= ahb_hwdata[15:0];
        end
        REG_CLOCK_GATE: begin
          cfg_force_on <= ahb_hwdata[0];
          cfg_idle_cycles <= ahb_hwdata[15:8];
        end
        REG_EVENT_SELECT: begin
          cfg_event_slice <= ahb_hwdata[2:0];
          cfg_event_number <= ahb_hwdata[6:4];
        end
        default: begin
        end
      endcase
    end
  end

  // a bundle goes after reset, after a change and when clk_rb asks for a refresh.
  // A write in the sending cycle stays dirty, so the next bundle carries it.
  assign bundle_send = bundle_idle && (dirty_q || refresh_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty_q <= 1'b1;
      cmd_flush <= 1'b0;
      cmd_invalidate <= 1'b0;
      bundle_sequence <= 1'b0;
    end else begin
      dirty_q <= write_config || (dirty_q && !bundle_send);
      cmd_flush <= (write_control && ahb_hwdata[1]) || (cmd_flush && !bundle_send);
      cmd_invalidate <= (write_control && ahb_hwdata[2]) || (cmd_invalidate && !bundle_send);
      if (bundle_send) begin
        bundle_sequence <= !bundle_sequence;
      end
    end
  end

  // a surface write or command counts as pending until clk_rb echoes the bundle
  // that carried it, so a status read right after the write never shows it done
  assign confirm = status_load && status_sequence == bundle_sequence;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surface_dirty_q <= 1'b0;
      surface_sent_q <= 1'b0;
      command_dirty_q <= 1'b0;
      command_sent_q <= 1'b0;
    end else begin
      surface_dirty_q <= write_surface || (surface_dirty_q && !bundle_send);
      surface_sent_q <= (surface_sent_q && !confirm) || (surface_dirty_q && bundle_send);
      command_dirty_q <= (write_control && ahb_hwdata[2:1] != 2'b00) || (command_dirty_q && !bundle_send);
      command_sent_q <= (command_sent_q && !confirm) || (command_dirty_q && bundle_send);
    end
  end

  // status copy and sticky errors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      surface_pending_q <= 1'b0;
      cmd_busy_q <= 1'b0;
      lines_valid_q <= 1'b0;
      clock_running_q <= '0;
      event_count_q <= '0;
    end else if (status_load) begin
      surface_pending_q <= status_surface_pending;
      cmd_busy_q <= status_cmd_busy;
      lines_valid_q <= status_lines_valid;
      clock_running_q <= status_clock_running;
      event_count_q <= status_event_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      misroute_q <= '0;
    end else begin
      misroute_q <= (misroute_q & ~((write && phase_offset == REG_ERROR) ? ahb_hwdata[7:0] : 8'h00))
                    | (status_load ? status_misroute : 8'h00);
    end
  end

  // read data
  always_comb begin
    ahb_hrdata = '0;
    case (phase_offset)
      REG_CONTROL: begin
        ahb_hrdata[0] = cfg_enable;
      end
      REG_SURFACE_BASE: begin
        ahb_hrdata = cfg_surface_base;
      end
      REG_SURFACE_PITCH: begin
        ahb_hrdata[15:0] = cfg_surface_pitch;
      end
      REG_CLOCK_GATE: begin
        ahb_hrdata[0] = cfg_force_on;
        ahb_hrdata[15:8] = cfg_idle_cycles;
      end
      REG_STATUS: begin
        ahb_hrdata[0] = surface_pending_q || surface_dirty_q || surface_sent_q;
        ahb_hrdata[1] = cmd_busy_q || command_dirty_q || command_sent_q;
        ahb_hrdata[2] = lines_valid_q;
        ahb_hrdata[15:8] = clock_running_q;
      end
      REG_ERROR: begin
        ahb_hrdata[7:0] = misroute_q;
      end
      REG_EVENT_SELECT: begin
        ahb_hrdata[2:0] = cfg_event_slice;
        ahb_hrdata[6:4] = cfg_event_number;
      end
      REG_EVENT_COUNT: begin
        ahb_hrdata = event_count_q;
      end
      default: begin
      end
    endcase
  end

endmodule
