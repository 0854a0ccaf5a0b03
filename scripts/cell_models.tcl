# Verilog models of the kit's LVT and SLVT cells from their Liberty functions, for gate-level simulation
#   CELL_MODELS=OUT.v yosys -c scripts/cell_models.tcl

# Liberty gives the clock gate no function, so read_liberty leaves it out and tb/models holds
# its model.

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dates [dict create AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120]
foreach vt {LVT SLVT} {
  dict for {group date} $library_dates {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib
    if {![file exists $lib]} {
      set lib $lib.gz
    }
    yosys read_liberty -ignore_miss_func -overwrite $lib
  }
}
yosys write_verilog -noattr $::env(CELL_MODELS)
