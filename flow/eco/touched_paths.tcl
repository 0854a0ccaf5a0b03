# Slack at the registers that the metal-only change rewires, before and after it
# One session a corner: setup at SS and hold at FF, in the function mode. Runs on a final top
# database (BUILD_DIR) and writes reports/eco_paths_CORNER.rpt.

set script [file normalize [info script]]
if {![info exists ::env(PATHS_CORNER)]} {
  foreach corner {SS FF} {
    set ::env(PATHS_CORNER) $corner
    exec [info nameofexecutable] -exit -no_init $script >@ stdout 2>@ stderr
  }
  exit
}
set corner $::env(PATHS_CORNER)
set ::env(CORNERS) $corner
source [file dirname $script]/../gjk_top/setup.tcl

read_db $build_dir/5_final.odb
set ::clock_tree_built 1
read_sdc constraints/gjk_top.func.sdc
read_spef $build_dir/5_final.$corner.spef

set check [expr {$corner eq "SS" ? "max" : "min"}]
set registers {u_regs.access_rdata[0]$_DFFE_PP_ u_regs.access_rdata[1]$_DFFE_PP_ \
  u_regs.cfg_iter_cap[4]$_SDFFE_PP0P_ u_regs.cfg_iter_cap[5]$_SDFFE_PP1P_}
set file [open $build_dir/reports/eco_paths_$corner.rpt w]
foreach register $registers {
  set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $register]/D"]
  if {$pin eq ""} {
    error "touched_paths: no D pin of $register"
  }
  set path [find_timing_paths -to $pin -path_delay $check]
  set slack [get_property $path slack]
  set line [format "%-40s %s %s slack %8.1f ps" $register $corner [expr {$check eq "max" ? "setup" : "hold"}] $slack]
  puts $line
  puts $file $line
}
close $file
