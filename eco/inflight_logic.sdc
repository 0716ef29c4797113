# timing of the patch's mapping onto release 2.4's free spares at SS, in ps against an ideal clk; every input
# comes from a register of the walker or the state store through one or two gates
create_clock -name clk -period 833

set_input_delay 300 -clock clk [all_inputs]

# the release terms reach the walker's context registers through two more gates
set_output_delay 100 -clock clk [get_ports {release_new[*]}]
set_output_delay 0 -clock clk [get_ports {top_next[*]}]

set_max_fanout 3 [current_design]
