# timing of the patch's mapping onto release 2.3's spares at SS, in ps against an ideal clk: arrival of its inputs
# and required times of its outputs, from the extracted timing of the first mappings on release 2.3's routed
# database (run r37), with the clock arrival of the spare flops (about 231 ps) and of the read-data register
# (about 320 ps) counted in
create_clock -name clk -period 833

# slot count, formed late by the state store's subtractor
set_input_delay 463 -clock clk [get_ports {slot_count[0]}]
set_input_delay 568 -clock clk [get_ports {slot_count[1]}]
set_input_delay 708 -clock clk [get_ports {slot_count[2]}]
set_input_delay 707 -clock clk [get_ports {slot_count[3]}]
set_input_delay 744 -clock clk [get_ports {slot_count[4]}]
set_input_delay 711 -clock clk [get_ports {slot_count[5]}]

# PEAK registers and the core reset
set_input_delay 330 -clock clk [get_ports {peak_n[*] core_reset_n}]

# register file side, on clk_lite
set_input_delay 550 -clock clk [get_ports {read_fire offset_high araddr[*] rdata_next[*]}]

# PEAK registers' D by about 1,005 ps and the read-data register's D by about 1,070 ps. Both are asked 70 to 80 ps
# earlier, since synthesis sees no wire, and the spares of one function stand up to 30 um apart.
set_output_delay -100 -clock clk [get_ports {peak_next[*]}]
set_output_delay -160 -clock clk [get_ports {peak_rdata_next[*]}]

# The selects of the six PEAK multiplexers would reach clusters 40 um apart from one spare NAND2x1, so each drives
# three at most.
set_max_fanout 3 [current_design]
