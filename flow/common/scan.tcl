# Scan flop swap and chain stitching on the database

# Scan enable net
proc scan_enable_net {block} {
  set port [$block findBTerm scan_en]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_en]
    $port connect $net
  }
  return $net
}

# Flop swap
# DFFHQNx1..3 become SDFHx1..3 of the same Vt. Both have QN only, with the same polarity. SE and SI
# hang on scan_en until the chains are stitched, so function mode sees both at 0.
proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [scan_enable_net $block]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive suffix]} {
      continue
    }
    set scan_master [$db findMaster SDFHx${drive}_$suffix]
    set name [$inst getName]
    set connections {}
    foreach pin {D CLK QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    [$inst findITerm SI] connect $enable
    incr swapped
  }
  return $swapped
}

# Clock source of a pin
# Walks back through buffers, inverters and clock gates to the input port that drives the clock.
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    set clock_input ""
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
        if {[[$pin getMTerm] getName] eq "CLK"} {
          set clock_input $pin
        }
      }
    }
    if {$clock_input eq "" && [llength $inputs] == 1} {
      set clock_input [lindex $inputs 0]
    }
    if {$clock_input eq ""} {
      return ""
    }
    set net [$clock_input getNet]
  }
  return ""
}

proc scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

# Flops in the fan-in of a pin
# Searches back through up to three levels of logic, enough for a synchronous reset in front of D.
proc scan_fanin_flops {iterm} {
  set flops {}
  set pins [list $iterm]
  for {set depth 0} {$depth < 4 && [llength $pins] > 0} {incr depth} {
    set next_pins {}
    foreach pin $pins {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver_pin [$net getITerms] {
        if {![$driver_pin isOutputSignal]} {
          continue
        }
        set driver [$driver_pin getInst]
        if {[scan_is_flop $driver]} {
          lappend flops $driver
        } elseif {![[$driver getMaster] isBlock]} {
          foreach input [$driver getITerms] {
            if {[$input isInputSignal]} {
              lappend next_pins $input
            }
          }
        }
      }
    }
    set pins $next_pins
  }
  return $flops
}

# Synchronizer stages
# A flop under an instance whose name holds "sync" belongs to that synchronizer. Its stages are
# ordered from the one fed from outside (the first stage) along the D inputs.
proc scan_sync_group {inst} {
  set name [$inst getName]
  set cut [expr {max([string last . $name], [string last / $name])}]
  if {$cut < 0} {
    return ""
  }
  set prefix [string range $name 0 [expr {$cut - 1}]]
  if {[regexp -nocase {sync[^./]*$} $prefix]} {
    return $prefix
  }
  return ""
}

proc scan_order_stages {flops} {
  set previous [dict create]
  foreach flop $flops {
    foreach source [scan_fanin_flops [$flop findITerm D]] {
      if {$source ne $flop && [lsearch -exact $flops $source] >= 0} {
        dict set previous $flop $source
      }
    }
  }
  set ordered {}
  foreach flop $flops {
    if {![dict exists $previous $flop]} {
      lappend ordered $flop
    }
  }
  while {[llength $ordered] < [llength $flops]} {
    set grown 0
    foreach flop $flops {
      if {[lsearch -exact $ordered $flop] < 0 && [dict exists $previous $flop]
          && [lindex $ordered end] eq [dict get $previous $flop]} {
        lappend ordered $flop
        set grown 1
      }
    }
    if {!$grown} {
      foreach flop $flops {
        if {[lsearch -exact $ordered $flop] < 0} {
          lappend ordered $flop
        }
      }
    }
  }
  return $ordered
}

# Net cleanup
# Removes a net without loads, and the buffer, inverter or tie cell that drove only it.
proc scan_remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      return
    }
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  odb::dbNet_destroy $net
  if {$driver eq "" || ![regexp {^(BUF|INV|TIE)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend inputs [$pin getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    scan_remove_dangling $input
  }
}

proc scan_port_net {block name} {
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Chain order of an earlier layout
# The order file holds one line per flop: clock, chain index and instance name, in shift order.
proc scan_read_order {block order_file} {
  set order [dict create]
  set file [open $order_file r]
  while {[gets $file line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      close $file
      error "scan: cannot read '$line' in $order_file"
    }
    lassign $line clock index name
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![scan_is_flop $inst]} {
      close $file
      error "scan: $name of $order_file is not a scan flop of this design"
    }
    dict lappend order $clock $index $inst
  }
  close $file
  return $order
}

# Chain stitching by location
# chains is a dict from clock port to the indices of its chains. The flops of each clock are
# ordered in a serpentine of horizontal bands, starting at the edge of the scan ports, and cut
# into chains of nearly equal length. A synchronizer's stages stay together in order, so a chain
# never ends on a first stage. Writes the chains to the report file and the full order to
# order_out. With order_in, the chains of that file are wired instead, which keeps an earlier
# layout's chains and scan patterns.
proc scan_stitch {chains band_um report order_out {order_in ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set die [$block getDieArea]
  set die_middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set enable [scan_enable_net $block]

  # Flops by clock, synchronizers as units
  set units [dict create]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {![scan_is_flop $inst]} {
      continue
    }
    set clock [scan_clock_source [$inst findITerm CLK]]
    set group [scan_sync_group $inst]
    if {$group eq ""} {
      dict lappend units $clock [list $inst]
    } else {
      dict lappend groups [list $clock $group] $inst
    }
  }
  dict for {key flops} $groups {
    dict lappend units [lindex $key 0] [scan_order_stages $flops]
  }

  set given [dict create]
  if {$order_in ne ""} {
    set given [scan_read_order $block $order_in]
  }
  set given_count 0
  set file [open $report w]
  set order_file [open $order_out w]
  puts $order_file "# clock, chain and flop in shift order"
  dict for {clock unit_list} $units {
    if {![dict exists $chains $clock]} {
      close $file
      error "scan: flops on clock '$clock' have no chain"
    }
    set indices [dict get $chains $clock]

    # Serpentine order
    set port [$block findBTerm "scan_in\[[lindex $indices 0]\]"]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set from_top [expr {[$pin_box yMin] > $die_middle}]
    set keyed {}
    foreach unit $unit_list {
      set box [[lindex $unit 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set row [expr {$from_top ? ([$die yMax] - $y) / $band : ($y - [$die yMin]) / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $unit]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

    # Cut into chains on unit boundaries
    set total 0
    foreach unit $ordered {
      incr total [llength $unit]
    }
    set count [llength $indices]
    set chain_flops {}
    set current {}
    set chain 0
    set done 0
    foreach unit $ordered {
      if {$done >= ($chain + 1) * $total / $count && $chain < $count - 1} {
        lappend chain_flops $current
        set current {}
        incr chain
      }
      lappend current {*}$unit
      incr done [llength $unit]
    }
    lappend chain_flops $current

    # Chains of the order file
    if {$order_in ne ""} {
      if {![dict exists $given $clock]} {
        error "scan: $order_in has no chain on clock '$clock'"
      }
      set chain_flops [lmap index $indices {list}]
      foreach {index flop} [dict get $given $clock] {
        set position [lsearch -exact $indices $index]
        if {$position < 0} {
          error "scan: chain $index of $order_in is not a chain of clock '$clock'"
        }
        lset chain_flops $position [concat [lindex $chain_flops $position] [list $flop]]
        incr given_count
      }
    }

    # Wire the chains
    foreach index $indices flops $chain_flops {
      set previous [scan_port_net $block "scan_in\[$index\]"]
      foreach flop $flops {
        puts $order_file [list $clock $index [$flop getName]]
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          $output connect $previous
        }
      }
      set out_port [$block findBTerm "scan_out\[$index\]"]
      set old [$out_port getNet]
      if {$old ne "NULL"} {
        $out_port disconnect
        scan_remove_dangling $old
      }
      $out_port connect $previous
      puts $file [format "%-10s scan_in\[%d\] %5d flops, %s .. %s" $clock $index [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    }
  }
  close $file
  close $order_file

  # Every flop of the order file, and no other, must be on a chain.
  if {$order_in ne ""} {
    set flop_count 0
    foreach inst [$block getInsts] {
      if {[scan_is_flop $inst]} {
        incr flop_count
      }
    }
    if {$given_count != $flop_count} {
      error "scan: $order_in orders $given_count flops, the design has $flop_count"
    }
  }
}
