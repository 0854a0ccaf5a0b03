# Wire parasitics of a placed level estimated from its DEF, for flat timing before routing
#   LEVEL=gjk_top|gjk_cluster DEF=.. SPEF=.. BUILD_DIR=.. CLUSTER_DIR=.. openroad -exit scripts/estimate_spef.tcl

if {[catch {
  set ::settings_only 1
  source flow/$::env(LEVEL)/setup.tcl
  foreach lef $lef_files {
    read_lef $lef
  }

  # The slow corner's cell views give the units; the wires are the same at every corner.
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
    read_liberty $lib
  }
  read_def $::env(DEF)

  # The kit's layer and wire resistance and capacitance, as the flow estimates them.
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(SPEF)
} message]} {
  puts "estimate_spef: FAIL could not estimate the wires of $::env(DEF): $message\n$::errorInfo"
  exit 2
}
puts "estimate_spef: wires of $::env(DEF) estimated from placement in $::env(SPEF)"
