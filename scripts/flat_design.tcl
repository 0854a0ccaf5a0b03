# Loads the top with every cluster netlist, one corner and one mode, for the flat checks in OpenSTA

proc flat_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "$::check_name: FAIL the variable $name is not set"
    exit 2
  }
  return $default
}

proc flat_fail_unless_file {path what} {
  if {![file readable $path]} {
    puts "$::check_name: FAIL $what $path is missing"
    exit 2
  }
}

set corner [flat_setting CORNER]
set mode [flat_setting MODE]
set top_netlist [flat_setting TOP_NETLIST]
set cluster_netlist [flat_setting CLUSTER_NETLIST]
set top_spef [flat_setting TOP_SPEF none]
set cluster_spef [flat_setting CLUSTER_SPEF none]
set spef_required [flat_setting SPEF_REQUIRED 0]
set clock_tree [flat_setting CLOCK_TREE 1]
set sdc [flat_setting SDC constraints/gjk_top.$mode.sdc]
flat_fail_unless_file $top_netlist "top netlist"
flat_fail_unless_file $cluster_netlist "cluster netlist"
flat_fail_unless_file $sdc "constraints"

# Cell and SRAM views of the corner
# The SRAMs have a typical view only, which the constraints derate. The kit's Liberty files hold
# timing groups on some output pins, which are warned about by the thousand and left unused.
suppress_msg 1212
set platform $::env(FLOW_HOME)/platforms/asap7
set library_dates [dict create AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120]
foreach vt {LVT SLVT RVT} {
  dict for {group date} $library_dates {
    set lib $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
    if {![file exists $lib]} {
      set lib $lib.gz
    }
    flat_fail_unless_file $lib "Liberty file"
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeram7_128x64.lib

# Netlists
# The cluster's netlist stands in for its abstract, so every cluster path is timed flat.
read_verilog $cluster_netlist
read_verilog $top_netlist
link_design gjk_top
set clusters [get_cells -filter "ref_name == gjk_cluster" *]
if {[llength $clusters] != 8} {
  puts "$::check_name: FAIL the top holds [llength $clusters] clusters, not 8"
  exit 2
}

# Parasitics
# Each cluster copy takes the cluster's SPEF under its own instance path.
set missing_spef {}
foreach {what path} [list "top SPEF" $top_spef "cluster SPEF" $cluster_spef] {
  if {$path eq "none" || ![file readable $path]} {
    lappend missing_spef $what
  }
}
if {[llength $missing_spef] > 0} {
  if {$spef_required} {
    puts "$::check_name: FAIL no [join $missing_spef { or }] for a final run ($top_spef, $cluster_spef)"
    exit 2
  }
  puts "$::check_name: note: no [join $missing_spef { or }] yet, so wires are left out and the figures are optimistic"
} else {
  foreach cluster $clusters {
    read_spef -path [get_full_name $cluster] $cluster_spef
  }
  read_spef $top_spef
  foreach path [list $top_spef $cluster_spef] {
    if {[string match *.estimated.spef $path]} {
      puts "$::check_name: note: $path is estimated from placement, not extracted"
    }
  }
}

# Constraints of the mode
# After the tree the constraints propagate the clocks, which sets the port budgets from the mean
# arrival at the registers.
set ::clock_tree_built $clock_tree
read_sdc $sdc
puts "$::check_name: $corner $mode, [llength [get_cells -hierarchical *]] instances, clock tree [expr {$clock_tree ? {propagated} : {ideal, none built yet}}]"
