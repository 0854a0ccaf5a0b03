// Register ring endpoint in the ring_clk domain.
// Every byte waits one cycle in a hold register, so the node knows from byte 1
// whether a frame is its own request or must be forwarded, and marks the last byte
// of each forwarded frame as it enters the 16-byte forward buffer. An own request
// of exactly seven bytes is crossed into the core by a four-phase req/ack handshake
// with held address and data, and its reply goes out at the first frame boundary
// of the output stream at which the forward buffer is empty.
module gjk_ring_node (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        access_req,
  output logic        access_write,
  output logic [5:0]  access_index,
  output logic [31:0] access_wdata,
  input  logic        access_ack,
  input  logic [31:0] access_rdata,
  input  logic [1:0]  access_status,
  input  logic        core_rst_n
);

  localparam logic [7:0] NODE = 8'h21;
  localparam int FRAME_BYTES = 7;
  localparam int BUFFER_BYTES = 16;

  // reply status
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_DROPPED = 2'd2;

  typedef enum logic [1:0] {
    FRAME_NONE,
    FRAME_HEADER,
    FRAME_FORWARD,
    FRAME_OWN
  } frame_t;

  // input registers
  // The raw valid bits have no reset, so a byte that follows a frame cut by the
  // ring reset is still known not to be a header when the node leaves reset.
  logic       in_valid;
  logic [7:0] in_data;
  logic       in_seen;
  logic       in_seen_before;
  logic       in_header;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
    in_seen <= ring_in_valid;
    in_seen_before <= in_seen;
  end

  assign in_header = in_valid && !in_seen_before;

  // frame decode
  frame_t      frame;
  logic [3:0]  byte_count;
  logic [7:0]  hold_data;
  logic [7:0]  request_command;
  logic [31:0] request_data;
  logic        request_done;
  logic        push;
  logic        push_last;

  always_comb begin
    push = 1'b0;
    push_last = 1'b0;
    request_done = 1'b0;
    if (!in_valid) begin
      push = frame == FRAME_FORWARD;
      push_last = 1'b1;
      request_done = frame == FRAME_OWN && byte_count == 4'(FRAME_BYTES);
    end else if (!in_header) begin
      push = frame == FRAME_FORWARD || (frame == FRAME_HEADER && in_data[6]);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      frame <= FRAME_NONE;
      byte_count <= '0;
    end else if (!in_valid) begin
      frame <= FRAME_NONE;
    end else if (in_header) begin
      frame <= (in_data == NODE) ? FRAME_HEADER : FRAME_FORWARD;
      byte_count <= 4'd1;
    end else begin
      if (byte_count != 4'(FRAME_BYTES + 1)) begin
        byte_count <= byte_count + 4'd1;
      end
      if (frame == FRAME_HEADER) begin
        frame <= in_data[6] ? FRAME_FORWARD : FRAME_OWN;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid) begin
      hold_data <= in_data;
    end
  end

  // own request fields: command in byte 1, data in bytes 3 to 6, low byte first
  always_ff @(posedge ring_clk) begin
    if (in_valid && frame == FRAME_HEADER) begin
      request_command <= in_data;
    end
    if (in_valid && frame == FRAME_OWN && byte_count >= 4'd3) begin
      request_data <= {in_data, request_data[31:8]};
    end
  end

  // forward buffer
  logic [BUFFER_BYTES-1:0][8:0] buffer;
  logic [3:0]                   write_pointer;
  logic [3:0]                   read_pointer;
  logic [4:0]                   buffer_count;
  logic                         buffer_empty;
  logic                         pop;

  assign buffer_empty = buffer_count == '0;

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      buffer_count <= '0;
    end else begin
      write_pointer <= write_pointer + 4'(push);
      read_pointer <= read_pointer + 4'(pop);
      buffer_count <= buffer_count + 5'(push) - 5'(pop);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (push) begin
      buffer[write_pointer] <= {push_last, hold_data};
    end
  end

  // register access
  // The held fields change only when no access is pending, and the core captures
  // them only on a fresh rise of the synchronized req. They have no reset, so a ring
  // reset cannot change them under the core either.
  logic        ack_seen;
  logic        core_running;
  logic        access_pending;
  logic        reply_pending;
  logic        reply_active;
  logic        reply_start;
  logic        outstanding;
  logic        request_accept;
  logic [7:0]  reply_command;
  logic [1:0]  reply_status;
  logic [31:0] reply_data;

  // The synchronizers run through the ring reset, so that after it the node still
  // waits for an ack that the core has not yet dropped.
  gjk_sync u_ack_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(access_ack),
    .q(ack_seen)
  );

  gjk_sync u_core_reset_sync (
    .clk(ring_clk),
    .rst_n(1'b1),
    .d(core_rst_n),
    .q(core_running)
  );

  assign outstanding = access_pending || reply_pending || reply_active;
  assign request_accept = request_done && !outstanding;

  always_ff @(posedge ring_clk) begin
    if (request_accept) begin
      access_write <= request_command[7];
      access_index <= request_command[5:0];
      access_wdata <= request_data;
      reply_command <= {request_command[7], 1'b1, request_command[5:0]};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      access_req <= 1'b0;
      reply_pending <= 1'b0;
    end else if (request_accept) begin
      access_pending <= core_running;
      reply_pending <= !core_running;
      reply_status <= STATUS_CORE_RESET;
      reply_data <= '0;
    end else if (access_pending) begin
      if (access_req && ack_seen) begin
        access_pending <= 1'b0;
        access_req <= 1'b0;
        reply_pending <= 1'b1;
        reply_status <= access_status;
        reply_data <= access_rdata;
      end else if (!core_running) begin
        access_pending <= 1'b0;
        access_req <= 1'b0;
        reply_pending <= 1'b1;
        reply_status <= STATUS_DROPPED;
        reply_data <= '0;
      end else if (!ack_seen) begin
        access_req <= 1'b1;
      end
    end else if (reply_start) begin
      reply_pending <= 1'b0;
    end
  end

  // output stream
  logic       out_gap;
  logic       out_in_frame;
  logic [2:0] reply_index;
  logic [7:0] reply_byte;

  assign reply_start = !out_gap && !reply_active && reply_pending && !out_in_frame && buffer_empty;
  assign pop = !out_gap && !reply_active && !reply_start && !buffer_empty;

  always_comb begin
    case (reply_index)
      3'd1: reply_byte = reply_command;
      3'd2: reply_byte = {6'd0, reply_status};
      3'd3: reply_byte = reply_data[7:0];
      3'd4: reply_byte = reply_data[15:8];
      3'd5: reply_byte = reply_data[23:16];
      3'd6: reply_byte = reply_data[31:24];
      default: reply_byte = NODE;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      out_gap <= 1'b0;
      out_in_frame <= 1'b0;
      reply_active <= 1'b0;
      reply_index <= '0;
    end else if (out_gap) begin
      ring_out_valid <= 1'b0;
      out_gap <= 1'b0;
    end else if (reply_active || reply_start) begin
      ring_out_valid <= 1'b1;
      reply_active <= reply_index != 3'(FRAME_BYTES - 1);
      out_gap <= reply_index == 3'(FRAME_BYTES - 1);
      reply_index <= (reply_index == 3'(FRAME_BYTES - 1)) ? 3'd0 : reply_index + 3'd1;
    end else if (pop) begin
      ring_out_valid <= 1'b1;
      out_gap <= buffer[read_pointer][8];
      out_in_frame <= !buffer[read_pointer][8];
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reply_active || reply_start) begin
      ring_out_data <= reply_byte;
    end else if (pop) begin
      ring_out_data <= buffer[read_pointer][7:0];
    end
  end

endmodule
