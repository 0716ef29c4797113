source flow/settings.tcl

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  puts [format "%-4s %-18s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {$ok} { incr passed } else { incr failed }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

# standard cells over the core area that macros leave free
proc utilization {database} {
  read_db $database
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) ne ""} { source $::env(CHECK_MUTATION) }
  set cells 0.0
  set spare_area 0.0
  set macros 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER} && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      set cells [expr {$cells + $area}]
      if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  odb::dbChip_destroy [[ord::get_db] getChip]
  list $cells [expr {$core_area - $macros}] $spare_area
}

# floorplan against the target, later stages reported
set tolerance 0.005
set floorplan $::env(FLOORPLAN_DB)
set stages {}
foreach database [concat [list $floorplan] $::env(UTILIZATION_STAGES) [list $::env(UTILIZATION_DB)]] {
  if {$database ni $stages} { lappend stages $database }
}
foreach database $stages {
  set name [file rootname [file tail $database]]
  if {$name eq $design} { set name [file tail [file dirname $database]] }
  if {![file exists $database]} {
    verdict $name 0 "missing $database"
    continue
  }
  if {[catch { utilization $database } result]} {
    catch { odb::dbChip_destroy [[ord::get_db] getChip] }
    verdict $name 0 "cannot read $database: $result"
    continue
  }
  lassign $result cells free spare_area
  set figure [expr {$cells / $free}]
  set detail [format "%.2f%%, %.1f um2 of standard cells over %.1f um2 free" [expr {100 * $figure}] $cells $free]
  # spare cells' area apart, in a level with spares
  if {$spare_area > 0} {
    append detail [format ", of which spare cells %.1f um2 (%.2f points) and the rest %.2f%%" $spare_area \
      [expr {100 * $spare_area / $free}] [expr {100 * ($cells - $spare_area) / $free}]]
  }
  if {$database eq $floorplan} {
    verdict $name [expr {abs($figure - $utilization) <= $tolerance}] \
      "$detail, target [format %.0f [expr {100 * $utilization}]]% within [format %.1f [expr {100 * $tolerance}]] points"
  } else {
    verdict $name 1 $detail
  }
}
finish
