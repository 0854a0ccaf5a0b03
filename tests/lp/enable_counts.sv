// SRAM clock edges and enabled cycles of each cluster, bound into the top testbench of either revision

module enable_counts_macro #(
  parameter int MACRO = 0
) (
  input logic clk,
  input logic macro_clk,
  input logic macro_ce,
  input var real window_start,
  input var real window_end
);

  longint cycles[2] = '{0, 0};
  longint edges[2] = '{0, 0};
  longint enabled[2] = '{0, 0};
  longint unenabled_edges[2] = '{0, 0};
  longint unknown_edges = 0;

  function automatic bit in_window();
    return $realtime >= window_start && $realtime <= window_end;
  endfunction

  // clock cycles, and cycles whose edge finds ce_in high
  always @(posedge clk) begin
    for (int span = 0; span < 2; span++) begin
      if (span == 0 || in_window()) begin
        cycles[span]++;
        if (macro_ce === 1'b1) begin
          enabled[span]++;
        end
      end
    end
  end

  // Edges at the macro's clock pin, and those that find ce_in low. An edge to x is counted apart, since
  // an unknown gate enable gives one.
  always @(posedge macro_clk) begin
    if (macro_clk !== 1'b1) begin
      unknown_edges++;
    end else begin
      for (int span = 0; span < 2; span++) begin
        if (span == 0 || in_window()) begin
          edges[span]++;
          if (macro_ce !== 1'b1) begin
            unenabled_edges[span]++;
          end
        end
      end
    end
  end

  // banks 0 to 3, then the simplex RAM
  final begin
    automatic string name = MACRO < 4 ? $sformatf("bank%0d", MACRO) : "simplex";
    $display("enable_counts: %m %s cycles %0d %0d edges %0d %0d enabled %0d %0d unenabled_edges %0d %0d unknown_edges %0d",
        name, cycles[0], cycles[1], edges[0], edges[1], enabled[0], enabled[1], unenabled_edges[0], unenabled_edges[1],
        unknown_edges);
  end

endmodule

module enable_counts_cluster (
  input logic clk,
  input logic [3:0] bank_clk,
  input logic [3:0] bank_ce,
  input logic simplex_clk,
  input logic simplex_ce
);

  real window_start = 0.0;
  real window_end = 0.0;

  // The window comes from the bench's own figures of an earlier run. Without it both bounds stay at 0 and
  // the window counts stay empty.
  initial begin
    void'($value$plusargs("steady_start_ns=%f", window_start));
    void'($value$plusargs("steady_end_ns=%f", window_end));
  end

  for (genvar bank = 0; bank < 4; bank++) begin : bank_block
    enable_counts_macro #(.MACRO(bank)) u_counts (
      .clk(clk),
      .macro_clk(bank_clk[bank]),
      .macro_ce(bank_ce[bank]),
      .window_start(window_start),
      .window_end(window_end)
    );
  end

  enable_counts_macro #(.MACRO(4)) u_simplex_counts (
    .clk(clk),
    .macro_clk(simplex_clk),
    .macro_ce(simplex_ce),
    .window_start(window_start),
    .window_end(window_end)
  );

endmodule

bind gjk_cluster enable_counts_cluster u_enable_counts (
  .clk(clk),
  .bank_clk({u_bank3.u_ram.clk, u_bank2.u_ram.clk, u_bank1.u_ram.clk, u_bank0.u_ram.clk}),
  .bank_ce({u_bank3.u_ram.ce_in, u_bank2.u_ram.ce_in, u_bank1.u_ram.ce_in, u_bank0.u_ram.ce_in}),
  .simplex_clk(u_simplex.u_ram.clk),
  .simplex_ce(u_simplex.u_ram.ce_in)
);
