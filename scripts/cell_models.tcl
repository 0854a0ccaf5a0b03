# Verilog models of the kit's LVT, SLVT and RVT cells from their Liberty functions, for gate-level simulation
#   CELL_MODELS=OUT.v yosys -c scripts/cell_models.tcl

# Liberty gives the clock gates no function, so read_liberty leaves them out and tb/models and
# tests/models hold the models of those in use.

set platform $::env(FLOW_HOME)/platforms/asap7
set library_dates [dict create AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120]
foreach vt {LVT SLVT RVT} {
  dict for {group date} $library_dates {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_$date.lib
    if {![file exists $lib]} {
      set lib $lib.gz
    }
    yosys read_liberty -ignore_miss_func -overwrite $lib
  }
}
yosys write_verilog -noattr $::env(CELL_MODELS)
