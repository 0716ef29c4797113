read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The top feeds the block from its M8 and M9 straps, 10.8 um apart. Each M7 strap of the block gets a source
# every 10.8 um along its length, starting half a pitch in, to stand for those feed points.
set pitch 10.8
set channel [open $::env(SOURCES_FILE) w]
foreach name {VDD VSS} {
  set spans {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      set x [format %.3f [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]]
      dict lappend spans $x [list [expr {double([$box yMin]) / $units}] [expr {double([$box yMax]) / $units}]]
    }
  }
  set points {}
  foreach x [lsort -real [dict keys $spans]] {
    foreach span [dict get $spans $x] {
      lassign $span y0 y1
      for {set y [expr {$y0 + $pitch / 2}]} {$y <= $y1} {set y [expr {$y + $pitch}]} {
        lappend points [format {["M7", %s, %.3f]} $x $y]
      }
    }
  }
  puts "$name: [dict size $spans] straps, [llength $points] sources"
  puts $channel "sources.$name = \[[join $points {, }]\]"
}
close $channel
