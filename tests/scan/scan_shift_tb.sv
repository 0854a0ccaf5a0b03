// Shifts a random pattern through every scan chain of a stitched netlist and checks that each
// chain returns it after its length, inverted once for every inversion on the way.
module scan_shift_tb;

  parameter bit TOP = 1'b0;
  localparam int CHAINS = TOP ? 18 : 2;
  localparam int EXTRA_CYCLES = 256;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int lengths [CHAINS];
  int inversions [CHAINS];
  int cycles;
  int chains;
  bit [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  int errors = 0;

  // shift clock, 10 ns
  always #5 clk = ~clk;

  // The resets are held inactive and every functional input is held low, as in shift mode.
  if (TOP) begin : top_level
    gjk_top dut (
      .clk(clk),
      .rst_n(1'b1),
      .query_valid(1'b0),
      .query_data(64'd0),
      .query_ready(),
      .result_valid(),
      .result_data(),
      .result_ready(1'b0),
      .hull_wr_valid(1'b0),
      .hull_wr_addr(10'd0),
      .hull_wr_data(64'd0),
      .ring_clk(clk),
      .ring_rst_n(1'b1),
      .ring_in_valid(1'b0),
      .ring_in_data(8'd0),
      .ring_out_valid(),
      .ring_out_data(),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end else begin : cluster_level
    gjk_cluster dut (
      .clk(clk),
      .rst_n(1'b1),
      .query_valid(1'b0),
      .query_data(64'd0),
      .query_credit(),
      .result_valid(),
      .result_data(),
      .result_credit(1'b0),
      .hull_wr_valid(1'b0),
      .hull_wr_addr(10'd0),
      .hull_wr_data(64'd0),
      .cfg_iter_cap(8'd0),
      .cfg_tolerance(16'd0),
      .perf_step(),
      .perf_busy(),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out)
    );
  end

  function automatic string polarity(bit invert);
    return invert ? "inverted" : "not inverted";
  endfunction

  // Diagnosis of a failing chain: the length and polarity near the expected ones that match.
  function automatic void report_nearest(int chain);
    for (int length = lengths[chain] - EXTRA_CYCLES / 2; length <= lengths[chain] + EXTRA_CYCLES / 2; length++) begin
      for (int invert = 0; invert < 2; invert++) begin
        bit same;
        same = 1'b1;
        for (int cycle = lengths[chain] + EXTRA_CYCLES / 2; cycle < cycles; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - length][chain] ^ invert[0])) begin
            same = 1'b0;
          end
        end
        if (same) begin
          $display("scan_shift: chain %0d returns the pattern after %0d cycles, %s", chain, length,
                   polarity(invert[0]));
        end
      end
    end
  endfunction

  initial begin
    // chain figures from the netlist
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan_shift: expected +chains=%0d from the chain trace", CHAINS);
    end
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])
          || !$value$plusargs($sformatf("inversions%0d=%%d", chain), inversions[chain])) begin
        $fatal(1, "scan_shift: no length or inversion count for chain %0d", chain);
      end
      if (lengths[chain] < 1) begin
        $fatal(1, "scan_shift: chain %0d has %0d flops", chain, lengths[chain]);
      end
      if (lengths[chain] > cycles) begin
        cycles = lengths[chain];
      end
    end
    cycles += EXTRA_CYCLES;

    // shift
    // Each cycle a new bit goes in after the falling edge and the output is sampled before the
    // next rising edge, so a bit sent in cycle t is seen in cycle t + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      scan_in = CHAINS'({$urandom, $urandom});
      sent.push_back(scan_in);
    end

    // compare
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int first_bad;
      bit invert;
      mismatches = 0;
      first_bad = -1;
      invert = inversions[chain][0];
      for (int cycle = lengths[chain]; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - lengths[chain]][chain] ^ invert)) begin
          mismatches++;
          if (first_bad < 0) begin
            first_bad = cycle;
          end
        end
      end
      if (mismatches > 0) begin
        $display("scan_shift: FAIL chain %0d (%0d flops, %0d inversions): %0d of %0d bits wrong, first in cycle %0d",
                 chain, lengths[chain], inversions[chain], mismatches, cycles - lengths[chain], first_bad);
        report_nearest(chain);
        errors++;
      end else begin
        $display("scan_shift: chain %0d passes, %0d flops, %s", chain, lengths[chain],
                 polarity(invert));
      end
    end

    if (errors > 0) begin
      $fatal(1, "scan_shift: %0d of %0d chains fail", errors, CHAINS);
    end
    $display("scan_shift: PASS %0d chains", CHAINS);
    $finish;
  end

endmodule
