# SLVT share of the standard cells of each level, and the clock network's Vt, from its DEF
#   tclsh scripts/vt_share.tcl DEF...

# The specification's limit, in percent of the cells of a level. Cells are counted as the plan
# counts them: placed standard cells without taps, fill and decap.
set slvt_limit 25.0
set failures 0

# Flops, clock gates and every cell on a clock net stay LVT or SLVT, because an RVT cell there
# would move its sinks after the tree was built.
proc clock_network_rvt {def masters} {
  set channel [open $def]
  set in_nets 0
  set statement ""
  set found {}
  while {[gets $channel line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS\s} $line]} {
        set in_nets 1
      }
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    append statement " " $line
    if {![regexp {;\s*$} $line]} {
      continue
    }
    if {[regexp {\+\s+USE\s+CLOCK} $statement]} {
      set head [lindex [split $statement +] 0]
      foreach {whole inst} [regexp -all -inline {\(\s*(\S+)\s+\S+\s*\)} $head] {
        if {[dict exists $masters $inst] && [string match *_ASAP7_75t_R [dict get $masters $inst]]} {
          lappend found "$inst ([dict get $masters $inst])"
        }
      }
    }
    set statement ""
  }
  close $channel
  dict for {inst master} $masters {
    if {[regexp {^(DFF|SDF|ICG)\S*_ASAP7_75t_R$} $master]} {
      lappend found "$inst ($master)"
    }
  }
  return [lsort -unique $found]
}

foreach def $argv {
  if {![file readable $def]} {
    puts "vt_share: FAIL $def is missing"
    exit 2
  }
  set channel [open $def]
  set design ""
  set in_components 0
  set counts [dict create L 0 SL 0 R 0]
  set masters [dict create]
  while {[gets $channel line] >= 0} {
    if {!$in_components} {
      regexp {^DESIGN\s+(\S+)} $line -> design
      if {[string match "COMPONENTS *" $line]} {
        set in_components 1
      }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> inst master]} {
      continue
    }
    dict set masters $inst $master
    if {![regexp {_ASAP7_75t_(L|SL|R)$} $master -> vt] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    dict incr counts $vt
  }
  close $channel

  set cells [tcl::mathop::+ {*}[dict values $counts]]
  if {$cells == 0} {
    puts "vt_share: FAIL no standard cells in $def"
    incr failures
    continue
  }
  set share [expr {100.0 * [dict get $counts SL] / $cells}]
  set line [format "%s: %.1f %% SLVT (%d of %d cells; %d LVT, %d RVT) in %s" $design $share \
    [dict get $counts SL] $cells [dict get $counts L] [dict get $counts R] $def]
  if {$share > $slvt_limit} {
    puts "vt_share: FAIL $line, over the specification's $slvt_limit %"
    incr failures
  } else {
    puts "vt_share: $line"
  }

  set clock_rvt [clock_network_rvt $def $masters]
  if {[llength $clock_rvt] > 0} {
    puts "vt_share: FAIL [llength $clock_rvt] RVT cells on the clock network of $design, first [lindex $clock_rvt 0]"
    incr failures
  } else {
    puts "vt_share: $design has no RVT cell on its clock network"
  }
}

if {$failures > 0} {
  exit 1
}
puts "vt_share: PASS"
