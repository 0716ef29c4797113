# five worst setup paths at SS in each mode and five worst hold paths at FF, from the sign-off timing reports,
# each with its class, and the hold buffers of the final layout with those on SRAM pins
set timing_dir $::env(SIGNOFF_TIMING)
set summary $::env(PATHS_REPORT)
set path_count 5

# paths of one report: slack, start, end, start and end clock
proc read_paths {report} {
  if {![file exists $report]} { error "missing report $report" }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set paths {}
  foreach block [lrange [regexp -all -inline -indices {Startpoint: } $text] 0 end] {
    lassign $block start
    set rest [string range $text $start end]
    set next [string first "\nStartpoint: " $rest 1]
    if {$next > 0} { set rest [string range $rest 0 $next] }
    if {![regexp {Startpoint: (\S+)\s*\(([^)]*)\)} $rest -> from from_note]} { error "unparsed start in $report" }
    if {![regexp {Endpoint: (\S+)\s*\(([^)]*)\)} $rest -> to to_note]} { error "unparsed end in $report" }
    if {![regexp {\n\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $rest -> slack]} { error "unparsed slack in $report" }
    set launch [expr {[regexp {clocked by (\S+)} $from_note -> clock] ? $clock : ""}]
    set capture [expr {[regexp {clocked by (\S+)} $to_note -> clock] ? $clock : ""}]
    set macro_read [regexp {\^ (u_\w+)\.u_macro/clk|\m(u_\w+)\.u_macro/(rd_out|rd_data)} $rest]
    set scan [regexp {/SI \(} $rest]
    lappend paths [list $slack $from $to $launch $capture $from_note $to_note $macro_read $scan]
  }
  if {![llength $paths]} { error "no paths in $report" }
  lsort -real -index 0 $paths
}

proc path_class {path} {
  lassign $path slack from to launch capture from_note to_note macro_read scan
  if {$scan} { return "scan chain" }
  set ends "$from $to"
  set port [expr {[string match "*input port*" $from_note] || [string match "*output port*" $to_note]}]
  set crossing [expr {$launch ne "" && $capture ne "" && $launch ne $capture}]
  if {$port && $crossing} { return "port, $launch to $capture" }
  if {$crossing} { return "$launch to $capture" }
  if {$port} { return "port" }
  if {[string match *u_macro* $to]} { return "SRAM write" }
  if {[string match *u_macro* $from] || $macro_read} { return "SRAM read" }
  if {[regexp {u_mix_layer} $ends]} { return "mixing layer" }
  if {[regexp {u_mod_mul|u_square|u_alpha_product|u_lane_product} $ends]} { return "multiplier tree" }
  return "control"
}

set channel [open $summary w]
foreach {mode corner side} {func SS setup shift SS setup func FF hold shift FF hold} {
  set paths [read_paths $timing_dir/$mode/$corner/$side.rpt]
  puts $channel "$side, $mode, $corner"
  foreach path [lrange $paths 0 [expr {$path_count - 1}]] {
    lassign $path slack from to
    puts $channel [format "  %8.1f ps  %-24s %s -> %s" [expr {1000 * $slack}] [path_class $path] $from $to]
  }
}

# hold buffers of the final layout, and those whose output reaches an SRAM pin
read_db $::env(FINAL_DB)
set hold 0
set on_macro 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr hold
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { incr on_macro; break }
    }
  }
}
puts $channel "hold buffers: $hold, driving an SRAM pin: $on_macro"
close $channel
puts "wrote $summary"
