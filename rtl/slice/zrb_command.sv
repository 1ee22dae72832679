module zrb_command (
  input  logic       clk_rb,
  input  logic       rst_rb_n,

  input  logic       cmd_flush,
  input  logic       cmd_invalidate,

  // the test pipe, wait list, counters and slots are empty
  input  logic       drained,
  input  logic       slots_idle,
  input  logic       slot_free,

  // walk over the lines
  output logic [5:0] walk_line,
  input  logic       walk_valid,
  input  logic       walk_dirty,
  output logic       invalidate,
  output logic       write_back,

  output logic       block,
  output logic       busy
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    WALK,
    FINISH
  } state_t;

  state_t state;
  logic   flush;
  logic   need_slot;
  logic   step;

  assign need_slot = flush & walk_valid & walk_dirty;
  assign step = (state == WALK) & (~need_slot | slot_free);
  assign invalidate = step & walk_valid;
  assign write_back = step & need_slot;
  assign block = (state != IDLE);

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      state <= IDLE;
      busy <= 1'b0;
      walk_line <= '0;
      flush <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cmd_flush || cmd_invalidate) begin
            state <= DRAIN;
            busy <= 1'b1;
            flush <= cmd_flush;
            walk_line <= '0;
          end
        end
        DRAIN: begin
          if (drained && slots_idle) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (step) begin
            walk_line <= walk_line + 6'd1;
            if (walk_line == 6'd63) begin
              state <= FINISH;
            end
          end
        end
        default: begin
          if (slots_idle) begin
            state <= IDLE;
            busy <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
