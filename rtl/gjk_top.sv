// Top level of the engine: eight clusters, the query dispatcher, the hull broadcast,
// the result merger, the register ring endpoint and the registers.
// Each reset passes its synchronizer and two plain stages. The core reset then takes
// one more register beside each cluster, and the cluster registers it once more, so
// the clusters, the dispatcher, the merger and the hull input run normally from
// edge 6, and the registers from edge 4.
module gjk_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        query_valid,
  input  logic [63:0] query_data,
  output logic        query_ready,
  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_ready,
  input  logic        hull_wr_valid,
  input  logic [9:0]  hull_wr_addr,
  input  logic [63:0] hull_wr_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  localparam int CLUSTERS = 8;

  // core reset
  // Edge 0 is the first edge at which the synchronizer's first stage samples 1.
  // core_rst_n rises at edge 3 (top logic runs from edge 4), each cluster's reset
  // register at edge 4 and its own boundary register at edge 5, and unit_rst_n at
  // edge 5 (dispatcher, hull input and merger run from edge 6). On assertion the
  // port registers clear one edge ahead of the logic behind them, so no transfer is
  // offered at an edge where that logic is in reset.
  logic core_sync_n;
  logic core_stage;
  logic core_rst_n;
  logic late_rst_n;
  logic unit_rst_n;
  logic port_rst_n;

  gjk_reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_sync_n)
  );

  always_ff @(posedge clk) begin
    core_stage <= core_sync_n;
    core_rst_n <= core_stage;
    late_rst_n <= core_rst_n;
    unit_rst_n <= core_stage && late_rst_n;
    port_rst_n <= core_sync_n && late_rst_n;
  end

  // ring reset
  logic ring_sync_n;
  logic ring_stage;
  logic ring_logic_rst_n;

  gjk_reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst_n_out(ring_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    ring_stage <= ring_sync_n;
    ring_logic_rst_n <= ring_stage;
  end

  // query dispatch
  logic                      enable;
  logic                      query_taken;
  logic [CLUSTERS-1:0]       query_credit;
  logic [CLUSTERS-1:0]       cluster_query_valid;
  logic [CLUSTERS-1:0][63:0] cluster_query_data;

  gjk_dispatch #(
    .CLUSTERS(CLUSTERS)
  ) u_dispatch (
    .clk(clk),
    .rst_n(unit_rst_n),
    .port_rst_n(port_rst_n),
    .enable(enable),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_ready(query_ready),
    .query_taken(query_taken),
    .cluster_credit(query_credit),
    .cluster_valid(cluster_query_valid),
    .cluster_data(cluster_query_data)
  );

  // hull broadcast
  logic [CLUSTERS-1:0]       cluster_hull_valid;
  logic [CLUSTERS-1:0][9:0]  cluster_hull_addr;
  logic [CLUSTERS-1:0][63:0] cluster_hull_data;

  gjk_hull_bcast #(
    .CLUSTERS(CLUSTERS)
  ) u_hull_bcast (
    .clk(clk),
    .rst_n(port_rst_n),
    .hull_wr_valid(hull_wr_valid),
    .hull_wr_addr(hull_wr_addr),
    .hull_wr_data(hull_wr_data),
    .cluster_wr_valid(cluster_hull_valid),
    .cluster_wr_addr(cluster_hull_addr),
    .cluster_wr_data(cluster_hull_data)
  );

  // result merge
  logic [CLUSTERS-1:0]       cluster_result_valid;
  logic [CLUSTERS-1:0][63:0] cluster_result_data;
  logic [CLUSTERS-1:0]       result_credit;
  logic                      result_taken;
  logic                      result_error;

  gjk_result_merge #(
    .CLUSTERS(CLUSTERS)
  ) u_result_merge (
    .clk(clk),
    .rst_n(unit_rst_n),
    .port_rst_n(port_rst_n),
    .cluster_valid(cluster_result_valid),
    .cluster_data(cluster_result_data),
    .cluster_credit(result_credit),
    .result_valid(result_valid),
    .result_data(result_data),
    .result_ready(result_ready),
    .result_taken(result_taken),
    .result_error(result_error)
  );

  // register ring
  logic        access_req;
  logic        access_write;
  logic [5:0]  access_index;
  logic [31:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;
  logic [1:0]  access_status;

  gjk_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .rst_n(ring_logic_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access_req(access_req),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .access_status(access_status),
    .core_rst_n(core_rst_n)
  );

  // registers
  logic [CLUSTERS-1:0] perf_step;
  logic [CLUSTERS-1:0] perf_busy;
  logic [7:0]          cfg_iter_cap;
  logic [15:0]         cfg_tolerance;

  gjk_regs #(
    .CLUSTERS(CLUSTERS)
  ) u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .access_req(access_req),
    .access_write(access_write),
    .access_index(access_index),
    .access_wdata(access_wdata),
    .access_ack(access_ack),
    .access_rdata(access_rdata),
    .access_status(access_status),
    .ring_rst_n(ring_logic_rst_n),
    .query_taken(query_taken),
    .result_taken(result_taken),
    .result_error(result_error),
    .perf_step(perf_step),
    .perf_busy(perf_busy),
    .enable(enable),
    .cfg_iter_cap(cfg_iter_cap),
    .cfg_tolerance(cfg_tolerance)
  );

  // clusters
  for (genvar i = 0; i < CLUSTERS; i++) begin : cluster
    // registers beside the cluster pins
    logic        reset_n;
    logic [7:0]  iter_cap;
    logic [15:0] tolerance;
    logic        step;
    logic        busy;

    always_ff @(posedge clk) begin
      reset_n <= core_rst_n;
      iter_cap <= cfg_iter_cap;
      tolerance <= cfg_tolerance;
    end

    always_ff @(posedge clk) begin
      if (!unit_rst_n) begin
        perf_step[i] <= 1'b0;
        perf_busy[i] <= 1'b0;
      end else begin
        perf_step[i] <= step;
        perf_busy[i] <= busy;
      end
    end

    // scan_en stays unregistered: a register on it would be a scan flop in shift mode
    gjk_cluster u_cluster (
      .clk(clk),
      .rst_n(reset_n),
      .query_valid(cluster_query_valid[i]),
      .query_data(cluster_query_data[i]),
      .query_credit(query_credit[i]),
      .result_valid(cluster_result_valid[i]),
      .result_data(cluster_result_data[i]),
      .result_credit(result_credit[i]),
      .hull_wr_valid(cluster_hull_valid[i]),
      .hull_wr_addr(cluster_hull_addr[i]),
      .hull_wr_data(cluster_hull_data[i]),
      .cfg_iter_cap(iter_cap),
      .cfg_tolerance(tolerance),
      .perf_step(step),
      .perf_busy(busy),
      .scan_en(scan_en),
      .scan_in(scan_in[2*i+1:2*i]),
      .scan_out(scan_out[2*i+1:2*i])
    );
  end

  // The top's own chains are stitched in layout, and the clusters' pass straight through.
  assign scan_out[17:16] = 2'b00;

endmodule
