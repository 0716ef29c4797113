# spare instances by name: spare_c<cluster>_<type>_<n>, each {inst cluster type}
proc spare_cells {} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_c(\d+)_([a-z0-9]+)_(\d+)$} $name -> cluster type number]} {
      lappend spares [list $inst {} {}]
      continue
    }
    lappend spares [list $inst $cluster $type]
  }
  return $spares
}

proc inst_centre {inst} {
  lassign [instance_box $inst] x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

# a cell that passes one signal on unchanged or inverted: one input and one output signal pin, no clock gate
proc repeater {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] || [$master isSequential]} { return 0 }
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
  }
  expr {$inputs == 1 && $outputs == 1}
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isInputSignal]} { return $iterm } }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
  return NULL
}

# the source of a net back through repeaters: "port NAME", "pin INST/PIN" for the first driver that is no
# repeater, or "none"
proc net_source {net} {
  for {set step 0} {$step < 64} {incr step} {
    if {$net eq "NULL"} { return none }
    set bterms [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }]
    if {[llength $bterms]} { return "port [[lindex $bterms 0] getName]" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return none }
    set inst [$driver getInst]
    if {![repeater $inst]} { return "pin [$inst getName]/[[$driver getMTerm] getName]" }
    set net [[input_iterm $inst] getNet]
  }
  return none
}

# the scan inputs that a net reaches forward through repeaters
proc scan_inputs_reached {net} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend found $inst
      } elseif {[repeater $inst]} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return $found
}

# whether a net reaches the port forward through repeaters
proc reaches_port {net port} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [repeater [$iterm getInst]]} { lappend nets [[output_iterm [$iterm getInst]] getNet] }
    }
  }
  return 0
}

# chains from scan_in[i]: a dict of flop name -> {chain position}, and a list of faults
proc trace_chains {} {
  set block [ord::get_db_block]
  set on_chain [dict create]
  set faults {}
  set lengths {}
  set chain 0
  while {[set bterm [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$bterm getNet]
    set position 0
    while 1 {
      set next [scan_inputs_reached $net]
      if {[llength $next] != 1} {
        if {![reaches_port $net "scan_out\[$chain\]"]} {
          lappend faults "chain $chain breaks after $position flops ([llength $next] scan inputs reached)"
        }
        break
      }
      set flop [lindex $next 0]
      if {[dict exists $on_chain [$flop getName]]} {
        lappend faults "chain $chain meets [$flop getName] twice"
        break
      }
      dict set on_chain [$flop getName] [list $chain $position]
      incr position
      set net [[$flop findITerm QN] getNet]
    }
    lappend lengths $position
    incr chain
  }
  list $on_chain $faults $lengths
}
