// Self-test of the reference model and real-valued geometry for the testbench
package gjk_tb_model_pkg;
  import gjk_model_pkg::*;

  typedef real rvec_t[3];

  function automatic rvec_t rvec(input vec_t v);
    rvec_t r;
    r[0] = real'(v.x);
    r[1] = real'(v.y);
    r[2] = real'(v.z);
    return r;
  endfunction

  function automatic rvec_t rsub(input rvec_t a, input rvec_t b);
    rvec_t r;
    for (int k = 0; k < 3; k++)
      r[k] = a[k] - b[k];
    return r;
  endfunction

  function automatic rvec_t rscale_add(input rvec_t a, input rvec_t b, input real t);
    rvec_t r;
    for (int k = 0; k < 3; k++)
      r[k] = a[k] + t * b[k];
    return r;
  endfunction

  function automatic real rdot(input rvec_t a, input rvec_t b);
    return a[0] * b[0] + a[1] * b[1] + a[2] * b[2];
  endfunction

  // Squared distance from the origin to triangle abc, by the Voronoi regions of the triangle.
  function automatic real triangle_distance2(input rvec_t a, input rvec_t b, input rvec_t c);
    rvec_t ab;
    rvec_t ac;
    rvec_t ap;
    rvec_t bp;
    rvec_t cp;
    rvec_t closest;
    real d1;
    real d2;
    real d3;
    real d4;
    real d5;
    real d6;
    real va;
    real vb;
    real vc;
    real v;
    real w;
    real denominator;
    ab = rsub(b, a);
    ac = rsub(c, a);
    ap = rsub('{0.0, 0.0, 0.0}, a);
    d1 = rdot(ab, ap);
    d2 = rdot(ac, ap);
    if (d1 <= 0.0 && d2 <= 0.0)
      return rdot(a, a);

    bp = rsub('{0.0, 0.0, 0.0}, b);
    d3 = rdot(ab, bp);
    d4 = rdot(ac, bp);
    if (d3 >= 0.0 && d4 <= d3)
      return rdot(b, b);

    vc = d1 * d4 - d3 * d2;
    if (vc <= 0.0 && d1 >= 0.0 && d3 <= 0.0) begin
      closest = rscale_add(a, ab, d1 / (d1 - d3));
      return rdot(closest, closest);
    end

    cp = rsub('{0.0, 0.0, 0.0}, c);
    d5 = rdot(ab, cp);
    d6 = rdot(ac, cp);
    if (d6 >= 0.0 && d5 <= d6)
      return rdot(c, c);

    vb = d5 * d2 - d1 * d6;
    if (vb <= 0.0 && d2 >= 0.0 && d6 <= 0.0) begin
      closest = rscale_add(a, ac, d2 / (d2 - d6));
      return rdot(closest, closest);
    end

    va = d3 * d6 - d5 * d4;
    if (va <= 0.0 && (d4 - d3) >= 0.0 && (d5 - d6) >= 0.0) begin
      closest = rscale_add(b, rsub(c, b), (d4 - d3) / ((d4 - d3) + (d5 - d6)));
      return rdot(closest, closest);
    end

    denominator = 1.0 / (va + vb + vc);
    v = vb * denominator;
    w = vc * denominator;
    closest = rscale_add(rscale_add(a, ab, v), ac, w);
    return rdot(closest, closest);
  endfunction

  function automatic longint random_range(input longint low, input longint high);
    return low + longint'($urandom_range(32'(high - low)));
  endfunction

  // The thin triangle of the accuracy section, as a direct reduction and as a whole query
  function automatic int check_thin_triangle();
    int errors;
    simplex_t s;
    vec_t d;
    bit hit;
    logic [63:0] hull [1024];
    logic [63:0] result;
    errors = 0;

    model_core::reduce_triangle(vec_make(-59000, -7, 5), vec_make(1000, -7, 5), vec_make(1000, 7, 5), s, d, hit);
    if (hit || model_final(s, d) != 25) begin
      $display("BENCH FAIL model: thin triangle reduction gives %0d (hit %0d), expected 25", model_final(s, d), hit);
      errors++;
    end

    for (int i = 0; i < 1024; i++)
      hull[i] = '0;
    hull[0] = model_vertex_word(-29500, -7, 5, 16'h0a01);
    hull[1] = model_vertex_word(500, -7, 5, 16'h0a01);
    hull[2] = model_vertex_word(500, 7, 5, 16'h0a01);
    hull[3] = model_vertex_word(29500, 0, 0, 16'h0b01);
    hull[4] = model_vertex_word(-500, 0, 0, 16'h0b01);
    result = model_query(hull, model_query_word(0, 3, 3, 2, 16'h1234), 32, 0);
    if (result[35:0] != 25 || result[46:44] != STATUS_SEPARATED || result[63:48] != 16'h1234) begin
      $display("BENCH FAIL model: thin triangle query gives %h, expected distance 25", result);
      errors++;
    end
    return errors;
  endfunction

  // Worked cases: two points, collision, BAD_QUERY, tag error, cap
  function automatic int check_worked_cases();
    int errors;
    logic [63:0] hull [1024];
    logic [63:0] result;
    errors = 0;
    for (int i = 0; i < 1024; i++)
      hull[i] = model_vertex_word(0, 0, 0, 16'h0001);

    // two single points 3, 4, 0 apart give 25 in one iteration
    hull[10] = model_vertex_word(3, 4, 0, 16'h0002);
    hull[20] = model_vertex_word(0, 0, 0, 16'h0003);
    result = model_query(hull, model_query_word(10, 1, 20, 1, 16'h0007), 32, 0);
    if (result != model_result_word(16'h0007, STATUS_SEPARATED, 2, 25)) begin
      $display("BENCH FAIL model: point pair gives %h", result);
      errors++;
    end

    // identical hulls collide
    result = model_query(hull, model_query_word(10, 1, 10, 1, 16'h0008), 32, 0);
    if (result != model_result_word(16'h0008, STATUS_COLLISION, 1, 0)) begin
      $display("BENCH FAIL model: identical points give %h", result);
      errors++;
    end

    // reserved bits
    result = model_query(hull, model_query_word(10, 1, 20, 1, 16'h0009) | 64'h0000_4000_0000_0000, 32, 0);
    if (result != model_result_word(16'h0009, STATUS_BAD_QUERY, 0, 0)) begin
      $display("BENCH FAIL model: bad query gives %h", result);
      errors++;
    end

    // a hull that spans two tags fails in its first iteration
    result = model_query(hull, model_query_word(9, 2, 20, 1, 16'h000a), 32, 0);
    if (result != model_result_word(16'h000a, STATUS_TAG_ERROR, 1, 0)) begin
      $display("BENCH FAIL model: tag error gives %h", result);
      errors++;
    end

    // cap 0 acts as 1
    result = model_query(hull, model_query_word(10, 1, 20, 1, 16'h000b), 0, 0);
    if (result != model_result_word(16'h000b, STATUS_CAP, 1, 25)) begin
      $display("BENCH FAIL model: cap 0 gives %h", result);
      errors++;
    end
    return errors;
  endfunction

  // NORM on its corner cases
  function automatic int check_norm();
    int errors;
    vec_t n;
    int unsigned clamps;
    errors = 0;
    n = model_norm(vec_make(1, 0, -1));
    if (!model_core::vec_equal(n, vec_make(4194304, 0, -4194304))) begin
      $display("BENCH FAIL model: NORM(1, 0, -1) gives %0d %0d %0d", n.x, n.y, n.z);
      errors++;
    end
    clamps = model_clamp_count();
    n = model_norm(vec_make(-16777215, 3, 16777214));
    if (!model_core::vec_equal(n, vec_make(-8388607, 1, 8388607)) || model_clamp_count() != clamps + 1) begin
      $display("BENCH FAIL model: NORM clamp gives %0d %0d %0d", n.x, n.y, n.z);
      errors++;
    end
    n = model_norm(vec_make(-64'sd1000000000000, 7, 0));
    if (!model_core::vec_equal(n, vec_make(-7629395, 0, 0))) begin
      $display("BENCH FAIL model: NORM of a wide vector gives %0d %0d %0d", n.x, n.y, n.z);
      errors++;
    end
    return errors;
  endfunction

  // Random thin triangles against the real-valued distance, within the accuracy bound
  function automatic int check_random_triangles(input int count);
    int errors;
    logic [63:0] hull [1024];
    logic [63:0] result;
    vec_t p0;
    vec_t p1;
    vec_t p2;
    vec_t point;
    rvec_t ra;
    rvec_t rb;
    rvec_t rc;
    real exact;
    real r;
    real diameter;
    real bound;
    real error;
    real worst;
    int caps;
    errors = 0;
    caps = 0;
    worst = 0.0;
    for (int i = 0; i < 1024; i++)
      hull[i] = '0;

    for (int trial = 0; trial < count; trial++) begin
      p0 = vec_make(random_range(-30000, 30000), random_range(-30000, 30000), random_range(-30000, 30000));
      p1 = vec_make(random_range(-30000, 30000), random_range(-30000, 30000), random_range(-30000, 30000));
      p2 = vec_make((p0.x + p1.x) / 2 + random_range(-20, 20), (p0.y + p1.y) / 2 + random_range(-20, 20),
          (p0.z + p1.z) / 2 + random_range(-20, 20));
      point = vec_make((p0.x + p2.x) / 2 + random_range(-2000, 2000), (p0.y + p2.y) / 2 + random_range(-2000, 2000),
          (p0.z + p2.z) / 2 + random_range(-2000, 2000));
      hull[0] = model_vertex_word(p0.x, p0.y, p0.z, 16'h00a0);
      hull[1] = model_vertex_word(p1.x, p1.y, p1.z, 16'h00a0);
      hull[2] = model_vertex_word(p2.x, p2.y, p2.z, 16'h00a0);
      hull[3] = model_vertex_word(point.x, point.y, point.z, 16'h00b0);
      result = model_query(hull, model_query_word(0, 3, 3, 1, 16'(trial)), 255, 0);

      ra = rvec(model_core::vec_sub(p0, point));
      rb = rvec(model_core::vec_sub(p1, point));
      rc = rvec(model_core::vec_sub(p2, point));
      exact = triangle_distance2(ra, rb, rc);
      r = $sqrt(exact);
      diameter = $sqrt(rdot(rsub(ra, rb), rsub(ra, rb)));
      if ($sqrt(rdot(rsub(ra, rc), rsub(ra, rc))) > diameter)
        diameter = $sqrt(rdot(rsub(ra, rc), rsub(ra, rc)));
      if ($sqrt(rdot(rsub(rb, rc), rsub(rb, rc))) > diameter)
        diameter = $sqrt(rdot(rsub(rb, rc), rsub(rb, rc)));
      bound = 2.0 + diameter * r / 524288.0;
      error = real'(result[35:0]) - exact;
      if (error < 0.0)
        error = -error;
      if (error / bound > worst)
        worst = error / bound;

      if (result[46:44] == STATUS_CAP)
        caps++;
      if (result[46:44] > STATUS_CAP || (result[46:44] == STATUS_COLLISION && exact > bound) || error > bound) begin
        $display("BENCH FAIL model: triangle %0d (%0d %0d %0d) (%0d %0d %0d) (%0d %0d %0d) less (%0d %0d %0d)", trial,
            p0.x, p0.y, p0.z, p1.x, p1.y, p1.z, p2.x, p2.y, p2.z, point.x, point.y, point.z);
        $display("BENCH FAIL model:   result %h, exact %f, bound %f", result, exact, bound);
        errors++;
      end
    end
    $display("model: %0d thin triangles, %0d reached the cap, worst error %f of the bound", count, caps, worst);
    return errors;
  endfunction

  function automatic int model_self_test();
    int errors;
    errors = check_norm();
    errors += check_worked_cases();
    errors += check_thin_triangle();
    errors += check_random_triangles(2000);
    return errors;
  endfunction

endpackage
