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

  // parks not yet written, compared with each lane's request
  input  logic [1:0][22:0] lane_address,
  input  logic [1:0][3:0]  lane_mask,
  output logic [1:0]       lane_blocked
);

  localparam int DEPTH = 4;

  // operation queue, head in entry 0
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
  logic [2:0]             count;
  logic                   phase;
  operation_t             clear_op;
  operation_t             park_op;
  logic                   pop;
  logic [2:0]             after_pop;
  logic [2:0]             count_next;

  assign clear_op = '{clear: 1'b1, decrement: 1'b0, line: clear_line, bank: 2'd0, quad: 2'd0, mask: 4'd0, address: 23'd0};
  assign park_op = '{clear: 1'b0, decrement: op_decrement, line: op_line, bank: op_bank, quad: op_quad, mask: op_mask, address: op_address};

  // a clear takes two cycles at the head, one for each row pair
  assign pop = (count != 3'd0) & (~queue[0].clear | phase);
  assign after_pop = count - 3'(pop);
  assign count_next = after_pop + 3'(clear_valid) + 3'(op_valid);

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      count <= '0;
      phase <= 1'b0;
      room <= 1'b0;
    end else begin
      count <= count_next;
      room <= (count_next <= 3'(DEPTH - 2));
      if (count != 3'd0 && queue[0].clear) begin
        phase <= ~phase;
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (clear_valid && 3'(i) == after_pop) begin
        queue[i] <= clear_op;
      end else if (op_valid && 3'(i) == after_pop + 3'(clear_valid)) begin
        queue[i] <= park_op;
      end else if (pop && i < DEPTH - 1) begin
        queue[i] <= queue[(i + 1) % DEPTH];
      end
    end
  end

  // stage 1: read the row
  logic        head_read;
  logic        head_macro;
  logic [6:0]  head_row;

  assign head_read = (count != 3'd0) & ~queue[0].clear;
  assign head_macro = queue[0].bank[1];
  assign head_row = queue[0].clear ? {queue[0].line, phase} : {queue[0].line, queue[0].bank[0]};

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
    new_row = base_row;
    for (int i = 0; i < 4; i++) begin
      if (modify_mask[i]) begin
        if (modify_decrement) begin
          new_row[16 * modify_quad + 4 * i +: 4] = base_row[16 * modify_quad + 4 * i +: 4] - 4'd1;
        end else begin
          new_row[16 * modify_quad + 4 * i +: 4] = base_row[16 * modify_quad + 4 * i +: 4] + 4'd1;
        end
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
      modify_clear <= queue[0].clear;
      modify_decrement <= queue[0].decrement;
      modify_macro <= queue[0].bank[1];
      modify_quad <= queue[0].quad;
      modify_mask <= queue[0].mask;
      modify_address <= queue[0].address;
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
  assign empty = (count == 3'd0) & ~modify_valid & ~write_valid;

  // read ports: the queue first, then the lanes, lane priority alternating on a tie
  logic lane_first;
  logic [1:0][1:0] lane_wants;

  always_comb begin
    read_grant = '0;
    for (int m = 0; m < 2; m++) begin
      for (int p = 0; p < 2; p++) begin
        lane_wants[m][p] = read_request[p] & (read_macro[p] == 1'(m)) & ~(head_read & head_macro == 1'(m));
      end
      if (lane_wants[m][0] && (!lane_wants[m][1] || !lane_first)) begin
        read_grant[0] = 1'b1;
      end
      if (lane_wants[m][1] && (!lane_wants[m][0] || lane_first)) begin
        read_grant[1] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      lane_first <= 1'b0;
    end else if (read_request[0] && read_request[1] && read_macro[0] == read_macro[1]) begin
      lane_first <= ~lane_first;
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

  // pending parks: queue, modify stage and write stage
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      lane_blocked[p] = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        if (3'(i) < count && !queue[i].clear && !queue[i].decrement && queue[i].address == lane_address[p] && (|(queue[i].mask & lane_mask[p]))) begin
          lane_blocked[p] = 1'b1;
        end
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
