# Leakage recovery on a level's routed database, sourced by the level's leakage.tcl after its
# settings, with leakage_margin (the setup slack in ps that a cell must keep to go to RVT) and
# leakage_slew (the slew in ps that no pin behind an RVT cell may exceed)
#
# An RVT cell has the footprint, pins and blockages of its LVT twin, so the swap needs no new wires.
# Flops, clock gates and every cell on a clock net stay LVT, because a slower cell there would move
# its sinks after the tree was built. SLVT cells, which repair chose for the slowest paths, stay.

read_db $build_dir/4_eco.odb
set ::clock_tree_built 1
read_sdc $mode_sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
read_spef [extract_open 4_eco]

set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
puts [format "leakage: before, setup %.1f ps, hold %.1f ps" $setup_before $hold_before]

# Candidates
# LVT logic cells whose every pin lies on a data net, with the setup slack of the worst path
# through them at the slow corner. Spare cells are kept as placed for metal-only changes.
proc on_clock_net {inst} {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc rvt_twin {master_name} {
  if {![regexp {^(.*)_ASAP7_75t_L$} $master_name -> stem]} {
    return ""
  }
  return [[ord::get_db] findMaster ${stem}_ASAP7_75t_R]
}

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP|TIE|DFF|SDF|ICG|DLL|DHL)} $name]} {
    continue
  }
  if {[$inst isDoNotTouch] || [on_clock_net $inst]} {
    continue
  }
  set twin [rvt_twin $name]
  if {$twin eq "" || $twin eq "NULL"} {
    continue
  }
  set slack ""
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && ($slack eq "" || $pin_slack < $slack)} {
      set slack $pin_slack
    }
  }
  if {$slack ne "" && $slack >= $leakage_margin} {
    lappend candidates [list $inst $name $twin $slack]
  }
}
puts "leakage: [llength $candidates] LVT cells keep at least $leakage_margin ps of setup slack"

# Swap, then take back the swapped cells of every path that falls below the margin
foreach candidate $candidates {
  lassign $candidate inst name twin slack
  $inst swapMaster $twin
}
set swapped [dict create]
foreach candidate $candidates {
  dict set swapped [[lindex $candidate 0] getName] $candidate
}
for {set round 0} {$round < 20} {incr round} {
  set returned 0
  foreach path [find_timing_paths -path_delay max -group_path_count 20000 -slack_max $leakage_margin] {
    foreach point [get_property $path points] {
      set cell [get_full_name [get_property [get_property $point pin] instance]]
      if {[dict exists $swapped $cell]} {
        lassign [dict get $swapped $cell] inst name
        $inst swapMaster [[ord::get_db] findMaster $name]
        dict unset swapped $cell
        incr returned
      }
    }
  }
  puts [format "leakage: round %d, %d cells back to LVT, setup %.1f ps" $round $returned [worst_slack -max]]
  if {$returned == 0} {
    break
  }
}

# Slew
# An RVT driver gives slower edges. A swapped cell whose net reaches a pin with more than
# leakage_slew (ps) at the slow corner goes back to LVT. Case analysis holds scan_en in the
# functional constraints, which leaves its buffer tree without slews, so it is lifted here.
unset_case_analysis [get_ports scan_en]
set slow_returned 0
dict for {cell candidate} $swapped {
  lassign $candidate inst name
  set slow 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set slew [get_property [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"] slew_max]
      if {$slew ne "" && $slew > $leakage_slew} {
        set slow 1
      }
    }
  }
  if {$slow} {
    $inst swapMaster [[ord::get_db] findMaster $name]
    dict unset swapped $cell
    incr slow_returned
  }
}
puts "leakage: $slow_returned cells back to LVT for slew over $leakage_slew ps"
read_sdc $mode_sdc
puts "leakage: [dict size $swapped] cells moved to RVT"

set setup_after [worst_slack -max]
set hold_after [worst_slack -min]
puts [format "leakage: after, setup %.1f ps, hold %.1f ps" $setup_after $hold_after]

write_db $build_dir/4_leakage.odb
write_def $build_dir/4_leakage.def
report_stage $build_dir 4_leakage
