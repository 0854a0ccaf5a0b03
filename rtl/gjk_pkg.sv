// Shared sizes and codes of the GJK engine
package gjk_pkg;

  // support lanes per cluster, the sizing parameter
  parameter int LANES = 1;

  // cluster sizes
  parameter int THREADS = 8;
  parameter int BANKS = 4;
  parameter int RESULT_CREDITS = 4;

  // first direction of every query, and the clamp of every direction
  parameter logic signed [23:0] DIRECTION_LIMIT = 24'sh7fffff;

  // Johnson job kinds
  parameter logic [1:0] KIND_STEP = 2'd0;
  parameter logic [1:0] KIND_TAG_ERROR = 2'd1;
  parameter logic [1:0] KIND_BAD_QUERY = 2'd2;

  // result status codes
  parameter logic [2:0] STATUS_SEPARATED = 3'd0;
  parameter logic [2:0] STATUS_COLLISION = 3'd1;
  parameter logic [2:0] STATUS_CAP = 3'd2;
  parameter logic [2:0] STATUS_TAG_ERROR = 3'd3;
  parameter logic [2:0] STATUS_BAD_QUERY = 3'd4;

endpackage
