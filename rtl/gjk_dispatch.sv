// Query intake and distribution over the clusters.
// The pin register takes a query at every edge where query_valid and query_ready
// are 1, and a four-entry queue behind it has room for the words still in flight
// when ready falls, so query_ready comes from a register. Each cluster has a credit
// counter that starts at one credit per thread. The head of the queue goes
// round-robin to a cluster with credit, through a register at the west end of the
// spine and one beside each cluster's pins.
module gjk_dispatch #(
  parameter int CLUSTERS = 8,
  parameter int THREADS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,
  input  logic                      enable,
  input  logic                      query_valid,
  input  logic [63:0]               query_data,
  output logic                      query_ready,
  output logic                      query_taken,
  input  logic [CLUSTERS-1:0]       cluster_credit,
  output logic [CLUSTERS-1:0]       cluster_valid,
  output logic [CLUSTERS-1:0][63:0] cluster_data
);

  localparam int DEPTH = 4;
  localparam int CREDIT_BITS = $clog2(THREADS + 1);

  // pin register
  logic        pin_valid;
  logic [63:0] pin_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= query_valid && query_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= query_data;
  end

  assign query_taken = pin_valid;

  // queue
  logic [DEPTH-1:0][63:0] queue_data;
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             queue_count;
  logic [2:0]             count_next;
  logic                   pop;

  assign count_next = queue_count + 3'(pin_valid) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(pin_valid);
      read_pointer <= read_pointer + 2'(pop);
      queue_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_valid) begin
      queue_data[write_pointer] <= pin_data;
    end
  end

  // Ready falls early enough for the worst case: the word in the pin register and
  // one more taken at the next edge must both still find room without a pop.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      query_ready <= 1'b0;
    end else begin
      query_ready <= enable && (count_next + 3'(query_ready) <= 3'(DEPTH - 1));
    end
  end

  // credit return registers beside the cluster pins
  logic [CLUSTERS-1:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= cluster_credit;
    end
  end

  // credit counters
  logic [CLUSTERS-1:0][CREDIT_BITS-1:0] credit;
  logic [CLUSTERS-1:0]                  has_credit;
  logic [CLUSTERS-1:0]                  grant;

  for (genvar i = 0; i < CLUSTERS; i++) begin : counter
    logic [CREDIT_BITS-1:0] credit_next;

    assign credit_next = credit[i] + CREDIT_BITS'(credit_return[i]) - CREDIT_BITS'(grant[i] && pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[i] <= CREDIT_BITS'(THREADS);
        has_credit[i] <= 1'b1;
      end else begin
        credit[i] <= credit_next;
        has_credit[i] <= credit_next != '0;
      end
    end
  end

  // cluster choice
  assign pop = queue_count != '0 && has_credit != '0;

  gjk_round_robin #(
    .WIDTH(CLUSTERS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(has_credit),
    .advance(pop),
    .grant(grant)
  );

  // west register
  logic                west_valid;
  logic [CLUSTERS-1:0] west_target;
  logic [63:0]         west_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
    end else begin
      west_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    west_target <= grant;
    west_data <= queue_data[read_pointer];
  end

  // registers beside the cluster pins
  for (genvar i = 0; i < CLUSTERS; i++) begin : send
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cluster_valid[i] <= 1'b0;
      end else begin
        cluster_valid[i] <= west_valid && west_target[i];
      end
    end

    always_ff @(posedge clk) begin
      cluster_data[i] <= west_data;
    end
  end

endmodule
