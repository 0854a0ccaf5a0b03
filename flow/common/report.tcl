# Report helpers shared by the stages

set picture_script [file normalize [file dirname [info script]]]/picture.tcl

# Utilization as the plan defines it
# Standard cells with taps, without fill and decap, plus macros, over the core area.
proc plan_utilization {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  return [expr {100.0 * $area / $core_area}]
}

# Parasitics of a routed stage from the open extractor, as sign-off extracts them
# That extractor reads a wire of a non-default width at the rules' single width, so the top's wide
# clock trunk gets about four times the resistance that the flow's own extraction gives it. With
# the flow's own, sign-off read hold at the worst cluster inputs 7 to 10 ps below the ECO session.
# The extraction runs in a session of its own on the stage's DEF and writes build_dir/STAGE.spef.
proc extract_open {stage} {
  set ::env(LEVEL) $::level
  set ::env(EXTRACT_STAGE) $stage
  exec openroad -no_init -no_splash -threads $::threads -exit $::flow_dir/common/extract.tcl \
    >@ stdout 2>@ stderr
  return $::build_dir/$stage.spef
}

# Timing and area reports of a stage
proc report_stage {build_dir stage} {
  set prefix $build_dir/reports/${stage}
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > ${prefix}_checks.rpt
  report_checks -path_delay min -group_path_count 5 >> ${prefix}_checks.rpt
  report_tns > ${prefix}_slack.rpt
  report_wns >> ${prefix}_slack.rpt
  report_worst_slack -max >> ${prefix}_slack.rpt
  report_worst_slack -min >> ${prefix}_slack.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
  report_design_area > ${prefix}_area.rpt
  set utilization [format %.1f [plan_utilization]]
  set file [open ${prefix}_area.rpt a]
  puts $file "plan utilization $utilization %"
  close $file
  puts "$stage: plan utilization $utilization %"
  report_wns
  report_tns
}

# Layout picture
# The place-and-route session draws no picture, so OpenROAD draws one from the DEF.
proc save_picture {def png lef_files} {
  set ::env(PICTURE_DEF) $def
  set ::env(PICTURE_PNG) $png
  set ::env(PICTURE_LEFS) $lef_files
  set ::env(QT_QPA_PLATFORM) offscreen
  exec openroad -no_init -no_splash -exit $::picture_script >@ stdout 2>@ stderr
}

# Clock arrival at the registers
# Insertion and skew over the clock pins of flops, of macros (SRAMs and clusters) or both, from
# the late arrivals of the slowest corner loaded, against the targets given in ps.
proc report_clock_sinks {report insertion_target skew_target {kinds {flop macro}}} {
  set block [ord::get_db_block]
  set latest ""
  set earliest ""
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match SDFH* $master] || [string match DFF* $master]) && "flop" in $kinds} {
      set pin_name CLK
    } elseif {[[$inst getMaster] isBlock] && "macro" in $kinds} {
      set pin_name clk
    } else {
      continue
    }
    set arrival [get_property [get_pins "[$inst getName]/$pin_name"] arrival_max_rise]
    if {$arrival eq ""} {
      continue
    }
    incr count
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [$inst getName]]
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [$inst getName]]
    }
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  set file [open $report a]
  foreach channel [list stdout $file] {
    puts $channel "clock sinks ([join $kinds { and }]): $count"
    puts $channel [format "insertion %.1f ps at %s (target %s)" $insertion [lindex $latest 1] $insertion_target]
    puts $channel [format "earliest  %.1f ps at %s" [lindex $earliest 0] [lindex $earliest 1]]
    puts $channel [format "skew      %.1f ps (target %s)" $skew $skew_target]
  }
  close $file
  return [list $insertion $skew]
}
