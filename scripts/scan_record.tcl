# chain order as stitched, from each scan_in through buffers and inverters
if {![file exists $::env(STITCHED_DB)]} {
  puts "FAIL record: no stitched layout $::env(STITCHED_DB)"
  exit 1
}
read_db $::env(STITCHED_DB)
set block [ord::get_db_block]

proc next_stops {net} {
  set stops {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend stops $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops $inst
      } elseif {[regexp {^(BUF|INV)x} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $stops
}

set channel [open $::env(CHAIN_RECORD) w]
set chains 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
  set net [$bterm getNet]
  set length 0
  while 1 {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      puts "FAIL record: chain $chain forks or stops after $length flops in $::env(STITCHED_DB)"
      exit 1
    }
    set stop [lindex $stops 0]
    if {[string match *dbBTerm* $stop]} {
      if {[$stop getName] ne "scan_out\[$chain\]"} {
        puts "FAIL record: chain $chain ends on [$stop getName] in $::env(STITCHED_DB)"
        exit 1
      }
      break
    }
    puts $channel "$chain [string map {\\ {}} [$stop getName]]"
    incr length
    if {$length > 100000} {
      puts "FAIL record: chain $chain loops in $::env(STITCHED_DB)"
      exit 1
    }
    set net [[$stop findITerm QN] getNet]
  }
  incr chains
}
close $channel
puts "record: $chains chains written to $::env(CHAIN_RECORD)"
