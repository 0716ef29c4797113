set netlist_file $::env(SLVT_NETLIST)
set limit $::env(SLVT_LIMIT)

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  puts [format "%-4s %-12s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {$ok} { incr passed } else { incr failed }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

if {![file exists $netlist_file]} {
  verdict input 0 "missing $netlist_file"
  finish
}
set channel [open $netlist_file]
set netlist [read $channel]
close $channel
if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) ne "" && [catch { source $::env(CHECK_MUTATION) } message]} {
  verdict case 0 "$::env(CHECK_MUTATION): $message"
  finish
}

# statements by kind
set flavours [dict create L 0 SL 0 R 0]
set physical 0
set macros 0
set unread {}
set netlist [regsub -all {/\*.*?\*/|//[^\n]*} $netlist ""]
foreach statement [split $netlist ";"] {
  set statement [string trim [regsub {^\s*endmodule\s*} $statement ""]]
  if {$statement eq "" || [regexp {^(module|input|output|inout|wire|assign)\M} $statement]} continue
  if {![regexp {^(\w+)\s+(\\\S+|\w+)\s*\(} $statement -> master name]} {
    lappend unread [string range [lindex [split $statement \n] 0] 0 60]
  } elseif {[regexp {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_} $master]} {
    incr physical
  } elseif {[regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
    dict incr flavours $flavour
  } elseif {[string match fakeram* $master]} {
    incr macros
  } else {
    lappend unread "$master $name"
  }
}
unset netlist

set cells [tcl::mathop::+ {*}[dict values $flavours]]
set share [expr {$cells ? 100.0 * [dict get $flavours SL] / $cells : 0.0}]
set counts [join [lmap {flavour count} $flavours { format "%s %d" $flavour $count }] {, }]
set detail "$cells standard cells ($counts), $physical fill, tap and decap cells aside, $macros macros"
if {[llength $unread]} { append detail ", [llength $unread] statements not read: [lrange $unread 0 2]" }
verdict netlist [expr {![llength $unread] && $cells > 0}] $detail
verdict slvt_share [expr {$cells > 0 && $share <= $limit}] \
  [format "%.2f%% of the standard cells are SLVT, limit %s%%" $share $limit]
finish
