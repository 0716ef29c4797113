source flow/settings.tcl
set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set sources [lrange $argv 2 end]

set_thread_count $thread_count

# the block's libraries and cell choice, so that the patch takes the cells of the netlist it joins
read_liberty {*}$slow_libs
read_lef $tech_lef
read_lef {*}$cell_lefs
set_dont_use $dont_use_cells

read_rtl -top $top {*}$sources
set_design_rules -same_polarity
synthesize
report_results
write_netlist -flat -noattr $out_dir/$top.v
