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

proc read_text {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

foreach variable {LEF_REFERENCE LEF_CHANGED} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    verdict input 0 "missing [expr {[info exists ::env($variable)] ? $::env($variable) : $variable}]"
    finish
  }
}
set reference [read_text $::env(LEF_REFERENCE)]
set changed [read_text $::env(LEF_CHANGED)]
if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) ne "" && [catch { source $::env(CHECK_MUTATION) } message]} {
  verdict case 0 "$::env(CHECK_MUTATION): $message"
  finish
}

# macro statements, pins and blockages, with comments dropped and spacing made uniform
proc parse {text} {
  set parts [dict create header {} pins {} obstructions {}]
  set section header
  foreach line [split [regsub -all -line {#.*$} $text ""] "\n"] {
    set line [join $line]
    if {$line eq ""} continue
    if {[regexp {^PIN (\S+)$} $line -> pin]} {
      set section pin
      dict set parts pins $pin {}
    } elseif {$section eq "pin" && $line eq "END $pin"} {
      set section header
    } elseif {$line eq "OBS"} {
      set section obstructions
    } elseif {$section eq "obstructions" && $line eq "END"} {
      set section header
    } elseif {$section eq "pin"} {
      dict with parts { dict lappend pins $pin $line }
    } else {
      dict lappend parts $section $line
    }
  }
  return $parts
}
set old [parse $reference]
set new [parse $changed]

proc first_difference {old new} {
  for {set index 0} {$index < max([llength $old], [llength $new])} {incr index} {
    if {[lindex $old $index] ne [lindex $new $index]} {
      return "line [expr {$index + 1}]: '[lindex $old $index]' became '[lindex $new $index]'"
    }
  }
  return ""
}

set header [first_difference [dict get $old header] [dict get $new header]]
regexp {SIZE (\S+) BY (\S+) ;} [dict get $new header] -> width height
verdict outline [expr {$header eq ""}] [expr {$header eq "" ? "$width x $height um, class, origin and units as in the reference" : $header}]

set missing {}
set added {}
set moved {}
dict for {pin lines} [dict get $old pins] {
  if {![dict exists $new pins $pin]} {
    lappend missing $pin
  } elseif {[dict get $new pins $pin] ne $lines} {
    lappend moved "$pin [first_difference $lines [dict get $new pins $pin]]"
  }
}
foreach pin [dict keys [dict get $new pins]] {
  if {![dict exists $old pins $pin]} { lappend added $pin }
}
set faults [concat [lmap pin $missing { string cat "missing " $pin }] [lmap pin $added { string cat "added " $pin }] $moved]
verdict pins [expr {![llength $faults]}] \
  "[dict size [dict get $new pins]] pins, [llength $faults] unlike the reference[expr {[llength $faults] ? ": [lrange $faults 0 3]" : ""}]"

set obstruction [first_difference [dict get $old obstructions] [dict get $new obstructions]]
verdict obstructions [expr {$obstruction eq ""}] \
  [expr {$obstruction eq "" ? "[llength [dict get $new obstructions]] lines as in the reference" : $obstruction}]
finish
