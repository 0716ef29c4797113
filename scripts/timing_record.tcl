source flow/settings.tcl
set mode $::env(RECORD_MODE)
set corner $::env(RECORD_CORNER)
set sdc $::env(RECORD_SDC)
set spef $::env(RECORD_SPEF)
set out $::env(RECORD_OUT)
set side [expr {$corner eq "slow" ? "setup" : "hold"}]
# endpoints under this slack are listed (ps); a placed layout is read with some margin
set slack_limit [expr {[info exists ::env(RECORD_SLACK_LIMIT)] ? $::env(RECORD_SLACK_LIMIT) : 0}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set corner_tags [dict create slow _SS_ fast _FF_]
foreach lib [concat [string map [list _SS_ [dict get $corner_tags $corner]] $slow_libs] $macro_libs] { read_liberty $lib }
read_def $::env(RECORD_DEF)

# a placed layout is timed on ideal clocks and estimated wires, a routed one on the wires that the clock check
# extracted
if {$spef eq ""} {
  read_sdc $sdc
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 1
  read_sdc $sdc
  read_spef $spef
}

# path classes, from the start and end unit
proc unit {name} {
  if {[regexp {^(g_power\[\d\]\.u_power_unit|u_\w+)} $name unit]} { return $unit }
  return port
}

proc path_class {from to from_port to_port launch capture} {
  if {$launch eq "clk_lite" || $capture eq "clk_lite"} {
    if {[string match s_axil_* $from] || [string match s_axil_* $to]} { return "AXI4-Lite ports" }
    if {$from_port || $to_port} { return "other ports on clk_lite ([expr {$from_port ? $from : $to}])" }
    return "register file, $launch to $capture"
  }
  if {$from_port} {
    if {[string match m_node_tready $from]} { return "m_node_tready into the node output" }
    if {[string match s_leaf_* $from]} { return "leaf-stream inputs" }
    return "other inputs ($from)"
  }
  if {$to_port} { return "outputs ([unit $from])" }
  if {[string match *u_macro* $from]} { return "SRAM read into [unit $to]" }
  if {[string match *u_macro* $to]} { return "SRAM write from [unit $from]" }
  if {[regexp {^u_tree_walker\.(commit|select)_q} $from]} { return "tree walker commit into [unit $to]" }
  if {[string match u_mix_layer.stage_constant_q* $from]} { return "mixing layer constant mask" }
  set from_unit [unit $from]
  set to_unit [unit $to]
  if {[string match g_power* $from_unit] && $from_unit eq $to_unit} { return "power unit multipliers" }
  if {$from_unit eq "u_quad_lane" && $to_unit eq "u_quad_lane"} { return "lane multipliers" }
  if {$from_unit eq "u_mix_layer" && $to_unit eq "u_mix_layer"} { return "mixing layer" }
  if {$from_unit eq $to_unit} { return "inside $from_unit" }
  return "$from_unit into $to_unit"
}

# every failing endpoint, or every one under the limit
set ends [find_timing_paths -path_delay [expr {$side eq "setup" ? "max" : "min"}] -group_path_count 1000000 \
  -endpoint_path_count 1 -slack_max $slack_limit]
set rows {}
set worst {}
foreach path_end $ends {
  set from_pin [get_property $path_end startpoint]
  set to_pin [get_property $path_end endpoint]
  set from_port [get_property $from_pin is_port]
  set to_port [get_property $to_pin is_port]
  set from [expr {$from_port ? [get_full_name $from_pin] : [get_full_name [$from_pin instance]]}]
  set to [expr {$to_port ? [get_full_name $to_pin] : [get_full_name [$to_pin instance]]}]
  set launch [get_name [get_property $path_end startpoint_clock]]
  set capture [get_name [get_property $path_end endpoint_clock]]
  set slack [expr {[$path_end slack] * 1e12}]
  set class [path_class $from $to $from_port $to_port $launch $capture]
  lappend rows [list $class $slack $from $to]
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $from_pin $to_pin]
  }
}

# the register file and the AXI4-Lite ports, with their worst slack where none fails; each search frees the
# paths of the one before, so each is read at once, and each search starts or ends at one group of objects,
# since the worst path of an endpoint would hide another class's path to it
proc note_worst {path_ends} {
  global worst
  foreach path_end $path_ends {
    set from_pin [get_property $path_end startpoint]
    set to_pin [get_property $path_end endpoint]
    set from_port [get_property $from_pin is_port]
    set to_port [get_property $to_pin is_port]
    set from [expr {$from_port ? [get_full_name $from_pin] : [get_full_name [$from_pin instance]]}]
    set to [expr {$to_port ? [get_full_name $to_pin] : [get_full_name [$to_pin instance]]}]
    set class [path_class $from $to $from_port $to_port [get_name [get_property $path_end startpoint_clock]] \
      [get_name [get_property $path_end endpoint_clock]]]
    set slack [expr {[$path_end slack] * 1e12}]
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $from_pin $to_pin]
    }
  }
}

if {[llength [get_clocks -quiet clk_lite]]} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set axil_ports [get_ports s_axil_*]
  foreach {from to} [list $axil_ports {} {} $axil_ports [get_clocks clk] [get_clocks clk_lite] \
    [get_clocks clk_lite] [get_clocks clk_lite] [get_clocks clk_lite] [get_clocks clk]] {
    set options [concat [expr {$from eq "" ? {} : [list -from $from]}] [expr {$to eq "" ? {} : [list -to $to]}]]
    note_worst [find_timing_paths -path_delay $delay {*}$options -group_path_count 1000 -endpoint_path_count 1]
  }
}

# clock-gate enables that ports reach, from those ports and from anywhere
foreach {gate ports} {u_node_out m_node_tready u_leaf_in s_leaf_tvalid u_axil_regs {s_axil_awvalid s_axil_wvalid s_axil_arvalid}} {
  set enable [get_pins -quiet $gate.u_clock_gate.u_icg/ENA]
  if {![llength $enable]} continue
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  foreach path_end [find_timing_paths -path_delay $delay -from [get_ports $ports] -to $enable -group_path_count 1] {
    dict set worst "gate enable $gate from [lindex $ports 0]" \
      [list [expr {[$path_end slack] * 1e12}] [get_property $path_end startpoint] [get_property $path_end endpoint]]
  }
  foreach path_end [find_timing_paths -path_delay $delay -to $enable -group_path_count 1] {
    dict set worst "gate enable $gate" \
      [list [expr {[$path_end slack] * 1e12}] [get_property $path_end startpoint] [get_property $path_end endpoint]]
  }
}

# cell and wire delay and logic depth of a path, from its full report: an output pin's increment is the cell's
# delay, an input pin's is the wire's, and the launching register's clock-to-output delay is no logic level
proc path_figures {from to max_min} {
  sta::with_output_to_variable text [list report_checks -path_delay $max_min -from $from -to $to \
    -fields {input_pins} -format full -digits 2]
  set data [string range $text 0 [string first "data arrival time" $text]]
  set cell 0.0
  set wire 0.0
  set depth 0
  set started 0
  set registered 0
  foreach line [split $data "\n"] {
    if {[regexp {external delay} $line]} { set started 1; continue }
    if {![regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+[v^]\s+(\S+)\s*(\S*)} $line -> incr time pin note]} continue
    if {!$started} {
      if {[regexp {/(CLK|clk)$} $pin]} { set started 1; set registered 1 }
      continue
    }
    if {$note eq "(in)" || ![regexp {/(Y|Q|QN|GCLK|CON|SN|rd_out\[\d+\])$} $pin]} {
      set wire [expr {$wire + $incr}]
    } else {
      set cell [expr {$cell + $incr}]
      incr depth
    }
  }
  list [expr {$depth - $registered}] $cell $wire
}

set channel [open $out w]
puts $channel [join {side mode class endpoints worst_ps total_ps depth cell_ps wire_ps start end} "\t"]
set by_class {}
foreach row $rows {
  lassign $row class slack
  dict lappend by_class $class $slack
}
dict for {class found} $worst {
  set slacks [expr {[dict exists $by_class $class] ? [dict get $by_class $class] : {}}]
  lassign $found slack from_pin to_pin
  set figures [path_figures $from_pin $to_pin [expr {$side eq "setup" ? "max" : "min"}]]
  set from [get_full_name $from_pin]
  set to [get_full_name $to_pin]
  lassign $figures depth cell wire
  puts $channel [join [list $side $mode $class [llength $slacks] [format %.1f $slack] \
    [format %.1f [tcl::mathop::+ 0.0 {*}[lmap value $slacks { expr {min($value, 0.0)} }]]] $depth [format %.1f $cell] [format %.1f $wire] $from $to] "\t"]
}
close $channel

# every endpoint listed, where asked for
if {[info exists ::env(RECORD_ENDPOINTS)]} {
  set channel [open $::env(RECORD_ENDPOINTS) w]
  foreach row [lsort -real -index 1 $rows] { puts $channel [join $row "\t"] }
  close $channel
}
puts "timing record: $side $mode $corner, [llength $rows] endpoints under $slack_limit ps in [dict size $by_class] classes, [dict size $worst] classes written"
