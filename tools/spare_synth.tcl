source flow/settings.tcl
set out_dir [lindex $argv 0]
set top [lindex $argv 1]
set constraints [lindex $argv 2]
set sources [lrange $argv 3 end]

set_thread_count 1

# the spare cells of release 2.3 are the only cells allowed
read_liberty {*}[lsearch -all -inline $slow_libs *LVT*]
read_lef $tech_lef
read_lef {*}$cell_lefs
set_dont_use *
# SPARE_AVOID names spare types that a change leaves to later ones
set avoided [expr {[info exists ::env(SPARE_AVOID)] ? $::env(SPARE_AVOID) : {}}]
set spare_gates {}
foreach {type cell count} $spare_mix {
  if {$type ni [concat {tie flop} $avoided]} { lappend spare_gates ${cell}_ASAP7_75t_L }
}
unset_dont_use $spare_gates

read_rtl -top $top {*}$sources
set_design_rules -same_polarity
read_sdc $constraints
synthesize
report_results
report_cell_usage
report_checks -path_count 1
write_netlist -flat -noattr $out_dir/$top.v
