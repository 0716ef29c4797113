source flow/settings.tcl
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]

set_thread_count $thread_count

# libraries
read_liberty {*}$slow_libs
read_liberty {*}$macro_libs
read_lef $tech_lef
read_lef {*}$cell_lefs
read_lef {*}$macro_lefs
set_dont_use $dont_use_cells

# a resynthesis with other cells may be asked for from make, for instance to show the slice placement on it
if {[info exists ::env(SYNTH_EXTRA_DONT_USE)] && $::env(SYNTH_EXTRA_DONT_USE) ne ""} {
  set_dont_use $::env(SYNTH_EXTRA_DONT_USE)
}

# design
read_rtl -top $design {*}$sources
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
read_sdc -read_dir /opt/signoff [dict get $mode_constraints func]

# the clock gates are instantiated cells and stay as written
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
write_netlist $out_dir/$design.v
write_register_record $out_dir/registers.tsv

# power units that reached the netlist, against the level's count
set units {}
set record [open $out_dir/registers.tsv]
while {[gets $record line] >= 0} {
  if {[regexp {^g_power\[(\d+)\]\.} $line -> unit]} { dict set units $unit 1 }
}
close $record
puts "power units [dict size $units], $power_units expected for $level"
if {[dict size $units] != $power_units} {
  puts stderr "error: the netlist holds [dict size $units] power units, level $level has $power_units"
  exit 1
}
