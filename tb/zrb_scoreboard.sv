module zrb_scoreboard
  import zrb_pkg::*;
  import zrb_bench_pkg::*;
(
  input logic                   clk_rb,
  input logic                   rst_rb_n,
  input logic                   armed,

  input logic [1:0]             sh_req_valid,
  input logic [1:0]             sh_req_ready,
  input logic [1:0][63:0]       sh_req_data,
  input logic [1:0]             sh_rsp_valid,
  input logic [1:0]             sh_rsp_ready,
  input logic [1:0][175:0]      sh_rsp_data,

  input logic [7:0]             rz_quad_valid,
  input logic [7:0]             rz_quad_ready,
  input logic [7:0][199:0]      rz_quad_data,
  input logic [7:0]             rz_pass_valid,
  input logic [7:0]             rz_pass_ready,
  input logic [7:0][15:0]       rz_pass_mask,

  input logic                   mem_fill_req_valid,
  input logic                   mem_fill_ready,
  input logic                   mem_evict_valid
);

  longint edge_count = 0;
  longint quads_total = 0;
  longint readbacks_total = 0;
  longint responses_total = 0;
  longint quads_since_reset[SLICES];
  longint readbacks_since_reset[SLICES];
  int latency_last = 0;
  int latency_max = 0;
  longint latency_total = 0;
  int resets_seen = 0;

  logic [15:0] expected_pass[SLICES][$];
  readback_t outstanding[2][int];

  // outputs seen waiting for ready on the previous edge
  logic [7:0] pass_waiting = '0;
  logic [7:0][15:0] pass_waiting_mask = '0;
  logic [1:0] rsp_waiting = '0;
  logic [1:0][175:0] rsp_waiting_data = '0;

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      quads_since_reset[s] = 0;
      readbacks_since_reset[s] = 0;
    end
  end

  function automatic int pending_pass();
    int total;
    total = 0;
    for (int s = 0; s < SLICES; s++) total += expected_pass[s].size();
    return total;
  endfunction

  function automatic int pending_readbacks();
    return outstanding[0].num() + outstanding[1].num();
  endfunction

  function automatic string pending_text();
    string text;
    int count[SLICES];
    text = "pass masks by port:";
    for (int s = 0; s < SLICES; s++) text = {text, $sformatf(" %0d", expected_pass[s].size())};
    for (int s = 0; s < SLICES; s++) count[s] = 0;
    foreach (outstanding[0][t]) count[outstanding[0][t].slice]++;
    foreach (outstanding[1][t]) count[outstanding[1][t].slice]++;
    text = {text, "; readbacks by slice:"};
    for (int s = 0; s < SLICES; s++) text = {text, $sformatf(" %0d", count[s])};
    return text;
  endfunction

  // reset drops everything in flight, and cached data with it
  always @(negedge rst_rb_n) begin
    for (int s = 0; s < SLICES; s++) begin
      expected_pass[s].delete();
      quads_since_reset[s] = 0;
      readbacks_since_reset[s] = 0;
    end
    outstanding[0].delete();
    outstanding[1].delete();
    pass_waiting = '0;
    rsp_waiting = '0;
    if (model != null) model.forget_tiles();
    resets_seen++;
  end

  always @(posedge clk_rb) begin
    edge_count++;
    if (armed && !rst_rb_n) begin
      if (sh_req_ready != 2'b00 || rz_quad_ready != 8'h00 || mem_fill_ready)
        bench_error($sformatf("a ready is high during rst_rb_n: sh %b rz %b fill %b", sh_req_ready, rz_quad_ready, mem_fill_ready));
      if (sh_rsp_valid != 2'b00 || rz_pass_valid != 8'h00 || mem_fill_req_valid || mem_evict_valid)
        bench_error($sformatf("a valid is high during rst_rb_n: rsp %b pass %b fill_req %b evict %b", sh_rsp_valid, rz_pass_valid, mem_fill_req_valid, mem_evict_valid));
    end
    if (armed && rst_rb_n) begin
      observe();
    end
  end

  task automatic observe();
    logic [15:0] mask;
    readback_t r;
    int tag;

    // held outputs
    for (int s = 0; s < SLICES; s++) begin
      if (pass_waiting[s] && (!rz_pass_valid[s] || rz_pass_mask[s] != pass_waiting_mask[s]))
        bench_error($sformatf("rz%0d pass mask withdrawn or changed before its transfer", s));
    end
    for (int p = 0; p < 2; p++) begin
      if (rsp_waiting[p] && (!sh_rsp_valid[p] || sh_rsp_data[p] != rsp_waiting_data[p]))
        bench_error($sformatf("sh%0d response withdrawn or changed before its transfer", p));
    end
    for (int s = 0; s < SLICES; s++) begin
      pass_waiting[s] = rz_pass_valid[s] && !rz_pass_ready[s];
      pass_waiting_mask[s] = rz_pass_mask[s];
    end
    for (int p = 0; p < 2; p++) begin
      rsp_waiting[p] = sh_rsp_valid[p] && !sh_rsp_ready[p];
      rsp_waiting_data[p] = sh_rsp_data[p];
    end

    // pass masks, in acceptance order
    for (int s = 0; s < SLICES; s++) begin
      if (rz_pass_valid[s] && rz_pass_ready[s]) begin
        if (expected_pass[s].size() == 0) begin
          bench_error($sformatf("rz%0d returned pass mask 0x%04x with no quad outstanding", s, rz_pass_mask[s]));
        end else begin
          mask = expected_pass[s].pop_front();
          if (rz_pass_mask[s] != mask) bench_error($sformatf("rz%0d pass mask 0x%04x, expected 0x%04x (quad %0d of the port)", s, rz_pass_mask[s], mask,
                                                             model.returned[s] + 1));
          model.pass_returned(s, $realtime);
        end
      end
    end

    // readback responses
    for (int p = 0; p < 2; p++) begin
      if (sh_rsp_valid[p] && sh_rsp_ready[p]) begin
        tag = int'(sh_rsp_data[p][175:160]);
        responses_total++;
        if (!outstanding[p].exists(tag)) begin
          bench_error($sformatf("sh%0d response with tag 0x%04x, which is not outstanding", p, tag));
        end else begin
          r = outstanding[p][tag];
          outstanding[p].delete(tag);
          model.check_response(p, r, sh_rsp_data[p]);
          latency_last = int'(edge_count - r.accept_edge);
          if (latency_last > latency_max) latency_max = latency_last;
          latency_total += latency_last;
        end
      end
    end

    // quads accepted, before the readbacks of the same edge
    for (int s = 0; s < SLICES; s++) begin
      if (rz_quad_valid[s] && rz_quad_ready[s]) begin
        expected_pass[s].push_back(model.accept_quad(s, rz_quad_data[s]));
        quads_total++;
        quads_since_reset[s]++;
      end
    end

    for (int p = 0; p < 2; p++) begin
      if (sh_req_valid[p] && sh_req_ready[p]) begin
        tag = int'(sh_req_data[p][RQ_TAG +: 16]);
        if (outstanding[p].exists(tag)) bench_error($sformatf("testbench: sh%0d tag 0x%04x reused while outstanding", p, tag));
        r = model.accept_readback(sh_req_data[p], edge_count);
        outstanding[p][tag] = r;
        readbacks_total++;
        readbacks_since_reset[r.slice]++;
      end
    end
  endtask

endmodule
