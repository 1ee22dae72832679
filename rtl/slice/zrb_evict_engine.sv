module zrb_evict_engine
  import zrb_pkg::*;
(
  input  logic             clk_rb,
  input  logic             rst_rb_n,

  // one line at a time, from its slot
  input  logic             start,
  input  logic [1:0]       start_slot,
  input  logic [5:0]       start_line,
  input  logic [31:0]      start_number,
  output logic             idle,
  output logic             finished,
  output logic [1:0]       finished_slot,

  // bank reads
  output logic [3:0]       read_request,
  output logic [3:0][7:0]  read_row,
  output logic [3:0]       read_stencil,
  input  logic [3:0]       read_grant,
  input  logic [3:0][127:0] bank_depth,
  input  logic [3:0][31:0] bank_stencil,
  output logic [3:0]       urgent_banks,

  // evict port
  output logic             evict_req,
  input  logic             evict_own,
  output logic             evict_valid,
  output logic [LINE_W-1:0] evict_line,
  output logic [BEAT_W-1:0] evict_data,
  output logic             evict_last,
  input  logic             evict_credit,
  input  logic             evict_done
);

  // a part is one row of one bank, indexed {bank, second row}
  function automatic logic [7:0] beat_parts(input logic stencil, input logic pair);
    logic [7:0] parts;
    parts = '0;
    if (stencil) begin
      parts = 8'hff;
    end else begin
      parts[{pair, 1'b0, 1'b0}] = 1'b1;
      parts[{pair, 1'b1, 1'b0}] = 1'b1;
    end
    return parts;
  endfunction

  logic       active;
  logic [1:0] slot;
  logic [5:0] line;
  logic [3:0] beat;
  logic [7:0] pending;
  logic [7:0] capture;
  logic [1:0] credits;
  logic       complete;
  logic       send;
  logic       wait_done;
  logic       next_stencil;
  logic       next_pair;

  assign next_stencil = beat[3] | (beat[2:0] == 3'd7);
  assign next_pair = beat[1] ^ beat[0];

  assign idle = ~active;
  assign complete = active & (pending == 8'd0) & (capture == 8'd0) & ~evict_valid;
  assign send = complete & evict_own & ~wait_done & (credits != 2'd0);

  // read requests, first row of a bank before the second
  logic [3:0] second;

  for (genvar b = 0; b < 4; b++) begin : g_read
    assign second[b] = ~pending[2 * b];
    assign read_request[b] = active & (pending[2 * b] | pending[2 * b + 1]);
    assign read_stencil[b] = beat[3];
    assign read_row[b] = beat[3] ? {line, beat[0], second[b]} : {line, beat[2], beat[0]};
  end

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      active <= 1'b0;
      evict_req <= 1'b0;
      evict_valid <= 1'b0;
      evict_last <= 1'b0;
      pending <= '0;
      capture <= '0;
      credits <= 2'(EVICT_CREDITS);
      wait_done <= 1'b0;
    end else begin
      evict_valid <= send;
      evict_last <= send & (beat == 4'd9);
      if (evict_done) begin
        wait_done <= 1'b0;
      end else if (send && beat == 4'd9) begin
        wait_done <= 1'b1;
      end
      if (evict_done) begin
        credits <= 2'(EVICT_CREDITS);
      end else begin
        credits <= credits - 2'(send) + 2'(evict_credit);
      end
      for (int b = 0; b < 4; b++) begin
        capture[2 * b] <= read_grant[b] & ~second[b];
        capture[2 * b + 1] <= read_grant[b] & second[b];
        if (read_grant[b]) begin
          pending[2 * b + 32'(second[b])] <= 1'b0;
        end
      end
      if (start) begin
        active <= 1'b1;
        evict_req <= 1'b1;
        pending <= beat_parts(1'b0, 1'b0);
      end else if (send) begin
        if (beat == 4'd9) begin
          active <= 1'b0;
          evict_req <= 1'b0;
        end else begin
          pending <= beat_parts(next_stencil, next_pair);
        end
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    if (start) begin
      slot <= start_slot;
      line <= start_line;
      evict_line <= start_number;
      beat <= 4'd0;
    end else if (send) begin
      beat <= beat + 4'd1;
    end
  end

  // lines sent and not yet accepted by memory, in order
  logic [3:0][1:0] sent_slot;
  logic [2:0]      sent_count;
  logic [2:0]      sent_after_pop;

  assign finished = evict_done & (sent_count != 3'd0);
  assign finished_slot = sent_slot[0];
  assign sent_after_pop = sent_count - 3'(finished);

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      sent_count <= '0;
    end else begin
      sent_count <= sent_after_pop + 3'(send & (beat == 4'd9));
    end
  end

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < 4; i++) begin
      if (send && beat == 4'd9 && sent_after_pop == 3'(i)) begin
        sent_slot[i] <= slot;
      end else if (finished && i < 3) begin
        sent_slot[i] <= sent_slot[(i + 1) % 4];
      end
    end
  end

  // assemble the beat in the output register, a 32-bit word at a time: word w holds depth
  // from bank {pair, w[2]} or the stencil of quad w from bank {w[2], w[0]}, row w[1]
  always_ff @(posedge clk_rb) begin
    for (int w = 0; w < 8; w++) begin
      if (beat[3] ? capture[2 * (2 * (w / 4) + (w % 2)) + (w / 2) % 2] : capture[2 * (2 * 32'(beat[1]) + w / 4)]) begin
        evict_data[32 * w +: 32] <= beat[3] ? bank_stencil[2 * (w / 4) + (w % 2)] : bank_depth[2 * 32'(beat[1]) + w / 4][32 * (w % 4) +: 32];
      end
    end
  end

  // an evict read that has waited 16 cycles goes ahead of test reads
  logic [3:0][4:0] wait_time;

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      wait_time <= '0;
      urgent_banks <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (!read_request[b] || read_grant[b]) begin
          wait_time[b] <= '0;
        end else if (wait_time[b] != 5'd16) begin
          wait_time[b] <= wait_time[b] + 5'd1;
        end
        urgent_banks[b] <= read_request[b] & ~read_grant[b] & (wait_time[b] >= 5'd15);
      end
    end
  end

endmodule
