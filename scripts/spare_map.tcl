source flow/common.tcl
source scripts/spare_trace.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(SPARE_DB)

set spares [spare_cells]
if {![llength $spares]} { error "no spare cells in $::env(SPARE_DB)" }
lassign [trace_chains] on_chain faults lengths
if {[llength $faults]} { error "scan chains: [join $faults {; }]" }
set lite_source "pin $spare_lite_clock_pin"

set channel [open $::env(SPARE_MAP).new w]
puts $channel "# spare map of $level, written by scripts/spare_map.tcl from [file tail $::env(SPARE_DB)] of the routed layout"
puts $channel "cluster,instance,type,cell,x_um,y_um,clock,chain,position"
set rows {}
foreach entry $spares {
  lassign $entry inst cluster type
  if {$cluster eq ""} { error "spare [$inst getName] is not named by cluster and type" }
  lassign [inst_centre $inst] x y
  set clock {}
  set chain {}
  set position {}
  if {$type eq "flop"} {
    set source [net_source [[$inst findITerm CLK] getNet]]
    set clock [expr {$source eq "port clk" ? "clk" : ($source eq $lite_source ? "clk_lite" : [error "[$inst getName] clocked from $source"])}]
    if {![dict exists $on_chain [$inst getName]]} { error "[$inst getName] is on no chain" }
    lassign [dict get $on_chain [$inst getName]] chain position
  }
  lappend rows [list $cluster [$inst getName] $type [[$inst getMaster] getName] [format %.3f $x] [format %.3f $y] $clock $chain $position]
}
foreach row [lsort -integer -index 0 [lsort -index 1 $rows]] { puts $channel [join $row ,] }
close $channel
file rename -force $::env(SPARE_MAP).new $::env(SPARE_MAP)
puts "spare map: [llength $rows] cells in [llength [lsort -unique [lmap row $rows { lindex $row 0 }]]] clusters written to $::env(SPARE_MAP)"
