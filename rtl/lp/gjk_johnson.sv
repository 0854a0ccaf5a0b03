// Johnson unit of the cluster: one simplex step per finished support step, shared by the eight threads.
// A microcoded sequencer issues one operation per cycle to three signed 24x24 multipliers, so a dot product is
// one issue and a cross product two. Cross products pass through NORM into a small vector register file, dot
// products leave sign flags, and an instruction waits only for the registers it reads. The thread's simplex is
// read from and written back to the simplex RAM, and a finished query's distance goes to gjk_divider.
// In the low-power revision the job, simplex and vector registers and the step outcome sit behind clock gates
// of their own. None of them has a reset, and the registers with a reset stay on the free clock.
module gjk_johnson
  import gjk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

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
    logic [3:0] ram;
    logic [1:0] count;
    logic [1:0] move;
    logic [2:0] control;
    logic [2:0] condition;
    logic [4:0] flag;
    logic [5:0] target;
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

  // registers that an instruction can wait for
  localparam int REGISTERS = 22;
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
  localparam logic [4:0] REG_SIGN_BEYOND = 5'd10;
  localparam logic [4:0] REG_SIGN_NORMAL1 = 5'd11;
  localparam logic [4:0] REG_SIGN_NORMAL2 = 5'd12;
  localparam logic [4:0] REG_SIGN_NORMAL3 = 5'd13;
  localparam logic [4:0] REG_SIGN_WORK1 = 5'd14;
  localparam logic [4:0] REG_SIGN_WORK2 = 5'd15;
  localparam logic [4:0] REG_HOLD = 5'd16;
  localparam logic [4:0] REG_AB = 5'd17;
  localparam logic [4:0] REG_AC = 5'd18;
  localparam logic [4:0] REG_AD = 5'd19;
  localparam logic [4:0] REG_HEAD = 5'd20;
  localparam logic [4:0] REG_TEST = 5'd21;

  // simplex RAM operations
  localparam logic [3:0] RAM_NONE = 4'd0;
  localparam logic [3:0] RAM_READ_SECOND = 4'd1;
  localparam logic [3:0] RAM_READ_THIRD = 4'd2;
  localparam logic [3:0] RAM_WRITE_HEAD = 4'd3;
  localparam logic [3:0] RAM_WRITE_SECOND = 4'd4;
  localparam logic [3:0] RAM_WRITE_SECOND_ORDERED = 4'd5;
  localparam logic [3:0] RAM_WRITE_THIRD_ORDERED = 4'd6;
  localparam logic [3:0] RAM_WRITE_DIVISOR = 4'd7;
  localparam logic [3:0] RAM_WRITE_HIGH = 4'd8;
  localparam logic [3:0] RAM_WRITE_LOW = 4'd9;

  // Simplex RAM words of a thread: S[0] with the count in bits 52:51, S[1], S[2], and from word 4 on the
  // divisor and the two halves of the numerator of a finished query. A point is x, y and z in 17 bits each.
  localparam logic [3:0] WORD_HEAD = 4'd0;
  localparam logic [3:0] WORD_SECOND = 4'd1;
  localparam logic [3:0] WORD_THIRD = 4'd2;
  localparam logic [3:0] WORD_DIVISOR = 4'd4;

  // register moves
  localparam logic [1:0] MOVE_NONE = 2'd0;
  localparam logic [1:0] MOVE_FACE_ACD = 2'd1;
  localparam logic [1:0] MOVE_FACE_ADB = 2'd2;
  localparam logic [1:0] MOVE_EDGE_AC = 2'd3;

  // sequencing
  localparam logic [2:0] CONTROL_NEXT = 3'd0;
  localparam logic [2:0] CONTROL_GOTO = 3'd1;
  localparam logic [2:0] CONTROL_BRANCH = 3'd2;
  localparam logic [2:0] CONTROL_FINISH = 3'd3;
  localparam logic [2:0] CONTROL_TRIANGLE = 3'd4;
  localparam logic [2:0] CONTROL_DISPATCH = 3'd5;
  localparam logic [2:0] CONTROL_DONE = 3'd6;

  localparam logic [2:0] CONDITION_NEVER = 3'd0;
  localparam logic [2:0] CONDITION_POSITIVE = 3'd1;
  localparam logic [2:0] CONDITION_NOT_POSITIVE = 3'd2;
  localparam logic [2:0] CONDITION_ZERO = 3'd3;
  localparam logic [2:0] CONDITION_NOT_NEGATIVE = 3'd4;
  localparam logic [2:0] CONDITION_TEST = 3'd5;

  localparam logic DIRECTION_WORK2 = 1'b0;
  localparam logic DIRECTION_TRIANGLE = 1'b1;

  // program addresses
  localparam logic [5:0] ADDRESS_ENTRY = 6'd0;
  localparam logic [5:0] ADDRESS_LINE = 6'd2;
  localparam logic [5:0] ADDRESS_SEGMENT_END = 6'd6;
  localparam logic [5:0] ADDRESS_SIDE_AC = 6'd9;
  localparam logic [5:0] ADDRESS_EDGE_AB = 6'd10;
  localparam logic [5:0] ADDRESS_SEGMENT = 6'd11;
  localparam logic [5:0] ADDRESS_SEGMENT_AC = 6'd14;
  localparam logic [5:0] ADDRESS_POINT = 6'd15;
  localparam logic [5:0] ADDRESS_HIT = 6'd17;
  localparam logic [5:0] ADDRESS_TRIANGLE = 6'd18;
  localparam logic [5:0] ADDRESS_FACE = 6'd21;
  localparam logic [5:0] ADDRESS_DEGENERATE = 6'd30;
  localparam logic [5:0] ADDRESS_TETRAHEDRON = 6'd31;
  localparam logic [5:0] ADDRESS_FACE_ADB = 6'd42;
  localparam logic [5:0] ADDRESS_FACE_ACD = 6'd43;
  localparam logic [5:0] ADDRESS_FINAL_SEPARATED = 6'd44;
  localparam logic [5:0] ADDRESS_FINAL_CAP = 6'd47;
  localparam logic [5:0] ADDRESS_TAG_ERROR = 6'd53;
  localparam logic [5:0] ADDRESS_BAD_QUERY = 6'd54;

  // The program. Each block lists its issues in the order that keeps the multipliers busy, and an
  // instruction stalls until every register it reads has left the pipeline.
  function automatic micro_t micro_rom(input logic [5:0] address);
    micro_t word;
    word = '0;
    word.control = CONTROL_NEXT;

    case (address)
      // entry: speculative DOT(d, d), termination projection, dispatch on the stored count
      ADDRESS_ENTRY: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_DIRECTION;
        word.source_b = SOURCE_DIRECTION;
        word.destination = REG_DIVISOR;
        word.ram = RAM_READ_SECOND;
      end

      ADDRESS_ENTRY + 6'd1: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_DIRECTION;
        word.source_b = SOURCE_HEAD;
        word.destination = REG_PROJECTION;
        word.ram = RAM_READ_THIRD;
        word.control = CONTROL_DISPATCH;
      end

      // line [A, B]: the segment normal is formed while DOT(ab, ao) is pending
      ADDRESS_LINE: begin
        word.op = OP_CROSS_FIRST;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_ORIGIN;
      end

      ADDRESS_LINE + 6'd1: begin
        word.op = OP_CROSS_SECOND;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_WORK1;
      end

      ADDRESS_LINE + 6'd2: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_SIGN_AB;
        word.control = CONTROL_BRANCH;
        word.condition = CONDITION_TEST;
        word.target = ADDRESS_FINAL_SEPARATED;
      end

      ADDRESS_LINE + 6'd3: begin
        word.op = OP_CROSS_FIRST;
        word.source_a = SOURCE_WORK1;
        word.source_b = SOURCE_AB;
        word.control = CONTROL_BRANCH;
        word.condition = CONDITION_NOT_POSITIVE;
        word.flag = REG_SIGN_AB;
        word.target = ADDRESS_POINT;
      end

      // segment end: d = NORM(CROSS(c, ab)) with c in work1, S = [A, B]
      ADDRESS_SEGMENT_END: begin
        word.op = OP_CROSS_SECOND;
        word.source_a = SOURCE_WORK1;
        word.source_b = SOURCE_AB;
        word.destination = REG_WORK2;
        word.ram = RAM_WRITE_HEAD;
        word.count = 2'd2;
        word.control = CONTROL_BRANCH;
        word.condition = CONDITION_ZERO;
        word.flag = REG_WORK1;
        word.target = ADDRESS_HIT;
      end

      ADDRESS_SEGMENT_END + 6'd1: begin
        word.ram = RAM_WRITE_SECOND;
      end

      ADDRESS_SEGMENT_END + 6'd2: begin
        word.control = CONTROL_FINISH;
        word.direction = DIRECTION_WORK2;
      end

      // outer side of edge AC
      ADDRESS_SIDE_AC: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_SIGN_AB;
        word.control = CONTROL_BRANCH;
        word.condition = CONDITION_POSITIVE;
        word.flag = REG_SIGN_AC;
        word.target = ADDRESS_SEGMENT_AC;
      end

      // edge AB: segment or point
      ADDRESS_EDGE_AB: begin
        word.control = CONTROL_BRANCH;
        word.condition = CONDITION_NOT_POSITIVE;
        word.flag = REG_SIGN_AB;
        word.target = ADDRESS_POINT;
      end

      // segment [A, B]: c = NORM(CROSS(ab, ao))
      ADDRESS_SEGMENT: begin
        word.op = OP_CROSS_FIRST;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_ORIGIN;
      end

      ADDRESS_SEGMENT + 6'd1: begin
        word.op = OP_CROSS_SECOND;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_WORK1;
      end

      ADDRESS_SEGMENT + 6'd2: begin
        word.op = OP_CROSS_FIRST;
        word.source_a = SOURCE_WORK1;
        word.source_b = SOURCE_AB;
        word.control = CONTROL_GOTO;
        word.target = ADDRESS_SEGMENT_END;
      end

      // segment [A, C]
      ADDRESS_SEGMENT_AC: begin
        word.move = MOVE_EDGE_AC;
        word.control = CONTROL_GOTO;
        word.target = ADDRESS_SEGMENT;
      end

      // point [A]: d = NORM(ao), also the first step of a query
      ADDRESS_POINT: begin
        word.op = OP_PASS;
        word.source_a = SOURCE_ORIGIN;
        word.source_b = SOURCE_MINUS_ONE;
        word.destination = REG_WORK2;
        word.ram = RAM_WRITE_HEAD;
        word.count = 2'd1;
      end

      ADDRESS_POINT + 6'd1: begin
        word.control = CONTROL_FINISH;
        word.condition = CONDITION_ZERO;
        word.flag = REG_WORK2;
        word.target = ADDRESS_HIT;
        word.direction = DIRECTION_WORK2;
      end

      // origin reached
      ADDRESS_HIT: begin
        word.control = CONTROL_DONE;
        word.status = STATUS_COLLISION;
      end

      // triangle [A, B, C]: n = NORM(CROSS(ab, ac))
      ADDRESS_TRIANGLE: begin
        word.op = OP_CROSS_FIRST;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_AC;
      end

      ADDRESS_TRIANGLE + 6'd1: begin
        word.op = OP_CROSS_SECOND;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_AC;
        word.destination = REG_NORMAL1;
      end

      ADDRESS_TRIANGLE + 6'd2: begin
        word.control = CONTROL_BRANCH;
        word.condition = CONDITION_TEST;
        word.target = ADDRESS_FINAL_SEPARATED;
      end

      // face A, B, C with normal n in normal1: edge normals, then the side of the origin
      ADDRESS_FACE: begin
        word.op = OP_CROSS_FIRST;
        word.source_a = SOURCE_NORMAL1;
        word.source_b = SOURCE_AC;
        word.control = CONTROL_BRANCH;
        word.condition = CONDITION_ZERO;
        word.flag = REG_NORMAL1;
        word.target = ADDRESS_DEGENERATE;
      end

      ADDRESS_FACE + 6'd1: begin
        word.op = OP_CROSS_SECOND;
        word.source_a = SOURCE_NORMAL1;
        word.source_b = SOURCE_AC;
        word.destination = REG_WORK1;
      end

      ADDRESS_FACE + 6'd2: begin
        word.op = OP_CROSS_FIRST;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_NORMAL1;
      end

      ADDRESS_FACE + 6'd3: begin
        word.op = OP_CROSS_SECOND;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_NORMAL1;
        word.destination = REG_WORK2;
      end

      ADDRESS_FACE + 6'd4: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_NORMAL1;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_SIGN_NORMAL1;
      end

      ADDRESS_FACE + 6'd5: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_WORK1;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_SIGN_WORK1;
      end

      ADDRESS_FACE + 6'd6: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_WORK2;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_SIGN_WORK2;
        word.ram = RAM_WRITE_SECOND_ORDERED;
      end

      ADDRESS_FACE + 6'd7: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_AC;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_SIGN_AC;
        word.ram = RAM_WRITE_THIRD_ORDERED;
        word.control = CONTROL_BRANCH;
        word.condition = CONDITION_POSITIVE;
        word.flag = REG_SIGN_WORK1;
        word.target = ADDRESS_SIDE_AC;
      end

      ADDRESS_FACE + 6'd8: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_SIGN_AB;
        word.ram = RAM_WRITE_HEAD;
        word.count = 2'd3;
        word.control = CONTROL_TRIANGLE;
        word.target = ADDRESS_EDGE_AB;
        word.direction = DIRECTION_TRIANGLE;
      end

      // degenerate triangle: REDUCE([A, B])
      ADDRESS_DEGENERATE: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_SIGN_AB;
        word.control = CONTROL_GOTO;
        word.target = ADDRESS_EDGE_AB;
      end

      // tetrahedron [A, B, C, D]: three face normals, taken in the order ABC, ACD, ADB
      ADDRESS_TETRAHEDRON: begin
        word.op = OP_CROSS_FIRST;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_AC;
      end

      ADDRESS_TETRAHEDRON + 6'd1: begin
        word.op = OP_CROSS_SECOND;
        word.source_a = SOURCE_AB;
        word.source_b = SOURCE_AC;
        word.destination = REG_NORMAL1;
      end

      ADDRESS_TETRAHEDRON + 6'd2: begin
        word.op = OP_CROSS_FIRST;
        word.source_a = SOURCE_AC;
        word.source_b = SOURCE_AD;
        word.control = CONTROL_BRANCH;
        word.condition = CONDITION_TEST;
        word.target = ADDRESS_FINAL_SEPARATED;
      end

      ADDRESS_TETRAHEDRON + 6'd3: begin
        word.op = OP_CROSS_SECOND;
        word.source_a = SOURCE_AC;
        word.source_b = SOURCE_AD;
        word.destination = REG_NORMAL2;
      end

      ADDRESS_TETRAHEDRON + 6'd4: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_NORMAL1;
        word.source_b = SOURCE_AD;
        word.destination = REG_SIGN_BEYOND;
      end

      ADDRESS_TETRAHEDRON + 6'd5: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_NORMAL1;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_SIGN_NORMAL1;
      end

      ADDRESS_TETRAHEDRON + 6'd6: begin
        word.op = OP_CROSS_FIRST;
        word.source_a = SOURCE_AD;
        word.source_b = SOURCE_AB;
        word.control = CONTROL_BRANCH;
        word.condition = CONDITION_NOT_NEGATIVE;
        word.flag = REG_SIGN_BEYOND;
        word.target = ADDRESS_FACE;
      end

      ADDRESS_TETRAHEDRON + 6'd7: begin
        word.op = OP_CROSS_SECOND;
        word.source_a = SOURCE_AD;
        word.source_b = SOURCE_AB;
        word.destination = REG_NORMAL3;
        word.control = CONTROL_BRANCH;
        word.condition = CONDITION_POSITIVE;
        word.flag = REG_SIGN_NORMAL1;
        word.target = ADDRESS_FACE;
      end

      ADDRESS_TETRAHEDRON + 6'd8: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_NORMAL2;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_SIGN_NORMAL2;
      end

      ADDRESS_TETRAHEDRON + 6'd9: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_NORMAL3;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_SIGN_NORMAL3;
        word.control = CONTROL_BRANCH;
        word.condition = CONDITION_POSITIVE;
        word.flag = REG_SIGN_NORMAL2;
        word.target = ADDRESS_FACE_ACD;
      end

      ADDRESS_TETRAHEDRON + 6'd10: begin
        word.control = CONTROL_BRANCH;
        word.condition = CONDITION_NOT_POSITIVE;
        word.flag = REG_SIGN_NORMAL3;
        word.target = ADDRESS_HIT;
      end

      ADDRESS_FACE_ADB: begin
        word.move = MOVE_FACE_ADB;
        word.control = CONTROL_GOTO;
        word.target = ADDRESS_FACE;
      end

      ADDRESS_FACE_ACD: begin
        word.move = MOVE_FACE_ACD;
        word.control = CONTROL_GOTO;
        word.target = ADDRESS_FACE;
      end

      // FINAL for SEPARATED: t is the termination projection, DOT(d, d) is already there
      ADDRESS_FINAL_SEPARATED: begin
        word.op = OP_SQUARE;
        word.source_a = SOURCE_SQUARE_A;
        word.source_b = SOURCE_SQUARE_B;
        word.ram = RAM_WRITE_DIVISOR;
      end

      ADDRESS_FINAL_SEPARATED + 6'd1: begin
        word.ram = RAM_WRITE_HIGH;
      end

      ADDRESS_FINAL_SEPARATED + 6'd2: begin
        word.ram = RAM_WRITE_LOW;
        word.control = CONTROL_DONE;
        word.status = STATUS_SEPARATED;
      end

      // FINAL for CAP on the new direction; t = DOT(d, ao) = -DOT(d, A) gives the same square
      ADDRESS_FINAL_CAP: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_FINAL;
        word.source_b = SOURCE_ORIGIN;
        word.destination = REG_PROJECTION;
      end

      ADDRESS_FINAL_CAP + 6'd1: begin
        word.op = OP_DOT;
        word.source_a = SOURCE_FINAL;
        word.source_b = SOURCE_FINAL;
        word.destination = REG_DIVISOR;
      end

      ADDRESS_FINAL_CAP + 6'd2: begin
        word.op = OP_SQUARE;
        word.source_a = SOURCE_SQUARE_A;
        word.source_b = SOURCE_SQUARE_B;
      end

      ADDRESS_FINAL_CAP + 6'd3: begin
        word.ram = RAM_WRITE_DIVISOR;
      end

      ADDRESS_FINAL_CAP + 6'd4: begin
        word.ram = RAM_WRITE_HIGH;
      end

      ADDRESS_FINAL_CAP + 6'd5: begin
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
    endcase

    return word;
  endfunction

  // sequencer
  logic running;
  logic accept;
  logic accept_read;
  logic execute;
  logic stall;
  logic [5:0] program_counter;
  logic [5:0] next_counter;
  logic [5:0] entry_address;
  micro_t fetched;
  micro_t instruction;
  logic [SOURCES-1:0] select_a;
  logic [SOURCES-1:0] select_b;
  logic [2:0] rotation;
  logic condition_true;
  logic finish;
  logic finish_step;
  logic done;
  logic final_select;
  logic final_next;
  logic [REGISTERS-1:0] pending;
  logic [REGISTERS-1:0] required;

  // gated clocks
  logic job_clk;
  logic limit_load;
  logic limit_clk;
  logic normal1_load;
  logic normal1_clk;
  logic normal2_load;
  logic normal2_clk;
  logic normal3_load;
  logic normal3_clk;
  logic work1_load;
  logic work1_clk;
  logic work2_load;
  logic work2_clk;
  logic head_load;
  logic head_clk;
  logic edge_ab_load;
  logic edge_ab_clk;
  logic edge_ac_load;
  logic edge_ac_clk;
  logic edge_ad_load;
  logic edge_ad_clk;
  logic step_load;
  logic step_clk;

  // job
  logic [2:0] thread;
  logic [7:0] iteration;
  logic at_cap;
  logic [7:0] cap_value;
  logic signed [43:0] limit;
  logic limit_adjust;
  logic [15:0] tolerance;
  vector_t direction;
  edge_t origin;

  // termination test, one cycle behind the projection
  logic signed [44:0] test_difference;
  logic test_fresh;
  logic test_flag;

  // simplex registers
  logic [16:0] head_x;
  logic [16:0] head_y;
  logic [16:0] head_z;
  logic [1:0] count;
  edge_t edge_ab;
  edge_t edge_ac;
  edge_t edge_ad;
  edge_t loaded_edge;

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
  logic [1:0] sign_beyond;
  logic [1:0] sign_normal1;
  logic [1:0] sign_normal2;
  logic [1:0] sign_normal3;
  logic [1:0] sign_work1;
  logic [1:0] sign_work2;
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
  logic sequencer_access;
  logic sequencer_read;
  logic request_enable;
  logic request_write;
  logic [6:0] request_address;
  logic read_stage_valid;
  logic [1:0] read_stage_word;
  logic return_valid;
  logic [1:0] return_word;
  vector_t next_direction;

  // divider
  logic push_valid;
  logic [7:0] push_iter;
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

  gjk_clock_gate u_job_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_enable),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    thread <= job_thread;
    iteration <= job_iter;
    at_cap <= job_iter == cap_value;
    tolerance <= job_tol;
    direction.x <= job_dx;
    direction.y <= job_dy;
    direction.z <= job_dz;
    origin.x <= -18'(job_wx);
    origin.y <= -18'(job_wy);
    origin.z <= -18'(job_wz);
  end

  // p - q <= tol x 2^8, as q >= limit with limit = p - tol x 2^8 formed in the cycle after the job is taken
  assign limit_load = accept || limit_adjust;

  gjk_clock_gate u_limit_gate (
    .clk(clk),
    .enable(limit_load),
    .test_enable(test_enable),
    .gated_clk(limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    if (accept) begin
      limit <= 44'(job_p);
    end else begin
      limit <= limit - 44'({tolerance, 8'd0});
    end
  end

  assign test_difference = 45'(projection) - 45'(limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_adjust <= 1'b0;
      test_fresh <= 1'b0;
    end else begin
      limit_adjust <= accept;
      test_fresh <= multiply_valid && multiply_op == OP_DOT && multiply_destination == REG_PROJECTION;
    end
  end

  always_ff @(posedge clk) begin
    test_flag <= !test_difference[44];
  end

  // registers still in flight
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
    pending[REG_HEAD] = (read_stage_valid && read_stage_word == 2'd0) || (return_valid && return_word == 2'd0);
    pending[REG_AB] = pending[REG_HEAD];
    pending[REG_AC] = (read_stage_valid && read_stage_word == 2'd1) || (return_valid && return_word == 2'd1);
    pending[REG_AD] = (read_stage_valid && read_stage_word == 2'd2) || (return_valid && return_word == 2'd2);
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

  always_comb begin
    required = '0;

    if (instruction.op != OP_NONE) begin
      required[source_register(instruction.source_a, final_select)] = 1'b1;
      required[source_register(instruction.source_b, final_select)] = 1'b1;
    end

    if ((instruction.control == CONTROL_BRANCH || instruction.control == CONTROL_FINISH)
        && instruction.condition != CONDITION_NEVER) begin
      if (instruction.condition == CONDITION_TEST) begin
        required[REG_TEST] = 1'b1;
      end else begin
        required[instruction.flag] = 1'b1;
      end
    end

    if (instruction.control == CONTROL_TRIANGLE) begin
      required[REG_SIGN_WORK2] = 1'b1;
      required[REG_SIGN_NORMAL1] = 1'b1;
    end

    if (instruction.control == CONTROL_FINISH || instruction.control == CONTROL_TRIANGLE) begin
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

      RAM_WRITE_HIGH,
      RAM_WRITE_LOW: begin
        required[REG_HOLD] = 1'b1;
      end

      default: begin
      end
    endcase

    if (instruction.move != MOVE_NONE) begin
      required[REG_AB] = 1'b1;
      required[REG_AC] = 1'b1;
    end

    if (instruction.move == MOVE_FACE_ACD || instruction.move == MOVE_FACE_ADB) begin
      required[REG_AD] = 1'b1;
      required[REG_NORMAL1] = 1'b1;
      required[REG_NORMAL2] = 1'b1;
      required[REG_NORMAL3] = 1'b1;
    end

    required[REG_NONE] = 1'b0;
  end

  assign stall = (required & pending) != '0;
  assign execute = running && !stall;

  // branch conditions
  always_comb begin
    case (instruction.flag)
      REG_NORMAL1: {flag_negative, flag_zero} = {1'b0, normal1_zero};
      REG_WORK1: {flag_negative, flag_zero} = {1'b0, work1_zero};
      REG_WORK2: {flag_negative, flag_zero} = {1'b0, work2_zero};
      REG_SIGN_AB: {flag_negative, flag_zero} = sign_ab;
      REG_SIGN_AC: {flag_negative, flag_zero} = sign_ac;
      REG_SIGN_BEYOND: {flag_negative, flag_zero} = sign_beyond;
      REG_SIGN_NORMAL1: {flag_negative, flag_zero} = sign_normal1;
      REG_SIGN_NORMAL2: {flag_negative, flag_zero} = sign_normal2;
      REG_SIGN_NORMAL3: {flag_negative, flag_zero} = sign_normal3;
      REG_SIGN_WORK1: {flag_negative, flag_zero} = sign_work1;
      default: {flag_negative, flag_zero} = 2'b00;
    endcase

    case (instruction.condition)
      CONDITION_POSITIVE: condition_true = !flag_negative && !flag_zero;
      CONDITION_NOT_POSITIVE: condition_true = flag_negative || flag_zero;
      CONDITION_ZERO: condition_true = flag_zero;
      CONDITION_NOT_NEGATIVE: condition_true = !flag_negative;
      CONDITION_TEST: condition_true = test_flag;
      default: condition_true = 1'b0;
    endcase
  end

  // next instruction
  always_comb begin
    next_counter = program_counter;
    finish = 1'b0;
    done = 1'b0;

    if (accept) begin
      next_counter = entry_address;
    end else if (execute) begin
      case (instruction.control)
        CONTROL_GOTO: begin
          next_counter = instruction.target;
        end

        CONTROL_BRANCH: begin
          next_counter = condition_true ? instruction.target : program_counter + 6'd1;
        end

        CONTROL_FINISH: begin
          if (condition_true) begin
            next_counter = instruction.target;
          end else begin
            finish = 1'b1;
          end
        end

        CONTROL_TRIANGLE: begin
          if (sign_work2 == 2'b00) begin
            next_counter = instruction.target;
          end else if (sign_normal1[0]) begin
            next_counter = ADDRESS_HIT;
          end else begin
            finish = 1'b1;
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
          done = 1'b1;
        end

        default: begin
          next_counter = program_counter + 6'd1;
        end
      endcase

      if (finish && at_cap) begin
        next_counter = ADDRESS_FINAL_CAP;
      end
    end
  end

  assign finish_step = finish && !at_cap;
  assign fetched = micro_rom(next_counter);
  assign final_next = execute && finish ? instruction.direction : final_select;

  // operand select of the fetched instruction, with the final direction resolved
  function automatic logic [SOURCES-1:0] source_select(input logic [3:0] source, input logic select);
    logic [3:0] resolved;
    resolved = source;
    if (source == SOURCE_FINAL) begin
      resolved = select ? SOURCE_NORMAL1 : SOURCE_WORK2;
    end
    return SOURCES'(1) << resolved;
  endfunction

  // The operand selects and the cross rotation are decoded one cycle early, so that the issue cycle
  // has only the operand multiplexers in front of the multipliers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      program_counter <= '0;
      instruction <= '0;
      select_a <= '0;
      select_b <= '0;
      rotation <= 3'b001;
    end else begin
      running <= accept || (running && !finish_step && !done);
      program_counter <= next_counter;
      instruction <= fetched;
      select_a <= source_select(fetched.source_a, final_next);
      select_b <= source_select(fetched.source_b, final_next);

      case (fetched.op)
        OP_CROSS_FIRST: rotation <= 3'b010;
        OP_CROSS_SECOND: rotation <= 3'b100;
        default: rotation <= 3'b001;
      endcase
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
      operand_a = operand_a | (sources[index] & {72{select_a[index]}});
      operand_b = operand_b | (sources[index] & {72{select_b[index]}});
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
        REG_SIGN_BEYOND: sign_beyond <= {dot[49], dot_zero};
        REG_SIGN_NORMAL1: sign_normal1 <= {dot[49], dot_zero};
        REG_SIGN_NORMAL2: sign_normal2 <= {dot[49], dot_zero};
        REG_SIGN_NORMAL3: sign_normal3 <= {dot[49], dot_zero};
        REG_SIGN_WORK1: sign_work1 <= {dot[49], dot_zero};
        REG_SIGN_WORK2: sign_work2 <= {dot[49], dot_zero};
      endcase
    end
  end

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

  // vector registers: NORM results and face moves
  // A NORM result takes precedence over a face move in the same cycle.
  assign normal1_load = norm_valid ? norm_destination == REG_NORMAL1
    : execute && (instruction.move == MOVE_FACE_ACD || instruction.move == MOVE_FACE_ADB);
  assign normal2_load = norm_valid && norm_destination == REG_NORMAL2;
  assign normal3_load = norm_valid && norm_destination == REG_NORMAL3;
  assign work1_load = norm_valid && norm_destination == REG_WORK1;
  assign work2_load = norm_valid && norm_destination == REG_WORK2;

  gjk_clock_gate u_normal1_gate (
    .clk(clk),
    .enable(normal1_load),
    .test_enable(test_enable),
    .gated_clk(normal1_clk)
  );

  gjk_clock_gate u_normal2_gate (
    .clk(clk),
    .enable(normal2_load),
    .test_enable(test_enable),
    .gated_clk(normal2_clk)
  );

  gjk_clock_gate u_normal3_gate (
    .clk(clk),
    .enable(normal3_load),
    .test_enable(test_enable),
    .gated_clk(normal3_clk)
  );

  gjk_clock_gate u_work1_gate (
    .clk(clk),
    .enable(work1_load),
    .test_enable(test_enable),
    .gated_clk(work1_clk)
  );

  gjk_clock_gate u_work2_gate (
    .clk(clk),
    .enable(work2_load),
    .test_enable(test_enable),
    .gated_clk(work2_clk)
  );

  always_ff @(posedge normal1_clk) begin
    if (norm_valid) begin
      normal1 <= norm_output;
      normal1_zero <= norm_zero;
    end else if (instruction.move == MOVE_FACE_ACD) begin
      normal1 <= normal2;
      normal1_zero <= normal2_zero;
    end else begin
      normal1 <= normal3;
      normal1_zero <= normal3_zero;
    end
  end

  always_ff @(posedge normal2_clk) begin
    normal2 <= norm_output;
    normal2_zero <= norm_zero;
  end

  always_ff @(posedge normal3_clk) begin
    normal3 <= norm_output;
    normal3_zero <= norm_zero;
  end

  always_ff @(posedge work1_clk) begin
    work1 <= norm_output;
    work1_zero <= norm_zero;
  end

  always_ff @(posedge work2_clk) begin
    work2 <= norm_output;
    work2_zero <= norm_zero;
  end

  // simplex registers: points read back as edges from the new point A
  assign loaded_edge.x = 18'($signed(simplex_rdata[16:0])) + origin.x;
  assign loaded_edge.y = 18'($signed(simplex_rdata[33:17])) + origin.y;
  assign loaded_edge.z = 18'($signed(simplex_rdata[50:34])) + origin.z;

  assign head_load = return_valid && return_word == 2'd0;

  gjk_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_x <= simplex_rdata[16:0];
    head_y <= simplex_rdata[33:17];
    head_z <= simplex_rdata[50:34];
    count <= simplex_rdata[52:51];
  end

  // A word read back takes precedence over a face or edge move in the same cycle.
  assign edge_ab_load = return_valid ? return_word == 2'd0
    : execute && (instruction.move == MOVE_FACE_ACD || instruction.move == MOVE_FACE_ADB
    || instruction.move == MOVE_EDGE_AC);
  assign edge_ac_load = return_valid ? return_word == 2'd1
    : execute && (instruction.move == MOVE_FACE_ACD || instruction.move == MOVE_FACE_ADB);
  assign edge_ad_load = return_valid && return_word != 2'd0 && return_word != 2'd1;

  gjk_clock_gate u_edge_ab_gate (
    .clk(clk),
    .enable(edge_ab_load),
    .test_enable(test_enable),
    .gated_clk(edge_ab_clk)
  );

  gjk_clock_gate u_edge_ac_gate (
    .clk(clk),
    .enable(edge_ac_load),
    .test_enable(test_enable),
    .gated_clk(edge_ac_clk)
  );

  gjk_clock_gate u_edge_ad_gate (
    .clk(clk),
    .enable(edge_ad_load),
    .test_enable(test_enable),
    .gated_clk(edge_ad_clk)
  );

  always_ff @(posedge edge_ab_clk) begin
    if (return_valid) begin
      edge_ab <= loaded_edge;
    end else if (instruction.move == MOVE_FACE_ADB) begin
      edge_ab <= edge_ad;
    end else begin
      edge_ab <= edge_ac;
    end
  end

  always_ff @(posedge edge_ac_clk) begin
    if (return_valid) begin
      edge_ac <= loaded_edge;
    end else if (instruction.move == MOVE_FACE_ACD) begin
      edge_ac <= edge_ad;
    end else begin
      edge_ac <= edge_ab;
    end
  end

  always_ff @(posedge edge_ad_clk) begin
    edge_ad <= loaded_edge;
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

  always_comb begin
    write_word = '0;
    write_address = WORD_HEAD;

    case (instruction.ram)
      RAM_READ_SECOND: begin
        write_address = WORD_SECOND;
      end

      RAM_READ_THIRD: begin
        write_address = WORD_THIRD;
      end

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

      default: begin
      end
    endcase
  end

  // simplex RAM port, registered at the macro pins: the sequencer first, the divider in free cycles
  assign sequencer_access = execute && instruction.ram != RAM_NONE;
  assign sequencer_read = execute && (instruction.ram == RAM_READ_SECOND || instruction.ram == RAM_READ_THIRD);
  assign divider_grant = divider_request && !accept_read && !sequencer_access;
  assign request_enable = accept_read || sequencer_access || divider_grant;
  assign request_write = sequencer_access && !sequencer_read;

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
      divider_stage <= 1'b0;
      divider_return <= 1'b0;
    end else begin
      simplex_ce <= request_enable;
      simplex_we <= request_write;
      read_stage_valid <= accept_read || sequencer_read;
      return_valid <= read_stage_valid;
      divider_stage <= divider_grant;
      divider_return <= divider_stage;
    end
  end

  always_ff @(posedge clk) begin
    simplex_addr <= request_address;
    simplex_wdata <= write_word;
    read_stage_word <= accept_read ? 2'd0 : write_address[1:0];
    return_word <= read_stage_word;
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

  assign step_load = finish_step || done;

  gjk_clock_gate u_step_gate (
    .clk(clk),
    .enable(step_load),
    .test_enable(test_enable),
    .gated_clk(step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_thread <= thread;
    step_done <= done;
    step_dx <= next_direction.x;
    step_dy <= next_direction.y;
    step_dz <= next_direction.z;
  end

  assign perf_step = step_valid;
  assign perf_busy = running || accept;

  // finished queries
  assign push_valid = done;
  assign push_iter = instruction.status == STATUS_BAD_QUERY ? 8'd0 : iteration;

  gjk_divider u_divider (
    .clk(clk),
    .rst_n(rst_n),
    .push_valid(push_valid),
    .push_thread(thread),
    .push_status(instruction.status),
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
