module zrb_tb;
  import zrb_pkg::*;
  import zrb_bench_pkg::*;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RANDOM = 1;
  localparam int MODE_PATTERN = 2;
  localparam int MODE_BANK = 3;

  localparam int STYLE_ANY = 0;
  localparam int STYLE_WRITE = 1;
  localparam int STYLE_OVERDRAW = 2;

  // uncontended readback hit latency in clk_rb edges, from a slice whose clock runs and from a gated one
  // (Interface, Latency and throughput)
  localparam int HIT_EDGES_RUNNING = 9;
  localparam int HIT_EDGES_GATED = 9;

  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
  localparam logic [31:0] CONTROL_FLUSH = 32'h3;
  localparam logic [31:0] CONTROL_INVALIDATE = 32'h5;
  localparam logic [31:0] CLOCK_GATE_DEFAULT = 32'h0000_1000;

  // clocks and resets
  real period_ns = 1.1428;
  logic clk_rb = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_rb_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic armed = 1'b0;
  string test = "workload";
  int unsigned seed = 1;

  // shader ports
  logic [1:0] sh_req_valid = '0;
  logic [1:0] sh_req_ready;
  logic [1:0][63:0] sh_req_data = '0;
  logic [1:0] sh_rsp_valid;
  logic [1:0] sh_rsp_ready = '0;
  logic [1:0][175:0] sh_rsp_data;

  // rasterizer ports
  logic [7:0] rz_quad_valid = '0;
  logic [7:0] rz_quad_ready;
  logic [7:0][199:0] rz_quad_data = '0;
  logic [7:0] rz_pass_valid;
  logic [7:0] rz_pass_ready = '0;
  logic [7:0][15:0] rz_pass_mask;

  // memory side
  logic mem_fill_req_valid;
  logic mem_fill_req_ready;
  logic [31:0] mem_fill_req_line;
  logic [5:0] mem_fill_req_id;
  logic mem_fill_valid;
  logic mem_fill_ready;
  logic [255:0] mem_fill_data;
  logic [5:0] mem_fill_id;
  logic mem_fill_last;
  logic mem_evict_valid;
  logic mem_evict_ready;
  logic [31:0] mem_evict_line;
  logic [255:0] mem_evict_data;
  logic mem_evict_last;

  // registers
  logic ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [2:0] ahb_hburst;
  logic [3:0] ahb_hprot;
  logic ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;

  logic [207:0] scan_out;

  zrb_top dut (
    .clk_rb(clk_rb),
    .rst_rb_n(rst_rb_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .sh0_req_valid(sh_req_valid[0]),
    .sh0_req_ready(sh_req_ready[0]),
    .sh0_req_data(sh_req_data[0]),
    .sh0_rsp_valid(sh_rsp_valid[0]),
    .sh0_rsp_ready(sh_rsp_ready[0]),
    .sh0_rsp_data(sh_rsp_data[0]),
    .sh1_req_valid(sh_req_valid[1]),
    .sh1_req_ready(sh_req_ready[1]),
    .sh1_req_data(sh_req_data[1]),
    .sh1_rsp_valid(sh_rsp_valid[1]),
    .sh1_rsp_ready(sh_rsp_ready[1]),
    .sh1_rsp_data(sh_rsp_data[1]),
    .rz0_quad_valid(rz_quad_valid[0]),
    .rz0_quad_ready(rz_quad_ready[0]),
    .rz0_quad_data(rz_quad_data[0]),
    .rz0_pass_valid(rz_pass_valid[0]),
    .rz0_pass_ready(rz_pass_ready[0]),
    .rz0_pass_mask(rz_pass_mask[0]),
    .rz1_quad_valid(rz_quad_valid[1]),
    .rz1_quad_ready(rz_quad_ready[1]),
    .rz1_quad_data(rz_quad_data[1]),
    .rz1_pass_valid(rz_pass_valid[1]),
    .rz1_pass_ready(rz_pass_ready[1]),
    .rz1_pass_mask(rz_pass_mask[1]),
    .rz2_quad_valid(rz_quad_valid[2]),
    .rz2_quad_ready(rz_quad_ready[2]),
    .rz2_quad_data(rz_quad_data[2]),
    .rz2_pass_valid(rz_pass_valid[2]),
    .rz2_pass_ready(rz_pass_ready[2]),
    .rz2_pass_mask(rz_pass_mask[2]),
    .rz3_quad_valid(rz_quad_valid[3]),
    .rz3_quad_ready(rz_quad_ready[3]),
    .rz3_quad_data(rz_quad_data[3]),
    .rz3_pass_valid(rz_pass_valid[3]),
    .rz3_pass_ready(rz_pass_ready[3]),
    .rz3_pass_mask(rz_pass_mask[3]),
    .rz4_quad_valid(rz_quad_valid[4]),
    .rz4_quad_ready(rz_quad_ready[4]),
    .rz4_quad_data(rz_quad_data[4]),
    .rz4_pass_valid(rz_pass_valid[4]),
    .rz4_pass_ready(rz_pass_ready[4]),
    .rz4_pass_mask(rz_pass_mask[4]),
    .rz5_quad_valid(rz_quad_valid[5]),
    .rz5_quad_ready(rz_quad_ready[5]),
    .rz5_quad_data(rz_quad_data[5]),
    .rz5_pass_valid(rz_pass_valid[5]),
    .rz5_pass_ready(rz_pass_ready[5]),
    .rz5_pass_mask(rz_pass_mask[5]),
    .rz6_quad_valid(rz_quad_valid[6]),
    .rz6_quad_ready(rz_quad_ready[6]),
    .rz6_quad_data(rz_quad_data[6]),
    .rz6_pass_valid(rz_pass_valid[6]),
    .rz6_pass_ready(rz_pass_ready[6]),
    .rz6_pass_mask(rz_pass_mask[6]),
    .rz7_quad_valid(rz_quad_valid[7]),
    .rz7_quad_ready(rz_quad_ready[7]),
    .rz7_quad_data(rz_quad_data[7]),
    .rz7_pass_valid(rz_pass_valid[7]),
    .rz7_pass_ready(rz_pass_ready[7]),
    .rz7_pass_mask(rz_pass_mask[7]),
    .mem_fill_req_valid(mem_fill_req_valid),
    .mem_fill_req_ready(mem_fill_req_ready),
    .mem_fill_req_line(mem_fill_req_line),
    .mem_fill_req_id(mem_fill_req_id),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_fill_data(mem_fill_data),
    .mem_fill_id(mem_fill_id),
    .mem_fill_last(mem_fill_last),
    .mem_evict_valid(mem_evict_valid),
    .mem_evict_ready(mem_evict_ready),
    .mem_evict_line(mem_evict_line),
    .mem_evict_data(mem_evict_data),
    .mem_evict_last(mem_evict_last),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(208'd0),
    .scan_out(scan_out)
  );

  zrb_scoreboard sb (
    .clk_rb(clk_rb),
    .rst_rb_n(rst_rb_n),
    .armed(armed),
    .sh_req_valid(sh_req_valid),
    .sh_req_ready(sh_req_ready),
    .sh_req_data(sh_req_data),
    .sh_rsp_valid(sh_rsp_valid),
    .sh_rsp_ready(sh_rsp_ready),
    .sh_rsp_data(sh_rsp_data),
    .rz_quad_valid(rz_quad_valid),
    .rz_quad_ready(rz_quad_ready),
    .rz_quad_data(rz_quad_data),
    .rz_pass_valid(rz_pass_valid),
    .rz_pass_ready(rz_pass_ready),
    .rz_pass_mask(rz_pass_mask),
    .mem_fill_req_valid(mem_fill_req_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_evict_valid(mem_evict_valid)
  );

  zrb_mem_model mem (
    .clk_rb(clk_rb),
    .rst_rb_n(rst_rb_n),
    .armed(armed),
    .mem_fill_req_valid(mem_fill_req_valid),
    .mem_fill_req_ready(mem_fill_req_ready),
    .mem_fill_req_line(mem_fill_req_line),
    .mem_fill_req_id(mem_fill_req_id),
    .mem_fill_valid(mem_fill_valid),
    .mem_fill_ready(mem_fill_ready),
    .mem_fill_data(mem_fill_data),
    .mem_fill_id(mem_fill_id),
    .mem_fill_last(mem_fill_last),
    .mem_evict_valid(mem_evict_valid),
    .mem_evict_ready(mem_evict_ready),
    .mem_evict_line(mem_evict_line),
    .mem_evict_data(mem_evict_data),
    .mem_evict_last(mem_evict_last)
  );

  zrb_ahb_master ahb (
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .armed(armed),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hmastlock(ahb_hmastlock),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp)
  );

  // clk_rb from +period_ns, and clk_fab at 4 ns with an unrelated phase
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(2.0ns);
    forever #(period_ns * 0.5ns) clk_rb = ~clk_rb;
  end

  initial begin
    #(3.3ns);
    forever #(2.0ns) clk_fab = ~clk_fab;
  end

  // stimulus queues, one per port

  typedef struct {
    logic [199:0] data;
    int uid;
    longint release_cycle;
  } quad_item_t;

  typedef struct {
    logic [63:0] data;
    int link_port;
    int link_uid;
    int delay;
    longint release_cycle;
  } readback_item_t;

  longint cycle = 0;
  longint last_request[SLICES];
  quad_item_t rz_queue[SLICES][$];
  readback_item_t sh_queue[2][$];
  longint quad_accept_cycle[int];
  int next_uid = 0;
  logic [15:0] next_tag[2];
  int rz_mode[SLICES];
  int sh_mode[2];
  int pass_ready_pct[SLICES];
  int rsp_ready_pct[2];
  int hot_pct = 0;
  int quad_style = STYLE_ANY;
  int pattern_phase = 0;
  longint pattern_step[SLICES];
  longint readback_step[2];
  logic [SLICES-1:0] readback_slices = '1;
  int tile_set[SLICES][$];
  logic [12:0] last_qx[SLICES];
  logic [12:0] last_qy[SLICES];
  int link_delay_seen[int];

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      rz_mode[s] = MODE_IDLE;
      pass_ready_pct[s] = 100;
      pattern_step[s] = 0;
      last_qx[s] = '0;
      last_qy[s] = '0;
    end
    for (int p = 0; p < 2; p++) begin
      sh_mode[p] = MODE_IDLE;
      rsp_ready_pct[p] = 100;
      readback_step[p] = 0;
      next_tag[p] = 16'(p * 16'h4000);
    end
  end

  // tile (4a + slice[1:0], 2b + slice[2]) of a slice
  function automatic int slice_tile(int slice, int a, int b);
    return (2 * b + slice / 4) * 2048 + 4 * a + slice % 4;
  endfunction

  function automatic logic [12:0] tile_qx(int key, int quad);
    return 13'(4 * (key % 2048) + quad % 4);
  endfunction

  function automatic logic [12:0] tile_qy(int key, int quad);
    return 13'(4 * (key / 2048) + quad / 4);
  endfunction

  function automatic logic [31:0] new_depth(logic [31:0] current);
    case ($urandom_range(9))
      0: return current;
      1: return current + 32'd1;
      2: return current - 32'd1;
      3: return depth_value($urandom());
      default: return {1'b0, 5'b01111, 3'($urandom_range(7)), 23'($urandom())};
    endcase
  endfunction

  function automatic logic [199:0] make_quad(logic [12:0] qx, logic [12:0] qy, int style);
    quad_t q;
    q = quad_unpack('0);
    q.qx = qx;
    q.qy = qy;
    for (int i = 0; i < 4; i++) q.depth[i] = new_depth(model.current_depth(qx, qy, i));
    q.coverage = $urandom_range(3) != 0 ? 4'hf : 4'($urandom());
    q.stencil_ref = 8'($urandom());
    q.depth_func = $urandom_range(3) == 0 ? 3'($urandom()) : ($urandom_range(1) ? CMP_LESS : CMP_LEQUAL);
    q.depth_write = $urandom_range(5) != 0;
    q.depth_test = $urandom_range(9) != 0;
    q.stencil_enable = $urandom_range(1);
    q.stencil_func = 3'($urandom());
    q.fail_op = 3'($urandom());
    q.depth_fail_op = 3'($urandom());
    q.pass_op = 3'($urandom());
    q.read_mask = $urandom_range(1) ? 8'hff : 8'($urandom());
    q.write_mask = $urandom_range(1) ? 8'hff : 8'($urandom());
    if (style == STYLE_WRITE) begin
      // every covered pixel changes
      q.coverage = 4'hf;
      q.depth_func = CMP_ALWAYS;
      q.depth_test = 1'b1;
      q.depth_write = 1'b1;
      q.stencil_enable = 1'b1;
      q.stencil_func = CMP_ALWAYS;
      q.pass_op = $urandom_range(1) ? SOP_INCR_WRAP : SOP_INVERT;
      q.write_mask = 8'hff;
      for (int i = 0; i < 4; i++) q.depth[i] = {1'b0, 5'b01111, 3'($urandom_range(7)), 23'($urandom())};
    end else if (style == STYLE_OVERDRAW) begin
      q.coverage = 4'hf;
      q.depth_test = 1'b1;
      q.depth_write = 1'b1;
      q.depth_func = $urandom_range(1) ? CMP_LEQUAL : CMP_ALWAYS;
      q.stencil_enable = 1'b1;
      q.stencil_func = $urandom_range(1) ? CMP_ALWAYS : CMP_GEQUAL;
      q.pass_op = $urandom_range(1) ? SOP_INCR_WRAP : SOP_DECR_SAT;
      q.depth_fail_op = SOP_INVERT;
      q.fail_op = SOP_INCR_SAT;
    end
    return quad_pack(q);
  endfunction

  // workload quads walk two banks of one row parity, and its readbacks use the other two
  function automatic logic [199:0] pattern_quad(int slice);
    int key;
    int step;
    logic [12:0] qx;
    logic [12:0] qy;
    quad_t q;
    step = int'(pattern_step[slice] % 64'd1024);
    pattern_step[slice]++;
    key = tile_set[slice][(step / 8) % tile_set[slice].size()];
    qx = tile_qx(key, step % 4);
    qy = 13'(4 * (key / 2048) + 2 * ((step / 4) % 2) + (pattern_phase == 1 ? 1 : 0));
    return make_quad(qx, qy, STYLE_ANY);
  endfunction

  function automatic logic [63:0] pattern_readback(int port);
    int key;
    int step;
    int slice;
    logic [12:0] qx;
    logic [12:0] qy;
    step = int'(readback_step[port] % 64'd4096);
    readback_step[port]++;
    if (pattern_phase == 2) begin
      slice = 0;
      key = tile_set[0][(step / 8) % tile_set[0].size()];
      qy = 13'(4 * (key / 2048) + step % 2 + 2 * ((step / 2) % 2));
    end else begin
      slice = (step + 4 * port) % SLICES;
      key = tile_set[slice][(step / 8) % tile_set[slice].size()];
      qy = 13'(4 * (key / 2048) + 2 * ((step / 2) % 2) + (pattern_phase == 1 ? 0 : 1));
    end
    qx = 13'(4 * (key % 2048) + 2 * ((step / 4) % 2) + port);
    next_tag[port]++;
    return readback_pack(qx, qy, next_tag[port], 4'hf);
  endfunction

  // readbacks into one bank of one tile, offered in offer_pct of the cycles
  localparam int CHOICE_ANY = 0;
  localparam int CHOICE_PORT = 1;
  localparam int CHOICE_SHARED = 2;

  int bank_key = 0;
  int bank_number = 0;
  int bank_choice = CHOICE_ANY;
  int offer_pct[2] = '{100, 100};

  function automatic logic [63:0] bank_readback(int port);
    int n;
    case (bank_choice)
      CHOICE_PORT: n = port;
      CHOICE_SHARED: n = 0;
      default: n = $urandom_range(3);
    endcase
    next_tag[port]++;
    return readback_pack(tile_qx(bank_key, bank_quad(bank_number, n)), tile_qy(bank_key, bank_quad(bank_number, n)), next_tag[port], 4'hf);
  endfunction

  function automatic logic [199:0] random_quad(int slice);
    int key;
    logic [12:0] qx;
    logic [12:0] qy;
    if (hot_pct != 0 && $urandom_range(99) < hot_pct && last_qx[slice] != 0) begin
      qx = last_qx[slice];
      qy = last_qy[slice];
    end else begin
      key = tile_set[slice][$urandom_range(tile_set[slice].size() - 1)];
      qx = tile_qx(key, $urandom_range(15));
      qy = tile_qy(key, $urandom_range(15));
    end
    last_qx[slice] = qx;
    last_qy[slice] = qy;
    return make_quad(qx, qy, quad_style);
  endfunction

  function automatic logic [63:0] random_readback(int port);
    int slice;
    int key;
    int quad;
    logic [3:0] mask;
    do slice = $urandom_range(SLICES - 1); while (!readback_slices[slice] || tile_set[slice].size() == 0);
    if (hot_pct != 0 && $urandom_range(99) < hot_pct && last_qx[slice] != 0) begin
      next_tag[port]++;
      return readback_pack(last_qx[slice], last_qy[slice], next_tag[port], 4'hf);
    end
    key = tile_set[slice][$urandom_range(tile_set[slice].size() - 1)];
    quad = $urandom_range(15);
    mask = $urandom_range(3) != 0 ? 4'hf : 4'($urandom());
    next_tag[port]++;
    return readback_pack(tile_qx(key, quad), tile_qy(key, quad), next_tag[port], mask);
  endfunction

  function automatic int push_quad(int slice, logic [199:0] data, longint release_cycle = 0);
    quad_item_t item;
    item.data = data;
    item.uid = next_uid++;
    item.release_cycle = release_cycle;
    rz_queue[slice].push_back(item);
    return item.uid;
  endfunction

  function automatic void push_readback(int port, logic [12:0] qx, logic [12:0] qy, logic [3:0] mask = 4'hf, int link_port = -1, int link_uid = -1,
                                        int delay = 0, longint release_cycle = 0);
    readback_item_t item;
    next_tag[port]++;
    item.data = readback_pack(qx, qy, next_tag[port], mask);
    item.link_port = link_port;
    item.link_uid = link_uid;
    item.delay = delay;
    item.release_cycle = release_cycle;
    sh_queue[port].push_back(item);
  endfunction

  function automatic bit readback_eligible(readback_item_t item);
    if (item.release_cycle > cycle + 1) return 1'b0;
    if (item.link_uid < 0) return 1'b1;
    if (quad_accept_cycle.exists(item.link_uid)) return quad_accept_cycle[item.link_uid] + item.delay <= cycle + 1;
    if (item.delay != 0) return 1'b0;
    return rz_quad_valid[item.link_port] && rz_queue[item.link_port].size() != 0 && rz_queue[item.link_port][0].uid == item.link_uid;
  endfunction

  // every port is sampled at the edge and driven a little after it
  always @(posedge clk_rb) begin
    readback_item_t head;
    cycle++;
    if (rst_rb_n) begin
      for (int s = 0; s < SLICES; s++) begin
        if (rz_quad_valid[s] && rz_quad_ready[s]) begin
          quad_accept_cycle[rz_queue[s][0].uid] = cycle;
          void'(rz_queue[s].pop_front());
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (sh_req_valid[p] && sh_req_ready[p]) begin
          head = sh_queue[p].pop_front();
          last_request[quad_slice(head.data[12:0], head.data[25:13])] = cycle;
          if (head.link_uid >= 0) begin
            if (quad_accept_cycle.exists(head.link_uid)) link_delay_seen[int'(cycle - quad_accept_cycle[head.link_uid])]++;
            else link_delay_seen[-1]++;
          end
        end
      end
    end
    #(0.1ns);
    for (int s = 0; s < SLICES; s++) begin
      if (rz_queue[s].size() == 0 && rz_mode[s] == MODE_RANDOM && tile_set[s].size() != 0) void'(push_quad(s, random_quad(s)));
      if (rz_queue[s].size() == 0 && rz_mode[s] == MODE_PATTERN) void'(push_quad(s, pattern_quad(s)));
      if (rz_queue[s].size() != 0 && rz_queue[s][0].release_cycle <= cycle + 1) begin
        rz_quad_valid[s] = 1'b1;
        rz_quad_data[s] = rz_queue[s][0].data;
      end else begin
        rz_quad_valid[s] = 1'b0;
        rz_quad_data[s] = {7{$urandom()}};
      end
      rz_pass_ready[s] = $urandom_range(99) < pass_ready_pct[s];
    end
    for (int p = 0; p < 2; p++) begin
      if (sh_queue[p].size() == 0 && sh_mode[p] != MODE_IDLE && (sh_mode[p] != MODE_BANK || $urandom_range(99) < offer_pct[p])) begin
        readback_item_t item;
        case (sh_mode[p])
          MODE_PATTERN: item.data = pattern_readback(p);
          MODE_BANK: item.data = bank_readback(p);
          default: item.data = random_readback(p);
        endcase
        item.link_port = -1;
        item.link_uid = -1;
        item.delay = 0;
        item.release_cycle = 0;
        sh_queue[p].push_back(item);
      end
      if (sh_queue[p].size() != 0 && readback_eligible(sh_queue[p][0])) begin
        sh_req_valid[p] = 1'b1;
        sh_req_data[p] = sh_queue[p][0].data;
      end else begin
        sh_req_valid[p] = 1'b0;
        sh_req_data[p] = {2{$urandom()}};
      end
      sh_rsp_ready[p] = $urandom_range(99) < rsp_ready_pct[p];
    end
  end

  task automatic step(string what);
    $display("cycle %0d: %s", cycle, what);
  endtask

  // waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk_rb);
  endtask

  task automatic wait_fab(int count);
    repeat (count) @(posedge clk_fab);
  endtask

  task automatic stop_traffic();
    for (int s = 0; s < SLICES; s++) rz_mode[s] = MODE_IDLE;
    for (int p = 0; p < 2; p++) sh_mode[p] = MODE_IDLE;
  endtask

  function automatic bit quiet();
    for (int s = 0; s < SLICES; s++) if (rz_queue[s].size() != 0) return 1'b0;
    for (int p = 0; p < 2; p++) if (sh_queue[p].size() != 0) return 1'b0;
    return sb.pending_pass() == 0 && sb.pending_readbacks() == 0 && !mem.busy();
  endfunction

  task automatic wait_quiet(int limit = 4000);
    int waited;
    waited = 0;
    while (!quiet()) begin
      @(posedge clk_rb);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("traffic does not drain after %0d cycles: %0d pass masks and %0d readbacks outstanding (%s), memory busy %0d",
                              limit, sb.pending_pass(), sb.pending_readbacks(), sb.pending_text(), mem.busy()));
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_rb);
      waited++;
      if (waited > limit) begin
        bench_error("sh_req_ready does not rise after reset");
        return;
      end
    end while (sh_req_ready != 2'b11);
  endtask

  // registers

  // one process performs every register transfer, so that its code is not repeated at each call
  bit register_request = 1'b0;
  bit register_write = 1'b0;
  logic [31:0] register_address = '0;
  logic [31:0] register_value = '0;
  logic [2:0] register_size = 3'd2;
  logic [31:0] register_read_data = '0;
  bit register_error = 1'b0;

  initial begin
    forever begin
      wait (register_request);
      @(posedge clk_fab);
      #(0.3ns);
      ahb.access(register_write, register_address, register_value, register_size, register_read_data, register_error);
      register_request = 1'b0;
    end
  end

  task automatic reg_access(bit write, logic [31:0] address, logic [31:0] value, logic [2:0] size, bit expect_error, output logic [31:0] read_data);
    register_write = write;
    register_address = address;
    register_value = value;
    register_size = size;
    register_request = 1'b1;
    wait (!register_request);
    read_data = register_read_data;
    if (register_error != expect_error)
      bench_error($sformatf("AHB %s at 0x%08x size %0d: response %s, expected %s", write ? "write" : "read", address, size, register_error ? "ERROR" : "OKAY",
                            expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_write(logic [7:0] offset, logic [31:0] value);
    logic [31:0] unused;
    reg_access(1'b1, {24'd0, offset}, value, 3'd2, 1'b0, unused);
  endtask

  task automatic reg_read(logic [7:0] offset, output logic [31:0] value);
    reg_access(1'b0, {24'd0, offset}, 32'd0, 3'd2, 1'b0, value);
  endtask

  task automatic reg_expect(logic [7:0] offset, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(offset, value);
    if ((value & mask) != (expected & mask)) bench_error($sformatf("register 0x%02x reads 0x%08x, expected 0x%08x (mask 0x%08x)", offset, value, expected, mask));
  endtask

  // poll STATUS until (STATUS & mask) == value
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, int limit = 400, string what = "status");
    logic [31:0] status;
    int tries;
    tries = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) == value) return;
      tries++;
      if (tries > limit) begin
        bench_error($sformatf("%s: STATUS stays 0x%08x, waiting for 0x%08x under mask 0x%08x", what, status, value, mask));
        return;
      end
    end
  endtask

  task automatic set_surface(logic [31:0] base, logic [15:0] pitch);
    reg_write(REG_SURFACE_BASE, base);
    reg_write(REG_SURFACE_PITCH, {16'd0, pitch});
    model.surface_base = base;
    model.surface_pitch = pitch;
    wait_fab(30);
    wait_status(32'h1, 32'h0, 400, "surface change");
  endtask

  // a command takes effect in clk_rb within 12 clk_fab cycles, and its status returns within 12 more
  task automatic flush_lines();
    longint evicts_before;
    evicts_before = mem.evicts_total;
    reg_write(REG_CONTROL, CONTROL_FLUSH);
    wait_fab(30);
    wait_status(32'h6, 32'h0, 2000, "flush");
    wait_quiet();
    $display("flush wrote back %0d lines, %0d tiles in use; lines by slice since reset %0d %0d %0d %0d %0d %0d %0d %0d", mem.evicts_total - evicts_before,
             model.tiles.num(), mem.evicts_since_reset[0], mem.evicts_since_reset[1], mem.evicts_since_reset[2], mem.evicts_since_reset[3],
             mem.evicts_since_reset[4], mem.evicts_since_reset[5], mem.evicts_since_reset[6], mem.evicts_since_reset[7]);
    model.check_flushed();
  endtask

  task automatic invalidate_lines();
    reg_write(REG_CONTROL, CONTROL_INVALIDATE);
    wait_fab(30);
    wait_status(32'h6, 32'h0, 400, "invalidate");
    wait_quiet();
    model.forget_tiles();
  endtask

  task automatic read_event(int slice, int event_number, output logic [31:0] value);
    reg_write(REG_EVENT_SELECT, 32'(event_number * 16 + slice));
    wait_fab(30);
    reg_read(REG_EVENT_COUNT, value);
  endtask

  // the exact counters against what the ports saw since rst_rb_n, the others for consistency
  task automatic check_events(int slice, bit quads_exact = 1'b1);
    logic [31:0] count[EVENTS];
    for (int e = 0; e < EVENTS; e++) read_event(slice, e, count[e]);
    if (quads_exact && count[EV_QUADS] != 32'(sb.quads_since_reset[slice]))
      bench_error($sformatf("slice %0d quads accepted counter %0d, port saw %0d", slice, count[EV_QUADS], sb.quads_since_reset[slice]));
    if (count[EV_READBACKS] != 32'(sb.readbacks_since_reset[slice]))
      bench_error($sformatf("slice %0d readbacks counter %0d, ports saw %0d", slice, count[EV_READBACKS], sb.readbacks_since_reset[slice]));
    if (count[EV_FILLS] != 32'(mem.fills_since_reset[slice]))
      bench_error($sformatf("slice %0d fills counter %0d, memory saw %0d requests", slice, count[EV_FILLS], mem.fills_since_reset[slice]));
    if (count[EV_EVICTS] != 32'(mem.evicts_since_reset[slice]))
      bench_error($sformatf("slice %0d evicts counter %0d, memory saw %0d lines", slice, count[EV_EVICTS], mem.evicts_since_reset[slice]));
    // one miss a line allocation
    if (count[EV_QUAD_MISSES] + count[EV_READBACK_MISSES] != count[EV_FILLS])
      bench_error($sformatf("slice %0d: %0d quad misses and %0d readback misses against %0d line allocations (fills)", slice, count[EV_QUAD_MISSES],
                            count[EV_READBACK_MISSES], count[EV_FILLS]));
    if (count[EV_QUAD_MISSES] > count[EV_QUADS] || count[EV_READBACK_MISSES] > count[EV_READBACKS])
      bench_error($sformatf("slice %0d miss counters %0d %0d against quads %0d readbacks %0d", slice, count[EV_QUAD_MISSES], count[EV_READBACK_MISSES],
                            count[EV_QUADS], count[EV_READBACKS]));
    $display("slice %0d events: quads %0d misses %0d readbacks %0d misses %0d queued %0d fills %0d evicts %0d conflicts %0d", slice,
             count[0], count[1], count[2], count[3], count[4], count[5], count[6], count[7]);
  endtask

  // resets at their minimum length, asserted between edges

  task automatic rb_reset(int length = 32);
    rst_rb_n = 1'b0;
    repeat (length) @(posedge clk_rb);
    #(0.4ns);
    rst_rb_n = 1'b1;
  endtask

  task automatic fab_reset(int length = 8);
    rst_fab_n = 1'b0;
    repeat (length) @(posedge clk_fab);
    #(0.4ns);
    rst_fab_n = 1'b1;
  endtask

  task automatic both_reset();
    longint start;
    start = cycle;
    rst_fab_n = 1'b0;
    rst_rb_n = 1'b0;
    repeat (8) @(posedge clk_fab);
    #(0.4ns);
    rst_fab_n = 1'b1;
    while (cycle < start + 32) @(posedge clk_rb);
    #(0.4ns);
    rst_rb_n = 1'b1;
  endtask

  // resets released by themselves, so that a transfer can be started during them
  int fab_reset_left = 0;
  int rb_reset_left = 0;

  always @(posedge clk_rb) begin
    if (rb_reset_left > 0) begin
      rb_reset_left--;
      if (rb_reset_left == 0) begin
        #(0.4ns);
        rst_rb_n = 1'b1;
      end
    end
  end

  always @(posedge clk_fab) begin
    if (fab_reset_left > 0) begin
      fab_reset_left--;
      if (fab_reset_left == 0) begin
        #(0.4ns);
        rst_fab_n = 1'b1;
      end
    end
  end

  // Both resets from time zero, at their minimum lengths when asked, so that the start state
  // (random in gate-level runs) meets the shortest reset that the block allows.
  task automatic power_up(bit minimum = 1'b0);
    model = new();
    void'($value$plusargs("seed=%d", seed));
    model.seed = seed;
    self_test();
    #(1ns);
    rst_rb_n = 1'b0;
    rst_fab_n = 1'b0;
    if (minimum) begin
      rb_reset_left = 32;
      fab_reset_left = 8;
      repeat (10) @(posedge clk_rb);
      armed = 1'b1;
      wait (rst_rb_n && rst_fab_n);
    end else begin
      repeat (10) @(posedge clk_rb);
      armed = 1'b1;
      repeat (33) @(posedge clk_rb);
      #(0.3ns);
      rst_fab_n = 1'b1;
      @(posedge clk_rb);
      #(0.4ns);
      rst_rb_n = 1'b1;
    end
    wait_ready();
  endtask

  // tiles a .. a + count - 1 of every slice, as a row of rows
  task automatic use_tiles(int count, int first = 0);
    for (int s = 0; s < SLICES; s++) begin
      tile_set[s].delete();
      for (int n = first; n < first + count; n++) tile_set[s].push_back(slice_tile(s, n % 16, n / 16));
    end
  endtask

  // one readback per tile fills the lines
  task automatic warm_tiles();
    int port;
    port = 0;
    for (int s = 0; s < SLICES; s++) begin
      foreach (tile_set[s][n]) begin
        push_readback(port, tile_qx(tile_set[s][n], 5), tile_qy(tile_set[s][n], 5));
        port = 1 - port;
      end
    end
    wait_quiet(8000);
  endtask

  // A run may chain phases, each from its own power-up; the run passes only if every phase does.
  int phases_left = 0;

  task automatic next_phase();
    for (int s = 0; s < SLICES; s++) pass_ready_pct[s] = 100;
    for (int p = 0; p < 2; p++) rsp_ready_pct[p] = 100;
    hot_pct = 0;
    quad_style = STYLE_ANY;
    readback_slices = '1;
    offer_pct = '{100, 100};
    mem.latency_min = 6;
    mem.latency_max = 40;
    mem.fill_gap_pct = 10;
    mem.request_ready_pct = 100;
    mem.evict_ready_pct = 100;
    mem.evict_hold = 1'b0;
    mem.fill_hold = 1'b0;
    mem.drain_on_reset_pct = 50;
    mem.drain_last_id = -1;
  endtask

  task automatic finish_run();
    logic [31:0] value;
    stop_traffic();
    wait_quiet();
    reg_expect(REG_ERROR, {24'd0, model.misroute_seen});
    reg_expect(REG_STATUS, 32'h0, 32'h3);
    if (phases_left > 0) begin
      $display("phase %s: %0d errors so far at cycle %0d", test, errors, cycle);
      phases_left--;
      next_phase();
      return;
    end
    if (errors == 0) begin
      $display("checked %0d quads, %0d readbacks, %0d fills and %0d evicts in %0d cycles", sb.quads_total, sb.readbacks_total, mem.fills_total,
               mem.evicts_total, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // workload on hits without bank conflicts

  task automatic test_workload();
    longint quads_start;
    longint responses_start;
    longint fills_start;
    real quad_rate;
    real readback_rate[3];
    real start_ns;
    power_up();
    set_surface(32'h0040_0000 + 32'($urandom_range(255)) * 32'h1000, 16'h0400);
    use_tiles(4);
    warm_tiles();
    fills_start = mem.fills_total;

    for (int phase = 0; phase < 3; phase++) begin
      pattern_phase = phase;
      for (int s = 0; s < SLICES; s++) rz_mode[s] = (phase == 2 && s == 0) ? MODE_IDLE : MODE_PATTERN;
      sh_mode[0] = MODE_PATTERN;
      sh_mode[1] = MODE_PATTERN;
      wait_cycles(150);
      quads_start = sb.quads_total;
      responses_start = sb.responses_total;
      start_ns = $realtime;
      if (phase == 0) $display("FIGURE load_start_ns %0.1f", start_ns);
      wait_cycles(phase == 0 ? 1000 : 500);
      if (phase == 0) $display("FIGURE load_end_ns %0.1f", $realtime);
      quad_rate = real'(sb.quads_total - quads_start) / (phase == 0 ? 1000.0 : 500.0);
      readback_rate[phase] = real'(sb.responses_total - responses_start) / (phase == 0 ? 1000.0 : 500.0);
      $display("workload phase %0d: %0.3f test quads and %0.3f readbacks a cycle", phase, quad_rate, readback_rate[phase]);
      if (phase == 0) $display("FIGURE test_quads_per_cycle %0.3f", quad_rate);
    end
    stop_traffic();
    wait_quiet();
    if (mem.fills_total != fills_start) bench_error($sformatf("workload on warm lines caused %0d fills", mem.fills_total - fills_start));
    $display("FIGURE readback_quads_per_cycle %0.3f", readback_rate[0] < readback_rate[1] ? (readback_rate[0] < readback_rate[2] ? readback_rate[0] : readback_rate[2])
                                                                                            : (readback_rate[1] < readback_rate[2] ? readback_rate[1] : readback_rate[2]));
    check_events(0);
    flush_lines();

    // A flush takes a fill slot for each dirty line, and the slot is free again only when its
    // evict is reported done for that slot, so four misses at once must still reach the memory.
    step("after the flush, four held fills in every slice at once");
    begin
      longint requests;
      longint slice_requests[SLICES];
      requests = mem.fills_total;
      for (int s = 0; s < SLICES; s++) slice_requests[s] = mem.fills_since_reset[s];
      mem.fill_hold = 1'b1;
      for (int s = 0; s < SLICES; s++)
        for (int n = 0; n < FILL_SLOTS; n++) push_readback((s + n) % 2, tile_qx(slice_tile(s, 8 + n, 2), 6), tile_qy(slice_tile(s, 8 + n, 2), 6));
      wait_until_count(mem.fills_total, requests + SLICES * FILL_SLOTS, "fill request of four misses in every slice", 400);
      for (int s = 0; s < SLICES; s++)
        if (mem.fills_since_reset[s] - slice_requests[s] != FILL_SLOTS)
          bench_error($sformatf("slice %0d: %0d of %0d misses requested their fills while the fills were held", s, mem.fills_since_reset[s] - slice_requests[s],
                                FILL_SLOTS));
      mem.fill_hold = 1'b0;
      wait_quiet();
    end
    finish_run();
  endtask

  // latency of single readbacks on hits, from running and from gated slices

  task automatic single_readback(int port, int slice, output int latency);
    int key;
    int quad;
    key = tile_set[slice][$urandom_range(tile_set[slice].size() - 1)];
    quad = $urandom_range(15);
    push_readback(port, tile_qx(key, quad), tile_qy(key, quad), 4'hf);
    wait_quiet(200);
    latency = sb.latency_last;
  endtask

  task automatic test_latency();
    int latency;
    int worst_running;
    int worst_gated;
    power_up();
    set_surface(32'h0100_0000, 16'h0400);
    use_tiles(2);
    warm_tiles();
    worst_running = 0;
    worst_gated = 0;

    step("clocks forced on");
    reg_write(REG_CLOCK_GATE, CLOCK_GATE_DEFAULT | 32'h1);
    wait_status(32'hff00, 32'hff00, 100, "FORCE_ON");
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < 2; p++) begin
        single_readback(p, s, latency);
        if (latency > worst_running) worst_running = latency;
      end
    end

    step("both ports at once, to different slices");
    for (int s = 0; s < SLICES; s++) begin
      sb.latency_max = 0;
      push_readback(0, tile_qx(tile_set[s][0], 3), tile_qy(tile_set[s][0], 3));
      push_readback(1, tile_qx(tile_set[(s + 3) % SLICES][1], 12), tile_qy(tile_set[(s + 3) % SLICES][1], 12));
      wait_quiet(200);
      if (sb.latency_max > worst_running) worst_running = sb.latency_max;
    end

    step("gated slices: each readback waits until its slice's clock has stopped");
    reg_write(REG_CLOCK_GATE, CLOCK_GATE_DEFAULT);
    for (int n = 0; n < 8; n++) begin
      int slice;
      slice = (n * 5) % SLICES;
      wait_status(32'(1 << (8 + slice)), 32'h0, 100, "slice clock stop");
      single_readback(n % 2, slice, latency);
      if (latency > worst_gated) worst_gated = latency;
    end

    step("running without FORCE_ON: right after other work on the slice, well inside IDLE_CYCLES");
    for (int n = 0; n < 2 * SLICES; n++) begin
      push_readback(n % 2, tile_qx(tile_set[n % SLICES][0], 0), tile_qy(tile_set[n % SLICES][0], 0));
      wait_quiet(200);
      wait_cycles(10);
      single_readback(1 - n % 2, n % SLICES, latency);
      if (latency > worst_running) worst_running = latency;
    end
    $display("readback hit latency: %0d cycles with the slice clock running, %0d from a gated slice", worst_running, worst_gated);
    if (worst_running > HIT_EDGES_RUNNING)
      bench_error($sformatf("hit latency %0d cycles from a running slice, more than %0d", worst_running, HIT_EDGES_RUNNING));
    if (worst_gated > HIT_EDGES_GATED) bench_error($sformatf("hit latency %0d cycles from a gated slice, more than %0d", worst_gated, HIT_EDGES_GATED));
    $display("FIGURE readback_hit_latency_cycles %0d", worst_running > worst_gated ? worst_running : worst_gated);

    // Every readback waits for one held fill, so lane 0 of slice 2 takes them until its queue is
    // full. The count beyond the queue is fixed by the buffers and credits in front of the lane.
    step("readbacks that lane 0 holds behind a held fill");
    begin
      longint taken_before;
      int key;
      key = slice_tile(2, 9, 3);
      mem.fill_hold = 1'b1;
      taken_before = sb.readbacks_total;
      for (int n = 0; n < 48; n++) push_readback(0, tile_qx(key, n % 16), tile_qy(key, n % 16));
      wait_cycles(200);
      $display("readbacks held by lane 0 of slice 2: %0d", sb.readbacks_total - taken_before);
      mem.fill_hold = 1'b0;
      wait_quiet();
    end
    finish_run();
  endtask

  // quad n of a run through the four quads of one bank of a tile
  function automatic int bank_quad(int bank, int n);
    return 8 * ((n / 2) % 2) + 4 * (bank / 2) + 2 * (n % 2) + bank % 2;
  endfunction

  // a quad that tests depth and writes nothing
  function automatic logic [199:0] reading_quad(logic [12:0] qx, logic [12:0] qy);
    quad_t q;
    q = quad_unpack(make_quad(qx, qy, STYLE_ANY));
    q.coverage = 4'hf;
    q.depth_test = 1'b1;
    q.depth_write = 1'b0;
    q.stencil_enable = 1'b0;
    return quad_pack(q);
  endfunction

  // writing quads in one bank wait while the quad in T4 writes that bank, so at least one quad in three waits
  // and the conflict count rises by a third of the stream at least; quads that write nothing pass at one a cycle
  localparam int WRITING_QUADS = 1800;
  localparam int READING_QUADS = 600;

  task automatic one_bank_streams();
    logic [31:0] start_count[SLICES];
    logic [31:0] end_count[SLICES];
    int first_uid[SLICES];
    int last_uid[SLICES];
    int key;
    int bank;
    real rate;
    for (int s = 0; s < SLICES; s++) read_event(s, EV_BANK_CONFLICTS, start_count[s]);
    for (int s = 0; s < SLICES; s++) begin
      key = tile_set[s][0];
      bank = s % 4;
      for (int n = 0; n < WRITING_QUADS; n++)
        void'(push_quad(s, make_quad(tile_qx(key, bank_quad(bank, n)), tile_qy(key, bank_quad(bank, n)), STYLE_WRITE), cycle + 2));
    end

    // a readback on each lane of every slice, in the stream's bank, is served long before the stream ends; the lanes
    // take turns, so that each one's own wait stops the stream
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < SLICES; s++) begin
        key = tile_set[s][0];
        push_readback(p, tile_qx(key, bank_quad(s % 4, 1 + p)), tile_qy(key, bank_quad(s % 4, 1 + p)), 4'hf, -1, -1, 0, cycle + 40 + 300 * p);
      end
    end
    while (sh_queue[0].size() != 0 || sh_queue[1].size() != 0 || sb.pending_readbacks() != 0) @(posedge clk_rb);
    for (int s = 0; s < SLICES; s++)
      if (rz_queue[s].size() < WRITING_QUADS / 2)
        bench_error($sformatf("slice %0d: readbacks in the stream's bank served with only %0d of %0d quads left", s, rz_queue[s].size(), WRITING_QUADS));
    wait_quiet(8000);
    for (int s = 0; s < SLICES; s++) begin
      read_event(s, EV_BANK_CONFLICTS, end_count[s]);
      if (end_count[s] - start_count[s] < WRITING_QUADS / 3)
        bench_error($sformatf("slice %0d: %0d bank conflicts counted over a one-bank stream of %0d writing quads", s, end_count[s] - start_count[s],
                              WRITING_QUADS));
    end
    $display("conflicts over one-bank streams of %0d writing quads: %0d %0d %0d %0d %0d %0d %0d %0d", WRITING_QUADS, end_count[0] - start_count[0],
             end_count[1] - start_count[1], end_count[2] - start_count[2], end_count[3] - start_count[3], end_count[4] - start_count[4],
             end_count[5] - start_count[5], end_count[6] - start_count[6], end_count[7] - start_count[7]);

    for (int s = 0; s < SLICES; s++) begin
      key = tile_set[s][1];
      bank = (s + 1) % 4;
      for (int n = 0; n < READING_QUADS; n++) begin
        last_uid[s] = push_quad(s, reading_quad(tile_qx(key, bank_quad(bank, n)), tile_qy(key, bank_quad(bank, n))), cycle + 2);
        if (n == 0) first_uid[s] = last_uid[s];
      end
    end
    wait_quiet(4000);
    for (int s = 0; s < SLICES; s++) begin
      rate = real'(READING_QUADS - 1) / real'(quad_accept_cycle[last_uid[s]] - quad_accept_cycle[first_uid[s]]);
      if (rate < 0.95) bench_error($sformatf("slice %0d: a one-bank stream of quads that write nothing passes at %0.3f quads a cycle", s, rate));
    end
  endtask

  // readbacks close behind writes, overdraw and throttled outputs

  task automatic test_hazards();
    int uid;
    int stream_wait;
    int key;
    int quad;
    int run_length;
    logic [12:0] qx;
    logic [12:0] qy;
    power_up();
    set_surface(32'h0200_0000, 16'h0400);
    use_tiles(2);
    warm_tiles();
    for (int s = 0; s < SLICES; s++) pass_ready_pct[s] = 75;
    rsp_ready_pct[0] = 75;
    rsp_ready_pct[1] = 75;

    step("a readback d cycles after a write to its quad");
    // slice clocks forced on for the first rounds, so that a quad is taken at its first edge
    reg_write(REG_CLOCK_GATE, CLOCK_GATE_DEFAULT | 32'h1);
    wait_fab(30);
    for (int round = 0; round < 5; round++) begin
      if (round == 4) reg_write(REG_CLOCK_GATE, CLOCK_GATE_DEFAULT);
      for (int d = 0; d <= 8; d++) begin
        for (int s = 0; s < SLICES; s++) begin
          if (round < 4 && s / 2 != round) continue;
          key = tile_set[s][$urandom_range(1)];
          quad = $urandom_range(15);
          qx = tile_qx(key, quad);
          qy = tile_qy(key, quad);
          uid = push_quad(s, make_quad(qx, qy, STYLE_WRITE), cycle + 2);
          push_readback((s + d) % 2, qx, qy, 4'hf, s, uid, d);
          if (round == 4) void'(push_quad(s, make_quad(qx, qy, STYLE_WRITE), cycle + 2 + d));
        end
        wait_quiet(500);
      end
    end

    step("overdraw runs of 4 and 8 quads at one address, with readbacks among them");
    for (int round = 0; round < 4; round++) begin
      run_length = round % 2 == 0 ? 4 : 8;
      for (int s = 0; s < SLICES; s++) begin
        key = tile_set[s][$urandom_range(1)];
        quad = $urandom_range(15);
        qx = tile_qx(key, quad);
        qy = tile_qy(key, quad);
        for (int n = 0; n < run_length; n++) begin
          uid = push_quad(s, make_quad(qx, qy, n % 3 == 0 ? STYLE_WRITE : STYLE_OVERDRAW), cycle + 2);
          if ($urandom_range(1)) push_readback($urandom_range(1), qx, qy, 4'hf, s, uid, $urandom_range(6));
        end
      end
      wait_quiet(800);
    end

    step("a long quad stream in one bank, with readbacks of that bank released into it");
    // bank 0 holds quads 0, 2, 8 and 10 of a tile; the stream keeps the bank busy every cycle
    key = tile_set[0][0];
    for (int n = 0; n < 240; n++) begin
      quad = n % 4 == 0 ? 0 : n % 4 == 1 ? 2 : n % 4 == 2 ? 8 : 10;
      void'(push_quad(0, make_quad(tile_qx(key, quad), tile_qy(key, quad), STYLE_WRITE), cycle + 2));
    end
    push_readback(0, tile_qx(key, 2), tile_qy(key, 2), 4'hf, -1, -1, 0, cycle + 40);
    push_readback(1, tile_qx(key, 8), tile_qy(key, 8), 4'hf, -1, -1, 0, cycle + 44);
    wait_cycles(48);
    stream_wait = 0;
    while (sh_queue[0].size() != 0 || sh_queue[1].size() != 0 || sb.pending_readbacks() != 0) begin
      @(posedge clk_rb);
      stream_wait++;
      if (stream_wait > 2000) break;
    end
    if (rz_queue[0].size() < 40)
      bench_error($sformatf("readbacks in a busy bank waited %0d cycles, until the quad stream had nearly ended (%0d quads left)", stream_wait, rz_queue[0].size()));
    else
      $display("readbacks in a busy bank served after %0d cycles, %0d quads of the stream still to come", stream_wait, rz_queue[0].size());
    wait_quiet(2000);

    step("a long quad stream in one bank while a fill of that bank waits");
    begin
      int fresh;
      for (int s = 0; s < SLICES; s++) pass_ready_pct[s] = 100;
      key = tile_set[0][0];
      fresh = slice_tile(0, 9, 9);
      for (int n = 0; n < 400; n++) void'(push_quad(0, make_quad(tile_qx(key, bank_quad(0, n)), tile_qy(key, bank_quad(0, n)), STYLE_WRITE), cycle + 2));
      push_readback(1, tile_qx(fresh, 5), tile_qy(fresh, 5), 4'hf, -1, -1, 0, cycle + 60);
      wait_cycles(64);
      stream_wait = 0;
      while (sh_queue[1].size() != 0 || sb.pending_readbacks() != 0) begin
        @(posedge clk_rb);
        stream_wait++;
        if (stream_wait > 3000) break;
      end
      if (rz_queue[0].size() < 100)
        bench_error($sformatf("a miss in a busy bank waited %0d cycles for its fill, until the quad stream had nearly ended (%0d quads left)", stream_wait,
                              rz_queue[0].size()));
      else
        $display("fill into a busy bank written and read after %0d cycles, %0d quads of the stream still to come", stream_wait, rz_queue[0].size());
      wait_quiet(3000);
    end

    step("one-bank streams on every port: writing quads wait for the bank, others do not");
    one_bank_streams();
    for (int s = 0; s < SLICES; s++) pass_ready_pct[s] = 75;

    step("random traffic on a few hot quads");
    hot_pct = 60;
    for (int s = 0; s < SLICES; s++) rz_mode[s] = MODE_RANDOM;
    sh_mode[0] = MODE_RANDOM;
    sh_mode[1] = MODE_RANDOM;
    for (int n = 0; n < 6; n++) begin
      quad_style = n % 2 == 0 ? STYLE_OVERDRAW : STYLE_ANY;
      for (int s = 0; s < SLICES; s++) pass_ready_pct[s] = 40 + 10 * ((n + s) % 6);
      rsp_ready_pct[0] = 30 + 10 * n;
      rsp_ready_pct[1] = 90 - 10 * n;
      wait_cycles(250);
    end
    hot_pct = 0;
    stop_traffic();
    wait_quiet();
    for (int d = -1; d <= 12; d++) if (link_delay_seen.exists(d)) $display("readbacks %0d cycles after their write: %0d", d, link_delay_seen[d]);
    check_events(0);
    flush_lines();
    finish_run();
  endtask

  // dirty victims, a held evict port, a re-miss while evicting and fills for a gated slice

  task automatic test_misses();
    int first_tile;
    int uid;
    logic [31:0] first_line;
    longint remiss_cycle;
    logic [31:0] status;
    power_up();
    set_surface(32'h0300_0000, 16'h0400);
    mem.latency_min = 4;
    mem.latency_max = 30;

    step("slice 0: one dirty line, then 63 clean ones; slice 1: 64 dirty lines; slice 5: a few clean ones");
    for (int s = 0; s < SLICES; s++) tile_set[s].delete();
    first_tile = slice_tile(0, 0, 0);
    void'(push_quad(0, make_quad(tile_qx(first_tile, 6), tile_qy(first_tile, 6), STYLE_WRITE)));
    wait_quiet();
    for (int n = 1; n < 64; n++) push_readback(n % 2, tile_qx(slice_tile(0, n % 16, n / 16), 9), tile_qy(slice_tile(0, n % 16, n / 16), 9));
    for (int n = 0; n < 64; n++) void'(push_quad(1, make_quad(tile_qx(slice_tile(1, n % 16, n / 16), n % 16), tile_qy(slice_tile(1, n % 16, n / 16), n % 16),
                                                           STYLE_WRITE)));
    for (int n = 0; n < 4; n++) begin
      tile_set[5].push_back(slice_tile(5, n, 0));
      push_readback(n % 2, tile_qx(slice_tile(5, n, 0), 1), tile_qy(slice_tile(5, n, 0), 1));
    end
    wait_quiet(8000);

    // With every fill slot of slice 6 held, a fifth miss finds no allocation possible and waits in its readback
    // queue for the wake that says one is. Meanwhile quads that write nothing read its bank every cycle, so a
    // readback that retried before that wake would be refused its bank read and counted as a bank conflict.
    step("slice 6: a readback miss waits for allocation while every fill slot is held, without retrying");
    begin
      int hit_tile;
      int bank;
      longint requests;
      logic [31:0] conflicts_before;
      logic [31:0] conflicts_after;
      hit_tile = slice_tile(6, 0, 0);
      bank = 2;
      void'(push_quad(6, reading_quad(tile_qx(hit_tile, 0), tile_qy(hit_tile, 0))));
      wait_quiet();
      requests = mem.fills_total;
      mem.fill_hold = 1'b1;
      for (int n = 1; n <= 4; n++) push_readback(n % 2, tile_qx(slice_tile(6, n, 0), 5), tile_qy(slice_tile(6, n, 0), 5));
      wait_until_count(mem.fills_total, requests + 4, "fill requests of four misses on slice 6");
      push_readback(0, tile_qx(slice_tile(6, 5, 0), bank_quad(bank, 0)), tile_qy(slice_tile(6, 5, 0), bank_quad(bank, 0)));
      wait_cycles(40);
      read_event(6, EV_BANK_CONFLICTS, conflicts_before);
      for (int n = 0; n < 200; n++) void'(push_quad(6, reading_quad(tile_qx(hit_tile, bank_quad(bank, n)), tile_qy(hit_tile, bank_quad(bank, n)))));
      while (rz_queue[6].size() != 0) @(posedge clk_rb);
      wait_cycles(20);
      read_event(6, EV_BANK_CONFLICTS, conflicts_after);
      if (conflicts_after != conflicts_before)
        bench_error($sformatf("slice 6: %0d bank conflicts while a readback miss waited for a fill slot: it retried before allocation was possible",
                              conflicts_after - conflicts_before));
      if (sb.pending_readbacks() != 5)
        bench_error($sformatf("slice 6: %0d readbacks outstanding while its fills are held, where five wait", sb.pending_readbacks()));
      mem.fill_hold = 1'b0;
      wait_quiet();
    end

    // Lane 1 allocates only when T1 and lane 0 do not. Its readback meets a stream of quads that write nothing
    // in its bank, whose T2 reads go first, so its one bank read is refused. It then waits for its own fill and
    // retries once, when the fill lands after the stream, so the stream counts exactly one bank conflict.
    step("slice 6: a lane 1 miss under a held fill retries only when its fill lands");
    begin
      int hit_tile;
      int miss_tile;
      int bank;
      longint requests;
      logic [31:0] conflicts_before;
      logic [31:0] conflicts_after;
      hit_tile = slice_tile(6, 0, 0);
      miss_tile = slice_tile(6, 6, 0);
      bank = 1;
      read_event(6, EV_BANK_CONFLICTS, conflicts_before);
      requests = mem.fills_total;
      mem.fill_hold = 1'b1;
      for (int n = 0; n < 120; n++)
        void'(push_quad(6, reading_quad(tile_qx(hit_tile, bank_quad(bank, n)), tile_qy(hit_tile, bank_quad(bank, n))), cycle + 2));
      push_readback(1, tile_qx(miss_tile, bank_quad(bank, 0)), tile_qy(miss_tile, bank_quad(bank, 0)), 4'hf, -1, -1, 0, cycle + 40);
      wait_until_count(mem.fills_total, requests + 1, "fill request of a lane 1 miss on slice 6");
      while (rz_queue[6].size() != 0) @(posedge clk_rb);
      wait_cycles(20);
      if (sb.pending_readbacks() != 1)
        bench_error($sformatf("slice 6: %0d readbacks outstanding while the fill of a lane 1 miss is held, where one waits", sb.pending_readbacks()));
      mem.fill_hold = 1'b0;
      wait_quiet();
      read_event(6, EV_BANK_CONFLICTS, conflicts_after);
      if (conflicts_after - conflicts_before != 1)
        bench_error($sformatf("slice 6: %0d bank conflicts for a lane 1 miss in a stream's bank, where its first bank read is the only one refused",
                              conflicts_after - conflicts_before));
    end

    // the request port is held by a fill of slice 5, so the first fill of slice 1 stays ungranted while the
    // line number unit serves the evicts of the next two victims
    step("slice 1: three misses on dirty victims while its first fill request waits for the request port");
    begin
      int waited;
      mem.request_ready_pct = 0;
      push_readback(0, tile_qx(slice_tile(5, 8, 0), 2), tile_qy(slice_tile(5, 8, 0), 2));
      waited = 0;
      while (!mem_fill_req_valid && waited < 200) begin
        @(posedge clk_rb);
        waited++;
      end
      for (int n = 0; n < 3; n++) push_readback(n % 2, tile_qx(slice_tile(1, n, 5), 7), tile_qy(slice_tile(1, n, 5), 7));
      wait_cycles(200);
      if (mem.evicts_since_reset[1] < 3) bench_error($sformatf("testbench: slice 1 wrote back %0d victims while its fill request waited", mem.evicts_since_reset[1]));
      mem.request_ready_pct = 100;
      wait_quiet();
    end

    step("both slices need the evict port while it is held");
    mem.evict_hold = 1'b1;
    for (int n = 60; n < 64; n++) tile_set[1].push_back(slice_tile(1, n % 16, n / 16));
    rz_mode[1] = MODE_RANDOM;
    push_readback(1, tile_qx(slice_tile(1, 0, 4), 2), tile_qy(slice_tile(1, 0, 4), 2));
    void'(push_quad(0, make_quad(tile_qx(slice_tile(0, 0, 4), 3), tile_qy(slice_tile(0, 0, 4), 3), STYLE_WRITE)));
    wait_cycles(60);

    step("the first line of slice 0 again, while its dirty copy waits to leave");
    first_line = model.tiles[first_tile].line;
    remiss_cycle = cycle;
    push_readback(0, tile_qx(first_tile, 6), tile_qy(first_tile, 6));
    uid = push_quad(0, make_quad(tile_qx(first_tile, 7), tile_qy(first_tile, 7), STYLE_WRITE));
    wait_cycles(150);
    mem.evict_hold = 1'b0;
    mem.evict_ready_pct = 60;
    wait_cycles(300);
    rz_mode[1] = MODE_IDLE;
    wait_quiet(3000);
    if (mem.evict_done_edge.exists(first_line) && mem.fill_request_edge.exists(first_line) && mem.evict_start_edge[first_line] < remiss_cycle)
      $display("re-miss on line 0x%08x: evict from cycle %0d to %0d, re-miss at %0d, fill requested at %0d", first_line, mem.evict_start_edge[first_line],
               mem.evict_done_edge[first_line], remiss_cycle, mem.fill_request_edge[first_line]);
    else
      $display("note: line 0x%08x was not being evicted at the re-miss", first_line);

    step("beats for a gated slice while another slice waits for its fill");
    wait_status(32'h2000, 32'h0, 200, "slice 5 clock stop");
    mem.inject_stray({~mem.current_generation(5), 3'd5, 2'd0});
    mem.inject_stray({mem.current_generation(5), 3'd5, 2'd1});
    push_readback(0, tile_qx(slice_tile(2, 5, 5), 4), tile_qy(slice_tile(2, 5, 5), 4));
    wait_quiet(1000);

    step("beats of the other generation for a slot that waits for its own");
    begin
      longint requests;
      requests = mem.fills_total;
      mem.fill_hold = 1'b1;
      push_readback(1, tile_qx(slice_tile(2, 6, 5), 4), tile_qy(slice_tile(2, 6, 5), 4));
      wait_until_count(mem.fills_total, requests + 1, "fill request");
      mem.inject_stray({~mem.last_request_id[5], mem.last_request_id[4:0]});
      mem.delay_fills(40);
      mem.fill_hold = 1'b0;
      wait_quiet(1000);
    end
    if (mem.stray_beats != 30) bench_error($sformatf("%0d of 30 stray fill beats taken", mem.stray_beats));
    for (int n = 0; n < 4; n++) push_readback(n % 2, tile_qx(slice_tile(5, n, 0), n), tile_qy(slice_tile(5, n, 0), n));
    wait_quiet();
    check_events(5);

    step("one slice's readbacks wait on a held fill while the other slices are read");
    begin
      longint responses;
      mem.fill_hold = 1'b1;
      for (int n = 0; n < 24; n++) push_readback(0, tile_qx(slice_tile(3, 7, 7), n % 16), tile_qy(slice_tile(3, 7, 7), n % 16));
      wait_cycles(60);
      responses = sb.responses_total;
      for (int n = 0; n < 16; n++) push_readback(1, tile_qx(slice_tile(5, n % 4, 0), n), tile_qy(slice_tile(5, n % 4, 0), n));
      wait_until_count(sb.responses_total, responses + 16, "response from slice 5 while slice 3 waits for its fill", 300);
      mem.fill_hold = 1'b0;
      wait_quiet();
    end

    step("random traffic over more tiles than lines");
    use_tiles(96);
    mem.latency_min = 2;
    mem.latency_max = 60;
    mem.fill_gap_pct = 20;
    mem.evict_ready_pct = 50;
    mem.request_ready_pct = 70;
    for (int s = 0; s < SLICES; s++) begin
      rz_mode[s] = MODE_RANDOM;
      pass_ready_pct[s] = 80;
    end
    sh_mode[0] = MODE_RANDOM;
    sh_mode[1] = MODE_RANDOM;
    rsp_ready_pct[0] = 80;
    rsp_ready_pct[1] = 80;
    wait_cycles(2500);
    stop_traffic();
    wait_quiet(8000);
    check_events(0);

    step("writing quads over more tiles than lines on every slice, fill requests and evict beats taken slowly");
    begin
      longint evicts_start[SLICES];
      for (int s = 0; s < SLICES; s++) evicts_start[s] = mem.evicts_since_reset[s];
      quad_style = STYLE_WRITE;
      mem.latency_min = 20;
      mem.latency_max = 80;
      mem.evict_ready_pct = 40;
      mem.request_ready_pct = 50;
      for (int s = 0; s < SLICES; s++) rz_mode[s] = MODE_RANDOM;
      wait_cycles(4000);
      stop_traffic();
      quad_style = STYLE_ANY;
      wait_quiet(10000);
      for (int s = 0; s < SLICES; s++)
        if (mem.evicts_since_reset[s] - evicts_start[s] < 2)
          bench_error($sformatf("testbench: slice %0d wrote back only %0d lines under writing misses", s, mem.evicts_since_reset[s] - evicts_start[s]));
      $display("lines written back under writing misses: %0d %0d %0d %0d %0d %0d %0d %0d", mem.evicts_since_reset[0] - evicts_start[0],
               mem.evicts_since_reset[1] - evicts_start[1], mem.evicts_since_reset[2] - evicts_start[2], mem.evicts_since_reset[3] - evicts_start[3],
               mem.evicts_since_reset[4] - evicts_start[4], mem.evicts_since_reset[5] - evicts_start[5], mem.evicts_since_reset[6] - evicts_start[6],
               mem.evicts_since_reset[7] - evicts_start[7]);
    end
    check_events(5);
    mem.evict_ready_pct = 100;
    mem.request_ready_pct = 100;
    flush_lines();
    finish_run();
  endtask

  // quads parked on a missing line, with readbacks of their pixels before and after the fill lands

  task automatic test_parks();
    int key;
    int quads;
    int uid;
    int hot[4];
    int quad;
    bit hold;
    power_up();
    set_surface(32'h0a00_0000, 16'h0400);
    use_tiles(2);
    warm_tiles();

    // a readback waiting for a fill is not waiting for a bank, so it must not stop the quads of its slice
    step("quads of other lines flow while a readback waits for a held fill");
    begin
      int first_uid[SLICES];
      int last_uid[SLICES];
      real rate;
      mem.fill_hold = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        // three readbacks a lane wait for two held fills, and a hit follows on each lane
        for (int n = 0; n < 6; n++) begin
          key = slice_tile(s, 5 + n % 2, 5);
          push_readback(n / 3, tile_qx(key, 3 + 2 * n), tile_qy(key, 3 + 2 * n));
        end
        push_readback(0, tile_qx(tile_set[s][0], 3), tile_qy(tile_set[s][0], 3), 4'hf, -1, -1, 0, cycle + 30);
        push_readback(1, tile_qx(tile_set[s][1], 4), tile_qy(tile_set[s][1], 4), 4'hf, -1, -1, 0, cycle + 30);
        for (int n = 0; n < 240; n++) begin
          last_uid[s] = push_quad(s, make_quad(tile_qx(tile_set[s][n % 2], bank_quad(n % 4, n / 4)), tile_qy(tile_set[s][n % 2], bank_quad(n % 4, n / 4)),
                                               STYLE_ANY), cycle + 50);
          if (n == 0) first_uid[s] = last_uid[s];
        end
      end
      wait_cycles(320);
      for (int s = 0; s < SLICES; s++) begin
        if (!quad_accept_cycle.exists(last_uid[s])) begin
          bench_error($sformatf("slice %0d: %0d of 240 quads taken in 270 cycles while a readback waited for a held fill", s, 240 - rz_queue[s].size()));
        end else begin
          rate = real'(239) / real'(quad_accept_cycle[last_uid[s]] - quad_accept_cycle[first_uid[s]]);
          if (rate < 0.9) bench_error($sformatf("slice %0d: quads pass at %0.3f a cycle while a readback waits for a held fill", s, rate));
        end
      end
      $display("quads passed while %0d readbacks waited for held fills", sb.pending_readbacks());
      mem.fill_hold = 1'b0;
      wait_quiet();
    end

    // the waiting time of the last queue entry of a lane counts too, while the entries before it wait for fills
    for (int p = 0; p < 2; p++) begin
      int held;
      int waited;
      step($sformatf("lane %0d: a readback in a busy bank is served while three others wait for held fills", p));
      mem.fill_hold = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        key = slice_tile(s, 7 + p, 6);
        for (int n = 0; n < 3; n++) push_readback(p, tile_qx(key, 5 * n), tile_qy(key, 5 * n));
      end
      held = 3 * SLICES;
      for (int s = 0; s < SLICES; s++) begin
        key = tile_set[s][0];
        for (int n = 0; n < 300; n++) void'(push_quad(s, make_quad(tile_qx(key, bank_quad(s % 4, n)), tile_qy(key, bank_quad(s % 4, n)), STYLE_WRITE), cycle + 10));
      end
      for (int s = 0; s < SLICES; s++) push_readback(p, tile_qx(tile_set[s][0], bank_quad(s % 4, 2)), tile_qy(tile_set[s][0], bank_quad(s % 4, 2)), 4'hf, -1, -1, 0,
                                                     cycle + 60);
      waited = 0;
      while ((sh_queue[p].size() != 0 || sb.pending_readbacks() > held) && waited < 2000) begin
        @(posedge clk_rb);
        waited++;
      end
      for (int s = 0; s < SLICES; s++)
        if (rz_queue[s].size() < 100) bench_error($sformatf("slice %0d lane %0d: a readback in a busy bank waited until its quad stream had nearly ended", s, p));
      mem.fill_hold = 1'b0;
      wait_quiet(4000);
    end

    mem.latency_min = 8;
    mem.latency_max = 60;
    for (int round = 0; round < 36; round++) begin
      if (round % 12 == 0) begin
        // slice clocks forced on, then stopped as soon as a slice is idle, then the default idle time
        reg_write(REG_CLOCK_GATE, round == 0 ? CLOCK_GATE_DEFAULT | 32'h1 : (round == 12 ? 32'h0 : CLOCK_GATE_DEFAULT));
        wait_fab(30);
        step($sformatf("parked quads, CLOCK_GATE 0x%08x", round == 0 ? CLOCK_GATE_DEFAULT | 32'h1 : (round == 12 ? 32'h0 : CLOCK_GATE_DEFAULT)));
      end
      hold = round % 2 == 0;
      mem.fill_hold = hold;
      for (int s = 0; s < SLICES; s++) begin
        key = slice_tile(s, round % 12, 8 + round / 12);
        for (int n = 0; n < 4; n++) hot[n] = $urandom_range(15);
        quads = 4 + $urandom_range(10);
        if (round % 3 == 2) begin
          // eight quads on one quad replay three at a time after the fill, so readbacks of it on both lanes
          // find nonzero counters when they retry
          for (int n = 0; n < 8; n++) uid = push_quad(s, make_quad(tile_qx(key, hot[0]), tile_qy(key, hot[0]), STYLE_WRITE), cycle + 2);
          push_readback(s % 2, tile_qx(key, hot[0]), tile_qy(key, hot[0]), 4'hf, s, uid, 0);
          push_readback(1 - s % 2, tile_qx(key, hot[0]), tile_qy(key, hot[0]), 4'hf, s, uid, 2);
          quads = 0;
        end
        for (int n = 0; n < quads; n++) begin
          quad = $urandom_range(1) ? hot[$urandom_range(3)] : $urandom_range(15);
          uid = push_quad(s, make_quad(tile_qx(key, quad), tile_qy(key, quad), STYLE_WRITE), cycle + 2);
          if ($urandom_range(9) < 6) begin
            if ($urandom_range(3) == 0) quad = hot[$urandom_range(3)];
            push_readback($urandom_range(1), tile_qx(key, quad), tile_qy(key, quad), $urandom_range(3) == 0 ? 4'($urandom_range(1, 15)) : 4'hf, s, uid,
                          $urandom_range(8));
          end
        end
      end
      if (hold) begin
        wait_cycles(60 + $urandom_range(40));
        mem.fill_hold = 1'b0;
      end
      wait_quiet(4000);
    end
    reg_write(REG_CLOCK_GATE, CLOCK_GATE_DEFAULT);

    // eight quads replay in one bank at three in six cycles, and the first pass mask shows that the fill has landed
    step("readbacks of pixels with no parked quad while the parked quads of their line replay: hits");
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < 2; p++) begin
        longint returned_before;
        int waited;
        key = slice_tile(s, p, 11);
        mem.fill_hold = 1'b1;
        for (int n = 0; n < 8; n++) void'(push_quad(s, make_quad(tile_qx(key, bank_quad(0, n % 4)), tile_qy(key, bank_quad(0, n % 4)), STYLE_WRITE), cycle + 2));
        wait_cycles(40);
        returned_before = model.returned[s];
        mem.fill_hold = 1'b0;
        waited = 0;
        while (model.returned[s] == returned_before && waited < 400) begin
          @(posedge clk_rb);
          waited++;
        end
        sb.latency_max = 0;
        for (int n = 0; n < 6; n++) push_readback(p, tile_qx(key, bank_quad(3, n % 4)), tile_qy(key, bank_quad(3, n % 4)));
        wait_quiet(1000);
        if (sb.latency_max > HIT_EDGES_RUNNING)
          bench_error($sformatf("slice %0d lane %0d: a readback of a pixel with no parked quad took %0d cycles while its line replayed", s, p, sb.latency_max));
      end
    end

    // seven quads of bank 2 park ahead of a quad of bank 0 that covers pixel 0 alone. Bank 0 has its own
    // counter macro, so the readback of the bank 0 quad in the counter slot of a parked bank 2 quad, and the
    // readback of the three uncovered pixels of the parked quad, find zero counters and are hits.
    step("readbacks of unparked pixels beside parked ones in the other counter macro and in a parked quad: hits");
    for (int s = 0; s < SLICES; s++) begin
      for (int p = 0; p < 2; p++) begin
        quad_t single;
        longint returned_before;
        int waited;
        key = slice_tile(s, 4 + p, 11);
        mem.fill_hold = 1'b1;
        for (int n = 0; n < 7; n++) void'(push_quad(s, make_quad(tile_qx(key, bank_quad(2, (n + 3) % 4)), tile_qy(key, bank_quad(2, (n + 3) % 4)), STYLE_WRITE), cycle + 2));
        single = quad_unpack(make_quad(tile_qx(key, bank_quad(0, 1)), tile_qy(key, bank_quad(0, 1)), STYLE_WRITE));
        single.coverage = 4'b0001;
        void'(push_quad(s, quad_pack(single), cycle + 2));
        wait_cycles(40);
        returned_before = model.returned[s];
        mem.fill_hold = 1'b0;
        waited = 0;
        while (model.returned[s] == returned_before && waited < 400) begin
          @(posedge clk_rb);
          waited++;
        end
        sb.latency_max = 0;
        push_readback(p, tile_qx(key, bank_quad(0, 0)), tile_qy(key, bank_quad(0, 0)));
        push_readback(p, tile_qx(key, bank_quad(0, 1)), tile_qy(key, bank_quad(0, 1)), 4'b1110);
        wait_quiet(1000);
        if (sb.latency_max > HIT_EDGES_RUNNING)
          bench_error($sformatf("slice %0d lane %0d: a readback of unparked pixels in bank 0 took %0d cycles while its line replayed", s, p, sb.latency_max));
      end
    end

    // five quads of one bank park ahead of quad p, a quad of the next bank and a second quad of the bank of p,
    // so that the counter row of p is updated twice, two cycles apart; the readback of p retries when the fill
    // lands and must wait for p. It uses one lane, because two lanes on one bank and one counter macro take
    // the bank and counter grants in turn until the line has no parked quads.
    for (int variant = 0; variant < 2; variant++) begin
      int parked_bank;
      int other_bank;
      int last_uid;
      step($sformatf("readbacks of a parked quad in bank %0d while older quads of its line replay", 2 * variant));
      parked_bank = 2 * variant;
      other_bank = 2 - 2 * variant;
      mem.fill_hold = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        key = slice_tile(s, 2 + variant, 11);
        for (int n = 0; n < 5; n++) void'(push_quad(s, make_quad(tile_qx(key, bank_quad(other_bank, n % 4)), tile_qy(key, bank_quad(other_bank, n % 4)), STYLE_WRITE), cycle + 2));
        void'(push_quad(s, make_quad(tile_qx(key, bank_quad(parked_bank, 0)), tile_qy(key, bank_quad(parked_bank, 0)), STYLE_WRITE), cycle + 2));
        void'(push_quad(s, make_quad(tile_qx(key, bank_quad(parked_bank + 1, 0)), tile_qy(key, bank_quad(parked_bank + 1, 0)), STYLE_WRITE), cycle + 2));
        last_uid = push_quad(s, make_quad(tile_qx(key, bank_quad(parked_bank, 1)), tile_qy(key, bank_quad(parked_bank, 1)), STYLE_WRITE), cycle + 2);
        push_readback((s + variant) % 2, tile_qx(key, bank_quad(parked_bank, 0)), tile_qy(key, bank_quad(parked_bank, 0)), 4'hf, s, last_uid, 4);
      end
      wait_cycles(60);
      mem.fill_hold = 1'b0;
      wait_quiet(4000);
    end
    for (int s = 0; s < SLICES; s += 3) check_events(s);
    flush_lines();

    step("lines that only readbacks touched are not written back");
    begin
      longint evicts_before;
      for (int s = 0; s < SLICES; s++) begin
        for (int n = 0; n < 32; n++) begin
          key = slice_tile(s, n % 16, 12 + n / 16);
          push_readback((s + n) % 2, tile_qx(key, n % 16), tile_qy(key, n % 16));
        end
      end
      wait_quiet(6000);
      evicts_before = mem.evicts_total;
      flush_lines();
      if (mem.evicts_total != evicts_before) bench_error($sformatf("a flush after readbacks alone wrote back %0d lines", mem.evicts_total - evicts_before));
    end
    finish_run();
  endtask

  // resets in mid-traffic and at each beat of a line transfer

  logic [31:0] programmed_base = 32'h0500_0000;
  logic [15:0] programmed_pitch = 16'h0300;
  longint evict_beats_seen = 0;
  longint fill_beats_seen = 0;
  longint fill_requests_seen = 0;

  always @(posedge clk_rb) begin
    if (rst_rb_n && mem_evict_valid && mem_evict_ready) evict_beats_seen++;
    if (rst_rb_n && mem_fill_valid && mem_fill_ready) fill_beats_seen++;
    if (rst_rb_n && mem_fill_req_valid && mem_fill_req_ready) fill_requests_seen++;
  end

  task automatic wait_until_count(ref longint counter, input longint target, input string what, input int limit = 3000);
    int waited;
    waited = 0;
    while (counter < target) begin
      @(posedge clk_rb);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("no %s seen", what));
        return;
      end
    end
  endtask

  task automatic random_traffic(int tiles, int slices_mask = 255);
    use_tiles(tiles);
    for (int s = 0; s < SLICES; s++) rz_mode[s] = slices_mask[s] ? MODE_RANDOM : MODE_IDLE;
    sh_mode[0] = MODE_RANDOM;
    sh_mode[1] = MODE_RANDOM;
  endtask

  // after rst_rb_n alone the registers keep their values and the first quads use them
  task automatic after_rb_reset();
    wait_ready();
    wait_cycles(100);
    reg_expect(REG_SURFACE_BASE, programmed_base);
    reg_expect(REG_SURFACE_PITCH, {16'd0, programmed_pitch});
  endtask

  task automatic test_resets();
    longint mark;
    logic [31:0] value;
    power_up(1'b1);
    set_surface(programmed_base, programmed_pitch);
    mem.latency_min = 4;
    mem.latency_max = 30;
    for (int s = 0; s < SLICES; s++) pass_ready_pct[s] = 90;

    step("at each beat of an evicted line, during a flush");
    for (int k = 0; k < BEATS_PER_LINE; k++) begin
      quad_style = STYLE_WRITE;
      random_traffic(3);
      wait_cycles(150);
      stop_traffic();
      quad_style = STYLE_ANY;
      wait_quiet();
      mem.evict_ready_pct = k % 2 == 0 ? 100 : 60;
      reg_write(REG_CONTROL, CONTROL_FLUSH);
      mark = evict_beats_seen;
      wait_until_count(evict_beats_seen, mark + k + 1, "evict beats of the flush");
      #(0.3ns);
      random_traffic(3);
      rb_reset();
      after_rb_reset();
      stop_traffic();
      wait_quiet();
    end
    mem.evict_ready_pct = 100;

    step("between a fill request and its beats, and at each fill beat");
    for (int k = -1; k < BEATS_PER_LINE; k++) begin
      mem.latency_min = k < 0 ? 20 : 2;
      mem.fill_gap_pct = k % 3 == 0 ? 0 : 30;
      random_traffic(3);
      use_tiles(3, 8 + 3 * (k + 1));
      if (k < 0) begin
        mark = fill_requests_seen;
        wait_until_count(fill_requests_seen, mark + 1, "fill request");
        wait_cycles(5);
      end else begin
        mark = fill_beats_seen;
        wait_until_count(fill_beats_seen, mark + k + 1, "fill beats");
      end
      #(0.3ns);
      rb_reset();
      after_rb_reset();
    end
    mem.latency_min = 4;
    mem.fill_gap_pct = 10;

    step("in flight: i cycles after a readback was accepted");
    for (int i = 0; i <= 8; i += 2) begin
      random_traffic(4);
      wait_cycles(60);
      mark = sb.readbacks_total;
      wait_until_count(sb.readbacks_total, mark + 1, "readback");
      wait_cycles(i);
      #(0.5ns);
      if (i == 4) begin
        // the registers answer while clk_rb is in reset
        rst_rb_n = 1'b0;
        rb_reset_left = 32;
        reg_expect(REG_SURFACE_BASE, programmed_base);
        reg_expect(REG_CONTROL, CONTROL_ENABLE);
        while (!rst_rb_n) @(posedge clk_rb);
      end else begin
        rb_reset();
      end
      after_rb_reset();
    end

    // The quad and the readback are offered through the reset, so their valids are high at the first
    // clk_rb edge after it; the readys must stay low until the register refresh has taken effect.
    step("rst_rb_n alone: a quad, a readback and an AHB read offered in the first cycle after it");
    stop_traffic();
    wait_quiet();
    for (int round = 0; round < 4; round++) begin
      int uid;
      int key;
      longint released;
      longint responses_before;
      key = slice_tile(3 + round, 1, 6);
      #(0.3ns);
      rst_rb_n = 1'b0;
      rb_reset_left = 32;
      wait_cycles(4);
      uid = push_quad(3 + round, make_quad(tile_qx(key, 4 + round), tile_qy(key, 4 + round), STYLE_WRITE));
      push_readback(round % 2, tile_qx(key, 4 + round), tile_qy(key, 4 + round), 4'hf, 3 + round, uid, 0);
      responses_before = sb.responses_total;
      wait (rst_rb_n);
      released = cycle;
      if (round % 2 == 1) begin
        logic [31:0] base_read;
        bit error;
        @(posedge clk_fab);
        #(0.3ns);
        ahb.access(1'b0, {24'd0, REG_SURFACE_BASE}, 32'd0, 3'd2, base_read, error);
        if (error || base_read != programmed_base)
          bench_error($sformatf("SURFACE_BASE read in the first clk_fab cycle after rst_rb_n: 0x%08x, error %0d", base_read, error));
      end
      wait_until_count(sb.responses_total, responses_before + 1, "response to a readback offered in the first cycle after rst_rb_n", 400);
      if (!quad_accept_cycle.exists(uid)) bench_error("a quad offered in the first cycle after rst_rb_n was not taken");
      else $display("first cycle after rst_rb_n: quad taken %0d cycles after the release", quad_accept_cycle[uid] - released);
      wait_quiet();
    end

    // T5 keeps its last row and result after rst_rb_n, and the first line allocated after each reset
    // is the same, so a readback of the quad written last before the reset meets that old result in
    // its bypass compare. The write was lost with its dirty line, and the readback must not see it.
    for (int lane = 0; lane < 2; lane++) begin
      step($sformatf("rst_rb_n right after a write: a lane %0d readback of that quad after the reset", lane));
      #(0.3ns);
      rb_reset();
      wait_ready();
      for (int s = 0; s < SLICES; s++) void'(push_quad(s, make_quad(tile_qx(slice_tile(s, 2, 7), 5), tile_qy(slice_tile(s, 2, 7), 5), STYLE_WRITE)));
      wait_quiet();
      #(0.3ns);
      rb_reset();
      wait_ready();
      for (int s = 0; s < SLICES; s++) push_readback(lane, tile_qx(slice_tile(s, 2, 7), 5), tile_qy(slice_tile(s, 2, 7), 5));
      wait_quiet();
    end

    step("rst_fab_n alone: defaults return, and a write in the first clk_fab cycle after it takes effect");
    random_traffic(4);
    wait_cycles(200);
    @(posedge clk_fab);
    #(1.1ns);
    fab_reset();
    begin
      logic [31:0] unused;
      bit error;
      ahb.access(1'b1, {24'd0, REG_SURFACE_BASE}, programmed_base, 3'd2, unused, error);
      if (error) bench_error("SURFACE_BASE write in the first cycle after rst_fab_n: ERROR");
    end
    reg_expect(REG_SURFACE_BASE, programmed_base);
    reg_expect(REG_SURFACE_PITCH, 32'h0400);
    reg_expect(REG_CLOCK_GATE, CLOCK_GATE_DEFAULT);
    reg_expect(REG_CONTROL, CONTROL_ENABLE);
    reg_write(REG_SURFACE_PITCH, {16'd0, programmed_pitch});
    wait_cycles(300);
    stop_traffic();
    wait_quiet(4000);
    wait_status(32'h1, 32'h0, 100, "surface after rst_fab_n");

    step("a transfer selected during rst_fab_n is held and then performed");
    rst_fab_n = 1'b0;
    fab_reset_left = 8;
    wait_fab(3);
    #(0.3ns);
    begin
      logic [31:0] unused;
      bit error;
      ahb.access(1'b1, {24'd0, REG_EVENT_SELECT}, 32'h0000_0052, 3'd2, unused, error);
      if (error) bench_error("EVENT_SELECT write during rst_fab_n: ERROR");
      if (!rst_fab_n) bench_error("AHB write completed during rst_fab_n");
    end
    reg_expect(REG_EVENT_SELECT, 32'h0000_0052);
    set_surface(programmed_base, programmed_pitch);

    step("both together: the defaults take effect");
    random_traffic(4);
    wait_cycles(200);
    #(0.2ns);
    model.surface_base = 32'd0;
    model.surface_pitch = 16'h0400;
    both_reset();
    wait_ready();
    wait_cycles(300);
    reg_expect(REG_SURFACE_BASE, 32'd0);
    reg_expect(REG_SURFACE_PITCH, 32'h0400);
    stop_traffic();
    wait_quiet();
    flush_lines();
    model.forget_tiles();
    set_surface(programmed_base, programmed_pitch);

    step("while the slices are gated, with dirty lines: they are lost");
    quad_style = STYLE_WRITE;
    random_traffic(3);
    wait_cycles(200);
    stop_traffic();
    quad_style = STYLE_ANY;
    wait_quiet();
    wait_status(32'hff00, 32'h0, 200, "clocks stop");
    #(0.3ns);
    rb_reset();
    wait_ready();
    wait_status(32'h4, 32'h0, 100, "lines invalid after rst_rb_n");
    random_traffic(3);
    wait_cycles(300);
    stop_traffic();
    wait_quiet();
    check_events(0);
    finish_run();
  endtask

  // Two resets bring the generation bit back to its old value, and the memory side drains the fills
  // requested before them while mem_fill_req_ready is low (Integration, Memory side). A request with
  // the id of an old fill waits at mem_fill_req meanwhile, and its slot must discard the old beats.
  task automatic test_drain();
    int waited;
    longint requests;
    longint old_before;
    longint drain_start;
    logic [31:0] first_line;
    power_up();
    mem.latency_min = 4;
    mem.latency_max = 30;

    step("slice 5 misses four lines, and the memory side holds their beats");
    mem.fill_hold = 1'b1;
    for (int attempt = 0; attempt < 2; attempt++) begin
      requests = mem.fills_total;
      for (int n = 0; n < 4; n++) push_readback(n % 2, tile_qx(slice_tile(5, 10 + n, 0), 4), tile_qy(slice_tile(5, 10 + n, 0), 4));
      wait_until_count(mem.fills_total, requests + 4, "fill requests of four misses on slice 5");
      if (!mem.last_request_id[5]) break;
      // generation 1 after power-up: a reset that cancels these fills brings it to 0
      mem.drain_on_reset_pct = 0;
      #(0.3ns);
      rb_reset();
      wait_ready();
    end
    if (mem.last_request_id != 6'h17) bench_error($sformatf("testbench: last of four fill requests of slice 5 has id 0x%02x, expected 0x17", mem.last_request_id));

    step("rst_rb_n twice, 5 cycles apart, with the four fills kept for draining");
    mem.drain_on_reset_pct = 100;
    #(0.3ns);
    rb_reset();
    wait_cycles(5);
    #(0.3ns);
    rb_reset();
    wait_ready();

    step("four readbacks and four quads of slice 5 miss on new lines while mem_fill_req_ready stays low");
    requests = mem.fills_total;
    first_line = model.line_of(slice_tile(5, 20, 0));
    for (int n = 0; n < 4; n++) push_readback(n % 2, tile_qx(slice_tile(5, 20 + n, 0), 1), tile_qy(slice_tile(5, 20 + n, 0), 1));
    wait_cycles(10);
    for (int n = 0; n < 4; n++) void'(push_quad(5, make_quad(tile_qx(slice_tile(5, 24 + n, 0), 6), tile_qy(slice_tile(5, 24 + n, 0), 6), STYLE_WRITE)));
    waited = 0;
    while (!mem_fill_req_valid && waited < 200) begin
      @(posedge clk_rb);
      waited++;
    end
    if (!mem_fill_req_valid || mem_fill_req_id != 6'h14 || mem_fill_req_line != first_line)
      bench_error($sformatf("testbench: mem_fill_req valid %0d id 0x%02x line 0x%08x, expected id 0x14 for line 0x%08x", mem_fill_req_valid, mem_fill_req_id,
                            mem_fill_req_line, first_line));
    wait_cycles(20);

    // The last five old beats of id 0x14 come back to back, so the last one is taken at the edge
    // before the request's transfer. The new fills are answered in the cycle after their request,
    // the shortest answer of the model.
    step("the memory side drains the 40 old beats, those of id 0x14 last, then takes the new requests");
    old_before = mem.old_beats;
    drain_start = cycle;
    mem.latency_min = 0;
    mem.latency_max = 0;
    mem.drain_last_id = 'h14;
    mem.fill_gap_pct = 70;
    mem.fill_hold = 1'b0;
    waited = 0;
    while (mem.old_jobs() > 1 && waited < 1000) begin
      @(posedge clk_rb);
      waited++;
    end
    mem.fill_gap_pct = 0;
    while (mem.old_jobs() != 0 && waited < 1000) begin
      @(posedge clk_rb);
      waited++;
    end
    mem.drain_last_id = -1;
    $display("drained %0d old beats in %0d cycles", mem.old_beats - old_before, cycle - drain_start);
    if (mem.old_beats - old_before != 40) bench_error($sformatf("testbench: %0d of 40 old beats drained", mem.old_beats - old_before));
    wait_quiet();
    if (!mem.fill_request_edge.exists(first_line) || mem.fill_request_edge[first_line] != mem.last_old_beat_edge + 1)
      bench_error($sformatf("testbench: the request of line 0x%08x did not transfer at the edge after the last old beat", first_line));
    if (mem.fills_total - requests != 8) bench_error($sformatf("%0d fill requests for eight missing lines", mem.fills_total - requests));

    step("every quad of the first new line, and the written quads, read back");
    for (int n = 0; n < 16; n++) push_readback(n % 2, tile_qx(slice_tile(5, 20, 0), n), tile_qy(slice_tile(5, 20, 0), n));
    for (int n = 0; n < 4; n++) push_readback(n % 2, tile_qx(slice_tile(5, 24 + n, 0), 6), tile_qy(slice_tile(5, 24 + n, 0), 6));
    wait_quiet();

    step("four misses in every slice, each fill answered in the cycle after its request");
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 4; n++) push_readback((s + n) % 2, tile_qx(slice_tile(s, 30 + n, 1), 3), tile_qy(slice_tile(s, 30 + n, 1), 3));
    end
    wait_quiet();
    mem.latency_min = 4;
    mem.latency_max = 30;
    mem.fill_gap_pct = 10;
    check_events(5);
    finish_run();
  endtask

  // resets at each cycle of a register crossing

  task automatic test_crossings();
    logic [31:0] base;
    int domain;
    int offset;
    power_up();
    set_surface(32'h0600_0000, 16'h0400);
    use_tiles(2);
    for (int n = 0; n < 39; n++) begin
      domain = n / 13;
      offset = n % 13;
      base = 32'h0700_0000 + 32'(n) * 32'h0001_0000;

      // with no line valid the new value takes effect when it arrives
      if (domain == 1) invalidate_lines();
      reg_write(REG_SURFACE_BASE, base);
      wait_fab(offset);
      #(0.2ns + 1ns * real'($urandom_range(30)) / 10.0);
      model.surface_base = domain == 0 ? base : 32'd0;
      if (domain == 0) begin
        push_crossing_quads(n);
        rb_reset();
      end else if (domain == 1) begin
        fab_reset();
        wait_fab(30);
        wait_status(32'h1, 32'h0, 100, "defaults after rst_fab_n");
        push_crossing_quads(n);
      end else begin
        push_crossing_quads(n);
        both_reset();
      end
      wait_ready();
      wait_quiet();
      reg_expect(REG_SURFACE_BASE, model.surface_base);
    end

    // Status crosses back without a pause, and its first transfer starts three edges after
    // rst_rb_n is released, so resets 3 to 34 cycles after that release meet every cycle of a
    // transfer (about 27). A reset asserted again within two edges of its release would reach
    // the slices as one reset with the first.
    step("resets in each clk_rb cycle of a status transfer, then STATUS and EVENT_COUNT follow clk_rb again");
    for (int n = 0; n < 96; n++) begin
      int slice;
      logic [31:0] count;
      domain = n / 32;
      offset = 3 + n % 32;
      slice = n % SLICES;
      rb_reset();
      wait_cycles(offset);
      #(0.2ns + 1ns * real'($urandom_range(9)) / 10.0);
      if (domain == 0) rb_reset();
      else if (domain == 1) fab_reset();
      else both_reset();
      if (domain != 0) begin
        model.surface_base = 32'd0;
        wait_fab(30);
      end
      wait_ready();
      for (int k = 0; k < 3; k++) push_readback(k % 2, tile_qx(tile_set[slice][0], 5 * k), tile_qy(tile_set[slice][0], 5 * k));
      wait_quiet();
      read_event(slice, EV_READBACKS, count);
      if (count != 32'(sb.readbacks_since_reset[slice]))
        bench_error($sformatf("reset %0d cycles into a status transfer (domain %0d): slice %0d readbacks counter reads %0d, ports saw %0d", offset, domain,
                              slice, count, sb.readbacks_since_reset[slice]));
      wait_status(32'hff00, 32'h0, 100, "clocks stop after a reset in a status transfer");
    end
    check_events(0);
    finish_run();
  endtask

  // one quad a port, waiting through the reset; each misses and shows the surface in its fill request
  task automatic push_crossing_quads(int n);
    int key;
    for (int s = 0; s < SLICES; s++) begin
      key = tile_set[s][n % 2];
      void'(push_quad(s, make_quad(tile_qx(key, n % 16), tile_qy(key, n % 16), STYLE_ANY)));
    end
  endtask

  // A register write made during rst_rb_n must be in the refresh that opens the ports. Each round
  // writes CONTROL.ENABLE 0, SURFACE_BASE or CONTROL.INVALIDATE at another point of the reset,
  // with the work offered through the release. The last minimum-length positions release the pin
  // within half a nanosecond of the edge that completes the write.
  task automatic test_reset_writes();
    int lead[6] = '{0, 7, 14, 21, 28, 3};
    int length[6] = '{32, 32, 32, 32, 32, 300};
    string names[3] = '{"CONTROL.ENABLE 0", "SURFACE_BASE", "CONTROL.INVALIDATE"};
    int cached;
    logic [31:0] base;
    power_up();
    base = programmed_base;
    set_surface(base, programmed_pitch);
    cached = slice_tile(4, 0, 3);
    push_readback(0, tile_qx(cached, 5), tile_qy(cached, 5));
    wait_quiet();

    for (int n = 0; n < 18; n++) begin
      int variant;
      int position;
      int key;
      int uid;
      int opened;
      longint start;
      longint readbacks_before;
      realtime written;
      realtime released;
      variant = n % 3;
      position = n / 3;
      key = slice_tile(4, n % 16, 4 + n / 16);

      @(posedge clk_rb);
      #(0.3ns);
      rst_rb_n = 1'b0;
      start = cycle;
      wait_cycles(lead[position]);

      // the work waits at its port through the release
      case (variant)
        0: for (int k = 0; k < 20; k++) push_readback(0, tile_qx(cached, k % 16), tile_qy(cached, k % 16));
        1: push_readback(0, tile_qx(key, 9), tile_qy(key, 9));
        default: uid = push_quad(4, make_quad(tile_qx(key, 6), tile_qy(key, 6), STYLE_WRITE));
      endcase

      case (variant)
        0: reg_write(REG_CONTROL, 32'h0);
        1: begin
          base = base == programmed_base ? programmed_base + 32'h0100_0000 : programmed_base;
          reg_write(REG_SURFACE_BASE, base);
          model.surface_base = base;
        end
        default: reg_write(REG_CONTROL, CONTROL_INVALIDATE);
      endcase
      written = $realtime;
      readbacks_before = sb.readbacks_total;

      while (cycle < start + length[position]) @(posedge clk_rb);
      #(0.1ns);
      rst_rb_n = 1'b1;
      released = $realtime;

      // with ENABLE 0 the whole window is watched
      opened = -1;
      for (int k = 1; k <= 200; k++) begin
        @(posedge clk_rb);
        if (opened < 0 && sh_req_ready != 2'b00) opened = k;
        if (opened >= 0 && variant != 0) break;
      end
      // the write completed at the clk_fab edge 0.3 ns before the register task returned
      step($sformatf("%s written %0.1f ns before the release of a %0d-cycle rst_rb_n: shader ports %s", names[variant], (released - written) / 1ns + 0.3,
                     length[position], opened < 0 ? "closed for 200 cycles after it" : $sformatf("open %0d cycles after it", opened)));

      case (variant)
        0: begin
          if (opened >= 0 || sb.readbacks_total != readbacks_before)
            bench_error($sformatf("CONTROL.ENABLE written 0 during rst_rb_n: %0d readbacks taken in 200 cycles after the release", sb.readbacks_total - readbacks_before));
          reg_write(REG_CONTROL, CONTROL_ENABLE);
          wait_quiet();
        end
        1: begin
          if (opened < 0) bench_error("shader ports stay closed after rst_rb_n");
          wait_quiet();
          wait_status(32'h1, 32'h0, 50, "SURFACE_BASE written during rst_rb_n");
        end
        default: begin
          if (opened < 0) bench_error("shader ports stay closed after rst_rb_n");
          wait_quiet();
          if (!quad_accept_cycle.exists(uid)) bench_error("the quad offered through rst_rb_n was not taken");
          // a late invalidate would have discarded the quad's write by the time the command is done
          wait_fab(20);
          wait_status(32'h2, 32'h0, 100, "CONTROL.INVALIDATE written during rst_rb_n");
          push_readback(0, tile_qx(key, 6), tile_qy(key, 6));
          wait_quiet();
        end
      endcase
    end

    // The status that carries a misroute leaves clk_rb during the reset. Arriving then, it must
    // not set ERROR after the release, which rst_fab_n has returned to 0.
    step("a misrouted quad just before a long rst_fab_n: ERROR reads 0 after it");
    for (int n = 0; n < 3; n++) begin
      int uid;
      uid = push_quad(n + 1, make_quad(tile_qx(cached, 3 + n), tile_qy(cached, 3 + n), STYLE_ANY));
      while (!quad_accept_cycle.exists(uid)) @(posedge clk_rb);
      wait_cycles(2 * n);
      #(0.3ns);
      fab_reset(40);
      model.misroute_seen = '0;
      wait_fab(30);
      reg_expect(REG_ERROR, 32'h0);
      set_surface(base, programmed_pitch);
    end
    check_events(4);
    finish_run();
  endtask

  // CLOCK_RUNNING of a slice holds for IDLE_CYCLES after its last readback, then clears. reads
  // within 12 clk_fab cycles of either end are not judged, because STATUS may be that old
  task automatic check_idle_time(int idle_cycles);
    logic [31:0] status;
    longint first_release;
    longint awake;
    longint quiet_at;
    longint read_start;
    int stale;
    int judged;
    stale = int'($ceil(12 * 4.0 / period_ns)) + 1;
    reg_write(REG_CLOCK_GATE, 32'(idle_cycles) << 8);
    wait_fab(20);

    // lines filled first, so that no fill or evict extends the work
    for (int s = 0; s < SLICES; s++) push_readback(s % 2, tile_qx(tile_set[s][0], 0), tile_qy(tile_set[s][0], 0));
    wait_quiet();

    // four hits a slice, the slices a cycle apart
    first_release = cycle + 10;
    for (int n = 0; n < 4; n++) begin
      for (int s = 0; s < SLICES; s++) begin
        push_readback((s + n) % 2, tile_qx(tile_set[s][0], n), tile_qy(tile_set[s][0], n), 4'hf, -1, -1, 0, first_release + 4 * n + s);
      end
    end
    while (sh_queue[0].size() != 0 || sh_queue[1].size() != 0) @(posedge clk_rb);
    awake = cycle + HIT_EDGES_GATED;
    quiet_at = -1;
    judged = 0;

    fork
      begin
        wait_quiet();
        quiet_at = cycle;
      end
      forever begin
        read_start = cycle;
        reg_read(REG_STATUS, status);
        for (int s = 0; s < SLICES; s++) begin
          if (read_start >= awake + stale && cycle <= last_request[s] + idle_cycles) begin
            judged++;
            if (!status[8 + s])
              bench_error($sformatf("IDLE_CYCLES %0d: slice %0d clock stopped by cycle %0d, %0d cycles after its last readback", idle_cycles, s, cycle,
                                    cycle - last_request[s]));
          end
          if (quiet_at >= 0 && read_start >= quiet_at + idle_cycles + 2 + stale && status[8 + s])
            bench_error($sformatf("IDLE_CYCLES %0d: slice %0d clock still running at cycle %0d, %0d cycles after the last response", idle_cycles, s,
                                  read_start, read_start - quiet_at));
        end
        if (quiet_at >= 0 && read_start >= quiet_at + idle_cycles + 2 + stale) break;
      end
    join
    if (judged == 0) bench_error($sformatf("IDLE_CYCLES %0d: no STATUS read fell inside the idle time", idle_cycles));
    $display("IDLE_CYCLES %0d: %0d slice readings inside the idle time", idle_cycles, judged);
    reg_write(REG_CLOCK_GATE, CLOCK_GATE_DEFAULT);
  endtask

  // register values and access rules, surface change, invalidate, misroute and clock gating

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] base;
    int key;
    int alias_key;
    power_up();

    step("reset values");
    wait_cycles(100);
    reg_expect(REG_CONTROL, 32'h1);
    reg_expect(REG_SURFACE_BASE, 32'h0);
    reg_expect(REG_SURFACE_PITCH, 32'h400);
    reg_expect(REG_CLOCK_GATE, CLOCK_GATE_DEFAULT);
    reg_expect(REG_STATUS, 32'h0);
    reg_expect(REG_ERROR, 32'h0);
    reg_expect(REG_EVENT_SELECT, 32'h0);
    reg_expect(REG_EVENT_COUNT, 32'h0);

    step("read-write fields, and bits that read as zero");
    reg_write(REG_SURFACE_BASE, 32'hdead_beef);
    reg_expect(REG_SURFACE_BASE, 32'hdead_beef);
    reg_write(REG_SURFACE_PITCH, 32'hffff_abcd);
    reg_expect(REG_SURFACE_PITCH, 32'h0000_abcd);
    reg_write(REG_CLOCK_GATE, 32'hffff_ffff);
    reg_expect(REG_CLOCK_GATE, 32'h0000_ff01);
    reg_write(REG_EVENT_SELECT, 32'hffff_ffff);
    reg_expect(REG_EVENT_SELECT, 32'h0000_0077);
    reg_write(REG_CONTROL, 32'hffff_fff8);
    reg_expect(REG_CONTROL, 32'h0);
    reg_write(REG_CONTROL, 32'h1);
    reg_expect(REG_CONTROL, 32'h1);
    reg_write(REG_STATUS, 32'hffff_ffff);
    reg_write(REG_EVENT_COUNT, 32'hffff_ffff);
    reg_write(REG_ERROR, 32'hffff_ffff);
    reg_expect(REG_ERROR, 32'h0);
    wait_fab(40);
    reg_expect(REG_STATUS, 32'hff00, 32'hff07);
    reg_expect(REG_EVENT_COUNT, 32'h0);
    reg_access(1'b0, 32'hab00_0004, 0, 3'd2, 1'b0, value);
    if (value != 32'hdead_beef) bench_error($sformatf("SURFACE_BASE through haddr 0xab000004 reads 0x%08x", value));

    step("errors: other sizes and offsets, no effect");
    reg_access(1'b1, 32'h04, 32'h1111_1111, 3'd0, 1'b1, value);
    reg_access(1'b1, 32'h04, 32'h2222_2222, 3'd1, 1'b1, value);
    reg_access(1'b1, 32'h05, 32'h3333_3333, 3'd2, 1'b1, value);
    reg_access(1'b1, 32'h06, 32'h3333_3333, 3'd1, 1'b1, value);
    reg_access(1'b1, 32'h20, 32'h4444_4444, 3'd2, 1'b1, value);
    reg_access(1'b1, 32'hfc, 32'h4444_4444, 3'd2, 1'b1, value);
    reg_access(1'b0, 32'h24, 32'h0, 3'd2, 1'b1, value);
    reg_access(1'b0, 32'h03, 32'h0, 3'd0, 1'b1, value);
    reg_access(1'b0, 32'h08, 32'h0, 3'd3, 1'b1, value);
    reg_access(1'b1, 32'h00, 32'h0000_0006, 3'd0, 1'b1, value);
    reg_expect(REG_SURFACE_BASE, 32'hdead_beef);
    reg_expect(REG_CONTROL, 32'h1);

    step("defaults again, then traffic under a programmed surface");
    reg_write(REG_CLOCK_GATE, CLOCK_GATE_DEFAULT);
    reg_write(REG_EVENT_SELECT, 32'h0);
    base = 32'h0800_0000;
    set_surface(base, 16'h0200);
    use_tiles(4);
    random_traffic(4);
    wait_cycles(300);
    stop_traffic();
    wait_quiet();
    check_events(0);
    check_events(6);

    step("ENABLE low in mid-traffic: accepted work completes, nothing more is taken");
    random_traffic(4);
    wait_cycles(100);
    reg_write(REG_CONTROL, 32'h0);
    wait_fab(20);
    begin
      longint quads_before;
      longint readbacks_before;
      int waited;
      waited = 0;
      while (sb.pending_pass() != 0 || sb.pending_readbacks() != 0) begin
        @(posedge clk_rb);
        waited++;
        if (waited > 1000) begin
          bench_error($sformatf("accepted work does not complete with CONTROL.ENABLE low (%s)", sb.pending_text()));
          break;
        end
      end
      quads_before = sb.quads_total;
      readbacks_before = sb.readbacks_total;
      wait_cycles(100);
      if (sb.quads_total != quads_before || sb.readbacks_total != readbacks_before) bench_error("work accepted with CONTROL.ENABLE low");
    end
    reg_write(REG_CONTROL, 32'h1);
    wait_cycles(200);
    stop_traffic();
    wait_quiet();

    step("surface change while lines are valid: it waits for the flush");
    reg_expect(REG_STATUS, 32'h4, 32'h4);
    reg_write(REG_SURFACE_BASE, base + 32'h0010_0000);
    wait_status(32'h1, 32'h1, 50, "SURFACE_PENDING");
    for (int s = 0; s < SLICES; s++) begin
      tile_set[s].delete();
      foreach (model.tiles[k]) if (model.tiles[k].slice == s) tile_set[s].push_back(k);
      rz_mode[s] = MODE_RANDOM;
    end
    sh_mode[0] = MODE_RANDOM;
    sh_mode[1] = MODE_RANDOM;
    wait_cycles(100);
    stop_traffic();
    wait_quiet();
    begin
      int fresh;
      int fresh_keys[$];
      zrb_tile fresh_tile;
      // misses of both lanes and of T1 wait while the change is pending, and are served under the new surface
      model.surface_base = base + 32'h0010_0000;
      for (int s = 0; s < SLICES; s++) begin
        fresh = slice_tile(s, 12, 3);
        fresh_keys.push_back(fresh);
        void'(model.tile(fresh));
      end
      model.surface_base = base;
      fresh = fresh_keys[0];
      void'(push_quad(0, make_quad(tile_qx(fresh, 1), tile_qy(fresh, 1), STYLE_WRITE)));
      for (int s = 0; s < SLICES; s++) push_readback(s % 2, tile_qx(fresh_keys[s], 2 + s), tile_qy(fresh_keys[s], 2 + s), 4'hf, 0, -1, 0, cycle + 20);
      for (int s = 0; s < SLICES; s++) push_readback(1 - s % 2, tile_qx(fresh_keys[s], 5), tile_qy(fresh_keys[s], 5), 4'hf, 0, -1, 0, cycle + 20);
      wait_cycles(100);
      foreach (fresh_keys[n]) begin
        fresh_tile = model.tiles[fresh_keys[n]];
        if (mem.fill_request_edge.exists(fresh_tile.line)) bench_error($sformatf("miss on tile %0d allocated while the surface change was pending", fresh_keys[n]));
      end
      reg_write(REG_CONTROL, CONTROL_FLUSH);
      wait_fab(30);
      wait_status(32'h3, 32'h0, 2000, "flush and surface change");
      wait_quiet();
      foreach (model.tiles[k]) begin
        if (!(k inside {fresh_keys})) begin
          line_data_t data;
          data = model.memory(model.tiles[k].line);
          for (int pixel = 0; pixel < 64; pixel++) begin
            if (line_depth(data, pixel) != model.tiles[k].now(pixel).depth) begin
              bench_error($sformatf("line 0x%08x not written back by the flush", model.tiles[k].line));
              break;
            end
          end
        end
      end
      begin
        int stale[$];
        foreach (model.tiles[k]) if (!(k inside {fresh_keys})) stale.push_back(k);
        foreach (stale[n]) model.forget_tile(stale[n]);
      end
      model.surface_base = base + 32'h0010_0000;
    end
    random_traffic(4);
    wait_cycles(300);
    stop_traffic();
    wait_quiet();

    step("invalidate drops dirty data");
    quad_style = STYLE_WRITE;
    random_traffic(4);
    wait_cycles(200);
    stop_traffic();
    quad_style = STYLE_ANY;
    wait_quiet();
    begin
      longint evicts_before;
      evicts_before = mem.evicts_total;
      invalidate_lines();
      if (mem.evicts_total != evicts_before) bench_error("INVALIDATE wrote lines back");
    end
    reg_expect(REG_STATUS, 32'h0, 32'h7);
    random_traffic(4);
    wait_cycles(200);
    stop_traffic();
    wait_quiet();

    step("misrouted quads alias a valid tile of the receiving slice, which must not change");
    for (int n = 0; n < 3; n++) begin
      int port;
      int owner;
      port = n == 0 ? 0 : (n == 1 ? 3 : 7);
      owner = (port + 1) % SLICES;
      key = tile_set[port][0];
      alias_key = key - port % 4 + owner % 4 + ((owner / 4) - (port / 4)) * 2048;
      void'(push_quad(port, make_quad(tile_qx(key, 2), tile_qy(key, 2), STYLE_ANY)));
      void'(push_quad(port, make_quad(tile_qx(alias_key, 2), tile_qy(alias_key, 2), STYLE_WRITE)));
      void'(push_quad(port, make_quad(tile_qx(key, 2), tile_qy(key, 2), STYLE_ANY)));
      push_readback(0, tile_qx(key, 2), tile_qy(key, 2), 4'hf, port, -1, 0, cycle + 30);
      push_readback(1, tile_qx(alias_key, 2), tile_qy(alias_key, 2), 4'hf, port, -1, 0, cycle + 30);
    end
    wait_quiet();
    if (model.misroute_seen != 8'h89) bench_error($sformatf("misroute bookkeeping 0x%02x", model.misroute_seen));
    reg_expect(REG_ERROR, 32'h89);
    reg_write(REG_ERROR, 32'h08);
    reg_expect(REG_ERROR, 32'h81);
    reg_write(REG_ERROR, 32'h00);
    reg_expect(REG_ERROR, 32'h81);
    reg_write(REG_ERROR, 32'h81);
    reg_expect(REG_ERROR, 32'h00);
    model.misroute_seen = '0;

    step("clock gating: FORCE_ON, a short and a long idle time");
    reg_write(REG_CLOCK_GATE, 32'h0000_0401);
    wait_status(32'hff00, 32'hff00, 50, "FORCE_ON");
    wait_cycles(200);
    reg_expect(REG_STATUS, 32'hff00, 32'hff00);
    reg_write(REG_CLOCK_GATE, 32'h0000_0400);
    wait_status(32'hff00, 32'h0000, 50, "IDLE_CYCLES 4");
    reg_write(REG_CLOCK_GATE, 32'h0000_c800);
    wait_fab(20);
    push_readback(0, tile_qx(tile_set[0][0], 0), tile_qy(tile_set[0][0], 0));
    wait_quiet();
    wait_fab(15);
    reg_expect(REG_STATUS, 32'h0100, 32'h0100);
    wait_cycles(300);
    reg_expect(REG_STATUS, 32'h0000, 32'h0100);

    step("clock gating: CLOCK_RUNNING for exactly IDLE_CYCLES after a slice's last readback");
    check_idle_time(255);
    check_idle_time(150);

    step("refresh after rst_fab_n: the clk_rb side gets the defaults back");
    reg_write(REG_CLOCK_GATE, 32'h0000_1001);
    wait_status(32'hff00, 32'hff00, 50, "FORCE_ON before rst_fab_n");
    #(0.7ns);
    fab_reset();
    reg_expect(REG_CLOCK_GATE, CLOCK_GATE_DEFAULT);
    wait_status(32'hff00, 32'h0000, 100, "defaults after rst_fab_n");
    reg_write(REG_SURFACE_BASE, base + 32'h0010_0000);
    reg_write(REG_SURFACE_PITCH, 32'h0200);
    wait_fab(30);
    wait_status(32'h1, 32'h0, 100, "surface rewritten after rst_fab_n");

    step("refresh after rst_rb_n: FORCE_ON returns to clk_rb");
    reg_write(REG_CLOCK_GATE, 32'h0000_1001);
    #(0.3ns);
    rb_reset();
    wait_ready();
    wait_status(32'hff00, 32'hff00, 50, "FORCE_ON after rst_rb_n");
    reg_write(REG_CLOCK_GATE, CLOCK_GATE_DEFAULT);
    random_traffic(4);
    wait_cycles(200);
    stop_traffic();
    wait_quiet();

    step("a pitch with most bits set, tiles far from the origin, line numbers that wrap");
    invalidate_lines();
    set_surface(32'hffc0_1234, 16'hb5a7);
    for (int s = 0; s < SLICES; s++) begin
      for (int n = 0; n < 4; n++) begin
        key = slice_tile(s, 300 + 53 * n, 1 << (n + 6) | 37 * n);
        push_readback((s + n) % 2, tile_qx(key, 9), tile_qy(key, 9));
        void'(push_quad(s, make_quad(tile_qx(key, n), tile_qy(key, n), STYLE_WRITE)));
      end
    end
    wait_quiet();
    flush_lines();
    check_events(3);
    finish_run();
  endtask

  // slice clocks stop with no quads in flight, and wake for a flush and for a reset

  task automatic test_idle();
    real idle_start;
    power_up();
    set_surface(32'h0900_0000, 16'h0400);
    random_traffic(4);
    wait_cycles(600);
    stop_traffic();
    wait_quiet();
    wait_status(32'hff00, 32'h0, 100, "slice clocks stop when idle");
    idle_start = $realtime;
    wait_cycles(1500);
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    reg_expect(REG_STATUS, 32'h4, 32'hff07);

    step("a flush wakes the gated slices");
    flush_lines();
    wait_status(32'hff00, 32'h0, 100, "slice clocks stop after the flush");

    step("a flush while quads and readbacks are in flight: it waits for the pipes to drain");
    quad_style = STYLE_WRITE;
    random_traffic(4);
    wait_cycles(100);
    reg_write(REG_CONTROL, CONTROL_FLUSH);
    wait_fab(8);
    stop_traffic();
    quad_style = STYLE_ANY;
    wait_quiet();
    wait_status(32'h2, 32'h0, 400, "flush in mid-traffic");
    flush_lines();

    step("dirty lines in gated slices, then rst_rb_n");
    quad_style = STYLE_WRITE;
    random_traffic(2);
    wait_cycles(150);
    stop_traffic();
    quad_style = STYLE_ANY;
    wait_quiet();
    wait_status(32'hff00, 32'h0, 100, "slice clocks stop before rst_rb_n");
    #(0.5ns);
    rb_reset();
    wait_ready();
    for (int s = 0; s < SLICES; s++) push_readback(s % 2, tile_qx(tile_set[s][0], 6), tile_qy(tile_set[s][0], 6));
    wait_quiet();
    finish_run();
  endtask

  // fill writes behind a stream of writing quads in one bank

  // Writing quads in one bank keep it busy in every cycle (three reads, then their three writes),
  // and a fill write ranks below both, so it gets the bank only through the 16-cycle rule. Six
  // beats of a line write any one bank: the four depth beats of its pair and both stencil beats.
  localparam int STREAM_QUADS = 1000;
  localparam int FILL_BEAT_CYCLES = 32;
  localparam int BANK_BEATS = 6;

  bit beat_log_on = 1'b0;
  longint beat_log_cycle[$];

  always @(posedge clk_rb) begin
    logic taken;
    taken = beat_log_on && rst_rb_n && mem_fill_valid && mem_fill_ready;
    #(0.05ns);
    if (taken) beat_log_cycle.push_back(cycle);
  end

  function automatic void stream_into_bank(int slice, int key, int bank, int quads);
    for (int n = 0; n < quads; n++)
      void'(push_quad(slice, make_quad(tile_qx(key, bank_quad(bank, n)), tile_qy(key, bank_quad(bank, n)), STYLE_WRITE), cycle + 2));
  endfunction

  // the rest of a stream is dropped, all but the quad on the port
  function automatic void end_stream(int slice);
    while (rz_queue[slice].size() > 1) void'(rz_queue[slice].pop_back());
  endfunction

  // A readback misses on a fresh tile in another bank than the stream's, so that only the fill's
  // writes wait for the stream's bank. Returns the cycles from the fill's first beat to the response,
  // which may exceed the same time with no stream by one beat's bound for each beat in that bank.
  task automatic fill_behind_stream(int slice, int bank, int fresh, bit streamed, int unloaded, output int span);
    int read_quad;
    int waited;
    int held;
    int widest;
    longint responses_before;
    if (streamed) begin
      stream_into_bank(slice, tile_set[slice][0], bank, STREAM_QUADS);
      wait_cycles(40);
    end
    read_quad = bank_quad((bank + 1) % 4, 1);
    beat_log_cycle.delete();
    beat_log_on = 1'b1;
    responses_before = sb.responses_total;
    push_readback(slice % 2, tile_qx(fresh, read_quad), tile_qy(fresh, read_quad));
    waited = 0;
    held = 0;
    while (sb.responses_total == responses_before && waited < 3 * STREAM_QUADS) begin
      @(posedge clk_rb);
      waited++;
      if (rz_quad_valid[slice] && !rz_quad_ready[slice]) held++;
    end
    beat_log_on = 1'b0;
    span = 0;
    widest = 0;
    if (beat_log_cycle.size() != BEATS_PER_LINE) begin
      bench_error($sformatf("slice %0d: %0d fill beats taken for one miss", slice, beat_log_cycle.size()));
    end else begin
      span = int'(cycle - beat_log_cycle[0]);
      for (int k = 1; k < BEATS_PER_LINE; k++)
        if (beat_log_cycle[k] - beat_log_cycle[k - 1] > widest) widest = int'(beat_log_cycle[k] - beat_log_cycle[k - 1]);
    end
    if (streamed) begin
      $display("slice %0d bank %0d: readback answered %0d cycles after the first fill beat, widest gap between beats %0d, rz%0d_quad_ready low in %0d cycles, %0d quads of the stream left",
               slice, bank, span, widest, slice, held, rz_queue[slice].size());
      if (rz_queue[slice].size() < 2) bench_error($sformatf("testbench: the stream into bank %0d of slice %0d ended before the fill", bank, slice));
      if (span > unloaded + BANK_BEATS * FILL_BEAT_CYCLES)
        bench_error($sformatf("slice %0d: a fill behind a stream in bank %0d took %0d cycles from its first beat to the readback's response, more than %0d", slice,
                              bank, span, unloaded + BANK_BEATS * FILL_BEAT_CYCLES));
      if (widest > FILL_BEAT_CYCLES)
        bench_error($sformatf("slice %0d: %0d cycles between two beats of a fill behind a stream in bank %0d, more than %0d", slice, widest, bank,
                              FILL_BEAT_CYCLES));
      end_stream(slice);
    end else begin
      $display("slice %0d: readback answered %0d cycles after the first fill beat with no stream, widest gap between beats %0d", slice, span, widest);
    end
    wait_quiet(4000);
  endtask

  task automatic test_starvation();
    int unloaded;
    int span;
    int waited;
    power_up();
    set_surface(32'h0b00_0000, 16'h0400);
    use_tiles(2);
    warm_tiles();
    mem.latency_min = 4;
    mem.latency_max = 8;
    mem.fill_gap_pct = 0;

    step("a fill into an idle slice, for reference");
    fill_behind_stream(0, 0, slice_tile(0, 12, 9), 1'b0, 0, unloaded);

    step("a fill behind a stream of writing quads in one bank, each slice in turn");
    for (int s = 0; s < SLICES; s++) fill_behind_stream(s, s % 4, slice_tile(s, 8 + s % 4, 10), 1'b1, unloaded, span);

    // Beats of all eight fills share the skid at the memory side, so a slice that never wrote its
    // head beat would stop the others' fills.
    step("fills behind streams in every slice at once");
    for (int s = 0; s < SLICES; s++) stream_into_bank(s, tile_set[s][1], (s + 2) % 4, STREAM_QUADS);
    wait_cycles(40);
    for (int s = 0; s < SLICES; s++) begin
      int fresh;
      int read_quad;
      fresh = slice_tile(s, 4 + s % 4, 12);
      read_quad = bank_quad((s + 3) % 4, 2);
      push_readback(s % 2, tile_qx(fresh, read_quad), tile_qy(fresh, read_quad));
    end
    waited = 0;
    while (sb.pending_readbacks() != 0 || sh_queue[0].size() != 0 || sh_queue[1].size() != 0) begin
      @(posedge clk_rb);
      waited++;
      if (waited > 3 * STREAM_QUADS) break;
    end
    $display("eight fills behind eight streams answered in %0d cycles, stream quads left %0d %0d %0d %0d %0d %0d %0d %0d", waited, rz_queue[0].size(),
             rz_queue[1].size(), rz_queue[2].size(), rz_queue[3].size(), rz_queue[4].size(), rz_queue[5].size(), rz_queue[6].size(), rz_queue[7].size());
    for (int s = 0; s < SLICES; s++) begin
      if (rz_queue[s].size() < 2) bench_error($sformatf("slice %0d: the fills behind eight streams were answered only after its stream ended", s));
      end_stream(s);
    end
    wait_quiet(4000);
    check_events(0);
    flush_lines();
    finish_run();
  endtask

  // both shader ports reading one bank of a slice

  // Under a lasting conflict a readback is refused its bank read at most once and wins its retry four
  // cycles later. Before its first pass, its lane's cycle 2 serves at most 13 passes of readbacks
  // accepted before it on its port: both passes of the one in the ingress FIFO and of the four holding
  // lane credits, and the retries of three past cycle 2.
  localparam int LANE_STREAM_CYCLES = 600;
  localparam int LANE_WAIT_BOUND = HIT_EDGES_RUNNING + 13 + 4;

  task automatic lane_stream(int choice, int pct);
    longint accepted_before;
    longint responses_before;
    longint waits_before;
    longint fills_before;
    string what;
    what = choice == CHOICE_PORT ? "one quad a port" : (choice == CHOICE_SHARED ? "one quad for both ports" : "random quads");
    step($sformatf("both ports into bank %0d of slice 3, %s, offered in %0d%% of the cycles", bank_number, what, pct));
    bank_choice = choice;
    offer_pct[0] = pct;
    offer_pct[1] = pct;
    sb.latency_max = 0;
    accepted_before = sb.readbacks_total;
    responses_before = sb.responses_total;
    waits_before = sb.latency_total;
    fills_before = mem.fills_total;
    sh_mode[0] = MODE_BANK;
    sh_mode[1] = MODE_BANK;
    wait_cycles(LANE_STREAM_CYCLES);
    stop_traffic();
    $display("%0d readbacks accepted in %0d cycles", sb.readbacks_total - accepted_before, LANE_STREAM_CYCLES);
    wait_quiet();
    $display("mean wait %0.1f cycles, longest %0d, bound %0d", real'(sb.latency_total - waits_before) / real'(sb.responses_total - responses_before),
             sb.latency_max, LANE_WAIT_BOUND);
    if (sb.latency_max > LANE_WAIT_BOUND)
      bench_error($sformatf("a readback in bank %0d of slice 3 (%s, %0d%%) waited %0d cycles, more than %0d", bank_number, what, pct, sb.latency_max,
                            LANE_WAIT_BOUND));
    if (mem.fills_total != fills_before) bench_error($sformatf("readbacks of a cached line caused %0d fills", mem.fills_total - fills_before));
  endtask

  task automatic test_lane_conflicts();
    power_up();
    set_surface(32'h0c00_0000, 16'h0400);
    use_tiles(1);
    warm_tiles();
    bank_key = tile_set[3][0];
    bank_number = 3;
    lane_stream(CHOICE_ANY, 100);
    lane_stream(CHOICE_PORT, 100);
    lane_stream(CHOICE_SHARED, 100);
    lane_stream(CHOICE_ANY, 60);
    lane_stream(CHOICE_PORT, 60);
    check_events(3);
    finish_run();
  endtask

  // random mixture, including commands and resets at quiet points

  task automatic test_random();
    int action;
    power_up();
    set_surface(programmed_base, programmed_pitch);
    mem.latency_min = 2;
    mem.latency_max = 50;
    for (int round = 0; round < 12; round++) begin
      action = int'(mix(seed * 32'd31 + 32'(round)) % 32'd6);
      hot_pct = action == 1 ? 50 : 0;
      mem.evict_ready_pct = 40 + 10 * (round % 6);
      mem.fill_gap_pct = 5 * (round % 5);
      for (int s = 0; s < SLICES; s++) pass_ready_pct[s] = 50 + $urandom_range(50);
      rsp_ready_pct[0] = 50 + $urandom_range(50);
      rsp_ready_pct[1] = 50 + $urandom_range(50);
      random_traffic(action == 2 ? 70 : 6);
      wait_cycles(300);
      case (action)
        3: begin
          stop_traffic();
          wait_quiet(8000);
          flush_lines();
        end
        4: begin
          stop_traffic();
          wait_quiet(8000);
          invalidate_lines();
        end
        5: begin
          #(0.3ns);
          rb_reset();
          after_rb_reset();
        end
        default: ;
      endcase
    end
    stop_traffic();
    wait_quiet(8000);
    check_events(0);
    finish_run();
  endtask

  // run selection and watchdog

  initial begin
    void'($value$plusargs("test=%s", test));
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "hazards": test_hazards();
      "misses": test_misses();
      "resets": begin
        phases_left = 2;
        test_resets();
        test_drain();
        test_reset_writes();
      end
      "drain": test_drain();
      "crossings": test_crossings();
      "reset_writes": test_reset_writes();
      "registers": test_registers();
      "idle": test_idle();
      "parks": test_parks();
      "random": test_random();
      "starvation": begin
        phases_left = 1;
        test_starvation();
        test_lane_conflicts();
      end
      "lane_conflicts": test_lane_conflicts();
      default: begin
        bench_error($sformatf("unknown test %s", test));
        $finish;
      end
    endcase
  end

  initial begin
    #(200us);
    bench_error($sformatf("watchdog: test %s still running at cycle %0d", test, cycle));
    $finish;
  end

endmodule
