# Top level, functional mode (ps, fF)

set constraints_dir [file dirname [info script]]

# core clock
# core_period also bounds the crossings and the asynchronous reset pins.
set core_period 1250
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register ring clock, asynchronous to clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 40 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# functional mode
# scan_en is a static test input and stays low outside scan shift.
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir gjk_environment.sdc]
set scan_share 0.1
source [file join $constraints_dir gjk_top.ports.sdc]

# asynchronous resets
# rst_n and ring_rst_n clear the reset synchronizers' flops at once and are released through two
# stages in their own domain. Each pin is bounded to one core period without clock latency, and its
# removal is not checked against either clock.

# core reset pin
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring reset pin
set_max_delay $core_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
