// Result queue and divider of the Johnson unit.
// Finished threads wait here in order, at most one entry per thread. For SEPARATED and CAP the divider fetches
// the divisor DOT(d, d) and the numerator t^2 from the thread's simplex RAM words while the sequencer leaves the
// port free, then forms floor(t^2 / DOT(d, d)) with a restoring radix-2 loop of 34 steps, because the quotient
// is below 2^34. Other statuses carry a zero distance and skip the fetch.
module gjk_divider
  import gjk_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic push_valid,
  input  logic [2:0] push_thread,
  input  logic [2:0] push_status,
  input  logic [7:0] push_iter,

  output logic read_request,
  output logic [2:0] read_thread,
  output logic [1:0] read_index,
  input  logic read_grant,
  input  logic read_return,
  input  logic [63:0] read_data,

  output logic res_valid,
  input  logic res_ready,
  output logic [2:0] res_thread,
  output logic [2:0] res_status,
  output logic [35:0] res_dist2,
  output logic [7:0] res_iter
);

  localparam int QUOTIENT_BITS = 34;

  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_FETCH = 2'd1;
  localparam logic [1:0] STATE_DIVIDE = 2'd2;
  localparam logic [1:0] STATE_OFFER = 2'd3;

  localparam logic [1:0] INDEX_DIVISOR = 2'd0;
  localparam logic [1:0] INDEX_HIGH = 2'd1;
  localparam logic [1:0] INDEX_LOW = 2'd2;

  // queue
  logic [2:0] queue_thread [8];
  logic [2:0] queue_status [8];
  logic [7:0] queue_iter [8];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] queue_count;
  logic pop;

  // current entry
  logic [1:0] state;
  logic [2:0] current_thread;
  logic [2:0] current_status;
  logic [7:0] current_iter;
  logic needs_division;

  // operand fetch, the words return in request order
  logic [1:0] fetch_index;
  logic [1:0] return_index;

  // division
  logic [47:0] divisor;
  logic [47:0] remainder;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [5:0] steps_left;
  logic [48:0] partial;
  logic [49:0] difference;

  // queue
  assign pop = state == STATE_IDLE && queue_count != '0;

  always_ff @(posedge clk) begin
    if (push_valid) begin
      queue_thread[write_pointer] <= push_thread;
      queue_status[write_pointer] <= push_status;
      queue_iter[write_pointer] <= push_iter;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end

      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end

      queue_count <= queue_count + 4'(push_valid) - 4'(pop);
    end
  end

  // sequence
  assign needs_division = queue_status[read_pointer] == STATUS_SEPARATED || queue_status[read_pointer] == STATUS_CAP;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (pop) begin
            state <= needs_division ? STATE_FETCH : STATE_OFFER;
          end
        end

        STATE_FETCH: begin
          if (read_return && return_index == INDEX_LOW) begin
            state <= STATE_DIVIDE;
          end
        end

        STATE_DIVIDE: begin
          if (steps_left == '0) begin
            state <= STATE_OFFER;
          end
        end

        default: begin
          if (res_ready) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      current_thread <= queue_thread[read_pointer];
      current_status <= queue_status[read_pointer];
      current_iter <= queue_iter[read_pointer];
    end
  end

  // operand fetch, one word per granted read
  assign read_request = state == STATE_FETCH && fetch_index != 2'd3;
  assign read_thread = current_thread;
  assign read_index = fetch_index;

  always_ff @(posedge clk) begin
    if (pop) begin
      fetch_index <= '0;
      return_index <= '0;
    end else begin
      if (read_request && read_grant) begin
        fetch_index <= fetch_index + 2'd1;
      end

      if (read_return) begin
        return_index <= return_index + 2'd1;
      end
    end
  end

  // restoring division, one quotient bit per cycle
  assign partial = {remainder, quotient[QUOTIENT_BITS-1]};
  assign difference = {1'b0, partial} - {2'b0, divisor};

  always_ff @(posedge clk) begin
    if (pop) begin
      quotient <= '0;
      steps_left <= 6'(QUOTIENT_BITS - 1);
    end else if (state == STATE_FETCH) begin
      if (read_return && return_index == INDEX_DIVISOR) begin
        divisor <= read_data[47:0];
      end

      if (read_return && return_index == INDEX_HIGH) begin
        remainder <= read_data[47:0];
      end

      if (read_return && return_index == INDEX_LOW) begin
        quotient <= read_data[QUOTIENT_BITS-1:0];
      end
    end else if (state == STATE_DIVIDE) begin
      remainder <= difference[49] ? partial[47:0] : difference[47:0];
      quotient <= {quotient[QUOTIENT_BITS-2:0], !difference[49]};
      steps_left <= steps_left - 6'd1;
    end
  end

  // result
  assign res_valid = state == STATE_OFFER;
  assign res_thread = current_thread;
  assign res_status = current_status;
  assign res_dist2 = 36'(quotient);
  assign res_iter = current_iter;

endmodule
