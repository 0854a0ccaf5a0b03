# Derates, port drivers and clock propagation shared by both levels and modes

# clock tree
# Before the tree is built the clocks are ideal; the flow sets ::clock_tree_built and reads the file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM derate
# The SRAM views are typical only, so their delays carry twice the usual margin. Only sessions that
# read the SRAM views (the cluster, or a flat top) have these cells.
set sram_cells [get_lib_cells -quiet */fakeram*]
if {[llength $sram_cells]} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# port drivers
# Timing views of a hardened block are written without these lines (::views_without_drivers set),
# because a driving cell on the clock port would be counted into every arc of the view.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
