set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  puts [format "%-4s %-44s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {$ok} { incr passed } else { incr failed }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

foreach variable {XCHECK_SOURCES XCHECK_BENCH XCHECK_TOP_FILE XCHECK_WORK SIMULATION} {
  if {![info exists ::env($variable)]} {
    verdict input 0 "$variable is not set"
    finish
  }
}
set sources_list $::env(XCHECK_SOURCES)
set bench $::env(XCHECK_BENCH)
set top_file $::env(XCHECK_TOP_FILE)
set work $::env(XCHECK_WORK)

foreach file [concat $sources_list $bench $top_file] {
  if {![file exists $file]} {
    verdict input 0 "missing $file"
    finish
  }
}
file delete -force $work
file mkdir $work

# sources and a test case's edits
set sources [dict create]
foreach file $sources_list {
  set channel [open $file]
  dict set sources $file [read $channel]
  close $channel
}

proc edit_source {file pattern replacement} {
  global sources
  if {![dict exists $sources $file]} { error "no source $file" }
  set count [regsub -all -- $pattern [dict get $sources $file] $replacement text]
  if {!$count} { error "$file has no match for $pattern" }
  dict set sources $file $text
}

if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) ne ""} {
  if {[catch { source $::env(CHECK_MUTATION) } message]} {
    verdict case 0 "$::env(CHECK_MUTATION): $message"
    finish
  }
}

set files {}
dict for {file text} $sources {
  set copy $work/sources/$file
  file mkdir [file dirname $copy]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  lappend files $copy
}
set channel [open $work/files.f w]
puts $channel [join [concat $files $bench] \n]
close $channel

# control outputs of the top
set text [dict get $sources $top_file]
set header [string range $text 0 [string first ");" $text]]
set data_outputs {m_node_tdata m_node_tuser s_axil_rdata scan_out}
set control_outputs {}
foreach {- name} [regexp -all -inline {\moutput\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)} $header] {
  if {$name ni $data_outputs} { lappend control_outputs $name }
}

set log $work/simulation.log
set timeout [expr {[info exists ::env(XCHECK_TIMEOUT)] ? $::env(XCHECK_TIMEOUT) : 600}]
if {[catch { exec timeout $timeout {*}$::env(SIMULATION) > $log 2>@1 } message]} {
  verdict simulation 0 "the simulator stopped: [lindex [split $message \n] 0], see $log"
  finish
}

set reported {}
set gates {}
set ended 0
set channel [open $log]
while {[gets $channel line] >= 0} {
  if {![string match "xcheck: *" $line]} continue
  if {[regexp {^xcheck: output (\w+) unknown (\d+) first (-?\d+) samples (\d+)$} $line -> name unknown first samples]} {
    lappend reported $name
    verdict $name [expr {$unknown == 0 && $samples > 0}] \
      "[expr {$unknown ? "unknown in $unknown of $samples cycles from cycle $first" : "known in all $samples cycles after reset"}]"
  } elseif {[regexp {^xcheck: gate (\S+) unknown (\d+) first (-?\d+) edges (\d+)$} $line -> path unknown first edges]} {
    regsub {^xcheck_tb\.dut\.(.*)\.u_monitor$} $path {\1} gate
    lappend gates $gate
    if {$unknown} {
      verdict "gate $gate" 0 "enable unknown at $unknown of $edges rising clock edges, first at edge $first"
    } else {
      verdict "gate $gate" [expr {$edges > 1}] "enable known at all $edges rising clock edges but the first"
    }
  } elseif {[regexp {^xcheck: traffic writes (\d+) reads (\d+) beats (\d+) nodes (\d+)$} $line \
               -> writes reads beats nodes]} {
    verdict traffic [expr {$writes == 1 && $reads == 1}] \
      "register writes answered $writes, reads $reads, leaf beats taken $beats of 2, nodes sent $nodes"
  } elseif {$line eq "xcheck: end"} {
    set ended 1
  } else {
    verdict report 0 "cannot read: $line"
  }
}
close $channel
set missing [lmap name $control_outputs { expr {$name in $reported ? [continue] : $name} }]
set extra [lmap name $reported { expr {$name in $control_outputs ? [continue] : $name} }]
set detail "[llength $control_outputs] control outputs of the top and [llength $gates] clock gates"
if {[llength $missing]} { append detail ", not watched: $missing" }
if {[llength $extra]} { append detail ", watched but not outputs: $extra" }
if {!$ended} { append detail ", no end mark" }
verdict watched [expr {$ended && ![llength $missing] && ![llength $extra] && [llength $gates]}] $detail
finish
