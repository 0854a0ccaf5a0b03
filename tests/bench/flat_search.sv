// Search for hull pairs on which the flat test of the Johnson step decides the result. Each pair runs on the
// reference model and on two copies of it that make flat_search builds: gjk_flat_never_pkg, whose flat test never
// fires, and gjk_flat_low_pkg, whose flat test reads only the low 21 bits of DOT(n1, ad), as the Johnson unit would
// with beyond_near held at 1. Degenerate pairs (segments, parallel planes, lines) go to the first, random
// overlapping hulls to the second. Every pair whose result differs is printed with its hull words, TOLERANCE and
// the two result words; tests/bench/flat_cases.patch holds two such pairs.
module flat_search;
  import gjk_model_pkg::*;
  import gjk_tb_model_pkg::*;

  logic [63:0] hull [1024];

  function automatic void print_pair(input string kind, input int trial, input int tol, input int a_count,
      input int b_count, input logic [63:0] good, input logic [63:0] changed);
    $display("DIFF %s trial %0d TOLERANCE %0d: model %h, changed copy %h", kind, trial, tol, good, changed);
    for (int i = 0; i < a_count; i++)
      $display("  A %h", hull[i]);
    for (int i = 0; i < b_count; i++)
      $display("  B %h", hull[16 + i]);
  endfunction

  initial begin
    int seed;
    int trials;
    int found;
    grid_hull_t a;
    grid_hull_t b;
    vec_t normal;
    logic [63:0] query;
    logic [63:0] good;
    logic [63:0] changed;
    int tol;
    int a_count;
    int b_count;
    longint span;
    longint offset [3];
    seed = 1;
    trials = 3000;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trials=%d", trials));
    void'($urandom(seed));
    for (int i = 0; i < 1024; i++)
      hull[i] = '0;

    // degenerate pairs against the copy without the flat case
    found = 0;
    for (int trial = 0; trial < trials; trial++) begin
      if (!make_flat_pair(trial % 3, trial % 10 != 9, a, b, normal))
        continue;
      for (int i = 0; i < a.count; i++)
        hull[i] = model_vertex_word(a.p[i].x, a.p[i].y, a.p[i].z, 16'h0001);
      for (int i = 0; i < b.count; i++)
        hull[16 + i] = model_vertex_word(b.p[i].x, b.p[i].y, b.p[i].z, 16'h0002);
      query = model_query_word(0, a.count, 16, b.count, 16'h0077);
      tol = (trial / 3) % 2 == 1 ? 1 + $urandom_range(255) : 20000 + $urandom_range(45535);
      good = gjk_model_pkg::model_query(hull, query, 255, tol);
      changed = gjk_flat_never_pkg::model_query(hull, query, 255, tol);
      if (good != changed) begin
        found++;
        print_pair("never", trial, tol, a.count, b.count, good, changed);
      end
    end
    $display("flat_search: %0d of %0d degenerate pairs differ without the flat case", found, trials);

    // random hulls against the copy that reads only the low bits
    found = 0;
    for (int trial = 0; trial < trials; trial++) begin
      a_count = 1 + $urandom_range(15);
      b_count = 1 + $urandom_range(15);
      span = 64'd1 << (4 + $urandom_range(11));
      for (int k = 0; k < 3; k++)
        offset[k] = longint'($urandom_range(32'(2 * span))) - span;
      for (int i = 0; i < a_count; i++)
        hull[i] = model_vertex_word(longint'($urandom_range(32'(span))) - span / 2,
            longint'($urandom_range(32'(span))) - span / 2, longint'($urandom_range(32'(span))) - span / 2, 16'h0001);
      for (int i = 0; i < b_count; i++)
        hull[16 + i] = model_vertex_word(offset[0] + longint'($urandom_range(32'(span))) - span / 2,
            offset[1] + longint'($urandom_range(32'(span))) - span / 2,
            offset[2] + longint'($urandom_range(32'(span))) - span / 2, 16'h0002);
      query = model_query_word(0, a_count, 16, b_count, 16'h0077);
      tol = $urandom_range(3) == 0 ? 1 + $urandom_range(255) : 20000 + $urandom_range(45535);
      good = gjk_model_pkg::model_query(hull, query, 255, tol);
      changed = gjk_flat_low_pkg::model_query(hull, query, 255, tol);
      if (good != changed) begin
        found++;
        print_pair("low", trial, tol, a_count, b_count, good, changed);
      end
    end
    $display("flat_search: %0d of %0d random pairs differ with the low bits only", found, trials);
    $finish;
  end
endmodule
