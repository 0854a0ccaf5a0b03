# Timing ECO on a level's routed database, sourced by the level's eco.tcl after its settings, with
# eco_clock_layer (the clock wire estimate) and eco_top_layer (the highest signal layer)

read_db $build_dir/4_route.odb
set ::clock_tree_built 1
read_sdc $mode_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $eco_clock_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Slack on the routed wires
# Hold is repaired to eco_hold_margin over the target, which the level sets. At the top the cluster
# stands in by its timing views. A routed database that needs no repair is copied as it is.
set setup_margin 0
set hold_margin $eco_hold_margin
read_spef [extract_open 4_route]
if {[llength [info procs guard_port_hold]]} {
  guard_port_hold
}
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "eco: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

if {$setup_before >= $setup_margin && $hold_before >= $hold_margin} {
  puts "eco: nothing to repair, the database stays as routed"
  foreach kind {odb def} {
    file copy -force $build_dir/4_route.$kind $build_dir/4_eco.$kind
    file mtime $build_dir/4_eco.$kind [clock seconds]
  }
  exit
}

# Cells and nets before the repair
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

# Net pins by name, to find the nets that the repair touched
proc net_pins {net} {
  set pins {}
  foreach pin [$net getITerms] {
    lappend pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  return [lsort $pins]
}

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair
# Fill and decap come out first, so that new and resized cells find room.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin
if {[llength [info procs eco_level_repair]]} {
  eco_level_repair
}

# Legalize the new and resized cells only
# Every other cell is locked for the detailed placer and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of touched nets
# A net is routed again when its pins changed or one of its cells is new, resized or moved.
set touched_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]
      || [dict get $places $name] ne [$inst getLocation]} {
    dict set touched_cells $name 1
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set touched [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach pin [$net getITerms] {
    if {[dict exists $touched_cells [[$pin getInst] getName]]} {
      set touched 1
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched_cells] cells new, resized or moved, wires of $rerouted nets removed"
global_route -end_incremental

# Decap and filler
# Fill came out with the repair and goes back the same way as in the route stage, so rows that the
# repair did not touch get the same cells as before.
source $flow_dir/common/fill.tcl
place_decap

# Detailed route of the touched nets
# In a crowded spine the router can leave a few violations after the repair. The signal nets named
# in them then lose their wires and are routed again, up to three more times.
set drc_report $build_dir/reports/4_eco_drc.rpt
for {set round 0} {$round < 4} {incr round} {
  detailed_route -bottom_routing_layer M2 -top_routing_layer $eco_top_layer -output_drc $drc_report -verbose 1
  set file [open $drc_report]
  set text [read $file]
  close $file
  set violations [regexp -all {violation type:} $text]
  puts "eco: $violations detailed route violations"
  if {$violations == 0 || $round == 3} {
    break
  }
  set nets {}
  foreach {whole sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach {whole name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch $nets $name] < 0} {
        lappend nets $name
      }
    }
  }
  global_route -start_incremental
  foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "eco: round [expr {$round + 1}], wires of [llength $nets] nets in violations routed again"
}
check_placement -verbose

# Database before extraction
write_db $build_dir/4_eco.odb
write_def $build_dir/4_eco.def

# Slack after the repair
read_spef [extract_open 4_eco]
puts [format "eco: after, setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
report_stage $build_dir 4_eco
