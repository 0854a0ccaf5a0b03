# Source lists of a level, from designs/LEVEL.json or else from rtl/ with the package first
#   tclsh scripts/design_files.tcl LEVEL rtl|inc|bench|bench_top|sim

# The raw text of a member of the outermost object, or "" if it is missing.
proc json_member {text key} {
  set depth 0
  set length [string length $text]
  set start -1
  for {set index 0} {$index < $length} {incr index} {
    set char [string index $text $index]
    if {$char eq "\""} {
      set close [string first "\"" $text [expr {$index + 1}]]
      while {[string index $text [expr {$close - 1}]] eq "\\"} {
        set close [string first "\"" $text [expr {$close + 1}]]
      }
      if {$depth == 1 && $start < 0 && [string range $text $index $close] eq "\"$key\""} {
        regexp -start [expr {$close + 1}] -indices {\A\s*:\s*} $text colon
        set start [expr {[lindex $colon 1] + 1}]
        set value_depth $depth
        set first [string index $text $start]
        if {$first ne "\{" && $first ne "\["} {
          regexp -start $start -indices {\A("[^"]*"|[^,\}\]\s]*)} $text value
          return [string range $text {*}$value]
        }
      }
      set index $close
      continue
    }
    if {$char eq "\{" || $char eq "\["} {
      incr depth
    } elseif {$char eq "\}" || $char eq "\]"} {
      incr depth -1
      if {$start >= 0 && $depth == $value_depth} {
        return [string range $text $start $index]
      }
    }
  }
  return ""
}

# The strings of a JSON array.
proc json_strings {array} {
  lmap item [regexp -all -inline {"[^"]*"} $array] {string range $item 1 end-1}
}

proc design_sources {level part} {
  if {$part eq "sim"} {
    set files [concat [design_sources $level rtl] [lsort [glob -nocomplain tb/models/*.sv]] [design_sources $level bench]]
    set unique {}
    foreach file $files {
      if {$file ni $unique} {
        lappend unique $file
      }
    }
    return $unique
  }
  set design_file designs/$level.json
  if {[file exists $design_file]} {
    set channel [open $design_file]
    set text [read $channel]
    close $channel
    switch -- $part {
      rtl {
        return [json_strings [json_member $text files]]
      }
      inc {
        return [json_strings [json_member $text inc]]
      }
      bench {
        return [json_strings [json_member [json_member $text bench] files]]
      }
      bench_top {
        return [json_strings [json_member [json_member $text bench] top]]
      }
    }
    error "design_files: unknown part $part"
  }
  switch -- $part {
    rtl {
      set others [lsort [lsearch -all -inline -not [glob -nocomplain rtl/*.sv] rtl/gjk_pkg.sv]]
      return [concat rtl/gjk_pkg.sv $others]
    }
    inc {
      return {}
    }
    bench {
      set models [lsort [glob -nocomplain model/*.sv]]
      set packages [lsort [glob -nocomplain tb/*_pkg.sv]]
      set others [lsort [lsearch -all -inline -not -regexp [glob -nocomplain tb/*.sv] {_pkg\.sv$}]]
      return [concat $models $packages $others]
    }
    bench_top {
      return gjk_tb
    }
  }
  error "design_files: unknown part $part"
}

if {[info exists argv0] && [file tail $argv0] eq "design_files.tcl"} {
  puts [join [design_sources {*}$argv] "\n"]
}
