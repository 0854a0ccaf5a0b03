--- a/tb/gjk_tb.sv
+++ b/tb/gjk_tb.sv
@@ -18,7 +18,8 @@
   localparam int REG_ERROR_COUNT = 7;
   localparam int REG_JOHNSON_STEPS = 8;
   localparam int REG_JOHNSON_BUSY = 9;
-  localparam logic [31:0] ID_VALUE = 32'h474a4b01;
+  localparam logic [31:0] ID_VALUE = 32'h474a4b02;
+  localparam logic [31:0] ITER_CAP_RESET = 32'h10;
   localparam logic [31:0] TOLERANCE_RESET = 32'h800;
   localparam int RING_OK = 0;
   localparam int RING_CORE_RESET = 1;
@@ -191,7 +192,7 @@
   // shadow state of the hull memory and the registers
   logic [63:0] shadow [1024];
   logic [31:0] reg_ctrl = 32'h1;
-  logic [31:0] reg_iter_cap = 32'h20;
+  logic [31:0] reg_iter_cap = ITER_CAP_RESET;
   logic [31:0] reg_tolerance = TOLERANCE_RESET;
   longint count_queries = 0;
   longint count_results = 0;
@@ -274,7 +275,7 @@
       tag_busy[int'(query_queue[i].query[63:48])] = 1;
     offering = 0;
     reg_ctrl = 32'h1;
-    reg_iter_cap = 32'h20;
+    reg_iter_cap = ITER_CAP_RESET;
     reg_tolerance = TOLERANCE_RESET;
     count_queries = 0;
     count_results = 0;
@@ -1565,7 +1566,7 @@
     // reset values
     ring_read_check(REG_ID, ID_VALUE);
     ring_read_check(REG_CTRL, 32'h1);
-    ring_read_check(REG_ITER_CAP, 32'h20);
+    ring_read_check(REG_ITER_CAP, ITER_CAP_RESET);
     ring_read_check(REG_TOLERANCE, TOLERANCE_RESET);
     ring_read_check(REG_STATUS, 32'h0);
     for (int index = REG_QUERY_COUNT; index <= REG_JOHNSON_BUSY; index++)
@@ -2061,9 +2062,101 @@
     check_counters();
   endtask
 
+  // test: register values of release 1.2
+  // Finds a pair of crossed segments on which the model never converges at the current tolerance, at
+  // addresses 0 and 2.
+  task automatic place_endless_pair(output bit found);
+    logic [63:0] result;
+    logic [15:0] a_tag;
+    logic [15:0] b_tag;
+    for (int trial = 0; trial < 8; trial++) begin
+      a_tag = new_hull_tag();
+      b_tag = new_hull_tag();
+      write_hull(0, '{model_vertex_word(-9000, 0, 1000, a_tag), model_vertex_word(9000, 150 + 41 * trial, 1000,
+          a_tag)});
+      write_hull(2, '{model_vertex_word(300, -9000, -2000, b_tag), model_vertex_word(-200 + 67 * trial, 9000, -2100,
+          b_tag)});
+      result = model_query(shadow, model_query_word(0, 2, 2, 2, 0), 255, effective_tolerance());
+      $display("revision: pair %0d gives status %0d after %0d steps at cap 255", trial, result[46:44],
+          result[43:36]);
+      if (result[46:44] == STATUS_CAP && result[43:36] == 255) begin
+        found = 1;
+        return;
+      end
+    end
+    found = 0;
+  endtask
+
+  // One query on that pair, which must stop with status CAP after exactly cap steps.
+  task automatic check_cap_stop(input string name, input int cap);
+    logic [63:0] result;
+    run_query(new_query(0, 2, 2, 2), result);
+    if (int'(result[46:44]) != STATUS_CAP || int'(result[43:36]) != cap)
+      fail($sformatf("%s: status %0d after %0d steps (result %h), expected status %0d after %0d", name,
+          result[46:44], result[43:36], result, STATUS_CAP, cap));
+    else
+      $display("case %s: status %0d, %0d steps, dist2 %0d", name, result[46:44], result[43:36], result[35:0]);
+  endtask
+
+  // After another test in the same run, a core reset comes first.
+  task automatic test_revision(input bit after_power_up);
+    bit found;
+
+    if (!after_power_up) begin
+      wait_idle(200000);
+      core_reset_pulse(50.0);
+      wait_core_up();
+    end
+
+    // reset values
+    ring_read_check(REG_ID, ID_VALUE);
+    ring_read_check(REG_ITER_CAP, ITER_CAP_RESET);
+
+    // Only TOLERANCE is written before the first query, so that the query runs at the reset cap.
+    set_register(REG_TOLERANCE, 0);
+    place_endless_pair(found);
+    if (!found) begin
+      fail("no hull pair found that runs to the cap at zero tolerance");
+      return;
+    end
+    check_cap_stop("reset cap", int'(ITER_CAP_RESET));
+
+    // written caps
+    set_register(REG_ITER_CAP, 40);
+    ring_read_check(REG_ITER_CAP, 32'd40);
+    check_cap_stop("cap 40", 40);
+    set_register(REG_ITER_CAP, 7);
+    ring_read_check(REG_ITER_CAP, 32'd7);
+    check_cap_stop("cap 7", 7);
+
+    // A core reset also restores TOLERANCE, so it is written to 0 again; the hull memory keeps the pair.
+    core_reset_pulse(50.0);
+    wait_core_up();
+    check_registers();
+    set_register(REG_TOLERANCE, 0);
+    check_cap_stop("reset cap after a core reset", int'(ITER_CAP_RESET));
+    check_counters();
+  endtask
+
   // run control
+  typedef string string_queue_t [$];
+
+  function automatic string_queue_t split_tests(input string names);
+    string_queue_t parts;
+    int start;
+    start = 0;
+    for (int index = 0; index <= names.len(); index++)
+      if (index == names.len() || names[index] == ",") begin
+        parts.push_back(names.substr(start, index - 1));
+        start = index + 1;
+      end
+    return parts;
+  endfunction
+
   initial begin
     string text;
+    string_queue_t tests;
+    string test;
     if ($value$plusargs("test=%s", text))
       test_name = text;
     if ($value$plusargs("seed=%d", seed))
@@ -2084,20 +2177,26 @@
     wait_core_up();
     wait_ring_up();
 
-    case (test_name)
-      "directed": test_directed();
-      "random": test_random();
-      "ready": test_ready();
-      "reload": test_reload();
-      "reset_core": test_reset_core();
-      "reset_ring": test_reset_ring();
-      "reset_both": test_reset_both();
-      "ring": test_ring();
-      "crossing": test_crossing();
-      "workload": test_workload();
-      "clusters": test_clusters();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    // A run may name several tests, separated by commas, which follow one another.
+    tests = split_tests(test_name);
+    foreach (tests[index]) begin
+      test = tests[index];
+      case (test)
+        "directed": test_directed();
+        "random": test_random();
+        "ready": test_ready();
+        "reload": test_reload();
+        "reset_core": test_reset_core();
+        "reset_ring": test_reset_ring();
+        "reset_both": test_reset_both();
+        "ring": test_ring();
+        "crossing": test_crossing();
+        "workload": test_workload();
+        "clusters": test_clusters();
+        "revision": test_revision(index == 0);
+        default: fail($sformatf("unknown test %s", test));
+      endcase
+    end
 
     wait_idle(200000);
     ring_wait_drained(400);
