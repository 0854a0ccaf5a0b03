// Lockstep of each low-power cluster against a base cluster on the same inputs, bound into the top testbench

// accesses of one SRAM in both revisions
module lockstep_macro #(
  parameter string NAME = "",
  parameter int ADDRESS_BITS = 8
) (
  input logic clk,
  input logic active,

  input logic base_clk,
  input logic base_ce,
  input logic base_we,
  input logic [ADDRESS_BITS-1:0] base_addr,
  input logic [63:0] base_wd,
  input logic [63:0] base_rd,

  input logic lp_clk,
  input logic lp_ce,
  input logic lp_we,
  input logic [ADDRESS_BITS-1:0] lp_addr,
  input logic [63:0] lp_wd,
  input logic [63:0] lp_rd
);

  typedef struct packed {
    logic we;
    logic [ADDRESS_BITS-1:0] addr;
    logic [63:0] wd;
  } access_t;

  logic base_seen = 1'b0;
  logic lp_seen = 1'b0;
  access_t base_access;
  access_t lp_access;
  longint accesses = 0;
  int errors = 0;
  string path = $sformatf("%m");

  // enabled edges
  always @(posedge base_clk) begin
    if (base_ce === 1'b1) begin
      base_seen = 1'b1;
      base_access = '{base_we, base_addr, base_wd};
    end
  end

  always @(posedge lp_clk) begin
    if (lp_clk === 1'b1 && lp_ce === 1'b1) begin
      lp_seen = 1'b1;
      lp_access = '{lp_we, lp_addr, lp_wd};
    end
  end

  // The write data is compared only on writes, because a read leaves it unused.
  always @(negedge clk) begin
    if (active) begin
      if (base_seen !== lp_seen) begin
        report($sformatf("enabled edge in %s revision only", base_seen ? "base" : "low-power"));
      end else if (base_seen && (base_access.we !== lp_access.we || base_access.addr !== lp_access.addr
          || (base_access.we && base_access.wd !== lp_access.wd))) begin
        report($sformatf("access differs: we %b addr %0h wd %h in base, we %b addr %0h wd %h in low-power",
            base_access.we, base_access.addr, base_access.wd, lp_access.we, lp_access.addr, lp_access.wd));
      end
      if (base_rd !== lp_rd) begin
        report($sformatf("read data %h in base, %h in low-power", base_rd, lp_rd));
      end
      if (base_seen) begin
        accesses++;
      end
    end
    base_seen = 1'b0;
    lp_seen = 1'b0;
  end

  function automatic void report(input string message);
    errors++;
    if (errors <= 5) begin
      $display("lockstep: FAIL at %0.3f ns in %s (%s): %s", $realtime, path, NAME, message);
    end
  endfunction

endmodule

module lockstep_cluster (
  input logic clk,
  input logic rst_n,
  input logic reset_n,
  input logic query_valid,
  input logic [63:0] query_data,
  input logic result_credit,
  input logic hull_wr_valid,
  input logic [9:0] hull_wr_addr,
  input logic [63:0] hull_wr_data,
  input logic [7:0] cfg_iter_cap,
  input logic [15:0] cfg_tolerance,
  input logic scan_en,
  input logic [1:0] scan_in,

  input logic query_credit,
  input logic result_valid,
  input logic [63:0] result_data,
  input logic perf_step,
  input logic perf_busy,
  input logic [1:0] scan_out,

  input logic [3:0] bank_clk,
  input logic [3:0] bank_ce,
  input logic [3:0] bank_we,
  input logic [3:0][7:0] bank_addr,
  input logic [3:0][63:0] bank_wd,
  input logic [3:0][63:0] bank_rd,
  input logic simplex_clk,
  input logic simplex_ce,
  input logic simplex_we,
  input logic [6:0] simplex_addr,
  input logic [63:0] simplex_wd,
  input logic [63:0] simplex_rd
);

  logic base_query_credit;
  logic base_result_valid;
  logic [63:0] base_result_data;
  logic base_perf_step;
  logic base_perf_busy;
  logic [1:0] base_scan_out;
  logic active;
  longint cycles = 0;
  int errors = 0;

  gjk_cluster_base u_base (
    .clk(clk),
    .rst_n(rst_n),
    .query_valid(query_valid),
    .query_data(query_data),
    .query_credit(base_query_credit),
    .result_valid(base_result_valid),
    .result_data(base_result_data),
    .result_credit(result_credit),
    .hull_wr_valid(hull_wr_valid),
    .hull_wr_addr(hull_wr_addr),
    .hull_wr_data(hull_wr_data),
    .cfg_iter_cap(cfg_iter_cap),
    .cfg_tolerance(cfg_tolerance),
    .perf_step(base_perf_step),
    .perf_busy(base_perf_busy),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(base_scan_out)
  );

  // Outputs and accesses are compared only while the registered reset of both clusters is released.
  assign active = reset_n === 1'b1 && u_base.reset_n === 1'b1;

  // output ports
  always @(negedge clk) begin
    if (active) begin
      cycles++;
      if ({base_query_credit, base_result_valid, base_result_data, base_perf_step, base_perf_busy, base_scan_out}
          !== {query_credit, result_valid, result_data, perf_step, perf_busy, scan_out}) begin
        errors++;
        if (errors <= 5) begin
          $display("lockstep: FAIL at %0.3f ns in %m: outputs credit %b valid %b data %h step %b busy %b in base, credit %b valid %b data %h step %b busy %b in low-power",
              $realtime, base_query_credit, base_result_valid, base_result_data, base_perf_step, base_perf_busy,
              query_credit, result_valid, result_data, perf_step, perf_busy);
        end
      end
    end
  end

  // SRAMs
  lockstep_macro #(.NAME("bank 0"), .ADDRESS_BITS(8)) u_bank0 (
    .clk(clk), .active(active),
    .base_clk(u_base.u_bank0.u_ram.clk), .base_ce(u_base.u_bank0.u_ram.ce_in), .base_we(u_base.u_bank0.u_ram.we_in),
    .base_addr(u_base.u_bank0.u_ram.addr_in), .base_wd(u_base.u_bank0.u_ram.wd_in), .base_rd(u_base.u_bank0.u_ram.rd_out),
    .lp_clk(bank_clk[0]), .lp_ce(bank_ce[0]), .lp_we(bank_we[0]), .lp_addr(bank_addr[0]), .lp_wd(bank_wd[0]),
    .lp_rd(bank_rd[0])
  );

  lockstep_macro #(.NAME("bank 1"), .ADDRESS_BITS(8)) u_bank1 (
    .clk(clk), .active(active),
    .base_clk(u_base.u_bank1.u_ram.clk), .base_ce(u_base.u_bank1.u_ram.ce_in), .base_we(u_base.u_bank1.u_ram.we_in),
    .base_addr(u_base.u_bank1.u_ram.addr_in), .base_wd(u_base.u_bank1.u_ram.wd_in), .base_rd(u_base.u_bank1.u_ram.rd_out),
    .lp_clk(bank_clk[1]), .lp_ce(bank_ce[1]), .lp_we(bank_we[1]), .lp_addr(bank_addr[1]), .lp_wd(bank_wd[1]),
    .lp_rd(bank_rd[1])
  );

  lockstep_macro #(.NAME("bank 2"), .ADDRESS_BITS(8)) u_bank2 (
    .clk(clk), .active(active),
    .base_clk(u_base.u_bank2.u_ram.clk), .base_ce(u_base.u_bank2.u_ram.ce_in), .base_we(u_base.u_bank2.u_ram.we_in),
    .base_addr(u_base.u_bank2.u_ram.addr_in), .base_wd(u_base.u_bank2.u_ram.wd_in), .base_rd(u_base.u_bank2.u_ram.rd_out),
    .lp_clk(bank_clk[2]), .lp_ce(bank_ce[2]), .lp_we(bank_we[2]), .lp_addr(bank_addr[2]), .lp_wd(bank_wd[2]),
    .lp_rd(bank_rd[2])
  );

  lockstep_macro #(.NAME("bank 3"), .ADDRESS_BITS(8)) u_bank3 (
    .clk(clk), .active(active),
    .base_clk(u_base.u_bank3.u_ram.clk), .base_ce(u_base.u_bank3.u_ram.ce_in), .base_we(u_base.u_bank3.u_ram.we_in),
    .base_addr(u_base.u_bank3.u_ram.addr_in), .base_wd(u_base.u_bank3.u_ram.wd_in), .base_rd(u_base.u_bank3.u_ram.rd_out),
    .lp_clk(bank_clk[3]), .lp_ce(bank_ce[3]), .lp_we(bank_we[3]), .lp_addr(bank_addr[3]), .lp_wd(bank_wd[3]),
    .lp_rd(bank_rd[3])
  );

  lockstep_macro #(.NAME("simplex"), .ADDRESS_BITS(7)) u_simplex (
    .clk(clk), .active(active),
    .base_clk(u_base.u_simplex.u_ram.clk), .base_ce(u_base.u_simplex.u_ram.ce_in),
    .base_we(u_base.u_simplex.u_ram.we_in), .base_addr(u_base.u_simplex.u_ram.addr_in),
    .base_wd(u_base.u_simplex.u_ram.wd_in), .base_rd(u_base.u_simplex.u_ram.rd_out),
    .lp_clk(simplex_clk), .lp_ce(simplex_ce), .lp_we(simplex_we), .lp_addr(simplex_addr), .lp_wd(simplex_wd),
    .lp_rd(simplex_rd)
  );

  final begin
    automatic int failures = errors + u_bank0.errors + u_bank1.errors + u_bank2.errors + u_bank3.errors
        + u_simplex.errors;
    if (failures == 0) begin
      $display("lockstep: PASS %m: %0d cycles, SRAM accesses %0d %0d %0d %0d (banks) %0d (simplex)", cycles,
          u_bank0.accesses, u_bank1.accesses, u_bank2.accesses, u_bank3.accesses, u_simplex.accesses);
    end else begin
      $display("lockstep: FAIL %m: %0d differences in %0d cycles", failures, cycles);
    end
  end

endmodule

bind gjk_cluster lockstep_cluster u_lockstep (
  .clk(clk),
  .rst_n(rst_n),
  .reset_n(reset_n),
  .query_valid(query_valid),
  .query_data(query_data),
  .result_credit(result_credit),
  .hull_wr_valid(hull_wr_valid),
  .hull_wr_addr(hull_wr_addr),
  .hull_wr_data(hull_wr_data),
  .cfg_iter_cap(cfg_iter_cap),
  .cfg_tolerance(cfg_tolerance),
  .scan_en(scan_en),
  .scan_in(scan_in),
  .query_credit(query_credit),
  .result_valid(result_valid),
  .result_data(result_data),
  .perf_step(perf_step),
  .perf_busy(perf_busy),
  .scan_out(scan_out),
  .bank_clk({u_bank3.u_ram.clk, u_bank2.u_ram.clk, u_bank1.u_ram.clk, u_bank0.u_ram.clk}),
  .bank_ce({u_bank3.u_ram.ce_in, u_bank2.u_ram.ce_in, u_bank1.u_ram.ce_in, u_bank0.u_ram.ce_in}),
  .bank_we({u_bank3.u_ram.we_in, u_bank2.u_ram.we_in, u_bank1.u_ram.we_in, u_bank0.u_ram.we_in}),
  .bank_addr({u_bank3.u_ram.addr_in, u_bank2.u_ram.addr_in, u_bank1.u_ram.addr_in, u_bank0.u_ram.addr_in}),
  .bank_wd({u_bank3.u_ram.wd_in, u_bank2.u_ram.wd_in, u_bank1.u_ram.wd_in, u_bank0.u_ram.wd_in}),
  .bank_rd({u_bank3.u_ram.rd_out, u_bank2.u_ram.rd_out, u_bank1.u_ram.rd_out, u_bank0.u_ram.rd_out}),
  .simplex_clk(u_simplex.u_ram.clk),
  .simplex_ce(u_simplex.u_ram.ce_in),
  .simplex_we(u_simplex.u_ram.we_in),
  .simplex_addr(u_simplex.u_ram.addr_in),
  .simplex_wd(u_simplex.u_ram.wd_in),
  .simplex_rd(u_simplex.u_ram.rd_out)
);
