`timescale 1ns/1ps

module xcheck_tb;

  localparam real RB_PERIOD = 1.1428;
  localparam real FAB_PERIOD = 4.0;
  localparam int RB_RESET_CYCLES = 32;
  localparam int FAB_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 400;

  logic         clk_rb;
  logic         rst_rb_n;
  logic         clk_fab;
  logic         rst_fab_n;
  logic         sh0_req_valid;
  logic [63:0]  sh0_req_data;
  logic         sh0_rsp_ready;
  logic         sh1_req_valid;
  logic [63:0]  sh1_req_data;
  logic         sh1_rsp_ready;
  logic         rz0_quad_valid;
  logic [199:0] rz0_quad_data;
  logic         rz0_pass_ready;
  logic         rz1_quad_valid;
  logic [199:0] rz1_quad_data;
  logic         rz1_pass_ready;
  logic         rz2_quad_valid;
  logic [199:0] rz2_quad_data;
  logic         rz2_pass_ready;
  logic         rz3_quad_valid;
  logic [199:0] rz3_quad_data;
  logic         rz3_pass_ready;
  logic         rz4_quad_valid;
  logic [199:0] rz4_quad_data;
  logic         rz4_pass_ready;
  logic         rz5_quad_valid;
  logic [199:0] rz5_quad_data;
  logic         rz5_pass_ready;
  logic         rz6_quad_valid;
  logic [199:0] rz6_quad_data;
  logic         rz6_pass_ready;
  logic         rz7_quad_valid;
  logic [199:0] rz7_quad_data;
  logic         rz7_pass_ready;
  logic         mem_fill_req_ready;
  logic         mem_fill_valid;
  logic [255:0] mem_fill_data;
  logic [5:0]   mem_fill_id;
  logic         mem_fill_last;
  logic         mem_evict_ready;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic         ahb_hmastlock;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         scan_en;
  logic         test_mode;
  logic [207:0] scan_in;

  `include "outputs.svh"

  zrb_top dut (.*);

  // idle inputs: nothing offered, every ready high, no AHB transfer, functional mode
  initial begin
    {sh0_req_valid, sh1_req_valid} = '0;
    {sh0_req_data, sh1_req_data} = '0;
    {sh0_rsp_ready, sh1_rsp_ready} = '1;
    {rz0_quad_valid, rz1_quad_valid, rz2_quad_valid, rz3_quad_valid} = '0;
    {rz4_quad_valid, rz5_quad_valid, rz6_quad_valid, rz7_quad_valid} = '0;
    {rz0_quad_data, rz1_quad_data, rz2_quad_data, rz3_quad_data} = '0;
    {rz4_quad_data, rz5_quad_data, rz6_quad_data, rz7_quad_data} = '0;
    {rz0_pass_ready, rz1_pass_ready, rz2_pass_ready, rz3_pass_ready} = '1;
    {rz4_pass_ready, rz5_pass_ready, rz6_pass_ready, rz7_pass_ready} = '1;
    mem_fill_req_ready = 1'b1;
    {mem_fill_valid, mem_fill_data, mem_fill_id, mem_fill_last} = '0;
    mem_evict_ready = 1'b1;
    {ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hburst, ahb_hprot, ahb_hmastlock} = '0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    {scan_en, test_mode} = '0;
    scan_in = '0;
  end

  // clocks start low, clk_fab a little later so that the edges never meet
  initial begin
    clk_rb = 1'b0;
    forever #(RB_PERIOD / 2) clk_rb = ~clk_rb;
  end

  initial begin
    clk_fab = 1'b0;
    #0.3;
    forever #(FAB_PERIOD / 2) clk_fab = ~clk_fab;
  end

  // both resets from the start, each released after its minimum length
  initial begin
    rst_rb_n = 1'b0;
    repeat (RB_RESET_CYCLES) @(posedge clk_rb);
    @(negedge clk_rb);
    rst_rb_n = 1'b1;
  end

  initial begin
    rst_fab_n = 1'b0;
    repeat (FAB_RESET_CYCLES) @(posedge clk_fab);
    @(negedge clk_fab);
    rst_fab_n = 1'b1;
  end

  string   control_name [CONTROLS];
  realtime known_since [CONTROLS];
  int      unknown_samples [CONTROLS];
  realtime first_unknown [CONTROLS];
  string   data_name [DATA];
  bit      data_unknown [DATA];
  bit      checking;
  realtime check_start;

  task automatic watch(input int index, input string name, input logic value);
    control_name[index] = name;
    if ($isunknown(value)) begin
      known_since[index] = -1.0;
      if (checking) begin
        if (unknown_samples[index] == 0) begin
          first_unknown[index] = $realtime;
        end
        unknown_samples[index]++;
      end
    end else if (known_since[index] < 0.0) begin
      known_since[index] = $realtime;
    end
  endtask

  task automatic note(input int index, input string name, input logic unknown);
    data_name[index] = name;
    if (checking && unknown) begin
      data_unknown[index] = 1'b1;
    end
  endtask

  always @(negedge clk_rb) begin
    `include "watch.svh"
  end

  // control outputs must be known at every clk_rb cycle once both resets are over
  initial begin
    int failed;

    foreach (known_since[index]) begin
      known_since[index] = -1.0;
    end
    checking = 1'b0;
    wait (rst_rb_n === 1'b1 && rst_fab_n === 1'b1);
    @(posedge clk_rb);
    checking = 1'b1;
    check_start = $realtime;
    repeat (CHECK_CYCLES) @(posedge clk_rb);
    checking = 1'b0;

    failed = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        failed++;
        $display("FAIL %0s: unknown in %0d of %0d cycles, first at %0.3f ns", control_name[index],
                 unknown_samples[index], CHECK_CYCLES, first_unknown[index]);
      end else begin
        $display("PASS %0s: known from %0.3f ns", control_name[index], known_since[index]);
      end
    end
    for (int index = 0; index < DATA; index++) begin
      if (data_unknown[index]) begin
        $display("NOTE %0s: some bits unknown after reset (data, not judged)", data_name[index]);
      end
    end
    $display("resets: rst_rb_n %0d clk_rb cycles, rst_fab_n %0d clk_fab cycles; checked from %0.3f ns for %0d clk_rb cycles",
             RB_RESET_CYCLES, FAB_RESET_CYCLES, check_start, CHECK_CYCLES);
    $display("four-state reset check: %0d passed, %0d failed", CONTROLS - failed, failed);
    $finish;
  end

endmodule
