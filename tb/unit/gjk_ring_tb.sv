// Unit testbench of the register ring endpoint and the registers across both clocks.
`timescale 1ps/1ps
module gjk_ring_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_out_valid;
  logic [7:0]  ring_out_data;
  logic        access_req;
  logic        access_write;
  logic [5:0]  access_index;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic [1:0]  access_status;
  logic        enable;
  logic [7:0]  cfg_iter_cap;
  logic [15:0] cfg_tolerance;
  int          errors = 0;

  always #625 clk = ~clk;

  initial begin
    #3300;
    forever #5000 ring_clk = ~ring_clk;
  end

  gjk_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_req(access_req),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .access_status(access_status),
    .core_rst_n(core_rst_n)
  );

  gjk_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_req(access_req),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .access_status(access_status),
    .ring_rst_n(ring_rst_n),
    .query_taken(1'b0),
    .result_taken(1'b0),
    .result_error(1'b0),
    .perf_step(8'h00),
    .perf_busy(8'h00),
    .enable(enable),
    .cfg_iter_cap(cfg_iter_cap),
    .cfg_tolerance(cfg_tolerance)
  );

  // output frames
  typedef logic [7:0] frame_t [$];

  frame_t frames [$];
  frame_t current;

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      current.push_back(ring_out_data);
    end else if (current.size() != 0) begin
      frames.push_back(current);
      current = {};
    end
  end

  task automatic send(input frame_t frame);
    foreach (frame[i]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    @(negedge ring_clk);
  endtask

  function automatic frame_t request(input bit write, input logic [5:0] index, input logic [31:0] data);
    frame_t frame;
    frame.push_back(8'h21);
    frame.push_back({write, 1'b0, index});
    frame.push_back(8'h00);
    for (int i = 0; i < 4; i++) begin
      frame.push_back(data[8*i +: 8]);
    end
    return frame;
  endfunction

  task automatic access(input bit write, input logic [5:0] index, input logic [31:0] data,
                        output logic [1:0] status, output logic [31:0] value);
    frame_t reply;
    int waited = 0;
    frames = {};
    send(request(write, index, data));
    while (frames.size() == 0 && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    status = 2'bxx;
    value = 'x;
    if (frames.size() == 0) begin
      $display("ERROR no reply to index %h", index);
      errors++;
      return;
    end
    reply = frames.pop_front();
    if (reply.size() != 7 || reply[0] != 8'h21 || reply[1] != {write, 1'b1, index}) begin
      $display("ERROR malformed reply to index %h", index);
      errors++;
    end
    status = reply[2][1:0];
    value = {reply[6], reply[5], reply[4], reply[3]};
  endtask

  task automatic expect_access(input bit write, input logic [5:0] index, input logic [31:0] data,
                               input logic [1:0] status, input logic [31:0] value);
    logic [1:0]  seen_status;
    logic [31:0] seen_value;
    access(write, index, data, seen_status, seen_value);
    if (seen_status !== status || seen_value !== value) begin
      $display("ERROR index %h: status %0d value %h, expected %0d %h", index, seen_status, seen_value, status, value);
      errors++;
    end
  endtask

  // reset of one domain, released at a clock edge of that domain
  task automatic core_reset(input int length_ps);
    @(posedge clk);
    core_rst_n <= 1'b0;
    #(length_ps);
    @(posedge clk);
    core_rst_n <= 1'b1;
  endtask

  initial begin
    logic [1:0]  status;
    logic [31:0] value;
    int          outcome [4];

    repeat (4) @(posedge ring_clk);
    core_rst_n <= 1'b1;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    repeat (4) @(posedge ring_clk);

    // registers
    expect_access(1'b0, 6'h00, 32'h0, 2'd0, 32'h474A_4B03);
    expect_access(1'b0, 6'h02, 32'h0, 2'd0, 32'h0000_0010);
    expect_access(1'b1, 6'h03, 32'hFFFF_1234, 2'd0, 32'h0);
    expect_access(1'b0, 6'h03, 32'h0, 2'd0, 32'h0000_1234);
    expect_access(1'b1, 6'h05, 32'h1, 2'd3, 32'h0);
    expect_access(1'b0, 6'h0A, 32'h0, 2'd3, 32'h0);
    if (cfg_tolerance != 16'h1234) begin
      $display("ERROR tolerance output %h", cfg_tolerance);
      errors++;
    end

    // forwarding and discarded frames
    frames = {};
    send('{8'h05, 8'h01, 8'h02});
    send('{8'h21, 8'h42, 8'h00, 8'h20, 8'h00, 8'h00, 8'h00});
    send('{8'h21, 8'h00, 8'h00});
    send('{8'h21, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    send('{8'h21});
    send('{8'h33});
    repeat (10) @(negedge ring_clk);
    if (frames.size() != 3 || frames[0].size() != 3 || frames[1].size() != 7 || frames[2].size() != 1) begin
      $display("ERROR forwarding: %0d frames", frames.size());
      errors++;
    end

    // request while the core is in reset
    core_rst_n <= 1'b0;
    repeat (4) @(posedge ring_clk);
    expect_access(1'b0, 6'h00, 32'h0, 2'd1, 32'h0);
    @(posedge clk);
    core_rst_n <= 1'b1;
    repeat (4) @(posedge ring_clk);
    expect_access(1'b0, 6'h03, 32'h0, 2'd0, 32'h0000_0800);

    // core reset in every phase of a write: the write is whole or absent, and the
    // reply says core in reset before the request is taken, dropped during the crossing
    for (int delay = 0; delay < 60; delay++) begin
      fork
        access(1'b1, 6'h03, 32'h0000_ABCD, status, value);
        begin
          repeat (6) @(posedge ring_clk);
          #(delay * 1500);
          core_reset(50000);
        end
      join
      outcome[status]++;
      if (status == 2'd3 || $isunknown(status)) begin
        $display("ERROR write across a core reset: status %0d", status);
        errors++;
      end
      access(1'b0, 6'h03, 32'h0, status, value);
      if (status != 2'd0 || (value != 32'h0000_0800 && value != 32'h0000_ABCD)) begin
        $display("ERROR tolerance after a core reset: status %0d value %h", status, value);
        errors++;
      end
    end
    $display("writes across a core reset: %0d done, %0d in reset, %0d dropped", outcome[0], outcome[1], outcome[2]);
    if (outcome[0] == 0 || outcome[1] == 0 || outcome[2] == 0) begin
      $display("ERROR the core reset sweep missed an outcome");
      errors++;
    end

    // ring reset in every phase of a read: any reply is the right word, and the node works after it
    for (int delay = 0; delay < 60; delay++) begin
      frames = {};
      fork
        send(request(1'b0, 6'h00, 32'h0));
        begin
          repeat (6) @(posedge ring_clk);
          #(delay * 1500);
          @(posedge ring_clk);
          ring_rst_n <= 1'b0;
          #50000;
          @(posedge ring_clk);
          ring_rst_n <= 1'b1;
        end
      join
      repeat (20) @(negedge ring_clk);
      foreach (frames[i]) begin
        if (frames[i].size() == 7 && frames[i][2] == 8'h00 && {frames[i][6], frames[i][5], frames[i][4], frames[i][3]} != 32'h474A_4B03) begin
          $display("ERROR torn reply after a ring reset");
          errors++;
        end
      end
      expect_access(1'b0, 6'h00, 32'h0, 2'd0, 32'h474A_4B03);
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
