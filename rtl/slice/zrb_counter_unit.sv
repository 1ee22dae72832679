module zrb_counter_unit (
  input  logic            clk_rb,
  input  logic            rst_rb_n,

  // park (increment) and replay (decrement) from T1
  input  logic            op_valid,
  input  logic            op_decrement,
  input  logic [5:0]      op_line,
  input  logic [1:0]      op_bank,
  input  logic [1:0]      op_quad,
  input  logic [3:0]      op_mask,
  input  logic [22:0]     op_address,

  // rows of a newly allocated line are cleared
  input  logic            clear_valid,
  input  logic [5:0]      clear_line,

  output logic            room,
  output logic            empty,
  output logic            park_written,

  // admission reads of the readback lanes
  input  logic [1:0]      read_request,
  input  logic [1:0]      read_macro,
  input  logic [1:0][6:0] read_row,
  output logic [1:0]      read_grant,
  output logic [1:0][63:0] read_data,
  input  logic            lane_order,
  output logic            read_conflict,

  // parks not yet written, compared with each lane's request
  input  logic [1:0][22:0] lane_address,
  input  logic [1:0][3:0]  lane_mask,
  output logic [1:0]       lane_blocked
);

  localparam int DEPTH = 6;

  // operation queue, a ring of DEPTH entries
  typedef struct packed {
    logic        clear;
    logic        decrement;
    logic [5:0]  line;
    logic [1:0]  bank;
    logic [1:0]  quad;
    logic [3:0]  mask;
    logic [22:0] address;
  } operation_t;

  operation_t [DEPTH-1:0] queue;
  operation_t             head;
  logic [2:0]             head_index;
  logic [2:0]             tail_index;
  logic [2:0]             count;
  logic                   staged_valid;
  operation_t             staged_op;
  logic                   phase;
  operation_t             clear_op;
  operation_t             park_op;
  logic                   pop;
  logic [2:0]             after_pop;
  logic [2:0]             count_next;

  assign clear_op = '{clear: 1'b1, decrement: 1'b0, line: clear_line, bank: 2'd0, quad: 2'd0, mask: 4'd0, address: 23'd0};
  assign park_op = '{clear: 1'b0, decrement: op_decrement, line: op_line, bank: op_bank, quad: op_quad, mask: op_mask, address: op_address};

  // operations from T1 wait a cycle in a stage register, so that they enter the queue together with,
  // and after, the clear of a line allocated in the same T1 cycle
  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= op_valid;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (op_valid) begin
      staged_op <= park_op;
    end
  end

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return (index == 3'(DEPTH - 1)) ? 3'd0 : index + 3'd1;
  endfunction

  // a clear takes two cycles at the head, one for each row pair
  assign head = queue[head_index];
  assign pop = (count != 3'd0) & (~head.clear | phase);
  assign after_pop = count - 3'(pop);
  assign count_next = after_pop + 3'(clear_valid) + 3'(staged_valid);

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      count <= '0;
      phase <= 1'b0;
      room <= 1'b0;
      head_index <= '0;
      tail_index <= '0;
    end else begin
      count <= count_next;
      room <= (count_next <= 3'(DEPTH - 4));
      if (count != 3'd0 && head.clear) begin
        phase <= ~phase;
      end
      if (pop) begin
        head_index <= next_index(head_index);
      end
      if (clear_valid && staged_valid) begin
        tail_index <= next_index(next_index(tail_index));
      end else if (clear_valid || staged_valid) begin
        tail_index <= next_index(tail_index);
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (clear_valid && 3'(i) == tail_index) begin
        queue[i] <= clear_op;
      end else if (staged_valid && 3'(i) == (clear_valid ? next_index(tail_index) : tail_index)) begin
        queue[i] <= staged_op;
      end
    end
  end

  // stage 1: read the row
  logic        head_read;
  logic        head_macro;
  logic [6:0]  head_row;

  assign head_read = (count != 3'd0) & ~head.clear;
  assign head_macro = head.bank[1];
  assign head_row = head.clear ? {head.line, phase} : {head.line, head.bank[0]};

  // stage 2: modify, with the younger of write stage and history forwarded
  logic        modify_valid;
  logic        modify_clear;
  logic        modify_decrement;
  logic        modify_macro;
  logic [1:0]  modify_quad;
  logic [3:0]  modify_mask;
  logic [22:0] modify_address;
  logic [6:0]  modify_row;

  logic        write_valid;
  logic        write_both;
  logic        write_macro;
  logic [6:0]  write_row;
  logic [63:0] write_data;
  logic        write_park;
  logic [22:0] write_address;
  logic [3:0]  write_mask;

  logic        history_valid;
  logic        history_both;
  logic        history_macro;
  logic [6:0]  history_row;
  logic [63:0] history_data;

  logic        from_write;
  logic        from_history;
  logic [63:0] base_row;
  logic [15:0] quad_counters;
  logic [15:0] quad_next;
  logic [63:0] new_row;

  assign from_write = write_valid & (write_row == modify_row) & (write_both | write_macro == modify_macro);
  assign from_history = history_valid & (history_row == modify_row) & (history_both | history_macro == modify_macro);

  always_comb begin
    if (from_write) begin
      base_row = write_data;
    end else if (from_history) begin
      base_row = history_data;
    end else begin
      base_row = read_data[modify_macro];
    end
    quad_counters = base_row[16 * modify_quad +: 16];
    quad_next = quad_counters;
    for (int i = 0; i < 4; i++) begin
      if (modify_mask[i]) begin
        if (modify_decrement) begin
          quad_next[4 * i +: 4] = quad_counters[4 * i +: 4] - 4'd1;
        end else begin
          quad_next[4 * i +: 4] = quad_counters[4 * i +: 4] + 4'd1;
        end
      end
    end

    // constant write offsets, because a variable one becomes a shift by a negative amount in the
    // netlist, which Verilator simulates as no shift
    new_row = base_row;
    for (int q = 0; q < 4; q++) begin
      if (modify_quad == 2'(q)) begin
        new_row[16 * q +: 16] = quad_next;
      end
    end
    if (modify_clear) begin
      new_row = '0;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      modify_valid <= 1'b0;
      write_valid <= 1'b0;
      history_valid <= 1'b0;
    end else begin
      modify_valid <= (count != 3'd0);
      write_valid <= modify_valid;
      history_valid <= write_valid;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (count != 3'd0) begin
      modify_clear <= head.clear;
      modify_decrement <= head.decrement;
      modify_macro <= head.bank[1];
      modify_quad <= head.quad;
      modify_mask <= head.mask;
      modify_address <= head.address;
      modify_row <= head_row;
    end
    if (modify_valid) begin
      write_both <= modify_clear;
      write_macro <= modify_macro;
      write_row <= modify_row;
      write_data <= new_row;
      write_park <= ~modify_clear & ~modify_decrement;
      write_address <= modify_address;
      write_mask <= modify_mask;
    end
    if (write_valid) begin
      history_both <= write_both;
      history_macro <= write_macro;
      history_row <= write_row;
      history_data <= write_data;
    end
  end

  assign park_written = write_valid & write_park;
  assign empty = (count == 3'd0) & ~staged_valid & ~modify_valid & ~write_valid;

  // read ports: the queue first, then the lanes in the bank array's order, so that of two readbacks
  // in one bank the same one gets both the bank and the counter row
  logic [1:0][1:0] lane_wants;

  always_comb begin
    read_grant = '0;
    read_conflict = 1'b0;
    for (int m = 0; m < 2; m++) begin
      for (int p = 0; p < 2; p++) begin
        lane_wants[m][p] = read_request[p] & (read_macro[p] == 1'(m)) & ~(head_read & head_macro == 1'(m));
      end
      if (lane_wants[m][0] && (!lane_wants[m][1] || !lane_order)) begin
        read_grant[0] = 1'b1;
      end
      if (lane_wants[m][1] && (!lane_wants[m][0] || lane_order)) begin
        read_grant[1] = 1'b1;
      end
      if (lane_wants[m][0] && lane_wants[m][1]) begin
        read_conflict = 1'b1;
      end
    end
  end

  // macros, selected by bank[1]
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       macro_read;
    logic [6:0] macro_read_row;
    logic       macro_write;

    assign macro_read = (head_read & head_macro == 1'(m)) | (read_grant[0] & read_macro[0] == 1'(m)) | (read_grant[1] & read_macro[1] == 1'(m));
    assign macro_read_row = (head_read & head_macro == 1'(m)) ? head_row : ((read_grant[0] & read_macro[0] == 1'(m)) ? read_row[0] : read_row[1]);
    assign macro_write = write_valid & (write_both | write_macro == 1'(m));

    zrb_counter_ram u_ram (
      .clk_rb     (clk_rb),
      .read       (macro_read),
      .read_row   (macro_read_row),
      .read_data  (read_data[m]),
      .write      (macro_write),
      .write_row  (write_row),
      .write_data (write_data)
    );
  end

  // pending parks: queue, stage register, modify stage and write stage
  logic [DEPTH-1:0] occupied;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      occupied[i] = (4'(i) + ((3'(i) >= head_index) ? 4'd0 : 4'(DEPTH)) - {1'b0, head_index}) < {1'b0, count};
    end
  end

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lane_blocked[p] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (occupied[i] && !queue[i].clear && !queue[i].decrement && queue[i].address == lane_address[p] && (|(queue[i].mask & lane_mask[p]))) begin
          lane_blocked[p] = 1'b1;
        end
      end
      if (staged_valid && !staged_op.decrement && staged_op.address == lane_address[p] && (|(staged_op.mask & lane_mask[p]))) begin
        lane_blocked[p] = 1'b1;
      end
      if (modify_valid && !modify_clear && !modify_decrement && modify_address == lane_address[p] && (|(modify_mask & lane_mask[p]))) begin
        lane_blocked[p] = 1'b1;
      end
      if (write_valid && write_park && write_address == lane_address[p] && (|(write_mask & lane_mask[p]))) begin
        lane_blocked[p] = 1'b1;
      end
    end
  end

endmodule
