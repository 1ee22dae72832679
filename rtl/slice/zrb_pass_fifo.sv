module zrb_pass_fifo (
  input  logic            clk_rb,
  input  logic            rst_rb_n,

  // reservation at acceptance
  input  logic            reserve,
  output logic [3:0]      reserve_index,
  output logic            room_next,

  // results, from T5 and from misrouted quads at T1
  input  logic [1:0]       write_valid,
  input  logic [1:0][3:0]  write_index,
  input  logic [1:0][15:0] write_mask,

  // rasterizer side
  output logic            pass_valid,
  input  logic            pass_ready,
  output logic [15:0]     pass_mask,
  output logic            empty
);

  logic [15:0]       done;
  logic [15:0][15:0] mask;
  logic [3:0]        head;
  logic [3:0]        tail;
  logic [4:0]        used;
  logic              load;
  logic [4:0]        used_next;

  assign reserve_index = tail;
  assign load = done[head] & (~pass_valid | pass_ready);
  assign used_next = used + {4'd0, reserve} - {4'd0, load};
  assign room_next = (used_next != 5'd16);
  assign empty = (used == 5'd0) & ~pass_valid;

  // pointers
  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      head <= 4'd0;
      tail <= 4'd0;
      used <= 5'd0;
    end else begin
      if (reserve) begin
        tail <= tail + 4'd1;
      end
      if (load) begin
        head <= head + 4'd1;
      end
      used <= used_next;
    end
  end

  // entries
  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      done <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if ((write_valid[0] && write_index[0] == 4'(i)) || (write_valid[1] && write_index[1] == 4'(i))) begin
          done[i] <= 1'b1;
        end else if (load && head == 4'(i)) begin
          done[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_rb) begin
    for (int i = 0; i < 16; i++) begin
      if (write_valid[0] && write_index[0] == 4'(i)) begin
        mask[i] <= write_mask[0];
      end else if (write_valid[1] && write_index[1] == 4'(i)) begin
        mask[i] <= write_mask[1];
      end
    end
  end

  // output register
  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      pass_valid <= 1'b0;
    end else if (load) begin
      pass_valid <= 1'b1;
    end else if (pass_ready) begin
      pass_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_rb) begin
    if (load) begin
      pass_mask <= mask[head];
    end
  end

endmodule
