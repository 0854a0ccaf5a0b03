# Scan links and hold at the clock tree stage
# Reads a level's 3_cts database (LEVEL, the cluster by default), takes the hold buffers that the
# tree stage's repair inserted out
# again in memory, and times every scan input (SI) at the one corner loaded (CORNERS=FF). For each
# link from a flop's QN to the next flop's SI it gives the clock tree stages that both flops share,
# and for each scan input its hold slack without the buffers and the clock reconvergence credit of
# its worst hold path. The database is not written. Prints lines that start with "scan_links:" and
# the table of links by shared stages; LINKS_OUT, if set, gets one line per link.

set links_level gjk_cluster
if {[info exists ::env(LEVEL)]} {
  set links_level $::env(LEVEL)
}
source flow/$links_level/setup.tcl
read_db $build_dir/3_cts.odb
set block [ord::get_db_block]

# Hold buffers of the tree stage
set hold_buffers {}
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    lappend hold_buffers [$inst getName]
  }
}
if {[llength $hold_buffers] == 0} {
  error "scan_links: no hold buffer in $build_dir/3_cts.odb"
}
puts "scan_links: hold buffers taken out: [llength $hold_buffers]"
remove_buffers {*}$hold_buffers

set ::clock_tree_built 1
read_sdc $mode_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer [expr {$links_level eq "gjk_top" ? "M7" : "M5"}]
estimate_parasitics -placement

# Clock path of a pin: the cells that drive its clock, from the root down
proc clock_cells {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength $cells] < 40} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set cells [linsert $cells 0 [$driver getName]]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

# Links
set links {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL"} {
    continue
  }
  set net [$si getNet]
  if {$net eq "NULL"} {
    continue
  }
  set source ""
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set source [$term getInst]
    }
  }
  if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
    continue
  }
  set launch [clock_cells [$source findITerm CLK]]
  set capture [clock_cells [$inst findITerm CLK]]
  set shared 0
  while {$shared < [llength $launch] && $shared < [llength $capture] \
    && [lindex $launch $shared] eq [lindex $capture $shared]} {
    incr shared
  }
  lappend links [list [$inst getName] [$source getName] $shared]
}
if {[llength $links] == 0} {
  error "scan_links: no scan link found"
}

# Worst hold path to each scan input
set si_pins {}
set pin_names {}
foreach link $links {
  set pin [get_pins "[lindex $link 0]/SI"]
  lappend si_pins $pin
  lappend pin_names [get_full_name $pin]
}
set paths [find_timing_paths -path_delay min -to $si_pins -endpoint_path_count 1 \
  -group_path_count [expr {[llength $links] + 10}]]
set credit [dict create]
set slack [dict create]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  dict set credit $pin [expr {abs([$path check_crpr]) * 1e12}]
  dict set slack $pin [expr {[get_property $path slack] * 1e12}]
}

set by_shared [dict create]
set out ""
if {[info exists ::env(LINKS_OUT)]} {
  set out [open $::env(LINKS_OUT) w]
}
set missing 0
foreach link $links pin $pin_names {
  lassign $link sink source shared
  if {![dict exists $slack $pin]} {
    incr missing
    continue
  }
  set s [dict get $slack $pin]
  set c [dict get $credit $pin]
  dict update by_shared $shared entry {
    if {![info exists entry]} {
      set entry {0 0 0.0}
    }
    lassign $entry count failing credit_sum
    set entry [list [incr count] [expr {$failing + ($s < 0)}] [expr {$credit_sum + $c}]]
  }
  if {$out ne ""} {
    puts $out [format "%s %s %d %.1f %.1f" $sink $source $shared $s $c]
  }
}
if {$out ne ""} {
  close $out
}
if {$missing} {
  error "scan_links: $missing scan inputs without a timed hold path"
}

set total 0
set total_failing 0
set total_credit 0.0
puts "scan_links: shared stages | links | SI hold slack below 0 | mean reconvergence credit (ps)"
foreach shared [lsort -integer [dict keys $by_shared]] {
  lassign [dict get $by_shared $shared] count failing credit_sum
  puts [format "scan_links: %2d | %5d | %5d | %5.1f" $shared $count $failing [expr {$credit_sum / $count}]]
  incr total $count
  incr total_failing $failing
  set total_credit [expr {$total_credit + $credit_sum}]
}
puts [format "scan_links: all | %5d | %5d | %5.1f" $total $total_failing [expr {$total_credit / $total}]]

# SRAM inputs
# The same figures at each SRAM's inputs, whose hold repair the base and low-power clusters differ in too.
if {$links_level ne "gjk_cluster"} {
  exit
}
set macros 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  incr macros
  set pins [get_pins "[$inst getName]/*_in*"]
  set paths [find_timing_paths -path_delay min -to $pins -endpoint_path_count 1 \
    -group_path_count [expr {[llength $pins] + 10}]]
  set failing 0
  set credit_sum 0.0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr failing
    }
    set credit_sum [expr {$credit_sum + abs([$path check_crpr]) * 1e12}]
  }
  if {[llength $paths] != [llength $pins]} {
    error "scan_links: [$inst getName]: [llength $paths] hold paths for [llength $pins] inputs"
  }
  puts [format "scan_links: %s | %5d inputs | %5d | %5.1f" [$inst getName] [llength $pins] $failing \
    [expr {$credit_sum / [llength $paths]}]]
}
if {$macros != 5} {
  error "scan_links: $macros SRAMs, 5 expected"
}
exit
