// Top-level testbench of gjk_top, checked against the reference model
module gjk_tb;
  import gjk_model_pkg::*;
  import gjk_tb_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // register ring
  localparam logic [7:0] NODE = 8'h21;
  localparam int REG_ID = 0;
  localparam int REG_CTRL = 1;
  localparam int REG_ITER_CAP = 2;
  localparam int REG_TOLERANCE = 3;
  localparam int REG_STATUS = 4;
  localparam int REG_QUERY_COUNT = 5;
  localparam int REG_RESULT_COUNT = 6;
  localparam int REG_ERROR_COUNT = 7;
  localparam int REG_JOHNSON_STEPS = 8;
  localparam int REG_JOHNSON_BUSY = 9;
  localparam logic [31:0] ID_VALUE = 32'h474a4b03;
  localparam logic [31:0] ITER_CAP_RESET = 32'h10;
  localparam logic [31:0] TOLERANCE_RESET = 32'h800;
  localparam int RING_OK = 0;
  localparam int RING_CORE_RESET = 1;
  localparam int RING_DROPPED = 2;
  localparam int RING_REFUSED = 3;
  localparam int RING_NO_REPLY = -1;

  // expectation kinds
  localparam int EXPECT_MODEL = 0;
  localparam int EXPECT_TAG_ERROR = 1;

  // result_ready behaviour
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_DROPS = 2;
  localparam int READY_HOLD = 3;

  // clocks
  real core_period = 1.25;
  real ring_period = 10.03;
  string test_name = "random";
  int seed = 1;
  real time_limit_ns = 400000.0;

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
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;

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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    #0.01;
    forever begin
      #(core_period / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock runs slightly off 100 MHz, so its edges slide across the core clock.
  initial begin
    #3.3;
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // failures
  int errors = 0;
  longint core_cycle = 0;

  function automatic string stamp();
    return $sformatf("%0.3f ns, cycle %0d", $realtime, core_cycle);
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %s: %s", stamp(), message);
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d failures", errors);
      $finish;
    end
  endtask

  // bytes that the ring master has still to send
  typedef struct {
    bit valid;
    logic [7:0] data;
  } ring_slot_t;
  ring_slot_t ring_tx [$];

  // reset edge counters
  // Edge 0 is the first rising edge after release. The fall counter counts edges while the reset is low.
  int core_fall_edges = 0;
  int core_release_edges = -1;
  int ring_fall_edges = 0;
  int ring_release_edges = -1;
  int ring_reset_count = 0;
  int core_reset_count = 0;
  // The ring master sits in the ring domain, so a ring reset also drops what it had still to send.
  bit ring_flush_on_reset = 1;
  bit core_powered = 0;
  bit ring_powered = 0;

  always @(posedge clk) begin
    core_cycle++;
    if (!rst_n) begin
      if (core_fall_edges == 0)
        core_reset_count++;
      core_fall_edges++;
      core_release_edges = -1;
    end else begin
      core_fall_edges = 0;
      core_powered = 1;
      if (core_release_edges < 1000000)
        core_release_edges++;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (ring_fall_edges == 0)
        ring_reset_count++;
      if (ring_fall_edges == 0 && ring_flush_on_reset)
        ring_tx.delete();
      ring_fall_edges++;
      ring_release_edges = -1;
    end else begin
      ring_fall_edges = 0;
      ring_powered = 1;
      if (ring_release_edges < 1000000)
        ring_release_edges++;
    end
  end

  // The ports may not accept or offer anything from the third edge of a reset to edge 5 after it. At power-up
  // the reset has no falling edge, so the synchronizer only clears at the first clock edge.
  function automatic bit core_quiet();
    return (!rst_n && core_fall_edges >= (core_powered ? 3 : 4)) ||
        (rst_n && core_release_edges >= 0 && core_release_edges <= 5);
  endfunction

  function automatic bit core_up();
    return rst_n && core_release_edges >= 5;
  endfunction

  function automatic bit ring_quiet();
    return (!ring_rst_n && ring_fall_edges >= (ring_powered ? 3 : 4)) ||
        (ring_rst_n && ring_release_edges >= 0 && ring_release_edges <= 3);
  endfunction

  // shadow state of the hull memory and the registers
  logic [63:0] shadow [1024];
  logic [31:0] reg_ctrl = 32'h1;
  logic [31:0] reg_iter_cap = ITER_CAP_RESET;
  logic [31:0] reg_tolerance = TOLERANCE_RESET;
  longint count_queries = 0;
  longint count_results = 0;
  longint count_errors = 0;
  longint count_steps = 0;

  initial begin
    for (int i = 0; i < 1024; i++)
      shadow[i] = '0;
  end

  // hull writes, one per cycle from the queue; gap entries leave a cycle idle
  typedef struct {
    bit valid;
    bit lands;
    logic [9:0] addr;
    logic [63:0] data;
  } hull_item_t;
  hull_item_t hull_queue[$];

  // queries waiting to be offered, and the expectation of every query taken
  typedef struct {
    logic [63:0] query;
    int kind;
    int min_iterations;
    int max_iterations;
  } query_item_t;

  typedef struct {
    logic [63:0] query;
    logic [63:0] result;
    int kind;
    int min_iterations;
    int max_iterations;
    longint taken_cycle;
  } expect_t;

  query_item_t query_queue[$];
  expect_t expected[int];
  bit tag_busy[int];
  int next_qtag = 1;
  int offer_percent = 100;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  bit offering = 0;
  query_item_t offer;
  longint last_progress_cycle = 0;
  int results_seen = 0;
  int results_total = 0;
  real result_ns [$];
  // cycles from the edge that took a query to the edge that took its result, over the results since the last clear
  longint latency_low = 0;
  longint latency_high = 0;
  bit previous_result_valid = 0;
  bit previous_result_taken = 0;
  logic [63:0] previous_result_data = '0;
  logic [63:0] last_result = '0;

  function automatic logic [15:0] allocate_qtag();
    while (tag_busy.exists(next_qtag & 16'hffff))
      next_qtag++;
    allocate_qtag = 16'(next_qtag);
    tag_busy[next_qtag & 16'hffff] = 1;
    next_qtag++;
  endfunction

  function automatic int effective_cap();
    return int'(reg_iter_cap[7:0]);
  endfunction

  function automatic longint effective_tolerance();
    return longint'(reg_tolerance[15:0]);
  endfunction

  function automatic void clear_core_state();
    expected.delete();
    tag_busy.delete();
    foreach (query_queue[i])
      tag_busy[int'(query_queue[i].query[63:48])] = 1;
    offering = 0;
    reg_ctrl = 32'h1;
    reg_iter_cap = ITER_CAP_RESET;
    reg_tolerance = TOLERANCE_RESET;
    count_queries = 0;
    count_results = 0;
    count_errors = 0;
    count_steps = 0;
  endfunction

  // result checking
  task automatic check_result(input logic [63:0] word);
    int qtag;
    expect_t e;
    int status;
    int iterations;
    bit good;
    qtag = int'(word[63:48]);
    status = int'(word[46:44]);
    iterations = int'(word[43:36]);
    results_seen++;
    results_total++;
    result_ns.push_back($realtime);
    last_progress_cycle = core_cycle;
    last_result = word;
    count_results++;
    if (status == STATUS_TAG_ERROR || status == STATUS_BAD_QUERY)
      count_errors++;
    // A TAG_ERROR at iteration k has finished k - 1 Johnson steps, and a BAD_QUERY none.
    if (status <= STATUS_CAP)
      count_steps += iterations;
    else if (status == STATUS_TAG_ERROR)
      count_steps += iterations - 1;

    if (!expected.exists(qtag)) begin
      fail($sformatf("result %h has a qtag that is not outstanding (lost, repeated or stale)", word));
      return;
    end
    e = expected[qtag];
    expected.delete(qtag);
    tag_busy.delete(qtag);
    if (latency_high == 0 || core_cycle + 1 - e.taken_cycle > latency_high)
      latency_high = core_cycle + 1 - e.taken_cycle;
    if (latency_low == 0 || core_cycle + 1 - e.taken_cycle < latency_low)
      latency_low = core_cycle + 1 - e.taken_cycle;
    if (word[47])
      fail($sformatf("result %h has reserved bit 47 set", word));

    if (e.kind == EXPECT_MODEL)
      good = word == e.result;
    else
      good = status == STATUS_TAG_ERROR && word[35:0] == 0 && iterations >= e.min_iterations &&
          iterations <= e.max_iterations;
    if (!good) begin
      if (e.kind == EXPECT_MODEL)
        fail($sformatf("query %h taken at cycle %0d: result %h, model %h", e.query, e.taken_cycle, word, e.result));
      else
        fail($sformatf("query %h taken at cycle %0d: result %h, expected TAG_ERROR after %0d to %0d steps", e.query,
            e.taken_cycle, word, e.min_iterations, e.max_iterations));
    end
  endtask

  // core-side driver and monitor, all on the falling edge so that nothing races the rising edge
  always @(negedge clk) begin
    hull_item_t h;
    bit taken;
    expect_t e;

    // reset window
    if (core_quiet()) begin
      if (query_ready === 1'b1)
        fail("query_ready is 1 while the core logic is in reset");
      if (result_valid === 1'b1)
        fail("result_valid is 1 while the core logic is in reset");
    end
    if (!rst_n && core_fall_edges == 3)
      clear_core_state();

    // hull write for the coming edge
    h.valid = 0;
    h.lands = 0;
    h.addr = 10'($urandom);
    h.data = {$urandom, $urandom};
    if (hull_queue.size() > 0)
      h = hull_queue.pop_front();
    hull_wr_valid = h.valid;
    hull_wr_addr = h.addr;
    hull_wr_data = h.data;

    // query offer
    if (!core_up())
      offering = 0;
    if (!offering && core_up() && query_queue.size() > 0 && $urandom_range(99) < offer_percent) begin
      offer = query_queue.pop_front();
      offering = 1;
    end
    query_valid = offering;
    query_data = offering ? offer.query : {$urandom, $urandom};
    taken = offering && query_ready === 1'b1;
    if (taken) begin
      e.query = offer.query;
      e.result = model_query(shadow, offer.query, effective_cap(), effective_tolerance());
      e.kind = offer.kind;
      e.min_iterations = offer.min_iterations;
      e.max_iterations = offer.max_iterations;
      e.taken_cycle = core_cycle + 1;
      expected[int'(offer.query[63:48])] = e;
      offering = 0;
      count_queries++;
      if (expected.size() == 1)
        last_progress_cycle = core_cycle;
    end

    // result side
    case (ready_mode)
      READY_ALWAYS: result_ready = 1'b1;
      READY_RANDOM: result_ready = $urandom_range(99) < ready_percent;
      READY_DROPS: result_ready = !(result_ready && $urandom_range(99) < 25);
      default: result_ready = 1'b0;
    endcase
    if (rst_n && core_release_edges >= 6 && previous_result_valid && !previous_result_taken) begin
      if (result_valid !== 1'b1)
        fail("result_valid fell before the result was taken");
      else if (result_data !== previous_result_data)
        fail($sformatf("result_data changed from %h to %h before it was taken", previous_result_data, result_data));
    end
    previous_result_valid = rst_n && core_release_edges >= 6 && result_valid === 1'b1;
    previous_result_data = result_data;
    previous_result_taken = previous_result_valid && result_ready;
    if (previous_result_taken)
      check_result(result_data);

    // the hull write lands after the query of the same edge was judged
    if (h.valid && h.lands)
      shadow[h.addr] = h.data;

    if (expected.size() > 0 && core_cycle - last_progress_cycle > 40000) begin
      fail($sformatf("no result for 40000 cycles with %0d queries outstanding", expected.size()));
      last_progress_cycle = core_cycle;
    end
  end

  // ring driver
  always @(negedge ring_clk) begin
    ring_slot_t slot;
    slot.valid = 0;
    slot.data = 8'($urandom);
    if (ring_tx.size() > 0)
      slot = ring_tx.pop_front();
    ring_in_valid = slot.valid;
    ring_in_data = slot.data;
  end

  // ring monitor
  typedef struct {
    int length;
    logic [7:0] b [32];
  } frame_t;

  frame_t forward_expected [$];
  frame_t rx;
  bit access_pending = 0;
  logic [7:0] access_command = '0;
  int reply_count = 0;
  int reply_status = 0;
  logic [31:0] reply_data = '0;
  bit ring_lenient = 0;

  initial
    rx.length = 0;

  function automatic string frame_text(input frame_t f);
    string s;
    s = "";
    for (int i = 0; i < f.length; i++)
      s = {s, $sformatf("%h ", f.b[i])};
    return s;
  endfunction

  function automatic bit frame_equal(input frame_t a, input frame_t b);
    if (a.length != b.length)
      return 0;
    for (int i = 0; i < a.length; i++)
      if (a.b[i] !== b.b[i])
        return 0;
    return 1;
  endfunction

  task automatic classify_frame(input frame_t f);
    if (forward_expected.size() > 0 && frame_equal(f, forward_expected[0])) begin
      void'(forward_expected.pop_front());
      return;
    end
    if (f.length == 7 && f.b[0] == NODE && f.b[1][6] && access_pending) begin
      if (f.b[1] != (access_command | 8'h40)) begin
        fail($sformatf("ring reply %s does not match the request command %h", frame_text(f), access_command));
        return;
      end
      reply_status = int'(f.b[2]);
      reply_data = {f.b[6], f.b[5], f.b[4], f.b[3]};
      reply_count++;
      access_pending = 0;
      return;
    end
    if (ring_lenient) begin
      if (f.length == 7 && f.b[0] == NODE && f.b[1][6])
        fail($sformatf("reply %s to a frame that must not be decoded", frame_text(f)));
      $display("note at %s: frame %s on the ring output during a cut-frame test", stamp(), frame_text(f));
      return;
    end
    if (forward_expected.size() > 0)
      fail($sformatf("ring output frame %s, expected forwarded frame %s", frame_text(f),
          frame_text(forward_expected[0])));
    else
      fail($sformatf("ring output frame %s was not expected", frame_text(f)));
  endtask

  always @(negedge ring_clk) begin
    if (ring_quiet() && ring_out_valid === 1'b1)
      fail("ring_out_valid is 1 while the ring logic is in reset");
    if (!ring_rst_n && ring_fall_edges == 3) begin
      forward_expected.delete();
      access_pending = 0;
      rx.length = 0;
    end

    if (ring_rst_n && ring_release_edges >= 0) begin
      if (ring_out_valid === 1'b1) begin
        if (rx.length < 32)
          rx.b[rx.length] = ring_out_data;
        rx.length++;
      end else if (rx.length > 0) begin
        if (rx.length > 32)
          fail($sformatf("ring output frame of %0d bytes", rx.length));
        else
          classify_frame(rx);
        rx.length = 0;
      end
    end else begin
      rx.length = 0;
    end
  end

  // helpers for tests
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_idle(input int limit);
    longint start;
    start = core_cycle;
    while (query_queue.size() > 0 || offering || expected.size() > 0 || hull_queue.size() > 0) begin
      @(posedge clk);
      if (core_cycle - start > limit) begin
        fail($sformatf("engine not idle after %0d cycles: %0d queued, %0d outstanding", limit, query_queue.size(),
            expected.size()));
        return;
      end
    end
    wait_cycles(4);
  endtask

  task automatic write_hull(input int addr, input logic [63:0] words [$]);
    hull_item_t h;
    @(posedge clk);
    foreach (words[i]) begin
      h.valid = 1;
      h.lands = 1;
      h.addr = 10'((addr + i) % 1024);
      h.data = words[i];
      hull_queue.push_back(h);
    end
    while (hull_queue.size() > 0)
      @(posedge clk);
    wait_cycles(2);
  endtask

  function automatic void queue_query(input logic [63:0] query);
    query_item_t q;
    q.query = query;
    q.kind = EXPECT_MODEL;
    q.min_iterations = 0;
    q.max_iterations = 0;
    query_queue.push_back(q);
  endfunction

  function automatic logic [63:0] new_query(input int a_addr, input int a_count, input int b_addr, input int b_count);
    return model_query_word(a_addr, a_count, b_addr, b_count, allocate_qtag());
  endfunction

  // Runs one query on the current memory and returns its result word, which the driver has already checked.
  task automatic run_query(input logic [63:0] query, output logic [63:0] result);
    queue_query(query);
    wait_idle(200000);
    result = last_result;
  endtask

  // ring frames
  task automatic ring_send(input logic [7:0] bytes [$], input int gap);
    ring_slot_t slot;
    foreach (bytes[i]) begin
      slot.valid = 1;
      slot.data = bytes[i];
      ring_tx.push_back(slot);
    end
    for (int i = 0; i < gap; i++) begin
      slot.valid = 0;
      slot.data = 8'($urandom);
      ring_tx.push_back(slot);
    end
  endtask

  function automatic frame_t make_frame(input logic [7:0] bytes [$]);
    frame_t f;
    f.length = bytes.size();
    foreach (bytes[i])
      f.b[i] = bytes[i];
    return f;
  endfunction

  // a frame for another node, forwarded unchanged
  task automatic ring_send_other(input int length, input int gap);
    logic [7:0] bytes [$];
    logic [7:0] node;
    node = 8'($urandom);
    if (node == NODE)
      node = 8'h22;
    bytes.push_back(node);
    for (int i = 1; i < length; i++)
      bytes.push_back(8'($urandom));
    forward_expected.push_back(make_frame(bytes));
    ring_send(bytes, gap);
  endtask

  task automatic ring_wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((ring_tx.size() > 0 || forward_expected.size() > 0 || rx.length > 0) && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("ring did not drain: %0d forwarded frames missing", forward_expected.size()));
    wait_ring_cycles(2);
  endtask

  function automatic logic [7:0] ring_command(input bit write, input int index);
    return {write, 1'b0, 6'(index)};
  endfunction

  // Sends one request to this node and waits for its reply; status RING_NO_REPLY when none came.
  task automatic ring_access(input bit write, input int index, input logic [31:0] data, input int limit,
      output int status, output logic [31:0] read_data);
    logic [7:0] bytes [$];
    int count;
    int waited;
    bytes = '{NODE, ring_command(write, index), 8'h00, data[7:0], data[15:8], data[23:16], data[31:24]};
    @(posedge ring_clk);
    count = reply_count;
    access_command = bytes[1];
    access_pending = 1;
    ring_send(bytes, 1 + $urandom_range(2));
    waited = 0;
    while (reply_count == count && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    if (reply_count == count) begin
      status = RING_NO_REPLY;
      read_data = '0;
      access_pending = 0;
    end else begin
      status = reply_status;
      read_data = reply_data;
    end
  endtask

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      REG_CTRL: return 32'h1;
      REG_ITER_CAP: return 32'hff;
      REG_TOLERANCE: return 32'hffff;
      default: return 32'hffffffff;
    endcase
  endfunction

  task automatic ring_read_check(input int index, input logic [31:0] value);
    int status;
    logic [31:0] data;
    ring_access(0, index, {$urandom}, 400, status, data);
    if (status != RING_OK || data !== value)
      fail($sformatf("ring read of register %0d: status %0d data %h, expected status 0 data %h", index, status, data,
          value));
  endtask

  task automatic ring_write_check(input int index, input logic [31:0] value, input int expected_status);
    int status;
    logic [31:0] data;
    ring_access(1, index, value, 400, status, data);
    if (status != expected_status)
      fail($sformatf("ring write of %h to register %0d: status %0d, expected %0d", value, index, status,
          expected_status));
  endtask

  // Writes a control register and waits until the clusters use the new setting.
  task automatic set_register(input int index, input logic [31:0] value);
    ring_write_check(index, value, RING_OK);
    case (index)
      REG_CTRL: reg_ctrl = value & register_mask(index);
      REG_ITER_CAP: reg_iter_cap = value & register_mask(index);
      REG_TOLERANCE: reg_tolerance = value & register_mask(index);
      default: ;
    endcase
    wait_cycles(24);
  endtask

  task automatic check_registers();
    ring_read_check(REG_ID, ID_VALUE);
    ring_read_check(REG_CTRL, reg_ctrl);
    ring_read_check(REG_ITER_CAP, reg_iter_cap);
    ring_read_check(REG_TOLERANCE, reg_tolerance);
  endtask

  // counters, read while the engine is idle
  task automatic check_counters();
    int status;
    logic [31:0] data;
    wait_idle(200000);
    ring_read_check(REG_STATUS, 32'h0);
    ring_read_check(REG_QUERY_COUNT, 32'(count_queries));
    ring_read_check(REG_RESULT_COUNT, 32'(count_results));
    ring_read_check(REG_ERROR_COUNT, 32'(count_errors));
    ring_access(0, REG_JOHNSON_STEPS, 0, 400, status, data);
    if (status != RING_OK || longint'(data) != count_steps)
      fail($sformatf("JOHNSON_STEPS reads %0d (status %0d), expected %0d", data, status, count_steps));
    ring_access(0, REG_JOHNSON_BUSY, 0, 400, status, data);
    if (status != RING_OK || (count_steps > 0 && data == 0))
      fail($sformatf("JOHNSON_BUSY reads %0d (status %0d) after %0d steps", data, status, count_steps));
  endtask

  // reset pulses
  // The release lands on a falling edge of the clock, so that edge 0 is the next rising edge.
  task automatic core_reset_aligned(input real length);
    real phase;
    @(negedge clk);
    phase = length - core_period * $floor(length / core_period);
    if (phase > 0.0)
      #(core_period - phase);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_aligned(input real length);
    real phase;
    @(negedge ring_clk);
    phase = length - ring_period * $floor(length / ring_period);
    if (phase > 0.0)
      #(ring_period - phase);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input real length);
    rst_n = 1'b0;
    #(length);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset_pulse(input real length);
    ring_rst_n = 1'b0;
    #(length);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_core_up();
    while (!(rst_n && core_release_edges >= 8))
      @(posedge clk);
  endtask

  task automatic wait_ring_up();
    while (!(ring_rst_n && ring_release_edges >= 6))
      @(posedge ring_clk);
  endtask

  // geometry
  typedef logic [63:0] word_queue_t [$];

  typedef struct {
    int addr;
    int count;
    logic [15:0] tag;
  } hull_t;

  int next_hull_tag = 16'h0100;

  function automatic logic [15:0] new_hull_tag();
    next_hull_tag = (next_hull_tag + 1) & 16'hffff;
    if (next_hull_tag == 0)
      next_hull_tag = 1;
    return 16'(next_hull_tag);
  endfunction

  function automatic int clip16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // points inside a ball
  function automatic word_queue_t make_cloud(input int count, input int cx, input int cy, input int cz,
      input int radius, input logic [15:0] tag);
    word_queue_t words;
    longint x;
    longint y;
    longint z;
    for (int i = 0; i < count; i++) begin
      do begin
        x = longint'($urandom_range(2 * radius)) - radius;
        y = longint'($urandom_range(2 * radius)) - radius;
        z = longint'($urandom_range(2 * radius)) - radius;
      end while (x * x + y * y + z * z > longint'(radius) * radius);
      words.push_back(model_vertex_word(clip16(cx + x), clip16(cy + y), clip16(cz + z), tag));
    end
    return words;
  endfunction

  // Random hull shapes for traffic: balls, segments, flat discs, near-duplicates and full-scale corners.
  function automatic word_queue_t make_shape(input int count, input logic [15:0] tag);
    word_queue_t words;
    int shape;
    int cx;
    int cy;
    int cz;
    int radius;
    int dx;
    int dy;
    int dz;
    int t;
    shape = $urandom_range(99);
    cx = int'($urandom_range(40000)) - 20000;
    cy = int'($urandom_range(40000)) - 20000;
    cz = int'($urandom_range(40000)) - 20000;
    radius = 20 + $urandom_range(6000);
    if (shape < 66)
      return make_cloud(count, cx, cy, cz, radius, tag);
    if (shape < 76) begin
      // points on one segment
      dx = int'($urandom_range(2 * radius)) - radius;
      dy = int'($urandom_range(2 * radius)) - radius;
      dz = int'($urandom_range(2 * radius)) - radius;
      for (int i = 0; i < count; i++) begin
        t = int'($urandom_range(1000));
        words.push_back(model_vertex_word(clip16(cx + dx * t / 1000), clip16(cy + dy * t / 1000),
            clip16(cz + dz * t / 1000), tag));
      end
      return words;
    end
    if (shape < 86) begin
      // points in one axis plane
      words = make_cloud(count, cx, cy, cz, radius, tag);
      foreach (words[i])
        words[i][47:32] = 16'(cz);
      return words;
    end
    if (shape < 93)
      return make_cloud(count, cx, cy, cz, $urandom_range(3), tag);
    return make_cloud(count, $urandom_range(1) ? 30000 : -30000, $urandom_range(1) ? 30000 : -30000,
        $urandom_range(1) ? 30000 : -30000, 2700, tag);
  endfunction

  // Degenerate hulls for traffic: segments with ends anywhere, and rings or lines in planes spanned by u and v.
  // Rings give the flat Minkowski difference of a pair many vertices close together, and the small triangles
  // between them meet the rounded normal of a large face in flat tetrahedra.
  localparam int FLAT_COPLANAR = 0;
  localparam int FLAT_PARALLEL = 1;
  localparam int FLAT_MIXED = 2;

  vec_t plane_u;
  vec_t plane_v;
  int flat_kind;

  function automatic word_queue_t make_flat_shape(input int count, input logic [15:0] tag);
    word_queue_t words;
    vec_t base;
    vec_t direction;
    vec_t point;
    longint reach;
    longint shift;
    real angle;
    if (count <= 2) begin
      for (int i = 0; i < count; i++) begin
        point = random_vector(32767);
        words.push_back(model_vertex_word(point.x, point.y, point.z, tag));
      end
      return words;
    end

    case (flat_kind == FLAT_MIXED ? $urandom_range(3) : 0)
      0,
      1: direction = model_core::vec_zero();
      2: direction = plane_u;
      default: direction = plane_v;
    endcase
    if (model_core::vec_is_zero(direction))
      reach = random_magnitude(12, 14) / (vec_extent(plane_u) + vec_extent(plane_v));
    else
      reach = random_magnitude(12, 14) / vec_extent(direction);

    // planes up to 4096 units apart, within one unit, or the same
    case (flat_kind == FLAT_COPLANAR ? 0 : flat_kind == FLAT_PARALLEL ? 1 + $urandom_range(1) : $urandom_range(2))
      0: base = model_core::vec_zero();
      1: base = random_vector(1);
      default: base = random_vector(random_magnitude(0, 12));
    endcase
    shift = 8000 / (vec_extent(plane_u) + vec_extent(plane_v));
    base = vec_add_scaled(base, plane_u, random_range(-shift, shift));
    base = vec_add_scaled(base, plane_v, random_range(-shift, shift));
    for (int i = 0; i < count; i++) begin
      angle = 6.283185307 * real'($urandom_range(99999)) / 100000.0;
      if (model_core::vec_is_zero(direction))
        point = vec_add_scaled(vec_add_scaled(base, plane_u, longint'($floor(real'(reach) * $cos(angle) + 0.5))),
            plane_v, longint'($floor(real'(reach) * $sin(angle) + 0.5)));
      else
        point = vec_add_scaled(base, direction, random_range(-reach, reach));
      words.push_back(model_vertex_word(point.x, point.y, point.z, tag));
    end
    return words;
  endfunction

  function automatic word_queue_t make_box(input int x0, input int y0, input int z0, input int x1, input int y1,
      input int z1, input logic [15:0] tag);
    word_queue_t words;
    for (int i = 0; i < 8; i++)
      words.push_back(model_vertex_word(i[0] ? x1 : x0, i[1] ? y1 : y0, i[2] ? z1 : z0, tag));
    return words;
  endfunction

  function automatic word_queue_t retag(input word_queue_t words, input logic [15:0] tag);
    word_queue_t out;
    foreach (words[i])
      out.push_back({tag, words[i][47:0]});
    return out;
  endfunction

  // Loads a random hull set over the whole memory, some hulls wrapping past address 1023.
  hull_t hulls [$];

  task automatic load_random_hulls(input int max_count, input int big_percent, input bit flat = 0);
    int addr;
    int count;
    int start;
    word_queue_t words;
    word_queue_t all;
    hull_t h;
    hulls.delete();
    start = $urandom_range(1023);
    addr = 0;
    while (addr < 1024) begin
      if (flat)
        count = flat_kind == FLAT_MIXED && $urandom_range(1) ? 2 : 8 + $urandom_range(max_count - 8);
      else
        count = ($urandom_range(99) < big_percent) ? 64 + $urandom_range(64) : 1 + $urandom_range(max_count - 1);
      if (addr + count > 1024)
        count = 1024 - addr;
      h.addr = (start + addr) % 1024;
      h.count = count;
      h.tag = new_hull_tag();
      words = flat ? make_flat_shape(count, h.tag) : make_shape(count, h.tag);
      foreach (words[i])
        all.push_back(words[i]);
      hulls.push_back(h);
      addr += count;
    end
    write_hull(start, all);
  endtask

  // one random query over the loaded hulls
  function automatic logic [63:0] random_query();
    hull_t a;
    hull_t b;
    int choice;
    logic [63:0] q;
    a = hulls[$urandom_range(hulls.size() - 1)];
    b = hulls[$urandom_range(hulls.size() - 1)];
    choice = $urandom_range(99);
    if (choice < 5) begin
      q = new_query(a.addr, a.count, a.addr, a.count);
    end else if (choice < 10) begin
      int offset;
      offset = $urandom_range(a.count - 1);
      q = new_query((a.addr + offset) % 1024, 1 + $urandom_range(a.count - 1 - offset), b.addr, b.count);
    end else if (choice < 14) begin
      q = new_query(a.addr, a.count + 1 + $urandom_range(8) > 128 ? 128 : a.count + 1 + $urandom_range(8), b.addr,
          b.count);
    end else if (choice < 17) begin
      q = new_query(a.addr, a.count, b.addr, b.count);
      q[47:34] = 14'(1 << $urandom_range(13));
    end else begin
      q = new_query(a.addr, a.count, b.addr, b.count);
    end
    return q;
  endfunction

  // test: directed geometry
  task automatic check_outcome(input string name, input logic [63:0] result, input int status);
    if (int'(result[46:44]) != status)
      fail($sformatf("%s: status %0d (result %h), expected status %0d", name, result[46:44], result, status));
    else
      $display("case %s: status %0d, %0d steps, dist2 %0d", name, result[46:44], result[43:36], result[35:0]);
  endtask

  task automatic test_directed();
    logic [63:0] result;
    word_queue_t words;
    int model_errors;
    int clamps;
    logic [63:0] q;
    logic [31:0] cap_values [6];
    logic [31:0] tolerance_values [6];
    cap_values = '{1, 2, 3, 0, 255, 32'h1234_5604};
    tolerance_values = '{0, 1, 300, 40000, 65535, 32'hffff_0010};

    // model self-test before the engine is used
    model_errors = model_self_test();
    if (model_errors > 0)
      fail($sformatf("model self-test: %0d failures", model_errors));

    set_register(REG_TOLERANCE, 32'd2000);

    // disjoint boxes
    write_hull(0, make_box(0, 0, 0, 1000, 1000, 1000, 16'h0011));
    write_hull(8, make_box(3000, 4000, 5000, 4000, 5000, 6000, 16'h0012));
    run_query(new_query(0, 8, 8, 8), result);
    check_outcome("disjoint boxes", result, STATUS_SEPARATED);

    // boxes touching at a corner, along a face, and overlapping
    write_hull(16, make_box(1000, 1000, 1000, 2000, 2000, 2000, 16'h0013));
    run_query(new_query(0, 8, 16, 8), result);
    check_outcome("boxes touching at a corner", result, STATUS_COLLISION);
    write_hull(24, make_box(1000, 0, 0, 2000, 1000, 1000, 16'h0014));
    run_query(new_query(0, 8, 24, 8), result);
    check_outcome("boxes touching along a face", result, STATUS_COLLISION);
    write_hull(32, make_box(500, 500, 500, 1500, 1500, 1500, 16'h0015));
    run_query(new_query(0, 8, 32, 8), result);
    check_outcome("overlapping boxes", result, STATUS_COLLISION);

    // identical hulls and a hull inside another
    run_query(new_query(8, 8, 8, 8), result);
    check_outcome("identical hulls", result, STATUS_COLLISION);
    write_hull(40, make_box(200, 200, 200, 300, 300, 300, 16'h0016));
    run_query(new_query(40, 8, 0, 8), result);
    check_outcome("box inside a box", result, STATUS_COLLISION);

    // degenerate hulls: single points, a repeated point, collinear points, coplanar points
    write_hull(48, '{model_vertex_word(100, 200, 300, 16'h0017)});
    write_hull(49, '{model_vertex_word(-400, 500, -600, 16'h0018)});
    run_query(new_query(48, 1, 49, 1), result);
    check_outcome("two points", result, STATUS_SEPARATED);
    write_hull(50, '{model_vertex_word(7, 7, 7, 16'h0019), model_vertex_word(7, 7, 7, 16'h0019),
        model_vertex_word(7, 7, 7, 16'h0019), model_vertex_word(7, 7, 7, 16'h0019)});
    run_query(new_query(50, 4, 48, 1), result);
    check_outcome("repeated point", result, STATUS_SEPARATED);
    write_hull(54, '{model_vertex_word(-1000, 50, 50, 16'h001a), model_vertex_word(0, 50, 50, 16'h001a),
        model_vertex_word(1000, 50, 50, 16'h001a), model_vertex_word(3000, 50, 50, 16'h001a)});
    run_query(new_query(54, 4, 49, 1), result);
    check_outcome("collinear points", result, STATUS_SEPARATED);
    write_hull(58, '{model_vertex_word(0, 0, 0, 16'h001b)});
    run_query(new_query(54, 4, 58, 1), result);
    check_outcome("collinear points against a point", result, STATUS_SEPARATED);
    write_hull(59, '{model_vertex_word(-1000, -1000, 80, 16'h001c), model_vertex_word(1000, -1000, 80, 16'h001c),
        model_vertex_word(1000, 1000, 80, 16'h001c), model_vertex_word(-1000, 1000, 80, 16'h001c),
        model_vertex_word(0, 0, 80, 16'h001c)});
    run_query(new_query(59, 5, 58, 1), result);
    check_outcome("coplanar square above a point", result, STATUS_SEPARATED);
    write_hull(64, '{model_vertex_word(0, 0, 80, 16'h001d)});
    run_query(new_query(59, 5, 64, 1), result);
    check_outcome("point on a square", result, STATUS_COLLISION);
    write_hull(65, '{model_vertex_word(-5, 3, 0, 16'h001e), model_vertex_word(5, 3, 0, 16'h001e),
        model_vertex_word(0, -6, 0, 16'h001e), model_vertex_word(0, 0, 9, 16'h001e)});
    run_query(new_query(65, 4, 58, 1), result);
    check_outcome("origin inside a small tetrahedron", result, STATUS_COLLISION);

    // the thin triangle of the accuracy section
    write_hull(70, '{model_vertex_word(-29500, -7, 5, 16'h0021), model_vertex_word(500, -7, 5, 16'h0021),
        model_vertex_word(500, 7, 5, 16'h0021)});
    write_hull(73, '{model_vertex_word(29500, 0, 0, 16'h0022), model_vertex_word(-500, 0, 0, 16'h0022)});
    set_register(REG_TOLERANCE, 32'd0);
    run_query(new_query(70, 3, 73, 2), result);
    check_outcome("thin triangle", result, STATUS_SEPARATED);
    if (result[35:0] != 25)
      fail($sformatf("thin triangle gives %0d, expected 25", result[35:0]));

    // full-scale separation along each axis, and cases that reach the clamp of NORM
    write_hull(80, '{model_vertex_word(-32768, 0, 0, 16'h0031)});
    write_hull(81, '{model_vertex_word(32767, 0, 0, 16'h0032)});
    run_query(new_query(80, 1, 81, 1), result);
    check_outcome("full scale along x", result, STATUS_SEPARATED);
    run_query(new_query(81, 1, 80, 1), result);
    check_outcome("full scale along minus x", result, STATUS_SEPARATED);
    write_hull(82, '{model_vertex_word(0, -32768, 0, 16'h0033), model_vertex_word(0, 0, -32768, 16'h0033)});
    write_hull(84, '{model_vertex_word(0, 32767, 0, 16'h0034), model_vertex_word(0, 0, 32767, 16'h0034)});
    run_query(new_query(82, 1, 84, 1), result);
    check_outcome("full scale along y", result, STATUS_SEPARATED);
    run_query(new_query(83, 1, 85, 1), result);
    check_outcome("full scale along z", result, STATUS_SEPARATED);
    write_hull(86, '{model_vertex_word(-32768, -32768, -32768, 16'h0035), model_vertex_word(-32768, 32767, -32768,
        16'h0035), model_vertex_word(-32768, -32768, 32767, 16'h0035)});
    write_hull(89, '{model_vertex_word(32767, 32767, 32767, 16'h0036), model_vertex_word(32767, -32768, 32767,
        16'h0036), model_vertex_word(32767, 32767, -32768, 16'h0036)});
    run_query(new_query(86, 3, 89, 3), result);
    check_outcome("full-scale faces", result, STATUS_SEPARATED);

    // A segment whose cross product with the origin is -(2^24 - 1) along z: NORM must clamp -2^23.
    write_hull(100, '{model_vertex_word(-25903, -30000, 0, 16'h0037), model_vertex_word(-30000, -25905, 0, 16'h0037)});
    write_hull(102, '{model_vertex_word(-30000, -30000, 0, 16'h0038)});
    q = new_query(100, 2, 102, 1);
    clamps = model_clamp_count();
    void'(model_query(shadow, q, effective_cap(), effective_tolerance()));
    if (model_clamp_count() == clamps)
      fail("the clamp case does not reach the clamp of NORM");
    run_query(q, result);
    check_outcome("segment at the clamp of NORM", result, STATUS_SEPARATED);
    write_hull(103, '{model_vertex_word(-30000, -25905, 0, 16'h0039), model_vertex_word(-25903, -30000, 0, 16'h0039)});
    run_query(new_query(103, 2, 102, 1), result);
    check_outcome("segment at the clamp of NORM, vertices swapped", result, STATUS_SEPARATED);

    // the iteration cap through ITER_CAP, and the tolerance
    write_hull(120, make_cloud(24, 0, 0, 0, 3000, 16'h0041));
    write_hull(144, make_cloud(24, 4000, 3000, 2000, 1500, 16'h0042));
    foreach (cap_values[i]) begin
      set_register(REG_ITER_CAP, cap_values[i]);
      ring_read_check(REG_ITER_CAP, reg_iter_cap);
      run_query(new_query(120, 24, 144, 24), result);
      $display("case cap %0d: status %0d, %0d steps, dist2 %0d", reg_iter_cap, result[46:44], result[43:36],
          result[35:0]);
    end
    set_register(REG_ITER_CAP, 64);
    foreach (tolerance_values[i]) begin
      set_register(REG_TOLERANCE, tolerance_values[i]);
      run_query(new_query(120, 24, 144, 24), result);
      $display("case tolerance %0d: status %0d, %0d steps, dist2 %0d", reg_tolerance, result[46:44], result[43:36],
          result[35:0]);
    end
    set_register(REG_ITER_CAP, 32);
    set_register(REG_TOLERANCE, 2000);

    // reserved query bits, one at a time
    for (int bit_index = 34; bit_index < 48; bit_index++) begin
      q = new_query(0, 8, 8, 8);
      q[bit_index] = 1'b1;
      queue_query(q);
    end
    wait_idle(20000);

    // a range over two hulls fails in its first scan, also when only the first vertex differs
    run_query(new_query(4, 8, 48, 1), result);
    check_outcome("range over two hulls", result, STATUS_TAG_ERROR);
    run_query(new_query(47, 2, 58, 1), result);
    check_outcome("first vertex of another hull", result, STATUS_TAG_ERROR);
    run_query(new_query(48, 1, 53, 2), result);
    check_outcome("last vertex of another hull", result, STATUS_TAG_ERROR);

    // a hull that wraps past the last address, and a 128-vertex hull
    write_hull(1016, make_cloud(16, -5000, 100, 100, 4000, 16'h0051));
    run_query(new_query(1016, 16, 8, 8), result);
    check_outcome("hull wrapping past address 1023", result, STATUS_SEPARATED);
    write_hull(0, make_box(0, 0, 0, 1000, 1000, 1000, 16'h0011));
    write_hull(200, make_cloud(128, 9000, -9000, 9000, 5000, 16'h0052));
    run_query(new_query(200, 128, 1016, 8), result);

    // a query taken at the edge after a hull write sees it
    for (int trial = 0; trial < 4; trial++) begin
      hull_item_t h;
      logic [63:0] word;
      query_item_t item;
      word = model_vertex_word(int'($urandom_range(2000)) - 1000, int'($urandom_range(2000)) - 1000, 5000,
          new_hull_tag());
      wait_idle(2000);
      @(posedge clk);
      h.valid = 1;
      h.lands = 1;
      h.addr = 10'd48;
      h.data = word;
      hull_queue.push_back(h);
      @(posedge clk);
      item.query = new_query(48, 1, 0, 8);
      item.kind = EXPECT_MODEL;
      query_queue.push_back(item);
      @(posedge clk);
      if (!(expected.exists(int'(item.query[63:48]))))
        fail("query after a hull write was not taken in the following cycle");
      wait_idle(20000);
    end

    // CTRL enable holds query_ready low
    set_register(REG_CTRL, 32'hffff_fffe);
    ring_read_check(REG_CTRL, 32'h0);
    for (int i = 0; i < 4; i++)
      queue_query(new_query(0, 8, 8, 8));
    repeat (300) begin
      @(negedge clk);
      if (query_ready === 1'b1)
        fail("query_ready is 1 while CTRL enable is 0");
    end
    if (expected.size() > 0)
      fail("a query was taken while CTRL enable is 0");
    set_register(REG_CTRL, 32'h1);
    wait_idle(20000);

    check_registers();
    check_counters();
    case_closest_feature();
    case_flat_pairs();
    case_step_counts();
  endtask

  // directed cases that start from the reset values of the registers
  task automatic core_reset_idle();
    wait_idle(200000);
    core_reset_pulse(50.0);
    wait_core_up();
    check_registers();
  endtask

  // Hull writes on consecutive edges
  task automatic write_words(input int addresses [$], input logic [63:0] words [$]);
    hull_item_t h;
    @(posedge clk);
    foreach (words[i]) begin
      h.valid = 1;
      h.lands = 1;
      h.addr = 10'(addresses[i]);
      h.data = words[i];
      hull_queue.push_back(h);
    end
    while (hull_queue.size() > 0)
      @(posedge clk);
    wait_cycles(2);
  endtask

  // A query word with its own qtag, kept from the tag allocator while it runs
  task automatic run_fixed_query(input logic [63:0] query, output logic [63:0] result);
    tag_busy[int'(query[63:48])] = 1;
    run_query(query, result);
  endtask

  task automatic check_johnson_steps(input string name, input longint value);
    int status;
    logic [31:0] data;
    ring_access(0, REG_JOHNSON_STEPS, 0, 400, status, data);
    if (status != RING_OK || longint'(data) != value)
      fail($sformatf("%s: JOHNSON_STEPS reads %0d (status %0d), expected %0d", name, data, status, value));
  endtask

  // A pair on which a Johnson step that does not keep the closest feature of a tetrahedron cycles to the cap.
  // The exact squared distance is 13859.3. The bound takes the diameter of the whole Minkowski difference,
  // 1711.6, for that of the final feature.
  task automatic case_closest_feature();
    logic [63:0] result;
    real exact;
    real r;
    real diameter;
    real tolerance;
    real bound;
    real error;
    core_reset_idle();
    write_words('{0, 1, 2, 3, 16, 17}, '{64'h0001_0285_01d6_0413, 64'h0001_044a_fe6b_0141, 64'h0001_02b5_01c5_0212,
        64'h0001_0332_019f_0073, 64'h0002_01d2_ff10_032b, 64'h0002_029f_01b8_00c4});
    run_fixed_query(64'h0055_0000_0820_0c00, result);

    exact = 13859.3;
    r = $sqrt(exact);
    diameter = 1711.6;
    tolerance = real'(effective_tolerance());
    bound = 2.0 + diameter * r / 524288.0 + tolerance * r / 8192.0 + tolerance * tolerance / 268435456.0;
    error = real'(result[35:0]) - exact;
    if (error < 0.0)
      error = -error;
    if (int'(result[46:44]) != STATUS_SEPARATED || error > bound)
      fail($sformatf("closest feature: status %0d, %0d steps, dist2 %0d, expected SEPARATED within %0.1f of %0.1f",
          result[46:44], result[43:36], result[35:0], bound, exact));
    else
      $display("case closest feature: status %0d, %0d steps, dist2 %0d", result[46:44], result[43:36], result[35:0]);
    check_counters();
  endtask

  // A SEPARATED result within the accuracy bound of the real-valued distance between two hulls. The bound takes the
  // diameter of the whole Minkowski difference for that of the final feature.
  task automatic check_separated(input string name, input logic [63:0] result, input word_queue_t a_words,
      input word_queue_t b_words);
    rhull_t a;
    rhull_t b;
    rvec_t closest;
    rvec_t span;
    real exact;
    real lower;
    real r;
    real diameter;
    real tolerance;
    real bound;
    real error;
    a.count = a_words.size();
    foreach (a_words[i])
      a.p[i] = rvec(model_core::model_vertex(a_words[i]));
    b.count = b_words.size();
    foreach (b_words[i])
      b.p[i] = rvec(model_core::model_vertex(b_words[i]));
    hull_distance2(a, b, exact, lower, closest);
    diameter = 0.0;
    for (int i = 0; i < a.count; i++)
      for (int j = 0; j < b.count; j++)
        for (int k = 0; k < a.count; k++)
          for (int l = 0; l < b.count; l++) begin
            span = rsub(rsub(a.p[i], b.p[j]), rsub(a.p[k], b.p[l]));
            if ($sqrt(rdot(span, span)) > diameter)
              diameter = $sqrt(rdot(span, span));
          end

    r = $sqrt(exact);
    tolerance = real'(effective_tolerance());
    bound = 2.0 + diameter * r / 524288.0 + tolerance * r / 8192.0 + tolerance * tolerance / 268435456.0;
    error = rabs(real'(result[35:0]) - exact);
    if (exact - lower > 1e-3 * bound)
      fail($sformatf("%s: the real-valued distance did not converge (%0.2f to %0.2f)", name, lower, exact));
    if (int'(result[46:44]) != STATUS_SEPARATED || error > bound)
      fail($sformatf("%s: status %0d, %0d steps, dist2 %0d, expected SEPARATED within %0.1f of %0.1f", name,
          result[46:44], result[43:36], result[35:0], bound, exact));
    else
      $display("case %s: status %0d, %0d steps, dist2 %0d, real %0.1f", name, result[46:44], result[43:36],
          result[35:0], exact);
  endtask

  // Separated pairs that ran to the cap at a small tolerance: hulls on one line each, whose Minkowski difference is
  // flat, and a hull in a plane against a segment
  task automatic case_flat_pairs();
    logic [63:0] result;
    word_queue_t a_words;
    word_queue_t b_words;
    core_reset_idle();
    set_register(REG_ITER_CAP, 255);
    set_register(REG_TOLERANCE, 32);

    a_words = '{64'h0001_eab0_f6fa_e314, 64'h0001_d826_003f_d08a, 64'h0001_3f56_cca7_37ba, 64'h0001_8a6a_271d_82ce,
        64'h0001_f528_f1be_ed8c};
    b_words = '{64'h0002_ffad_b1b9_ee63, 64'h0002_2727_ecf0_daa6, 64'h0002_e6f9_8cab_fabd};
    write_hull(0, a_words);
    write_hull(16, b_words);
    run_fixed_query(64'h0070_0000_1020_1000, result);
    check_separated("hulls on lines", result, a_words, b_words);

    a_words = '{64'h0001_f8be_f16f_f7a8, 64'h0001_0959_020a_f7a8, 64'h0001_27bc_206d_f7a8, 64'h0001_0953_0204_f7a8,
        64'h0001_13f7_0ca8_f7a8, 64'h0001_f3c6_ec77_f7a8};
    b_words = '{64'h0002_e1bc_1330_06ae, 64'h0002_004a_f4a2_f767};
    write_hull(0, a_words);
    write_hull(16, b_words);
    run_fixed_query(64'h0071_0000_0820_1400, result);
    check_separated("plane against a segment", result, a_words, b_words);
    check_counters();
  endtask

  // JOHNSON_STEPS counts no step for a BAD_QUERY, and k - 1 for a TAG_ERROR at iteration k.
  task automatic case_step_counts();
    logic [63:0] result;
    core_reset_idle();
    check_johnson_steps("after a core reset", 0);

    run_fixed_query(64'h1234_0100_0000_0000, result);
    check_outcome("reserved bit 40", result, STATUS_BAD_QUERY);
    check_johnson_steps("after a BAD_QUERY", 0);

    write_words('{0, 1, 2, 16}, '{model_vertex_word(100, 0, 0, 16'h0001), model_vertex_word(200, 0, 0, 16'h0002),
        model_vertex_word(300, 50, 0, 16'h0001), model_vertex_word(-5000, 0, 0, 16'h0003)});
    run_fixed_query(64'h4321_0000_0020_0800, result);
    check_outcome("tag error in the first scan", result, STATUS_TAG_ERROR);
    if (result[43:36] != 1)
      fail($sformatf("tag error in the first scan ends after %0d steps, expected 1", result[43:36]));
    check_johnson_steps("after a TAG_ERROR at iteration 1", 0);
    check_counters();
  endtask

  // test: random traffic
  task automatic random_phase(input int queries, input int max_count, input int big_percent);
    int cap_choice;
    load_random_hulls(max_count, big_percent);
    cap_choice = $urandom_range(9);
    set_register(REG_ITER_CAP, cap_choice < 2 ? 1 + $urandom_range(3) : cap_choice < 4 ? 4 + $urandom_range(12) : 32);
    set_register(REG_TOLERANCE, $urandom_range(3) == 0 ? $urandom_range(65535) : 20000 + $urandom_range(45535));
    offer_percent = $urandom_range(1) ? 100 : 20 + $urandom_range(80);
    ready_mode = $urandom_range(2);
    ready_percent = 30 + $urandom_range(70);
    for (int i = 0; i < queries; i++)
      queue_query(random_query());
    wait_idle(400000);
    ready_mode = READY_ALWAYS;
    offer_percent = 100;
  endtask

  // NORM rounds a normal whose components differ in magnitude.
  function automatic bit normal_rounds(input vec_t n);
    longint m [3];
    m[0] = model_core::magnitude(n.x);
    m[1] = model_core::magnitude(n.y);
    m[2] = model_core::magnitude(n.z);
    for (int i = 0; i < 3; i++)
      for (int j = 0; j < 3; j++)
        if (m[i] != 0 && m[j] != 0 && m[i] != m[j])
          return 1;
    return 0;
  endfunction

  function automatic bit normal_on_axis(input vec_t n);
    return (n.x != 0) + (n.y != 0) + (n.z != 0) <= 1;
  endfunction

  // Degenerate hulls at cap 255 and tolerances of 1 to 256, where the Johnson units meet flat tetrahedra and steps
  // that leave the new point out
  task automatic flat_phase(input int queries, input int kind);
    // Planes apart need a normal u x v that NORM rounds, or every face ends its query at once. In one plane, a
    // normal off the axes is enough, because only one on an axis keeps all the arithmetic exact.
    plane_u = model_core::vec_zero();
    plane_v = model_core::vec_zero();
    while (normal_on_axis(model_core::vec_cross(plane_u, plane_v))
        || (kind != FLAT_COPLANAR && !normal_rounds(model_core::vec_cross(plane_u, plane_v)))) begin
      plane_u = random_vector(random_magnitude(0, 2));
      plane_v = random_vector(random_magnitude(0, 2));
    end
    flat_kind = kind;
    load_random_hulls(32, 0, 1);
    set_register(REG_ITER_CAP, 255);
    for (int group = 0; group < 3; group++) begin
      set_register(REG_TOLERANCE, 1 + $urandom_range(255));
      for (int i = 0; i < queries / 3; i++)
        queue_query(random_query());
      wait_idle(400000);
    end
  endtask

  task automatic test_random();
    for (int phase = 0; phase < 4; phase++)
      random_phase(300, 40, 6);
    for (int phase = 0; phase < 24; phase++)
      flat_phase(60, phase % 2 == 0 ? FLAT_COPLANAR : FLAT_PARALLEL);
    flat_phase(300, FLAT_MIXED);
    check_registers();
    check_counters();
  endtask

  // test: result_ready with random and single-cycle drops, and long holds that fill every buffer
  task automatic test_ready();
    load_random_hulls(24, 0);
    set_register(REG_TOLERANCE, 30000);
    set_register(REG_ITER_CAP, 8);
    for (int phase = 0; phase < 4; phase++) begin
      ready_mode = phase == 0 ? READY_DROPS : READY_RANDOM;
      ready_percent = phase == 1 ? 50 : phase == 2 ? 90 : 10;
      for (int i = 0; i < 120; i++)
        queue_query(random_query());
      wait_idle(400000);
    end

    // Holding result_ready low fills the merger and the clusters; query_ready must then fall.
    ready_mode = READY_HOLD;
    for (int i = 0; i < 260; i++)
      queue_query(random_query());
    wait_cycles(6000);
    if (query_queue.size() == 0)
      fail("every query was taken while result_ready was held low");
    for (int round = 0; round < 3; round++) begin
      ready_mode = READY_DROPS;
      wait_cycles(300);
      ready_mode = READY_HOLD;
      wait_cycles(1500);
    end
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    wait_idle(400000);
    ready_mode = READY_ALWAYS;
    check_counters();
  endtask

  // test: hull reloads under running queries
  // Finds a pair of 128-vertex hulls on which the model runs at least six steps.
  task automatic place_long_pair(input int a_addr, input int b_addr, output logic [63:0] query_word,
      output word_queue_t a_words);
    logic [63:0] result;
    word_queue_t b_words;
    logic [15:0] a_tag;
    for (int trial = 0; trial < 200; trial++) begin
      a_tag = new_hull_tag();
      a_words = make_cloud(128, 0, 0, 0, 6000, a_tag);
      b_words = make_cloud(128, 9000 + $urandom_range(3000), 4000, int'($urandom_range(6000)) - 3000, 3000,
          new_hull_tag());
      write_hull(a_addr, a_words);
      write_hull(b_addr, b_words);
      query_word = model_query_word(a_addr, 128, b_addr, 128, 0);
      result = model_query(shadow, query_word, effective_cap(), effective_tolerance());
      if (result[43:36] >= 6)
        return;
    end
    fail("no hull pair with six or more steps found");
  endtask

  task automatic expect_tag_error(input logic [63:0] query, input int min_iterations, input int max_iterations);
    query_item_t item;
    item.query = query;
    item.kind = EXPECT_TAG_ERROR;
    item.min_iterations = min_iterations;
    item.max_iterations = max_iterations;
    query_queue.push_back(item);
  endtask

  task automatic test_reload();
    logic [63:0] base;
    logic [63:0] query;
    logic [63:0] result;
    word_queue_t a_words;
    word_queue_t fresh;
    logic [15:0] fresh_tag;
    int steps;
    hull_item_t h;

    set_register(REG_TOLERANCE, 0);
    set_register(REG_ITER_CAP, 40);
    for (int trial = 0; trial < 3; trial++) begin
      // reload between two scans of a running query
      place_long_pair(0, 128, base, a_words);
      steps = int'(model_query(shadow, base, effective_cap(), effective_tolerance()) >> 36) & 255;
      query = base | (64'(allocate_qtag()) << 48);
      expect_tag_error(query, 1, steps);
      while (expected.size() == 0)
        @(posedge clk);
      wait_cycles(200 + $urandom_range(100));
      fresh_tag = new_hull_tag();
      fresh = retag(a_words, fresh_tag);
      write_hull(0, fresh);
      wait_idle(100000);

      // the reloaded hull gives a clean result afterwards
      run_query(new_query(0, 128, 128, 128), result);
      if (result[46:44] == STATUS_TAG_ERROR)
        fail("a reloaded hull still gives TAG_ERROR");

      // reload paused after vertex 0, with the query taken in the next cycle: its first scan fails
      fresh_tag = new_hull_tag();
      @(posedge clk);
      h.valid = 1;
      h.lands = 1;
      h.addr = 10'd0;
      h.data = {fresh_tag, a_words[5][47:0]};
      hull_queue.push_back(h);
      @(posedge clk);
      expect_tag_error(new_query(0, 128, 128, 128), 1, 1);
      wait_idle(100000);
      write_hull(0, retag(a_words, fresh_tag));

      // reload paused after vertex 0 while a query's first scan runs
      query = new_query(0, 128, 128, 128);
      fresh = retag(a_words, new_hull_tag());
      expect_tag_error(query, 1, 2);
      while (expected.size() == 0)
        @(posedge clk);
      wait_cycles(20 + $urandom_range(60));
      h.data = fresh[0];
      hull_queue.push_back(h);
      wait_idle(100000);
      fresh.delete(0);
      write_hull(1, fresh);
      run_query(new_query(0, 128, 128, 128), result);
      if (result[46:44] == STATUS_TAG_ERROR)
        fail("a completed reload still gives TAG_ERROR");
    end

    // reloads of hulls that random traffic does not use, while it runs
    load_random_hulls(24, 0);
    set_register(REG_TOLERANCE, 20000);
    set_register(REG_ITER_CAP, 16);
    for (int round = 0; round < 2; round++) begin
      hull_t keep;
      keep = hulls.pop_back();
      for (int i = 0; i < 100; i++)
        queue_query(random_query());
      for (int i = 0; i < 10; i++) begin
        wait_cycles(100);
        write_hull(keep.addr, make_cloud(keep.count, 0, 0, 0, 3000, new_hull_tag()));
      end
      keep.tag = shadow[keep.addr][63:48];
      hulls.push_back(keep);
      wait_idle(200000);
    end
    check_counters();
  endtask

  // background register reads for the reset tests
  // A reply near a core reset may carry status 1 or 2; a ring reset may swallow the reply.
  bit ring_background = 0;
  bit ring_background_busy = 0;

  task automatic ring_background_reads();
    int status;
    logic [31:0] data;
    int resets;
    ring_background_busy = 1;
    while (ring_background) begin
      if (ring_rst_n && ring_release_edges > 6) begin
        resets = ring_reset_count;
        ring_access(0, REG_ID, {$urandom}, 300, status, data);
        if (status == RING_OK && data !== ID_VALUE)
          fail($sformatf("ring read of ID gives %h", data));
        else if (status >= RING_REFUSED)
          fail($sformatf("ring read of ID gives status %0d", status));
        else if (status == RING_NO_REPLY && resets == ring_reset_count)
          fail("ring read of ID got no reply");
        if ($urandom_range(1) && ring_background)
          ring_send_other(1 + $urandom_range(9), 1 + $urandom_range(3));
      end
      wait_ring_cycles(1 + $urandom_range(6));
    end
    ring_background_busy = 0;
  endtask

  task automatic start_ring_background();
    ring_background = 1;
    fork
      ring_background_reads();
    join_none
  endtask

  task automatic stop_ring_background();
    ring_background = 0;
    while (ring_background_busy)
      @(posedge ring_clk);
  endtask

  // test: core reset alone, in mid-traffic, and the first cycles after it
  task automatic test_reset_core();
    logic [63:0] result;
    hull_item_t h;
    word_queue_t words;
    query_item_t item;
    int status;
    logic [31:0] data;

    load_random_hulls(24, 0);
    for (int round = 0; round < 4; round++) begin
      set_register(REG_TOLERANCE, 30000);
      ready_mode = round[0] ? READY_RANDOM : READY_ALWAYS;
      ready_percent = 50;
      for (int i = 0; i < 150; i++)
        queue_query(random_query());
      start_ring_background();
      wait_cycles(300 + $urandom_range(1200));
      #($urandom_range(1249) / 1000.0);
      core_reset_pulse(50.0);
      wait_core_up();
      wait_idle(400000);
      stop_ring_background();
      ring_wait_drained(400);
      check_counters();
    end
    ready_mode = READY_ALWAYS;

    // Hull writes at edges 5 and 6 after release: only the second lands; a query waits for edge 7.
    for (int round = 0; round < 2; round++) begin
      words = '{model_vertex_word(100, 100, 100, 16'h0a01), model_vertex_word(-300, 200, 100, 16'h0a02),
          model_vertex_word(900, -900, 900, 16'h0a03)};
      write_hull(900, words);
      fork
        core_reset_aligned(50.0);
      join_none
      @(negedge rst_n);
      while (!(rst_n && core_release_edges == 4)) begin
        @(posedge clk);
        #0.001;
      end
      h.valid = 1;
      h.lands = 0;
      h.addr = 10'd900;
      h.data = model_vertex_word(5000, 5000, 5000, 16'h0b01);
      hull_queue.push_back(h);
      h.lands = 1;
      h.addr = 10'd901;
      h.data = model_vertex_word(-7000, 7000, 7000, 16'h0b02);
      hull_queue.push_back(h);
      item.kind = EXPECT_MODEL;
      item.query = new_query(900, 1, 902, 1);
      query_queue.push_back(item);
      item.query = new_query(901, 1, 902, 1);
      query_queue.push_back(item);
      wait_idle(20000);
    end

    // a request during a long core reset is answered at once with status 1
    stop_ring_background();
    wait_ring_cycles(40);
    fork
      core_reset_pulse(400.0);
    join_none
    wait_ring_cycles(15);
    ring_access(0, REG_ID, 0, 100, status, data);
    if (status != RING_CORE_RESET)
      fail($sformatf("ring read during a core reset gives status %0d", status));
    wait_core_up();

    // ring frames around the release of a core reset
    for (int offset = 0; offset < 8; offset++) begin
      fork
        core_reset_pulse(50.0 + offset * 3.7);
      join_none
      wait_ring_cycles(offset);
      ring_access(0, REG_ID, 0, 200, status, data);
      if (!(status == RING_CORE_RESET || status == RING_DROPPED || (status == RING_OK && data == ID_VALUE)))
        fail($sformatf("ring read near a core reset gives status %0d data %h", status, data));
      wait_core_up();
    end
    ring_wait_drained(400);
    check_registers();
    check_counters();
  endtask

  // test: ring reset alone; queries go on
  task automatic test_reset_ring();
    int status;
    logic [31:0] data;
    int count;

    load_random_hulls(24, 0);
    set_register(REG_TOLERANCE, 30000);
    for (int round = 0; round < 4; round++) begin
      start_ring_background();
      for (int i = 0; i < 100; i++)
        queue_query(random_query());
      wait_cycles(500 + $urandom_range(1000));
      #($urandom_range(9999) / 1000.0);
      ring_reset_pulse(50.0);
      stop_ring_background();
      wait_ring_up();
      wait_idle(400000);
      wait_ring_cycles(60);
      ring_tx.delete();
      ring_wait_drained(400);
      check_registers();
      check_counters();
    end

    // ring frames at ring edge 3 (ignored) and at ring edge 4 (decoded); hull writes and queries go on
    for (int first_edge = 3; first_edge <= 4; first_edge++) begin
      hull_t moved;
      wait_ring_cycles(10);
      moved = hulls[first_edge];
      fork
        ring_reset_aligned(50.0);
        begin
          @(negedge ring_rst_n);
          write_hull(moved.addr, make_cloud(moved.count, 100, 200, 300, 2000, new_hull_tag()));
          queue_query(new_query(moved.addr, moved.count, hulls[0].addr, hulls[0].count));
        end
      join_none
      @(negedge ring_rst_n);
      while (!(ring_rst_n && ring_release_edges == first_edge - 1)) begin
        @(posedge ring_clk);
        #0.001;
      end
      if (first_edge == 3) begin
        ring_lenient = 1;
        count = reply_count;
        ring_send('{NODE, ring_command(0, REG_ID), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, 2);
        wait_ring_cycles(80);
        if (reply_count != count)
          fail("a frame that began at ring edge 3 was decoded");
        ring_lenient = 0;
      end else begin
        count = reply_count;
        access_command = ring_command(0, REG_ID);
        access_pending = 1;
        ring_send('{NODE, ring_command(0, REG_ID), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, 2);
        wait_ring_cycles(80);
        if (reply_count != count + 1 || reply_status != RING_OK || reply_data != ID_VALUE)
          fail($sformatf("a frame that began at ring edge 4 got %0d replies, status %0d data %h", reply_count - count,
              reply_status, reply_data));
      end
    end

    // a frame cut by a ring reset, with a request for this node inside its tail, is never decoded
    ring_flush_on_reset = 0;
    for (int cut = 0; cut < 6; cut++) begin
      logic [7:0] bytes [$];
      wait_ring_cycles(10);
      bytes = '{8'h33};
      for (int i = 0; i < 4; i++)
        bytes = {bytes, NODE, ring_command(0, REG_ID), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      ring_lenient = 1;
      count = reply_count;
      @(posedge ring_clk);
      ring_send(bytes, 2);
      wait_ring_cycles(2 + cut);
      #(1.7 * cut);
      ring_reset_pulse(50.0);
      wait_ring_cycles(80);
      if (reply_count != count)
        fail($sformatf("the tail of a frame cut by a ring reset (cut %0d) was decoded", cut));
      ring_lenient = 0;
      ring_read_check(REG_ID, ID_VALUE);
    end
    ring_flush_on_reset = 1;
    check_counters();
  endtask

  // test: both resets together, from random states of traffic
  task automatic test_reset_both();
    real length;
    load_random_hulls(32, 3);
    for (int round = 0; round < 4; round++) begin
      set_register(REG_ITER_CAP, 4 + $urandom_range(20));
      set_register(REG_TOLERANCE, $urandom_range(65535));
      ready_mode = $urandom_range(2);
      ready_percent = 40;
      start_ring_background();
      for (int i = 0; i < 120; i++)
        queue_query(random_query());
      wait_cycles(200 + $urandom_range(2000));
      #($urandom_range(9999) / 1000.0);
      length = round == 0 ? 50.0 : 50.0 + $urandom_range(100);
      fork
        core_reset_pulse(length);
        ring_reset_pulse(length);
      join
      stop_ring_background();
      wait_core_up();
      wait_ring_up();
      ready_mode = READY_ALWAYS;
      wait_idle(400000);
      wait_ring_cycles(60);
      ring_tx.delete();
      ring_wait_drained(400);
      check_registers();
      check_counters();
    end
  endtask

  // test: register ring
  task automatic test_ring();
    int status;
    logic [31:0] data;
    logic [31:0] value;
    int count;
    logic [63:0] result;
    logic [7:0] bytes [$];

    // reset values
    ring_read_check(REG_ID, ID_VALUE);
    ring_read_check(REG_CTRL, 32'h1);
    ring_read_check(REG_ITER_CAP, ITER_CAP_RESET);
    ring_read_check(REG_TOLERANCE, TOLERANCE_RESET);
    ring_read_check(REG_STATUS, 32'h0);
    for (int index = REG_QUERY_COUNT; index <= REG_JOHNSON_BUSY; index++)
      ring_read_check(index, 32'h0);

    // writes with unused bits, read back, with frames for other nodes before, between and after
    for (int round = 0; round < 12; round++) begin
      value = $urandom;
      if ($urandom_range(1))
        ring_send_other(1 + $urandom_range(12), 1 + $urandom_range(3));
      case (round % 3)
        0: begin
          set_register(REG_ITER_CAP, value);
          ring_read_check(REG_ITER_CAP, reg_iter_cap);
        end
        1: begin
          set_register(REG_TOLERANCE, value);
          ring_read_check(REG_TOLERANCE, reg_tolerance);
        end
        default: begin
          set_register(REG_CTRL, value | 1);
          ring_read_check(REG_CTRL, 32'h1);
        end
      endcase
      // frames for other nodes while an access is outstanding
      fork
        ring_read_check(REG_ID, ID_VALUE);
        begin
          wait_ring_cycles(2 + $urandom_range(8));
          ring_send_other(1 + $urandom_range(6), 1);
          ring_send_other(1 + $urandom_range(6), 1 + $urandom_range(2));
        end
      join
      ring_wait_drained(400);
    end

    // writes to read-only registers and to unused indexes are refused
    for (int index = 0; index < 64; index++) begin
      if (index == REG_CTRL || index == REG_ITER_CAP || index == REG_TOLERANCE)
        continue;
      if (index > REG_JOHNSON_BUSY && index != 10 && index != 63 && $urandom_range(3) != 0)
        continue;
      ring_write_check(index, $urandom, RING_REFUSED);
      if (index > REG_JOHNSON_BUSY) begin
        ring_access(0, index, 0, 400, status, data);
        if (status != RING_REFUSED)
          fail($sformatf("read of unused index %0d gives status %0d", index, status));
      end
    end
    ring_read_check(REG_ID, ID_VALUE);
    ring_read_check(REG_STATUS, 32'h0);
    ring_read_check(REG_QUERY_COUNT, 32'h0);

    // reply frames and frames for other nodes are forwarded; short and long frames for this node are dropped
    for (int round = 0; round < 16; round++) begin
      bytes = '{NODE, 8'h40 | 8'($urandom_range(63)), 8'($urandom), 8'($urandom), 8'($urandom), 8'($urandom),
          8'($urandom)};
      forward_expected.push_back(make_frame(bytes));
      ring_send(bytes, 1);
      bytes = '{NODE};
      for (int i = 1; i < (round < 8 ? 1 + round % 6 : 8 + round % 3); i++)
        bytes.push_back(i == 1 ? ring_command(0, REG_ID) : 8'h00);
      ring_send(bytes, 1);
      ring_send_other(1 + $urandom_range(15), 1);
    end
    count = reply_count;
    wait_ring_cycles(200);
    ring_wait_drained(400);
    if (reply_count != count)
      fail("a short or long frame for this node got a reply");

    // a second request while one is outstanding is dropped
    for (int round = 0; round < 3; round++) begin
      count = reply_count;
      access_command = ring_command(0, REG_ITER_CAP);
      access_pending = 1;
      ring_send('{NODE, ring_command(0, REG_ITER_CAP), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00}, 1 + round);
      ring_send('{NODE, ring_command(1, REG_TOLERANCE), 8'h00, 8'h55, 8'h55, 8'h00, 8'h00}, 1);
      wait_ring_cycles(150);
      if (reply_count != count + 1 || reply_data != reg_iter_cap)
        fail($sformatf("two requests in a row gave %0d replies, data %h", reply_count - count, reply_data));
      ring_read_check(REG_TOLERANCE, reg_tolerance);
    end

    // STATUS busy while a long query runs
    set_register(REG_TOLERANCE, 0);
    set_register(REG_ITER_CAP, 64);
    begin
      logic [63:0] base;
      word_queue_t a_words;
      place_long_pair(0, 128, base, a_words);
      queue_query(new_query(0, 128, 128, 128));
      while (expected.size() == 0)
        @(posedge clk);
      wait_cycles(20);
      ring_read_check(REG_STATUS, 32'h1);
      wait_idle(200000);
      ring_read_check(REG_STATUS, 32'h0);
    end

    // a request during a core reset gets status 1, and the registers return to their reset values
    fork
      core_reset_pulse(300.0);
    join_none
    wait_ring_cycles(8);
    ring_access(1, REG_ITER_CAP, 5, 100, status, data);
    if (status != RING_CORE_RESET)
      fail($sformatf("a write during a core reset gives status %0d", status));
    wait_core_up();
    check_registers();
    ring_read_check(REG_QUERY_COUNT, 32'h0);
    ring_read_check(REG_JOHNSON_STEPS, 32'h0);
    run_query(new_query(0, 128, 128, 128), result);
    check_counters();
  endtask

  // test: a reset in each cycle of a register access across the clocks
  task automatic test_crossing();
    int status;
    logic [31:0] data;
    logic [31:0] value;
    bit write;
    bit core_side;
    real delay;

    // Ring-cycle steps over the whole access for both resets, then core-cycle steps while the request
    // and its acknowledge cross.
    for (int offset = 0; offset < 116; offset++) begin
      core_side = offset % 2 == 0 || offset >= 52;
      write = offset < 52 ? (offset / 2) % 3 == 2 : offset % 3 == 2;
      value = 32'(1 + $urandom_range(65534));
      wait_ring_cycles(4);
      if (write && !core_side)
        set_register(REG_TOLERANCE, 32'h0);
      if (offset < 52)
        delay = (offset / 2) * ring_period + (offset % 7) * 1.3;
      else
        delay = 55.0 + (offset - 52) * 1.27;
      fork
        begin
          @(posedge ring_clk);
          #(ring_period / 2.0 + delay);
          if (core_side)
            core_reset_pulse(50.0);
          else
            ring_reset_pulse(50.0);
        end
      join_none
      ring_access(write, write ? REG_TOLERANCE : REG_ID, value, 120, status, data);
      wait_core_up();
      wait_ring_up();
      wait_ring_cycles(60);

      if (status == RING_NO_REPLY && core_side)
        fail($sformatf("no reply to an access with a core reset %0.1f ns into it", delay));
      else if (status == RING_REFUSED || status > RING_REFUSED)
        fail($sformatf("status %0d for an access with a reset %0.1f ns into it", status, delay));
      else if (status == RING_OK && !write && data !== ID_VALUE)
        fail($sformatf("torn or wrong word %h for a read of ID with a reset %0.1f ns into it", data, delay));
      $display("crossing: %s reset at %0.1f ns, %s: status %0d data %h", core_side ? "core" : "ring", delay,
          write ? "write" : "read", status, data);

      // the node works afterwards, and a write was done as a whole or not at all
      ring_read_check(REG_ID, ID_VALUE);
      if (write) begin
        int write_status;
        write_status = status;
        ring_access(0, REG_TOLERANCE, 0, 400, status, data);
        if (status != RING_OK)
          fail($sformatf("TOLERANCE read gives status %0d", status));
        else if (!(data == (core_side ? TOLERANCE_RESET : 0) || data == value[15:0]))
          fail($sformatf("TOLERANCE reads %h after a write of %h cut by a reset", data, value));
        else if (core_side && write_status == RING_CORE_RESET && data != TOLERANCE_RESET)
          fail("a write answered with status 1 was done");
        else if (!core_side && write_status == RING_OK && data != value[15:0])
          fail("a write answered with status 0 was not done");
        reg_tolerance = data;
      end
    end
    check_registers();
  endtask

  // test: every cluster, and the Johnson counters of queries that run side by side
  localparam int CLUSTERS = 8;

  // hull pairs placed one after another in memory, with the query fields of each pair
  word_queue_t case_words;
  int case_a_addr [$];
  int case_a_count [$];
  int case_b_addr [$];
  int case_b_count [$];

  function automatic void add_case(input word_queue_t a_words, input word_queue_t b_words);
    logic [15:0] tag;
    tag = new_hull_tag();
    case_a_addr.push_back(case_words.size());
    case_a_count.push_back(a_words.size());
    foreach (a_words[i])
      case_words.push_back({tag, a_words[i][47:0]});
    tag = new_hull_tag();
    case_b_addr.push_back(case_words.size());
    case_b_count.push_back(b_words.size());
    foreach (b_words[i])
      case_words.push_back({tag, b_words[i][47:0]});
  endfunction

  function automatic logic [63:0] point_word(input longint x, input longint y, input longint z);
    return model_vertex_word(clip16(x), clip16(y), clip16(z), 16'h0000);
  endfunction

  // Queues one copy of a query for each cluster. The dispatcher hands queries to the clusters with credit in
  // turn, so copies offered back to back to an idle engine run side by side, one per cluster.
  function automatic void queue_on_every_cluster(input int a_addr, input int a_count, input int b_addr,
      input int b_count);
    for (int copy = 0; copy < CLUSTERS; copy++)
      queue_query(new_query(a_addr, a_count, b_addr, b_count));
  endfunction

  task automatic read_counter(input int index, output longint value);
    int status;
    logic [31:0] data;
    ring_access(0, index, 0, 400, status, data);
    if (status != RING_OK)
      fail($sformatf("ring read of register %0d gives status %0d", index, status));
    value = longint'(data);
  endtask

  // One query alone, then eight copies side by side: the copies must take the latency of the one alone, and
  // JOHNSON_STEPS and JOHNSON_BUSY must grow by exactly eight times as much.
  task automatic check_side_by_side(input string name, input int a_addr, input int a_count, input int b_addr,
      input int b_count);
    longint steps [3];
    longint busy [3];
    longint alone;
    logic [63:0] result;

    wait_idle(200000);
    read_counter(REG_JOHNSON_STEPS, steps[0]);
    read_counter(REG_JOHNSON_BUSY, busy[0]);
    latency_low = 0;
    latency_high = 0;
    run_query(new_query(a_addr, a_count, b_addr, b_count), result);
    alone = latency_high;
    read_counter(REG_JOHNSON_STEPS, steps[1]);
    read_counter(REG_JOHNSON_BUSY, busy[1]);
    latency_low = 0;
    latency_high = 0;
    queue_on_every_cluster(a_addr, a_count, b_addr, b_count);
    wait_idle(200000);
    read_counter(REG_JOHNSON_STEPS, steps[2]);
    read_counter(REG_JOHNSON_BUSY, busy[2]);
    $display("case %s side by side: status %0d, %0d steps, %0d busy cycles, latency %0d alone, %0d to %0d side by side",
        name, result[46:44], steps[1] - steps[0], busy[1] - busy[0], alone, latency_low, latency_high);

    if (result[46:44] <= STATUS_CAP && steps[1] - steps[0] != longint'(result[43:36]))
      fail($sformatf("%s: JOHNSON_STEPS grew by %0d for a query of %0d steps", name, steps[1] - steps[0],
          result[43:36]));
    if (busy[1] - busy[0] < 2 * (steps[1] - steps[0]))
      fail($sformatf("%s: JOHNSON_BUSY grew by %0d for %0d steps", name, busy[1] - busy[0], steps[1] - steps[0]));
    if (steps[2] - steps[1] != CLUSTERS * (steps[1] - steps[0]))
      fail($sformatf("%s: JOHNSON_STEPS grew by %0d for eight copies, %0d for one", name, steps[2] - steps[1],
          steps[1] - steps[0]));
    if (busy[2] - busy[1] != CLUSTERS * (busy[1] - busy[0]))
      fail($sformatf("%s: JOHNSON_BUSY grew by %0d for eight copies, %0d for one", name, busy[2] - busy[1],
          busy[1] - busy[0]));
    // Offered one per cycle and merged one per cycle, the copies finish within a few cycles of each other.
    if (latency_high > alone + 2 * CLUSTERS)
      fail($sformatf("%s: eight copies side by side take up to %0d cycles, one alone %0d", name, latency_high,
          alone));
  endtask

  // random points around a centre
  function automatic word_queue_t make_points(input int count, input int cx, input int cy, input int cz,
      input int spread);
    word_queue_t words;
    for (int i = 0; i < count; i++)
      words.push_back(point_word(cx + int'($urandom_range(2 * spread)) - spread,
          cy + int'($urandom_range(2 * spread)) - spread, cz + int'($urandom_range(2 * spread)) - spread));
    return words;
  endfunction

  task automatic test_clusters();
    logic [63:0] result;
    word_queue_t a_words;
    word_queue_t b_words;
    int corner [3];
    longint centre [3];
    int weight [4];
    int total;
    int tetrahedron_case;
    logic [31:0] tolerances [3];
    tolerances = '{0, 3, 2000};

    // boxes and points of the directed test, cases at the clamp of NORM, and the origin inside a tetrahedron
    add_case(make_box(0, 0, 0, 1000, 1000, 1000, 0), make_box(3000, 4000, 5000, 4000, 5000, 6000, 0));
    add_case(make_box(0, 0, 0, 1000, 1000, 1000, 0), make_box(1000, 1000, 1000, 2000, 2000, 2000, 0));
    add_case(make_box(0, 0, 0, 1000, 1000, 1000, 0), make_box(500, 500, 500, 1500, 1500, 1500, 0));
    add_case(make_box(200, 200, 200, 300, 300, 300, 0), make_box(0, 0, 0, 1000, 1000, 1000, 0));
    add_case('{point_word(100, 200, 300)}, '{point_word(-400, 500, -600)});
    add_case('{point_word(-32768, 0, 0)}, '{point_word(32767, 0, 0)});
    add_case('{point_word(-32768, -32768, -32768), point_word(-32768, 32767, -32768),
        point_word(-32768, -32768, 32767)}, '{point_word(32767, 32767, 32767), point_word(32767, -32768, 32767),
        point_word(32767, 32767, -32768)});
    add_case('{point_word(-25903, -30000, 0), point_word(-30000, -25905, 0)}, '{point_word(-30000, -30000, 0)});
    add_case('{point_word(-29500, -7, 5), point_word(500, -7, 5), point_word(500, 7, 5)},
        '{point_word(29500, 0, 0), point_word(-500, 0, 0)});
    add_case('{point_word(-1000, -1000, 80), point_word(1000, -1000, 80), point_word(1000, 1000, 80),
        point_word(-1000, 1000, 80), point_word(0, 0, 80)}, '{point_word(0, 0, 0)});
    tetrahedron_case = case_a_addr.size();
    add_case('{point_word(-5000, 3000, -1000), point_word(5000, 3000, -1000), point_word(0, -6000, -1000),
        point_word(0, 0, 9000)}, '{point_word(0, 0, 0)});

    // Tetrahedra against a point inside, just beyond a face, or at a distance, so that REDUCE meets every face
    // test of four points; and nearly flat ones, whose fourth vertex is within one unit of the plane.
    for (int trial = 0; trial < 24; trial++) begin
      a_words.delete();
      for (int v = 0; v < 3; v++) begin
        for (int k = 0; k < 3; k++)
          corner[k] = int'($urandom_range(60000)) - 30000;
        a_words.push_back(point_word(corner[0], corner[1], corner[2]));
      end
      total = 0;
      for (int v = 0; v < 4; v++) begin
        weight[v] = 1 + $urandom_range(99);
        total += weight[v];
      end
      if (trial % 3 == 2) begin
        // fourth vertex in the plane of the first three, moved by at most one unit
        for (int k = 0; k < 3; k++)
          centre[k] = (longint'(weight[0]) * $signed(a_words[0][16 * k +: 16]) + longint'(weight[1]) *
              $signed(a_words[1][16 * k +: 16]) + longint'(weight[2]) * $signed(a_words[2][16 * k +: 16])) /
              (weight[0] + weight[1] + weight[2]) + int'($urandom_range(2)) - 1;
        a_words.push_back(point_word(centre[0], centre[1], centre[2]));
      end else begin
        for (int k = 0; k < 3; k++)
          corner[k] = int'($urandom_range(60000)) - 30000;
        a_words.push_back(point_word(corner[0], corner[1], corner[2]));
      end
      for (int k = 0; k < 3; k++) begin
        centre[k] = 0;
        for (int v = 0; v < 4; v++)
          centre[k] += longint'(weight[v]) * $signed(a_words[v][16 * k +: 16]);
        centre[k] = centre[k] / total;
      end
      case (trial % 4)
        0: b_words = '{point_word(centre[0], centre[1], centre[2])};
        1: b_words = make_points(1 + $urandom_range(2), centre[0], centre[1], centre[2], 20000);
        2: b_words = '{point_word((longint'($signed(a_words[1][15:0])) + $signed(a_words[2][15:0]) +
            $signed(a_words[3][15:0])) / 3 + $urandom_range(200), (longint'($signed(a_words[1][31:16])) +
            $signed(a_words[2][31:16]) + $signed(a_words[3][31:16])) / 3, (longint'($signed(a_words[1][47:32])) +
            $signed(a_words[2][47:32]) + $signed(a_words[3][47:32])) / 3)};
        default: b_words = make_points(1, 0, 0, 0, 32000);
      endcase
      add_case(a_words, b_words);
    end

    // Near ties at full scale: vertices a few units apart, where support values differ in their low bits and
    // the vertex chosen changes the distance.
    for (int trial = 0; trial < 16; trial++) begin
      for (int k = 0; k < 3; k++)
        corner[k] = $urandom_range(1) ? 32760 : -32760;
      a_words = make_points(3 + $urandom_range(5), corner[0], corner[1], corner[2], 4);
      b_words = make_points(1 + $urandom_range(2), -corner[0] + int'($urandom_range(8000)) - 4000,
          -corner[1] + int'($urandom_range(8000)) - 4000, -corner[2] + int'($urandom_range(8000)) - 4000, 3);
      add_case(a_words, b_words);
    end

    // larger clouds for several iterations
    for (int trial = 0; trial < 6; trial++)
      add_case(make_cloud(24, int'($urandom_range(40000)) - 20000, int'($urandom_range(40000)) - 20000,
          int'($urandom_range(40000)) - 20000, 2000 + $urandom_range(8000), 0), make_cloud(24,
          int'($urandom_range(40000)) - 20000, int'($urandom_range(40000)) - 20000,
          int'($urandom_range(40000)) - 20000, 2000 + $urandom_range(8000), 0));
    if (case_words.size() > 1024)
      fail($sformatf("cluster cases need %0d words", case_words.size()));
    write_hull(0, case_words);

    // every case on every cluster, at zero, small and large tolerance
    set_register(REG_ITER_CAP, 32);
    foreach (tolerances[t]) begin
      set_register(REG_TOLERANCE, tolerances[t]);
      foreach (case_a_addr[i])
        queue_on_every_cluster(case_a_addr[i], case_a_count[i], case_b_addr[i], case_b_count[i]);
      wait_idle(400000);
    end

    // exact counters for a multi-step separation, a collision inside a tetrahedron and a cap
    set_register(REG_TOLERANCE, 0);
    check_side_by_side("clouds", case_a_addr[$], case_a_count[$], case_b_addr[$], case_b_count[$]);
    check_side_by_side("tetrahedron", case_a_addr[tetrahedron_case], case_a_count[tetrahedron_case],
        case_b_addr[tetrahedron_case], case_b_count[tetrahedron_case]);
    set_register(REG_ITER_CAP, 3);
    check_side_by_side("cap", case_a_addr[$ - 1], case_a_count[$ - 1], case_b_addr[$ - 1], case_b_count[$ - 1]);
    set_register(REG_ITER_CAP, 32);
    check_counters();
  endtask

  // test: sustained workload of 32-vertex pairs that converge in five steps
  task automatic test_workload();
    int pairs_a [$];
    int pairs_b [$];
    int hull_count;
    int total;
    logic [63:0] q;
    logic [63:0] result;
    int status;
    logic [31:0] steps;
    logic [31:0] busy;
    int first;
    int last;
    real window;
    real mqps;
    longint start_cycle;
    int tries;

    // search: 32 hulls of 32 vertices, and the pairs that the model ends in exactly five steps
    set_register(REG_TOLERANCE, 32'd20000);
    tries = 0;
    while (pairs_a.size() < 24 && tries < 8) begin
      word_queue_t all;
      pairs_a.delete();
      pairs_b.delete();
      tries++;
      for (int h = 0; h < 32; h++) begin
        word_queue_t words;
        words = make_cloud(32, int'($urandom_range(40000)) - 20000, int'($urandom_range(40000)) - 20000,
            int'($urandom_range(40000)) - 20000, 2000 + $urandom_range(6000), 16'(16'h0200 + h + 32 * tries));
        foreach (words[i])
          all.push_back(words[i]);
      end
      for (int i = 0; i < 1024; i++)
        shadow[i] = all[i];
      for (int a = 0; a < 32; a++) begin
        for (int b = 0; b < 32; b++) begin
          if (a == b)
            continue;
          result = model_query(shadow, model_query_word(32 * a, 32, 32 * b, 32, 0), effective_cap(),
              effective_tolerance());
          if (result[43:36] == 5 && result[46:44] == STATUS_SEPARATED) begin
            pairs_a.push_back(a);
            pairs_b.push_back(b);
          end
        end
      end
      write_hull(0, all);
    end
    $display("workload: %0d hull pairs end in five steps", pairs_a.size());
    if (pairs_a.size() == 0) begin
      fail("no workload pair found");
      return;
    end

    total = 720;
    first = 128;
    start_cycle = core_cycle;
    results_seen = 0;
    result_ns.delete();
    for (int i = 0; i < total; i++) begin
      int k;
      k = $urandom_range(pairs_a.size() - 1);
      queue_query(new_query(32 * pairs_a[k], 32, 32 * pairs_b[k], 32));
    end
    while (query_queue.size() > 0 || offering)
      @(posedge clk);
    last = results_seen;
    wait_idle(400000);
    if (last - first < 100) begin
      fail($sformatf("workload steady-state window too short: results %0d to %0d", first, last));
      return;
    end
    window = result_ns[last - 1] - result_ns[first];
    mqps = 1000.0 * real'(last - 1 - first) / window;
    $display("FIGURE mqps %0.2f", mqps);
    if (mqps * core_period / 1.25 < 17.5 * gjk_pkg::LANES)
      fail($sformatf("%0.2f million queries per second at 800 MHz, below 17.5 per lane", mqps * core_period / 1.25));
    $display("FIGURE lanes %0d", gjk_pkg::LANES);
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    $display("FIGURE steady_start_ns %0.1f", result_ns[first]);
    $display("FIGURE steady_end_ns %0.1f", result_ns[last - 1]);

    ring_access(0, REG_JOHNSON_STEPS, 0, 400, status, steps);
    if (status != RING_OK || steps != 5 * total)
      fail($sformatf("JOHNSON_STEPS reads %0d (status %0d) after %0d five-step queries", steps, status, total));
    ring_access(0, REG_JOHNSON_BUSY, 0, 400, status, busy);
    if (status != RING_OK || steps == 0)
      fail($sformatf("JOHNSON_BUSY read gives status %0d", status));
    else begin
      $display("FIGURE johnson_cycles_per_step %0.2f", real'(busy) / real'(steps));
      // A step passes at least a two-stage multiplier, and the throughput budget allows 20 cycles.
      if (busy < 2 * steps || busy > 20 * steps)
        fail($sformatf("Johnson sequencer averages %0.2f cycles per step, outside 2 to 20", real'(busy) / real'(steps)));
    end
    check_counters();
  endtask

  // test: register values of the release
  // Two paraboloid caps face each other 4 units apart. Their points lie on rings whose radii shrink by 0.7 from
  // one ring to the next, so the surfaces have detail at every scale down to the contact and each Johnson step
  // gains little. The model needs 21 steps or more on each of the first 64 turns of the pair, at zero and at the
  // reset tolerance.
  int slow_pair_steps = 0;

  // one cap of 128 points, bulging away from the other
  function automatic word_queue_t make_cap(input int per_ring, input real spin, input real side, input int turn,
      input logic [15:0] tag);
    word_queue_t words;
    real alpha;
    real beta;
    real rho;
    real angle;
    real x;
    real y;
    real z;
    real tilted_y;
    real tilted_z;
    alpha = 0.3 + 0.37 * turn;
    beta = 0.2 + 0.81 * turn;
    for (int i = 0; i < 128; i++) begin
      rho = 15000.0 * 0.7 ** (i / per_ring);
      angle = 6.283185307 * (i % per_ring) / per_ring + spin * (i / per_ring);
      x = rho * $cos(angle);
      y = rho * $sin(angle);
      z = side * (2.0 + rho * rho / 45000.0);

      // turn about x by alpha, then about z by beta
      tilted_y = y * $cos(alpha) - z * $sin(alpha);
      tilted_z = y * $sin(alpha) + z * $cos(alpha);
      words.push_back(model_vertex_word(longint'($floor(x * $cos(beta) - tilted_y * $sin(beta) + 0.5)),
          longint'($floor(x * $sin(beta) + tilted_y * $cos(beta) + 0.5)), longint'($floor(tilted_z + 0.5)), tag));
    end
    return words;
  endfunction

  // Takes the first turn of the pair that the model runs past the largest cap of the test, and writes it to
  // addresses 0 to 255.
  task automatic place_slow_pair(input int largest_cap);
    logic [63:0] memory [1024];
    logic [63:0] result;
    word_queue_t words;
    word_queue_t b_words;
    logic [15:0] a_tag;
    logic [15:0] b_tag;
    a_tag = new_hull_tag();
    b_tag = new_hull_tag();
    memory = shadow;
    slow_pair_steps = 0;
    for (int turn = 0; turn < 8 && slow_pair_steps == 0; turn++) begin
      words = make_cap(7, 0.5, -1.0, turn, a_tag);
      b_words = make_cap(8, 1.1, 1.0, turn, b_tag);
      foreach (b_words[i])
        words.push_back(b_words[i]);
      foreach (words[i])
        memory[i] = words[i];
      result = model_query(memory, model_query_word(0, 128, 128, 128, 0), 255, effective_tolerance());
      if (int'(result[46:44]) != STATUS_CAP && int'(result[43:36]) > largest_cap)
        slow_pair_steps = int'(result[43:36]);
      $display("revision: turn %0d of the caps ends with status %0d after %0d steps in the model", turn,
          result[46:44], result[43:36]);
    end
    if (slow_pair_steps == 0) begin
      fail($sformatf("revision: the model ends every turn of the caps within %0d steps", largest_cap));
      return;
    end
    write_hull(0, words);
  endtask

  // One query on that pair, which must stop with status CAP after exactly cap steps.
  task automatic check_cap_stop(input string name, input int cap);
    logic [63:0] result;
    if (slow_pair_steps <= cap)
      fail($sformatf("%s: the model ends the pair after %0d steps, not beyond the cap", name, slow_pair_steps));
    run_query(new_query(0, 128, 128, 128), result);
    if (int'(result[46:44]) != STATUS_CAP || int'(result[43:36]) != cap)
      fail($sformatf("%s: status %0d after %0d steps (result %h), expected status %0d after %0d", name,
          result[46:44], result[43:36], result, STATUS_CAP, cap));
    else
      $display("case %s: status %0d, %0d steps, dist2 %0d", name, result[46:44], result[43:36], result[35:0]);
  endtask

  // After another test in the same run, a core reset comes first.
  task automatic test_revision(input bit after_power_up);
    int written_caps [2];
    written_caps = '{7, 20};

    if (!after_power_up) begin
      wait_idle(200000);
      core_reset_pulse(50.0);
      wait_core_up();
    end

    // reset values
    ring_read_check(REG_ID, ID_VALUE);
    ring_read_check(REG_ITER_CAP, ITER_CAP_RESET);
    ring_read_check(REG_TOLERANCE, TOLERANCE_RESET);

    // No register is written before the first query, so that it runs at the reset cap and tolerance.
    place_slow_pair(written_caps[1]);
    check_cap_stop("reset cap", int'(ITER_CAP_RESET));

    // written caps, an odd one below the reset cap and an even one above it
    foreach (written_caps[i]) begin
      set_register(REG_ITER_CAP, written_caps[i]);
      ring_read_check(REG_ITER_CAP, written_caps[i]);
      check_cap_stop($sformatf("cap %0d", written_caps[i]), written_caps[i]);
    end

    // The hull memory keeps the pair through a core reset.
    core_reset_pulse(50.0);
    wait_core_up();
    check_registers();
    check_cap_stop("reset cap after a core reset", int'(ITER_CAP_RESET));
    check_counters();
  endtask

  // run control
  typedef string string_queue_t [$];

  function automatic string_queue_t split_tests(input string names);
    string_queue_t parts;
    int start;
    start = 0;
    for (int index = 0; index <= names.len(); index++)
      if (index == names.len() || names[index] == ",") begin
        parts.push_back(names.substr(start, index - 1));
        start = index + 1;
      end
    return parts;
  endfunction

  initial begin
    string text;
    string_queue_t tests;
    string test;
    if ($value$plusargs("test=%s", text))
      test_name = text;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("period_ns=%s", text))
      core_period = text.atoreal();
    if (core_period <= 0.0)
      core_period = 1.25;
    void'($urandom(seed));
    $display("test %s, seed %0d, core clock %0.3f ns, ring clock %0.3f ns", test_name, seed, core_period,
        ring_period);

    // power-up: both resets together, released at unrelated times
    #(60.0 + $urandom_range(20000) / 1000.0);
    ring_rst_n = 1'b1;
    #($urandom_range(15000) / 1000.0);
    rst_n = 1'b1;
    wait_core_up();
    wait_ring_up();

    // A run may name several tests, separated by commas, which follow one another.
    tests = split_tests(test_name);
    foreach (tests[index]) begin
      test = tests[index];
      case (test)
        "directed": test_directed();
        "random": test_random();
        "ready": test_ready();
        "reload": test_reload();
        "reset_core": test_reset_core();
        "reset_ring": test_reset_ring();
        "reset_both": test_reset_both();
        "ring": test_ring();
        "crossing": test_crossing();
        "workload": test_workload();
        "clusters": test_clusters();
        "revision": test_revision(index == 0);
        "closest_feature": case_closest_feature();
        "flat_pairs": case_flat_pairs();
        "step_counts": case_step_counts();
        default: fail($sformatf("unknown test %s", test));
      endcase
    end

    wait_idle(200000);
    ring_wait_drained(400);
    $display("summary: %0d results checked, %0d ring replies, %0d core resets, %0d ring resets, %0d cycles",
        results_total, reply_count, core_reset_count, ring_reset_count, core_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", errors);
    $finish;
  end

  // watchdog
  initial begin
    #(time_limit_ns);
    fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, time_limit_ns));
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
