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

  // real-valued distance between two hulls
  localparam int HULL_LIMIT = 32;

  typedef struct {
    int count;
    rvec_t p [HULL_LIMIT];
  } rhull_t;

  typedef struct {
    int count;
    rvec_t p [4];
  } rsimplex_t;

  function automatic rvec_t rcross(input rvec_t a, input rvec_t b);
    rvec_t r;
    r[0] = a[1] * b[2] - a[2] * b[1];
    r[1] = a[2] * b[0] - a[0] * b[2];
    r[2] = a[0] * b[1] - a[1] * b[0];
    return r;
  endfunction

  function automatic real rabs(input real a);
    return a < 0.0 ? -a : a;
  endfunction

  // Point of the Minkowski difference with the least dot product with v
  function automatic rvec_t rsupport(input rhull_t a, input rhull_t b, input rvec_t v);
    int best_a;
    int best_b;
    best_a = 0;
    best_b = 0;
    for (int i = 1; i < a.count; i++)
      if (rdot(a.p[i], v) < rdot(a.p[best_a], v))
        best_a = i;
    for (int i = 1; i < b.count; i++)
      if (rdot(b.p[i], v) > rdot(b.p[best_b], v))
        best_b = i;
    return rsub(a.p[best_a], b.p[best_b]);
  endfunction

  // Closest point to the origin of the affine hull of the points of one subset, as barycentric weights.
  // Returns 0 when the points are degenerate.
  function automatic bit affine_weights(input rvec_t points [4], input int count, output real weights [4]);
    rvec_t edges [3];
    real gram [3][3];
    real right [3];
    real solution [3];
    real determinant;
    real scale;
    for (int i = 0; i < 4; i++)
      weights[i] = 0.0;
    if (count == 1) begin
      weights[0] = 1.0;
      return 1;
    end
    for (int i = 1; i < count; i++)
      edges[i - 1] = rsub(points[i], points[0]);
    for (int i = 0; i < count - 1; i++) begin
      for (int j = 0; j < count - 1; j++)
        gram[i][j] = rdot(edges[i], edges[j]);
      right[i] = -rdot(edges[i], points[0]);
    end

    if (count == 2) begin
      if (gram[0][0] <= 0.0)
        return 0;
      solution[0] = right[0] / gram[0][0];
    end else if (count == 3) begin
      determinant = gram[0][0] * gram[1][1] - gram[0][1] * gram[1][0];
      scale = gram[0][0] * gram[1][1];
      if (determinant <= 1e-12 * scale)
        return 0;
      solution[0] = (right[0] * gram[1][1] - gram[0][1] * right[1]) / determinant;
      solution[1] = (gram[0][0] * right[1] - right[0] * gram[1][0]) / determinant;
    end else begin
      // The Gram determinant of three edges is the squared volume, so a flat set is refused here.
      determinant = rdot(edges[0], rcross(edges[1], edges[2]));
      determinant = determinant * determinant;
      scale = gram[0][0] * gram[1][1] * gram[2][2];
      if (determinant <= 1e-12 * scale)
        return 0;
      for (int k = 0; k < 3; k++) begin
        real column [3][3];
        for (int i = 0; i < 3; i++)
          for (int j = 0; j < 3; j++)
            column[i][j] = j == k ? right[i] : gram[i][j];
        solution[k] = (column[0][0] * (column[1][1] * column[2][2] - column[1][2] * column[2][1]) -
            column[0][1] * (column[1][0] * column[2][2] - column[1][2] * column[2][0]) +
            column[0][2] * (column[1][0] * column[2][1] - column[1][1] * column[2][0])) / determinant;
      end
    end

    weights[0] = 1.0;
    for (int i = 1; i < count; i++) begin
      weights[i] = solution[i - 1];
      weights[0] -= solution[i - 1];
    end
    return 1;
  endfunction

  // Closest point of a simplex of up to four points: every subset is tried, and of those whose weights are
  // all non-negative the closest one is kept. The point is rebuilt from the weights, so it lies in the hull.
  function automatic void closest_subset(inout rsimplex_t s, output rvec_t closest);
    rvec_t points [4];
    real weights [4];
    rsimplex_t best;
    real best_distance2;
    real distance2;
    rvec_t point;
    int count;
    bit feasible;
    best_distance2 = -1.0;
    best = s;
    closest = s.p[0];
    for (int mask = 1; mask < (1 << s.count); mask++) begin
      count = 0;
      for (int i = 0; i < s.count; i++)
        if (mask[i]) begin
          points[count] = s.p[i];
          count++;
        end
      if (!affine_weights(points, count, weights))
        continue;
      feasible = 1;
      for (int i = 0; i < count; i++)
        if (weights[i] < 0.0)
          feasible = 0;
      if (!feasible)
        continue;
      point = '{0.0, 0.0, 0.0};
      for (int i = 0; i < count; i++)
        point = rscale_add(point, points[i], weights[i]);
      distance2 = rdot(point, point);
      if (best_distance2 < 0.0 || distance2 < best_distance2) begin
        best_distance2 = distance2;
        closest = point;
        best.count = 0;
        for (int i = 0; i < count; i++)
          if (weights[i] > 0.0 || count == 1) begin
            best.p[best.count] = points[i];
            best.count++;
          end
      end
    end
    s = best;
  endfunction

  // Squared distance between two hulls by a floating-point GJK. upper is the distance of closest, a point of
  // the Minkowski difference, lower follows from its support plane, and both are returned as squares.
  function automatic void hull_distance2(input rhull_t a, input rhull_t b, output real upper, output real lower,
      output rvec_t closest);
    rsimplex_t s;
    rvec_t next;
    rvec_t w;
    real vv;
    real vw;
    s.count = 1;
    s.p[0] = rsub(a.p[0], b.p[0]);
    closest = s.p[0];
    lower = 0.0;
    upper = rdot(closest, closest);
    for (int iteration = 0; iteration < 100; iteration++) begin
      vv = rdot(closest, closest);
      upper = vv;
      if (vv == 0.0) begin
        lower = 0.0;
        return;
      end
      w = rsupport(a, b, closest);
      vw = rdot(closest, w);
      if (vw > 0.0 && vw * vw / vv > lower)
        lower = vw * vw / vv;
      if (vv - vw <= 1e-12 * vv)
        return;

      s.p[s.count] = w;
      s.count++;
      closest_subset(s, next);

      // origin inside the tetrahedron
      if (s.count == 4) begin
        upper = 0.0;
        lower = 0.0;
        closest = '{0.0, 0.0, 0.0};
        return;
      end
      if (rdot(next, next) >= vv)
        return;
      closest = next;
    end
  endfunction

  // unit vector of a uniform random direction
  function automatic rvec_t random_direction();
    rvec_t v;
    real length;
    do begin
      for (int k = 0; k < 3; k++)
        v[k] = real'(random_range(-10000, 10000)) / 10000.0;
      length = $sqrt(rdot(v, v));
    end while (length < 0.1 || length > 1.0);
    for (int k = 0; k < 3; k++)
      v[k] = v[k] / length;
    return v;
  endfunction

  // points on a sphere, rounded to the grid
  function automatic void sphere_points(input int count, input real radius, output rvec_t points [HULL_LIMIT]);
    rvec_t v;
    for (int i = 0; i < HULL_LIMIT; i++)
      points[i] = '{0.0, 0.0, 0.0};
    for (int i = 0; i < count; i++) begin
      v = random_direction();
      for (int k = 0; k < 3; k++)
        points[i][k] = $floor(radius * v[k] + 0.5);
    end
  endfunction

  // a shape moved to its centre, on the grid
  function automatic void place_hull(inout rhull_t h, input rvec_t centre, input rvec_t shape [HULL_LIMIT]);
    for (int i = 0; i < HULL_LIMIT; i++)
      for (int k = 0; k < 3; k++)
        h.p[i][k] = $floor(centre[k] + shape[i][k] + 0.5);
  endfunction

  // A model query that also returns its final simplex
  function automatic logic [63:0] model_query_feature(input logic [63:0] hull [1024], input logic [63:0] query,
      input int cap, input longint tol, output simplex_t s);
    vec_t d;
    vec_t a;
    vec_t b;
    longint ha;
    longint hb;
    bit tag_a_valid;
    bit tag_b_valid;
    logic [15:0] tag_a;
    logic [15:0] tag_b;
    bit error_a;
    bit error_b;
    bit done;
    int status;
    longint dist2;
    s.count = 0;
    d = vec_make(DIRECTION_LIMIT, 0, 0);
    tag_a_valid = 0;
    tag_b_valid = 0;
    tag_a = '0;
    tag_b = '0;
    for (int it = 1; it <= 256; it++) begin
      model_core::model_scan(hull, int'(query[9:0]), int'(query[16:10]), d, tag_a_valid, tag_a, a, ha, error_a);
      model_core::model_scan(hull, int'(query[26:17]), int'(query[33:27]), model_core::vec_neg(d), tag_b_valid,
          tag_b, b, hb, error_b);
      if (error_a || error_b)
        return model_result_word(query[63:48], STATUS_TAG_ERROR, it, 0);
      model_step(s, d, model_core::vec_sub(a, b), ha + hb, it, cap, tol, done, status, dist2);
      if (done)
        return model_result_word(query[63:48], status, it, dist2);
    end
    return '0;
  endfunction

  // Random sphere-like hull pairs against the real-valued distance: most separated, some overlapping, some
  // near-touching
  function automatic int check_random_hulls(input int count, input int cap, input longint tol);
    int errors;
    logic [63:0] hull [1024];
    logic [63:0] result;
    simplex_t s;
    rhull_t a;
    rhull_t b;
    rvec_t shape_a [HULL_LIMIT];
    rvec_t shape_b [HULL_LIMIT];
    rvec_t centre_a;
    rvec_t centre_b;
    rvec_t direction;
    rvec_t closest;
    real radius_a;
    real radius_b;
    real reach_a;
    real reach_b;
    real gap;
    real exact;
    real lower;
    real r;
    real diameter;
    real bound;
    real error;
    real worst;
    int kind;
    int status;
    bit fits;
    int kinds [3];
    int caps [3];
    int collisions [3];
    int unresolved;
    errors = 0;
    worst = 0.0;
    unresolved = 0;
    kinds = '{0, 0, 0};
    caps = '{0, 0, 0};
    collisions = '{0, 0, 0};
    for (int i = 0; i < 1024; i++)
      hull[i] = '0;

    for (int trial = 0; trial < count; trial++) begin
      // shapes, and the gap between their support planes along a random axis
      kind = trial % 10 == 0 ? 1 : trial % 10 == 1 ? 2 : 0;
      a.count = $urandom_range(9) == 0 ? 1 + $urandom_range(4) : 6 + $urandom_range(HULL_LIMIT - 6);
      b.count = $urandom_range(9) == 0 ? 1 + $urandom_range(4) : 6 + $urandom_range(HULL_LIMIT - 6);
      do begin
        radius_a = real'(random_range(20, 9000));
        radius_b = real'(random_range(20, 9000));
        sphere_points(a.count, radius_a, shape_a);
        sphere_points(b.count, radius_b, shape_b);
        direction = random_direction();
        reach_a = rdot(shape_a[0], direction);
        for (int i = 1; i < a.count; i++)
          if (rdot(shape_a[i], direction) > reach_a)
            reach_a = rdot(shape_a[i], direction);
        reach_b = -rdot(shape_b[0], direction);
        for (int i = 1; i < b.count; i++)
          if (-rdot(shape_b[i], direction) > reach_b)
            reach_b = -rdot(shape_b[i], direction);
        gap = kind == 0 ? 2.0 ** (real'(random_range(0, 14000)) / 1000.0) : 0.0;
        for (int k = 0; k < 3; k++)
          centre_a[k] = real'(random_range(-15000, 15000));
        centre_b = rscale_add(centre_a, direction, reach_a + reach_b + gap);
        place_hull(a, centre_a, shape_a);
        place_hull(b, centre_b, shape_b);

        // Overlapping and near-touching pairs move B along the closest vector, into A by up to half the smaller
        // radius or to a distance of -2 to 6 units.
        if (kind > 0) begin
          hull_distance2(a, b, exact, lower, closest);
          if (exact > 0.0) begin
            if (kind == 1)
              gap = -real'(random_range(1, 1000)) * (radius_a < radius_b ? radius_a : radius_b) / 2000.0;
            else
              gap = real'(random_range(-2, 6));
            centre_b = rscale_add(centre_b, closest, 1.0 - gap / $sqrt(exact));
            place_hull(b, centre_b, shape_b);
          end
        end
        fits = 1;
        for (int i = 0; i < HULL_LIMIT; i++)
          for (int k = 0; k < 3; k++)
            if (rabs(a.p[i][k]) > 32000.0 || rabs(b.p[i][k]) > 32000.0)
              fits = 0;
      end while (!fits);
      kinds[kind]++;

      for (int i = 0; i < a.count; i++)
        hull[i] = model_vertex_word(longint'(a.p[i][0]), longint'(a.p[i][1]), longint'(a.p[i][2]), 16'h00c0);
      for (int i = 0; i < b.count; i++)
        hull[64 + i] = model_vertex_word(longint'(b.p[i][0]), longint'(b.p[i][1]), longint'(b.p[i][2]), 16'h00d0);
      result = model_query_feature(hull, model_query_word(0, a.count, 64, b.count, 16'(trial)), cap, tol, s);
      if (result != model_query(hull, model_query_word(0, a.count, 64, b.count, 16'(trial)), cap, tol)) begin
        $display("BENCH FAIL model: hull pair %0d, the query with its final simplex differs from the model", trial);
        errors++;
      end

      // real distance, and the bound of the final feature
      hull_distance2(a, b, exact, lower, closest);
      r = $sqrt(exact);
      diameter = 0.0;
      for (int i = 0; i < s.count; i++)
        for (int j = i + 1; j < s.count; j++)
          if ($sqrt(rdot(rsub(rvec(s.p[i]), rvec(s.p[j])), rsub(rvec(s.p[i]), rvec(s.p[j])))) > diameter)
            diameter = $sqrt(rdot(rsub(rvec(s.p[i]), rvec(s.p[j])), rsub(rvec(s.p[i]), rvec(s.p[j]))));
      bound = 2.0 + diameter * r / 524288.0 + real'(tol) * r / 8192.0 + real'(tol) * real'(tol) / 268435456.0;
      if (exact - lower > 1e-3 * bound)
        unresolved++;
      error = rabs(real'(result[35:0]) - exact);
      status = int'(result[46:44]);
      if (status == STATUS_CAP)
        caps[kind]++;
      if (status == STATUS_COLLISION)
        collisions[kind]++;
      if (status != STATUS_CAP && error / bound > worst)
        worst = error / bound;

      if (status == STATUS_CAP || status > STATUS_CAP || error > bound) begin
        $display("BENCH FAIL model: hull pair %0d of %0d and %0d vertices, gap %0.1f: result %h, exact %0.2f,",
            trial, a.count, b.count, gap, result, exact);
        $display("BENCH FAIL model:   bound %0.2f", bound);
        errors++;
      end
    end
    $display("model: %0d hull pairs (%0d separated, %0d overlapping, %0d near-touching), cap %0d, tolerance %0d",
        count, kinds[0], kinds[1], kinds[2], cap, tol);
    $display("model:   %0d, %0d and %0d reached the cap, %0d, %0d and %0d collided, worst error %f of the bound",
        caps[0], caps[1], caps[2], collisions[0], collisions[1], collisions[2], worst);
    if (unresolved > 0) begin
      $display("BENCH FAIL model: the real-valued distance did not converge on %0d hull pairs", unresolved);
      errors++;
    end
    return errors;
  endfunction

  // Degenerate pairs, whose Minkowski difference is flat: two segments, two hulls in parallel planes, or two hulls
  // on lines
  localparam int PAIR_SEGMENTS = 0;
  localparam int PAIR_PLANES = 1;
  localparam int PAIR_LINES = 2;

  typedef struct {
    int count;
    vec_t p [HULL_LIMIT];
  } grid_hull_t;

  function automatic vec_t vec_add_scaled(input vec_t a, input vec_t b, input longint k);
    return vec_make(a.x + k * b.x, a.y + k * b.y, a.z + k * b.z);
  endfunction

  function automatic longint vec_extent(input vec_t a);
    longint m;
    m = model_core::magnitude(a.x);
    if (model_core::magnitude(a.y) > m)
      m = model_core::magnitude(a.y);
    if (model_core::magnitude(a.z) > m)
      m = model_core::magnitude(a.z);
    return m;
  endfunction

  function automatic vec_t random_vector(input longint limit);
    return vec_make(random_range(-limit, limit), random_range(-limit, limit), random_range(-limit, limit));
  endfunction

  // log-uniform between 2^low and 2^high
  function automatic longint random_magnitude(input int low, input int high);
    return longint'($floor(2.0 ** (real'(random_range(1000 * low, 1000 * high)) / 1000.0)));
  endfunction

  // Points i u + j v around the origin, about extent across in each coordinate. With v zero they lie on a line.
  function automatic grid_hull_t span_points(input int count, input vec_t u, input vec_t v, input longint extent);
    grid_hull_t h;
    longint reach;
    reach = extent / (vec_extent(u) + vec_extent(v));
    if (reach < 1)
      reach = 1;
    h.count = count;
    for (int i = 0; i < count; i++)
      h.p[i] = vec_add_scaled(vec_add_scaled(model_core::vec_zero(), u, random_range(-reach, reach)), v,
          random_range(-reach, reach));
    return h;
  endfunction

  function automatic void plane_directions(output vec_t u, output vec_t v);
    u = model_core::vec_zero();
    v = model_core::vec_zero();
    while (model_core::vec_is_zero(model_core::vec_cross(u, v))) begin
      u = random_vector(random_magnitude(0, 11));
      v = random_vector(random_magnitude(0, 11));
    end
  endfunction

  function automatic string hull_text(input grid_hull_t h);
    string s;
    s = "";
    for (int i = 0; i < h.count; i++)
      s = {s, $sformatf(" (%0d %0d %0d)", h.p[i].x, h.p[i].y, h.p[i].z)};
    return s;
  endfunction

  // One degenerate pair in the coordinate range, or 0 when it does not fit. Hulls in planes or on lines share the
  // directions u and v, so the Minkowski difference lies in a plane (or on a line). A separated pair keeps the
  // origin off it, which the integers decide exactly. The other pairs lie in one plane.
  function automatic bit make_flat_pair(input int shape, input bit separated, output grid_hull_t a,
      output grid_hull_t b, output vec_t normal);
    vec_t u;
    vec_t v;
    vec_t shift;
    longint reach;
    longint low [3];
    longint high [3];
    longint coordinate;
    bit fits;
    u = model_core::vec_zero();
    v = model_core::vec_zero();

    // shapes, B either off the common plane or in it
    case (shape)
      PAIR_SEGMENTS: begin
        a.count = 2;
        b.count = 2;
        a.p[0] = random_vector(30000);
        a.p[1] = random_vector(30000);
        b.p[0] = random_vector(30000);
        // in one plane: crossing A at its middle, parallel to it, or a point
        if (separated)
          b.p[1] = random_vector(30000);
        else if ($urandom_range(1))
          b.p[1] = model_core::vec_sub(vec_add_scaled(a.p[0], a.p[1], 1), b.p[0]);
        else
          b.p[1] = vec_add_scaled(b.p[0], model_core::vec_sub(a.p[1], a.p[0]), random_range(-1, 1));
        u = model_core::vec_sub(a.p[1], a.p[0]);
        v = model_core::vec_sub(b.p[1], b.p[0]);
      end
      PAIR_PLANES: begin
        plane_directions(u, v);
        a = span_points(3 + $urandom_range(9), u, v, random_magnitude(6, 14));
        b = span_points(3 + $urandom_range(9), u, v, random_magnitude(6, 14));
      end
      default: begin
        plane_directions(u, v);
        if ($urandom_range(7) == 0)
          v = u;
        a = span_points(2 + $urandom_range(6), u, model_core::vec_zero(), random_magnitude(6, 14));
        b = span_points(2 + $urandom_range(6), v, model_core::vec_zero(), random_magnitude(6, 14));
      end
    endcase
    if (shape != PAIR_SEGMENTS) begin
      reach = random_magnitude(0, 14) / (vec_extent(u) + vec_extent(v)) + 1;
      shift = vec_add_scaled(vec_add_scaled(model_core::vec_zero(), u, random_range(-reach, reach)), v,
          random_range(-reach, reach));
      if (separated)
        shift = vec_add_scaled(shift, random_vector(random_magnitude(0, 14)), 1);
      for (int i = 0; i < b.count; i++)
        b.p[i] = vec_add_scaled(b.p[i], shift, 1);
    end

    // the origin off the plane of the Minkowski difference, or off its line when u and v are parallel
    normal = model_core::vec_cross(u, v);
    if (model_core::vec_is_zero(normal))
      fits = !model_core::vec_is_zero(model_core::vec_cross(u, model_core::vec_sub(a.p[0], b.p[0])));
    else
      fits = model_core::vec_dot(normal, model_core::vec_sub(a.p[0], b.p[0])) != 0;
    if (!separated)
      fits = 1;
    if (model_core::vec_is_zero(normal))
      normal = model_core::vec_cross(u, u.x == 0 ? vec_make(1, 0, 0) : vec_make(0, 1, 0));

    // the pair moved to a random place inside the coordinate range
    for (int k = 0; k < 3; k++) begin
      low[k] = 64'sd1 << 40;
      high[k] = -(64'sd1 << 40);
      for (int i = 0; i < a.count + b.count; i++) begin
        shift = i < a.count ? a.p[i] : b.p[i - a.count];
        coordinate = k == 0 ? shift.x : k == 1 ? shift.y : shift.z;
        if (coordinate < low[k])
          low[k] = coordinate;
        if (coordinate > high[k])
          high[k] = coordinate;
      end
      if (high[k] - low[k] > 60000)
        fits = 0;
    end
    if (fits) begin
      shift = vec_make(random_range(-30000 - low[0], 30000 - high[0]),
          random_range(-30000 - low[1], 30000 - high[1]), random_range(-30000 - low[2], 30000 - high[2]));
      for (int i = 0; i < a.count; i++)
        a.p[i] = vec_add_scaled(a.p[i], shift, 1);
      for (int i = 0; i < b.count; i++)
        b.p[i] = vec_add_scaled(b.p[i], shift, 1);
    end
    return fits;
  endfunction

  // Squared distance from the origin to the hull of A - B, for a pair whose difference lies in a plane with the
  // given normal (for a difference on a line, any normal across it). The hull is found in integers, on the two
  // coordinates that the plane projects onto one to one, and split into triangles from its first vertex.
  function automatic real flat_distance2(input grid_hull_t a, input grid_hull_t b, input vec_t normal);
    vec_t points [HULL_LIMIT * HULL_LIMIT];
    longint first [HULL_LIMIT * HULL_LIMIT];
    longint second [HULL_LIMIT * HULL_LIMIT];
    int order [HULL_LIMIT * HULL_LIMIT];
    int hull [2 * HULL_LIMIT * HULL_LIMIT + 1];
    int count;
    int size;
    int lower_size;
    int drop;
    int moved;
    real best;
    real distance2;

    // difference points on the projection that drops the largest component of the normal
    drop = model_core::magnitude(normal.x) >= model_core::magnitude(normal.y) &&
        model_core::magnitude(normal.x) >= model_core::magnitude(normal.z) ? 0 :
        model_core::magnitude(normal.y) >= model_core::magnitude(normal.z) ? 1 : 2;
    count = 0;
    for (int i = 0; i < a.count; i++)
      for (int j = 0; j < b.count; j++) begin
        points[count] = model_core::vec_sub(a.p[i], b.p[j]);
        first[count] = drop == 0 ? points[count].y : points[count].x;
        second[count] = drop == 2 ? points[count].y : points[count].z;
        order[count] = count;
        count++;
      end

    // sorted by the first coordinate, then the second
    for (int i = 1; i < count; i++) begin
      moved = order[i];
      size = i;
      while (size > 0 && (first[order[size - 1]] > first[moved] ||
          (first[order[size - 1]] == first[moved] && second[order[size - 1]] > second[moved]))) begin
        order[size] = order[size - 1];
        size--;
      end
      order[size] = moved;
    end

    // lower and upper chains, without collinear points
    size = 0;
    for (int pass = 0; pass < 2; pass++) begin
      lower_size = size;
      for (int k = 0; k < count; k++) begin
        moved = pass == 0 ? order[k] : order[count - 1 - k];
        while (size >= lower_size + 2 && (first[hull[size - 1]] - first[hull[size - 2]]) *
            (second[moved] - second[hull[size - 2]]) - (second[hull[size - 1]] - second[hull[size - 2]]) *
            (first[moved] - first[hull[size - 2]]) <= 0)
          size--;
        hull[size] = moved;
        size++;
      end
      size--;
    end
    if (size < 1)
      size = 1;

    // a point, a segment or a fan of triangles
    best = rdot(rvec(points[hull[0]]), rvec(points[hull[0]]));
    if (size == 2)
      best = triangle_distance2(rvec(points[hull[0]]), rvec(points[hull[1]]), rvec(points[hull[1]]));
    for (int k = 1; k + 1 < size; k++) begin
      distance2 = triangle_distance2(rvec(points[hull[0]]), rvec(points[hull[k]]), rvec(points[hull[k + 1]]));
      if (distance2 < best)
        best = distance2;
    end
    return best;
  endfunction

  // Random degenerate pairs against the real-valued distance, at cap 255 and a tolerance of 1 to 256, nine in ten
  // of them separated
  function automatic int check_flat_pairs(input int count, input int shape);
    int errors;
    logic [63:0] hull [1024];
    logic [63:0] result;
    simplex_t s;
    grid_hull_t a;
    grid_hull_t b;
    vec_t normal;
    longint tol;
    bit separated;
    bit fits;
    real exact;
    real r;
    real diameter;
    real bound;
    real error;
    real worst;
    int status;
    int separated_count;
    int caps;
    int collisions;
    string name;
    errors = 0;
    worst = 0.0;
    separated_count = 0;
    caps = 0;
    collisions = 0;
    name = shape == PAIR_SEGMENTS ? "segment" : shape == PAIR_PLANES ? "parallel-plane" : "line";
    for (int i = 0; i < 1024; i++)
      hull[i] = '0;

    for (int trial = 0; trial < count; trial++) begin
      separated = trial % 10 != 9;
      fits = 0;
      while (!fits)
        fits = make_flat_pair(shape, separated, a, b, normal);

      tol = random_range(1, 256);
      for (int i = 0; i < a.count; i++)
        hull[i] = model_vertex_word(a.p[i].x, a.p[i].y, a.p[i].z, 16'h00e0);
      for (int i = 0; i < b.count; i++)
        hull[64 + i] = model_vertex_word(b.p[i].x, b.p[i].y, b.p[i].z, 16'h00f0);
      result = model_query_feature(hull, model_query_word(0, a.count, 64, b.count, 16'(trial)), 255, tol, s);

      // real distance, and the bound of the final feature
      exact = flat_distance2(a, b, normal);
      r = $sqrt(exact);
      diameter = 0.0;
      for (int i = 0; i < s.count; i++)
        for (int j = i + 1; j < s.count; j++)
          if ($sqrt(rdot(rsub(rvec(s.p[i]), rvec(s.p[j])), rsub(rvec(s.p[i]), rvec(s.p[j])))) > diameter)
            diameter = $sqrt(rdot(rsub(rvec(s.p[i]), rvec(s.p[j])), rsub(rvec(s.p[i]), rvec(s.p[j]))));
      bound = 2.0 + diameter * r / 524288.0 + real'(tol) * r / 8192.0 + real'(tol) * real'(tol) / 268435456.0;
      error = rabs(real'(result[35:0]) - exact);
      status = int'(result[46:44]);
      // Counted after the model call: the sign-off simulator folded a counter raised before it to its start value.
      if (separated)
        separated_count++;
      if (status == STATUS_CAP)
        caps++;
      if (status == STATUS_COLLISION)
        collisions++;
      if (status != STATUS_CAP && error / bound > worst)
        worst = error / bound;

      if (status >= STATUS_CAP || error > bound) begin
        $display("BENCH FAIL model: %s pair %0d at tolerance %0d: status %0d after %0d steps, dist2 %0d, exact %0.2f,",
            name, trial, tol, status, result[43:36], result[35:0], exact);
        $display("BENCH FAIL model:   bound %0.2f", bound);
        $display("BENCH FAIL model:   A%s", hull_text(a));
        $display("BENCH FAIL model:   B%s", hull_text(b));
        errors++;
      end
    end
    $display("model: %0d %s pairs (%0d separated, %0d in one plane), cap 255, tolerance 1 to 256", count, name,
        separated_count, count - separated_count);
    $display("model:   %0d reached the cap, %0d collided, worst error %f of the bound", caps, collisions, worst);
    return errors;
  endfunction

  function automatic int model_self_test();
    int errors;
    errors = check_norm();
    errors += check_worked_cases();
    errors += check_thin_triangle();
    errors += check_random_triangles(2000);
    errors += check_random_hulls(500, 255, 2048);
    errors += check_flat_pairs(10000, PAIR_SEGMENTS);
    errors += check_flat_pairs(10000, PAIR_PLANES);
    errors += check_flat_pairs(10000, PAIR_LINES);
    return errors;
  endfunction

endpackage
