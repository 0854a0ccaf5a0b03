# Cluster partition, scan shift mode (ps, fF)

set constraints_dir [file dirname [info script]]

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# shift mode
# scan_en selects the chains, and the reset from the top is held inactive so that no register
# clears while a pattern shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]

source [file join $constraints_dir gjk_environment.sdc]
source [file join $constraints_dir gjk_cluster.ports.sdc]
