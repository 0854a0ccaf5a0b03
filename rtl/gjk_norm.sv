// NORM of a vector: one common shift brings its largest component to 23 significant bits.
// The caller supplies the OR of the three magnitudes, whose leading zeros lz give the bit length L = WIDTH - lz
// of the largest one. Each component times 2^(23 - L) is then the component shifted left by lz and cut below
// bit WIDTH - 23, which rounds toward minus infinity, and -2^23 is clamped to -(2^23 - 1).
module gjk_norm #(
  parameter int WIDTH = 42
) (
  input  logic signed [WIDTH-1:0] in_x,
  input  logic signed [WIDTH-1:0] in_y,
  input  logic signed [WIDTH-1:0] in_z,
  input  logic [WIDTH-1:0] magnitude,
  output logic signed [23:0] out_x,
  output logic signed [23:0] out_y,
  output logic signed [23:0] out_z,
  output logic zero
);

  localparam int SCAN = 64;

  logic [SCAN-1:0] scan [7];
  logic [5:0] leading_zeros;
  logic signed [WIDTH:0] shifted_x;
  logic signed [WIDTH:0] shifted_y;
  logic signed [WIDTH:0] shifted_z;

  assign zero = magnitude == '0;

  // leading zeros, halving the window each stage
  assign scan[0] = {magnitude, {(SCAN - WIDTH){1'b0}}};

  for (genvar stage = 0; stage < 6; stage++) begin : g_count
    localparam int SPAN = SCAN >> (stage + 1);

    assign leading_zeros[5-stage] = scan[stage][SCAN-1 -: SPAN] == '0;
    assign scan[stage+1] = leading_zeros[5-stage] ? scan[stage] << SPAN : scan[stage];
  end

  // |v| < 2^L, so v * 2^lz fits in WIDTH + 1 bits
  assign shifted_x = (WIDTH + 1)'(in_x) <<< leading_zeros;
  assign shifted_y = (WIDTH + 1)'(in_y) <<< leading_zeros;
  assign shifted_z = (WIDTH + 1)'(in_z) <<< leading_zeros;

  // only -2^23 can need the clamp
  always_comb begin
    out_x = shifted_x[WIDTH -: 24];
    out_y = shifted_y[WIDTH -: 24];
    out_z = shifted_z[WIDTH -: 24];

    if (out_x == 24'sh800000) begin
      out_x = -24'sd8388607;
    end

    if (out_y == 24'sh800000) begin
      out_y = -24'sd8388607;
    end

    if (out_z == 24'sh800000) begin
      out_z = -24'sd8388607;
    end
  end

endmodule
