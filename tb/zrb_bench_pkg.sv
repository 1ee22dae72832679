package zrb_bench_pkg;
  import zrb_pkg::*;

  typedef logic [BEATS_PER_LINE-1:0][BEAT_W-1:0] line_data_t;

  // value of one pixel after the quad with number seq on its slice's port
  typedef struct packed {
    longint seq;
    logic [31:0] depth;
    logic [7:0] stencil;
  } pixel_state_t;

  typedef struct {
    logic [12:0] qx;
    logic [12:0] qy;
    logic [3:0][31:0] depth;
    logic [3:0] coverage;
    logic [7:0] stencil_ref;
    logic [2:0] depth_func;
    logic depth_write;
    logic depth_test;
    logic stencil_enable;
    logic [2:0] stencil_func;
    logic [2:0] fail_op;
    logic [2:0] depth_fail_op;
    logic [2:0] pass_op;
    logic [7:0] read_mask;
    logic [7:0] write_mask;
  } quad_t;

  // a readback waiting for its response
  typedef struct {
    logic [63:0] request;
    int tile;
    int slice;
    longint min_prefix;
    longint accept_edge;
  } readback_t;

  int errors = 0;
  int error_limit = 10;

  function automatic void bench_error(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: stopping after %0d errors", errors);
      $finish;
    end
  endfunction

  // field access

  function automatic quad_t quad_unpack(logic [QUAD_W-1:0] data);
    quad_t q;
    q.qx = data[QD_QX +: 13];
    q.qy = data[QD_QY +: 13];
    for (int i = 0; i < 4; i++) q.depth[i] = data[QD_DEPTH + 32 * i +: 32];
    q.coverage = data[QD_COVER +: 4];
    q.stencil_ref = data[QD_SREF +: 8];
    q.depth_func = data[QD_DFUNC +: 3];
    q.depth_write = data[QD_DWRITE];
    q.depth_test = data[QD_DTEST];
    q.stencil_enable = data[QD_SENABLE];
    q.stencil_func = data[QD_SFUNC +: 3];
    q.fail_op = data[QD_SFAIL +: 3];
    q.depth_fail_op = data[QD_ZFAIL +: 3];
    q.pass_op = data[QD_ZPASS +: 3];
    q.read_mask = data[QD_SRMASK +: 8];
    q.write_mask = data[QD_SWMASK +: 8];
    return q;
  endfunction

  function automatic logic [QUAD_W-1:0] quad_pack(quad_t q);
    logic [QUAD_W-1:0] data;
    data = '0;
    data[QD_QX +: 13] = q.qx;
    data[QD_QY +: 13] = q.qy;
    for (int i = 0; i < 4; i++) data[QD_DEPTH + 32 * i +: 32] = q.depth[i];
    data[QD_COVER +: 4] = q.coverage;
    data[QD_SREF +: 8] = q.stencil_ref;
    data[QD_DFUNC +: 3] = q.depth_func;
    data[QD_DWRITE] = q.depth_write;
    data[QD_DTEST] = q.depth_test;
    data[QD_SENABLE] = q.stencil_enable;
    data[QD_SFUNC +: 3] = q.stencil_func;
    data[QD_SFAIL +: 3] = q.fail_op;
    data[QD_ZFAIL +: 3] = q.depth_fail_op;
    data[QD_ZPASS +: 3] = q.pass_op;
    data[QD_SRMASK +: 8] = q.read_mask;
    data[QD_SWMASK +: 8] = q.write_mask;
    return data;
  endfunction

  function automatic logic [RB_REQ_W-1:0] readback_pack(logic [12:0] qx, logic [12:0] qy, logic [15:0] tag, logic [3:0] mask);
    logic [RB_REQ_W-1:0] data;
    data = '0;
    data[RQ_QX +: 13] = qx;
    data[RQ_QY +: 13] = qy;
    data[RQ_TAG +: 16] = tag;
    data[RQ_MASK +: 4] = mask;
    return data;
  endfunction

  // tiles, slices and pixels

  function automatic int tile_key(logic [12:0] qx, logic [12:0] qy);
    return int'(qy[12:2]) * 2048 + int'(qx[12:2]);
  endfunction

  function automatic int tile_slice(int key);
    logic [10:0] tx;
    logic [10:0] ty;
    tx = 11'(key % 2048);
    ty = 11'(key / 2048);
    return int'({ty[0], tx[1:0]});
  endfunction

  function automatic int quad_slice(logic [12:0] qx, logic [12:0] qy);
    return int'({qy[2], qx[3:2]});
  endfunction

  function automatic int quad_index(logic [12:0] qx, logic [12:0] qy);
    return int'({qy[1:0], qx[1:0]});
  endfunction

  function automatic logic [31:0] line_depth(line_data_t data, int pixel);
    return data[pixel / 8][32 * (pixel % 8) +: 32];
  endfunction

  function automatic logic [7:0] line_stencil(line_data_t data, int pixel);
    return data[DEPTH_BEATS + pixel / 32][8 * (pixel % 32) +: 8];
  endfunction

  // depth and stencil test

  function automatic bit is_nan(logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != 23'd0;
  endfunction

  // monotonic key of a non-NaN binary32 value, with both zeros equal
  function automatic logic [31:0] order_key(logic [31:0] value);
    if (value[30:0] == 31'd0) return 32'h8000_0000;
    if (value[31]) return ~value;
    return {1'b1, value[30:0]};
  endfunction

  function automatic bit depth_compare(logic [2:0] func, logic [31:0] incoming, logic [31:0] stored);
    logic [31:0] left;
    logic [31:0] right;
    if (func == CMP_NEVER) return 1'b0;
    if (func == CMP_ALWAYS) return 1'b1;
    if (is_nan(incoming) || is_nan(stored)) return func == CMP_NOTEQUAL;
    left = order_key(incoming);
    right = order_key(stored);
    case (func)
      CMP_LESS: return left < right;
      CMP_EQUAL: return left == right;
      CMP_LEQUAL: return left <= right;
      CMP_GREATER: return left > right;
      CMP_NOTEQUAL: return left != right;
      default: return left >= right;
    endcase
  endfunction

  function automatic bit stencil_compare(logic [2:0] func, logic [7:0] left, logic [7:0] right);
    case (func)
      CMP_NEVER: return 1'b0;
      CMP_LESS: return left < right;
      CMP_EQUAL: return left == right;
      CMP_LEQUAL: return left <= right;
      CMP_GREATER: return left > right;
      CMP_NOTEQUAL: return left != right;
      CMP_GEQUAL: return left >= right;
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [7:0] stencil_operation(logic [2:0] op, logic [7:0] stored, logic [7:0] reference);
    case (op)
      SOP_KEEP: return stored;
      SOP_ZERO: return 8'd0;
      SOP_REPLACE: return reference;
      SOP_INCR_SAT: return stored == 8'hff ? stored : stored + 8'd1;
      SOP_DECR_SAT: return stored == 8'h00 ? stored : stored - 8'd1;
      SOP_INVERT: return ~stored;
      SOP_INCR_WRAP: return stored + 8'd1;
      default: return stored - 8'd1;
    endcase
  endfunction

  // new depth and stencil of one pixel, and its pass mask bits {written, stencil, depth, pass}
  function automatic logic [3:0] test_pixel(quad_t q, int i, inout logic [31:0] depth, inout logic [7:0] stencil);
    bit depth_ok;
    bit stencil_ok;
    bit pass;
    bit depth_written;
    bit written;
    logic [2:0] op;
    if (!q.coverage[i]) return 4'b0000;
    depth_ok = q.depth_test ? depth_compare(q.depth_func, q.depth[i], depth) : 1'b1;
    stencil_ok = q.stencil_enable ? stencil_compare(q.stencil_func, q.stencil_ref & q.read_mask, stencil & q.read_mask) : 1'b1;
    pass = depth_ok && stencil_ok;
    depth_written = q.depth_test && q.depth_write && pass;
    op = !stencil_ok ? q.fail_op : (!depth_ok ? q.depth_fail_op : q.pass_op);
    written = depth_written || (q.stencil_enable && q.write_mask != 8'd0 && op != SOP_KEEP);
    if (depth_written) depth = q.depth[i];
    if (q.stencil_enable) stencil = (stencil & ~q.write_mask) | (stencil_operation(op, stencil, q.stencil_ref) & q.write_mask);
    return {written, stencil_ok, depth_ok, pass};
  endfunction

  // memory contents of a line never written back, a fixed function of its number

  function automatic logic [31:0] mix(logic [31:0] x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // a depth value with the special cases of binary32 among ordinary ones
  function automatic logic [31:0] depth_value(logic [31:0] hash);
    case (hash[3:0])
      4'd0: return 32'h0000_0000;
      4'd1: return 32'h8000_0000;
      4'd2: return {1'b0, 8'hff, 1'b1, hash[26:5]};
      4'd3: return {hash[4], 8'hff, 23'd0};
      4'd4: return {1'b0, 8'h00, hash[26:4]};
      4'd5: return {1'b1, 8'h7d, hash[26:4]};
      4'd6: return 32'h3f80_0000;
      default: return {1'b0, 5'b01111, hash[6:4], hash[27:5]};
    endcase
  endfunction

  function automatic line_data_t first_contents(logic [31:0] line, int unsigned seed);
    line_data_t data;
    logic [31:0] hash;
    data = '0;
    for (int pixel = 0; pixel < 64; pixel++) begin
      hash = mix(line * 32'd193 + 32'(pixel) + seed * 32'h9e37_79b9);
      data[pixel / 8][32 * (pixel % 8) +: 32] = depth_value(hash);
      hash = mix(hash ^ 32'h5bd1_e995);
      data[DEPTH_BEATS + pixel / 32][8 * (pixel % 32) +: 8] = hash[7:0];
    end
    return data;
  endfunction

  class zrb_tile;
    int key;
    int slice;
    logic [31:0] line;
    pixel_state_t history[64][$];

    function pixel_state_t now(int pixel);
      return history[pixel][history[pixel].size() - 1];
    endfunction

    function string recent(int pixel);
      string text;
      int first;
      text = "";
      first = history[pixel].size() > 4 ? history[pixel].size() - 4 : 0;
      for (int n = first; n < history[pixel].size(); n++)
        text = {text, $sformatf(" [after quad %0d: d=0x%08x s=0x%02x]", history[pixel][n].seq, history[pixel][n].depth, history[pixel][n].stencil)};
      return text;
    endfunction

    // the pixel holds value after some prefix of at least min_prefix quads
    function bit allows(int pixel, longint min_prefix, logic [31:0] depth, logic [7:0] stencil);
      for (int n = history[pixel].size() - 1; n >= 0; n--) begin
        if (history[pixel][n].depth == depth && history[pixel][n].stencil == stencil) return 1'b1;
        if (history[pixel][n].seq <= min_prefix) return 1'b0;
      end
      return 1'b0;
    endfunction
  endclass

  class zrb_ref_model;
    logic [31:0] surface_base;
    logic [15:0] surface_pitch;
    int unsigned seed;

    // quads accepted and pass masks returned on each rasterizer port
    longint accepted[SLICES];
    longint returned[SLICES];
    realtime return_time[SLICES];
    logic [SLICES-1:0] misroute_seen;

    zrb_tile tiles[int];
    int line_tile[logic [31:0]];
    line_data_t store[logic [31:0]];

    function new();
      surface_base = 32'd0;
      surface_pitch = 16'h0400;
      seed = 1;
      misroute_seen = '0;
      for (int s = 0; s < SLICES; s++) begin
        accepted[s] = 0;
        returned[s] = 0;
        return_time[s] = -1.0;
      end
    endfunction

    function logic [31:0] line_of(int key);
      logic [31:0] tx;
      logic [31:0] ty;
      tx = 32'(key % 2048);
      ty = 32'(key / 2048);
      return surface_base + ty * 32'(surface_pitch) + tx;
    endfunction

    function line_data_t memory(logic [31:0] line);
      if (!store.exists(line)) store[line] = first_contents(line, seed);
      return store[line];
    endfunction

    // a tile enters the model with the memory contents of its line under the current surface
    function zrb_tile tile(int key);
      zrb_tile t;
      line_data_t data;
      pixel_state_t state;
      if (tiles.exists(key)) return tiles[key];
      t = new();
      t.key = key;
      t.slice = tile_slice(key);
      t.line = line_of(key);
      if (line_tile.exists(t.line)) bench_error($sformatf("testbench: tiles %0d and %0d share line 0x%08x", key, line_tile[t.line], t.line));
      data = memory(t.line);
      for (int pixel = 0; pixel < 64; pixel++) begin
        state.seq = accepted[t.slice];
        state.depth = line_depth(data, pixel);
        state.stencil = line_stencil(data, pixel);
        t.history[pixel].push_back(state);
      end
      tiles[key] = t;
      line_tile[t.line] = key;
      return t;
    endfunction

    // a quad accepted on rasterizer port j; returns its pass mask
    function logic [15:0] accept_quad(int port, logic [QUAD_W-1:0] data);
      quad_t q;
      zrb_tile t;
      pixel_state_t state;
      logic [15:0] mask;
      logic [3:0] bits;
      logic [31:0] depth;
      logic [7:0] stencil;
      int pixel;
      accepted[port]++;
      q = quad_unpack(data);
      if (quad_slice(q.qx, q.qy) != port) begin
        misroute_seen[port] = 1'b1;
        return 16'd0;
      end
      t = tile(tile_key(q.qx, q.qy));
      mask = '0;
      for (int i = 0; i < 4; i++) begin
        pixel = quad_index(q.qx, q.qy) * 4 + i;
        state = t.now(pixel);
        depth = state.depth;
        stencil = state.stencil;
        bits = test_pixel(q, i, depth, stencil);
        mask[i] = bits[0];
        mask[4 + i] = bits[1];
        mask[8 + i] = bits[2];
        mask[12 + i] = bits[3];
        if (depth != state.depth || stencil != state.stencil) begin
          state.seq = accepted[port];
          state.depth = depth;
          state.stencil = stencil;
          t.history[pixel].push_back(state);
        end
      end
      return mask;
    endfunction

    function logic [31:0] current_depth(logic [12:0] qx, logic [12:0] qy, int i);
      zrb_tile t;
      pixel_state_t state;
      t = tile(tile_key(qx, qy));
      state = t.now(quad_index(qx, qy) * 4 + i);
      return state.depth;
    endfunction

    // pass masks returned on port s before the edge at time now
    function longint returned_before(int port, realtime now);
      return return_time[port] == now ? returned[port] - 1 : returned[port];
    endfunction

    function void pass_returned(int port, realtime now);
      returned[port]++;
      return_time[port] = now;
    endfunction

    // a readback accepted now: its record, with the prefix it must at least see
    function readback_t accept_readback(logic [RB_REQ_W-1:0] request, longint edge_number);
      readback_t r;
      zrb_tile t;
      r.request = request;
      r.tile = tile_key(request[RQ_QX +: 13], request[RQ_QY +: 13]);
      t = tile(r.tile);
      r.slice = t.slice;
      r.min_prefix = accepted[t.slice];
      r.accept_edge = edge_number;
      return r;
    endfunction

    function void check_response(int port, readback_t r, logic [RB_RSP_W-1:0] response);
      zrb_tile t;
      logic [12:0] qx;
      logic [12:0] qy;
      logic [3:0] mask;
      logic [39:0] sample;
      int pixel;
      qx = r.request[RQ_QX +: 13];
      qy = r.request[RQ_QY +: 13];
      mask = r.request[RQ_MASK +: 4];
      t = tiles[r.tile];
      for (int i = 0; i < 4; i++) begin
        sample = response[40 * i +: 40];
        pixel = quad_index(qx, qy) * 4 + i;
        if (!mask[i]) begin
          if (sample != 40'd0) bench_error($sformatf("readback port %0d tag 0x%04x quad (%0d,%0d) pixel %0d: masked sample 0x%010x, expected zero",
                                                      port, r.request[RQ_TAG +: 16], qx, qy, i, sample));
        end else if (!t.allows(pixel, r.min_prefix, sample[31:0], sample[39:32])) begin
          bench_error($sformatf("readback port %0d tag 0x%04x quad (%0d,%0d) pixel %0d accepted at cycle %0d: got d=0x%08x s=0x%02x, needs quad %0d of slice %0d or later; history%s",
                                port, r.request[RQ_TAG +: 16], qx, qy, i, r.accept_edge, sample[31:0], sample[39:32], r.min_prefix, r.slice, t.recent(pixel)));
        end
      end
    endfunction

    // a line on the memory side must hold every quad whose pass mask had returned
    function void check_line(string what, logic [31:0] line, line_data_t data, longint min_prefix);
      zrb_tile t;
      int bad;
      if (!line_tile.exists(line)) begin
        bench_error($sformatf("%s of line 0x%08x, which belongs to no tile in use", what, line));
        return;
      end
      t = tiles[line_tile[line]];
      bad = 0;
      for (int pixel = 0; pixel < 64; pixel++) begin
        if (!t.allows(pixel, min_prefix, line_depth(data, pixel), line_stencil(data, pixel))) begin
          if (bad < 2) bench_error($sformatf("%s of line 0x%08x (tile %0d,%0d) pixel %0d: d=0x%08x s=0x%02x, latest d=0x%08x s=0x%02x, after quad %0d of slice %0d",
                                             what, line, t.key % 2048, t.key / 2048, pixel, line_depth(data, pixel), line_stencil(data, pixel),
                                             t.now(pixel).depth, t.now(pixel).stencil, min_prefix, t.slice));
          bad++;
        end
      end
    endfunction

    function int line_slice(logic [31:0] line);
      if (!line_tile.exists(line)) return -1;
      return tiles[line_tile[line]].slice;
    endfunction

    // after a flush memory holds the latest value of every pixel
    function void check_flushed();
      line_data_t data;
      pixel_state_t state;
      int bad;
      bad = 0;
      foreach (tiles[key]) begin
        data = memory(tiles[key].line);
        for (int pixel = 0; pixel < 64; pixel++) begin
          state = tiles[key].now(pixel);
          if (line_depth(data, pixel) != state.depth || line_stencil(data, pixel) != state.stencil) begin
            if (bad < 2) bench_error($sformatf("after flush, line 0x%08x (tile %0d,%0d) pixel %0d holds d=0x%08x s=0x%02x, expected d=0x%08x s=0x%02x",
                                               tiles[key].line, key % 2048, key / 2048, pixel, line_depth(data, pixel), line_stencil(data, pixel),
                                               state.depth, state.stencil));
            bad++;
          end
        end
      end
    endfunction

    function void forget_tile(int key);
      if (!tiles.exists(key)) return;
      line_tile.delete(tiles[key].line);
      tiles.delete(key);
    endfunction

    // cached data is gone (reset, invalidate or surface change): tiles reload from memory
    function void forget_tiles();
      tiles.delete();
      line_tile.delete();
    endfunction
  endclass

  zrb_ref_model model;

  // directed cases of the compare and stencil functions
  function automatic void self_test();
    quad_t q;
    logic [31:0] depth;
    logic [7:0] stencil;
    logic [3:0] bits;
    if (!depth_compare(CMP_EQUAL, 32'h8000_0000, 32'h0000_0000)) bench_error("self test: -0 == +0");
    if (depth_compare(CMP_LESS, 32'h8000_0000, 32'h0000_0000)) bench_error("self test: -0 < +0");
    if (!depth_compare(CMP_LESS, 32'hbf80_0000, 32'h0000_0001)) bench_error("self test: -1 < denormal");
    if (!depth_compare(CMP_GREATER, 32'h0000_0002, 32'h0000_0001)) bench_error("self test: denormal order");
    if (!depth_compare(CMP_LESS, 32'hc000_0000, 32'hbf80_0000)) bench_error("self test: -2 < -1");
    if (!depth_compare(CMP_GREATER, 32'h7f80_0000, 32'h7f7f_ffff)) bench_error("self test: inf > max");
    if (depth_compare(CMP_LEQUAL, 32'h7fc0_0000, 32'h7fc0_0000)) bench_error("self test: NaN <= NaN");
    if (depth_compare(CMP_EQUAL, 32'h7fc0_0000, 32'h7fc0_0000)) bench_error("self test: NaN == NaN");
    if (!depth_compare(CMP_NOTEQUAL, 32'h7fc0_0000, 32'h7fc0_0000)) bench_error("self test: NaN != NaN");
    if (depth_compare(CMP_GEQUAL, 32'h3f80_0000, 32'hff80_0001)) bench_error("self test: 1 >= -NaN");
    if (!depth_compare(CMP_ALWAYS, 32'h7fc0_0000, 32'h0)) bench_error("self test: always with NaN");
    if (!stencil_compare(CMP_GREATER, 8'h80, 8'h7f)) bench_error("self test: stencil unsigned");
    if (stencil_operation(SOP_INCR_SAT, 8'hff, 8'h00) != 8'hff) bench_error("self test: incr sat");
    if (stencil_operation(SOP_DECR_WRAP, 8'h00, 8'h00) != 8'hff) bench_error("self test: decr wrap");
    if (stencil_operation(SOP_INVERT, 8'h5a, 8'h00) != 8'ha5) bench_error("self test: invert");

    // stencil test fails, so the fail operation applies under the write mask and depth stays
    q = quad_unpack('0);
    q.coverage = 4'b0001;
    q.depth[0] = 32'h3f00_0000;
    q.depth_test = 1'b1;
    q.depth_write = 1'b1;
    q.depth_func = CMP_ALWAYS;
    q.stencil_enable = 1'b1;
    q.stencil_func = CMP_EQUAL;
    q.stencil_ref = 8'h0f;
    q.read_mask = 8'h0f;
    q.write_mask = 8'hf0;
    q.fail_op = SOP_INVERT;
    depth = 32'h3f80_0000;
    stencil = 8'h3e;
    bits = test_pixel(q, 0, depth, stencil);
    if (bits != 4'b1010 || depth != 32'h3f80_0000 || stencil != 8'hce) bench_error($sformatf("self test: stencil fail case %b %h %h", bits, depth, stencil));

    // depth test fails with a zero write mask, so nothing is written
    q.stencil_func = CMP_ALWAYS;
    q.depth_func = CMP_GREATER;
    q.write_mask = 8'h00;
    q.depth_fail_op = SOP_ZERO;
    stencil = 8'h3e;
    bits = test_pixel(q, 0, depth, stencil);
    if (bits != 4'b0100 || depth != 32'h3f80_0000 || stencil != 8'h3e) bench_error($sformatf("self test: depth fail case %b %h %h", bits, depth, stencil));

    // both tests pass with depth write off and keep, so nothing is written
    q.depth_func = CMP_LESS;
    q.depth_write = 1'b0;
    q.write_mask = 8'hff;
    q.pass_op = SOP_KEEP;
    bits = test_pixel(q, 0, depth, stencil);
    if (bits != 4'b0111 || depth != 32'h3f80_0000) bench_error($sformatf("self test: keep case %b %h", bits, depth));

    // uncovered pixel
    bits = test_pixel(q, 1, depth, stencil);
    if (bits != 4'b0000) bench_error("self test: uncovered pixel");
  endfunction

endpackage
