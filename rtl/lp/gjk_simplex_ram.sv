// Simplex state of the low-power revision: one 128x64 macro behind its own clock gate
module gjk_simplex_ram (
  input  logic clk,
  input  logic clock_enable,
  input  logic test_enable,
  input  logic enable,
  input  logic write,
  input  logic [6:0] address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic ram_clk;

  gjk_clock_gate u_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_enable),
    .gated_clk(ram_clk)
  );

  fakeram7_128x64 u_ram (
    .clk(ram_clk),
    .ce_in(enable),
    .we_in(write),
    .addr_in(address),
    .wd_in(write_data),
    .rd_out(read_data)
  );

endmodule
