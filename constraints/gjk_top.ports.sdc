# Top port budgets, read by both modes after the clocks are defined

# board loads
set_load 10 [all_outputs]

# Budgets are the specification's, counted from the mean clock arrival at our registers, because the
# CPU cluster's clock insertion matches ours.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# query interface
set query_inputs [get_ports {query_valid query_data[*]}]
set_input_delay {*}$outside -max 625 $query_inputs
set_input_delay {*}$outside -min 0 $query_inputs
set_output_delay {*}$outside -max 680 [get_ports query_ready]
set_output_delay {*}$outside -min 0 [get_ports query_ready]

# result interface
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -max 680 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 625 [get_ports result_ready]
set_input_delay {*}$outside -min 0 [get_ports result_ready]

# hull-load write
set hull_inputs [get_ports {hull_wr_valid hull_wr_addr[*] hull_wr_data[*]}]
set_input_delay {*}$outside -max 500 $hull_inputs
set_input_delay {*}$outside -min 0 $hull_inputs

# register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan chains
# In shift mode scan ports get half the period of the clock that shifts them: bits 15:0 carry the
# clusters' chains and bit 16 the top's core chain on clk, bit 17 the ring chain on ring_clk. In
# func mode they carry no function, and the mode file sets scan_share to a tenth of the period, which
# still times them without holding the cluster chains' long spine wires to a functional budget.
set core_half [expr {$scan_share * [get_property [get_clocks clk] period]}]
set ring_half [expr {$scan_share * [get_property [get_clocks ring_clk] period]}]
set core_scan_inputs [delete_from_list [get_ports {scan_in[*]}] [get_ports {scan_in[17]}]]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[17]}]]
set_input_delay {*}$outside -max $core_half $core_scan_inputs
set_input_delay {*}$outside -min 0 $core_scan_inputs
set_output_delay {*}$outside -max $core_half $core_scan_outputs
set_output_delay {*}$outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max $ring_half [get_ports {scan_in[17]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$ring_outside -max $ring_half [get_ports {scan_out[17]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[17]}]

# register ring crossing
# Only the request and acknowledge pass two-flop synchronizers, and address and data are held by the
# sender until the synchronized strobe captures them. Paths between the two clocks are bounded to one
# functional core period (core_period, from the mode file) without clock latency, and hold is not
# checked between the unrelated edges.

# core to ring: acknowledge, read data and the core's reset state
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ring to core: request, address, write data and the ring's reset state
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
