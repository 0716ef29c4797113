# scan clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan mode
# test_mode is high throughout scan test, so the clock mux puts the AXI4-Lite registers on clk and the SRAM enables are held low.
# scan_en is left free, so that both the shift and the capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/environment.sdc

# port loads
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# every port
set inputs [all_inputs -no_clocks]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max 4000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
