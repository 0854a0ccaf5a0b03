# Cluster partition, 900 MHz speed grade, functional mode (ps, fF)
# The grade differs from the 800 MHz part only in the core clock period.

set constraints_dir [file dirname [info script]]

# core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode
# scan_en is a static test input and stays low outside scan shift.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir gjk_environment.sdc]
source [file join $constraints_dir gjk_cluster.ports.sdc]
