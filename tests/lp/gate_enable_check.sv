// Gate enable of one SRAM against its macro's chip enable, bound into the low-power cluster
module gate_enable_check (
  input logic macro_enable,
  input logic gate_enable
);

  // an enabled macro cycle must find its clock gate open
  always_comb begin
    assert (!macro_enable || gate_enable);
  end

  always_comb begin
    cover (macro_enable);
  end

endmodule

// The pins are those of the macro and of the gating cell, so the wiring of each wrapper is checked as
// well as the decode.
bind gjk_cluster gate_enable_check u_bank0_gate_check (
  .macro_enable(u_bank0.u_ram.ce_in),
  .gate_enable(u_bank0.u_gate.u_cell.ENA)
);

bind gjk_cluster gate_enable_check u_bank1_gate_check (
  .macro_enable(u_bank1.u_ram.ce_in),
  .gate_enable(u_bank1.u_gate.u_cell.ENA)
);

bind gjk_cluster gate_enable_check u_bank2_gate_check (
  .macro_enable(u_bank2.u_ram.ce_in),
  .gate_enable(u_bank2.u_gate.u_cell.ENA)
);

bind gjk_cluster gate_enable_check u_bank3_gate_check (
  .macro_enable(u_bank3.u_ram.ce_in),
  .gate_enable(u_bank3.u_gate.u_cell.ENA)
);

bind gjk_cluster gate_enable_check u_simplex_gate_check (
  .macro_enable(u_simplex.u_ram.ce_in),
  .gate_enable(u_simplex.u_gate.u_cell.ENA)
);
