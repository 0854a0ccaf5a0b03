// Register file and counters in the clk domain, with the core side of the ring crossing.
// A register access starts when the synchronized req rises while the ring is out of
// reset. The held index and data are captured in that cycle, the access is done in
// the next one, and ack rises together with the held read data and status. After a
// core reset a req that is still up from before is not taken: req must be seen low
// first, so an access is never repeated.
module gjk_regs #(
  parameter int CLUSTERS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                access_req,
  input  logic                access_write,
  input  logic [5:0]          access_index,
  input  logic [31:0]         access_wdata,
  output logic                access_ack,
  output logic [31:0]         access_rdata,
  output logic [1:0]          access_status,
  input  logic                ring_rst_n,
  input  logic                query_taken,
  input  logic                result_taken,
  input  logic                result_error,
  input  logic [CLUSTERS-1:0] perf_step,
  input  logic [CLUSTERS-1:0] perf_busy,
  output logic                enable,
  output logic [7:0]          cfg_iter_cap,
  output logic [15:0]         cfg_tolerance
);

  // register index
  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CTRL = 6'h01;
  localparam logic [5:0] ITER_CAP = 6'h02;
  localparam logic [5:0] TOLERANCE = 6'h03;
  localparam logic [5:0] STATUS = 6'h04;
  localparam logic [5:0] QUERY_COUNT = 6'h05;
  localparam logic [5:0] RESULT_COUNT = 6'h06;
  localparam logic [5:0] ERROR_COUNT = 6'h07;
  localparam logic [5:0] JOHNSON_STEPS = 6'h08;
  localparam logic [5:0] JOHNSON_BUSY = 6'h09;
  localparam logic [15:0] TOLERANCE_RESET = 16'h0800;
  localparam logic [7:0] ITER_CAP_RESET = 8'h10;

  localparam logic [31:0] ID_VALUE = 32'h474A_4B03;
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BAD_ACCESS = 2'd3;
  localparam int SUM_BITS = $clog2(CLUSTERS + 1);

  // crossing from the ring
  logic req_seen;
  logic ring_running;

  gjk_sync u_req_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(access_req),
    .q(req_seen)
  );

  gjk_sync u_ring_reset_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(ring_rst_n),
    .q(ring_running)
  );

  // handshake
  logic        armed;
  logic        start;
  logic        access_do;
  logic        held_write;
  logic [5:0]  held_index;
  logic [15:0] held_wdata;

  assign start = armed && req_seen && ring_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      access_do <= 1'b0;
      access_ack <= 1'b0;
    end else begin
      access_do <= start;
      if (start) begin
        armed <= 1'b0;
      end else if (!req_seen) begin
        armed <= 1'b1;
      end
      if (access_do) begin
        access_ack <= 1'b1;
      end else if (!req_seen) begin
        access_ack <= 1'b0;
      end
    end
  end

  // qualified capture of the ring's held fields
  always_ff @(posedge clk) begin
    if (start) begin
      held_write <= access_write;
      held_index <= access_index;
      held_wdata <= access_wdata[15:0];
    end
  end

  // registers
  logic        busy;
  logic [31:0] query_count;
  logic [31:0] result_count;
  logic [31:0] error_count;
  logic [31:0] step_count;
  logic [31:0] busy_count;
  logic        writable;
  logic        known;
  logic        refused;
  logic [31:0] read_value;

  assign writable = held_index == CTRL || held_index == ITER_CAP || held_index == TOLERANCE;
  assign known = held_index <= JOHNSON_BUSY;
  assign refused = !known || (held_write && !writable);

  always_comb begin
    case (held_index)
      ID: read_value = ID_VALUE;
      CTRL: read_value = {31'd0, enable};
      ITER_CAP: read_value = {24'd0, cfg_iter_cap};
      TOLERANCE: read_value = {16'd0, cfg_tolerance};
      STATUS: read_value = {31'd0, busy};
      QUERY_COUNT: read_value = query_count;
      RESULT_COUNT: read_value = result_count;
      ERROR_COUNT: read_value = error_count;
      JOHNSON_STEPS: read_value = step_count;
      JOHNSON_BUSY: read_value = busy_count;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access_do) begin
      access_status <= refused ? STATUS_BAD_ACCESS : STATUS_OK;
      access_rdata <= (refused || held_write) ? '0 : read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      cfg_iter_cap <= ITER_CAP_RESET;
      cfg_tolerance <= TOLERANCE_RESET;
    end else if (access_do && held_write) begin
      case (held_index)
        CTRL: enable <= held_wdata[0];
        ITER_CAP: cfg_iter_cap <= held_wdata[7:0];
        TOLERANCE: cfg_tolerance <= held_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Johnson activity summed over the clusters
  logic [SUM_BITS-1:0] step_sum;
  logic [SUM_BITS-1:0] busy_sum;
  logic [SUM_BITS-1:0] step_total;
  logic [SUM_BITS-1:0] busy_total;

  always_comb begin
    step_total = '0;
    busy_total = '0;
    for (int i = 0; i < CLUSTERS; i++) begin
      step_total = step_total + SUM_BITS'(perf_step[i]);
      busy_total = busy_total + SUM_BITS'(perf_busy[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_sum <= '0;
      busy_sum <= '0;
    end else begin
      step_sum <= step_total;
      busy_sum <= busy_total;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      query_count <= '0;
      result_count <= '0;
      error_count <= '0;
      step_count <= '0;
      busy_count <= '0;
      busy <= 1'b0;
    end else begin
      query_count <= query_count + 32'(query_taken);
      result_count <= result_count + 32'(result_taken);
      error_count <= error_count + 32'(result_error);
      step_count <= step_count + 32'(step_sum);
      busy_count <= busy_count + 32'(busy_sum);
      busy <= query_count != result_count;
    end
  end

endmodule
