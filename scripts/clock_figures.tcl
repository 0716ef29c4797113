source flow/settings.tcl
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set report $::env(CLOCK_REPORT)
set spef $::env(CLOCK_SPEF)

# limits at the slow corner in the functional mode; each may be lowered from the command line to see the check fail
set insertion_limit [dict create \
  clk [expr {[info exists ::env(CLOCK_INSERTION_CLK)] ? $::env(CLOCK_INSERTION_CLK) : 350}] \
  clk_lite [expr {[info exists ::env(CLOCK_INSERTION_CLK_LITE)] ? $::env(CLOCK_INSERTION_CLK_LITE) : 420}]]
set skew_limit [expr {[info exists ::env(CLOCK_SKEW)] ? $::env(CLOCK_SKEW) : 80}]
set judged [expr {$mode eq "func" && $corner eq "slow"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
set corner_tags [dict create slow _SS_ typical _TT_ fast _FF_]
foreach lib [concat [string map [list _SS_ [dict get $corner_tags $corner]] $slow_libs] $macro_libs] { read_liberty $lib }
read_def $::env(FINAL_DEF)
set ::clock_tree_built 1
read_sdc [dict get $mode_constraints $mode]

# extracted wires, the same for every corner since the kit has one set of rules
if {![file exists $spef]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# late and early arrival of the rising edge of each clock that reaches a pin, in ps
proc arrivals {pin} {
  sta::with_output_to_variable text [list report_arrival -digits 3 $pin]
  set found {}
  foreach {- clock early late} [regexp -all -inline {\(([^ ]+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set found $clock [list $late $early]
  }
  return $found
}

set channel [open $report a]
set failures 0
proc verdict {name ok detail} {
  global failures channel mode corner
  set line [format "%-4s %-22s %-6s %-5s %s" [expr {$ok ? "ok" : "FAIL"}] $name $mode $corner $detail]
  puts $line
  puts $channel $line
  if {!$ok} { incr failures }
}

# registers that a generated clock comes from, found back from its source pin through plain cells
proc source_registers {pin registers depth} {
  set found {}
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    set inst [get_name [$driver instance]]
    if {[dict exists $registers $inst]} {
      lappend found $inst
    } elseif {$depth > 0} {
      foreach input [get_pins -of_objects [$driver instance] -filter "direction == input"] {
        lappend found {*}[source_registers $input $registers [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

set registers {}
foreach pin [all_registers -clock_pins] { dict set registers [get_name [$pin instance]] 1 }
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] { lappend dividers {*}[source_registers $source $registers 4] }
}

# the shift mode clocks the register file from clk and has no generated clock, so the divider is found by name
if {![llength $dividers]} {
  set dividers [lsearch -all -inline -glob [dict keys $registers] u_clock_reset.lite_divider_q*]
}

# sinks: register and SRAM clock pins; the divider and the clock gates start clocks and are no sinks, and the
# divider's own arrival is given apart
set sinks {}
set divider_arrivals {}
set unread 0
foreach pin [all_registers -clock_pins] {
  set found [arrivals $pin]
  if {![dict size $found]} { incr unread }
  if {[get_name [$pin instance]] in $dividers} {
    dict for {name times} $found { dict set divider_arrivals $name [lindex $times 0] }
    continue
  }
  dict for {name times} $found { dict set sinks $name [get_full_name $pin] [concat $times [get_property $pin slew_max]] }
}
verdict arrivals [expr {!$unread}] "[llength [all_registers -clock_pins]] clock pins, $unread without an arrival"

set unjudged [dict keys $insertion_limit]
dict for {name pins} $sinks {
  set late [dict map {pin times} $pins { lindex $times 0 }]
  set early [lmap times [dict values $pins] { lindex $times 1 }]
  set slews [lmap times [dict values $pins] { lindex $times 2 }]
  set ranked [lsort -real -stride 2 -index 1 $late]
  lassign [lrange $ranked 0 1] first earliest
  lassign [lrange $ranked end-1 end] last latest
  set macros [llength [lsearch -all -glob [dict keys $late] *u_macro/clk]]
  set detail [format "%.1f ps at %s, earliest %.1f at %s, %d sinks with %d SRAMs, earliest early arrival %.1f" \
    $latest $last $earliest $first [dict size $late] $macros [tcl::mathfunc::min {*}$early]]
  if {$judged && [dict exists $insertion_limit $name]} {
    set unjudged [lsearch -all -inline -not -exact $unjudged $name]
    verdict insertion_$name [expr {$latest <= [dict get $insertion_limit $name]}] "$detail (limit [dict get $insertion_limit $name])"
    verdict skew_$name [expr {$latest - $earliest <= $skew_limit}] [format "%.1f ps (limit %s)" [expr {$latest - $earliest}] $skew_limit]
  } else {
    verdict insertion_$name 1 $detail
    verdict skew_$name 1 [format "%.1f ps" [expr {$latest - $earliest}]]
  }
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}[dict values $late]]] / [dict size $late]}]
  set figures [format "min %.1f mean %.1f max %.1f skew %.1f ps over %d sinks" $earliest $mean $latest \
    [expr {$latest - $earliest}] [dict size $late]]
  if {[dict exists $divider_arrivals $name]} {
    set divider [dict get $divider_arrivals $name]
    append figures [format ", divider %.1f ps, skew with the divider %.1f ps" $divider \
      [expr {max($latest, $divider) - min($earliest, $divider)}]]
  }
  verdict figures_$name 1 $figures
  verdict clock_slew_$name 1 [format "%.1f ps at most at a sink, no clock-path limit in the constraints" [tcl::mathfunc::max {*}$slews]]
}

# every clock with a limit must have been judged
if {$judged} {
  foreach name $unjudged { verdict insertion_$name 0 "no sinks found" }
}
close $channel
puts "clock check $mode $corner: $failures failed"
exit [expr {$failures ? 1 : 0}]
