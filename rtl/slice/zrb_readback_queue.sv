module zrb_readback_queue #(
  parameter int DEPTH = 8
) (
  input  logic        clk_rb,
  input  logic        rst_rb_n,

  // refused readbacks from the lane's cycle 4
  input  logic        write,
  input  logic        write_new,
  input  logic [4:0]  write_index,
  input  logic [42:0] write_request,
  input  logic [1:0]  write_reason,
  input  logic [5:0]  write_line,
  input  logic        write_fill,
  input  logic        write_refused,
  input  logic        free,

  // reservation for new requests between cycle 2 and cycle 4
  input  logic        new_issue,
  input  logic        new_done,
  output logic        room,

  // the oldest-indexed entry ready to retry, taken into the lane's cycle 2 register
  output logic        retry_valid,
  output logic [42:0] retry_request,
  output logic [4:0]  retry_index,
  output logic        retry_refused,
  input  logic        retry_take,

  // registered wake events
  input  logic        fill_done_valid,
  input  logic [5:0]  fill_done_line,
  input  logic        parked_zero_valid,
  input  logic [5:0]  parked_zero_line,
  input  logic        pipe_event,
  input  logic        alloc_possible,

  output logic        starve,
  output logic        empty
);

  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_LINE = 2'd1;
  localparam logic [1:0] WAIT_PIPE = 2'd2;
  localparam logic [1:0] WAIT_ALLOC = 2'd3;
  localparam int COUNT_W = 5;

  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0]        in_flight;
  logic [DEPTH-1:0][1:0]   reason;
  logic [DEPTH-1:0][5:0]   line;
  logic [DEPTH-1:0]        fill;
  logic [DEPTH-1:0]        refused;
  logic [DEPTH-1:0][4:0]   age;
  logic [DEPTH-1:0][42:0]  request;

  // entry for a new refusal, and the lowest ready entry for a retry
  logic [DEPTH-1:0] free_entry;
  logic [DEPTH-1:0] ready;
  logic [DEPTH-1:0] pick;
  logic [DEPTH-1:0] target;
  logic             load;

  assign free_entry = ~valid & (valid + DEPTH'(1));

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ready[i] = valid[i] & ~in_flight[i] & (reason[i] == WAIT_NONE);
      target[i] = write_new ? free_entry[i] : (write_index == 5'(i));
    end
  end

  assign pick = ready & (~ready + DEPTH'(1));
  assign retry_valid = |ready;
  assign retry_refused = |(pick & refused);
  assign load = retry_take;

  always_comb begin
    retry_request = '0;
    retry_index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      retry_request = retry_request | ({43{pick[i]}} & request[i]);
      retry_index = retry_index | ({5{pick[i]}} & 5'(i));
    end
  end

  // entries
  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      valid <= '0;
      in_flight <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write && target[i]) begin
          valid[i] <= 1'b1;
          in_flight[i] <= 1'b0;
        end else if (free && write_index == 5'(i)) begin
          valid[i] <= 1'b0;
          in_flight[i] <= 1'b0;
        end else if (load && pick[i]) begin
          in_flight[i] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && target[i]) begin
        reason[i] <= write_reason;
        line[i] <= write_line;
        fill[i] <= write_fill;
        refused[i] <= write_refused;
      end else begin
        case (reason[i])
          WAIT_LINE: begin
            if ((fill_done_valid && fill_done_line == line[i]) || (parked_zero_valid && parked_zero_line == line[i])) begin
              reason[i] <= WAIT_NONE;
            end
          end
          WAIT_PIPE: begin
            if (pipe_event) begin
              reason[i] <= WAIT_NONE;
            end
          end
          WAIT_ALLOC: begin
            if (alloc_possible) begin
              reason[i] <= WAIT_NONE;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_new && target[i]) begin
        request[i] <= write_request;
      end
    end
  end

  // waiting time, not counted while the line is missing or being filled
  logic starve_next;

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write && write_new && target[i]) begin
        age[i] <= '0;
      end else if (valid[i] && !fill[i] && age[i] != 5'd16) begin
        age[i] <= age[i] + 5'd1;
      end
    end
  end

  always_comb begin
    starve_next = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (valid[i] && !fill[i] && age[i] == 5'd16) begin
        starve_next = 1'b1;
      end
    end
  end

  // reservation count: entries in use plus new requests in flight
  logic [COUNT_W-1:0] taken;
  logic [COUNT_W-1:0] taken_next;

  assign taken_next = taken + COUNT_W'(new_issue) - COUNT_W'(new_done & !write) - COUNT_W'(free);

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      taken <= '0;
      room <= 1'b0;
      starve <= 1'b0;
    end else begin
      taken <= taken_next;
      room <= (taken_next < COUNT_W'(DEPTH));
      starve <= starve_next;
    end
  end

  assign empty = (taken == '0);

endmodule
