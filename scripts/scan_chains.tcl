# Length and inversions of every scan chain of a stitched netlist, as plusargs for the shift bench
#   tclsh scripts/scan_chains.tcl LEVEL PLUSARGS_FILE NETLIST [CLUSTER_NETLIST]

lassign $argv level plusargs_file
set netlists [lrange $argv 2 end]

proc fail {message} {
  puts "scan_chains: FAIL $message"
  exit 1
}

# Chain elements of a module
# Only the cells that a chain passes are kept: scan flops (SI to QN, inverting), buffers,
# inverters, port assignments and cluster instances (scan_in[k] to scan_out[k]).
proc read_module {text} {
  set loads [dict create]
  foreach statement [split $text ";"] {
    set statement [string trim $statement]
    if {[regexp {^assign\s+(\S+)\s*=\s*(\S+)$} $statement -> target source]} {
      dict lappend loads $source [list buffer assign $target 0]
      continue
    }
    if {![regexp {^([A-Za-z_]\w*)\s+(\\\S+|\S+)\s*\((.*)\)$} $statement -> cell name connections]} {
      continue
    }
    if {![regexp {^(SDFH|BUF|HB|INV)} $cell] && $cell ne "gjk_cluster"} {
      continue
    }
    set pins [dict create]
    foreach {whole pin net} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $connections] {
      dict set pins $pin [string trim $net]
    }

    # A cell with its output open, such as a spare, passes no chain.
    set output_pin [expr {[string match SDFH* $cell] ? "QN" : "Y"}]
    if {$cell ne "gjk_cluster" && (![dict exists $pins $output_pin] || [dict get $pins $output_pin] eq "")} {
      continue
    }
    if {[string match SDFH* $cell]} {
      dict lappend loads [dict get $pins SI] [list flop $name [dict get $pins QN] 1]
    } elseif {[string match INV* $cell]} {
      dict lappend loads [dict get $pins A] [list buffer $name [dict get $pins Y] 1]
    } elseif {$cell ne "gjk_cluster"} {
      dict lappend loads [dict get $pins A] [list buffer $name [dict get $pins Y] 0]
    } else {
      set inputs [bus_nets [dict get $pins scan_in]]
      set outputs [bus_nets [dict get $pins scan_out]]
      set index [llength $inputs]
      foreach input $inputs output $outputs {
        incr index -1
        dict lappend loads $input [list block $name $output $index]
      }
    }
  }
  return $loads
}

# Nets of a bus connection, most significant bit first
proc bus_nets {expression} {
  set expression [string trim $expression "{} "]
  return [lmap net [split $expression ","] {string trim $net}]
}

# The one chain element that a net reaches through buffers and inverters, with the inversions on
# the way; a scan output port ends the chain.
proc next_element {loads net} {
  set found {}
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next_frontier {}
    foreach item $frontier {
      lassign $item current inversions
      if {[regexp {^scan_out\[\d+\]$} $current]} {
        lappend found [list port $current $current $inversions]
      }
      if {![dict exists $loads $current]} {
        continue
      }
      foreach load [dict get $loads $current] {
        lassign $load kind name output extra
        if {$kind eq "buffer"} {
          lappend next_frontier [list $output [expr {$inversions + $extra}]]
        } else {
          lappend found [list $kind $name $output $inversions $extra]
        }
      }
    }
    set frontier $next_frontier
  }
  if {[llength $found] != 1} {
    fail "net $net leads to [llength $found] chain elements: [lmap item $found {lindex $item 1}]"
  }
  return [lindex $found 0]
}

# Chains of a module: {index {length inversions}}
proc trace_chains {loads count blocks} {
  set chains [dict create]
  for {set index 0} {$index < $count} {incr index} {
    set net "scan_in\[$index\]"
    set length 0
    set inversions 0
    set visited [dict create]
    while {1} {
      lassign [next_element $loads $net] kind name output path_inversions block_index
      incr inversions $path_inversions
      if {$kind eq "port"} {
        if {$name ne "scan_out\[$index\]"} {
          fail "chain $index ends on $name"
        }
        break
      }
      if {[dict exists $visited $name/$output]} {
        fail "chain $index loops at $name"
      }
      dict set visited $name/$output 1
      if {$kind eq "flop"} {
        incr length
        incr inversions
      } else {
        lassign [dict get $blocks $block_index] block_length block_inversions
        incr length $block_length
        incr inversions $block_inversions
      }
      set net $output
    }
    dict set chains $index [list $length $inversions]
  }
  return $chains
}

# Modules of the netlists
set modules [dict create]
foreach netlist $netlists {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set start 0
  while {[regexp -start $start -indices {(?n)^module\s+(\w+)} $text whole name_range]} {
    set end [string first "\nendmodule" $text [lindex $whole 1]]
    if {$end < 0} {
      fail "$netlist: a module has no end"
    }
    dict set modules [string range $text {*}$name_range] [string range $text [lindex $whole 1] $end]
    set start $end
  }
}

set cluster_chains {}
if {[dict exists $modules gjk_cluster]} {
  set cluster_chains [trace_chains [read_module [dict get $modules gjk_cluster]] 2 {}]
}
if {$level eq "gjk_cluster"} {
  set chains $cluster_chains
} else {
  if {![dict exists $modules gjk_top] || [llength $cluster_chains] == 0} {
    fail "the top needs its own netlist and the cluster's"
  }
  set chains [trace_chains [read_module [dict get $modules gjk_top]] 18 $cluster_chains]
}
if {[llength $chains] == 0} {
  fail "no $level module in $netlists"
}

set plusargs [list "+chains=[dict size $chains]"]
dict for {index figures} $chains {
  lassign $figures length inversions
  puts [format "scan_chains: chain %2d: %5d flops, %5d inversions" $index $length $inversions]
  lappend plusargs "+length$index=$length" "+inversions$index=$inversions"
}
set channel [open $plusargs_file w]
puts $channel [join $plusargs "\n"]
close $channel
