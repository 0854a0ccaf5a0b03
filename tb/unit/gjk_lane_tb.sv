// Unit testbench of the support lanes with the crossbar and the four vertex banks
module gjk_lane_tb;
  import gjk_pkg::*;

  localparam int JOBS_PER_LANE = 400;
  localparam int SCRATCH_BASE = 960;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  // lane jobs
  logic [LANES-1:0] job_valid;
  logic [LANES-1:0] job_ready;
  logic [2:0] job_thread [LANES];
  logic job_hull [LANES];
  logic [9:0] job_addr [LANES];
  logic [6:0] job_last [LANES];
  logic signed [23:0] job_dx [LANES];
  logic signed [23:0] job_dy [LANES];
  logic signed [23:0] job_dz [LANES];
  logic job_tag_valid [LANES];
  logic [15:0] job_tag [LANES];

  // lane results
  logic [LANES-1:0] res_valid;
  logic [2:0] res_thread [LANES];
  logic res_hull [LANES];
  logic signed [40:0] res_max [LANES];
  logic [47:0] res_vertex [LANES];
  logic [15:0] res_tag [LANES];
  logic res_tag_error [LANES];

  // crossbar
  logic [LANES-1:0] request_valid;
  logic [LANES-1:0][9:0] request_address;
  logic [LANES-1:0] request_grant;
  logic [LANES-1:0][63:0] lane_read_data;
  logic hull_write = 1'b0;
  logic [9:0] hull_address;
  logic [63:0] hull_data;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [BANKS-1:0][7:0] bank_address;
  logic [63:0] bank_write_data;
  logic [BANKS-1:0][63:0] bank_read_data;

  // bench state
  logic [63:0] memory [1024];
  int errors = 0;
  int results_seen [LANES];
  int busy_cycles [LANES];
  int refused_cycles [LANES];
  bit writes_on = 1'b0;
  int total_cycles = 0;

  typedef struct {
    logic [2:0] thread;
    logic hull;
    logic signed [40:0] max_value;
    logic [47:0] vertex;
    logic [15:0] tag;
    logic tag_error;
  } expect_t;

  expect_t expected [LANES][$];

  always #5 clk = ~clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_unit
    gjk_support_lane u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(1'b0),
      .job_valid(job_valid[lane]),
      .job_ready(job_ready[lane]),
      .job_thread(job_thread[lane]),
      .job_hull(job_hull[lane]),
      .job_addr(job_addr[lane]),
      .job_last(job_last[lane]),
      .job_dx(job_dx[lane]),
      .job_dy(job_dy[lane]),
      .job_dz(job_dz[lane]),
      .job_tag_valid(job_tag_valid[lane]),
      .job_tag(job_tag[lane]),
      .request_valid(request_valid[lane]),
      .request_address(request_address[lane]),
      .request_grant(request_grant[lane]),
      .read_data(lane_read_data[lane]),
      .res_valid(res_valid[lane]),
      .res_thread(res_thread[lane]),
      .res_hull(res_hull[lane]),
      .res_max(res_max[lane]),
      .res_vertex(res_vertex[lane]),
      .res_tag(res_tag[lane]),
      .res_tag_error(res_tag_error[lane])
    );
  end

  gjk_xbar u_xbar (
    .clk(clk),
    .lane_request(request_valid),
    .lane_address(request_address),
    .lane_grant(request_grant),
    .lane_read_data(lane_read_data),
    .hull_write(hull_write),
    .hull_address(hull_address),
    .hull_data(hull_data),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .bank_read_data(bank_read_data)
  );

  for (genvar bank = 0; bank < BANKS; bank++) begin : bank_unit
    gjk_bank_ram u_bank (
      .clk(clk),
      .enable(bank_enable[bank]),
      .write(bank_write[bank]),
      .address(bank_address[bank]),
      .write_data(bank_write_data),
      .read_data(bank_read_data[bank])
    );
  end

  // reference support of one job
  function automatic expect_t reference(input int address, input int last, input logic signed [23:0] dx,
                                        input logic signed [23:0] dy, input logic signed [23:0] dz,
                                        input bit tag_valid, input logic [15:0] tag);
    expect_t result;
    longint best;
    result.tag_error = 1'b0;
    result.tag = tag_valid ? tag : memory[address[9:0]][63:48];
    for (int i = 0; i <= last; i++) begin
      logic [63:0] word;
      longint value;
      word = memory[(address + i) % 1024];
      value = longint'($signed(word[15:0])) * longint'(dx) + longint'($signed(word[31:16])) * longint'(dy)
              + longint'($signed(word[47:32])) * longint'(dz);
      if (i == 0 || value > best) begin
        best = value;
        result.vertex = word[47:0];
      end
      if (word[63:48] != result.tag) begin
        result.tag_error = 1'b1;
      end
    end
    result.max_value = 41'(best);
    return result;
  endfunction

  function automatic logic signed [23:0] random_direction();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0) begin
      return 24'sd0;
    end else if (choice == 1) begin
      return 24'sh7fffff;
    end else if (choice == 2) begin
      return -24'sh7fffff;
    end else if (choice < 6) begin
      return 24'($signed($urandom_range(0, 32'h00fffffe)) - 32'sh007fffff);
    end else begin
      return 24'($signed($urandom_range(0, 2000)) - 1000);
    end
  endfunction

  // hull contents: runs of repeated vertices give ties, extreme values test the products
  function automatic logic [63:0] random_word(input int address);
    logic [15:0] tag;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] z;
    tag = 16'(address / 128 + 16'h1000);
    case ($urandom_range(0, 5))
      0: begin
        x = 16'h8000;
        y = 16'h8000;
        z = 16'h8000;
      end
      1: begin
        x = 16'h7fff;
        y = 16'h7fff;
        z = 16'h7fff;
      end
      2: begin
        x = 16'd5;
        y = 16'd5;
        z = 16'd5;
      end
      default: begin
        x = 16'($urandom);
        y = 16'($urandom);
        z = 16'($urandom);
      end
    endcase
    return {tag, z, y, x};
  endfunction

  // every input changes at a falling edge, away from the edge that samples it
  task automatic hull_store(input int address, input logic [63:0] word);
    @(negedge clk);
    hull_write = 1'b1;
    hull_address = 10'(address);
    hull_data = word;
    memory[address] = word;
    @(negedge clk);
    hull_write = 1'b0;
  endtask

  // one lane's job stream
  task automatic drive_jobs(input int lane);
    for (int job = 0; job < JOBS_PER_LANE; job++) begin
      int address;
      int last;
      logic signed [23:0] dx;
      logic signed [23:0] dy;
      logic signed [23:0] dz;
      bit tag_valid;
      logic [15:0] tag;
      expect_t entry;

      address = $urandom_range(0, SCRATCH_BASE - 1);
      case ($urandom_range(0, 3))
        0: last = $urandom_range(0, 3);
        1: last = $urandom_range(0, 127);
        default: last = 31;
      endcase
      if (address + last >= SCRATCH_BASE) begin
        address = SCRATCH_BASE - 1 - last;
      end
      if ($urandom_range(0, 7) == 0) begin
        address = (SCRATCH_BASE + 40 + $urandom_range(0, 23)) % 1024;
        last = 127;
      end
      dx = random_direction();
      dy = random_direction();
      dz = random_direction();
      tag_valid = 1'($urandom_range(0, 1));
      tag = memory[address][63:48];
      if ($urandom_range(0, 7) == 0) begin
        tag = tag ^ 16'h0100;
      end

      // offered at a falling edge, taken at the next rising edge where the lane is ready
      @(negedge clk);
      job_valid[lane] = 1'b1;
      job_thread[lane] = 3'(job);
      job_hull[lane] = job[3];
      job_addr[lane] = 10'(address);
      job_last[lane] = 7'(last);
      job_dx[lane] = dx;
      job_dy[lane] = dy;
      job_dz[lane] = dz;
      job_tag_valid[lane] = tag_valid;
      job_tag[lane] = tag;
      while (!job_ready[lane]) begin
        @(negedge clk);
      end
      entry = reference(address, last, dx, dy, dz, tag_valid, tag);
      entry.thread = 3'(job);
      entry.hull = job[3];
      expected[lane].push_back(entry);
      @(negedge clk);
      job_valid[lane] = 1'b0;

      if ($urandom_range(0, 15) == 0) begin
        repeat ($urandom_range(1, 40)) @(posedge clk);
      end
    end
  endtask

  // result check
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && res_valid[lane]) begin
        expect_t entry;
        if (expected[lane].size() == 0) begin
          $error("lane %0d: result without a job", lane);
          errors++;
        end else begin
          entry = expected[lane].pop_front();
          if (res_thread[lane] != entry.thread || res_hull[lane] != entry.hull || res_max[lane] != entry.max_value
              || res_vertex[lane] != entry.vertex || res_tag[lane] != entry.tag
              || res_tag_error[lane] != entry.tag_error) begin
            $error("lane %0d: got thread %0d hull %0d max %0d vertex %h tag %h error %0d, expected %0d %0d %0d %h %h %0d",
                   lane, res_thread[lane], res_hull[lane], res_max[lane], res_vertex[lane], res_tag[lane],
                   res_tag_error[lane], entry.thread, entry.hull, entry.max_value, entry.vertex, entry.tag,
                   entry.tag_error);
            errors++;
          end
        end
        results_seen[lane]++;
      end
    end
  end

  // activity
  always @(posedge clk) begin
    if (rst_n) begin
      total_cycles++;
      for (int lane = 0; lane < LANES; lane++) begin
        if (request_valid[lane] && request_grant[lane]) begin
          busy_cycles[lane]++;
        end
        if (request_valid[lane] && !request_grant[lane]) begin
          refused_cycles[lane]++;
        end
      end
    end
  end

  // writes into the scratch region, which no job reads, to collide with lane reads
  initial begin
    forever begin
      @(negedge clk);
      if (writes_on && $urandom_range(0, 3) == 0) begin
        int address;
        logic [63:0] word;
        address = SCRATCH_BASE + $urandom_range(0, 39);
        word = random_word(address);
        hull_write = 1'b1;
        hull_address = 10'(address);
        hull_data = word;
        memory[address] = word;
      end else if (writes_on) begin
        hull_write = 1'b0;
      end
    end
  end

  // in-step scans of one hull pair collide once at most
  task automatic in_step_check();
    int refused_before;
    refused_before = refused_cycles[0] + refused_cycles[LANES - 1];
    @(negedge clk);
    for (int lane = 0; lane < LANES; lane++) begin
      job_valid[lane] = 1'b1;
      job_thread[lane] = 3'd7;
      job_hull[lane] = 1'(lane);
      job_addr[lane] = 10'd64;
      job_last[lane] = 7'd31;
      job_dx[lane] = 24'sd1;
      job_dy[lane] = 24'sd0;
      job_dz[lane] = 24'sd0;
      job_tag_valid[lane] = 1'b0;
      job_tag[lane] = 16'd0;
      expected[lane].push_back(reference(64, 31, 24'sd1, 24'sd0, 24'sd0, 1'b0, 16'd0));
      expected[lane][$].thread = 3'd7;
      expected[lane][$].hull = 1'(lane);
    end
    @(negedge clk);
    job_valid = '0;
    repeat (60) @(posedge clk);
    if (refused_cycles[0] + refused_cycles[LANES - 1] - refused_before > 1) begin
      $error("in-step scans collided %0d times", refused_cycles[0] + refused_cycles[LANES - 1] - refused_before);
      errors++;
    end
  endtask

  initial begin
    int seed;
    int expected_results;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    job_valid = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // load every vertex
    for (int address = 0; address < 1024; address++) begin
      hull_store(address, random_word(address));
    end

    // a foreign tag inside one hull
    memory[300][63:48] = 16'hdead;
    hull_store(300, memory[300]);

    in_step_check();

    // random jobs on every lane, with colliding writes
    writes_on = 1'b1;
    fork
      begin : lanes
        for (int lane = 0; lane < LANES; lane++) begin
          automatic int lane_index = lane;
          fork
            drive_jobs(lane_index);
          join_none
        end
        wait fork;
      end
    join
    writes_on = 1'b0;
    @(negedge clk);
    hull_write = 1'b0;
    repeat (300) @(posedge clk);

    expected_results = 1 + JOBS_PER_LANE;
    for (int lane = 0; lane < LANES; lane++) begin
      $display("lane %0d: %0d results, %0d vertex reads, %0d refused cycles in %0d cycles", lane,
               results_seen[lane], busy_cycles[lane], refused_cycles[lane], total_cycles);
      if (results_seen[lane] != expected_results || expected[lane].size() != 0) begin
        $error("lane %0d: %0d results, %0d outstanding", lane, results_seen[lane], expected[lane].size());
        errors++;
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
