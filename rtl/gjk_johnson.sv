// Johnson unit of the cluster: one simplex step per finished support step, shared by the eight threads.
// A microcoded sequencer issues one operation per cycle to three signed 24x24 multipliers, so a dot product is
// one issue and a cross product two. Cross products pass through NORM into a small vector register file, dot
// products leave sign flags, and the program branches on those flags to the closest vertex, edge or face of the
// simplex. The simplex points are read back from the simplex RAM relative to any of them, which moves the step
// onto the face or edge of another point, and a finished query's distance goes to gjk_divider.
module gjk_johnson
  import gjk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic job_valid,
  output logic job_ready,
  input  logic [2:0] job_thread,
  input  logic [1:0] job_kind,
  input  logic [7:0] job_iter,
  input  logic [7:0] job_cap,
  input  logic [15:0] job_tol,
  input  logic signed [23:0] job_dx,
  input  logic signed [23:0] job_dy,
  input  logic signed [23:0] job_dz,
  input  logic signed [16:0] job_wx,
  input  logic signed [16:0] job_wy,
  input  logic signed [16:0] job_wz,
  input  logic signed [41:0] job_p,

  output logic step_valid,
  output logic [2:0] step_thread,
  output logic step_done,
  output logic signed [23:0] step_dx,
  output logic signed [23:0] step_dy,
  output logic signed [23:0] step_dz,

  output logic res_valid,
  input  logic res_ready,
  output logic [2:0] res_thread,
  output logic [2:0] res_status,
  output logic [35:0] res_dist2,
  output logic [7:0] res_iter,

  output logic simplex_ce,
  output logic simplex_we,
  output logic [6:0] simplex_addr,
  output logic [63:0] simplex_wdata,
  input  logic [63:0] simplex_rdata,

  output logic perf_step,
  output logic perf_busy
);

  typedef struct packed {
    logic signed [23:0] x;
    logic signed [23:0] y;
    logic signed [23:0] z;
  } vector_t;

  typedef struct packed {
    logic signed [17:0] x;
    logic signed [17:0] y;
    logic signed [17:0] z;
  } edge_t;

  typedef struct packed {
    logic [2:0] op;
    logic [3:0] source_a;
    logic [3:0] source_b;
    logic [4:0] destination;
    logic [4:0] ram;
    logic [1:0] count;
    logic [2:0] move;
    logic [2:0] control;
    logic [4:0] condition;
    logic [4:0] flag;
    logic [6:0] target;
    logic direction;
    logic [2:0] status;
  } micro_t;

  // operations
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_DOT = 3'd1;
  localparam logic [2:0] OP_CROSS_FIRST = 3'd2;
  localparam logic [2:0] OP_CROSS_SECOND = 3'd3;
  localparam logic [2:0] OP_PASS = 3'd4;
  localparam logic [2:0] OP_SQUARE = 3'd5;

  // operand sources
  localparam logic [3:0] SOURCE_DIRECTION = 4'd0;
  localparam logic [3:0] SOURCE_HEAD = 4'd1;
  localparam logic [3:0] SOURCE_ORIGIN = 4'd2;
  localparam logic [3:0] SOURCE_AB = 4'd3;
  localparam logic [3:0] SOURCE_AC = 4'd4;
  localparam logic [3:0] SOURCE_AD = 4'd5;
  localparam logic [3:0] SOURCE_NORMAL1 = 4'd6;
  localparam logic [3:0] SOURCE_NORMAL2 = 4'd7;
  localparam logic [3:0] SOURCE_NORMAL3 = 4'd8;
  localparam logic [3:0] SOURCE_WORK1 = 4'd9;
  localparam logic [3:0] SOURCE_WORK2 = 4'd10;
  localparam logic [3:0] SOURCE_MINUS_ONE = 4'd11;
  localparam logic [3:0] SOURCE_FINAL = 4'd12;
  localparam logic [3:0] SOURCE_SQUARE_A = 4'd13;
  localparam logic [3:0] SOURCE_SQUARE_B = 4'd14;
  localparam int SOURCES = 15;

  // Sources that the program puts on each multiplier input. The others stay off the operand multiplexers,
  // and the final direction resolves to normal1 or work2 on both inputs.
  localparam logic [SOURCES-1:0] SOURCES_A = SOURCES'(1) << SOURCE_DIRECTION | SOURCES'(1) << SOURCE_HEAD
      | SOURCES'(1) << SOURCE_AB | SOURCES'(1) << SOURCE_AC | SOURCES'(1) << SOURCE_AD
      | SOURCES'(1) << SOURCE_NORMAL1 | SOURCES'(1) << SOURCE_NORMAL2 | SOURCES'(1) << SOURCE_NORMAL3
      | SOURCES'(1) << SOURCE_WORK1 | SOURCES'(1) << SOURCE_WORK2 | SOURCES'(1) << SOURCE_MINUS_ONE
      | SOURCES'(1) << SOURCE_SQUARE_A;
  localparam logic [SOURCES-1:0] SOURCES_B = SOURCES'(1) << SOURCE_DIRECTION | SOURCES'(1) << SOURCE_HEAD
      | SOURCES'(1) << SOURCE_ORIGIN | SOURCES'(1) << SOURCE_AB | SOURCES'(1) << SOURCE_AC
      | SOURCES'(1) << SOURCE_AD | SOURCES'(1) << SOURCE_NORMAL1 | SOURCES'(1) << SOURCE_WORK2
      | SOURCES'(1) << SOURCE_SQUARE_B;

  // Registers that an instruction can wait for. Each sign flag holds {negative, zero} of one dot product:
  // sign_ab, sign_ac and sign_ad of the edges with ao, sign_far_b of DOT(ab, B) and sign_far_c of DOT(ac, C),
  // sign_beyond of DOT(n1, ad) with the flat test for its zero bit, sign_normalN of the face normals with ao,
  // sign_cXY_nN of an edge normal with a face normal, and sign_work of the last single test. REG_TEST is the
  // projection test and REG_CHECK the repeated point check of the entry's reads.
  localparam int REGISTERS = 31;
  localparam logic [4:0] REG_NONE = 5'd0;
  localparam logic [4:0] REG_NORMAL1 = 5'd1;
  localparam logic [4:0] REG_NORMAL2 = 5'd2;
  localparam logic [4:0] REG_NORMAL3 = 5'd3;
  localparam logic [4:0] REG_WORK1 = 5'd4;
  localparam logic [4:0] REG_WORK2 = 5'd5;
  localparam logic [4:0] REG_PROJECTION = 5'd6;
  localparam logic [4:0] REG_DIVISOR = 5'd7;
  localparam logic [4:0] REG_SIGN_AB = 5'd8;
  localparam logic [4:0] REG_SIGN_AC = 5'd9;
  localparam logic [4:0] REG_SIGN_AD = 5'd10;
  localparam logic [4:0] REG_SIGN_FAR_B = 5'd11;
  localparam logic [4:0] REG_SIGN_FAR_C = 5'd12;
  localparam logic [4:0] REG_SIGN_BEYOND = 5'd13;
  localparam logic [4:0] REG_SIGN_NORMAL1 = 5'd14;
  localparam logic [4:0] REG_SIGN_NORMAL2 = 5'd15;
  localparam logic [4:0] REG_SIGN_NORMAL3 = 5'd16;
  localparam logic [4:0] REG_SIGN_CAB_N1 = 5'd17;
  localparam logic [4:0] REG_SIGN_CAC_N1 = 5'd18;
  localparam logic [4:0] REG_SIGN_CAC_N2 = 5'd19;
  localparam logic [4:0] REG_SIGN_CAD_N2 = 5'd20;
  localparam logic [4:0] REG_SIGN_CAD_N3 = 5'd21;
  localparam logic [4:0] REG_SIGN_CAB_N3 = 5'd22;
  localparam logic [4:0] REG_SIGN_WORK = 5'd23;
  localparam logic [4:0] REG_HOLD = 5'd24;
  localparam logic [4:0] REG_AB = 5'd25;
  localparam logic [4:0] REG_AC = 5'd26;
  localparam logic [4:0] REG_AD = 5'd27;
  localparam logic [4:0] REG_HEAD = 5'd28;
  localparam logic [4:0] REG_TEST = 5'd29;
  localparam logic [4:0] REG_CHECK = 5'd30;

  // Simplex RAM operations. A read names a word relative to word_offset and the registers that it fills, and
  // READ_HEAD_END picks word 0 or 1 by sign_work. READ_SECOND and READ_THIRD are the entry reads of S[1] and
  // S[2], which the repeated point check watches, and READ_THIRD reads only a stored tetrahedron's S[2].
  localparam logic [4:0] RAM_NONE = 5'd0;
  localparam logic [4:0] RAM_READ_SECOND = 5'd1;
  localparam logic [4:0] RAM_READ_THIRD = 5'd2;
  localparam logic [4:0] RAM_READ_HEAD_0 = 5'd3;
  localparam logic [4:0] RAM_READ_HEAD_1 = 5'd4;
  localparam logic [4:0] RAM_READ_HEAD_2 = 5'd5;
  localparam logic [4:0] RAM_READ_HEAD_3 = 5'd6;
  localparam logic [4:0] RAM_READ_HEAD_END = 5'd7;
  localparam logic [4:0] RAM_READ_PAIR_0 = 5'd8;
  localparam logic [4:0] RAM_READ_PAIR_1 = 5'd9;
  localparam logic [4:0] RAM_READ_PAIR_2 = 5'd10;
  localparam logic [4:0] RAM_READ_AC_1 = 5'd11;
  localparam logic [4:0] RAM_READ_POINT_1 = 5'd12;
  localparam logic [4:0] RAM_WRITE_HEAD = 5'd13;
  localparam logic [4:0] RAM_WRITE_SECOND = 5'd14;
  localparam logic [4:0] RAM_WRITE_SECOND_ORDERED = 5'd15;
  localparam logic [4:0] RAM_WRITE_THIRD_ORDERED = 5'd16;
  localparam logic [4:0] RAM_WRITE_DIVISOR = 5'd17;
  localparam logic [4:0] RAM_WRITE_HIGH = 5'd18;
  localparam logic [4:0] RAM_WRITE_LOW = 5'd19;
  localparam logic [4:0] RAM_WRITE_ORIGIN = 5'd20;

  // Registers that a word read back fills: head takes the raw point with edge_ab its edge from the reference
  // point (-origin), edge_ac an edge, and edge_ad an edge or a raw point.
  localparam logic [2:0] DEST_HEAD = 3'd0;
  localparam logic [2:0] DEST_PAIR = 3'd1;
  localparam logic [2:0] DEST_AC = 3'd2;
  localparam logic [2:0] DEST_AD = 3'd3;
  localparam logic [2:0] DEST_POINT = 3'd4;

  // Simplex RAM words of a thread: S[0] with the count in bits 52:51, S[1], S[2], a spare point, and from word 4
  // on the divisor and the two halves of the numerator of a finished query. A point is x, y and z in 17 bits each.
  localparam logic [3:0] WORD_HEAD = 4'd0;
  localparam logic [3:0] WORD_SECOND = 4'd1;
  localparam logic [3:0] WORD_THIRD = 4'd2;
  localparam logic [3:0] WORD_DIVISOR = 4'd4;

  // Register moves. MOVE_ORIGIN and MOVE_SHIFT move the reference point to head, which leaves the newest point
  // w out of the feature that the step returns; MOVE_PARK moves it for the collinear triangle's test and back.
  localparam logic [2:0] MOVE_NONE = 3'd0;
  localparam logic [2:0] MOVE_EDGE_AC = 3'd1;
  localparam logic [2:0] MOVE_NORMAL2 = 3'd2;
  localparam logic [2:0] MOVE_NORMAL3 = 3'd3;
  localparam logic [2:0] MOVE_ORIGIN = 3'd4;
  localparam logic [2:0] MOVE_SHIFT = 3'd5;
  localparam logic [2:0] MOVE_PARK = 3'd6;

  // sequencing
  localparam logic [2:0] CONTROL_NEXT = 3'd0;
  localparam logic [2:0] CONTROL_GOTO = 3'd1;
  localparam logic [2:0] CONTROL_BRANCH = 3'd2;
  localparam logic [2:0] CONTROL_FINISH = 3'd3;
  localparam logic [2:0] CONTROL_DISPATCH = 3'd4;
  localparam logic [2:0] CONTROL_DONE = 3'd5;

  // Conditions on the flag that the instruction names, then tests that combine fixed flags
  localparam logic [4:0] CONDITION_NEVER = 5'd0;
  localparam logic [4:0] CONDITION_POSITIVE = 5'd1;
  localparam logic [4:0] CONDITION_NOT_POSITIVE = 5'd2;
  localparam logic [4:0] CONDITION_ZERO = 5'd3;
  localparam logic [4:0] CONDITION_NEGATIVE = 5'd4;
  localparam logic [4:0] CONDITION_TEST = 5'd5;
  localparam logic [4:0] CONDITION_POINT = 5'd6;
  localparam logic [4:0] CONDITION_SEGMENT_AB = 5'd7;
  localparam logic [4:0] CONDITION_SEGMENT_AC = 5'd8;
  localparam logic [4:0] CONDITION_FACE = 5'd9;
  localparam logic [4:0] CONDITION_FACE_ABC = 5'd10;
  localparam logic [4:0] CONDITION_FACE_ACD = 5'd11;
  localparam logic [4:0] CONDITION_FACE_ADB = 5'd12;
  localparam logic [4:0] CONDITION_NOT_EDGE_AB = 5'd13;
  localparam logic [4:0] CONDITION_NOT_EDGE_AC = 5'd14;
  localparam logic [4:0] CONDITION_NOT_EDGE_AD = 5'd15;
  localparam logic [4:0] CONDITION_VERTEX = 5'd16;
  localparam logic [4:0] CONDITION_VISIBLE = 5'd17;
  localparam logic [4:0] CONDITION_BEYOND = 5'd18;
  localparam logic [4:0] CONDITION_PROJECTION = 5'd19;
  localparam int CONDITIONS = 20;

  // flags that a condition of the first kind can name
  localparam logic [REGISTERS-1:0] TESTED_FLAGS = REGISTERS'(1) << REG_NORMAL1 | REGISTERS'(1) << REG_WORK1
      | REGISTERS'(1) << REG_WORK2 | REGISTERS'(1) << REG_SIGN_AB | REGISTERS'(1) << REG_SIGN_FAR_B
      | REGISTERS'(1) << REG_SIGN_BEYOND | REGISTERS'(1) << REG_SIGN_NORMAL1 | REGISTERS'(1) << REG_SIGN_WORK;

  localparam logic DIRECTION_WORK2 = 1'b0;
  localparam logic DIRECTION_TRIANGLE = 1'b1;

  // Program addresses. A block falls through into the next one where the layout says so.
  localparam logic [6:0] ADDRESS_ENTRY = 7'd0;
  localparam logic [6:0] ADDRESS_LINE = ADDRESS_ENTRY + 7'd2;
  localparam logic [6:0] ADDRESS_SEGMENT_TAIL = ADDRESS_LINE + 7'd6;
  localparam logic [6:0] ADDRESS_POINT_OTHER = ADDRESS_SEGMENT_TAIL + 7'd2;
  localparam logic [6:0] ADDRESS_POINT = ADDRESS_POINT_OTHER + 7'd1;
  localparam logic [6:0] ADDRESS_TRIANGLE = ADDRESS_POINT + 7'd2;
  localparam logic [6:0] ADDRESS_LINE_OTHER = ADDRESS_TRIANGLE + 7'd17;
  localparam logic [6:0] ADDRESS_SEGMENT_AB = ADDRESS_LINE_OTHER + 7'd1;
  localparam logic [6:0] ADDRESS_SEGMENT_AC = ADDRESS_SEGMENT_AB + 7'd2;
  localparam logic [6:0] ADDRESS_SEGMENT_WRITE = ADDRESS_SEGMENT_AC + 7'd2;
  localparam logic [6:0] ADDRESS_COLLINEAR = ADDRESS_SEGMENT_WRITE + 7'd1;
  localparam logic [6:0] ADDRESS_TETRAHEDRON = ADDRESS_COLLINEAR + 7'd7;
  localparam logic [6:0] ADDRESS_CHECK_ABC = ADDRESS_TETRAHEDRON + 7'd25;
  localparam logic [6:0] ADDRESS_CHECK_ACD = ADDRESS_CHECK_ABC + 7'd1;
  localparam logic [6:0] ADDRESS_CHECK_ADB = ADDRESS_CHECK_ACD + 7'd1;
  localparam logic [6:0] ADDRESS_EDGE_AB = ADDRESS_CHECK_ADB + 7'd1;
  localparam logic [6:0] ADDRESS_EDGE_AC = ADDRESS_EDGE_AB + 7'd3;
  localparam logic [6:0] ADDRESS_EDGE_AD = ADDRESS_EDGE_AC + 7'd3;
  localparam logic [6:0] ADDRESS_CHECK_VERTEX = ADDRESS_EDGE_AD + 7'd3;
  localparam logic [6:0] ADDRESS_OPPOSITE = ADDRESS_CHECK_VERTEX + 7'd1;
  localparam logic [6:0] ADDRESS_HIT = ADDRESS_OPPOSITE + 7'd7;
  localparam logic [6:0] ADDRESS_TEST_ABC = ADDRESS_HIT + 7'd1;
  localparam logic [6:0] ADDRESS_FACE = ADDRESS_TEST_ABC + 7'd4;
  localparam logic [6:0] ADDRESS_FACE_ORDER = ADDRESS_FACE + 7'd1;
  localparam logic [6:0] ADDRESS_TEST_ACD = ADDRESS_FACE_ORDER + 7'd2;
  localparam logic [6:0] ADDRESS_TEST_ADB = ADDRESS_TEST_ACD + 7'd6;
  localparam logic [6:0] ADDRESS_FINAL_SEPARATED = ADDRESS_TEST_ADB + 7'd6;
  localparam logic [6:0] ADDRESS_FINAL_CAP = ADDRESS_FINAL_SEPARATED + 7'd3;
  localparam logic [6:0] ADDRESS_TAG_ERROR = ADDRESS_FINAL_CAP + 7'd5;
  localparam logic [6:0] ADDRESS_BAD_QUERY = ADDRESS_TAG_ERROR + 7'd1;

  // word builders of the program
  function automatic micro_t operation(input logic [2:0] op, input logic [3:0] source_a, input logic [3:0] source_b,
      input logic [4:0] destination);
    micro_t word;
    word = '0;
    word.op = op;
    word.source_a = source_a;
    word.source_b = source_b;
    word.destination = destination;
    return word;
  endfunction

  function automatic micro_t branch(input micro_t word, input logic [4:0] condition, input logic [4:0] flag,
      input logic [6:0] target);
    micro_t result;
    result = word;
    result.control = CONTROL_BRANCH;
    result.condition = condition;
    result.flag = flag;
    result.target = target;
    return result;
  endfunction

  function automatic micro_t jump(input micro_t word, input logic [6:0] target);
    micro_t result;
    result = word;
    result.control = CONTROL_GOTO;
    result.target = target;
    return result;
  endfunction

  // The program. A block of a reduction works in the frame of its reference point X: origin = -X, edge_ab and
  // edge_ac run from X to the next points Y and Z, head holds Y and, in a triangle, edge_ad holds Z. Each block
  // lists its issues in the order that keeps the multipliers busy and answers the common outcomes first, and an
  // instruction stalls until every register it reads has left the pipeline. A read that shares a word with a
  // branch refills only registers that no later instruction of the other path reads first.
  function automatic micro_t micro_rom(input logic [6:0] address);
    micro_t word;
    word = '0;

    case (address)
      // entry: speculative DOT(d, d), termination projection, dispatch on the stored count, and the stored
      // points read back for the repeated point check
      ADDRESS_ENTRY: begin
        word = operation(OP_DOT, SOURCE_DIRECTION, SOURCE_DIRECTION, REG_DIVISOR);
        word.ram = RAM_READ_SECOND;
      end

      ADDRESS_ENTRY + 7'd1: begin
        word = operation(OP_DOT, SOURCE_DIRECTION, SOURCE_HEAD, REG_PROJECTION);
        word.control = CONTROL_DISPATCH;
        word.ram = RAM_READ_THIRD;
      end

      // line X, Y: the segment normal is formed while the end tests are pending
      ADDRESS_LINE: begin
        word = operation(OP_CROSS_FIRST, SOURCE_AB, SOURCE_ORIGIN, REG_NONE);
      end

      ADDRESS_LINE + 7'd1: begin
        word = operation(OP_CROSS_SECOND, SOURCE_AB, SOURCE_ORIGIN, REG_WORK1);
      end

      ADDRESS_LINE + 7'd2: begin
        word = operation(OP_DOT, SOURCE_AB, SOURCE_ORIGIN, REG_SIGN_AB);
        word = branch(word, CONDITION_TEST, REG_NONE, ADDRESS_FINAL_SEPARATED);
      end

      ADDRESS_LINE + 7'd3: begin
        word = operation(OP_DOT, SOURCE_AB, SOURCE_HEAD, REG_SIGN_FAR_B);
      end

      ADDRESS_LINE + 7'd4: begin
        word = operation(OP_CROSS_FIRST, SOURCE_WORK1, SOURCE_AB, REG_NONE);
        word = branch(word, CONDITION_NOT_POSITIVE, REG_SIGN_AB, ADDRESS_POINT);
      end

      // DOT(xy, yo) >= 0 is DOT(xy, Y) <= 0
      ADDRESS_LINE + 7'd5: begin
        word = operation(OP_CROSS_SECOND, SOURCE_WORK1, SOURCE_AB, REG_WORK2);
        word = branch(word, CONDITION_NOT_POSITIVE, REG_SIGN_FAR_B, ADDRESS_POINT_OTHER);
        word.ram = RAM_WRITE_HEAD;
        word.count = 2'd2;
      end

      // segment end: S = [X, Y], d = NORM(CROSS(c, xy)) with c in work1
      ADDRESS_SEGMENT_TAIL: begin
        word = branch(word, CONDITION_ZERO, REG_WORK1, ADDRESS_HIT);
        word.ram = RAM_WRITE_SECOND;
      end

      ADDRESS_SEGMENT_TAIL + 7'd1: begin
        word.control = CONTROL_FINISH;
        word.direction = DIRECTION_WORK2;
      end

      // point Y: X moves to Y
      ADDRESS_POINT_OTHER: begin
        word.move = MOVE_ORIGIN;
      end

      // point X: d = NORM(xo), also the first step of a query
      ADDRESS_POINT: begin
        word = operation(OP_PASS, SOURCE_MINUS_ONE, SOURCE_ORIGIN, REG_WORK2);
        word.ram = RAM_WRITE_HEAD;
        word.count = 2'd1;
      end

      ADDRESS_POINT + 7'd1: begin
        word = branch(word, CONDITION_ZERO, REG_WORK2, ADDRESS_HIT);
        word.control = CONTROL_FINISH;
        word.direction = DIRECTION_WORK2;
      end

      // triangle X, Y, Z: n in normal1, cxy in normal2, cxz in normal3, cyz = NORM(CROSS(Y, Z)) in work1
      ADDRESS_TRIANGLE: begin
        word = operation(OP_CROSS_FIRST, SOURCE_AB, SOURCE_AC, REG_NONE);
      end

      ADDRESS_TRIANGLE + 7'd1: begin
        word = operation(OP_CROSS_SECOND, SOURCE_AB, SOURCE_AC, REG_NORMAL1);
      end

      ADDRESS_TRIANGLE + 7'd2: begin
        word = operation(OP_CROSS_FIRST, SOURCE_AB, SOURCE_ORIGIN, REG_NONE);
        word = branch(word, CONDITION_TEST, REG_NONE, ADDRESS_FINAL_SEPARATED);
      end

      ADDRESS_TRIANGLE + 7'd3: begin
        word = operation(OP_CROSS_SECOND, SOURCE_AB, SOURCE_ORIGIN, REG_NORMAL2);
      end

      ADDRESS_TRIANGLE + 7'd4: begin
        word = operation(OP_DOT, SOURCE_AB, SOURCE_ORIGIN, REG_SIGN_AB);
        word = branch(word, CONDITION_ZERO, REG_NORMAL1, ADDRESS_COLLINEAR);
      end

      ADDRESS_TRIANGLE + 7'd5: begin
        word = operation(OP_DOT, SOURCE_AC, SOURCE_ORIGIN, REG_SIGN_AC);
      end

      ADDRESS_TRIANGLE + 7'd6: begin
        word = operation(OP_DOT, SOURCE_NORMAL2, SOURCE_NORMAL1, REG_SIGN_CAB_N1);
      end

      ADDRESS_TRIANGLE + 7'd7: begin
        word = operation(OP_DOT, SOURCE_AB, SOURCE_HEAD, REG_SIGN_FAR_B);
        word = branch(word, CONDITION_POINT, REG_NONE, ADDRESS_POINT);
      end

      ADDRESS_TRIANGLE + 7'd8: begin
        word = operation(OP_CROSS_FIRST, SOURCE_AC, SOURCE_ORIGIN, REG_NONE);
      end

      ADDRESS_TRIANGLE + 7'd9: begin
        word = operation(OP_CROSS_SECOND, SOURCE_AC, SOURCE_ORIGIN, REG_NORMAL3);
        word = branch(word, CONDITION_SEGMENT_AB, REG_NONE, ADDRESS_SEGMENT_AB);
      end

      // CROSS(yz, yo) is CROSS(Y, Z)
      ADDRESS_TRIANGLE + 7'd10: begin
        word = operation(OP_CROSS_FIRST, SOURCE_HEAD, SOURCE_AD, REG_NONE);
      end

      ADDRESS_TRIANGLE + 7'd11: begin
        word = operation(OP_CROSS_SECOND, SOURCE_HEAD, SOURCE_AD, REG_WORK1);
      end

      ADDRESS_TRIANGLE + 7'd12: begin
        word = operation(OP_DOT, SOURCE_NORMAL3, SOURCE_NORMAL1, REG_SIGN_CAC_N1);
      end

      ADDRESS_TRIANGLE + 7'd13: begin
        word = operation(OP_DOT, SOURCE_AC, SOURCE_AD, REG_SIGN_FAR_C);
      end

      ADDRESS_TRIANGLE + 7'd14: begin
        word = operation(OP_DOT, SOURCE_WORK1, SOURCE_NORMAL1, REG_SIGN_WORK);
      end

      ADDRESS_TRIANGLE + 7'd15: begin
        word = operation(OP_DOT, SOURCE_NORMAL1, SOURCE_ORIGIN, REG_SIGN_NORMAL1);
        word = branch(word, CONDITION_SEGMENT_AC, REG_NONE, ADDRESS_SEGMENT_AC);
      end

      // The head word of the face goes out before the face test. Only the outcomes of the line Y, Z can follow,
      // and they read no RAM word and write their own head.
      ADDRESS_TRIANGLE + 7'd16: begin
        word = branch(word, CONDITION_FACE, REG_NONE, ADDRESS_FACE_ORDER);
        word.ram = RAM_WRITE_HEAD;
        word.count = 2'd3;
      end

      // line Y, Z: X moves to Y, and Z is read back as head and edge
      ADDRESS_LINE_OTHER: begin
        word = jump(word, ADDRESS_LINE);
        word.ram = RAM_READ_HEAD_1;
        word.move = MOVE_SHIFT;
      end

      // Segments X, Y and X, Z with c in normal2 or normal3. The region tests leave c nonzero, so neither can
      // reach the origin.
      ADDRESS_SEGMENT_AB: begin
        word = operation(OP_CROSS_FIRST, SOURCE_NORMAL2, SOURCE_AB, REG_NONE);
      end

      ADDRESS_SEGMENT_AB + 7'd1: begin
        word = operation(OP_CROSS_SECOND, SOURCE_NORMAL2, SOURCE_AB, REG_WORK2);
        word = jump(word, ADDRESS_SEGMENT_WRITE);
        word.ram = RAM_WRITE_HEAD;
        word.count = 2'd2;
      end

      ADDRESS_SEGMENT_AC: begin
        word = operation(OP_CROSS_FIRST, SOURCE_NORMAL3, SOURCE_AC, REG_NONE);
        word.move = MOVE_EDGE_AC;
      end

      ADDRESS_SEGMENT_AC + 7'd1: begin
        word = operation(OP_CROSS_SECOND, SOURCE_NORMAL3, SOURCE_AB, REG_WORK2);
        word.ram = RAM_WRITE_HEAD;
        word.count = 2'd2;
      end

      ADDRESS_SEGMENT_WRITE: begin
        word = jump(word, ADDRESS_SEGMENT_TAIL + 7'd1);
        word.ram = RAM_WRITE_SECOND;
      end

      // Collinear triangle. DOT(xy, Y - Z) needs the edge from Y to Z, so X is parked in the spare word while the
      // reference moves to Y for one dot product, and X and the chosen end are then read back for the line.
      ADDRESS_COLLINEAR: begin
        word = operation(OP_DOT, SOURCE_AB, SOURCE_AC, REG_SIGN_WORK);
      end

      ADDRESS_COLLINEAR + 7'd1: begin
        word = branch(word, CONDITION_NOT_POSITIVE, REG_SIGN_WORK, ADDRESS_LINE_OTHER);
      end

      ADDRESS_COLLINEAR + 7'd2: begin
        word.ram = RAM_WRITE_ORIGIN;
        word.move = MOVE_PARK;
      end

      ADDRESS_COLLINEAR + 7'd3: begin
        word.ram = RAM_READ_AC_1;
      end

      // DOT(Y - X, Z - Y) <= 0 is DOT(xy, Y - Z) >= 0, the line X, Y
      ADDRESS_COLLINEAR + 7'd4: begin
        word = operation(OP_DOT, SOURCE_AB, SOURCE_AC, REG_SIGN_WORK);
        word.ram = RAM_READ_HEAD_3;
      end

      ADDRESS_COLLINEAR + 7'd5: begin
        word.move = MOVE_PARK;
      end

      ADDRESS_COLLINEAR + 7'd6: begin
        word = jump(word, ADDRESS_LINE);
        word.ram = RAM_READ_HEAD_END;
      end

      // Tetrahedron A, B, C, D: face normals n1, n2, n3 of ABC, ACD and ADB, then the edge normals cab, cac
      // and cad in turn in work2, each against the two faces that hold its edge.
      ADDRESS_TETRAHEDRON: begin
        word = operation(OP_CROSS_FIRST, SOURCE_AB, SOURCE_AC, REG_NONE);
      end

      ADDRESS_TETRAHEDRON + 7'd1: begin
        word = operation(OP_CROSS_SECOND, SOURCE_AB, SOURCE_AC, REG_NORMAL1);
      end

      // The check of S[2] ends a cycle after the projection test, so a query that ends on the projection
      // leaves one instruction earlier.
      ADDRESS_TETRAHEDRON + 7'd2: begin
        word = operation(OP_CROSS_FIRST, SOURCE_AB, SOURCE_ORIGIN, REG_NONE);
        word = branch(word, CONDITION_PROJECTION, REG_NONE, ADDRESS_FINAL_SEPARATED);
      end

      ADDRESS_TETRAHEDRON + 7'd3: begin
        word = operation(OP_CROSS_SECOND, SOURCE_AB, SOURCE_ORIGIN, REG_WORK2);
        word = branch(word, CONDITION_TEST, REG_NONE, ADDRESS_FINAL_SEPARATED);
      end

      ADDRESS_TETRAHEDRON + 7'd4: begin
        word = operation(OP_CROSS_FIRST, SOURCE_AC, SOURCE_AD, REG_NONE);
      end

      ADDRESS_TETRAHEDRON + 7'd5: begin
        word = operation(OP_CROSS_SECOND, SOURCE_AC, SOURCE_AD, REG_NORMAL2);
      end

      ADDRESS_TETRAHEDRON + 7'd6: begin
        word = operation(OP_CROSS_FIRST, SOURCE_AD, SOURCE_AB, REG_NONE);
      end

      ADDRESS_TETRAHEDRON + 7'd7: begin
        word = operation(OP_CROSS_SECOND, SOURCE_AD, SOURCE_AB, REG_NORMAL3);
      end

      ADDRESS_TETRAHEDRON + 7'd8: begin
        word = operation(OP_DOT, SOURCE_NORMAL1, SOURCE_AD, REG_SIGN_BEYOND);
      end

      ADDRESS_TETRAHEDRON + 7'd9: begin
        word = operation(OP_DOT, SOURCE_NORMAL1, SOURCE_ORIGIN, REG_SIGN_NORMAL1);
      end

      ADDRESS_TETRAHEDRON + 7'd10: begin
        word = operation(OP_DOT, SOURCE_WORK2, SOURCE_NORMAL1, REG_SIGN_CAB_N1);
      end

      // The flat test comes a cycle after the sign of DOT(n1, ad), so its branch waits for this word.
      ADDRESS_TETRAHEDRON + 7'd11: begin
        word = operation(OP_DOT, SOURCE_NORMAL3, SOURCE_WORK2, REG_SIGN_CAB_N3);
        word = branch(word, CONDITION_ZERO, REG_SIGN_BEYOND, ADDRESS_OPPOSITE);
      end

      ADDRESS_TETRAHEDRON + 7'd12: begin
        word = operation(OP_CROSS_FIRST, SOURCE_AC, SOURCE_ORIGIN, REG_NONE);
      end

      ADDRESS_TETRAHEDRON + 7'd13: begin
        word = operation(OP_CROSS_SECOND, SOURCE_AC, SOURCE_ORIGIN, REG_WORK2);
      end

      ADDRESS_TETRAHEDRON + 7'd14: begin
        word = operation(OP_DOT, SOURCE_NORMAL2, SOURCE_ORIGIN, REG_SIGN_NORMAL2);
      end

      ADDRESS_TETRAHEDRON + 7'd15: begin
        word = operation(OP_DOT, SOURCE_NORMAL3, SOURCE_ORIGIN, REG_SIGN_NORMAL3);
      end

      ADDRESS_TETRAHEDRON + 7'd16: begin
        word = operation(OP_DOT, SOURCE_WORK2, SOURCE_NORMAL1, REG_SIGN_CAC_N1);
      end

      ADDRESS_TETRAHEDRON + 7'd17: begin
        word = operation(OP_DOT, SOURCE_NORMAL2, SOURCE_WORK2, REG_SIGN_CAC_N2);
      end

      ADDRESS_TETRAHEDRON + 7'd18: begin
        word = operation(OP_CROSS_FIRST, SOURCE_AD, SOURCE_ORIGIN, REG_NONE);
      end

      ADDRESS_TETRAHEDRON + 7'd19: begin
        word = operation(OP_CROSS_SECOND, SOURCE_AD, SOURCE_ORIGIN, REG_WORK2);
      end

      // The last use of ad reads C back raw into edge_ad for the test of face ABC, which then starts without
      // a wait. Every other path refills edge_ad before it reads it.
      ADDRESS_TETRAHEDRON + 7'd20: begin
        word = operation(OP_DOT, SOURCE_AD, SOURCE_ORIGIN, REG_SIGN_AD);
        word.ram = RAM_READ_POINT_1;
      end

      ADDRESS_TETRAHEDRON + 7'd21: begin
        word = operation(OP_DOT, SOURCE_AB, SOURCE_ORIGIN, REG_SIGN_AB);
      end

      ADDRESS_TETRAHEDRON + 7'd22: begin
        word = operation(OP_DOT, SOURCE_NORMAL2, SOURCE_WORK2, REG_SIGN_CAD_N2);
      end

      ADDRESS_TETRAHEDRON + 7'd23: begin
        word = operation(OP_DOT, SOURCE_NORMAL3, SOURCE_WORK2, REG_SIGN_CAD_N3);
      end

      ADDRESS_TETRAHEDRON + 7'd24: begin
        word = operation(OP_DOT, SOURCE_AC, SOURCE_ORIGIN, REG_SIGN_AC);
      end

      // faces in the order ABC, ACD, ADB, the last two with the first read of their tests
      ADDRESS_CHECK_ABC: begin
        word = branch(word, CONDITION_FACE_ABC, REG_NONE, ADDRESS_TEST_ABC);
      end

      ADDRESS_CHECK_ACD: begin
        word = branch(word, CONDITION_FACE_ACD, REG_NONE, ADDRESS_TEST_ACD);
        word.ram = RAM_READ_HEAD_1;
      end

      ADDRESS_CHECK_ADB: begin
        word = branch(word, CONDITION_FACE_ADB, REG_NONE, ADDRESS_TEST_ADB);
        word.ram = RAM_READ_HEAD_2;
      end

      // Edges AB, AC and AD: X is read back as head and edge, and DOT(ax, xo) < 0 is DOT(ax, X) > 0. Past that
      // test the line A, X can only end as the segment.
      ADDRESS_EDGE_AB: begin
        word = branch(word, CONDITION_NOT_EDGE_AB, REG_NONE, ADDRESS_EDGE_AC);
        word.ram = RAM_READ_HEAD_0;
      end

      ADDRESS_EDGE_AB + 7'd1: begin
        word = operation(OP_DOT, SOURCE_AB, SOURCE_HEAD, REG_SIGN_FAR_B);
      end

      ADDRESS_EDGE_AB + 7'd2: begin
        word = branch(word, CONDITION_POSITIVE, REG_SIGN_FAR_B, ADDRESS_LINE);
      end

      ADDRESS_EDGE_AC: begin
        word = branch(word, CONDITION_NOT_EDGE_AC, REG_NONE, ADDRESS_EDGE_AD);
        word.ram = RAM_READ_HEAD_1;
      end

      ADDRESS_EDGE_AC + 7'd1: begin
        word = operation(OP_DOT, SOURCE_AB, SOURCE_HEAD, REG_SIGN_FAR_B);
      end

      ADDRESS_EDGE_AC + 7'd2: begin
        word = branch(word, CONDITION_POSITIVE, REG_SIGN_FAR_B, ADDRESS_LINE);
      end

      ADDRESS_EDGE_AD: begin
        word = branch(word, CONDITION_NOT_EDGE_AD, REG_NONE, ADDRESS_CHECK_VERTEX);
        word.ram = RAM_READ_HEAD_2;
      end

      ADDRESS_EDGE_AD + 7'd1: begin
        word = operation(OP_DOT, SOURCE_AB, SOURCE_HEAD, REG_SIGN_FAR_B);
      end

      ADDRESS_EDGE_AD + 7'd2: begin
        word = branch(word, CONDITION_POSITIVE, REG_SIGN_FAR_B, ADDRESS_LINE);
      end

      // the vertex A, with B read back for the triangle B, C, D
      ADDRESS_CHECK_VERTEX: begin
        word = branch(word, CONDITION_VERTEX, REG_NONE, ADDRESS_POINT);
        word.ram = RAM_READ_HEAD_0;
      end

      // triangle B, C, D: X moves to B, C and D are read back, and n4 = NORM(CROSS(bd, bc)) decides between
      // that triangle and the inside. A flat tetrahedron comes here from its orientation test with head still
      // B, and goes to the triangle B, C, D as if a face were visible.
      ADDRESS_OPPOSITE: begin
        word.move = MOVE_SHIFT;
      end

      ADDRESS_OPPOSITE + 7'd1: begin
        word.ram = RAM_READ_HEAD_0;
      end

      ADDRESS_OPPOSITE + 7'd2: begin
        word = branch(word, CONDITION_VISIBLE, REG_NONE, ADDRESS_TRIANGLE);
        word.ram = RAM_READ_PAIR_1;
      end

      ADDRESS_OPPOSITE + 7'd3: begin
        word = operation(OP_CROSS_FIRST, SOURCE_AC, SOURCE_AB, REG_NONE);
      end

      ADDRESS_OPPOSITE + 7'd4: begin
        word = operation(OP_CROSS_SECOND, SOURCE_AC, SOURCE_AB, REG_NORMAL1);
      end

      ADDRESS_OPPOSITE + 7'd5: begin
        word = operation(OP_DOT, SOURCE_NORMAL1, SOURCE_ORIGIN, REG_SIGN_WORK);
      end

      ADDRESS_OPPOSITE + 7'd6: begin
        word = branch(word, CONDITION_BEYOND, REG_NONE, ADDRESS_TRIANGLE);
      end

      // origin reached
      ADDRESS_HIT: begin
        word.control = CONTROL_DONE;
        word.status = STATUS_COLLISION;
      end

      // face ABC: head is B, and C comes back raw in edge_ad
      ADDRESS_TEST_ABC: begin
        word = operation(OP_CROSS_FIRST, SOURCE_HEAD, SOURCE_AD, REG_NONE);
      end

      ADDRESS_TEST_ABC + 7'd1: begin
        word = operation(OP_CROSS_SECOND, SOURCE_HEAD, SOURCE_AD, REG_WORK2);
      end

      ADDRESS_TEST_ABC + 7'd2: begin
        word = operation(OP_DOT, SOURCE_WORK2, SOURCE_NORMAL1, REG_SIGN_WORK);
      end

      ADDRESS_TEST_ABC + 7'd3: begin
        word = branch(word, CONDITION_NEGATIVE, REG_SIGN_WORK, ADDRESS_CHECK_ACD);
      end

      // face X, Y, Z with n in normal1: the side of the origin orders the points and signs d
      ADDRESS_FACE: begin
        word.ram = RAM_WRITE_HEAD;
        word.count = 2'd3;
      end

      ADDRESS_FACE_ORDER: begin
        word.ram = RAM_WRITE_SECOND_ORDERED;
      end

      ADDRESS_FACE_ORDER + 7'd1: begin
        word = branch(word, CONDITION_ZERO, REG_SIGN_NORMAL1, ADDRESS_HIT);
        word.control = CONTROL_FINISH;
        word.direction = DIRECTION_TRIANGLE;
        word.ram = RAM_WRITE_THIRD_ORDERED;
      end

      // face ACD as the triangle A, C, D
      ADDRESS_TEST_ACD: begin
        word.ram = RAM_READ_PAIR_2;
      end

      ADDRESS_TEST_ACD + 7'd1: begin
        word = operation(OP_CROSS_FIRST, SOURCE_HEAD, SOURCE_AD, REG_NONE);
      end

      ADDRESS_TEST_ACD + 7'd2: begin
        word = operation(OP_CROSS_SECOND, SOURCE_HEAD, SOURCE_AD, REG_WORK2);
      end

      ADDRESS_TEST_ACD + 7'd3: begin
        word = operation(OP_DOT, SOURCE_NORMAL2, SOURCE_WORK2, REG_SIGN_WORK);
      end

      ADDRESS_TEST_ACD + 7'd4: begin
        word = branch(word, CONDITION_NEGATIVE, REG_SIGN_WORK, ADDRESS_CHECK_ADB);
      end

      ADDRESS_TEST_ACD + 7'd5: begin
        word = operation(OP_DOT, SOURCE_NORMAL2, SOURCE_ORIGIN, REG_SIGN_NORMAL1);
        word = jump(word, ADDRESS_FACE);
        word.move = MOVE_NORMAL2;
      end

      // face ADB as the triangle A, D, B
      ADDRESS_TEST_ADB: begin
        word.ram = RAM_READ_PAIR_0;
      end

      ADDRESS_TEST_ADB + 7'd1: begin
        word = operation(OP_CROSS_FIRST, SOURCE_HEAD, SOURCE_AD, REG_NONE);
      end

      ADDRESS_TEST_ADB + 7'd2: begin
        word = operation(OP_CROSS_SECOND, SOURCE_HEAD, SOURCE_AD, REG_WORK2);
      end

      ADDRESS_TEST_ADB + 7'd3: begin
        word = operation(OP_DOT, SOURCE_NORMAL3, SOURCE_WORK2, REG_SIGN_WORK);
      end

      ADDRESS_TEST_ADB + 7'd4: begin
        word = branch(word, CONDITION_NEGATIVE, REG_SIGN_WORK, ADDRESS_EDGE_AB);
      end

      ADDRESS_TEST_ADB + 7'd5: begin
        word = operation(OP_DOT, SOURCE_NORMAL3, SOURCE_ORIGIN, REG_SIGN_NORMAL1);
        word = jump(word, ADDRESS_FACE);
        word.move = MOVE_NORMAL3;
      end

      // FINAL for SEPARATED: t is the termination projection, DOT(d, d) is already there
      ADDRESS_FINAL_SEPARATED: begin
        word = operation(OP_SQUARE, SOURCE_SQUARE_A, SOURCE_SQUARE_B, REG_NONE);
        word.ram = RAM_WRITE_DIVISOR;
      end

      ADDRESS_FINAL_SEPARATED + 7'd1: begin
        word.ram = RAM_WRITE_HIGH;
        word.status = STATUS_SEPARATED;
      end

      ADDRESS_FINAL_SEPARATED + 7'd2: begin
        word.ram = RAM_WRITE_LOW;
        word.control = CONTROL_DONE;
        word.status = STATUS_SEPARATED;
      end

      // FINAL on the new direction, for CAP and for a step that left w out (status SEPARATED, set at the push);
      // t = DOT(d, xo) = -DOT(d, X) gives the same square
      ADDRESS_FINAL_CAP: begin
        word = operation(OP_DOT, SOURCE_FINAL, SOURCE_ORIGIN, REG_PROJECTION);
      end

      ADDRESS_FINAL_CAP + 7'd1: begin
        word = operation(OP_DOT, SOURCE_FINAL, SOURCE_FINAL, REG_DIVISOR);
      end

      ADDRESS_FINAL_CAP + 7'd2: begin
        word = operation(OP_SQUARE, SOURCE_SQUARE_A, SOURCE_SQUARE_B, REG_NONE);
        word.ram = RAM_WRITE_DIVISOR;
      end

      ADDRESS_FINAL_CAP + 7'd3: begin
        word.ram = RAM_WRITE_HIGH;
        word.status = STATUS_CAP;
      end

      ADDRESS_FINAL_CAP + 7'd4: begin
        word.ram = RAM_WRITE_LOW;
        word.control = CONTROL_DONE;
        word.status = STATUS_CAP;
      end

      // early ends
      ADDRESS_TAG_ERROR: begin
        word.control = CONTROL_DONE;
        word.status = STATUS_TAG_ERROR;
      end

      ADDRESS_BAD_QUERY: begin
        word.control = CONTROL_DONE;
        word.status = STATUS_BAD_QUERY;
      end

      default: begin
      end
    endcase

    return word;
  endfunction

  // sequencer
  logic running;
  logic accept;
  logic accept_read;
  logic execute;
  logic stall;
  logic fetch;
  logic [6:0] program_counter;
  logic [6:0] next_counter;
  logic [6:0] fetch_address;
  logic [6:0] entry_address;
  micro_t fetched;
  micro_t instruction;
  logic [SOURCES-1:0] select_a;
  logic [SOURCES-1:0] select_b;
  logic [2:0] rotation;
  logic [CONDITIONS-1:0] condition_select;
  logic [REGISTERS-1:0] flag_select;
  logic [CONDITIONS-1:0] condition_terms;
  logic condition_true;
  logic finish_request;
  logic finish;
  logic finish_step;
  logic done_request;
  logic done;
  logic final_select;
  logic final_next;
  logic [REGISTERS-1:0] pending;
  logic [REGISTERS-1:0] required;

  // job
  logic [2:0] thread;
  logic [7:0] iteration;
  logic at_cap;
  logic [7:0] cap_value;
  logic signed [43:0] limit;
  logic limit_adjust;
  logic [15:0] tolerance;
  vector_t direction;

  // termination test, one cycle behind the projection
  logic signed [44:0] test_difference;
  logic test_fresh;
  logic test_flag;

  // flat test, one cycle behind DOT(n1, ad)
  logic beyond_fresh;
  logic beyond_near;
  logic signed [20:0] beyond_low;
  logic [19:0] ad_reach;
  logic flat;
  logic beyond_negative;
  logic beyond_flat;

  // reference point and simplex registers
  edge_t origin;
  logic origin_move;
  logic kept;
  logic [16:0] reference_x;
  logic [16:0] reference_y;
  logic [16:0] reference_z;
  logic [1:0] word_offset;
  logic [16:0] head_x;
  logic [16:0] head_y;
  logic [16:0] head_z;
  logic [1:0] count;
  edge_t edge_ab;
  edge_t edge_ac;
  edge_t edge_ad;
  edge_t loaded_edge;
  edge_t loaded_point;
  logic head_load;
  logic ac_load;
  logic ad_point_load;
  logic ad_edge_load;

  // vector registers and flags
  vector_t normal1;
  vector_t normal2;
  vector_t normal3;
  vector_t work1;
  vector_t work2;
  logic normal1_zero;
  logic normal2_zero;
  logic normal3_zero;
  logic work1_zero;
  logic work2_zero;
  logic signed [42:0] projection;
  logic [47:0] divisor_value;
  logic [1:0] sign_ab;
  logic [1:0] sign_ac;
  logic [1:0] sign_ad;
  logic [1:0] sign_far_b;
  logic [1:0] sign_far_c;
  logic [1:0] sign_beyond;
  logic [1:0] sign_normal1;
  logic [1:0] sign_normal2;
  logic [1:0] sign_normal3;
  logic [1:0] sign_cab_n1;
  logic [1:0] sign_cac_n1;
  logic [1:0] sign_cac_n2;
  logic [1:0] sign_cad_n2;
  logic [1:0] sign_cad_n3;
  logic [1:0] sign_cab_n3;
  logic [1:0] sign_work;
  logic flag_negative;
  logic flag_zero;

  // operands
  vector_t sources [SOURCES];
  vector_t operand_a;
  vector_t operand_b;
  logic signed [23:0] lane_a [3];
  logic signed [23:0] lane_b [3];
  logic signed [23:0] square_high;
  logic signed [23:0] square_low;
  logic issue;

  // first multiply stage
  logic multiply_valid;
  logic [2:0] multiply_op;
  logic [4:0] multiply_destination;
  logic signed [35:0] multiply_high [3];
  logic signed [36:0] multiply_low [3];

  // second multiply stage
  logic signed [47:0] product [3];
  logic signed [47:0] hold [3];
  logic signed [49:0] dot;
  logic dot_zero;
  logic [41:0] base [3];
  logic [41:0] scaled_high [3];
  logic signed [41:0] value [3];
  logic [41:0] negated [3];
  logic [41:0] combined;

  // NORM stage
  logic norm_valid;
  logic [4:0] norm_destination;
  logic signed [41:0] norm_input [3];
  logic [41:0] norm_magnitude;
  vector_t norm_output;
  logic norm_zero;

  // simplex RAM port
  logic [83:0] numerator;
  logic [63:0] write_word;
  logic [3:0] write_address;
  logic read_valid;
  logic [1:0] read_word;
  logic [2:0] read_destination;
  logic read_check;
  logic write_valid;
  logic sequencer_access;
  logic sequencer_read;
  logic sequencer_write;
  logic request_enable;
  logic request_write;
  logic [6:0] request_address;
  logic read_stage_valid;
  logic [2:0] read_stage_destination;
  logic read_stage_check;
  logic return_valid;
  logic [2:0] return_destination;
  logic return_check;
  logic check_valid;
  logic [2:0] check_destination;
  logic repeated;

  // step outcome
  vector_t next_direction;
  logic step_counted;

  // divider
  logic push_valid;
  logic [7:0] push_iter;
  logic [2:0] push_status;
  logic divider_request;
  logic [2:0] divider_thread;
  logic [1:0] divider_index;
  logic divider_grant;
  logic divider_stage;
  logic divider_return;

  // job intake
  assign job_ready = !running;
  assign accept = job_valid && !running;
  assign accept_read = accept && job_kind == KIND_STEP && job_iter != 8'd1;
  assign cap_value = job_cap == 8'd0 ? 8'd1 : job_cap;

  always_comb begin
    case (job_kind)
      KIND_STEP: entry_address = job_iter == 8'd1 ? ADDRESS_POINT : ADDRESS_ENTRY;
      KIND_TAG_ERROR: entry_address = ADDRESS_TAG_ERROR;
      default: entry_address = ADDRESS_BAD_QUERY;
    endcase
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      thread <= job_thread;
      iteration <= job_iter;
      at_cap <= job_iter == cap_value;
      tolerance <= job_tol;
      direction.x <= job_dx;
      direction.y <= job_dy;
      direction.z <= job_dz;
    end
  end

  // p - q <= tol x 2^8, as q >= limit with limit = p - tol x 2^8 formed in the cycle after the job is taken
  always_ff @(posedge clk) begin
    if (accept) begin
      limit <= 44'(job_p);
    end else if (limit_adjust) begin
      limit <= limit - 44'({tolerance, 8'd0});
    end
  end

  assign test_difference = 45'(projection) - 45'(limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_adjust <= 1'b0;
      test_fresh <= 1'b0;
      beyond_fresh <= 1'b0;
    end else begin
      limit_adjust <= accept;
      test_fresh <= multiply_valid && multiply_op == OP_DOT && multiply_destination == REG_PROJECTION;
      beyond_fresh <= multiply_valid && multiply_op == OP_DOT && multiply_destination == REG_SIGN_BEYOND;
    end
  end

  always_ff @(posedge clk) begin
    test_flag <= !test_difference[44];
  end

  function automatic logic [17:0] magnitude18(input logic signed [17:0] value);
    return value[17] ? 18'(-value) : 18'(value);
  endfunction

  // registers still in flight
  function automatic logic fills_ac(input logic [2:0] destination);
    return destination == DEST_PAIR || destination == DEST_AC;
  endfunction

  function automatic logic fills_ad(input logic [2:0] destination);
    return destination == DEST_PAIR || destination == DEST_AD || destination == DEST_POINT;
  endfunction

  always_comb begin
    pending = '0;

    if (multiply_valid) begin
      pending[multiply_destination] = 1'b1;
    end

    if (norm_valid) begin
      pending[norm_destination] = 1'b1;
    end

    pending[REG_NONE] = 1'b0;
    pending[REG_HOLD] = multiply_valid && (multiply_op == OP_CROSS_FIRST || multiply_op == OP_SQUARE);
    pending[REG_TEST] = pending[REG_PROJECTION] || test_fresh;
    pending[REG_SIGN_BEYOND] = pending[REG_SIGN_BEYOND] || beyond_fresh;
    pending[REG_CHECK] = (read_stage_valid && read_stage_check) || (return_valid && return_check) || check_valid;
    pending[REG_HEAD] = (read_stage_valid && read_stage_destination == DEST_HEAD)
        || (return_valid && return_destination == DEST_HEAD);
    pending[REG_AB] = pending[REG_HEAD];
    pending[REG_AC] = (read_stage_valid && fills_ac(read_stage_destination))
        || (return_valid && fills_ac(return_destination));
    pending[REG_AD] = (read_stage_valid && fills_ad(read_stage_destination))
        || (return_valid && fills_ad(return_destination));
  end

  // registers the current instruction reads
  function automatic logic [4:0] source_register(input logic [3:0] source, input logic select);
    case (source)
      SOURCE_HEAD: return REG_HEAD;
      SOURCE_AB: return REG_AB;
      SOURCE_AC: return REG_AC;
      SOURCE_AD: return REG_AD;
      SOURCE_NORMAL1: return REG_NORMAL1;
      SOURCE_NORMAL2: return REG_NORMAL2;
      SOURCE_NORMAL3: return REG_NORMAL3;
      SOURCE_WORK1: return REG_WORK1;
      SOURCE_WORK2: return REG_WORK2;
      SOURCE_FINAL: return select ? REG_NORMAL1 : REG_WORK2;
      SOURCE_SQUARE_A: return REG_PROJECTION;
      SOURCE_SQUARE_B: return REG_PROJECTION;
      default: return REG_NONE;
    endcase
  endfunction

  // flags that a combined condition reads
  function automatic logic [REGISTERS-1:0] condition_flags(input logic [4:0] condition);
    logic [REGISTERS-1:0] flags;
    flags = '0;

    case (condition)
      CONDITION_POINT: begin
        flags[REG_SIGN_AB] = 1'b1;
        flags[REG_SIGN_AC] = 1'b1;
      end

      CONDITION_SEGMENT_AB: begin
        flags[REG_SIGN_CAB_N1] = 1'b1;
        flags[REG_SIGN_AB] = 1'b1;
        flags[REG_SIGN_FAR_B] = 1'b1;
      end

      CONDITION_SEGMENT_AC: begin
        flags[REG_SIGN_CAC_N1] = 1'b1;
        flags[REG_SIGN_AC] = 1'b1;
        flags[REG_SIGN_FAR_C] = 1'b1;
      end

      CONDITION_FACE: begin
        flags[REG_SIGN_CAB_N1] = 1'b1;
        flags[REG_SIGN_CAC_N1] = 1'b1;
        flags[REG_SIGN_WORK] = 1'b1;
      end

      CONDITION_FACE_ABC: begin
        flags[REG_SIGN_NORMAL1] = 1'b1;
        flags[REG_SIGN_BEYOND] = 1'b1;
        flags[REG_SIGN_CAB_N1] = 1'b1;
        flags[REG_SIGN_CAC_N1] = 1'b1;
      end

      CONDITION_FACE_ACD: begin
        flags[REG_SIGN_NORMAL2] = 1'b1;
        flags[REG_SIGN_BEYOND] = 1'b1;
        flags[REG_SIGN_CAC_N2] = 1'b1;
        flags[REG_SIGN_CAD_N2] = 1'b1;
      end

      CONDITION_FACE_ADB: begin
        flags[REG_SIGN_NORMAL3] = 1'b1;
        flags[REG_SIGN_BEYOND] = 1'b1;
        flags[REG_SIGN_CAD_N3] = 1'b1;
        flags[REG_SIGN_CAB_N3] = 1'b1;
      end

      CONDITION_NOT_EDGE_AB: begin
        flags[REG_SIGN_CAB_N1] = 1'b1;
        flags[REG_SIGN_CAB_N3] = 1'b1;
        flags[REG_SIGN_AB] = 1'b1;
      end

      CONDITION_NOT_EDGE_AC: begin
        flags[REG_SIGN_CAC_N2] = 1'b1;
        flags[REG_SIGN_CAC_N1] = 1'b1;
        flags[REG_SIGN_AC] = 1'b1;
      end

      CONDITION_NOT_EDGE_AD: begin
        flags[REG_SIGN_CAD_N3] = 1'b1;
        flags[REG_SIGN_CAD_N2] = 1'b1;
        flags[REG_SIGN_AD] = 1'b1;
      end

      CONDITION_VERTEX: begin
        flags[REG_SIGN_AB] = 1'b1;
        flags[REG_SIGN_AC] = 1'b1;
        flags[REG_SIGN_AD] = 1'b1;
      end

      CONDITION_VISIBLE: begin
        flags[REG_SIGN_BEYOND] = 1'b1;
        flags[REG_SIGN_NORMAL1] = 1'b1;
        flags[REG_SIGN_NORMAL2] = 1'b1;
        flags[REG_SIGN_NORMAL3] = 1'b1;
      end

      CONDITION_BEYOND: begin
        flags[REG_SIGN_BEYOND] = 1'b1;
        flags[REG_SIGN_WORK] = 1'b1;
      end

      default: begin
      end
    endcase

    return flags;
  endfunction

  always_comb begin
    required = '0;

    if (instruction.op != OP_NONE) begin
      required[source_register(instruction.source_a, final_select)] = 1'b1;
      required[source_register(instruction.source_b, final_select)] = 1'b1;
    end

    required = required | (flag_select & TESTED_FLAGS);
    required[REG_TEST] = condition_select[CONDITION_TEST] || condition_select[CONDITION_PROJECTION];
    required[REG_CHECK] = condition_select[CONDITION_TEST];

    for (int condition = int'(CONDITION_POINT); condition < CONDITIONS; condition++) begin
      if (condition_select[condition]) begin
        required = required | condition_flags(5'(condition));
      end
    end

    if (instruction.control == CONTROL_FINISH) begin
      if (instruction.direction == DIRECTION_TRIANGLE) begin
        required[REG_NORMAL1] = 1'b1;
        required[REG_SIGN_NORMAL1] = 1'b1;
      end else begin
        required[REG_WORK2] = 1'b1;
      end
    end

    if (instruction.control == CONTROL_DISPATCH) begin
      required[REG_HEAD] = 1'b1;
    end

    case (instruction.ram)
      RAM_WRITE_SECOND: begin
        required[REG_AB] = 1'b1;
      end

      RAM_WRITE_SECOND_ORDERED,
      RAM_WRITE_THIRD_ORDERED: begin
        required[REG_AB] = 1'b1;
        required[REG_AC] = 1'b1;
        required[REG_SIGN_NORMAL1] = 1'b1;
      end

      RAM_WRITE_DIVISOR: begin
        required[REG_DIVISOR] = 1'b1;
      end

      RAM_READ_HEAD_END: begin
        required[REG_SIGN_WORK] = 1'b1;
      end

      RAM_WRITE_HIGH,
      RAM_WRITE_LOW: begin
        required[REG_HOLD] = 1'b1;
      end

      default: begin
      end
    endcase

    case (instruction.move)
      MOVE_EDGE_AC: begin
        required[REG_AB] = 1'b1;
        required[REG_AC] = 1'b1;
      end

      MOVE_NORMAL2: begin
        required[REG_NORMAL1] = 1'b1;
        required[REG_NORMAL2] = 1'b1;
      end

      MOVE_NORMAL3: begin
        required[REG_NORMAL1] = 1'b1;
        required[REG_NORMAL3] = 1'b1;
      end

      MOVE_ORIGIN,
      MOVE_SHIFT,
      MOVE_PARK: begin
        required[REG_HEAD] = 1'b1;
      end

      default: begin
      end
    endcase

    required[REG_NONE] = 1'b0;
  end

  assign stall = (required & pending) != '0;
  assign execute = running && !stall;

  // branch conditions
  function automatic logic positive(input logic [1:0] sign);
    return !sign[1] && !sign[0];
  endfunction

  function automatic logic not_positive(input logic [1:0] sign);
    return sign[1] || sign[0];
  endfunction

  // g DOT(n, ao) > 0, with g = 1 when DOT(n1, ad) < 0 and g = -1 when it is positive
  function automatic logic visible(input logic [1:0] sign, input logic [1:0] beyond);
    return !sign[0] && sign[1] != beyond[1];
  endfunction

  // The branch decision is an AND-OR of registered flags in front of the program ROM.
  always_comb begin
    flag_negative = (flag_select[REG_SIGN_AB] && sign_ab[1]) || (flag_select[REG_SIGN_FAR_B] && sign_far_b[1])
        || (flag_select[REG_SIGN_BEYOND] && sign_beyond[1]) || (flag_select[REG_SIGN_NORMAL1] && sign_normal1[1])
        || (flag_select[REG_SIGN_WORK] && sign_work[1]);
    flag_zero = (flag_select[REG_NORMAL1] && normal1_zero) || (flag_select[REG_WORK1] && work1_zero)
        || (flag_select[REG_WORK2] && work2_zero) || (flag_select[REG_SIGN_AB] && sign_ab[0])
        || (flag_select[REG_SIGN_FAR_B] && sign_far_b[0]) || (flag_select[REG_SIGN_BEYOND] && sign_beyond[0])
        || (flag_select[REG_SIGN_NORMAL1] && sign_normal1[0]) || (flag_select[REG_SIGN_WORK] && sign_work[0]);

    condition_terms = '0;
    condition_terms[CONDITION_POSITIVE] = !flag_negative && !flag_zero;
    condition_terms[CONDITION_NOT_POSITIVE] = flag_negative || flag_zero;
    condition_terms[CONDITION_ZERO] = flag_zero;
    condition_terms[CONDITION_NEGATIVE] = flag_negative;
    condition_terms[CONDITION_TEST] = test_flag || repeated;
    condition_terms[CONDITION_POINT] = not_positive(sign_ab) && not_positive(sign_ac);
    condition_terms[CONDITION_SEGMENT_AB] = sign_cab_n1[1] && positive(sign_ab) && positive(sign_far_b);
    condition_terms[CONDITION_SEGMENT_AC] = positive(sign_cac_n1) && positive(sign_ac) && positive(sign_far_c);
    condition_terms[CONDITION_FACE] = !sign_cab_n1[1] && not_positive(sign_cac_n1) && !sign_work[1];
    condition_terms[CONDITION_FACE_ABC] = visible(sign_normal1, sign_beyond) && !sign_cab_n1[1]
        && not_positive(sign_cac_n1);
    condition_terms[CONDITION_FACE_ACD] = visible(sign_normal2, sign_beyond) && !sign_cac_n2[1]
        && not_positive(sign_cad_n2);
    condition_terms[CONDITION_FACE_ADB] = visible(sign_normal3, sign_beyond) && !sign_cad_n3[1]
        && not_positive(sign_cab_n3);
    condition_terms[CONDITION_NOT_EDGE_AB] = !(sign_cab_n1[1] && positive(sign_cab_n3) && positive(sign_ab));
    condition_terms[CONDITION_NOT_EDGE_AC] = !(sign_cac_n2[1] && positive(sign_cac_n1) && positive(sign_ac));
    condition_terms[CONDITION_NOT_EDGE_AD] = !(sign_cad_n3[1] && positive(sign_cad_n2) && positive(sign_ad));
    condition_terms[CONDITION_VERTEX] = not_positive(sign_ab) && not_positive(sign_ac) && not_positive(sign_ad);
    condition_terms[CONDITION_VISIBLE] = visible(sign_normal1, sign_beyond) || visible(sign_normal2, sign_beyond)
        || visible(sign_normal3, sign_beyond) || sign_beyond[0];
    condition_terms[CONDITION_BEYOND] = visible(sign_work, sign_beyond);
    condition_terms[CONDITION_PROJECTION] = test_flag;

    condition_true = (condition_select & condition_terms) != '0;
  end

  // Next instruction, for the case that the current one executes. A stall holds the fetched word and its
  // decoded selects instead, so that the stall decision stays out of the program ROM's address.
  always_comb begin
    next_counter = program_counter + 7'd1;
    finish_request = 1'b0;
    done_request = 1'b0;

    case (instruction.control)
      CONTROL_GOTO: begin
        next_counter = instruction.target;
      end

      CONTROL_BRANCH: begin
        if (condition_true) begin
          next_counter = instruction.target;
        end
      end

      CONTROL_FINISH: begin
        if (condition_true) begin
          next_counter = instruction.target;
        end else begin
          finish_request = 1'b1;
        end
      end

      CONTROL_DISPATCH: begin
        case (count)
          2'd2: next_counter = ADDRESS_TRIANGLE;
          2'd3: next_counter = ADDRESS_TETRAHEDRON;
          default: next_counter = ADDRESS_LINE;
        endcase
      end

      CONTROL_DONE: begin
        done_request = 1'b1;
      end

      default: begin
      end
    endcase

    // A step that left w out of its feature brought no progress, and its query ends with FINAL on the new
    // direction as at the cap.
    if (finish_request && (at_cap || !kept)) begin
      next_counter = ADDRESS_FINAL_CAP;
    end
  end

  assign finish = execute && finish_request;
  assign done = execute && done_request;
  assign finish_step = finish && !at_cap && kept;
  assign fetch = accept || execute;
  assign fetch_address = accept ? entry_address : next_counter;
  assign fetched = micro_rom(fetch_address);
  assign final_next = finish ? instruction.direction : final_select;

  // operand select of the fetched instruction, with the final direction resolved
  function automatic logic [SOURCES-1:0] source_select(input logic [3:0] source, input logic select);
    logic [3:0] resolved;
    resolved = source;
    if (source == SOURCE_FINAL) begin
      resolved = select ? SOURCE_NORMAL1 : SOURCE_WORK2;
    end
    return SOURCES'(1) << resolved;
  endfunction

  // The operand selects, the cross rotation and the branch condition are decoded one cycle early, so that the
  // issue cycle has only the operand multiplexers in front of the multipliers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      program_counter <= '0;
      instruction <= '0;
      select_a <= '0;
      select_b <= '0;
      rotation <= 3'b001;
      condition_select <= '0;
      flag_select <= '0;
    end else begin
      running <= accept || (running && !finish_step && !done);

      if (fetch) begin
        program_counter <= fetch_address;
        instruction <= fetched;
        select_a <= source_select(fetched.source_a, final_next);
        select_b <= source_select(fetched.source_b, final_next);
        condition_select <= CONDITIONS'(1) << fetched.condition;
        flag_select <= REGISTERS'(1) << fetched.flag;

        case (fetched.op)
          OP_CROSS_FIRST: rotation <= 3'b010;
          OP_CROSS_SECOND: rotation <= 3'b100;
          default: rotation <= 3'b001;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    final_select <= final_next;
  end

  // operand sources, t split as high * 2^23 + low with low unsigned
  assign square_high = 24'(projection >>> 23);
  assign square_low = {1'b0, projection[22:0]};

  always_comb begin
    sources[SOURCE_DIRECTION] = direction;
    sources[SOURCE_HEAD].x = 24'($signed(head_x));
    sources[SOURCE_HEAD].y = 24'($signed(head_y));
    sources[SOURCE_HEAD].z = 24'($signed(head_z));
    sources[SOURCE_ORIGIN].x = 24'(origin.x);
    sources[SOURCE_ORIGIN].y = 24'(origin.y);
    sources[SOURCE_ORIGIN].z = 24'(origin.z);
    sources[SOURCE_AB].x = 24'(edge_ab.x);
    sources[SOURCE_AB].y = 24'(edge_ab.y);
    sources[SOURCE_AB].z = 24'(edge_ab.z);
    sources[SOURCE_AC].x = 24'(edge_ac.x);
    sources[SOURCE_AC].y = 24'(edge_ac.y);
    sources[SOURCE_AC].z = 24'(edge_ac.z);
    sources[SOURCE_AD].x = 24'(edge_ad.x);
    sources[SOURCE_AD].y = 24'(edge_ad.y);
    sources[SOURCE_AD].z = 24'(edge_ad.z);
    sources[SOURCE_NORMAL1] = normal1;
    sources[SOURCE_NORMAL2] = normal2;
    sources[SOURCE_NORMAL3] = normal3;
    sources[SOURCE_WORK1] = work1;
    sources[SOURCE_WORK2] = work2;
    sources[SOURCE_MINUS_ONE].x = -24'sd1;
    sources[SOURCE_MINUS_ONE].y = -24'sd1;
    sources[SOURCE_MINUS_ONE].z = -24'sd1;
    sources[SOURCE_SQUARE_A].x = square_high;
    sources[SOURCE_SQUARE_A].y = square_high;
    sources[SOURCE_SQUARE_A].z = square_low;
    sources[SOURCE_SQUARE_B].x = square_high;
    sources[SOURCE_SQUARE_B].y = square_low;
    sources[SOURCE_SQUARE_B].z = square_low;

    // resolved into normal1 or work2 at fetch
    sources[SOURCE_FINAL] = '0;
  end

  // one-hot operand multiplexers
  always_comb begin
    operand_a = '0;
    operand_b = '0;

    for (int index = 0; index < SOURCES; index++) begin
      if (SOURCES_A[index]) begin
        operand_a = operand_a | (sources[index] & {72{select_a[index]}});
      end

      if (SOURCES_B[index]) begin
        operand_b = operand_b | (sources[index] & {72{select_b[index]}});
      end
    end
  end

  // lane x forms the x component of a cross product, and so on
  function automatic logic signed [23:0] rotate(input logic [2:0] select, input logic signed [23:0] identity,
      input logic signed [23:0] first, input logic signed [23:0] second);
    return (identity & {24{select[0]}}) | (first & {24{select[1]}}) | (second & {24{select[2]}});
  endfunction

  assign lane_a[0] = rotate(rotation, operand_a.x, operand_a.y, operand_a.z);
  assign lane_a[1] = rotate(rotation, operand_a.y, operand_a.z, operand_a.x);
  assign lane_a[2] = rotate(rotation, operand_a.z, operand_a.x, operand_a.y);
  assign lane_b[0] = rotate(rotation, operand_b.x, operand_b.z, operand_b.y);
  assign lane_b[1] = rotate(rotation, operand_b.y, operand_b.x, operand_b.z);
  assign lane_b[2] = rotate(rotation, operand_b.z, operand_b.y, operand_b.x);

  // first multiply stage: each lane forms a * b as two 24x12 partial products
  assign issue = execute && instruction.op != OP_NONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
    end else begin
      multiply_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    multiply_op <= instruction.op;
    multiply_destination <= instruction.destination;

    for (int lane = 0; lane < 3; lane++) begin
      multiply_high[lane] <= lane_a[lane] * $signed(lane_b[lane][23:12]);
      multiply_low[lane] <= lane_a[lane] * $signed({1'b0, lane_b[lane][11:0]});
    end
  end

  // second multiply stage: product adds, dot sum, and the cross difference with its magnitude
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      product[lane] = {multiply_high[lane], 12'b0} + 48'(multiply_low[lane]);
    end
  end

  assign dot = 50'($signed({multiply_high[0], 12'b0})) + 50'(multiply_low[0])
      + 50'($signed({multiply_high[1], 12'b0})) + 50'(multiply_low[1])
      + 50'($signed({multiply_high[2], 12'b0})) + 50'(multiply_low[2]);
  assign dot_zero = dot == '0;

  // Every vector that the program normalizes has a 24-bit factor and an 18-bit factor at most, so its
  // components fit in 42 bits, and the differences are formed modulo 2^42.
  always_comb begin
    combined = '0;

    for (int lane = 0; lane < 3; lane++) begin
      base[lane] = multiply_op == OP_CROSS_SECOND ? hold[lane][41:0] : 42'b0;
      scaled_high[lane] = {multiply_high[lane][29:0], 12'b0};
      value[lane] = base[lane] - scaled_high[lane] - 42'(multiply_low[lane]);
      negated[lane] = scaled_high[lane] + 42'(multiply_low[lane]) - base[lane];
      combined = combined | (value[lane][41] ? negated[lane] : value[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_valid && (multiply_op == OP_CROSS_FIRST || multiply_op == OP_SQUARE)) begin
      hold <= product;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_valid && multiply_op == OP_DOT) begin
      case (multiply_destination)
        REG_PROJECTION: projection <= dot[42:0];
        REG_DIVISOR: divisor_value <= dot[47:0];
        REG_SIGN_AB: sign_ab <= {dot[49], dot_zero};
        REG_SIGN_AC: sign_ac <= {dot[49], dot_zero};
        REG_SIGN_AD: sign_ad <= {dot[49], dot_zero};
        REG_SIGN_FAR_B: sign_far_b <= {dot[49], dot_zero};
        REG_SIGN_FAR_C: sign_far_c <= {dot[49], dot_zero};
        REG_SIGN_BEYOND: begin
          beyond_negative <= dot[49];
          beyond_near <= dot[49:20] == '0 || dot[49:20] == '1;
          beyond_low <= dot[20:0];
        end
        REG_SIGN_NORMAL1: sign_normal1 <= {dot[49], dot_zero};
        REG_SIGN_NORMAL2: sign_normal2 <= {dot[49], dot_zero};
        REG_SIGN_NORMAL3: sign_normal3 <= {dot[49], dot_zero};
        REG_SIGN_CAB_N1: sign_cab_n1 <= {dot[49], dot_zero};
        REG_SIGN_CAC_N1: sign_cac_n1 <= {dot[49], dot_zero};
        REG_SIGN_CAC_N2: sign_cac_n2 <= {dot[49], dot_zero};
        REG_SIGN_CAD_N2: sign_cad_n2 <= {dot[49], dot_zero};
        REG_SIGN_CAD_N3: sign_cad_n3 <= {dot[49], dot_zero};
        REG_SIGN_CAB_N3: sign_cab_n3 <= {dot[49], dot_zero};
        REG_SIGN_WORK: sign_work <= {dot[49], dot_zero};
      endcase
    end
  end

  // Flat test: the four points lie in one plane within NORM's rounding when |o| <= |ad.x| + |ad.y| + |ad.z|,
  // since each component of n1 is off by less than 1. It reads ad two cycles after the dot product's issue,
  // which no read of the program refills before the branch.
  assign ad_reach = 20'(magnitude18(edge_ad.x)) + 20'(magnitude18(edge_ad.y)) + 20'(magnitude18(edge_ad.z));
  assign flat = beyond_near && beyond_low <= $signed({1'b0, ad_reach}) && beyond_low >= -$signed({1'b0, ad_reach});

  always_ff @(posedge clk) begin
    if (beyond_fresh) begin
      beyond_flat <= flat;
    end
  end

  assign sign_beyond = {beyond_negative, beyond_flat};

  // NORM stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_valid <= 1'b0;
    end else begin
      norm_valid <= multiply_valid && (multiply_op == OP_CROSS_SECOND || multiply_op == OP_PASS);
    end
  end

  always_ff @(posedge clk) begin
    norm_destination <= multiply_destination;
    norm_input <= value;
    norm_magnitude <= combined;
  end

  gjk_norm #(
    .WIDTH(42)
  ) u_norm (
    .in_x(norm_input[0]),
    .in_y(norm_input[1]),
    .in_z(norm_input[2]),
    .magnitude(norm_magnitude),
    .out_x(norm_output.x),
    .out_y(norm_output.y),
    .out_z(norm_output.z),
    .zero(norm_zero)
  );

  // vector registers: NORM results and the face normal moves
  always_ff @(posedge clk) begin
    if (norm_valid) begin
      case (norm_destination)
        REG_NORMAL1: begin
          normal1 <= norm_output;
          normal1_zero <= norm_zero;
        end

        REG_NORMAL2: begin
          normal2 <= norm_output;
          normal2_zero <= norm_zero;
        end

        REG_NORMAL3: begin
          normal3 <= norm_output;
          normal3_zero <= norm_zero;
        end

        REG_WORK1: begin
          work1 <= norm_output;
          work1_zero <= norm_zero;
        end

        REG_WORK2: begin
          work2 <= norm_output;
          work2_zero <= norm_zero;
        end
      endcase
    end else if (execute && instruction.move == MOVE_NORMAL2) begin
      normal1 <= normal2;
      normal1_zero <= normal2_zero;
    end else if (execute && instruction.move == MOVE_NORMAL3) begin
      normal1 <= normal3;
      normal1_zero <= normal3_zero;
    end
  end

  // reference point: -w of the job, or -head when the reference moves to head
  assign origin_move = execute && (instruction.move == MOVE_ORIGIN || instruction.move == MOVE_SHIFT
      || instruction.move == MOVE_PARK);
  assign reference_x = accept ? job_wx : head_x;
  assign reference_y = accept ? job_wy : head_y;
  assign reference_z = accept ? job_wz : head_z;

  always_ff @(posedge clk) begin
    if (accept || origin_move) begin
      origin.x <= -18'($signed(reference_x));
      origin.y <= -18'($signed(reference_y));
      origin.z <= -18'($signed(reference_z));
    end
  end

  // kept: the reference point is still w, so the feature that the step returns holds it
  always_ff @(posedge clk) begin
    if (accept || origin_move) begin
      kept <= accept || (kept && instruction.move == MOVE_PARK);
    end
  end

  // RAM word of the reference point's successor, for the reads of the program
  always_ff @(posedge clk) begin
    if (accept) begin
      word_offset <= 2'd0;
    end else if (execute && instruction.move == MOVE_SHIFT) begin
      word_offset <= word_offset + 2'd1;
    end
  end

  // simplex registers: points read back raw or as edges from the reference point
  assign loaded_point.x = 18'($signed(simplex_rdata[16:0]));
  assign loaded_point.y = 18'($signed(simplex_rdata[33:17]));
  assign loaded_point.z = 18'($signed(simplex_rdata[50:34]));
  assign loaded_edge.x = loaded_point.x + origin.x;
  assign loaded_edge.y = loaded_point.y + origin.y;
  assign loaded_edge.z = loaded_point.z + origin.z;

  assign head_load = return_valid && return_destination == DEST_HEAD;
  assign ac_load = return_valid && fills_ac(return_destination);
  assign ad_point_load = return_valid && (return_destination == DEST_PAIR || return_destination == DEST_POINT);
  assign ad_edge_load = return_valid && return_destination == DEST_AD;

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_x <= simplex_rdata[16:0];
      head_y <= simplex_rdata[33:17];
      head_z <= simplex_rdata[50:34];
      count <= simplex_rdata[52:51];
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      edge_ab <= loaded_edge;
    end else if (execute && instruction.move == MOVE_EDGE_AC) begin
      edge_ab <= edge_ac;
    end
  end

  always_ff @(posedge clk) begin
    if (ac_load) begin
      edge_ac <= loaded_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (ad_point_load) begin
      edge_ad <= loaded_point;
    end else if (ad_edge_load) begin
      edge_ad <= loaded_edge;
    end
  end

  // t^2 = high^2 * 2^46 + high * low * 2^24 + low^2
  assign numerator = (84'(hold[0]) <<< 46) + (84'(hold[1]) <<< 24) + 84'(hold[2]);

  function automatic logic [16:0] edge_point(input logic signed [17:0] edge_value, input logic signed [17:0] start);
    logic signed [17:0] point;
    point = edge_value - start;
    return point[16:0];
  endfunction

  function automatic logic [50:0] point_word(input edge_t edge_value, input edge_t start);
    return {edge_point(edge_value.z, start.z), edge_point(edge_value.y, start.y), edge_point(edge_value.x, start.x)};
  endfunction

  // reads of the program
  always_comb begin
    read_valid = 1'b1;
    read_word = 2'd0;
    read_destination = DEST_HEAD;
    read_check = 1'b0;

    case (instruction.ram)
      RAM_READ_HEAD_0: begin
        read_word = 2'd0;
      end

      RAM_READ_HEAD_1: begin
        read_word = 2'd1;
      end

      RAM_READ_HEAD_2: begin
        read_word = 2'd2;
      end

      RAM_READ_HEAD_3: begin
        read_word = 2'd3;
      end

      RAM_READ_HEAD_END: begin
        read_word = {1'b0, !not_positive(sign_work)};
      end

      RAM_READ_PAIR_0: begin
        read_word = 2'd0;
        read_destination = DEST_PAIR;
      end

      RAM_READ_PAIR_1: begin
        read_word = 2'd1;
        read_destination = DEST_PAIR;
      end

      RAM_READ_PAIR_2: begin
        read_word = 2'd2;
        read_destination = DEST_PAIR;
      end

      RAM_READ_AC_1: begin
        read_word = 2'd1;
        read_destination = DEST_AC;
      end

      RAM_READ_SECOND: begin
        read_word = 2'd1;
        read_destination = DEST_PAIR;
        read_check = 1'b1;
      end

      RAM_READ_THIRD: begin
        read_valid = count == 2'd3;
        read_word = 2'd2;
        read_destination = DEST_AD;
        read_check = 1'b1;
      end

      RAM_READ_POINT_1: begin
        read_word = 2'd1;
        read_destination = DEST_POINT;
      end

      default: begin
        read_valid = 1'b0;
      end
    endcase
  end

  // writes of the program, and the read address
  always_comb begin
    write_valid = 1'b1;
    write_word = '0;
    write_address = WORD_HEAD;

    case (instruction.ram)
      RAM_WRITE_HEAD: begin
        write_word[50:0] = point_word('0, origin);
        write_word[52:51] = instruction.count;
      end

      RAM_WRITE_SECOND: begin
        write_address = WORD_SECOND;
        write_word[50:0] = point_word(edge_ab, origin);
      end

      RAM_WRITE_SECOND_ORDERED: begin
        write_address = WORD_SECOND;
        write_word[50:0] = point_word(sign_normal1[1] ? edge_ac : edge_ab, origin);
      end

      RAM_WRITE_THIRD_ORDERED: begin
        write_address = WORD_THIRD;
        write_word[50:0] = point_word(sign_normal1[1] ? edge_ab : edge_ac, origin);
      end

      RAM_WRITE_DIVISOR: begin
        write_address = WORD_DIVISOR;
        write_word[47:0] = divisor_value;
      end

      RAM_WRITE_HIGH: begin
        write_address = WORD_DIVISOR + 4'd1;
        write_word[47:0] = numerator[81:34];
      end

      RAM_WRITE_LOW: begin
        write_address = WORD_DIVISOR + 4'd2;
        write_word[33:0] = numerator[33:0];
      end

      // the reference point, parked in the word before the successor's
      RAM_WRITE_ORIGIN: begin
        write_address = {2'b00, word_offset + 2'd3};
        write_word[50:0] = point_word('0, origin);
      end

      default: begin
        write_valid = 1'b0;
        write_address = {2'b00, word_offset + read_word};
      end
    endcase
  end

  // simplex RAM port, registered at the macro pins: the sequencer first, the divider in free cycles
  assign sequencer_read = execute && read_valid;
  assign sequencer_write = execute && write_valid;
  assign sequencer_access = sequencer_read || sequencer_write;
  assign divider_grant = divider_request && !accept_read && !sequencer_access;
  assign request_enable = accept_read || sequencer_access || divider_grant;
  assign request_write = sequencer_write;

  always_comb begin
    if (accept_read) begin
      request_address = {job_thread, WORD_HEAD};
    end else if (sequencer_access) begin
      request_address = {thread, write_address};
    end else begin
      request_address = {divider_thread, WORD_DIVISOR + 4'(divider_index)};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      simplex_ce <= 1'b0;
      simplex_we <= 1'b0;
      read_stage_valid <= 1'b0;
      return_valid <= 1'b0;
      check_valid <= 1'b0;
      divider_stage <= 1'b0;
      divider_return <= 1'b0;
    end else begin
      simplex_ce <= request_enable;
      simplex_we <= request_write;
      read_stage_valid <= accept_read || sequencer_read;
      return_valid <= read_stage_valid;
      check_valid <= return_valid && return_check;
      divider_stage <= divider_grant;
      divider_return <= divider_stage;
    end
  end

  always_ff @(posedge clk) begin
    simplex_addr <= request_address;
    simplex_wdata <= write_word;
    read_stage_destination <= accept_read ? DEST_HEAD : read_destination;
    read_stage_check <= accept_read || read_check;
    return_destination <= read_stage_destination;
    return_check <= read_stage_check;
    check_destination <= return_destination;
  end

  // Repeated point check. An edge from -origin = w is zero exactly where w equals that stored point, so the
  // edges of the entry reads are tested in the cycle after their load, S[1] only when the simplex holds it.
  always_ff @(posedge clk) begin
    if (accept) begin
      repeated <= 1'b0;
    end else if (check_valid) begin
      case (check_destination)
        DEST_HEAD: repeated <= repeated || edge_ab == '0;
        DEST_PAIR: repeated <= repeated || (count != 2'd1 && edge_ac == '0);
        default: repeated <= repeated || edge_ad == '0;
      endcase
    end
  end

  // step outcome
  always_comb begin
    next_direction = work2;

    if (instruction.direction == DIRECTION_TRIANGLE) begin
      next_direction = normal1;
    end

    if (instruction.direction == DIRECTION_TRIANGLE && sign_normal1[1]) begin
      next_direction.x = -normal1.x;
      next_direction.y = -normal1.y;
      next_direction.z = -normal1.z;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= finish_step || done;
    end
  end

  // A tag error or a bad query ends its query without a step, so JOHNSON_STEPS leaves it out.
  always_ff @(posedge clk) begin
    if (finish_step || done) begin
      step_thread <= thread;
      step_done <= done;
      step_dx <= next_direction.x;
      step_dy <= next_direction.y;
      step_dz <= next_direction.z;
      step_counted <= !done || (instruction.status != STATUS_TAG_ERROR && instruction.status != STATUS_BAD_QUERY);
    end
  end

  assign perf_step = step_valid && step_counted;
  assign perf_busy = running || accept;

  // A query goes to the divider as it ends, or with the high half of its numerator if it has a distance, one
  // cycle before the last write. The divider reads two cycles after the push at the earliest and the sequencer's
  // accesses go first, so the low half is written before it is read.
  assign push_valid = execute && (instruction.ram == RAM_WRITE_HIGH
      || (instruction.control == CONTROL_DONE && instruction.ram != RAM_WRITE_LOW));
  assign push_iter = instruction.status == STATUS_BAD_QUERY ? 8'd0 : iteration;
  assign push_status = instruction.status == STATUS_CAP && !kept ? STATUS_SEPARATED : instruction.status;

  gjk_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(push_valid),
    .push_thread(thread),
    .push_status(push_status),
    .push_iter(push_iter),
    .read_request(divider_request),
    .read_thread(divider_thread),
    .read_index(divider_index),
    .read_grant(divider_grant),
    .read_return(divider_return),
    .read_data(simplex_rdata),
    .res_valid(res_valid),
    .res_ready(res_ready),
    .res_thread(res_thread),
    .res_status(res_status),
    .res_dist2(res_dist2),
    .res_iter(res_iter)
  );

endmodule
