# the flow stops where the constraints leave an endpoint untimed, a macro is illegal or a supply pin is open

proc check_constraints {report} {
  check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops > $report
  set channel [open $report]
  set text [string trim [read $channel]]
  close $channel
  if {$text ne ""} { error "constraints leave gaps, see $report" }
}

proc check_macros {} {
  global macro_halo
  lassign [core_box] core_x0 core_y0 core_x1 core_y1
  set macros [lmap inst [[ord::get_db_block] getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  foreach inst $macros {
    set name [$inst getName]
    lassign [instance_box $inst] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "macro $name is not fixed" }
    if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} { error "macro $name lies outside the core" }
    lassign [$inst getOrigin] origin_x origin_y
    if {$origin_x % $grid || $origin_y % $grid} { error "macro $name is off the manufacturing grid" }
    foreach other $macros {
      if {$other eq $inst} continue
      lassign [instance_box $other] other_x0 other_y0 other_x1 other_y1
      if {$x0 < $other_x1 && $other_x0 < $x1 && $y0 < $other_y1 && $other_y0 < $y1} { error "macro $name overlaps [$other getName]" }
    }
  }
}

proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        if {[incr open] <= 10} { puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
      }
    }
  }
  if {$open} { error "$open supply pins are not connected" }
  foreach net {VDD VSS} { check_power_grid -net $net }
}

# entries of a congestion or violation report
proc report_entries {report} {
  if {![file exists $report]} { return 0 }
  set channel [open $report]
  set count [regexp -all {violation type} [read $channel]]
  close $channel
  return $count
}

# each congestion entry is a gcell edge over its adjusted capacity
proc report_overflow {report} {
  puts "global route overflow: [report_entries $report] gcell edges, see $report"
}

# the router's own check of the routed design must find no violation
proc check_route_violations {report} {
  file delete $report
  check_routed $report
  set count [report_entries $report]
  if {$count} { error "$count routing violations remain, see $report" }
}
