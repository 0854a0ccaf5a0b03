// Unit testbench of the thread scheduler, with its lanes, Johnson unit and result credits played by the bench
module gjk_thread_sched_tb;
  import gjk_pkg::*;

  localparam int RESULT_QUEUE = 2;
  localparam int WATCHDOG_CYCLES = 20000;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // unit ports
  logic query_valid;
  logic [63:0] query_data;
  logic [7:0] cfg_iter_cap;
  logic [15:0] cfg_tolerance;
  logic thread_freed;
  logic result_send;
  logic [62:0] result_fields;
  logic result_credit;
  logic [LANES-1:0] lane_job_valid;
  logic [LANES-1:0] lane_job_ready;
  logic [2:0] lane_job_thread;
  logic lane_job_hull;
  logic [9:0] lane_job_addr;
  logic [6:0] lane_job_last;
  logic signed [23:0] lane_job_dx;
  logic signed [23:0] lane_job_dy;
  logic signed [23:0] lane_job_dz;
  logic lane_job_tag_valid;
  logic [15:0] lane_job_tag;
  logic [LANES-1:0] lane_res_valid;
  logic [LANES-1:0][2:0] lane_res_thread;
  logic [LANES-1:0] lane_res_hull;
  logic [LANES-1:0][40:0] lane_res_max;
  logic [LANES-1:0][47:0] lane_res_vertex;
  logic [LANES-1:0][15:0] lane_res_tag;
  logic [LANES-1:0] lane_res_tag_error;
  logic johnson_job_valid;
  logic johnson_job_ready;
  logic [2:0] johnson_job_thread;
  logic [1:0] johnson_job_kind;
  logic [7:0] johnson_job_iter;
  logic [7:0] johnson_job_cap;
  logic [15:0] johnson_job_tol;
  logic signed [23:0] johnson_job_dx;
  logic signed [23:0] johnson_job_dy;
  logic signed [23:0] johnson_job_dz;
  logic signed [16:0] johnson_job_wx;
  logic signed [16:0] johnson_job_wy;
  logic signed [16:0] johnson_job_wz;
  logic signed [41:0] johnson_job_p;
  logic step_valid;
  logic [2:0] step_thread;
  logic step_done;
  logic signed [23:0] step_dx;
  logic signed [23:0] step_dy;
  logic signed [23:0] step_dz;
  logic res_valid;
  logic res_ready;
  logic [2:0] res_thread;
  logic [2:0] res_status;
  logic [35:0] res_dist2;
  logic [7:0] res_iter;

  gjk_thread_sched dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .query_valid(query_valid),
    .query_data(query_data),
    .cfg_iter_cap(cfg_iter_cap),
    .cfg_tolerance(cfg_tolerance),
    .thread_freed(thread_freed),
    .result_send(result_send),
    .result_fields(result_fields),
    .result_credit(result_credit),
    .lane_job_valid(lane_job_valid),
    .lane_job_ready(lane_job_ready),
    .lane_job_thread(lane_job_thread),
    .lane_job_hull(lane_job_hull),
    .lane_job_addr(lane_job_addr),
    .lane_job_last(lane_job_last),
    .lane_job_dx(lane_job_dx),
    .lane_job_dy(lane_job_dy),
    .lane_job_dz(lane_job_dz),
    .lane_job_tag_valid(lane_job_tag_valid),
    .lane_job_tag(lane_job_tag),
    .lane_res_valid(lane_res_valid),
    .lane_res_thread(lane_res_thread),
    .lane_res_hull(lane_res_hull),
    .lane_res_max(lane_res_max),
    .lane_res_vertex(lane_res_vertex),
    .lane_res_tag(lane_res_tag),
    .lane_res_tag_error(lane_res_tag_error),
    .johnson_job_valid(johnson_job_valid),
    .johnson_job_ready(johnson_job_ready),
    .johnson_job_thread(johnson_job_thread),
    .johnson_job_kind(johnson_job_kind),
    .johnson_job_iter(johnson_job_iter),
    .johnson_job_cap(johnson_job_cap),
    .johnson_job_tol(johnson_job_tol),
    .johnson_job_dx(johnson_job_dx),
    .johnson_job_dy(johnson_job_dy),
    .johnson_job_dz(johnson_job_dz),
    .johnson_job_wx(johnson_job_wx),
    .johnson_job_wy(johnson_job_wy),
    .johnson_job_wz(johnson_job_wz),
    .johnson_job_p(johnson_job_p),
    .step_valid(step_valid),
    .step_thread(step_thread),
    .step_done(step_done),
    .step_dx(step_dx),
    .step_dy(step_dy),
    .step_dz(step_dz),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_thread(res_thread),
    .res_status(res_status),
    .res_dist2(res_dist2),
    .res_iter(res_iter)
  );

  // xorshift random numbers, repeatable from the seed
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic longint unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic longint random_range(input longint low, input longint high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + longint'(random_next() % span);
  endfunction

  function automatic bit random_percent(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic signed [23:0] random_component();
    return 24'(random_range(-(64'sd1 << 23) + 1, (64'sd1 << 23) - 1));
  endfunction

  int errors = 0;
  longint cycle = 0;

  task automatic fail(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // reference of each thread, kept from what crosses the ports
  typedef struct {
    bit busy;
    bit bad;
    logic [15:0] qtag;
    logic [9:0] a_addr;
    logic [6:0] a_last;
    logic [9:0] b_addr;
    logic [6:0] b_last;
    logic [7:0] cap;
    logic [15:0] tol;
    logic signed [23:0] dx;
    logic signed [23:0] dy;
    logic signed [23:0] dz;
    int iteration;
    int planned;
    bit tag_a_valid;
    logic [15:0] tag_a;
    bit tag_b_valid;
    logic [15:0] tag_b;
    logic [15:0] hull_tag_a;
    logic [15:0] hull_tag_b;
    bit issued_a;
    bit issued_b;
    bit done_a;
    bit done_b;
    bit error;
    bit in_step;
    bit ended;
    logic signed [40:0] max_a;
    logic [47:0] vertex_a;
    logic signed [40:0] max_b;
    logic [47:0] vertex_b;
  } thread_t;

  thread_t threads [THREADS];

  // a scan job taken by a lane, with the cycle of its result
  typedef struct {
    logic [2:0] thread;
    logic hull;
    logic [6:0] last;
    logic tag_valid;
    logic [15:0] tag;
    longint finish;
  } scan_t;

  typedef struct {
    logic [2:0] thread;
    logic [2:0] status;
    logic [35:0] dist2;
    logic [7:0] iter;
    longint due;
  } final_t;

  scan_t lane_queue [LANES][$];
  longint lane_busy_until [LANES];
  final_t final_queue [$];
  logic [62:0] expected_results [$];
  longint credit_due [$];
  int johnson_threads [$];

  // environment switches: queries, lanes, Johnson unit with its final results, result credits
  bit auto_queries = 0;
  bit auto_lanes = 0;
  bit auto_johnson = 0;
  bit auto_credits = 0;
  int query_limit = 0;
  int queries_sent = 0;
  int results_sent = 0;
  int results_outstanding = 0;
  int lane_stall_percent = 0;
  int johnson_stall_percent = 0;
  bit shape_b_first = 0;
  bit johnson_busy = 0;
  bit johnson_taken = 0;
  bit final_taken = 0;
  longint johnson_step_at = 0;
  logic [2:0] johnson_thread_now;
  logic [1:0] johnson_kind_now;
  int b_first_seen [THREADS];
  longint last_progress = 0;

  function automatic int lowest_free();
    for (int thread = 0; thread < THREADS; thread++) begin
      if (!threads[thread].busy) begin
        return thread;
      end
    end
    return -1;
  endfunction

  function automatic int free_threads();
    int count = 0;
    for (int thread = 0; thread < THREADS; thread++) begin
      count += threads[thread].busy ? 0 : 1;
    end
    return count;
  endfunction

  function automatic logic signed [16:0] point_difference(input logic [15:0] a, input logic [15:0] b);
    return 17'($signed(a)) - 17'($signed(b));
  endfunction

  // port monitors, sampled at the rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      watch_intake();
      watch_scan_jobs();
      watch_lane_results();
      watch_johnson_jobs();
      watch_steps();
      watch_finals();
      watch_results();
    end
  end

  task automatic watch_intake();
    int thread;
    if (!query_valid) begin
      return;
    end
    thread = lowest_free();
    if (thread < 0) begin
      fail("query offered with every thread busy");
      return;
    end
    threads[thread] = '{default: '0};
    threads[thread].busy = 1;
    threads[thread].bad = query_data[47:34] != 14'd0;
    threads[thread].qtag = query_data[63:48];
    threads[thread].a_addr = query_data[9:0];
    threads[thread].a_last = query_data[16:10];
    threads[thread].b_addr = query_data[26:17];
    threads[thread].b_last = query_data[33:27];
    threads[thread].cap = cfg_iter_cap;
    threads[thread].tol = cfg_tolerance;
    threads[thread].dx = DIRECTION_LIMIT;
    threads[thread].dy = 24'sd0;
    threads[thread].dz = 24'sd0;
    threads[thread].iteration = 1;
    threads[thread].planned = int'(random_range(1, 4));
    threads[thread].hull_tag_a = 16'(random_next());
    threads[thread].hull_tag_b = 16'(random_next());
    last_progress = cycle;
  endtask

  task automatic watch_scan_jobs();
    int lane;
    int thread;
    logic signed [23:0] sign;
    logic expected_tag_valid;
    logic [15:0] expected_tag;
    scan_t scan;
    if ((lane_job_valid & ~lane_job_ready) != '0) begin
      fail($sformatf("scan job offered to a lane that is not ready (%b, ready %b)", lane_job_valid, lane_job_ready));
    end
    if ($countones(lane_job_valid) > 1) begin
      fail($sformatf("scan job offered to several lanes (%b)", lane_job_valid));
    end
    lane = -1;
    for (int index = 0; index < LANES; index++) begin
      if (lane_job_valid[index] && lane_job_ready[index]) begin
        lane = index;
      end
    end
    if (lane < 0) begin
      return;
    end

    thread = lane_job_thread;
    if (!threads[thread].busy || threads[thread].bad || threads[thread].in_step || threads[thread].ended) begin
      fail($sformatf("scan job for thread %0d, which has no scan to do", thread));
      return;
    end
    if (lane_job_hull ? threads[thread].issued_b : threads[thread].issued_a) begin
      fail($sformatf("second scan of hull %0d in one iteration of thread %0d", lane_job_hull, thread));
    end
    if (lane_job_hull && !threads[thread].issued_a) begin
      fail($sformatf("thread %0d: scan of hull B before hull A", thread));
    end
    sign = lane_job_hull ? -24'sd1 : 24'sd1;
    expected_tag_valid = lane_job_hull ? threads[thread].tag_b_valid : threads[thread].tag_a_valid;
    expected_tag = lane_job_hull ? threads[thread].tag_b : threads[thread].tag_a;
    if (lane_job_addr !== (lane_job_hull ? threads[thread].b_addr : threads[thread].a_addr)
        || lane_job_last !== (lane_job_hull ? threads[thread].b_last : threads[thread].a_last)
        || lane_job_dx !== sign * threads[thread].dx || lane_job_dy !== sign * threads[thread].dy
        || lane_job_dz !== sign * threads[thread].dz || lane_job_tag_valid !== expected_tag_valid
        || (expected_tag_valid && lane_job_tag !== expected_tag)) begin
      fail($sformatf("thread %0d hull %0d: scan job addr %0d last %0d d (%0d %0d %0d) tag %b %h, expected %0d %0d (%0d %0d %0d) %b %h",
          thread, lane_job_hull, lane_job_addr, lane_job_last, lane_job_dx, lane_job_dy, lane_job_dz,
          lane_job_tag_valid, lane_job_tag, lane_job_hull ? threads[thread].b_addr : threads[thread].a_addr,
          lane_job_hull ? threads[thread].b_last : threads[thread].a_last, sign * threads[thread].dx,
          sign * threads[thread].dy, sign * threads[thread].dz, expected_tag_valid, expected_tag));
    end
    if (lane_job_hull) begin
      threads[thread].issued_b = 1;
    end else begin
      threads[thread].issued_a = 1;
    end

    // a lane scans one vertex a cycle and takes its next job while the last one drains
    scan.thread = lane_job_thread;
    scan.hull = lane_job_hull;
    scan.last = lane_job_last;
    scan.tag_valid = lane_job_tag_valid;
    scan.tag = lane_job_tag;
    if (lane_busy_until[lane] < cycle + 1) begin
      lane_busy_until[lane] = cycle + 1;
    end
    lane_busy_until[lane] += longint'(lane_job_last) + 1;
    scan.finish = lane_busy_until[lane] + 6;
    lane_queue[lane].push_back(scan);
  endtask

  task automatic watch_lane_results();
    int thread;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_res_valid[lane]) begin
        continue;
      end
      thread = lane_res_thread[lane];
      if (!(lane_res_hull[lane] ? threads[thread].issued_b && !threads[thread].done_b
          : threads[thread].issued_a && !threads[thread].done_a)) begin
        fail($sformatf("bench: lane %0d result for thread %0d hull %0d without its scan", lane, thread,
            lane_res_hull[lane]));
      end
      if (lane_res_hull[lane]) begin
        threads[thread].done_b = 1;
        threads[thread].max_b = lane_res_max[lane];
        threads[thread].vertex_b = lane_res_vertex[lane];
        if (!threads[thread].tag_b_valid) begin
          threads[thread].tag_b_valid = 1;
          threads[thread].tag_b = lane_res_tag[lane];
        end
        if (!threads[thread].done_a) begin
          b_first_seen[thread]++;
        end
      end else begin
        threads[thread].done_a = 1;
        threads[thread].max_a = lane_res_max[lane];
        threads[thread].vertex_a = lane_res_vertex[lane];
        if (!threads[thread].tag_a_valid) begin
          threads[thread].tag_a_valid = 1;
          threads[thread].tag_a = lane_res_tag[lane];
        end
      end
      if (lane_res_tag_error[lane]) begin
        threads[thread].error = 1;
      end
    end
  endtask

  task automatic watch_johnson_jobs();
    int thread;
    logic [1:0] kind;
    logic signed [41:0] projection;
    if (!(johnson_job_valid && johnson_job_ready)) begin
      return;
    end
    thread = johnson_job_thread;
    johnson_threads.push_back(thread);
    last_progress = cycle;
    if (!threads[thread].busy || threads[thread].in_step || threads[thread].ended) begin
      fail($sformatf("Johnson job for thread %0d, which has no step to do", thread));
      return;
    end
    threads[thread].in_step = 1;
    johnson_taken = 1;
    johnson_thread_now = johnson_job_thread;
    johnson_kind_now = johnson_job_kind;
    if (threads[thread].bad) begin
      if (johnson_job_kind !== KIND_BAD_QUERY || johnson_job_iter !== 8'd0) begin
        fail($sformatf("thread %0d: bad query gave a Johnson job of kind %0d iteration %0d", thread,
            johnson_job_kind, johnson_job_iter));
      end
      return;
    end

    // the step starts only when both scans of the iteration have returned
    if (!threads[thread].done_a || !threads[thread].done_b) begin
      fail($sformatf("thread %0d: Johnson job before the scan result of hull %s", thread,
          threads[thread].done_a ? "B" : "A"));
      return;
    end
    kind = threads[thread].error ? KIND_TAG_ERROR : KIND_STEP;
    projection = 42'(threads[thread].max_a) + 42'(threads[thread].max_b);
    if (johnson_job_kind !== kind || johnson_job_iter !== 8'(threads[thread].iteration)
        || johnson_job_cap !== threads[thread].cap || johnson_job_tol !== threads[thread].tol
        || johnson_job_dx !== threads[thread].dx || johnson_job_dy !== threads[thread].dy
        || johnson_job_dz !== threads[thread].dz
        || johnson_job_wx !== point_difference(threads[thread].vertex_a[15:0], threads[thread].vertex_b[15:0])
        || johnson_job_wy !== point_difference(threads[thread].vertex_a[31:16], threads[thread].vertex_b[31:16])
        || johnson_job_wz !== point_difference(threads[thread].vertex_a[47:32], threads[thread].vertex_b[47:32])
        || johnson_job_p !== projection) begin
      fail($sformatf("thread %0d: Johnson job kind %0d iter %0d cap %0d tol %0d d (%0d %0d %0d) w (%0d %0d %0d) p %0d, expected %0d %0d %0d %0d (%0d %0d %0d) (%0d %0d %0d) %0d",
          thread, johnson_job_kind, johnson_job_iter, johnson_job_cap, johnson_job_tol, johnson_job_dx,
          johnson_job_dy, johnson_job_dz, johnson_job_wx, johnson_job_wy, johnson_job_wz, johnson_job_p, kind,
          threads[thread].iteration, threads[thread].cap, threads[thread].tol, threads[thread].dx,
          threads[thread].dy, threads[thread].dz,
          point_difference(threads[thread].vertex_a[15:0], threads[thread].vertex_b[15:0]),
          point_difference(threads[thread].vertex_a[31:16], threads[thread].vertex_b[31:16]),
          point_difference(threads[thread].vertex_a[47:32], threads[thread].vertex_b[47:32]), projection));
    end
  endtask

  task automatic watch_steps();
    int thread;
    if (!step_valid) begin
      return;
    end
    thread = step_thread;
    if (!threads[thread].in_step) begin
      fail($sformatf("bench: step outcome for thread %0d without a Johnson job", thread));
    end
    threads[thread].in_step = 0;
    if (step_done) begin
      threads[thread].ended = 1;
    end else begin
      threads[thread].iteration++;
      threads[thread].dx = step_dx;
      threads[thread].dy = step_dy;
      threads[thread].dz = step_dz;
      threads[thread].issued_a = 0;
      threads[thread].issued_b = 0;
      threads[thread].done_a = 0;
      threads[thread].done_b = 0;
    end
  endtask

  task automatic watch_finals();
    int thread;
    bit taken;
    taken = res_valid && res_ready;
    if (thread_freed !== taken) begin
      fail($sformatf("thread_freed %b with a final result %s", thread_freed, taken ? "taken" : "not taken"));
    end
    if (!taken) begin
      return;
    end
    thread = res_thread;
    if (!threads[thread].ended) begin
      fail($sformatf("bench: final result for thread %0d before its last step", thread));
    end
    expected_results.push_back({threads[thread].qtag, res_status, res_iter, res_dist2});
    final_taken = 1;
    threads[thread].busy = 0;
    last_progress = cycle;
  endtask

  task automatic watch_results();
    logic [62:0] expected;
    if (result_credit) begin
      results_outstanding--;
    end
    if (!result_send) begin
      return;
    end
    results_sent++;
    results_outstanding++;
    if (results_outstanding > RESULT_CREDITS) begin
      fail($sformatf("%0d results outstanding, above the %0d credits", results_outstanding, RESULT_CREDITS));
    end
    if (expected_results.size() == 0) begin
      fail("result sent with no final result taken");
      return;
    end
    expected = expected_results.pop_front();
    if (result_fields !== expected) begin
      fail($sformatf("result %h, expected %h", result_fields, expected));
    end
    if (auto_credits) begin
      credit_due.push_back(cycle + random_range(1, 12));
    end
  endtask

  // stimulus, driven at the falling edge
  task automatic idle_inputs();
    query_valid = 1'b0;
    query_data = '0;
    result_credit = 1'b0;
    lane_res_valid = '0;
    lane_res_thread = '0;
    lane_res_hull = '0;
    lane_res_max = '0;
    lane_res_vertex = '0;
    lane_res_tag = '0;
    lane_res_tag_error = '0;
    step_valid = 1'b0;
    step_thread = '0;
    step_done = 1'b0;
    step_dx = '0;
    step_dy = '0;
    step_dz = '0;
    res_valid = 1'b0;
    res_thread = '0;
    res_status = '0;
    res_dist2 = '0;
    res_iter = '0;
  endtask

  task automatic restart();
    @(negedge clk);
    rst_n = 1'b0;
    auto_queries = 0;
    auto_lanes = 0;
    auto_johnson = 0;
    auto_credits = 0;
    idle_inputs();
    lane_job_ready = '1;
    johnson_job_ready = 1'b1;
    cfg_iter_cap = 8'd32;
    cfg_tolerance = 16'd2048;
    for (int thread = 0; thread < THREADS; thread++) begin
      threads[thread] = '{default: '0};
      b_first_seen[thread] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      lane_busy_until[lane] = 0;
    end
    final_queue.delete();
    expected_results.delete();
    credit_due.delete();
    johnson_threads.delete();
    queries_sent = 0;
    results_sent = 0;
    results_outstanding = 0;
    johnson_busy = 0;
    johnson_taken = 0;
    final_taken = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    last_progress = cycle;
  endtask

  function automatic logic [63:0] query_word(input logic [15:0] qtag, input bit bad, input int a_last, input int b_last);
    logic [63:0] word;
    word = '0;
    word[9:0] = 10'(random_next());
    word[16:10] = 7'(a_last);
    word[26:17] = 10'(random_next());
    word[33:27] = 7'(b_last);
    word[63:48] = qtag;
    if (bad) begin
      word[47:34] = 14'(random_range(1, 16383));
    end
    return word;
  endfunction

  // one query in this cycle
  task automatic offer_query(input logic [63:0] word);
    query_valid = 1'b1;
    query_data = word;
    cfg_iter_cap = 8'(random_next());
    cfg_tolerance = 16'(random_next());
    queries_sent++;
  endtask

  task automatic offer_lane_result(input int lane, input scan_t scan, input bit tag_error);
    lane_res_valid[lane] = 1'b1;
    lane_res_thread[lane] = scan.thread;
    lane_res_hull[lane] = scan.hull;
    lane_res_max[lane] = 41'(random_next());
    lane_res_vertex[lane] = 48'(random_next());
    lane_res_tag[lane] = scan.tag_valid ? scan.tag
        : (scan.hull ? threads[scan.thread].hull_tag_b : threads[scan.thread].hull_tag_a);
    lane_res_tag_error[lane] = tag_error;
  endtask

  // bench models of the neighbours, one decision a falling edge
  always @(negedge clk) begin
    if (rst_n) begin
      drive_environment();
    end
  end

  task automatic drive_environment();
    int a_last;
    int b_last;
    final_t final_entry;
    thread_t owner;

    if (auto_queries) begin
      query_valid = 1'b0;
      if (queries_sent < query_limit && free_threads() > 0 && random_percent(40)) begin
        if (shape_b_first || random_percent(30)) begin
          a_last = int'(random_range(16, 40));
          b_last = int'(random_range(0, 2));
        end else begin
          a_last = int'(random_range(0, 40));
          b_last = int'(random_range(0, 40));
        end
        offer_query(query_word(16'(queries_sent), !shape_b_first && random_percent(5), a_last, b_last));
      end
    end

    if (auto_lanes) begin
      lane_res_valid = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() != 0 && lane_queue[lane][0].finish <= cycle) begin
          offer_lane_result(lane, lane_queue[lane].pop_front(), random_percent(2));
        end
        lane_job_ready[lane] = lane_queue[lane].size() < 2 && !random_percent(lane_stall_percent);
      end
    end

    if (auto_johnson) begin
      step_valid = 1'b0;
      if (johnson_busy && cycle >= johnson_step_at) begin
        owner = threads[johnson_thread_now];
        step_valid = 1'b1;
        step_thread = johnson_thread_now;
        step_done = johnson_kind_now != KIND_STEP || owner.iteration >= owner.planned;
        step_dx = random_component();
        step_dy = random_component();
        step_dz = random_component();
        johnson_busy = 0;
        if (step_done) begin
          final_entry.thread = johnson_thread_now;
          case (johnson_kind_now)
            KIND_STEP: final_entry.status = 3'(random_range(0, 2));
            KIND_TAG_ERROR: final_entry.status = STATUS_TAG_ERROR;
            default: final_entry.status = STATUS_BAD_QUERY;
          endcase
          final_entry.dist2 = 36'(random_next());
          final_entry.iter = johnson_kind_now == KIND_BAD_QUERY ? 8'd0 : 8'(owner.iteration);
          final_entry.due = cycle + random_range(1, 30);
          final_queue.push_back(final_entry);
        end
      end else if (johnson_taken) begin
        johnson_busy = 1;
        johnson_step_at = cycle + random_range(1, 20);
      end
      johnson_taken = 0;
      johnson_job_ready = !johnson_busy && !random_percent(johnson_stall_percent);

      // final results in the order of their steps, held until taken
      if (final_taken) begin
        void'(final_queue.pop_front());
      end
      final_taken = 0;
      res_valid = 1'b0;
      if (final_queue.size() != 0 && final_queue[0].due <= cycle) begin
        res_valid = 1'b1;
        res_thread = final_queue[0].thread;
        res_status = final_queue[0].status;
        res_dist2 = final_queue[0].dist2;
        res_iter = final_queue[0].iter;
      end
    end

    if (auto_credits) begin
      result_credit = 1'b0;
      if (credit_due.size() != 0 && credit_due[0] <= cycle) begin
        void'(credit_due.pop_front());
        result_credit = 1'b1;
      end
    end
  endtask

  // waits for every query sent to return its result
  task automatic drain(input string test);
    while (results_sent < query_limit) begin
      @(negedge clk);
      if (cycle - last_progress > 2000) begin
        fail($sformatf("%s: no progress, %0d of %0d results", test, results_sent, query_limit));
        return;
      end
    end
    repeat (40) @(negedge clk);
  endtask

  // mixed random traffic with stalls on every side
  task automatic test_workload(input int queries);
    restart();
    query_limit = queries;
    shape_b_first = 0;
    lane_stall_percent = 20;
    johnson_stall_percent = 20;
    auto_queries = 1;
    auto_lanes = 1;
    auto_johnson = 1;
    auto_credits = 1;
    drain("workload");
    $display("workload: %0d queries, %0d results, %0d Johnson jobs", queries_sent, results_sent,
        johnson_threads.size());
  endtask

  // Hull A long and hull B short on idle lanes. With two lanes or more, B's result comes back first, and the
  // thread must still wait for A's before its Johnson job.
  task automatic test_scan_order(input int queries);
    restart();
    query_limit = queries;
    shape_b_first = 1;
    lane_stall_percent = 0;
    johnson_stall_percent = 0;
    auto_queries = 1;
    auto_lanes = 1;
    auto_johnson = 1;
    auto_credits = 1;
    drain("scan order");
    for (int thread = 0; thread < THREADS; thread++) begin
      $display("scan order: thread %0d had hull B back first %0d times", thread, b_first_seen[thread]);
      if (LANES > 1 && b_first_seen[thread] == 0) begin
        fail($sformatf("scan order: thread %0d never had hull B back first", thread));
      end
    end
  endtask

  task automatic release_johnson_jobs(input int count, input int gap);
    for (int job = 0; job < count; job++) begin
      @(negedge clk);
      johnson_job_ready = 1'b1;
      wait_johnson_valid();
      @(negedge clk);
      johnson_job_ready = 1'b0;
      repeat (gap + job % 4) @(negedge clk);
    end
  endtask

  task automatic wait_johnson_valid();
    int waited = 0;
    while (!johnson_job_valid && waited < 100) begin
      @(negedge clk);
      waited++;
    end
    if (!johnson_job_valid) begin
      fail("no Johnson job to release");
    end
  endtask

  task automatic expect_johnson_order(input string test, input int expected [$]);
    string seen;
    string wanted;
    seen = "";
    wanted = "";
    foreach (johnson_threads[index]) begin
      seen = {seen, $sformatf(" %0d", johnson_threads[index])};
    end
    foreach (expected[index]) begin
      wanted = {wanted, $sformatf(" %0d", expected[index])};
    end
    $display("%s: Johnson jobs for threads%s", test, seen);
    if (seen != wanted) begin
      fail($sformatf("%s: Johnson jobs for threads%s, expected round-robin order%s", test, seen, wanted));
    end
  endtask

  task automatic bad_queries(input int count);
    for (int query = 0; query < count; query++) begin
      @(negedge clk);
      offer_query(query_word(16'(16'h100 + queries_sent), 1, 0, 0));
    end
    @(negedge clk);
    query_valid = 1'b0;
  endtask

  // ends a query whose Johnson job was taken: last step, then its final result
  task automatic finish_thread(input int thread);
    @(negedge clk);
    step_valid = 1'b1;
    step_thread = 3'(thread);
    step_done = 1'b1;
    @(negedge clk);
    step_valid = 1'b0;
    res_valid = 1'b1;
    res_thread = 3'(thread);
    res_status = STATUS_BAD_QUERY;
    res_dist2 = '0;
    res_iter = '0;
    @(posedge clk);
    while (!res_ready) begin
      @(posedge clk);
    end
    @(negedge clk);
    res_valid = 1'b0;
  endtask

  // Every thread waits for the Johnson unit, which takes one job at a time with gaps of one to four cycles.
  // The jobs must go round-robin from the last thread served, also when low threads join behind the pointer.
  task automatic test_johnson_order();
    int order [$];
    for (int gap = 0; gap < 2; gap++) begin
      restart();
      johnson_job_ready = 1'b0;
      bad_queries(THREADS);
      repeat (5) @(negedge clk);
      release_johnson_jobs(THREADS, gap + 1);
      order = {0, 1, 2, 3, 4, 5, 6, 7};
      expect_johnson_order($sformatf("round-robin, gap %0d", gap + 1), order);
    end

    for (int gap = 0; gap < 2; gap++) begin
      restart();
      johnson_job_ready = 1'b0;
      bad_queries(THREADS);
      repeat (5) @(negedge clk);
      release_johnson_jobs(3, gap + 1);
      finish_thread(0);
      finish_thread(1);
      bad_queries(2);
      repeat (gap + 3) @(negedge clk);
      release_johnson_jobs(THREADS - 1, gap + 1);
      order = {0, 1, 2, 3, 4, 5, 6, 7, 0, 1};
      expect_johnson_order($sformatf("round-robin after a wrap, gap %0d", gap + 1), order);
    end
  endtask

  // The first Johnson pick after reset, with thread 0 finishing its scans as a bad query reaches thread 1. A
  // thread waits from the second edge after its last scan result, and a bad query from the edge after it is
  // taken. Thread 1 goes first only when it waited alone, and on a tie thread 0 goes first.
  task automatic test_first_pick();
    int order [$];
    scan_t scans [2];
    int lanes [2];
    int found;
    scan_t scan;
    for (int delay = 0; delay < 2; delay++) begin
      for (int offset = -2; offset <= 3; offset++) begin
        restart();
        @(negedge clk);
        offer_query(query_word(16'h0a00, 0, 3, 3));
        @(negedge clk);
        query_valid = 1'b0;

        found = 0;
        for (int waited = 0; waited < 20 && found < 2; waited++) begin
          @(negedge clk);
          for (int lane = 0; lane < LANES; lane++) begin
            while (lane_queue[lane].size() != 0) begin
              scan = lane_queue[lane].pop_front();
              scans[scan.hull] = scan;
              lanes[scan.hull] = lane;
              found++;
            end
          end
        end
        if (found < 2) begin
          fail("first pick: thread 0 got no scan jobs");
          continue;
        end

        repeat (delay + 4) @(negedge clk);
        offer_lane_result(lanes[0], scans[0], 0);
        @(negedge clk);
        lane_res_valid = '0;
        @(negedge clk);
        for (int edge_index = -2; edge_index <= 3; edge_index++) begin
          if (edge_index == 0) begin
            offer_lane_result(lanes[1], scans[1], 0);
          end
          if (edge_index == offset) begin
            offer_query(query_word(16'h0b00, 1, 0, 0));
          end
          @(negedge clk);
          lane_res_valid = '0;
          query_valid = 1'b0;
        end
        repeat (20) @(negedge clk);
        if (offset <= 0) begin
          order = {1, 0};
        end else begin
          order = {0, 1};
        end
        expect_johnson_order($sformatf("first pick, bad query at offset %0d, delay %0d", offset, delay), order);
      end
    end
  endtask

  // Result queue and credits: seven queries end while no credit comes back. Four results leave, two wait in
  // the queue, the last final result is held off, and each credit then lets one more result out.
  task automatic test_credits();
    restart();
    auto_johnson = 1;
    johnson_stall_percent = 0;
    bad_queries(7);
    query_limit = 7;
    repeat (300) @(negedge clk);
    if (results_sent != RESULT_CREDITS) begin
      fail($sformatf("credits: %0d results sent without a credit back, expected %0d", results_sent, RESULT_CREDITS));
    end
    if (!res_valid || res_ready) begin
      fail($sformatf("credits: final result offered %b and taken %b with the queue full", res_valid, res_ready));
    end
    for (int credit = 0; credit < 3; credit++) begin
      @(negedge clk);
      result_credit = 1'b1;
      @(negedge clk);
      result_credit = 1'b0;
      repeat (10) @(negedge clk);
      if (results_sent != RESULT_CREDITS + credit + 1) begin
        fail($sformatf("credits: %0d results sent after %0d credits, expected %0d", results_sent, credit + 1,
            RESULT_CREDITS + credit + 1));
      end
    end
    repeat (10) @(negedge clk);
    if (results_sent != 7 || expected_results.size() != 0) begin
      fail($sformatf("credits: %0d results sent, %0d still expected", results_sent, expected_results.size()));
    end
  endtask

  initial begin
    int seed;
    string test;
    seed = 1;
    test = "all";
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    end
    void'($value$plusargs("test=%s", test));
    $display("thread scheduler with %0d lanes, test %s, seed %0d", LANES, test, seed);
    idle_inputs();
    lane_job_ready = '1;
    johnson_job_ready = 1'b1;
    cfg_iter_cap = 8'd32;
    cfg_tolerance = 16'd2048;

    if (test == "all" || test == "johnson_order") begin
      test_johnson_order();
    end
    if (test == "all" || test == "first_pick") begin
      test_first_pick();
    end
    if (test == "all" || test == "credits") begin
      test_credits();
    end
    if (test == "all" || test == "scan_order") begin
      test_scan_order(64);
    end
    if (test == "all" || test == "workload") begin
      test_workload(400);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

  // watchdog on the clock alone
  initial begin
    repeat (200 * WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
