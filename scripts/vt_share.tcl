# SLVT share of the standard cells of each level, from its DEF
#   tclsh scripts/vt_share.tcl DEF...

# The specification's limit, in percent of the cells of a level. Cells are counted as the plan
# counts them: placed standard cells without taps, fill and decap.
set slvt_limit 25.0
set failures 0

foreach def $argv {
  if {![file readable $def]} {
    puts "vt_share: FAIL $def is missing"
    exit 2
  }
  set channel [open $def]
  set design ""
  set in_components 0
  set counts [dict create L 0 SL 0 R 0]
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
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} {
      continue
    }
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
}

if {$failures > 0} {
  exit 1
}
puts "vt_share: PASS"
