source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# one line a cell: name, master, centre in um, then pin=net (outputs marked >), and one line a port
set channel [open $::env(DUMP_FILE) w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    set mark [expr {[$iterm isOutputSignal] ? ">" : ""}]
    lappend pins "$mark[[$iterm getMTerm] getName]=[$net getName]"
  }
  puts $channel "cell [$inst getName] [[$inst getMaster] getName] [format %.3f $x] [format %.3f $y] [$inst getPlacementStatus] [join $pins { }]"
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  puts $channel "port [$bterm getName] [$bterm getIoType] [$net getName]"
}
close $channel
puts "dump: [llength [$block getInsts]] cells, [llength [$block getBTerms]] ports"
