source flow/settings.tcl

lassign $argv netlist_file models_file
if {$models_file eq ""} {
  puts "usage: tclsh scripts/cell_models.tcl NETLIST MODELS"
  exit 2
}

# kit cells that the netlist instantiates
if {![file exists $netlist_file]} {
  puts "FAIL models: missing $netlist_file"
  exit 1
}
set channel [open $netlist_file]
set text [read $channel]
close $channel
set wanted [dict create]
foreach {- master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+\S} $text] { dict set wanted $master 1 }
unset text

proc read_library {path} {
  if {[string match *.gz $path]} {
    set channel [open $path rb]
    set text [zlib gunzip [read $channel]]
    close $channel
    return [encoding convertfrom utf-8 $text]
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Liberty function to Verilog expression
proc tokens {expression} {
  set found [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()]} $expression]
  if {[string map {" " ""} [join $found ""]] ne [string map {" " "" "\t" ""} $expression]} {
    error "cannot read function \"$expression\""
  }
  return $found
}

proc parse_or {} {
  set left [parse_xor]
  while {[lindex $::pending 0] in {+ |}} {
    set ::pending [lrange $::pending 1 end]
    set left "$left | [parse_xor]"
  }
  return $left
}

proc parse_xor {} {
  set left [parse_and]
  while {[lindex $::pending 0] eq "^"} {
    set ::pending [lrange $::pending 1 end]
    set left "$left ^ [parse_and]"
  }
  return $left
}

proc parse_and {} {
  set left [parse_unary]
  while {[llength $::pending]} {
    set next [lindex $::pending 0]
    if {$next in {* &}} {
      set ::pending [lrange $::pending 1 end]
    } elseif {$next in {+ | ^ )}} {
      break
    }
    set left "$left & [parse_unary]"
  }
  return $left
}

proc parse_unary {} {
  set token [lindex $::pending 0]
  set ::pending [lrange $::pending 1 end]
  if {$token eq "!"} {
    set operand "~[parse_unary]"
  } elseif {$token eq "("} {
    set operand "([parse_or])"
    if {[lindex $::pending 0] ne ")"} { error "unbalanced parentheses" }
    set ::pending [lrange $::pending 1 end]
  } elseif {$token in {0 1}} {
    set operand "1'b$token"
  } elseif {[regexp {^[A-Za-z_]} $token]} {
    set operand $token
  } else {
    error "unexpected \"$token\""
  }
  while {[lindex $::pending 0] eq "'"} {
    set ::pending [lrange $::pending 1 end]
    set operand "~$operand"
  }
  return $operand
}

proc verilog_of {expression} {
  set ::pending [tokens $expression]
  set result [parse_or]
  if {[llength $::pending]} { error "cannot read function \"$expression\"" }
  return $result
}

# one module per Liberty cell group
proc cell_model {name body} {
  set pins {}
  set starts [regexp -all -indices -inline {\mpin\s*\(\s*"?(\w+)"?\s*\)\s*\{} $body]
  set count [expr {[llength $starts] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $starts [expr {2 * $i}]] - header_end
    set pin [string range $body {*}[lindex $starts [expr {2 * $i + 1}]]]
    set end [expr {$i + 1 < $count ? [lindex $starts [expr {2 * $i + 2}] 0] : [string length $body]}]
    set section [string range $body $header_end $end]
    if {![regexp {\mdirection\s*:\s*"?(\w+)"?} $section -> direction]} { error "$name: pin $pin has no direction" }
    set function ""
    regexp {\mfunction\s*:\s*"([^"]*)"} $section -> function
    set state_function ""
    regexp {\mstate_function\s*:\s*"([^"]*)"} $section -> state_function
    foreach role {clock_gate_clock_pin clock_gate_enable_pin clock_gate_test_pin clock_gate_out_pin} {
      if {[regexp "\\m$role\\s*:\\s*true" $section]} { dict set roles $role $pin }
    }
    dict set pins $pin [dict create direction $direction function $function state_function $state_function]
  }

  set ports [lmap pin [dict keys $pins] { expr {[dict get $pins $pin direction] in {input output} ? $pin : [continue]} }]
  set lines [list "module $name ([join $ports {, }]);"]
  foreach pin $ports { lappend lines "  [dict get $pins $pin direction] $pin;" }

  if {[regexp {clock_gating_integrated_cell\s*:\s*"?(\w+)"?} $body -> kind]} {
    # integrated clock gate, enable latched while the clock is low
    if {$kind ne "latch_posedge_precontrol"} { error "$name: clock gate kind $kind is not modelled" }
    foreach role {clock_gate_clock_pin clock_gate_enable_pin clock_gate_test_pin clock_gate_out_pin} {
      if {![info exists roles] || ![dict exists $roles $role]} { error "$name: no $role" }
      set $role [dict get $roles $role]
    }
    lappend lines "  reg enable_latched;" \
      "  always @($clock_gate_clock_pin or $clock_gate_enable_pin or $clock_gate_test_pin)" \
      "    if (!$clock_gate_clock_pin) enable_latched = $clock_gate_enable_pin | $clock_gate_test_pin;" \
      "  assign $clock_gate_out_pin = $clock_gate_clock_pin & enable_latched;"
    lappend lines "endmodule" ""
    return [join $lines \n]
  }

  if {[regexp {\m(latch|statetable)\s*\(} $body -> group]} { error "$name: $group groups are not modelled" }
  if {[regexp {\mff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $body -> state inverse group]} {
    if {![regexp {clocked_on\s*:\s*"([^"]*)"} $group -> clocked_on] || ![regexp {next_state\s*:\s*"([^"]*)"} $group -> next_state]} {
      error "$name: ff group without clocked_on or next_state"
    }
    lappend lines "  reg $state;" "  wire $inverse = ~$state;" "  wire clocked_on = [verilog_of $clocked_on];"
    set events [list {posedge clocked_on}]
    set clear ""
    set preset ""
    if {[regexp {\mclear\s*:\s*"([^"]*)"} $group -> clear]} {
      lappend lines "  wire clear = [verilog_of $clear];"
      lappend events {posedge clear}
    }
    if {[regexp {\mpreset\s*:\s*"([^"]*)"} $group -> preset]} {
      lappend lines "  wire preset = [verilog_of $preset];"
      lappend events {posedge preset}
    }
    lappend lines "  always @([join $events { or }])"
    if {$clear ne ""} { lappend lines "    if (clear) $state <= 1'b0; else" }
    if {$preset ne ""} { lappend lines "    if (preset) $state <= 1'b1; else" }
    lappend lines "    $state <= [verilog_of $next_state];"
  }

  foreach pin $ports {
    if {[dict get $pins $pin direction] ne "output"} continue
    set function [dict get $pins $pin function]
    if {$function eq ""} { error "$name: output $pin has no function" }
    lappend lines "  assign $pin = [verilog_of $function];"
  }
  lappend lines "endmodule" ""
  return [join $lines \n]
}

# fill, tap and decap cells, which have no Liberty view
set models {}
foreach cell [dict keys $wanted] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    lappend models "module $cell ();\nendmodule\n"
    dict unset wanted $cell
  }
}

# other cells from their flavour's libraries
set suffixes {LVT L SLVT SL RVT R}
foreach library $slow_libs {
  if {![regexp {_(LVT|SLVT|RVT)_} $library -> flavour]} continue
  set needed [lsearch -all -inline [dict keys $wanted] *_ASAP7_75t_[dict get $suffixes $flavour]]
  if {![llength $needed]} continue
  set text [read_library $library]
  foreach cell $needed {
    set start [string first "cell ($cell)" $text]
    if {$start < 0} continue
    set end [string first "\n  cell (" $text [expr {$start + 1}]]
    if {$end < 0} { set end [string length $text] }
    if {[catch { cell_model $cell [string range $text $start $end] } model]} {
      puts "FAIL models: $model"
      exit 1
    }
    lappend models $model
    dict unset wanted $cell
  }
}
if {[dict size $wanted]} {
  puts "FAIL models: no Liberty view for [dict keys $wanted]"
  exit 1
}

set channel [open $models_file w]
puts $channel "`timescale 1ns/1ps"
puts $channel [join $models \n]
close $channel
puts "cell models: [llength $models] written to $models_file"
