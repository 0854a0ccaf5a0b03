// Result collection from the clusters into the result port.
// Each cluster's results pass a register beside its pins and land in a four-entry
// buffer in the west column, which is what the cluster's four result credits count.
// A round-robin pick over the buffers feeds the output register and its skid
// register, and result_ready drives their load enables directly, so a drop of
// ready for a single cycle neither loses nor repeats a word. Every pick frees an
// entry and sends a credit pulse back to its cluster through two registers.
module gjk_result_merge
  import gjk_pkg::*;
#(
  parameter int CLUSTERS = 8,
  parameter int ENTRIES = 4
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,
  input  logic [CLUSTERS-1:0]       cluster_valid,
  input  logic [CLUSTERS-1:0][63:0] cluster_data,
  output logic [CLUSTERS-1:0]       cluster_credit,
  output logic                      result_valid,
  output logic [63:0]               result_data,
  input  logic                      result_ready,
  output logic                      result_taken,
  output logic                      result_error
);

  localparam int POINTER_BITS = $clog2(ENTRIES);

  // Bit 47 of a result word is reserved and always 0, so it is not stored: a register fed by the
  // cluster's constant pin would have no timing path.
  localparam int STORED = 63;

  logic [CLUSTERS-1:0]       pick;
  logic [CLUSTERS-1:0]       not_empty;
  logic [CLUSTERS-1:0][STORED-1:0] head;
  logic                      skid_valid;
  logic                      take;

  // the skid register's state alone decides whether a word may move this cycle
  assign take = !skid_valid && not_empty != '0;

  for (genvar i = 0; i < CLUSTERS; i++) begin : buffer
    // registers beside the cluster pins
    logic        arrival_valid;
    logic [STORED-1:0] arrival_data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival_valid <= 1'b0;
      end else begin
        arrival_valid <= cluster_valid[i];
      end
    end

    always_ff @(posedge clk) begin
      arrival_data <= {cluster_data[i][63:48], cluster_data[i][46:0]};
    end

    // four entries, one per result credit
    logic [ENTRIES-1:0][STORED-1:0] entry;
    logic [POINTER_BITS-1:0]   write_pointer;
    logic [POINTER_BITS-1:0]   read_pointer;
    logic [POINTER_BITS:0]     count;
    logic [POINTER_BITS:0]     count_next;
    logic                      pop;

    assign pop = take && pick[i];
    assign count_next = count + (POINTER_BITS + 1)'(arrival_valid) - (POINTER_BITS + 1)'(pop);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
        not_empty[i] <= 1'b0;
      end else begin
        write_pointer <= write_pointer + POINTER_BITS'(arrival_valid);
        read_pointer <= read_pointer + POINTER_BITS'(pop);
        count <= count_next;
        not_empty[i] <= count_next != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (arrival_valid) begin
        entry[write_pointer] <= arrival_data;
      end
    end

    assign head[i] = entry[read_pointer];

    // credit pulse, west column and then beside the cluster pins
    logic credit_west;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_west <= 1'b0;
        cluster_credit[i] <= 1'b0;
      end else begin
        credit_west <= pop;
        cluster_credit[i] <= credit_west;
      end
    end
  end

  gjk_round_robin #(
    .WIDTH(CLUSTERS)
  ) u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .request(not_empty),
    .advance(take),
    .grant(pick)
  );

  // picked word
  logic [STORED-1:0] picked;

  always_comb begin
    picked = '0;
    for (int i = 0; i < CLUSTERS; i++) begin
      if (pick[i]) begin
        picked = picked | head[i];
      end
    end
  end

  // output and skid registers
  logic [STORED-1:0] skid_data;
  logic [STORED-1:0] result_word;
  logic        output_load;

  assign output_load = result_ready || !result_valid;

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      result_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      result_valid <= skid_valid || take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      result_word <= skid_valid ? skid_data : picked;
    end
  end

  assign result_data = {result_word[62:47], 1'b0, result_word[46:0]};

  // An empty skid register follows the picked word in every cycle, so that only its
  // valid bit waits for result_ready.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= picked;
    end
  end

  // delivered results for the counters
  logic result_failed;

  assign result_failed = result_data[46:44] == STATUS_TAG_ERROR || result_data[46:44] == STATUS_BAD_QUERY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_taken <= 1'b0;
      result_error <= 1'b0;
    end else begin
      result_taken <= result_valid && result_ready;
      result_error <= result_valid && result_ready && result_failed;
    end
  end

endmodule
