module zrb_mem_model
  import zrb_pkg::*;
  import zrb_bench_pkg::*;
(
  input  logic         clk_rb,
  input  logic         rst_rb_n,
  input  logic         armed,

  input  logic         mem_fill_req_valid,
  output logic         mem_fill_req_ready,
  input  logic [31:0]  mem_fill_req_line,
  input  logic [5:0]   mem_fill_req_id,
  output logic         mem_fill_valid,
  input  logic         mem_fill_ready,
  output logic [255:0] mem_fill_data,
  output logic [5:0]   mem_fill_id,
  output logic         mem_fill_last,
  input  logic         mem_evict_valid,
  output logic         mem_evict_ready,
  input  logic [31:0]  mem_evict_line,
  input  logic [255:0] mem_evict_data,
  input  logic         mem_evict_last
);

  // behaviour, set by the test
  int latency_min = 6;
  int latency_max = 40;
  int fill_gap_pct = 10;
  int request_ready_pct = 100;
  int evict_ready_pct = 100;
  bit evict_hold = 1'b0;
  bit fill_hold = 1'b0;
  int drain_on_reset_pct = 50;
  int drain_last_id = -1;

  typedef struct {
    int uid;
    logic [5:0] id;
    logic [31:0] line;
    line_data_t data;
    int beat;
    longint due;
    bit stray;
    bit old;
  } fill_job_t;

  fill_job_t jobs[$];
  int next_uid = 0;
  int presenting = -1;
  longint edge_count = 0;

  // fills of the current generation, by {slice, slot}
  logic [31:0] outstanding_line[int];

  // each slice may keep its own generation bit
  bit generation_known[SLICES];
  logic generation[SLICES];
  int resets_since_request[SLICES];

  bit evict_open = 1'b0;
  logic [31:0] evict_line = '0;
  int evict_beats = 0;
  int evict_slice = 0;
  longint evict_min_prefix = 0;
  line_data_t evict_buffer = '0;
  logic [31:0] closed_line = '0;
  realtime closed_time = -1.0;

  // history for the tests
  longint fills_since_reset[SLICES];
  longint evicts_since_reset[SLICES];
  longint fills_total = 0;
  longint evicts_total = 0;
  longint stray_beats = 0;
  longint old_beats = 0;
  longint last_old_beat_edge = -1;
  longint evict_done_edge[logic [31:0]];
  longint fill_request_edge[logic [31:0]];
  longint evict_start_edge[logic [31:0]];

  logic request_waiting = 1'b0;
  logic [31:0] request_waiting_line = '0;
  logic [5:0] request_waiting_id = '0;
  logic evict_waiting = 1'b0;
  logic [31:0] evict_waiting_line = '0;
  logic [255:0] evict_waiting_data = '0;
  logic evict_waiting_last = 1'b0;

  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace_memory");
    mem_fill_req_ready = 1'b0;
    mem_fill_valid = 1'b0;
    mem_fill_data = '0;
    mem_fill_id = '0;
    mem_fill_last = 1'b0;
    mem_evict_ready = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      fills_since_reset[s] = 0;
      evicts_since_reset[s] = 0;
      generation_known[s] = 1'b0;
      generation[s] = 1'b0;
      resets_since_request[s] = 0;
    end
  end

  function automatic int old_jobs();
    int count;
    count = 0;
    foreach (jobs[n]) if (jobs[n].old) count++;
    return count;
  endfunction

  function automatic bit busy();
    return jobs.size() != 0 || evict_open || outstanding_line.num() != 0;
  endfunction

  // the old fill of drain_last_id keeps its second half until the other old fills are drained
  function automatic bit held_back(int j);
    if (drain_last_id < 0 || !jobs[j].old || int'(jobs[j].id) != drain_last_id || jobs[j].beat < BEATS_PER_LINE / 2) return 1'b0;
    foreach (jobs[n]) if (jobs[n].old && int'(jobs[n].id) != drain_last_id) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int job_index(int uid);
    foreach (jobs[n]) if (jobs[n].uid == uid) return n;
    return -1;
  endfunction

  logic [5:0] last_request_id = '0;

  // real fills wait a while, so that injected beats go first
  function automatic void delay_fills(int cycles);
    foreach (jobs[n]) if (!jobs[n].stray) jobs[n].due = edge_count + cycles;
  endfunction

  // beats with an id that the block must take and discard
  function automatic void inject_stray(logic [5:0] id);
    fill_job_t job;
    job.uid = next_uid++;
    job.id = id;
    job.line = '0;
    for (int beat = 0; beat < BEATS_PER_LINE; beat++) job.data[beat] = {8{$urandom()}};
    job.beat = 0;
    job.due = edge_count;
    job.stray = 1'b1;
    job.old = 1'b0;
    jobs.push_back(job);
  endfunction

  function automatic logic current_generation(int slice);
    return generation_known[slice] ? generation[slice] ^ logic'(resets_since_request[slice] % 2) : 1'b0;
  endfunction

  // the integration rule: earlier fills are drained or cancelled at rst_rb_n, and no request is taken until they are gone
  always @(negedge rst_rb_n) begin
    bit drain;
    drain = $urandom_range(99) < drain_on_reset_pct;
    if (drain) begin
      foreach (jobs[n]) jobs[n].old = 1'b1;
    end else begin
      jobs.delete();
      presenting = -1;
      mem_fill_valid = 1'b0;
    end
    outstanding_line.delete();
    evict_open = 1'b0;
    request_waiting = 1'b0;
    evict_waiting = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      resets_since_request[s]++;
      fills_since_reset[s] = 0;
      evicts_since_reset[s] = 0;
    end
  end

  always @(posedge clk_rb) begin
    edge_count++;
    if (armed && rst_rb_n) observe();
    #(0.1ns);
    drive();
  end

  task automatic observe();
    int n;
    int slice;
    int key;
    logic expected_generation;

    // outputs of the block held until their transfer
    if (request_waiting && (!mem_fill_req_valid || mem_fill_req_line != request_waiting_line || mem_fill_req_id != request_waiting_id))
      bench_error("mem_fill_req withdrawn or changed before its transfer");
    if (evict_waiting && (!mem_evict_valid || mem_evict_line != evict_waiting_line || mem_evict_data != evict_waiting_data || mem_evict_last != evict_waiting_last))
      bench_error("mem_evict beat withdrawn or changed before its transfer");
    request_waiting = mem_fill_req_valid && !mem_fill_req_ready;
    request_waiting_line = mem_fill_req_line;
    request_waiting_id = mem_fill_req_id;
    evict_waiting = mem_evict_valid && !mem_evict_ready;
    evict_waiting_line = mem_evict_line;
    evict_waiting_data = mem_evict_data;
    evict_waiting_last = mem_evict_last;

    // evicted lines
    if (mem_evict_valid && !evict_open) begin
      evict_open = 1'b1;
      evict_line = mem_evict_line;
      evict_beats = 0;
      evict_slice = model.line_slice(mem_evict_line);
      evict_min_prefix = evict_slice < 0 ? 0 : model.returned_before(evict_slice, $realtime);
      evict_start_edge[mem_evict_line] = edge_count;
      foreach (outstanding_line[slot]) begin
        if (outstanding_line[slot] == mem_evict_line) bench_error($sformatf("evict of line 0x%08x while its fill is outstanding", mem_evict_line));
      end
    end
    if (trace && mem_evict_valid && mem_evict_ready) $display("cycle %0d: evict line 0x%08x beat %0d last %0d", edge_count, mem_evict_line, evict_beats, mem_evict_last);
    if (trace && mem_fill_req_valid && mem_fill_req_ready) $display("cycle %0d: fill request line 0x%08x id 0x%02x", edge_count, mem_fill_req_line, mem_fill_req_id);
    if (trace && mem_fill_valid && mem_fill_ready) $display("cycle %0d: fill beat id 0x%02x last %0d", edge_count, mem_fill_id, mem_fill_last);
    if (mem_evict_valid && mem_evict_ready) begin
      if (mem_evict_line != evict_line) bench_error($sformatf("evict beat %0d of line 0x%08x carries line 0x%08x", evict_beats, evict_line, mem_evict_line));
      evict_buffer[evict_beats] = mem_evict_data;
      evict_beats++;
      if (mem_evict_last != (evict_beats == BEATS_PER_LINE)) bench_error($sformatf("evict of line 0x%08x: mem_evict_last %0d on beat %0d", evict_line, mem_evict_last, evict_beats - 1));
      if (evict_beats == BEATS_PER_LINE || mem_evict_last) begin
        if (evict_beats == BEATS_PER_LINE) begin
          model.check_line("evict", evict_line, evict_buffer, evict_min_prefix);
          model.store[evict_line] = evict_buffer;
        end
        if (evict_slice >= 0) evicts_since_reset[evict_slice]++;
        evicts_total++;
        evict_done_edge[evict_line] = edge_count;
        evict_open = 1'b0;
        closed_line = evict_line;
        closed_time = $realtime;
      end
    end

    // fill beats taken
    if (mem_fill_valid && mem_fill_ready) begin
      n = job_index(presenting);
      presenting = -1;
      jobs[n].beat++;
      if (jobs[n].stray) stray_beats++;
      if (jobs[n].old) begin
        old_beats++;
        last_old_beat_edge = edge_count;
      end
      if (jobs[n].beat == BEATS_PER_LINE) begin
        if (!jobs[n].stray && !jobs[n].old) outstanding_line.delete(int'(jobs[n].id[4:0]));
        jobs.delete(n);
      end
    end

    // fill requests
    if (mem_fill_req_valid && mem_fill_req_ready) begin
      slice = model.line_slice(mem_fill_req_line);
      if (slice >= 0 && slice != int'(mem_fill_req_id[4:2]))
        bench_error($sformatf("fill request of line 0x%08x (slice %0d) with id 0x%02x", mem_fill_req_line, slice, mem_fill_req_id));
      key = int'(mem_fill_req_id[4:2]);
      expected_generation = current_generation(key);
      if (generation_known[key] && mem_fill_req_id[5] != expected_generation)
        bench_error($sformatf("fill request id 0x%02x: generation %0d, expected %0d after %0d resets", mem_fill_req_id, mem_fill_req_id[5], expected_generation,
                              resets_since_request[key]));
      generation_known[key] = 1'b1;
      generation[key] = mem_fill_req_id[5];
      resets_since_request[key] = 0;

      // one outstanding fill a slot, and one a line
      key = int'(mem_fill_req_id[4:0]);
      if (outstanding_line.exists(key)) bench_error($sformatf("fill request id 0x%02x while that slot's fill is outstanding", mem_fill_req_id));
      foreach (outstanding_line[slot]) begin
        if (outstanding_line[slot] == mem_fill_req_line) bench_error($sformatf("second fill request of line 0x%08x", mem_fill_req_line));
      end
      if (evict_open && evict_line == mem_fill_req_line)
        bench_error($sformatf("fill of line 0x%08x requested while its evict is in progress", mem_fill_req_line));
      if (closed_line == mem_fill_req_line && closed_time == $realtime)
        bench_error($sformatf("fill of line 0x%08x requested at the edge of its last evict beat", mem_fill_req_line));
      if (slice >= 0) model.check_line("fill request", mem_fill_req_line, model.memory(mem_fill_req_line), model.returned_before(slice, $realtime));
      else bench_error($sformatf("fill request of line 0x%08x, which belongs to no tile in use", mem_fill_req_line));
      outstanding_line[key] = mem_fill_req_line;
      last_request_id = mem_fill_req_id;
      fill_request_edge[mem_fill_req_line] = edge_count;
      if (slice >= 0) fills_since_reset[slice]++;
      fills_total++;
      begin
        fill_job_t job;
        job.uid = next_uid++;
        job.id = mem_fill_req_id;
        job.line = mem_fill_req_line;
        job.data = model.memory(mem_fill_req_line);
        job.beat = 0;
        job.due = edge_count + longint'($urandom_range(latency_max, latency_min));
        job.stray = 1'b0;
        job.old = 1'b0;
        jobs.push_back(job);
      end
    end
  endtask

  task automatic drive();
    int ready_list[$];
    int pick;
    int n;
    mem_fill_req_ready = old_jobs() == 0 && $urandom_range(99) < request_ready_pct;
    mem_evict_ready = !evict_hold && $urandom_range(99) < evict_ready_pct;
    if (presenting < 0) begin
      mem_fill_valid = 1'b0;
      if (!fill_hold && $urandom_range(99) >= fill_gap_pct) begin
        foreach (jobs[j]) if (jobs[j].due <= edge_count && !held_back(j)) ready_list.push_back(j);
        if (ready_list.size() != 0) begin
          pick = ready_list[$urandom_range(ready_list.size() - 1)];
          presenting = jobs[pick].uid;
          mem_fill_valid = 1'b1;
          mem_fill_id = jobs[pick].id;
          mem_fill_data = jobs[pick].data[jobs[pick].beat];
          mem_fill_last = jobs[pick].beat == BEATS_PER_LINE - 1;
        end
      end
    end else begin
      n = job_index(presenting);
      if (n < 0) begin
        presenting = -1;
        mem_fill_valid = 1'b0;
      end
    end
  endtask

endmodule
