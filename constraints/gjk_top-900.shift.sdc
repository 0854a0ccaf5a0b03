# Top level, 900 MHz speed grade, scan shift mode (ps, fF)
# The grade differs from the 800 MHz part only in the functional core clock period.

set constraints_dir [file dirname [info script]]

# shift clock
# core_period, the functional core clock's, bounds the crossings.
set core_period 1111
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register ring clock, asynchronous to clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# shift mode
# scan_en selects the chains, and both resets are held inactive so that no register clears while
# a pattern shifts.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

source [file join $constraints_dir gjk_environment.sdc]
set scan_share 0.5
source [file join $constraints_dir gjk_top.ports.sdc]
