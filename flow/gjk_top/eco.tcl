# Top timing ECO on the routed database
source [file dirname [info script]]/setup.tcl

# Signals stay on M2 to M7, as in the first route.
set eco_clock_layer M7
set eco_top_layer M7
# Hold into the clusters
# Sign-off timed hold into a cluster pin up to 10 ps worse than this session, where the cluster
# stands in by its timing views (run 17: -1.8 ps at FF on cluster[0]/query_data[46], which this
# session read as +7.7 ps). Every cluster input with less than 12 ps of hold slack gets buffers on
# its own load pin, one at a time, until it has that margin.
proc eco_level_repair {} {
  set margin 12.0
  set added 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == gjk_cluster"] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[string match */clk $name] || [string match */scan_en $name]} {
      continue
    }
    for {set round 0} {$round < 3} {incr round} {
      set slack [get_property $pin slack_min]
      if {$slack eq "" || $slack == "INF" || $slack >= $margin} {
        break
      }
      puts [format "eco: hold %.1f ps at %s" $slack $name]
      set tag [string map {[ _ ] _ / _ . _} $name]
      insert_buffer -load_pins [list $pin] -buffer_cell BUFx2_ASAP7_75t_L \
        -buffer_name ${tag}_hold$round -net_name ${tag}_hold_net$round
      incr added
    }
  }
  puts "eco: $added hold buffers at cluster inputs"
}

source $flow_dir/common/eco.tcl
