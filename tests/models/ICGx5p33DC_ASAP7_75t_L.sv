// Simulation model of the kit's clock gate that repair can size an SRAM clock gate to in the
// low-power revision: enable latched while the clock is low
module ICGx5p33DC_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
