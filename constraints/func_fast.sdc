# core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI4-Lite clock
# clk_lite is lite_divider_q, which samples clk_lite_phase on every clk edge, taken through the test clock mux.
# It is defined on the mux output, since the tree builder cannot start a generated clock on a register output.
create_generated_clock -name clk_lite -source [get_ports clk] -divide_by 2 [get_pins u_clock_reset.u_lite_clock_mux.u_and_or/Y]
set_clock_uncertainty -setup 27 [get_clocks clk_lite]
set_clock_uncertainty -hold 8 [get_clocks clk_lite]

# functional mode
# scan_en is low outside scan test, so the scan data inputs of the flip-flops and clock gates are inactive
set_case_analysis 0 [get_ports scan_en]
# test_mode is low outside scan test, so the clock mux selects the divider and the SRAM enables are free
set_case_analysis 0 [get_ports test_mode]

source constraints/environment.sdc

# port loads
set_load 5 [get_ports {s_leaf_tready m_node_tdata* m_node_tuser* m_node_tvalid m_node_tlast}]
set_load 10 [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set lite [at_mean_arrival clk_lite]

# leaf stream
set leaf_inputs [get_ports {s_leaf_tdata* s_leaf_tvalid s_leaf_tlast}]
set_input_delay {*}$core -max 355 $leaf_inputs
set_input_delay {*}$core -min 0 $leaf_inputs
set_output_delay {*}$core -max 355 [get_ports s_leaf_tready]
set_output_delay {*}$core -min 0 [get_ports s_leaf_tready]

# node stream
set node_outputs [get_ports {m_node_tdata* m_node_tuser* m_node_tvalid m_node_tlast}]
set_input_delay {*}$core -max 400 [get_ports m_node_tready]
set_input_delay {*}$core -min 0 [get_ports m_node_tready]
set_output_delay {*}$core -max 400 $node_outputs
set_output_delay {*}$core -min 0 $node_outputs

# reset, phase, test and scan ports
set control_inputs [get_ports {rst_n clk_lite_phase scan_en test_mode scan_in*}]
set_input_delay {*}$core -max 417 $control_inputs
set_input_delay {*}$core -min 0 $control_inputs
set_output_delay {*}$core -max 417 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# AXI4-Lite
set lite_inputs [get_ports {s_axil_aresetn s_axil_awaddr* s_axil_awprot* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arprot* s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$lite -max 980 $lite_inputs
set_input_delay {*}$lite -min 0 $lite_inputs
set_output_delay {*}$lite -max 980 $lite_outputs
set_output_delay {*}$lite -min 0 $lite_outputs
