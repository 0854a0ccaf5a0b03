// Bit-exact reference model of the GJK query and its Johnson step
package gjk_model_pkg;

  typedef struct {
    longint x;
    longint y;
    longint z;
  } vec_t;

  typedef struct {
    int count;
    vec_t p[4];
  } simplex_t;

  // result status codes
  localparam int STATUS_SEPARATED = 0;
  localparam int STATUS_COLLISION = 1;
  localparam int STATUS_CAP = 2;
  localparam int STATUS_TAG_ERROR = 3;
  localparam int STATUS_BAD_QUERY = 4;

  localparam longint DIRECTION_LIMIT = 64'sd8388607;

  // The arithmetic lives in static methods of a class, so that simulators compile each of them once
  // instead of expanding every call in place.
  class model_core;

    // Counts every component that NORM had to clamp, so a test can show that it reached the clamp.
    static int unsigned clamp_count = 0;

    // vector helpers
    static function vec_t vec_make(input longint x, input longint y, input longint z);
      vec_t v;
      v.x = x;
      v.y = y;
      v.z = z;
      return v;
    endfunction

    static function vec_t vec_zero();
      return vec_make(0, 0, 0);
    endfunction

    static function vec_t vec_sub(input vec_t a, input vec_t b);
      return vec_make(a.x - b.x, a.y - b.y, a.z - b.z);
    endfunction

    static function vec_t vec_neg(input vec_t a);
      return vec_make(-a.x, -a.y, -a.z);
    endfunction

    static function longint vec_dot(input vec_t a, input vec_t b);
      return a.x * b.x + a.y * b.y + a.z * b.z;
    endfunction

    static function vec_t vec_cross(input vec_t a, input vec_t b);
      return vec_make(a.y * b.z - a.z * b.y, a.z * b.x - a.x * b.z, a.x * b.y - a.y * b.x);
    endfunction

    static function bit vec_is_zero(input vec_t a);
      return a.x == 0 && a.y == 0 && a.z == 0;
    endfunction

    static function bit vec_equal(input vec_t a, input vec_t b);
      return a.x == b.x && a.y == b.y && a.z == b.z;
    endfunction

    static function longint magnitude(input longint a);
      return a < 0 ? -a : a;
    endfunction

    // NORM
    static function longint norm_component(input longint c, input int shift);
      longint r;
      if (shift > 0)
        r = c >>> shift;
      else
        r = c <<< (-shift);
      if (r < -DIRECTION_LIMIT) begin
        r = -DIRECTION_LIMIT;
        clamp_count++;
      end
      if (r > DIRECTION_LIMIT)
        r = DIRECTION_LIMIT;
      return r;
    endfunction

    static function vec_t model_norm(input vec_t v);
      longint m;
      int length;
      int shift;
      m = magnitude(v.x);
      if (magnitude(v.y) > m)
        m = magnitude(v.y);
      if (magnitude(v.z) > m)
        m = magnitude(v.z);
      if (m == 0)
        return vec_zero();

      length = 0;
      while ((m >>> length) != 0)
        length++;
      shift = length - 23;

      return vec_make(norm_component(v.x, shift), norm_component(v.y, shift), norm_component(v.z, shift));
    endfunction

    static function simplex_t simplex_make(input int count, input vec_t p0, input vec_t p1, input vec_t p2);
      simplex_t s;
      s.count = count;
      s.p[0] = p0;
      s.p[1] = count > 1 ? p1 : vec_zero();
      s.p[2] = count > 2 ? p2 : vec_zero();
      s.p[3] = vec_zero();
      return s;
    endfunction

    // POINT(X)
    static function void reduce_point(input vec_t a, output simplex_t s, output vec_t d, output bit hit);
      d = model_norm(vec_neg(a));
      hit = vec_is_zero(d);
      s = simplex_make(1, a, a, a);
    endfunction

    // SEG(X, Y)
    static function void reduce_segment(input vec_t a, input vec_t x, output simplex_t s, output vec_t d,
        output bit hit);
      vec_t ax;
      vec_t c;
      ax = vec_sub(x, a);
      c = model_norm(vec_cross(ax, vec_neg(a)));
      s = simplex_make(2, a, x, a);
      if (vec_is_zero(c)) begin
        d = vec_zero();
        hit = 1;
      end else begin
        d = model_norm(vec_cross(c, ax));
        hit = 0;
      end
    endfunction

    // LINE(X, Y): the closest feature of a segment
    static function void reduce_line(input vec_t a, input vec_t b, output simplex_t s, output vec_t d,
        output bit hit);
      vec_t ab;
      ab = vec_sub(b, a);
      if (vec_dot(ab, vec_neg(a)) <= 0)
        reduce_point(a, s, d, hit);
      else if (vec_dot(ab, vec_neg(b)) >= 0)
        reduce_point(b, s, d, hit);
      else
        reduce_segment(a, b, s, d, hit);
    endfunction

    // FACE(X, Y, Z, n)
    static function void reduce_face(input vec_t a, input vec_t b, input vec_t c, input vec_t n, output simplex_t s,
        output vec_t d, output bit hit);
      longint side;
      side = vec_dot(n, vec_neg(a));
      hit = side == 0;
      if (side >= 0) begin
        s = simplex_make(3, a, b, c);
        d = n;
      end else begin
        s = simplex_make(3, a, c, b);
        d = vec_neg(n);
      end
    endfunction

    // TRI(A, B, C): the closest feature of a triangle, the regions that hold A first
    static function void reduce_triangle(input vec_t a, input vec_t b, input vec_t c, output simplex_t s,
        output vec_t d, output bit hit);
      vec_t ao;
      vec_t ab;
      vec_t ac;
      vec_t n;
      vec_t cab;
      vec_t cac;
      vec_t cbc;
      bit outside_ab;
      bit outside_ac;
      ao = vec_neg(a);
      ab = vec_sub(b, a);
      ac = vec_sub(c, a);
      n = model_norm(vec_cross(ab, ac));
      if (vec_is_zero(n)) begin
        // collinear: the segment between the two outer points
        if (vec_dot(ab, ac) <= 0)
          reduce_line(b, c, s, d, hit);
        else if (vec_dot(ab, vec_sub(b, c)) >= 0)
          reduce_line(a, b, s, d, hit);
        else
          reduce_line(a, c, s, d, hit);
        return;
      end

      if (vec_dot(ab, ao) <= 0 && vec_dot(ac, ao) <= 0) begin
        reduce_point(a, s, d, hit);
        return;
      end

      cab = model_norm(vec_cross(ab, ao));
      cac = model_norm(vec_cross(ac, ao));
      outside_ab = vec_dot(cab, n) < 0;
      outside_ac = vec_dot(cac, n) > 0;
      if (outside_ab && vec_dot(ab, ao) > 0 && vec_dot(ab, vec_neg(b)) < 0) begin
        reduce_segment(a, b, s, d, hit);
        return;
      end
      if (outside_ac && vec_dot(ac, ao) > 0 && vec_dot(ac, vec_neg(c)) < 0) begin
        reduce_segment(a, c, s, d, hit);
        return;
      end
      if (!outside_ab && !outside_ac) begin
        cbc = model_norm(vec_cross(vec_sub(c, b), vec_neg(b)));
        if (vec_dot(cbc, n) >= 0) begin
          reduce_face(a, b, c, n, s, d, hit);
          return;
        end
      end
      reduce_line(b, c, s, d, hit);
    endfunction

    // REDUCE of four points: the closest feature of a tetrahedron
    static function void reduce_tetrahedron(input vec_t a, input vec_t b, input vec_t c, input vec_t e,
        output simplex_t s, output vec_t d, output bit hit);
      vec_t ao;
      vec_t p [3];
      vec_t ap [3];
      vec_t n [3];
      vec_t cp [3];
      vec_t n4;
      longint orientation;
      longint g;
      bit visible [3];
      bit any_visible;
      int x;
      int y;
      ao = vec_neg(a);
      p[0] = b;
      p[1] = c;
      p[2] = e;
      for (int k = 0; k < 3; k++)
        ap[k] = vec_sub(p[k], a);

      // faces (A, p[k], p[k+1], n[k]): ABC, ACD, ADB
      n[0] = model_norm(vec_cross(ap[0], ap[1]));
      orientation = vec_dot(n[0], ap[2]);
      // Flat within NORM's rounding of n1: the triangle BCD, which the previous step kept as the closest face,
      // holds the projection of the origin on the common plane, so the closest feature is that of BCD.
      if (magnitude(orientation) <= magnitude(ap[2].x) + magnitude(ap[2].y) + magnitude(ap[2].z)) begin
        reduce_triangle(b, c, e, s, d, hit);
        return;
      end
      g = orientation < 0 ? 1 : -1;
      n[1] = model_norm(vec_cross(ap[1], ap[2]));
      n[2] = model_norm(vec_cross(ap[2], ap[0]));
      any_visible = 0;
      for (int k = 0; k < 3; k++) begin
        visible[k] = g * vec_dot(n[k], ao) > 0;
        any_visible |= visible[k];
        cp[k] = model_norm(vec_cross(ap[k], ao));
      end

      // 1. a visible face with the projection inside its three edges
      for (int k = 0; k < 3; k++) begin
        x = k;
        y = (k + 1) % 3;
        if (visible[k] && vec_dot(cp[x], n[k]) >= 0 && vec_dot(cp[y], n[k]) <= 0
            && vec_dot(model_norm(vec_cross(vec_sub(p[y], p[x]), vec_neg(p[x]))), n[k]) >= 0) begin
          reduce_face(a, p[x], p[y], n[k], s, d, hit);
          return;
        end
      end

      // 2. an edge AX with the origin outside it in both faces and within its two ends
      // Edge A p[k] is the first edge of face k and the second edge of face k-1.
      for (int k = 0; k < 3; k++) begin
        if (vec_dot(cp[k], n[k]) < 0 && vec_dot(cp[k], n[(k + 2) % 3]) > 0 && vec_dot(ap[k], ao) > 0
            && vec_dot(ap[k], vec_neg(p[k])) < 0) begin
          reduce_segment(a, p[k], s, d, hit);
          return;
        end
      end

      // 3. the vertex A
      if (vec_dot(ap[0], ao) <= 0 && vec_dot(ap[1], ao) <= 0 && vec_dot(ap[2], ao) <= 0) begin
        reduce_point(a, s, d, hit);
        return;
      end

      // 4. and 5. the triangle BCD, or the inside
      n4 = model_norm(vec_cross(vec_sub(e, b), vec_sub(c, b)));
      if (any_visible || g * vec_dot(n4, vec_neg(b)) > 0) begin
        reduce_triangle(b, c, e, s, d, hit);
        return;
      end
      s = simplex_make(3, a, b, c);
      d = vec_zero();
      hit = 1;
    endfunction

    // FINAL distance, floor(t^2 / DOT(d, d)) in 128-bit arithmetic
    static function longint model_final(input simplex_t s, input vec_t d);
      longint t;
      longint dd;
      logic [127:0] t_abs;
      logic [127:0] quotient;
      t = vec_dot(d, s.p[0]);
      dd = vec_dot(d, d);
      if (dd <= 0)
        return 0;
      t_abs = 128'(magnitude(t));
      quotient = (t_abs * t_abs) / 128'(dd);
      return longint'(quotient[63:0]);
    endfunction

    // One Johnson step after a support step with result (w, p) for direction d
    static function void model_step(inout simplex_t s, inout vec_t d, input vec_t w, input longint p,
        input int it, input int cap, input longint tol, output bit done, output int status, output longint dist2);
      simplex_t next_s;
      vec_t next_d;
      bit hit;
      bit repeated;
      int cap_value;
      longint tol_value;
      cap_value = cap & 255;
      if (cap_value == 0)
        cap_value = 1;
      tol_value = (tol & 64'hffff) << 8;
      done = 0;
      status = STATUS_SEPARATED;
      dist2 = 0;

      // termination test
      repeated = 0;
      for (int k = 0; k < s.count; k++)
        repeated |= vec_equal(w, s.p[k]);
      if (s.count > 0 && (p - vec_dot(d, s.p[0]) <= tol_value || repeated)) begin
        done = 1;
        dist2 = model_final(s, d);
        return;
      end

      // simplex reduction with the new point in front
      case (s.count)
        0: reduce_point(w, next_s, next_d, hit);
        1: reduce_line(w, s.p[0], next_s, next_d, hit);
        2: reduce_triangle(w, s.p[0], s.p[1], next_s, next_d, hit);
        default: reduce_tetrahedron(w, s.p[0], s.p[1], s.p[2], next_s, next_d, hit);
      endcase
      s = next_s;
      d = next_d;
      if (hit) begin
        done = 1;
        status = STATUS_COLLISION;
        return;
      end

      // no progress: the closest feature no longer holds w (w is not in S, so a feature that holds it has it first)
      if (!vec_equal(s.p[0], w)) begin
        done = 1;
        dist2 = model_final(s, d);
        return;
      end

      // iteration cap
      if (it == cap_value) begin
        done = 1;
        status = STATUS_CAP;
        dist2 = model_final(s, d);
      end
    endfunction

    // word fields
    static function logic [63:0] model_vertex_word(input longint x, input longint y, input longint z,
        input logic [15:0] tag);
      return {tag, 16'(z), 16'(y), 16'(x)};
    endfunction

    static function vec_t model_vertex(input logic [63:0] word);
      return vec_make(longint'($signed(word[15:0])), longint'($signed(word[31:16])), longint'($signed(word[47:32])));
    endfunction

    static function logic [63:0] model_query_word(input int a_addr, input int a_count, input int b_addr,
        input int b_count, input logic [15:0] qtag);
      logic [63:0] q;
      q = '0;
      q[9:0] = 10'(a_addr);
      q[16:10] = 7'(a_count - 1);
      q[26:17] = 10'(b_addr);
      q[33:27] = 7'(b_count - 1);
      q[63:48] = qtag;
      return q;
    endfunction

    static function logic [63:0] model_result_word(input logic [15:0] qtag, input int status, input int iterations,
        input longint dist2);
      return {qtag, 1'b0, 3'(status), 8'(iterations), 36'(dist2)};
    endfunction

    // One scan of a hull: support point, its dot product and the tag check
    static function void model_scan(input logic [63:0] hull [1024], input int addr, input int last, input vec_t d,
        inout bit tag_valid, inout logic [15:0] tag, output vec_t support, output longint height, output bit tag_error);
      logic [63:0] word;
      vec_t v;
      longint h;
      tag_error = 0;
      support = vec_zero();
      height = 0;
      for (int i = 0; i <= last; i++) begin
        word = hull[(addr + i) % 1024];
        if (!tag_valid) begin
          tag = word[63:48];
          tag_valid = 1;
        end else if (word[63:48] != tag) begin
          tag_error = 1;
        end

        v = model_vertex(word);
        h = vec_dot(v, d);
        if (i == 0 || h > height) begin
          height = h;
          support = v;
        end
      end
    endfunction

    // Full query: scans, tag check, Johnson steps and the result word
    static function logic [63:0] model_query(input logic [63:0] hull [1024], input logic [63:0] query,
        input int cap, input longint tol);
      logic [15:0] qtag;
      int a_addr;
      int a_last;
      int b_addr;
      int b_last;
      simplex_t s;
      vec_t d;
      bit tag_a_valid;
      bit tag_b_valid;
      logic [15:0] tag_a;
      logic [15:0] tag_b;
      vec_t a;
      vec_t b;
      longint ha;
      longint hb;
      bit error_a;
      bit error_b;
      bit done;
      int status;
      longint dist2;
      qtag = query[63:48];
      if (query[47:34] != 0)
        return model_result_word(qtag, STATUS_BAD_QUERY, 0, 0);

      a_addr = int'(query[9:0]);
      a_last = int'(query[16:10]);
      b_addr = int'(query[26:17]);
      b_last = int'(query[33:27]);
      s = simplex_make(0, vec_zero(), vec_zero(), vec_zero());
      d = vec_make(DIRECTION_LIMIT, 0, 0);
      tag_a_valid = 0;
      tag_b_valid = 0;
      tag_a = '0;
      tag_b = '0;

      for (int it = 1; it <= 256; it++) begin
        model_scan(hull, a_addr, a_last, d, tag_a_valid, tag_a, a, ha, error_a);
        model_scan(hull, b_addr, b_last, vec_neg(d), tag_b_valid, tag_b, b, hb, error_b);
        if (error_a || error_b)
          return model_result_word(qtag, STATUS_TAG_ERROR, it, 0);

        model_step(s, d, vec_sub(a, b), ha + hb, it, cap, tol, done, status, dist2);
        if (done)
          return model_result_word(qtag, status, it, dist2);
      end
      return '0;
    endfunction

  endclass

  // interface of the model
  function automatic vec_t model_norm(input vec_t v);
    return model_core::model_norm(v);
  endfunction

  function automatic void model_step(inout simplex_t s, inout vec_t d, input vec_t w, input longint p,
      input int it, input int cap, input longint tol, output bit done, output int status, output longint dist2);
    model_core::model_step(s, d, w, p, it, cap, tol, done, status, dist2);
  endfunction

  function automatic logic [63:0] model_query(input logic [63:0] hull [1024], input logic [63:0] query,
      input int cap, input longint tol);
    return model_core::model_query(hull, query, cap, tol);
  endfunction

  function automatic longint model_final(input simplex_t s, input vec_t d);
    return model_core::model_final(s, d);
  endfunction

  function automatic int unsigned model_clamp_count();
    return model_core::clamp_count;
  endfunction

  function automatic vec_t vec_make(input longint x, input longint y, input longint z);
    return model_core::vec_make(x, y, z);
  endfunction

  function automatic logic [63:0] model_vertex_word(input longint x, input longint y, input longint z,
      input logic [15:0] tag);
    return model_core::model_vertex_word(x, y, z, tag);
  endfunction

  function automatic logic [63:0] model_query_word(input int a_addr, input int a_count, input int b_addr,
      input int b_count, input logic [15:0] qtag);
    return model_core::model_query_word(a_addr, a_count, b_addr, b_count, qtag);
  endfunction

  function automatic logic [63:0] model_result_word(input logic [15:0] qtag, input int status, input int iterations,
      input longint dist2);
    return model_core::model_result_word(qtag, status, iterations, dist2);
  endfunction

endpackage
