module zrb_bank_array (
  input  logic             clk_rb,
  input  logic             rst_rb_n,

  // test pipe: T5 write and T2 read never meet on one bank
  input  logic             t5_write,
  input  logic [1:0]       t5_bank,
  input  logic [7:0]       t5_row,
  input  logic [127:0]     t5_depth,
  input  logic [31:0]      t5_stencil,
  input  logic             t2_valid,
  input  logic [1:0]       t2_bank,
  input  logic [7:0]       t2_row,

  // fill writes, one candidate a bank
  input  logic [3:0]       fill_request,
  input  logic [3:0][7:0]  fill_row,
  input  logic [3:0]       fill_stencil,
  input  logic [3:0][127:0] fill_depth,
  input  logic [3:0][31:0] fill_stencil_data,
  output logic [3:0]       fill_grant,

  // evict reads, one candidate a bank
  input  logic [3:0]       evict_request,
  input  logic [3:0][7:0]  evict_row,
  input  logic [3:0]       evict_stencil,
  output logic [3:0]       evict_grant,

  // readback lanes
  input  logic [1:0]       lane_request,
  input  logic [1:0][1:0]  lane_bank,
  input  logic [1:0][7:0]  lane_row,
  input  logic [1:0]       lane_refused,
  output logic [1:0]       lane_grant,

  // lane order, shared with the counter macros' reads
  input  logic             counter_conflict,
  output logic             lane_order,

  output logic [3:0][127:0] read_depth,
  output logic [3:0][31:0]  read_stencil,
  output logic              lane_conflict
);

  logic lane_first;
  logic lane_tie;
  logic [3:0] lane_meet;
  logic [3:0][1:0] lane_won;

  // A readback refused its bank or counter read at its previous pass goes first, because it retries
  // four cycles later and a turn that changed in every cycle would refuse it again each time. Between
  // equals the lane that lost the previous tie goes first. The order is made from registers alone,
  // since it feeds the macro enables.
  assign lane_order = (lane_refused[1] & ~lane_refused[0]) | (~(lane_refused[0] ^ lane_refused[1]) & lane_first);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic       use_write;
    logic       use_read;
    logic       fill_free;
    logic       evict_free;
    logic       lane_free;
    logic [1:0] lane_wants;
    logic       depth_enable;
    logic       depth_write;
    logic       stencil_enable;
    logic       stencil_write;
    logic [7:0] row;
    logic       lane_any;
    logic       lane_pick;

    assign use_write = t5_write & (t5_bank == 2'(b));
    assign use_read = t2_valid & (t2_bank == 2'(b));
    assign fill_free = ~use_write & ~use_read;
    assign fill_grant[b] = fill_request[b] & fill_free;
    assign evict_free = fill_free & ~fill_request[b];
    assign evict_grant[b] = evict_request[b] & evict_free;
    assign lane_free = evict_free & ~evict_request[b];
    assign lane_wants[0] = lane_request[0] & (lane_bank[0] == 2'(b));
    assign lane_wants[1] = lane_request[1] & (lane_bank[1] == 2'(b));
    assign lane_won[b][0] = lane_free & lane_wants[0] & (~lane_wants[1] | ~lane_order);
    assign lane_won[b][1] = lane_free & lane_wants[1] & (~lane_wants[0] | lane_order);
    assign lane_meet[b] = lane_free & lane_wants[0] & lane_wants[1];
    assign lane_any = lane_won[b][0] | lane_won[b][1];
    assign lane_pick = lane_won[b][1];

    // the lane row comes from the tag lookup, so it is selected last
    always_comb begin
      if (use_write) begin
        row = t5_row;
      end else if (use_read) begin
        row = t2_row;
      end else if (fill_request[b]) begin
        row = fill_row[b];
      end else if (evict_request[b]) begin
        row = evict_row[b];
      end else begin
        row = lane_row[lane_pick];
      end
    end

    assign depth_enable = use_write | use_read | (fill_grant[b] & ~fill_stencil[b]) | (evict_grant[b] & ~evict_stencil[b]) | lane_any;
    assign depth_write = use_write | (fill_grant[b] & ~fill_stencil[b]);
    assign stencil_enable = use_write | use_read | (fill_grant[b] & fill_stencil[b]) | (evict_grant[b] & evict_stencil[b]) | lane_any;
    assign stencil_write = use_write | (fill_grant[b] & fill_stencil[b]);

    zrb_depth_ram u_depth (
      .clk_rb     (clk_rb),
      .enable     (depth_enable),
      .write      (depth_write),
      .row        (row),
      .write_data (use_write ? t5_depth : fill_depth[b]),
      .read_data  (read_depth[b])
    );

    zrb_stencil_ram u_stencil (
      .clk_rb     (clk_rb),
      .enable     (stencil_enable),
      .write      (stencil_write),
      .row        (row),
      .write_data (use_write ? t5_stencil : fill_stencil_data[b]),
      .read_data  (read_stencil[b])
    );
  end

  always_comb begin
    lane_grant = '0;
    for (int b = 0; b < 4; b++) begin
      lane_grant = lane_grant | lane_won[b];
    end
  end

  assign lane_conflict = lane_request[0] & lane_request[1] & (lane_bank[0] == lane_bank[1]);
  assign lane_tie = ((|lane_meet) | counter_conflict) & (lane_refused[0] == lane_refused[1]);

  always_ff @(posedge clk_rb) begin
    if (!rst_rb_n) begin
      lane_first <= 1'b0;
    end else if (lane_tie) begin
      lane_first <= ~lane_first;
    end
  end

endmodule
