// Thread scheduler: eight thread contexts, each carrying one query through its support steps.
// A thread scans hull A with its direction d and hull B with -d, then queues a Johnson job with w = a - b and
// p = ha + hb and waits for the next direction or the end. Scans and Johnson jobs are picked round-robin over the
// threads, and results leave through a two-entry queue as the result credits allow.
module gjk_thread_sched
  import gjk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // query intake
  input  logic query_valid,
  input  logic [63:0] query_data,
  input  logic [7:0] cfg_iter_cap,
  input  logic [15:0] cfg_tolerance,
  output logic thread_freed,

  // result output
  output logic result_send,
  output logic [62:0] result_fields,
  input  logic result_credit,

  // scan jobs
  output logic [LANES-1:0] lane_job_valid,
  input  logic [LANES-1:0] lane_job_ready,
  output logic [2:0] lane_job_thread,
  output logic lane_job_hull,
  output logic [9:0] lane_job_addr,
  output logic [6:0] lane_job_last,
  output logic signed [23:0] lane_job_dx,
  output logic signed [23:0] lane_job_dy,
  output logic signed [23:0] lane_job_dz,
  output logic lane_job_tag_valid,
  output logic [15:0] lane_job_tag,

  // scan results
  input  logic [LANES-1:0] lane_res_valid,
  input  logic [LANES-1:0][2:0] lane_res_thread,
  input  logic [LANES-1:0] lane_res_hull,
  input  logic [LANES-1:0][40:0] lane_res_max,
  input  logic [LANES-1:0][47:0] lane_res_vertex,
  input  logic [LANES-1:0][15:0] lane_res_tag,
  input  logic [LANES-1:0] lane_res_tag_error,

  // Johnson jobs
  output logic johnson_job_valid,
  input  logic johnson_job_ready,
  output logic [2:0] johnson_job_thread,
  output logic [1:0] johnson_job_kind,
  output logic [7:0] johnson_job_iter,
  output logic [7:0] johnson_job_cap,
  output logic [15:0] johnson_job_tol,
  output logic signed [23:0] johnson_job_dx,
  output logic signed [23:0] johnson_job_dy,
  output logic signed [23:0] johnson_job_dz,
  output logic signed [16:0] johnson_job_wx,
  output logic signed [16:0] johnson_job_wy,
  output logic signed [16:0] johnson_job_wz,
  output logic signed [41:0] johnson_job_p,

  // step outcomes
  input  logic step_valid,
  input  logic [2:0] step_thread,
  input  logic step_done,
  input  logic signed [23:0] step_dx,
  input  logic signed [23:0] step_dy,
  input  logic signed [23:0] step_dz,

  // final results
  input  logic res_valid,
  output logic res_ready,
  input  logic [2:0] res_thread,
  input  logic [2:0] res_status,
  input  logic [35:0] res_dist2,
  input  logic [7:0] res_iter
);

  // thread phases, one-hot per thread, all zero when free
  logic [THREADS-1:0] in_scan;
  logic [THREADS-1:0] in_wait;
  logic [THREADS-1:0] in_step;
  logic [THREADS-1:0] in_end;
  logic [THREADS-1:0] thread_busy;

  // scan state
  logic [THREADS-1:0] issued_a;
  logic [THREADS-1:0] issued_b;
  logic [THREADS-1:0] done_a;
  logic [THREADS-1:0] done_b;
  logic [THREADS-1:0] scan_error;
  logic [THREADS-1:0] bad_query;
  logic [THREADS-1:0] tag_valid_a;
  logic [THREADS-1:0] tag_valid_b;

  // thread contexts
  logic [9:0] address_a [THREADS];
  logic [6:0] last_a [THREADS];
  logic [9:0] address_b [THREADS];
  logic [6:0] last_b [THREADS];
  logic [15:0] query_tag [THREADS];
  logic [7:0] iteration_cap [THREADS];
  logic [15:0] tolerance [THREADS];
  logic signed [23:0] direction_x [THREADS];
  logic signed [23:0] direction_y [THREADS];
  logic signed [23:0] direction_z [THREADS];
  logic [7:0] iteration [THREADS];
  logic signed [40:0] support_a [THREADS];
  logic [47:0] vertex_a [THREADS];
  logic [15:0] tag_a [THREADS];
  logic signed [40:0] support_b [THREADS];
  logic [47:0] vertex_b [THREADS];
  logic [15:0] tag_b [THREADS];

  // events of this cycle
  logic [THREADS-1:0] intake;
  logic [THREADS-1:0] scan_pick;
  logic [THREADS-1:0] result_a;
  logic [THREADS-1:0] result_b;
  logic [THREADS-1:0] error_a;
  logic [THREADS-1:0] error_b;
  logic [THREADS-1:0] johnson_pick;
  logic [THREADS-1:0] step_event;
  logic [THREADS-1:0] finish;
  logic query_bad;

  // scan issue
  logic [THREADS-1:0] needs_scan;
  logic [2:0] scan_pointer;
  logic [2:0] scan_thread;
  logic scan_found;
  logic scan_hull;
  logic select_valid;
  logic [2:0] select_thread;
  logic select_hull;
  logic select_load;
  logic issue_valid;
  logic issue_load;
  logic issue_sent;
  localparam int LANE_BITS = $clog2(LANES + 1);
  logic [LANE_BITS-1:0] lane_pointer;
  logic [LANE_BITS-1:0] lane_chosen;

  // Johnson issue
  logic [2:0] johnson_pointer;
  logic [2:0] johnson_thread;
  logic johnson_found;
  logic johnson_select_valid;
  logic [2:0] johnson_select_thread;
  logic johnson_select_load;
  logic johnson_job_load;

  // result queue
  logic [62:0] queue_word [2];
  logic [1:0] queue_count;
  logic queue_read;
  logic queue_write;
  logic [2:0] credits;
  logic [2:0] free_thread;
  logic free_found;

  // The first request at or above the pointer, else the first request: two flat priority encoders rather than a
  // chain that starts at the pointer.
  function automatic logic [2:0] round_robin(input logic [THREADS-1:0] request, input logic [2:0] pointer);
    logic [THREADS-1:0] upper;
    logic [2:0] first;
    logic [2:0] first_upper;
    upper = request & ({THREADS{1'b1}} << pointer);
    first = 3'd0;
    first_upper = 3'd0;
    for (int thread = THREADS - 1; thread >= 0; thread--) begin
      if (request[thread]) begin
        first = 3'(thread);
      end
      if (upper[thread]) begin
        first_upper = 3'(thread);
      end
    end
    return |upper ? first_upper : first;
  endfunction

  assign thread_busy = in_scan | in_wait | in_step | in_end;

  // query intake
  always_comb begin
    free_found = 1'b0;
    free_thread = 3'd0;
    for (int thread = THREADS - 1; thread >= 0; thread--) begin
      if (!thread_busy[thread]) begin
        free_found = 1'b1;
        free_thread = 3'(thread);
      end
    end
  end

  assign query_bad = query_data[47:34] != 14'd0;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      intake[thread] = query_valid && free_found && free_thread == 3'(thread);
    end
  end

  // lane results by thread and hull
  always_comb begin
    result_a = '0;
    result_b = '0;
    error_a = '0;
    error_b = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_res_valid[lane] && !lane_res_hull[lane]) begin
        result_a[lane_res_thread[lane]] = 1'b1;
        error_a[lane_res_thread[lane]] = lane_res_tag_error[lane];
      end
      if (lane_res_valid[lane] && lane_res_hull[lane]) begin
        result_b[lane_res_thread[lane]] = 1'b1;
        error_b[lane_res_thread[lane]] = lane_res_tag_error[lane];
      end
    end
  end

  // step outcomes and finished queries by thread
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      step_event[thread] = step_valid && step_thread == 3'(thread);
      finish[thread] = res_valid && res_ready && res_thread == 3'(thread);
    end
  end

  // per-thread registers, clocked only when written
  for (genvar thread = 0; thread < THREADS; thread++) begin : context_block
    logic query_clk;
    logic direction_clk;
    logic result_a_clk;
    logic result_b_clk;
    logic direction_load;
    logic [9:0] address_a_q;
    logic [6:0] last_a_q;
    logic [9:0] address_b_q;
    logic [6:0] last_b_q;
    logic [15:0] query_tag_q;
    logic [7:0] iteration_cap_q;
    logic [15:0] tolerance_q;
    logic signed [23:0] direction_x_q;
    logic signed [23:0] direction_y_q;
    logic signed [23:0] direction_z_q;
    logic [7:0] iteration_q;
    logic signed [40:0] support_a_q;
    logic [47:0] vertex_a_q;
    logic [15:0] tag_a_q;
    logic signed [40:0] support_b_q;
    logic [47:0] vertex_b_q;
    logic [15:0] tag_b_q;
    logic signed [40:0] lane_support_a;
    logic [47:0] lane_vertex_a;
    logic [15:0] lane_tag_a;
    logic signed [40:0] lane_support_b;
    logic [47:0] lane_vertex_b;
    logic [15:0] lane_tag_b;

    // query fields
    gjk_clock_gate u_query_gate (
      .clk(clk),
      .enable(intake[thread]),
      .test_enable(test_enable),
      .gated_clk(query_clk)
    );

    always_ff @(posedge query_clk) begin
      address_a_q <= query_data[9:0];
      last_a_q <= query_data[16:10];
      address_b_q <= query_data[26:17];
      last_b_q <= query_data[33:27];
      query_tag_q <= query_data[63:48];
      iteration_cap_q <= cfg_iter_cap;
      tolerance_q <= cfg_tolerance;
    end

    // direction and iteration number
    assign direction_load = intake[thread] || (step_event[thread] && !step_done);

    gjk_clock_gate u_direction_gate (
      .clk(clk),
      .enable(direction_load),
      .test_enable(test_enable),
      .gated_clk(direction_clk)
    );

    always_ff @(posedge direction_clk) begin
      if (intake[thread]) begin
        direction_x_q <= DIRECTION_LIMIT;
        direction_y_q <= 24'sd0;
        direction_z_q <= 24'sd0;
        iteration_q <= 8'd1;
      end else begin
        direction_x_q <= step_dx;
        direction_y_q <= step_dy;
        direction_z_q <= step_dz;
        iteration_q <= iteration_q + 8'd1;
      end
    end

    // support results; a later scan reports the latched tag again
    always_comb begin
      lane_support_a = '0;
      lane_vertex_a = '0;
      lane_tag_a = '0;
      lane_support_b = '0;
      lane_vertex_b = '0;
      lane_tag_b = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_res_valid[lane] && lane_res_thread[lane] == 3'(thread) && !lane_res_hull[lane]) begin
          lane_support_a = lane_support_a | lane_res_max[lane];
          lane_vertex_a = lane_vertex_a | lane_res_vertex[lane];
          lane_tag_a = lane_tag_a | lane_res_tag[lane];
        end
        if (lane_res_valid[lane] && lane_res_thread[lane] == 3'(thread) && lane_res_hull[lane]) begin
          lane_support_b = lane_support_b | lane_res_max[lane];
          lane_vertex_b = lane_vertex_b | lane_res_vertex[lane];
          lane_tag_b = lane_tag_b | lane_res_tag[lane];
        end
      end
    end

    gjk_clock_gate u_result_a_gate (
      .clk(clk),
      .enable(result_a[thread]),
      .test_enable(test_enable),
      .gated_clk(result_a_clk)
    );

    gjk_clock_gate u_result_b_gate (
      .clk(clk),
      .enable(result_b[thread]),
      .test_enable(test_enable),
      .gated_clk(result_b_clk)
    );

    always_ff @(posedge result_a_clk) begin
      support_a_q <= lane_support_a;
      vertex_a_q <= lane_vertex_a;
      tag_a_q <= lane_tag_a;
    end

    always_ff @(posedge result_b_clk) begin
      support_b_q <= lane_support_b;
      vertex_b_q <= lane_vertex_b;
      tag_b_q <= lane_tag_b;
    end

    assign address_a[thread] = address_a_q;
    assign last_a[thread] = last_a_q;
    assign address_b[thread] = address_b_q;
    assign last_b[thread] = last_b_q;
    assign query_tag[thread] = query_tag_q;
    assign iteration_cap[thread] = iteration_cap_q;
    assign tolerance[thread] = tolerance_q;
    assign direction_x[thread] = direction_x_q;
    assign direction_y[thread] = direction_y_q;
    assign direction_z[thread] = direction_z_q;
    assign iteration[thread] = iteration_q;
    assign support_a[thread] = support_a_q;
    assign vertex_a[thread] = vertex_a_q;
    assign tag_a[thread] = tag_a_q;
    assign support_b[thread] = support_b_q;
    assign vertex_b[thread] = vertex_b_q;
    assign tag_b[thread] = tag_b_q;
  end

  // thread state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_scan <= '0;
      in_wait <= '0;
      in_step <= '0;
      in_end <= '0;
      issued_a <= '0;
      issued_b <= '0;
      done_a <= '0;
      done_b <= '0;
      scan_error <= '0;
      bad_query <= '0;
      tag_valid_a <= '0;
      tag_valid_b <= '0;
    end else begin
      for (int thread = 0; thread < THREADS; thread++) begin
        if (intake[thread]) begin
          in_scan[thread] <= !query_bad;
          in_wait[thread] <= query_bad;
          bad_query[thread] <= query_bad;
          issued_a[thread] <= 1'b0;
          issued_b[thread] <= 1'b0;
          done_a[thread] <= 1'b0;
          done_b[thread] <= 1'b0;
          scan_error[thread] <= 1'b0;
          tag_valid_a[thread] <= 1'b0;
          tag_valid_b[thread] <= 1'b0;
        end

        if (scan_pick[thread] && scan_hull) begin
          issued_b[thread] <= 1'b1;
        end
        if (scan_pick[thread] && !scan_hull) begin
          issued_a[thread] <= 1'b1;
        end

        if (result_a[thread]) begin
          done_a[thread] <= 1'b1;
          tag_valid_a[thread] <= 1'b1;
        end
        if (result_b[thread]) begin
          done_b[thread] <= 1'b1;
          tag_valid_b[thread] <= 1'b1;
        end
        if ((result_a[thread] && error_a[thread]) || (result_b[thread] && error_b[thread])) begin
          scan_error[thread] <= 1'b1;
        end

        // both scans back
        if (in_scan[thread] && done_a[thread] && done_b[thread]) begin
          in_scan[thread] <= 1'b0;
          in_wait[thread] <= 1'b1;
        end

        if (johnson_pick[thread]) begin
          in_wait[thread] <= 1'b0;
          in_step[thread] <= 1'b1;
        end

        // next iteration or end
        if (step_event[thread]) begin
          in_step[thread] <= 1'b0;
          in_end[thread] <= step_done;
          in_scan[thread] <= !step_done;
          issued_a[thread] <= 1'b0;
          issued_b[thread] <= 1'b0;
          done_a[thread] <= 1'b0;
          done_b[thread] <= 1'b0;
        end

        if (finish[thread]) begin
          in_end[thread] <= 1'b0;
        end
      end
    end
  end

  // scan pick, round-robin, hull A before hull B of the same thread
  assign needs_scan = in_scan & ~(issued_a & issued_b);
  assign scan_found = |needs_scan;
  assign scan_thread = round_robin(needs_scan, scan_pointer);

  assign scan_hull = issued_a[scan_thread];
  assign issue_sent = |(lane_job_valid & lane_job_ready);
  assign issue_load = !issue_valid || issue_sent;
  assign select_load = !select_valid || issue_load;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      scan_pick[thread] = select_load && scan_found && scan_thread == 3'(thread);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      scan_pointer <= 3'd0;
    end else if (select_load) begin
      select_valid <= scan_found;
      if (scan_found) begin
        scan_pointer <= scan_hull ? scan_thread + 3'd1 : scan_thread;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      select_thread <= scan_thread;
      select_hull <= scan_hull;
    end
  end

  // scan job register, direction negated for hull B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (issue_load) begin
      issue_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_load) begin
      lane_job_thread <= select_thread;
      lane_job_hull <= select_hull;
      if (select_hull) begin
        lane_job_addr <= address_b[select_thread];
        lane_job_last <= last_b[select_thread];
        lane_job_dx <= -direction_x[select_thread];
        lane_job_dy <= -direction_y[select_thread];
        lane_job_dz <= -direction_z[select_thread];
        lane_job_tag_valid <= tag_valid_b[select_thread];
        lane_job_tag <= tag_b[select_thread];
      end else begin
        lane_job_addr <= address_a[select_thread];
        lane_job_last <= last_a[select_thread];
        lane_job_dx <= direction_x[select_thread];
        lane_job_dy <= direction_y[select_thread];
        lane_job_dz <= direction_z[select_thread];
        lane_job_tag_valid <= tag_valid_a[select_thread];
        lane_job_tag <= tag_a[select_thread];
      end
    end
  end

  // lane choice: the first ready lane from the pointer on, so that the two scans of a thread go to different lanes
  always_comb begin
    lane_chosen = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_job_ready[lane]) begin
        lane_chosen = LANE_BITS'(lane);
      end
    end
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_job_ready[lane] && LANE_BITS'(lane) >= lane_pointer) begin
        lane_chosen = LANE_BITS'(lane);
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lane_job_valid[lane] = issue_valid && lane_job_ready[lane] && lane_chosen == LANE_BITS'(lane);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_pointer <= '0;
    end else if (issue_sent) begin
      lane_pointer <= lane_chosen == LANE_BITS'(LANES - 1) ? '0 : lane_chosen + 1'b1;
    end
  end

  // Johnson pick, round-robin
  assign johnson_found = |in_wait;
  assign johnson_thread = round_robin(in_wait, johnson_pointer);

  assign johnson_job_load = !johnson_job_valid || johnson_job_ready;
  assign johnson_select_load = !johnson_select_valid || johnson_job_load;

  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      johnson_pick[thread] = johnson_select_load && johnson_found && johnson_thread == 3'(thread);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      johnson_select_valid <= 1'b0;
      johnson_pointer <= 3'd0;
    end else if (johnson_select_load) begin
      johnson_select_valid <= johnson_found;
      if (johnson_found) begin
        johnson_pointer <= johnson_thread + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (johnson_select_load) begin
      johnson_select_thread <= johnson_thread;
    end
  end

  // Johnson job register: w = a - b, p = ha + hb
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      johnson_job_valid <= 1'b0;
    end else if (johnson_job_load) begin
      johnson_job_valid <= johnson_select_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (johnson_job_load) begin
      johnson_job_thread <= johnson_select_thread;
      if (bad_query[johnson_select_thread]) begin
        johnson_job_kind <= KIND_BAD_QUERY;
        johnson_job_iter <= 8'd0;
      end else if (scan_error[johnson_select_thread]) begin
        johnson_job_kind <= KIND_TAG_ERROR;
        johnson_job_iter <= iteration[johnson_select_thread];
      end else begin
        johnson_job_kind <= KIND_STEP;
        johnson_job_iter <= iteration[johnson_select_thread];
      end
      johnson_job_cap <= iteration_cap[johnson_select_thread];
      johnson_job_tol <= tolerance[johnson_select_thread];
      johnson_job_dx <= direction_x[johnson_select_thread];
      johnson_job_dy <= direction_y[johnson_select_thread];
      johnson_job_dz <= direction_z[johnson_select_thread];
      johnson_job_wx <= 17'($signed(vertex_a[johnson_select_thread][15:0]))
                        - 17'($signed(vertex_b[johnson_select_thread][15:0]));
      johnson_job_wy <= 17'($signed(vertex_a[johnson_select_thread][31:16]))
                        - 17'($signed(vertex_b[johnson_select_thread][31:16]));
      johnson_job_wz <= 17'($signed(vertex_a[johnson_select_thread][47:32]))
                        - 17'($signed(vertex_b[johnson_select_thread][47:32]));
      johnson_job_p <= 42'(support_a[johnson_select_thread]) + 42'(support_b[johnson_select_thread]);
    end
  end

  // result queue
  assign res_ready = queue_count != 2'd2;
  assign queue_write = res_valid && res_ready;
  assign queue_read = queue_count != 2'd0 && credits != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + 2'(queue_write) - 2'(queue_read);
    end
  end

  // entry 0 is the head
  always_ff @(posedge clk) begin
    if (queue_read) begin
      queue_word[0] <= queue_word[1];
    end
    if (queue_write && (queue_count == 2'd0 || (queue_count == 2'd1 && queue_read))) begin
      queue_word[0] <= {query_tag[res_thread], res_status, res_iter, res_dist2};
    end
    if (queue_write && queue_count == 2'd1 && !queue_read) begin
      queue_word[1] <= {query_tag[res_thread], res_status, res_iter, res_dist2};
    end
  end

  // result credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(RESULT_CREDITS);
    end else begin
      credits <= credits + 3'(result_credit) - 3'(queue_read);
    end
  end

  assign result_send = queue_read;
  // result word without its reserved bit 47
  assign result_fields = queue_word[0];
  assign thread_freed = |finish;

endmodule
