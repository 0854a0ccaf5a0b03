// Four-state check that no control output of gjk_top is unknown once a reset has acted.
module gjk_reset_x_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The interface's minimum reset length, 40 core and 5 ring periods.
  localparam real CORE_PERIOD = 1.25;
  localparam real RING_PERIOD = 10.03;
  localparam real RESET_LENGTH = 50.0;
  localparam logic [7:0] NODE = 8'h21;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic query_valid = 1'b0;
  logic [63:0] query_data = '0;
  logic query_ready;
  logic result_valid;
  logic [63:0] result_data;
  logic result_ready = 1'b0;
  logic hull_wr_valid = 1'b0;
  logic [9:0] hull_wr_addr = '0;
  logic [63:0] hull_wr_data = '0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [7:0] ring_out_data;
  logic [17:0] scan_out;

  bit checking = 1'b0;
  int unknowns = 0;
  int results = 0;
  int reply_bytes = 0;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  gjk_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_ready(query_ready),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready),
    .hull_wr_valid(hull_wr_valid),
    .hull_wr_addr(hull_wr_addr),
    .hull_wr_data(hull_wr_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_in(18'd0),
    .scan_out(scan_out)
  );

  // control outputs
  always @(posedge clk) begin
    if (checking && ($isunknown(query_ready) || $isunknown(result_valid))) begin
      unknowns++;
      $error("reset_x: at %0t query_ready is %b and result_valid is %b", $realtime, query_ready, result_valid);
    end
    if (result_valid === 1'b1 && result_ready === 1'b1) begin
      results++;
    end
  end

  always @(posedge ring_clk) begin
    if (checking && $isunknown(ring_out_valid)) begin
      unknowns++;
      $error("reset_x: at %0t ring_out_valid is %b", $realtime, ring_out_valid);
    end
    if (ring_out_valid === 1'b1) begin
      reply_bytes++;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic hull_write(input int address, input logic signed [15:0] x, input logic signed [15:0] y,
                            input logic signed [15:0] z, input logic [15:0] tag);
    @(negedge clk);
    hull_wr_valid = 1'b1;
    hull_wr_addr = 10'(address);
    hull_wr_data = {tag, z, y, x};
    @(negedge clk);
    hull_wr_valid = 1'b0;
  endtask

  task automatic send_query(input logic [63:0] word);
    @(negedge clk);
    query_valid = 1'b1;
    query_data = word;
    do begin
      @(posedge clk);
    end while (query_ready !== 1'b1);
    @(negedge clk);
    query_valid = 1'b0;
  endtask

  // Read of the ID register over the ring: seven bytes after an idle cycle.
  task automatic ring_read_id();
    logic [7:0] frame [7] = '{NODE, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    @(negedge ring_clk);
    foreach (frame[index]) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[index];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  task automatic wait_result();
    fork
      wait (results > 0);
      core_cycles(4000);
    join_any
    disable fork;
  endtask

  task automatic wait_ring_reply();
    fork
      wait (reply_bytes >= 7);
      repeat (60) @(negedge ring_clk);
    join_any
    disable fork;
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // power-up in reset
    // Every register starts unknown, and both resets are held for their minimum length.
    #(RESET_LENGTH);
    checking = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;

    // hulls and one query
    // Two tetrahedra 100 units apart on x, at addresses 0 to 3 and 4 to 7.
    core_cycles(20);
    hull_write(0, 0, 0, 0, 16'h0001);
    hull_write(1, 10, 0, 0, 16'h0001);
    hull_write(2, 0, 10, 0, 16'h0001);
    hull_write(3, 0, 0, 10, 16'h0001);
    hull_write(4, 110, 0, 0, 16'h0002);
    hull_write(5, 120, 0, 0, 16'h0002);
    hull_write(6, 110, 10, 0, 16'h0002);
    hull_write(7, 110, 0, 10, 16'h0002);
    result_ready = 1'b1;
    send_query({16'h5a5a, 14'd0, 7'd3, 10'd4, 7'd3, 10'd0});
    ring_read_id();
    wait_result();
    wait_ring_reply();

    // a core reset alone in mid-query, then the ring reset alone
    send_query({16'h5a5b, 14'd0, 7'd3, 10'd4, 7'd3, 10'd0});
    core_cycles(10);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    @(negedge clk);
    rst_n = 1'b1;
    core_cycles(40);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (10) @(negedge ring_clk);

    if (results == 0) begin
      $error("reset_x: no result came back, so the outputs were never exercised");
    end
    if (reply_bytes == 0) begin
      $error("reset_x: no ring reply came back, so ring_out_valid was never exercised");
    end
    if (unknowns > 0 || results == 0 || reply_bytes == 0) begin
      $display("reset_x: FAIL, %0d unknown control outputs", unknowns);
    end else begin
      $display("reset_x: PASS, no unknown control output after reset (%0d results, %0d ring bytes)",
               results, reply_bytes);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(100us);
    $error("reset_x: time limit reached");
    $finish;
  end

endmodule
