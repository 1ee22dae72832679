module zrb_readback_queue #(
  parameter int DEPTH = 16
) (
  input  logic             clk_rb,
  input  logic             rst_rb_n,

  // refused readbacks from the lanes' cycle 4
  input  logic [1:0]       write,
  input  logic [1:0]       write_new,
  input  logic [1:0][4:0]  write_index,
  input  logic [1:0][42:0] write_request,
  input  logic [1:0][1:0]  write_reason,
  input  logic [1:0][5:0]  write_line,
  input  logic [1:0]       write_fill,
  input  logic [1:0]       free,

  // reservation for new requests between cycle 2 and cycle 4
  input  logic [1:0]       new_issue,
  input  logic [1:0]       new_done,
  output logic             room,

  // one retry register a lane
  output logic [1:0]       retry_valid,
  output logic [1:0][42:0] retry_request,
  output logic [1:0][4:0]  retry_index,
  input  logic [1:0]       retry_take,

  // registered wake events
  input  logic             fill_done_valid,
  input  logic [5:0]       fill_done_line,
  input  logic             parked_zero_valid,
  input  logic [5:0]       parked_zero_line,
  input  logic             pipe_event,
  input  logic             alloc_possible,

  output logic             starve,
  output logic             empty
);

  localparam logic [1:0] WAIT_NONE = 2'd0;
  localparam logic [1:0] WAIT_LINE = 2'd1;
  localparam logic [1:0] WAIT_PIPE = 2'd2;
  localparam logic [1:0] WAIT_ALLOC = 2'd3;
  localparam int COUNT_W = 5;

  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0]        in_flight;
  logic [DEPTH-1:0]        lane;
  logic [DEPTH-1:0][1:0]   reason;
  logic [DEPTH-1:0][5:0]   line;
  logic [DEPTH-1:0]        fill;
  logic [DEPTH-1:0][4:0]   age;
  logic [DEPTH-1:0][42:0]  request;

  // free entries for new refusals: lane 0 takes the lowest, lane 1 the highest
  logic [DEPTH-1:0] low_free;
  logic [DEPTH-1:0] high_free;

  always_comb begin
    low_free = '0;
    high_free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (!valid[i]) begin
        low_free = '0;
        low_free[i] = 1'b1;
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (!valid[i]) begin
        high_free = '0;
        high_free[i] = 1'b1;
      end
    end
  end

  // retry selection: the lowest ready entry of each lane
  logic [1:0][DEPTH-1:0] pick;
  logic [1:0]            load;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pick[p] = '0;
      for (int i = DEPTH - 1; i >= 0; i--) begin
        if (valid[i] && !in_flight[i] && reason[i] == WAIT_NONE && lane[i] == 1'(p)) begin
          pick[p] = '0;
          pick[p][i] = 1'b1;
        end
      end
      load[p] = (|pick[p]) & (~retry_valid[p] | retry_take[p]);
    end
  end

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      retry_valid <= '0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (load[p]) begin
          retry_valid[p] <= 1'b1;
        end else if (retry_take[p]) begin
          retry_valid[p] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    for (int p = 0; p < 2; p++) begin
      if (load[p]) begin
        retry_request[p] <= '0;
        retry_index[p] <= '0;
        for (int i = 0; i < DEPTH; i++) begin
          if (pick[p][i]) begin
            retry_request[p] <= request[i];
            retry_index[p] <= 5'(i);
          end
        end
      end
    end
  end

  // entries
  logic [1:0][DEPTH-1:0] target;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_new[p]) begin
          target[p][i] = (p == 0) ? low_free[i] : high_free[i];
        end else begin
          target[p][i] = (write_index[p] == 5'(i));
        end
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      valid <= '0;
      in_flight <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int p = 0; p < 2; p++) begin
          if (write[p] && target[p][i]) begin
            valid[i] <= 1'b1;
            in_flight[i] <= 1'b0;
          end else if (free[p] && write_index[p] == 5'(i)) begin
            valid[i] <= 1'b0;
            in_flight[i] <= 1'b0;
          end else if (load[p] && pick[p][i]) begin
            in_flight[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write[0] && target[0][i]) begin
        reason[i] <= write_reason[0];
        line[i] <= write_line[0];
        fill[i] <= write_fill[0];
      end else if (write[1] && target[1][i]) begin
        reason[i] <= write_reason[1];
        line[i] <= write_line[1];
        fill[i] <= write_fill[1];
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
      if (write[0] && write_new[0] && target[0][i]) begin
        lane[i] <= 1'b0;
        request[i] <= write_request[0];
      end else if (write[1] && write_new[1] && target[1][i]) begin
        lane[i] <= 1'b1;
        request[i] <= write_request[1];
      end
    end
  end

  // waiting time, not counted while the line is being filled
  logic starve_next;

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < DEPTH; i++) begin
      if ((write[0] && write_new[0] && target[0][i]) || (write[1] && write_new[1] && target[1][i])) begin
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

  assign taken_next = taken + COUNT_W'(new_issue[0]) + COUNT_W'(new_issue[1]) - COUNT_W'(new_done[0] & !write[0]) - COUNT_W'(new_done[1] & !write[1]) - COUNT_W'(free[0]) - COUNT_W'(free[1]);

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      taken <= '0;
      room <= 1'b0;
      starve <= 1'b0;
    end else begin
      taken <= taken_next;
      room <= (taken_next + COUNT_W'(2)) <= COUNT_W'(DEPTH);
      starve <= starve_next;
    end
  end

  assign empty = ~(|valid) & (taken == '0) & ~(|retry_valid);

endmodule
