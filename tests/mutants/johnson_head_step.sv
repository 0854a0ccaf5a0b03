// One-step comparison of gjk_johnson with its copy that flips bit 9 of the held simplex head, for the formal run
module johnson_head_step (
  input logic clk,
  input logic rst_n,
  input logic job_valid,
  input logic [2:0] job_thread,
  input logic [1:0] job_kind,
  input logic [7:0] job_iter,
  input logic [7:0] job_cap,
  input logic [15:0] job_tol,
  input logic signed [23:0] job_dx,
  input logic signed [23:0] job_dy,
  input logic signed [23:0] job_dz,
  input logic signed [16:0] job_wx,
  input logic signed [16:0] job_wy,
  input logic signed [16:0] job_wz,
  input logic signed [41:0] job_p,
  input logic res_ready,
  input logic [63:0] simplex_rdata
);

  // outputs of the original unit and of the copy
  typedef struct packed {
    logic job_ready;
    logic step_valid;
    logic [2:0] step_thread;
    logic step_done;
    logic signed [23:0] step_dx;
    logic signed [23:0] step_dy;
    logic signed [23:0] step_dz;
    logic res_valid;
    logic [2:0] res_thread;
    logic [2:0] res_status;
    logic [35:0] res_dist2;
    logic [7:0] res_iter;
    logic simplex_ce;
    logic simplex_we;
    logic [6:0] simplex_addr;
    logic [63:0] simplex_wdata;
    logic perf_step;
    logic perf_busy;
  } ports_t;

  ports_t original;
  ports_t mutant;

  gjk_johnson u_original (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid),
    .job_ready(original.job_ready),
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
    .step_valid(original.step_valid),
    .step_thread(original.step_thread),
    .step_done(original.step_done),
    .step_dx(original.step_dx),
    .step_dy(original.step_dy),
    .step_dz(original.step_dz),
    .res_valid(original.res_valid),
    .res_ready(res_ready),
    .res_thread(original.res_thread),
    .res_status(original.res_status),
    .res_dist2(original.res_dist2),
    .res_iter(original.res_iter),
    .simplex_ce(original.simplex_ce),
    .simplex_we(original.simplex_we),
    .simplex_addr(original.simplex_addr),
    .simplex_wdata(original.simplex_wdata),
    .simplex_rdata(simplex_rdata),
    .perf_step(original.perf_step),
    .perf_busy(original.perf_busy)
  );

  gjk_johnson_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .job_valid(job_valid),
    .job_ready(mutant.job_ready),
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
    .step_valid(mutant.step_valid),
    .step_thread(mutant.step_thread),
    .step_done(mutant.step_done),
    .step_dx(mutant.step_dx),
    .step_dy(mutant.step_dy),
    .step_dz(mutant.step_dz),
    .res_valid(mutant.res_valid),
    .res_ready(res_ready),
    .res_thread(mutant.res_thread),
    .res_status(mutant.res_status),
    .res_dist2(mutant.res_dist2),
    .res_iter(mutant.res_iter),
    .simplex_ce(mutant.simplex_ce),
    .simplex_we(mutant.simplex_we),
    .simplex_addr(mutant.simplex_addr),
    .simplex_wdata(mutant.simplex_wdata),
    .simplex_rdata(simplex_rdata),
    .perf_step(mutant.perf_step),
    .perf_busy(mutant.perf_busy)
  );

  // the head was loaded at the last edge
  logic loaded_before;

  always_ff @(posedge clk) begin
    loaded_before <= u_original.return_valid && u_original.return_word == 2'd0;
  end

  // The relation kept between the two units. Every register is equal except three groups, which are equal
  // only where they are used: the head after a load, the multiplier stage while it holds a valid operation,
  // and the NORM stage input while it is valid.
  logic same_control;
  logic same_data;
  logic same_divider;
  logic same_pipeline;
  logic same_products;
  logic same_operands;
  logic same_state;

  assign same_control = u_original.running == u_mutant.running
      && u_original.program_counter == u_mutant.program_counter
      && u_original.instruction == u_mutant.instruction
      && u_original.select_a == u_mutant.select_a
      && u_original.select_b == u_mutant.select_b
      && u_original.rotation == u_mutant.rotation
      && u_original.final_select == u_mutant.final_select
      && u_original.thread == u_mutant.thread
      && u_original.iteration == u_mutant.iteration
      && u_original.at_cap == u_mutant.at_cap
      && u_original.tolerance == u_mutant.tolerance
      && u_original.limit == u_mutant.limit
      && u_original.limit_adjust == u_mutant.limit_adjust
      && u_original.test_fresh == u_mutant.test_fresh
      && u_original.test_flag == u_mutant.test_flag
      && u_original.step_valid == u_mutant.step_valid
      && u_original.step_thread == u_mutant.step_thread
      && u_original.step_done == u_mutant.step_done
      && u_original.step_dx == u_mutant.step_dx
      && u_original.step_dy == u_mutant.step_dy
      && u_original.step_dz == u_mutant.step_dz;

  assign same_data = u_original.direction == u_mutant.direction
      && u_original.origin == u_mutant.origin
      && u_original.head_x == u_mutant.head_x
      && u_original.head_z == u_mutant.head_z
      && u_original.count == u_mutant.count
      && u_original.edge_ab == u_mutant.edge_ab
      && u_original.edge_ac == u_mutant.edge_ac
      && u_original.edge_ad == u_mutant.edge_ad
      && u_original.normal1 == u_mutant.normal1
      && u_original.normal2 == u_mutant.normal2
      && u_original.normal3 == u_mutant.normal3
      && u_original.work1 == u_mutant.work1
      && u_original.work2 == u_mutant.work2
      && u_original.normal1_zero == u_mutant.normal1_zero
      && u_original.normal2_zero == u_mutant.normal2_zero
      && u_original.normal3_zero == u_mutant.normal3_zero
      && u_original.work1_zero == u_mutant.work1_zero
      && u_original.work2_zero == u_mutant.work2_zero
      && u_original.projection == u_mutant.projection
      && u_original.divisor_value == u_mutant.divisor_value
      && u_original.sign_ab == u_mutant.sign_ab
      && u_original.sign_ac == u_mutant.sign_ac
      && u_original.sign_beyond == u_mutant.sign_beyond
      && u_original.sign_normal1 == u_mutant.sign_normal1
      && u_original.sign_normal2 == u_mutant.sign_normal2
      && u_original.sign_normal3 == u_mutant.sign_normal3
      && u_original.sign_work1 == u_mutant.sign_work1
      && u_original.sign_work2 == u_mutant.sign_work2
      && u_original.hold[0] == u_mutant.hold[0]
      && u_original.hold[1] == u_mutant.hold[1]
      && u_original.hold[2] == u_mutant.hold[2]
      && u_original.simplex_ce == u_mutant.simplex_ce
      && u_original.simplex_we == u_mutant.simplex_we
      && u_original.simplex_addr == u_mutant.simplex_addr
      && u_original.simplex_wdata == u_mutant.simplex_wdata
      && u_original.read_stage_valid == u_mutant.read_stage_valid
      && u_original.read_stage_word == u_mutant.read_stage_word
      && u_original.return_valid == u_mutant.return_valid
      && u_original.return_word == u_mutant.return_word
      && u_original.divider_stage == u_mutant.divider_stage
      && u_original.divider_return == u_mutant.divider_return;

  assign same_divider = u_original.u_divider.state == u_mutant.u_divider.state
      && u_original.u_divider.write_pointer == u_mutant.u_divider.write_pointer
      && u_original.u_divider.read_pointer == u_mutant.u_divider.read_pointer
      && u_original.u_divider.queue_count == u_mutant.u_divider.queue_count
      && u_original.u_divider.queue_thread == u_mutant.u_divider.queue_thread
      && u_original.u_divider.queue_status == u_mutant.u_divider.queue_status
      && u_original.u_divider.queue_iter == u_mutant.u_divider.queue_iter
      && u_original.u_divider.current_thread == u_mutant.u_divider.current_thread
      && u_original.u_divider.current_status == u_mutant.u_divider.current_status
      && u_original.u_divider.current_iter == u_mutant.u_divider.current_iter
      && u_original.u_divider.fetch_index == u_mutant.u_divider.fetch_index
      && u_original.u_divider.return_index == u_mutant.u_divider.return_index
      && u_original.u_divider.divisor == u_mutant.u_divider.divisor
      && u_original.u_divider.remainder == u_mutant.u_divider.remainder
      && u_original.u_divider.quotient == u_mutant.u_divider.quotient
      && u_original.u_divider.steps_left == u_mutant.u_divider.steps_left;

  assign same_pipeline = u_original.multiply_valid == u_mutant.multiply_valid
      && u_original.multiply_op == u_mutant.multiply_op
      && u_original.multiply_destination == u_mutant.multiply_destination
      && u_original.norm_valid == u_mutant.norm_valid
      && u_original.norm_destination == u_mutant.norm_destination
      && (!u_original.norm_valid
          || (u_original.norm_input[0] == u_mutant.norm_input[0]
              && u_original.norm_input[1] == u_mutant.norm_input[1]
              && u_original.norm_input[2] == u_mutant.norm_input[2]
              && u_original.norm_magnitude == u_mutant.norm_magnitude))
      && (!loaded_before || u_original.head_y == u_mutant.head_y);

  assign same_products = !u_original.multiply_valid
      || (u_original.multiply_high[0] == u_mutant.multiply_high[0]
          && u_original.multiply_high[1] == u_mutant.multiply_high[1]
          && u_original.multiply_high[2] == u_mutant.multiply_high[2]
          && u_original.multiply_low[0] == u_mutant.multiply_low[0]
          && u_original.multiply_low[1] == u_mutant.multiply_low[1]
          && u_original.multiply_low[2] == u_mutant.multiply_low[2]);

  // an issued operation feeds both multiplier stages the same operands
  assign same_operands = !u_original.issue
      || (u_original.lane_a[0] == u_mutant.lane_a[0]
          && u_original.lane_a[1] == u_mutant.lane_a[1]
          && u_original.lane_a[2] == u_mutant.lane_a[2]
          && u_original.lane_b[0] == u_mutant.lane_b[0]
          && u_original.lane_b[1] == u_mutant.lane_b[1]
          && u_original.lane_b[2] == u_mutant.lane_b[2]);

  assign same_state = same_control && same_data && same_divider && same_pipeline;

  // One step from any pair of states in the relation, where the original unit reads the head only after a
  // load, as johnson_head_check.sv proves. The step keeps the relation, and in it the outputs agree. The
  // products are not compared after the step, because the multipliers of both copies are the same logic:
  // equal operands at an issue are checked instead, which keeps multipliers out of the solver's problem.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (same_state && same_products);
    end
  end

  // operand select bit 1 is the head (SOURCE_HEAD)
  always_comb begin
    assume (!(u_original.issue && (u_original.select_a[1] || u_original.select_b[1])) || loaded_before);
  end

  always_comb begin
    if (started) begin
      assert (same_state);
    end
    assert (original == mutant);
    assert (same_operands);
  end

endmodule
