// Unit testbench of gjk_johnson against the reference model
module gjk_johnson_tb;
  import gjk_model_pkg::*;

  localparam int THREADS = 8;
  localparam int HULL_LIMIT = 32;
  localparam longint DIRECTION_FIRST = 64'sd8388607;

  localparam int THREAD_IDLE = 0;
  localparam int THREAD_READY = 1;
  localparam int THREAD_WAIT_STEP = 2;
  localparam int THREAD_WAIT_RESULT = 3;

  localparam int MODE_HULLS = 0;
  localparam int MODE_POINTS = 1;
  localparam int MODE_CLAMP = 2;

  localparam int OUTCOME_NEXT = 0;
  localparam int OUTCOME_SEPARATED = 1;
  localparam int OUTCOME_COLLISION = 2;
  localparam int OUTCOME_CAP = 3;
  localparam int OUTCOME_EARLY = 4;

  // clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #1 clk = ~clk;

  // unit ports
  logic job_valid;
  logic job_ready;
  logic [2:0] job_thread;
  logic [1:0] job_kind;
  logic [7:0] job_iter;
  logic [7:0] job_cap;
  logic [15:0] job_tol;
  logic signed [23:0] job_dx;
  logic signed [23:0] job_dy;
  logic signed [23:0] job_dz;
  logic signed [16:0] job_wx;
  logic signed [16:0] job_wy;
  logic signed [16:0] job_wz;
  logic signed [41:0] job_p;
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
  logic simplex_ce;
  logic simplex_we;
  logic [6:0] simplex_addr;
  logic [63:0] simplex_wdata;
  logic [63:0] simplex_rdata;
  logic perf_step;
  logic perf_busy;

  gjk_johnson dut (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid),
    .job_ready(job_ready),
    .job_thread(job_thread),
    .job_kind(job_kind),
    .job_iter(job_iter),
    .job_cap(job_cap),
    .job_tol(job_tol),
    .job_dx(job_dx),
    .job_dy(job_dy),
    .job_dz(job_dz),
    .job_wx(job_wx),
    .job_wy(job_wy),
    .job_wz(job_wz),
    .job_p(job_p),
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
    .res_iter(res_iter),
    .simplex_ce(simplex_ce),
    .simplex_we(simplex_we),
    .simplex_addr(simplex_addr),
    .simplex_wdata(simplex_wdata),
    .simplex_rdata(simplex_rdata),
    .perf_step(perf_step),
    .perf_busy(perf_busy)
  );

  gjk_simplex_ram u_simplex (
    .clk(clk),
    .enable(simplex_ce),
    .write(simplex_we),
    .address(simplex_addr),
    .write_data(simplex_wdata),
    .read_data(simplex_rdata)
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

  function automatic longint clamp16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // thread contexts
  int thread_state [THREADS];
  int thread_mode [THREADS];
  simplex_t model_simplex [THREADS];
  vec_t model_direction [THREADS];
  int iteration [THREADS];
  int cap [THREADS];
  longint tolerance [THREADS];
  vec_t hull_a [THREADS][HULL_LIMIT];
  vec_t hull_b [THREADS][HULL_LIMIT];
  int hull_a_count [THREADS];
  int hull_b_count [THREADS];
  int point_style [THREADS];

  // expected outcome of the step in flight, and of the result
  bit expected_done [THREADS];
  vec_t expected_direction [THREADS];
  int expected_status [THREADS];
  longint expected_dist2 [THREADS];
  int expected_iterations [THREADS];
  int step_category [THREADS];
  int step_start [THREADS];

  // counters
  int errors = 0;
  int queries_started = 0;
  int queries_finished = 0;
  int query_limit = 400;
  int cycle = 0;
  longint busy_cycles = 0;
  longint steps_seen = 0;
  longint hull_busy = 0;
  longint hull_steps = 0;
  longint category_cycles [4][5];
  longint category_steps [4][5];
  int outcome_seen [5];
  int thin_triangle_seen = 0;
  int clamp_seen = 0;
  int last_progress = 0;
  int maximum_step = 0;

  // vector arithmetic
  function automatic vec_t make_vector(input longint x, input longint y, input longint z);
    vec_t v;
    v.x = x;
    v.y = y;
    v.z = z;
    return v;
  endfunction

  function automatic vec_t zero3();
    return make_vector(0, 0, 0);
  endfunction

  function automatic vec_t subtract3(input vec_t a, input vec_t b);
    return make_vector(a.x - b.x, a.y - b.y, a.z - b.z);
  endfunction

  function automatic vec_t negate3(input vec_t a);
    return make_vector(-a.x, -a.y, -a.z);
  endfunction

  function automatic longint dot3(input vec_t a, input vec_t b);
    return a.x * b.x + a.y * b.y + a.z * b.z;
  endfunction

  // hull geometry
  function automatic vec_t random_point(input longint cx, input longint cy, input longint cz, input longint scale);
    return make_vector(clamp16(cx + random_range(-scale, scale)), clamp16(cy + random_range(-scale, scale)),
        clamp16(cz + random_range(-scale, scale)));
  endfunction

  task automatic make_cloud(input int thread, input bit flat, input bit line);
    longint scale_a;
    longint scale_b;
    longint ax;
    longint ay;
    longint az;
    longint bx;
    longint by;
    longint bz;
    longint ux;
    longint uy;
    longint uz;
    longint k;
    case (random_range(0, 3))
      0: scale_a = 40;
      1: scale_a = 600;
      2: scale_a = 9000;
      default: scale_a = 32767;
    endcase
    scale_b = random_percent(50) ? scale_a : random_range(1, 3000);
    ax = random_range(-32768, 32767);
    ay = random_range(-32768, 32767);
    az = random_range(-32768, 32767);
    bx = random_percent(30) ? ax + random_range(-scale_a, scale_a) : random_range(-32768, 32767);
    by = random_percent(30) ? ay + random_range(-scale_a, scale_a) : random_range(-32768, 32767);
    bz = random_percent(30) ? az + random_range(-scale_a, scale_a) : random_range(-32768, 32767);
    ux = random_range(-300, 300);
    uy = random_range(-300, 300);
    uz = random_range(-300, 300);
    hull_a_count[thread] = int'(random_range(1, HULL_LIMIT));
    hull_b_count[thread] = int'(random_range(1, HULL_LIMIT));
    for (int i = 0; i < HULL_LIMIT; i++) begin
      hull_a[thread][i] = random_point(ax, ay, az, scale_a);
      hull_b[thread][i] = random_point(bx, by, bz, scale_b);
      if (flat) begin
        hull_a[thread][i].z = az;
        hull_b[thread][i].z = az;
      end
      if (line) begin
        k = random_range(-100, 100);
        hull_a[thread][i] = make_vector(clamp16(ax + k * ux), clamp16(ay + k * uy), clamp16(az + k * uz));
        k = random_range(-100, 100);
        hull_b[thread][i] = make_vector(clamp16(bx + k * ux), clamp16(by + k * uy), clamp16(bz + k * uz));
      end
      if (i > 0 && random_percent(10))
        hull_a[thread][i] = hull_a[thread][i - 1];
    end
  endtask

  task automatic make_hulls(input int thread);
    int shape;
    shape = int'(random_range(0, 11));
    case (shape)
      6: make_cloud(thread, 1, 0);
      7: make_cloud(thread, 0, 1);
      8: begin
        // the specification's thin triangle against the origin
        hull_a_count[thread] = 3;
        hull_b_count[thread] = 1;
        hull_a[thread][0] = make_vector(-59000, -7, 5);
        hull_a[thread][1] = make_vector(1000, -7, 5);
        hull_a[thread][2] = make_vector(1000, 7, 5);
        hull_b[thread][0] = make_vector(0, 0, 0);
        if (random_percent(50)) begin
          hull_a[thread][0] = make_vector(random_range(-32768, -20000), random_range(-9, 9), random_range(-9, 9));
          hull_b[thread][0] = make_vector(random_range(-9, 9), random_range(-9, 9), random_range(-9, 9));
          hull_b[thread][1] = make_vector(32767, random_range(-9, 9), random_range(-9, 9));
          hull_b_count[thread] = 2;
        end
      end
      9: begin
        // full-scale separation along one axis
        hull_a_count[thread] = 2;
        hull_b_count[thread] = 2;
        hull_a[thread][0] = make_vector(-32768, random_range(-2, 2), 0);
        hull_a[thread][1] = make_vector(-32768, random_range(-2, 2), random_range(-2, 2));
        hull_b[thread][0] = make_vector(32767, 0, random_range(-2, 2));
        hull_b[thread][1] = make_vector(32767, random_range(-40, 40), random_range(-40, 40));
      end
      10: begin
        // single points, touching or apart
        hull_a_count[thread] = 1;
        hull_b_count[thread] = 1;
        hull_a[thread][0] = random_point(0, 0, 0, 32767);
        hull_b[thread][0] = random_percent(30) ? hull_a[thread][0] : random_point(0, 0, 0, 32767);
      end
      default: make_cloud(thread, 0, 0);
    endcase
  endtask

  function automatic void support(input vec_t hull [HULL_LIMIT], input int hull_count, input vec_t direction,
      output vec_t point, output longint height);
    longint h;
    point = hull[0];
    height = dot3(hull[0], direction);
    for (int i = 1; i < hull_count; i++) begin
      h = dot3(hull[i], direction);
      if (h > height) begin
        height = h;
        point = hull[i];
      end
    end
  endfunction

  // random support points for the point mode
  function automatic vec_t random_w(input int thread);
    simplex_t s;
    int choice;
    longint k;
    s = model_simplex[thread];
    choice = int'(random_range(0, 9));
    if (choice == 0)
      return zero3();
    if (choice == 1 && s.count > 0)
      return s.p[int'(random_range(0, s.count - 1))];
    if (choice == 2 && s.count > 1) begin
      k = random_range(-3, 3);
      return make_vector(s.p[0].x + k * (s.p[0].x - s.p[1].x), s.p[0].y + k * (s.p[0].y - s.p[1].y),
          s.p[0].z + k * (s.p[0].z - s.p[1].z));
    end
    if (choice == 3)
      return make_vector(random_range(-20, 20), random_range(-20, 20), random_range(-20, 20));
    if (choice == 4)
      return make_vector(random_range(-65535, 65535), random_range(-3, 3), random_range(-3, 3));
    return make_vector(random_range(-65535, 65535), random_range(-65535, 65535), random_range(-65535, 65535));
  endfunction

  function automatic vec_t clip_w(input vec_t w);
    vec_t r;
    r = w;
    if (r.x > 65535) r.x = 65535;
    if (r.x < -65535) r.x = -65535;
    if (r.y > 65535) r.y = 65535;
    if (r.y < -65535) r.y = -65535;
    if (r.z > 65535) r.z = 65535;
    if (r.z < -65535) r.z = -65535;
    return r;
  endfunction

  // The triangle A, B, C below has ab = (0, -32767, 0) and ac = (0, 0, 32769), so CROSS(ab, ac) is
  // (-(2^30 - 1), 0, 0) and NORM must clamp its x component from -2^23 to -(2^23 - 1).
  function automatic vec_t clamp_point(input int step);
    if (step == 1)
      return make_vector(100, 16000, 16769);
    if (step == 2)
      return make_vector(100, -16767, -16000);
    return make_vector(100, 16000, -16000);
  endfunction

  // Directed queries on thread 0, run before the random part. Every step reports p = 2^40, far above
  // DOT(d, S[0]), so that REDUCE alone decides each step.
  // Triangle A = (4, 4, 1), B = (-3, 4, -4), C = (0, 2, 1): the origin is outside edge AC with DOT(ac, ao) = 24,
  // but beyond C with DOT(ac, co) = 4, so the step must not return the segment A, C. It returns B, C again, and
  // the query ends without progress.
  // Tetrahedron A = (3, 0, 4), B = (4, 1, 4), C = (-4, -3, 2), D = (3, 3, 4): face ABC is visible, and its test
  // of edge BC gives a negative dot product. DOT(ab, ao) = -3 and DOT(ad, ao) = 0, but DOT(ac, ao) = 29 rules
  // out the vertex A, so the step returns the face B, C, D again, and the query ends without progress.
  localparam int DIRECTED_QUERIES = 2;
  localparam int DIRECTED_STEPS = 4;
  localparam longint DIRECTED_P = 64'sd1 << 40;

  function automatic int directed_steps(input int query);
    return query == 0 ? 3 : 4;
  endfunction

  function automatic vec_t directed_point(input int query, input int step);
    if (query == 0) begin
      case (step)
        1: return make_vector(0, 2, 1);
        2: return make_vector(-3, 4, -4);
        default: return make_vector(4, 4, 1);
      endcase
    end
    case (step)
      1: return make_vector(3, 3, 4);
      2: return make_vector(-4, -3, 2);
      3: return make_vector(4, 1, 4);
      default: return make_vector(3, 0, 4);
    endcase
  endfunction

  task automatic run_directed(input int query);
    simplex_t simplex;
    vec_t direction [DIRECTED_STEPS + 1];
    vec_t w;
    bit done [DIRECTED_STEPS + 1];
    int status;
    longint dist2;
    int steps;
    int waited;
    bit unit_done;

    // model outcome of each step
    simplex.count = 0;
    direction[0] = make_vector(DIRECTION_FIRST, 0, 0);
    steps = 0;
    done[0] = 0;
    while (!done[steps] && steps < directed_steps(query)) begin
      steps++;
      w = directed_point(query, steps);
      direction[steps] = direction[steps - 1];
      model_step(simplex, direction[steps], w, DIRECTED_P, steps, 32, 0, done[steps], status, dist2);
    end

    // Each query must end at its last step without progress, or it no longer reaches the tests above.
    if (!done[steps] || steps != directed_steps(query) || status != STATUS_SEPARATED
        || simplex.p[0].x == w.x && simplex.p[0].y == w.y && simplex.p[0].z == w.z) begin
      $display("ERROR directed query %0d: the model no longer ends it without progress", query);
      errors++;
    end

    for (int step = 1; step <= steps; step++) begin
      w = directed_point(query, step);
      job_thread = 3'd0;
      job_kind = 2'd0;
      job_iter = 8'(step);
      job_cap = 8'd32;
      job_tol = 16'd0;
      job_dx = 24'(direction[step - 1].x);
      job_dy = 24'(direction[step - 1].y);
      job_dz = 24'(direction[step - 1].z);
      job_wx = 17'(w.x);
      job_wy = 17'(w.y);
      job_wz = 17'(w.z);
      job_p = 42'(DIRECTED_P);
      job_valid = 1'b1;
      while (!job_ready)
        @(negedge clk);
      @(negedge clk);
      job_valid = 1'b0;

      waited = 0;
      while (!step_valid && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      if (!step_valid) begin
        $display("ERROR directed query %0d step %0d: no step outcome", query, step);
        errors++;
        return;
      end

      unit_done = step_done;
      if (step_done != done[step]) begin
        $display("ERROR directed query %0d step %0d: done %0d, expected %0d", query, step, step_done, done[step]);
        errors++;
      end else if (!done[step] && (longint'(step_dx) != direction[step].x || longint'(step_dy) != direction[step].y
          || longint'(step_dz) != direction[step].z)) begin
        $display("ERROR directed query %0d step %0d: direction %0d %0d %0d, expected %0d %0d %0d", query, step,
            step_dx, step_dy, step_dz, direction[step].x, direction[step].y, direction[step].z);
        errors++;
      end
      @(negedge clk);
      if (unit_done)
        break;
      if (done[step])
        return;
    end

    // result
    res_ready = 1'b1;
    waited = 0;
    while (!res_valid && waited < 1000) begin
      @(negedge clk);
      waited++;
    end
    if (!res_valid) begin
      $display("ERROR directed query %0d: no result", query);
      errors++;
    end else if (int'(res_status) != status || longint'(res_dist2) != dist2
        || int'(res_iter) != int'(job_iter)) begin
      $display("ERROR directed query %0d: result status %0d dist2 %0d iterations %0d, expected %0d %0d %0d", query,
          res_status, res_dist2, res_iter, status, dist2, job_iter);
      errors++;
    end
    @(negedge clk);
    res_ready = 1'b0;
  endtask

  // query start
  task automatic start_query(input int thread);
    thread_state[thread] = THREAD_READY;
    thread_mode[thread] = random_percent(70) ? MODE_HULLS : MODE_POINTS;
    if (queries_started % 40 == 7)
      thread_mode[thread] = MODE_CLAMP;
    model_simplex[thread].count = 0;
    model_direction[thread] = make_vector(DIRECTION_FIRST, 0, 0);
    iteration[thread] = 1;
    if (thread_mode[thread] == MODE_HULLS) begin
      make_hulls(thread);
      cap[thread] = random_percent(85) ? 32 : int'(random_range(0, 6));
      tolerance[thread] = random_percent(70) ? 0 : random_range(0, 200);
    end else if (thread_mode[thread] == MODE_POINTS) begin
      cap[thread] = int'(random_range(0, 12));
      tolerance[thread] = random_percent(50) ? 0 : random_range(0, 65535);
    end else begin
      cap[thread] = 4;
      tolerance[thread] = 0;
    end
    queries_started++;
  endtask

  // job for the thread's current iteration, with the model's expectation
  task automatic make_job(input int thread);
    vec_t a;
    vec_t b;
    vec_t w;
    longint ha;
    longint hb;
    longint p;
    bit done;
    int status;
    longint dist2;
    int count_before;

    job_thread = 3'(thread);
    job_iter = 8'(iteration[thread]);
    job_cap = 8'(cap[thread]);
    job_tol = 16'(tolerance[thread]);
    job_dx = 24'(model_direction[thread].x);
    job_dy = 24'(model_direction[thread].y);
    job_dz = 24'(model_direction[thread].z);
    job_kind = 2'd0;
    count_before = model_simplex[thread].count;

    if (thread_mode[thread] == MODE_HULLS) begin
      support(hull_a[thread], hull_a_count[thread], model_direction[thread], a, ha);
      support(hull_b[thread], hull_b_count[thread], negate3(model_direction[thread]), b, hb);
      w = subtract3(a, b);
      p = ha + hb;
    end else if (thread_mode[thread] == MODE_POINTS) begin
      w = clip_w(random_w(thread));
      p = dot3(model_direction[thread], w);
      if (random_percent(20))
        p = p + random_range(-300, 300);
    end else begin
      w = clamp_point(iteration[thread]);
      p = dot3(model_direction[thread], w);
    end

    job_wx = 17'(w.x);
    job_wy = 17'(w.y);
    job_wz = 17'(w.z);
    job_p = 42'(p);

    if (iteration[thread] == 1 && thread_mode[thread] != MODE_CLAMP && random_percent(2)) begin
      job_kind = 2'd2;
      expected_done[thread] = 1;
      expected_status[thread] = STATUS_BAD_QUERY;
      expected_dist2[thread] = 0;
      expected_iterations[thread] = 0;
      step_category[thread] = OUTCOME_EARLY;
    end else if (thread_mode[thread] != MODE_CLAMP && random_percent(2)) begin
      job_kind = 2'd1;
      expected_done[thread] = 1;
      expected_status[thread] = STATUS_TAG_ERROR;
      expected_dist2[thread] = 0;
      expected_iterations[thread] = iteration[thread];
      step_category[thread] = OUTCOME_EARLY;
    end else begin
      model_step(model_simplex[thread], model_direction[thread], w, p, iteration[thread], cap[thread],
          tolerance[thread], done, status, dist2);
      expected_done[thread] = done;
      expected_direction[thread] = model_direction[thread];
      expected_status[thread] = status;
      expected_dist2[thread] = dist2;
      expected_iterations[thread] = iteration[thread];
      if (!done)
        step_category[thread] = OUTCOME_NEXT;
      else if (status == STATUS_SEPARATED)
        step_category[thread] = OUTCOME_SEPARATED;
      else if (status == STATUS_COLLISION)
        step_category[thread] = OUTCOME_COLLISION;
      else
        step_category[thread] = OUTCOME_CAP;
      if (thread_mode[thread] == MODE_CLAMP && iteration[thread] == 3) begin
        if (!done && model_direction[thread].x == -64'sd8388607 && model_direction[thread].y == 0
            && model_direction[thread].z == 0)
          clamp_seen++;
        else begin
          $display("ERROR clamp case: model gives status %0d direction %0d %0d %0d", status,
              model_direction[thread].x, model_direction[thread].y, model_direction[thread].z);
          errors++;
        end
      end
      if (hull_a[thread][0].x == -59000 && hull_a_count[thread] == 3 && hull_b_count[thread] == 1
          && thread_mode[thread] == MODE_HULLS && cap[thread] == 32 && done) begin
        thin_triangle_seen++;
        if (status != STATUS_SEPARATED || dist2 != 25) begin
          $display("ERROR thin triangle: model gives status %0d dist2 %0d, the specification 25", status, dist2);
          errors++;
        end
      end
    end
    step_category[thread] = step_category[thread] + 5 * (count_before > 3 ? 3 : count_before);
  endtask

  // checks
  task automatic check_step();
    int thread;
    int latency;
    int category;
    thread = int'(step_thread);
    if (thread_state[thread] != THREAD_WAIT_STEP) begin
      $display("ERROR cycle %0d: step outcome for thread %0d, which has no step in flight", cycle, thread);
      errors++;
      return;
    end

    latency = cycle - step_start[thread];
    category = step_category[thread];
    category_cycles[category / 5][category % 5] += latency;
    category_steps[category / 5][category % 5]++;
    outcome_seen[category % 5]++;
    if (latency > maximum_step)
      maximum_step = latency;
    if (thread_mode[thread] == MODE_HULLS) begin
      hull_busy += latency;
      hull_steps++;
    end

    if (step_done != expected_done[thread]) begin
      $display("ERROR cycle %0d thread %0d iteration %0d: done %0d, expected %0d", cycle, thread, iteration[thread],
          step_done, expected_done[thread]);
      errors++;
    end

    if (!expected_done[thread]) begin
      if (longint'(step_dx) != expected_direction[thread].x || longint'(step_dy) != expected_direction[thread].y
          || longint'(step_dz) != expected_direction[thread].z) begin
        $display("ERROR cycle %0d thread %0d iteration %0d: direction %0d %0d %0d, expected %0d %0d %0d", cycle,
            thread, iteration[thread], step_dx, step_dy, step_dz, expected_direction[thread].x,
            expected_direction[thread].y, expected_direction[thread].z);
        errors++;
      end
      iteration[thread]++;
      thread_state[thread] = THREAD_READY;
    end else begin
      thread_state[thread] = THREAD_WAIT_RESULT;
    end
    last_progress = cycle;
  endtask

  task automatic check_result();
    int thread;
    thread = int'(res_thread);
    if (thread_state[thread] != THREAD_WAIT_RESULT) begin
      $display("ERROR cycle %0d: result for thread %0d, which expects none", cycle, thread);
      errors++;
      return;
    end

    if (int'(res_status) != expected_status[thread] || longint'(res_dist2) != expected_dist2[thread]
        || int'(res_iter) != expected_iterations[thread]) begin
      $display("ERROR cycle %0d thread %0d: result status %0d dist2 %0d iterations %0d, expected %0d %0d %0d", cycle,
          thread, res_status, res_dist2, res_iter, expected_status[thread], expected_dist2[thread],
          expected_iterations[thread]);
      errors++;
    end

    queries_finished++;
    thread_state[thread] = THREAD_IDLE;
    last_progress = cycle;
  endtask

  // stimulus, sampled and driven at the falling edge
  int seed = 1;
  int job_owner;
  bit job_transfer = 0;
  int candidates [THREADS];
  int candidate_count;
  int pick;
  int ready_hold = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'h2545f4914f6cdd1d);
    void'($value$plusargs("queries=%d", query_limit));
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 5; j++) begin
        category_cycles[i][j] = 0;
        category_steps[i][j] = 0;
      end
    end
    for (int j = 0; j < 5; j++)
      outcome_seen[j] = 0;

    job_valid = 1'b0;
    job_thread = '0;
    job_kind = '0;
    job_iter = '0;
    job_cap = '0;
    job_tol = '0;
    job_dx = '0;
    job_dy = '0;
    job_dz = '0;
    job_wx = '0;
    job_wy = '0;
    job_wz = '0;
    job_p = '0;
    res_ready = 1'b0;
    for (int t = 0; t < THREADS; t++)
      thread_state[t] = THREAD_IDLE;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    for (int query = 0; query < DIRECTED_QUERIES; query++)
      run_directed(query);

    forever begin
      @(negedge clk);
      cycle++;

      if (perf_busy)
        busy_cycles++;

      if (perf_step)
        steps_seen++;

      // a job taken at the last rising edge
      if (job_transfer) begin
        thread_state[job_owner] = THREAD_WAIT_STEP;
        step_start[job_owner] = cycle - 1;
        job_valid = 1'b0;
        job_transfer = 0;
      end

      if (step_valid)
        check_step();

      // results, with random backpressure and long stalls that fill the result queue
      if (ready_hold > 0)
        ready_hold--;
      else if (random_percent(1))
        ready_hold = int'(random_range(50, 400));
      res_ready = ready_hold == 0 && random_percent(70);
      if (res_valid && res_ready)
        check_result();

      // new queries
      for (int t = 0; t < THREADS; t++) begin
        if (thread_state[t] == THREAD_IDLE && queries_started < query_limit)
          start_query(t);
      end

      // next job, from a random ready thread
      if (!job_valid) begin
        candidate_count = 0;
        for (int t = 0; t < THREADS; t++) begin
          if (thread_state[t] == THREAD_READY) begin
            candidates[candidate_count] = t;
            candidate_count++;
          end
        end
        if (candidate_count > 0 && random_percent(90)) begin
          pick = candidates[int'(random_range(0, candidate_count - 1))];
          make_job(pick);
          job_owner = pick;
          thread_state[pick] = THREAD_WAIT_STEP;
          job_valid = 1'b1;
        end
      end

      job_transfer = job_valid && job_ready;

      if (queries_finished == query_limit)
        break;

      if (cycle - last_progress > 5000) begin
        $display("ERROR watchdog: no progress since cycle %0d", last_progress);
        errors++;
        break;
      end
    end

    repeat (50) @(negedge clk);
    if (res_valid || step_valid) begin
      $display("ERROR unit still offers an outcome after the last query");
      errors++;
    end

    $display("queries %0d, steps %0d, busy cycles %0d", queries_finished, steps_seen, busy_cycles);
    $display("FIGURE johnson_cycles_per_step %0.2f", real'(busy_cycles) / real'(steps_seen));
    $display("FIGURE johnson_cycles_per_hull_step %0.2f", real'(hull_busy) / real'(hull_steps));
    $display("longest step %0d cycles, thin triangles %0d, clamped normals %0d", maximum_step, thin_triangle_seen,
        clamp_seen);
    $display("outcomes: next %0d separated %0d collision %0d cap %0d early %0d", outcome_seen[0], outcome_seen[1],
        outcome_seen[2], outcome_seen[3], outcome_seen[4]);
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (category_steps[i][j] > 0)
          $display("  simplex %0d outcome %0d: %0d steps, %0.2f cycles", i, j, category_steps[i][j],
              real'(category_cycles[i][j]) / real'(category_steps[i][j]));
      end
    end

    if (thin_triangle_seen == 0 || clamp_seen == 0 || outcome_seen[OUTCOME_CAP] == 0
        || outcome_seen[OUTCOME_COLLISION] == 0 || outcome_seen[OUTCOME_SEPARATED] == 0
        || outcome_seen[OUTCOME_EARLY] == 0) begin
      $display("ERROR a required case was not reached");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

  // progress on the clock alone
  initial begin
    #(4000000);
    $display("BENCH FAIL: time limit");
    $error("time limit");
    $finish;
  end

endmodule
