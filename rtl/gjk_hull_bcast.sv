// Hull write broadcast from the south pins to all eight clusters.
// The input register sits right above the pins and leaves reset together with the
// clusters' last reset stage, so every write it takes lands in a running cluster.
// A register at the west end of the spine and one beside each cluster's pins follow.
// That is two stages after the pins against the query path's three, so a query
// taken one edge after a write always sees it.
module gjk_hull_bcast #(
  parameter int CLUSTERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      hull_wr_valid,
  input  logic [9:0]                hull_wr_addr,
  input  logic [63:0]               hull_wr_data,
  output logic [CLUSTERS-1:0]       cluster_wr_valid,
  output logic [CLUSTERS-1:0][9:0]  cluster_wr_addr,
  output logic [CLUSTERS-1:0][63:0] cluster_wr_data
);

  // pin register
  logic        pin_valid;
  logic [9:0]  pin_addr;
  logic [63:0] pin_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= hull_wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_addr <= hull_wr_addr;
    pin_data <= hull_wr_data;
  end

  // The tree registers have no reset and drain on their own, so a write that the
  // pin register took before the reset reached it still lands in every cluster.

  // spine root at the west column
  logic        root_valid;
  logic [9:0]  root_addr;
  logic [63:0] root_data;

  always_ff @(posedge clk) begin
    root_valid <= pin_valid;
    root_addr <= pin_addr;
    root_data <= pin_data;
  end

  // leaf register beside each cluster
  always_ff @(posedge clk) begin
    cluster_wr_valid <= {CLUSTERS{root_valid}};
    cluster_wr_addr <= {CLUSTERS{root_addr}};
    cluster_wr_data <= {CLUSTERS{root_data}};
  end

endmodule
