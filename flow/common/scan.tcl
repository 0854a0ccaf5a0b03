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

# Clock path of a flop: the cells that drive its clock pin, from the root down
proc scan_clock_path {inst} {
  set cells {}
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && [llength $cells] < 64} {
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

# Depth-first walk of a clock tree
# At each branch the nearest subtree (by its centroid) or flop comes first, seen from where the chain
# stands, so that the chain leaves a leaf only when every flop of it is on.
namespace eval scan_tree {}

proc scan_tree::walk {node} {
  variable children
  variable members
  variable sum_x
  variable sum_y
  variable count
  variable unit_x
  variable unit_y
  variable here_x
  variable here_y
  variable order
  set items {}
  if {[info exists children($node)]} {
    foreach child $children($node) {
      lappend items [list node $child [expr {$sum_x($child) / $count($child)}] \
        [expr {$sum_y($child) / $count($child)}]]
    }
  }
  if {[info exists members($node)]} {
    foreach unit $members($node) {
      lappend items [list unit $unit $unit_x($unit) $unit_y($unit)]
    }
  }
  while {[llength $items] > 0} {
    set best 0
    set best_distance ""
    set position 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $here_x) + abs([lindex $item 3] - $here_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $position
        set best_distance $distance
      }
      incr position
    }
    lassign [lindex $items $best] kind id x y
    set items [lreplace $items $best $best]
    if {$kind eq "unit"} {
      lappend order $id
      set here_x $x
      set here_y $y
    } else {
      walk $id
    }
  }
}

# Pin that chain index ends on: the input of the scan_out port's buffer, or the port itself
# Cells between the last flop and that buffer are left to the dangling-net cleanup.
proc scan_chain_tail {block index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    error "scan: scan_out\[$index\] has no net"
  }
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [regexp {^(BUF|HB)} [[[$pin getInst] getMaster] getName]]} {
      return [[$pin getInst] findITerm A]
    }
  }
  return $port
}

# Chain stitching along the clock tree
# Run after the tree is built. The flops of each clock chain of the placement's order file are put
# in the order of a depth-first walk of their clock tree, starting at the chain's scan_in port, so
# that a flop and the next one on the chain hang on the same leaf, or on leaves that part low in the
# tree, and hold on the link no longer depends on the skew between far branches. The chains are cut
# by the same rule as at placement (equal lengths, synchronizers whole and in stage order), and the
# port buffers at both ends stay. Writes the chains to the report file and the order to order_out.
proc scan_restitch_by_tree {chains order_in report order_out} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set given [scan_read_order $block $order_in]
  set file [open $report w]
  set order_file [open $order_out w]
  puts $order_file "# clock, chain and flop in shift order"
  set moved_links 0
  set total_links 0

  dict for {clock indices} $chains {
    if {![dict exists $given $clock]} {
      close $file
      close $order_file
      error "scan: $order_in has no chain on clock '$clock'"
    }

    # Units: single flops, and synchronizers in stage order
    set flops {}
    set old_next [dict create]
    set previous_flop ""
    set previous_index ""
    foreach {index flop} [dict get $given $clock] {
      lappend flops $flop
      if {$previous_index eq $index} {
        dict set old_next [$previous_flop getName] [$flop getName]
      }
      set previous_flop $flop
      set previous_index $index
    }
    set unit_list {}
    set groups [dict create]
    foreach flop $flops {
      set group [scan_sync_group $flop]
      if {$group eq ""} {
        lappend unit_list [list $flop]
      } else {
        dict lappend groups $group $flop
      }
    }
    dict for {group members} $groups {
      lappend unit_list [scan_order_stages $members]
    }

    # Tree of the clock paths
    foreach name {children members sum_x sum_y count unit_x unit_y} {
      array unset ::scan_tree::$name
    }
    set ::scan_tree::order {}
    set node_of [dict create {} 0]
    set next_node 1
    set unit_id 0
    foreach unit $unit_list {
      set box [[lindex $unit 0] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set scan_tree::unit_x($unit_id) $x
      set scan_tree::unit_y($unit_id) $y
      set key {}
      set node 0
      set path_nodes [list 0]
      foreach cell [scan_clock_path [lindex $unit 0]] {
        lappend key $cell
        if {![dict exists $node_of $key]} {
          dict set node_of $key $next_node
          lappend scan_tree::children($node) $next_node
          incr next_node
        }
        set node [dict get $node_of $key]
        lappend path_nodes $node
      }
      lappend scan_tree::members($node) $unit_id
      foreach node $path_nodes {
        if {![info exists scan_tree::count($node)]} {
          set scan_tree::count($node) 0
          set scan_tree::sum_x($node) 0.0
          set scan_tree::sum_y($node) 0.0
        }
        incr scan_tree::count($node)
        set scan_tree::sum_x($node) [expr {$scan_tree::sum_x($node) + $x}]
        set scan_tree::sum_y($node) [expr {$scan_tree::sum_y($node) + $y}]
      }
      incr unit_id
    }

    # Walk from the first chain's scan_in port
    set port [$block findBTerm "scan_in\[[lindex $indices 0]\]"]
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set scan_tree::here_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set scan_tree::here_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    scan_tree::walk 0
    if {[llength $scan_tree::order] != [llength $unit_list]} {
      error "scan: the tree walk of clock '$clock' reached [llength $scan_tree::order] of [llength $unit_list] units"
    }
    set ordered [lmap id $scan_tree::order {lindex $unit_list $id}]

    # Cut into chains on unit boundaries
    set total [llength $flops]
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

    # Ends of each chain, found before any pin moves
    # The head is the net on the first flop's scan input, behind the scan_in port's buffers.
    set heads {}
    set tails {}
    set first_flops [dict create]
    foreach {index flop} [dict get $given $clock] {
      if {![dict exists $first_flops $index]} {
        dict set first_flops $index $flop
      }
    }
    foreach index $indices {
      if {![dict exists $first_flops $index]} {
        error "scan: $order_in has no chain $index"
      }
      lappend heads [[[dict get $first_flops $index] findITerm SI] getNet]
      lappend tails [scan_chain_tail $block $index]
    }

    # Wire the chains
    set old_nets {}
    foreach index $indices flops $chain_flops head $heads tail $tails {
      set previous $head
      set previous_name ""
      foreach flop $flops {
        puts $order_file [list $clock $index [$flop getName]]
        incr total_links
        if {$previous_name ne "" && (![dict exists $old_next $previous_name]
            || [dict get $old_next $previous_name] ne [$flop getName])} {
          incr moved_links
        }
        set scan_input [$flop findITerm SI]
        set old [$scan_input getNet]
        if {$old ne "NULL" && $old ne $previous} {
          lappend old_nets [$old getName]
          $scan_input disconnect
          $scan_input connect $previous
        }
        set output [$flop findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          $output connect $previous
        }
        set previous_name [$flop getName]
      }
      if {[$tail getNet] ne $previous} {
        lappend old_nets [[$tail getNet] getName]
        $tail disconnect
        $tail connect $previous
      }
      puts $file [format "%-10s scan_in\[%d\] %5d flops, %s .. %s" $clock $index [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    }

    # Buffers that fed only a scan input before
    foreach name [lsort -unique $old_nets] {
      set net [$block findNet $name]
      if {$net ne "NULL"} {
        scan_remove_dangling $net
      }
    }
  }
  puts $file [format "links changed: %d of %d" $moved_links $total_links]
  close $file
  close $order_file
  return [list $moved_links $total_links]
}
