# Spare groups of a level's layout: count, contents, tied inputs, open outputs and reach
#   LEVEL=gjk_cluster|gjk_top BUILD_DIR=.. CLUSTER_DIR=.. DEF=LEVEL.def openroad -no_init -exit scripts/check_spares.tcl

# The specification's figures: groups per level and the farthest a cell may lie from a group
set expected_groups [dict create gjk_cluster 32 gjk_top 70]
set reach_limit 20.0
set expected_contents [dict create TIELO 2 INV 2 BUF 2 NAND2 2 NOR2 2 XOR2 1 XNOR2 1 AOI22 1 OAI22 1 SDFH 2]

set level $::env(LEVEL)
if {[catch {
  set ::settings_only 1
  source flow/$level/setup.tcl
  source flow/common/spares.tcl
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $::env(DEF)
} message]} {
  puts "check_spares: FAIL could not read the layout: $message"
  exit 2
}
set block [ord::get_db_block]
set failures {}

# Spare cells that a metal-only change has taken into use (SPARES_USED names a file of them) are
# exempt from the tie and open-output rules, and every other spare must still be free.
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
  set channel [open $::env(SPARES_USED)]
  set used [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $used {
    if {[$block findInst $name] eq "NULL"} {
      lappend failures "used spare $name is not in the layout"
    }
  }
}
set free 0

# Groups and their cells
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> group]} {
    continue
  }
  if {![regexp {^(TIELO|INV|BUF|NAND2|NOR2|XNOR2|XOR2|AOI22|OAI22|SDFH)} [[$inst getMaster] getName] -> kind]} {
    lappend failures "[$inst getName] is a [[$inst getMaster] getName], which no group holds"
    continue
  }
  dict update groups $group contents {
    dict incr contents $kind
  }

  # Inputs tied low, outputs open, flops on a clock
  if {[$inst getName] in $used} {
    continue
  }
  if {$kind ne "TIELO"} {
    incr free
  }
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    set pin_name "[$inst getName]/[$mterm getName]"
    if {$kind eq "TIELO"} {
      continue
    }
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend failures "$pin_name drives [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      lappend failures "$pin_name is unconnected"
      continue
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getMaster]
      }
    }
    if {[$mterm getName] eq "CLK"} {
      if {($driver eq "" && [llength [$net getBTerms]] == 0) || ($driver ne "" && [string match TIE* [$driver getName]])} {
        lappend failures "$pin_name has no clock"
      }
    } elseif {$driver eq "" || ![string match TIELO* [$driver getName]]} {
      lappend failures "$pin_name is not tied low"
    }
  }
}

# Count and contents
set expected [dict get $expected_groups $level]
if {[dict size $groups] != $expected} {
  lappend failures "[dict size $groups] spare groups, not $expected"
}
dict for {group contents} $groups {
  if {[lsort -stride 2 $contents] ne [lsort -stride 2 $expected_contents]} {
    lappend failures "$group holds $contents"
  }
}

# Reach
lassign [spare_coverage] group_count cell_count farthest
puts [format "check_spares: %d groups, %d cells, farthest %.1f um from a group (limit %.1f)" $group_count \
  $cell_count $farthest $reach_limit]
puts "check_spares: [llength $used] spare cells in use, $free free besides the tie cells"
if {$farthest > $reach_limit} {
  lappend failures [format "a cell lies %.1f um from the nearest group" $farthest]
}

if {[llength $failures]} {
  foreach failure [lrange $failures 0 19] {
    puts "check_spares: FAIL $failure"
  }
  exit 1
}
puts "check_spares: PASS $level"
