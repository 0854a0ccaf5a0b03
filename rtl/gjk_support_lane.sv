// Support lane: one vertex per cycle, its dot product with the scan direction, and the running maximum.
// Two job slots let the next scan wait while the current one drains, so scans follow each other without a gap.
// A vertex passes request, bank, read, two multiply stages, sum and maximum, where only a strictly greater sum
// replaces the held one. Every vertex tag is checked against the hull's tag, and the result is a one-cycle pulse.
module gjk_support_lane (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic job_valid,
  output logic job_ready,
  input  logic [2:0] job_thread,
  input  logic job_hull,
  input  logic [9:0] job_addr,
  input  logic [6:0] job_last,
  input  logic signed [23:0] job_dx,
  input  logic signed [23:0] job_dy,
  input  logic signed [23:0] job_dz,
  input  logic job_tag_valid,
  input  logic [15:0] job_tag,

  output logic request_valid,
  output logic [9:0] request_address,
  input  logic request_grant,
  input  logic [63:0] read_data,

  output logic res_valid,
  output logic [2:0] res_thread,
  output logic res_hull,
  output logic signed [40:0] res_max,
  output logic [47:0] res_vertex,
  output logic [15:0] res_tag,
  output logic res_tag_error
);

  // job slots
  logic [1:0] slot_busy;
  logic [1:0] slot_pending;
  logic [1:0] slot_load;
  logic accept_pointer;
  logic load_pointer;
  logic job_accept;

  logic [2:0] slot_thread [2];
  logic slot_hull [2];
  logic [9:0] slot_address [2];
  logic [6:0] slot_last [2];
  logic signed [23:0] slot_dx [2];
  logic signed [23:0] slot_dy [2];
  logic signed [23:0] slot_dz [2];
  logic slot_tag_valid [2];
  logic [15:0] slot_tag [2];

  // request stage
  logic [6:0] request_remaining;
  logic request_first;
  logic request_slot;
  logic request_more;
  logic request_advance;
  logic request_start;

  // bank stage
  logic bank_valid;
  logic bank_first;
  logic bank_last;
  logic bank_slot;

  // read stage
  logic read_valid;
  logic read_first;
  logic read_last;
  logic read_slot;
  logic [63:0] read_word;

  // first multiply stage
  logic multiply_valid;
  logic multiply_first;
  logic multiply_last;
  logic multiply_slot;
  logic [63:0] multiply_word;
  logic direction_load;
  logic direction_clk;
  logic signed [23:0] direction_x;
  logic signed [23:0] direction_y;
  logic signed [23:0] direction_z;
  logic signed [32:0] low_x;
  logic signed [32:0] low_y;
  logic signed [32:0] low_z;
  logic signed [31:0] high_x;
  logic signed [31:0] high_y;
  logic signed [31:0] high_z;

  // second multiply stage
  logic product_valid;
  logic product_first;
  logic product_last;
  logic product_slot;
  logic [63:0] product_word;
  logic signed [39:0] product_x;
  logic signed [39:0] product_y;
  logic signed [39:0] product_z;

  // sum stage
  logic sum_valid;
  logic sum_first;
  logic sum_last;
  logic sum_slot;
  logic [63:0] sum_word;
  logic signed [40:0] sum_value;

  // maximum stage
  logic signed [40:0] max_value;
  logic [47:0] max_vertex;
  logic [15:0] max_tag;
  logic max_error;
  logic result_valid;
  logic result_slot;
  logic [15:0] vertex_tag;
  logic [15:0] expected_tag;
  logic take_vertex;

  logic pipe_enable;
  logic pipe_clk;

  // job intake
  assign job_ready = !slot_busy[accept_pointer];
  assign job_accept = job_valid && job_ready;

  for (genvar slot = 0; slot < 2; slot++) begin : slot_block
    logic slot_clk;
    logic [2:0] thread_q;
    logic hull_q;
    logic [9:0] address_q;
    logic [6:0] last_q;
    logic signed [23:0] dx_q;
    logic signed [23:0] dy_q;
    logic signed [23:0] dz_q;
    logic tag_valid_q;
    logic [15:0] tag_q;

    assign slot_load[slot] = job_accept && accept_pointer == 1'(slot);

    gjk_clock_gate u_gate (
      .clk(clk),
      .enable(slot_load[slot]),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      thread_q <= job_thread;
      hull_q <= job_hull;
      address_q <= job_addr;
      last_q <= job_last;
      dx_q <= job_dx;
      dy_q <= job_dy;
      dz_q <= job_dz;
      tag_valid_q <= job_tag_valid;
      tag_q <= job_tag;
    end

    assign slot_thread[slot] = thread_q;
    assign slot_hull[slot] = hull_q;
    assign slot_address[slot] = address_q;
    assign slot_last[slot] = last_q;
    assign slot_dx[slot] = dx_q;
    assign slot_dy[slot] = dy_q;
    assign slot_dz[slot] = dz_q;
    assign slot_tag_valid[slot] = tag_valid_q;
    assign slot_tag[slot] = tag_q;
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= 2'b00;
      slot_pending <= 2'b00;
      accept_pointer <= 1'b0;
      load_pointer <= 1'b0;
    end else begin
      if (job_accept) begin
        slot_busy[accept_pointer] <= 1'b1;
        slot_pending[accept_pointer] <= 1'b1;
        accept_pointer <= !accept_pointer;
      end

      if (request_start) begin
        slot_pending[load_pointer] <= 1'b0;
        load_pointer <= !load_pointer;
      end

      if (result_valid) begin
        slot_busy[result_slot] <= 1'b0;
      end
    end
  end

  // address generation
  assign request_more = request_valid && request_remaining != 7'd0;
  assign request_advance = !request_valid || request_grant;
  assign request_start = request_advance && !request_more && slot_pending[load_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (request_advance) begin
      request_valid <= request_more || slot_pending[load_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (request_advance) begin
      if (request_more) begin
        request_address <= request_address + 10'd1;
        request_remaining <= request_remaining - 7'd1;
        request_first <= 1'b0;
      end else begin
        request_address <= slot_address[load_pointer];
        request_remaining <= slot_last[load_pointer];
        request_first <= 1'b1;
        request_slot <= load_pointer;
      end
    end
  end

  // bank stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= request_valid && request_grant;
    end
  end

  always_ff @(posedge clk) begin
    bank_first <= request_first;
    bank_last <= request_remaining == 7'd0;
    bank_slot <= request_slot;
  end

  // stage valids
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      multiply_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_valid <= bank_valid;
      multiply_valid <= read_valid;
      product_valid <= multiply_valid;
      sum_valid <= product_valid;
      result_valid <= sum_valid && sum_last;
    end
  end

  always_ff @(posedge clk) begin
    read_first <= bank_first;
    read_last <= bank_last;
    read_slot <= bank_slot;
    multiply_first <= read_first;
    multiply_last <= read_last;
    multiply_slot <= read_slot;
    product_first <= multiply_first;
    product_last <= multiply_last;
    product_slot <= multiply_slot;
    sum_first <= product_first;
    sum_last <= product_last;
    sum_slot <= product_slot;
    result_slot <= sum_slot;
  end

  // data pipeline clock, stopped while the lane is empty
  assign pipe_enable = bank_valid || read_valid || multiply_valid || product_valid || sum_valid;

  gjk_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(pipe_enable),
    .test_enable(test_enable),
    .gated_clk(pipe_clk)
  );

  // read stage
  always_ff @(posedge pipe_clk) begin
    read_word <= read_data;
  end

  // The direction moves out of its slot when a job's first vertex is read, so that the multipliers see a plain
  // register and no slot select.
  assign direction_load = bank_valid && bank_first;

  gjk_clock_gate u_direction_gate (
    .clk(clk),
    .enable(direction_load),
    .test_enable(test_enable),
    .gated_clk(direction_clk)
  );

  always_ff @(posedge direction_clk) begin
    direction_x <= slot_dx[bank_slot];
    direction_y <= slot_dy[bank_slot];
    direction_z <= slot_dz[bank_slot];
  end

  // first multiply stage: each coordinate split into bytes

  always_ff @(posedge pipe_clk) begin
    multiply_word <= read_word;
    low_x <= $signed({1'b0, read_word[7:0]}) * direction_x;
    low_y <= $signed({1'b0, read_word[23:16]}) * direction_y;
    low_z <= $signed({1'b0, read_word[39:32]}) * direction_z;
    high_x <= $signed(read_word[15:8]) * direction_x;
    high_y <= $signed(read_word[31:24]) * direction_y;
    high_z <= $signed(read_word[47:40]) * direction_z;
  end

  // second multiply stage
  always_ff @(posedge pipe_clk) begin
    product_word <= multiply_word;
    product_x <= $signed({high_x, 8'd0}) + 40'(low_x);
    product_y <= $signed({high_y, 8'd0}) + 40'(low_y);
    product_z <= $signed({high_z, 8'd0}) + 40'(low_z);
  end

  // sum stage
  always_ff @(posedge pipe_clk) begin
    sum_word <= product_word;
    sum_value <= product_x + product_y + product_z;
  end

  // maximum stage
  assign vertex_tag = sum_word[63:48];
  assign expected_tag = sum_first ? slot_tag[sum_slot] : max_tag;
  assign take_vertex = sum_valid && (sum_first || sum_value > max_value);

  always_ff @(posedge pipe_clk) begin
    if (take_vertex) begin
      max_value <= sum_value;
      max_vertex <= sum_word[47:0];
    end

    if (sum_valid && sum_first) begin
      max_tag <= slot_tag_valid[sum_slot] ? slot_tag[sum_slot] : vertex_tag;
      max_error <= slot_tag_valid[sum_slot] && vertex_tag != expected_tag;
    end else if (sum_valid) begin
      max_error <= max_error || vertex_tag != expected_tag;
    end
  end

  // result
  assign res_valid = result_valid;
  assign res_thread = slot_thread[result_slot];
  assign res_hull = slot_hull[result_slot];
  assign res_max = max_value;
  assign res_vertex = max_vertex;
  assign res_tag = max_tag;
  assign res_tag_error = max_error;

endmodule
