// GJK cluster partition, low-power revision.
// Every port except the clock and scan enable is registered at the boundary, and the registered reset is the
// synchronous reset of everything inside. The thread scheduler feeds the support lanes, which read the four
// vertex banks through the crossbar, and the Johnson unit, which keeps its simplex state in its own RAM.
// Each SRAM's clock is gated: a bank is clocked in every cycle in which a lane or a hull write asks for it,
// and the simplex RAM in every cycle in which its registered enable is high.
module gjk_cluster
  import gjk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic query_valid,
  input  logic [63:0] query_data,
  output logic query_credit,

  output logic result_valid,
  output logic [63:0] result_data,
  input  logic result_credit,

  input  logic hull_wr_valid,
  input  logic [9:0] hull_wr_addr,
  input  logic [63:0] hull_wr_data,

  input  logic [7:0] cfg_iter_cap,
  input  logic [15:0] cfg_tolerance,

  output logic perf_step,
  output logic perf_busy,

  input  logic scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  // boundary registers
  logic reset_n;
  logic query_valid_q;
  logic [63:0] query_data_q;
  logic result_credit_q;
  logic hull_write_q;
  logic [9:0] hull_address_q;
  logic [63:0] hull_data_q;
  logic [7:0] iteration_cap_q;
  logic [15:0] tolerance_q;

  // scheduler outputs
  logic thread_freed;
  logic result_send;
  logic [62:0] result_fields;
  logic [62:0] result_data_q;

  // scan jobs and results
  logic [LANES-1:0] job_valid;
  logic [LANES-1:0] job_ready;
  logic [2:0] job_thread;
  logic job_hull;
  logic [9:0] job_addr;
  logic [6:0] job_last;
  logic signed [23:0] job_dx;
  logic signed [23:0] job_dy;
  logic signed [23:0] job_dz;
  logic job_tag_valid;
  logic [15:0] job_tag;
  logic [LANES-1:0] lane_res_valid;
  logic [LANES-1:0][2:0] lane_res_thread;
  logic [LANES-1:0] lane_res_hull;
  logic [LANES-1:0][40:0] lane_res_max;
  logic [LANES-1:0][47:0] lane_res_vertex;
  logic [LANES-1:0][15:0] lane_res_tag;
  logic [LANES-1:0] lane_res_tag_error;

  // crossbar
  logic [LANES-1:0] request_valid;
  logic [LANES-1:0][9:0] request_address;
  logic [LANES-1:0] request_grant;
  logic [LANES-1:0][63:0] lane_read_data;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_clock_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][7:0] bank_address;
  logic [63:0] bank_write_data;
  logic [BANKS-1:0][63:0] bank_read_data;

  // Johnson unit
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
  logic final_valid;
  logic final_ready;
  logic [2:0] final_thread;
  logic [2:0] final_status;
  logic [35:0] final_dist2;
  logic [7:0] final_iter;
  logic simplex_ce;
  logic simplex_we;
  logic [6:0] simplex_addr;
  logic [63:0] simplex_wdata;
  logic [63:0] simplex_rdata;
  logic johnson_perf_step;
  logic johnson_perf_busy;

  // reset, registered once
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      query_valid_q <= 1'b0;
      result_credit_q <= 1'b0;
      hull_write_q <= 1'b0;
    end else begin
      query_valid_q <= query_valid;
      result_credit_q <= result_credit;
      hull_write_q <= hull_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    query_data_q <= query_data;
    hull_address_q <= hull_wr_addr;
    hull_data_q <= hull_wr_data;
    iteration_cap_q <= cfg_iter_cap;
    tolerance_q <= cfg_tolerance;
  end

  // output registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      query_credit <= 1'b0;
      result_valid <= 1'b0;
      perf_step <= 1'b0;
      perf_busy <= 1'b0;
    end else begin
      query_credit <= thread_freed;
      result_valid <= result_send;
      perf_step <= johnson_perf_step;
      perf_busy <= johnson_perf_busy;
    end
  end

  // reserved bit 47 needs no register
  always_ff @(posedge clk) begin
    if (result_send) begin
      result_data_q <= result_fields;
    end
  end

  assign result_data = {result_data_q[62:47], 1'b0, result_data_q[46:0]};

  // chains are stitched in layout
  assign scan_out = 2'b00;

  gjk_thread_sched u_sched (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(scan_en),
    .query_valid(query_valid_q),
    .query_data(query_data_q),
    .cfg_iter_cap(iteration_cap_q),
    .cfg_tolerance(tolerance_q),
    .thread_freed(thread_freed),
    .result_send(result_send),
    .result_fields(result_fields),
    .result_credit(result_credit_q),
    .lane_job_valid(job_valid),
    .lane_job_ready(job_ready),
    .lane_job_thread(job_thread),
    .lane_job_hull(job_hull),
    .lane_job_addr(job_addr),
    .lane_job_last(job_last),
    .lane_job_dx(job_dx),
    .lane_job_dy(job_dy),
    .lane_job_dz(job_dz),
    .lane_job_tag_valid(job_tag_valid),
    .lane_job_tag(job_tag),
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
    .res_valid(final_valid),
    .res_ready(final_ready),
    .res_thread(final_thread),
    .res_status(final_status),
    .res_dist2(final_dist2),
    .res_iter(final_iter)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_block
    gjk_support_lane u_lane (
      .clk(clk),
      .rst_n(reset_n),
      .test_enable(scan_en),
      .job_valid(job_valid[lane]),
      .job_ready(job_ready[lane]),
      .job_thread(job_thread),
      .job_hull(job_hull),
      .job_addr(job_addr),
      .job_last(job_last),
      .job_dx(job_dx),
      .job_dy(job_dy),
      .job_dz(job_dz),
      .job_tag_valid(job_tag_valid),
      .job_tag(job_tag),
      .request_valid(request_valid[lane]),
      .request_address(request_address[lane]),
      .request_grant(request_grant[lane]),
      .read_data(lane_read_data[lane]),
      .res_valid(lane_res_valid[lane]),
      .res_thread(lane_res_thread[lane]),
      .res_hull(lane_res_hull[lane]),
      .res_max(lane_res_max[lane]),
      .res_vertex(lane_res_vertex[lane]),
      .res_tag(lane_res_tag[lane]),
      .res_tag_error(lane_res_tag_error[lane])
    );
  end

  gjk_xbar u_xbar (
    .clk(clk),
    .lane_request(request_valid),
    .lane_address(request_address),
    .lane_grant(request_grant),
    .lane_read_data(lane_read_data),
    .hull_write(hull_write_q),
    .hull_address(hull_address_q),
    .hull_data(hull_data_q),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data)
  );

  // bank clock enables
  // The decode of the registered requests, not the crossbar's grant, so that the gate's enable has
  // nearly a whole cycle. A refused request clocks its bank for nothing, which costs one edge.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_clock_enable[bank] = hull_write_q && hull_address_q[1:0] == 2'(bank);
      for (int lane = 0; lane < LANES; lane++) begin
        if (request_valid[lane] && request_address[lane][1:0] == 2'(bank)) begin
          bank_clock_enable[bank] = 1'b1;
        end
      end
    end
  end

  // vertex banks
  gjk_bank_ram u_bank0 (
    .clk(clk),
    .clock_enable(bank_clock_enable[0]),
    .test_enable(scan_en),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[0])
  );

  gjk_bank_ram u_bank1 (
    .clk(clk),
    .clock_enable(bank_clock_enable[1]),
    .test_enable(scan_en),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[1])
  );

  gjk_bank_ram u_bank2 (
    .clk(clk),
    .clock_enable(bank_clock_enable[2]),
    .test_enable(scan_en),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[2])
  );

  gjk_bank_ram u_bank3 (
    .clk(clk),
    .clock_enable(bank_clock_enable[3]),
    .test_enable(scan_en),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[3])
  );

  gjk_johnson u_johnson (
    .clk(clk),
    .rst_n(reset_n),
    .test_enable(scan_en),
    .job_valid(johnson_job_valid),
    .job_ready(johnson_job_ready),
    .job_thread(johnson_job_thread),
    .job_kind(johnson_job_kind),
    .job_iter(johnson_job_iter),
    .job_cap(johnson_job_cap),
    .job_tol(johnson_job_tol),
    .job_dx(johnson_job_dx),
    .job_dy(johnson_job_dy),
    .job_dz(johnson_job_dz),
    .job_wx(johnson_job_wx),
    .job_wy(johnson_job_wy),
    .job_wz(johnson_job_wz),
    .job_p(johnson_job_p),
    .step_valid(step_valid),
    .step_thread(step_thread),
    .step_done(step_done),
    .step_dx(step_dx),
    .step_dy(step_dy),
    .step_dz(step_dz),
    .res_valid(final_valid),
    .res_ready(final_ready),
    .res_thread(final_thread),
    .res_status(final_status),
    .res_dist2(final_dist2),
    .res_iter(final_iter),
    .simplex_ce(simplex_ce),
    .simplex_we(simplex_we),
    .simplex_addr(simplex_addr),
    .simplex_wdata(simplex_wdata),
    .simplex_rdata(simplex_rdata),
    .perf_step(johnson_perf_step),
    .perf_busy(johnson_perf_busy)
  );

  gjk_simplex_ram u_simplex (
    .clk(clk),
    .clock_enable(simplex_ce),
    .test_enable(scan_en),
    .enable(simplex_ce),
    .write(simplex_we),
    .address(simplex_addr),
    .write_data(simplex_wdata),
    .read_data(simplex_rdata)
  );

endmodule
