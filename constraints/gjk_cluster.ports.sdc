# Cluster port budgets, read by both modes after the clock is defined

# boundary loads
# The top's port register stands next to every cluster pin.
set_load 4 [all_outputs]

# Every signal across the boundary is registered on both sides, so each side gets half the period,
# counted from the mean clock arrival at our registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]

# reset from the top
set_input_delay {*}$outside -max $half_period [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# query interface
set query_inputs [get_ports {query_valid query_data[*]}]
set_input_delay {*}$outside -max $half_period $query_inputs
set_input_delay {*}$outside -min 0 $query_inputs
set_output_delay {*}$outside -max $half_period [get_ports query_credit]
set_output_delay {*}$outside -min 0 [get_ports query_credit]

# result interface
set result_outputs [get_ports {result_valid result_data[*]}]
set_output_delay {*}$outside -max $half_period $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max $half_period [get_ports result_credit]
set_input_delay {*}$outside -min 0 [get_ports result_credit]

# hull-load write
set hull_inputs [get_ports {hull_wr_valid hull_wr_addr[*] hull_wr_data[*]}]
set_input_delay {*}$outside -max $half_period $hull_inputs
set_input_delay {*}$outside -min 0 $hull_inputs

# settings from the registers
set config_inputs [get_ports {cfg_iter_cap[*] cfg_tolerance[*]}]
set_input_delay {*}$outside -max $half_period $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# performance pulses
set perf_outputs [get_ports {perf_step perf_busy}]
set_output_delay {*}$outside -max $half_period $perf_outputs
set_output_delay {*}$outside -min 0 $perf_outputs

# scan chains
set_input_delay {*}$outside -max $half_period [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $half_period [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
