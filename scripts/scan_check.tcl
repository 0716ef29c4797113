set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  puts [format "%-4s %-28s %s" [expr {$ok ? "ok" : "FAIL"}] $name $detail]
  if {$ok} { incr passed } else { incr failed }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr {$failed ? 1 : 0}]
}

foreach variable {SCAN_NETLIST CHAIN_RECORD CELL_MODELS MACRO_MODELS SCAN_WORK SIMULATION} {
  if {![info exists ::env($variable)]} {
    verdict input 0 "$variable is not set"
    finish
  }
}
set netlist_file $::env(SCAN_NETLIST)
set record_file $::env(CHAIN_RECORD)
set models $::env(CELL_MODELS)
set macro_models $::env(MACRO_MODELS)
set work $::env(SCAN_WORK)
set period [expr {[info exists ::env(SHIFT_PERIOD_NS)] ? $::env(SHIFT_PERIOD_NS) : 10.0}]
set seed [expr {[info exists ::env(SCAN_SEED)] ? $::env(SCAN_SEED) : 1}]

foreach file [concat $netlist_file $record_file $models $macro_models] {
  if {![file exists $file]} {
    verdict input 0 "missing $file"
    finish
  }
}
file mkdir $work

set channel [open $netlist_file]
set netlist [read $channel]
close $channel

# recorded chains, one flop a line from scan_in to scan_out
set chains [dict create]
set channel [open $record_file]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
    verdict record 0 "cannot read line $line_number of $record_file: $line"
    finish
  }
  dict lappend chains $chain $name
}
close $channel
set numbers [lsort -integer [dict keys $chains]]
for {set i 0} {$i < [llength $numbers]} {incr i} {
  if {[lindex $numbers $i] != $i} {
    verdict record 0 "chains $numbers in $record_file are not numbered from 0"
    finish
  }
}

# netlist edits for test cases
proc instance_start {name} {
  global netlist
  set start [string first "\\$name " $netlist]
  if {$start < 0} { set start [string first " $name (" $netlist] }
  if {$start < 0} { error "no instance $name" }
  return $start
}

proc pin_span {name pin} {
  global netlist
  set start [instance_start $name]
  set end [string first ");" $netlist $start]
  set open [string first ".$pin\(" $netlist $start]
  if {$open < 0 || $open > $end} { error "no pin $pin on $name" }
  set first [expr {$open + [string length $pin] + 2}]
  set depth 1
  for {set last $first} {$depth} {incr last} {
    switch -- [string index $netlist $last] { ( { incr depth } ) { incr depth -1 } }
  }
  list $first [expr {$last - 2}]
}

proc pin_net {name pin} {
  global netlist
  string range $netlist {*}[pin_span $name $pin]
}

proc connect_pin {name pin net} {
  global netlist
  lassign [pin_span $name $pin] first last
  set netlist [string replace $netlist $first $last $net]
}

if {[info exists ::env(CHECK_MUTATION)] && $::env(CHECK_MUTATION) ne ""} {
  if {[catch { source $::env(CHECK_MUTATION) } message]} {
    verdict case 0 "$::env(CHECK_MUTATION): $message"
    finish
  }
  set netlist_file $work/netlist.v
  set channel [open $netlist_file w]
  puts -nonewline $channel $netlist
  close $channel
}

# ports, scan flops and macros
set inputs {}
set outputs {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $netlist] {
  if {$direction eq "input"} {
    lappend inputs [list $name [string trim $range]]
  } else {
    lappend outputs [list $name [string trim $range]]
  }
}
set netlist_flops [dict create]
foreach {- name} [regexp -all -inline -line {^\s*SDFH\w+\s+\\?(\S+)\s*\(} $netlist] { dict set netlist_flops $name 1 }
set macros [lmap {- name} [regexp -all -inline -line {^\s*fakeram\w+\s+\\?(\S+)\s*\(} $netlist] { set name }]
unset netlist

# chain coverage
set recorded [concat {*}[dict values $chains]]
set absent [lmap name $recorded { expr {[dict exists $netlist_flops $name] ? [continue] : $name} }]
set recorded_set [dict create]
foreach name $recorded { dict set recorded_set $name 1 }
set unchained [lmap name [dict keys $netlist_flops] { expr {[dict exists $recorded_set $name] ? [continue] : $name} }]
set detail "[dict size $netlist_flops] scan flops in the netlist, [llength $recorded] on the recorded chains"
if {[llength $unchained]} { append detail ", [llength $unchained] on none, such as [lindex $unchained 0]" }
if {[llength $absent]} { append detail ", [llength $absent] recorded but not in the netlist, such as [lindex $absent 0]" }
if {[dict size $recorded_set] != [llength $recorded]} { append detail ", [expr {[llength $recorded] - [dict size $recorded_set]}] recorded twice" }
verdict coverage [expr {![llength $absent] && ![llength $unchained] && [dict size $recorded_set] == [llength $recorded]}] $detail

# chain balance
set lengths [lsort -integer [lmap chain [dict keys $chains] { llength [dict get $chains $chain] }]]
set shortest [lindex $lengths 0]
set longest [lindex $lengths end]
verdict balance [expr {[dict size $chains] == 16 && $longest <= 1.05 * $shortest}] \
  "[dict size $chains] chains of $shortest to $longest flops, [format %.1f [expr {100.0 * ($longest - $shortest) / $shortest}]]% apart"

# shift bench
set window 16
set cycles [expr {2 * $longest + 64}]
set bench $work/scan_check_tb.sv
set channel [open $bench w]
puts $channel "`timescale 1ns/1ps"
puts $channel "module scan_check_tb;"
puts $channel "  localparam int CHAINS = [dict size $chains];"
puts $channel "  localparam int CYCLES = $cycles;"
puts $channel "  localparam int WINDOW = $window;"
puts $channel "  localparam int MACROS = [llength $macros];"
puts $channel "  localparam int FLOPS = [expr {max(1, [llength $recorded] - [llength $absent])}];"
puts $channel "  localparam real QUARTER = [expr {$period / 4.0}];"
foreach port $inputs {
  lassign $port name range
  puts $channel "  reg $range $name = '0;"
}
foreach port $outputs {
  lassign $port name range
  puts $channel "  wire $range $name;"
}
puts $channel "  seosan_mtb dut ("
puts $channel [join [lmap port [concat $inputs $outputs] { format "    .%s(%s)" [lindex $port 0] [lindex $port 0] }] ",\n"]
puts $channel "  );"
puts $channel {
  logic stimulus [CHAINS][CYCLES + 1];
  logic response [CHAINS][CYCLES + 1];
  int length [CHAINS];
  bit flop_misplaced [FLOPS];
  int misplaced [CHAINS];
  string first_misplaced [CHAINS];
  int active [MACROS];
  int unknown [MACROS];
  int samples;
  int n;
  int seed;
}
puts $channel "  task automatic probe(input int n);"
set index 0
dict for {chain names} $chains {
  set position 0
  foreach name $names {
    incr position
    if {![dict exists $netlist_flops $name]} continue
    set expected [expr {$position % 2 ? "~stimulus\[$chain\]\[n - $position\]" : "stimulus\[$chain\]\[n - $position\]"}]
    puts $channel "    if (n >= $position && !flop_misplaced\[$index\] && dut.\\$name .QN !== $expected) begin"
    puts $channel "      flop_misplaced\[$index\] = 1'b1;"
    puts $channel "      misplaced\[$chain\]++;"
    puts $channel "      if (first_misplaced\[$chain\] == \"-\") first_misplaced\[$chain\] = \"$name\";"
    puts $channel "    end"
    incr index
  }
}
puts $channel "  endtask"
puts $channel "  task automatic sample_macros;"
set index 0
foreach name $macros {
  puts $channel "    if (dut.\\$name .ce_in === 1'b1) active\[$index\]++;"
  puts $channel "    if (dut.\\$name .ce_in !== 1'b1 && dut.\\$name .ce_in !== 1'b0) unknown\[$index\]++;"
  incr index
}
puts $channel "    samples++;"
puts $channel "  endtask"
puts $channel "  initial begin"
dict for {chain names} $chains { puts $channel "    length\[$chain\] = [llength $names];" }
puts $channel "    seed = $seed;"
puts $channel {
    for (int c = 0; c < CHAINS; c++) begin
      misplaced[c] = 0;
      first_misplaced[c] = "-";
      for (int t = 0; t <= CYCLES; t++)
        stimulus[c][t] = $random(seed);
    end
    for (int m = 0; m < MACROS; m++) begin
      active[m] = 0;
      unknown[m] = 0;
    end
    samples = 0;

    // shift from the first cycle, resets held
    test_mode = 1'b1;
    scan_en = 1'b1;
    clk = 1'b0;
    for (n = 0; n <= CYCLES; n++) begin
      #(QUARTER);
      for (int c = 0; c < CHAINS; c++)
        response[c][n] = scan_out[c];
      sample_macros();
      if (n > CYCLES - WINDOW)
        probe(n);
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = stimulus[c][n];
      #(QUARTER);
      sample_macros();
      clk = 1'b1;
      #(2 * QUARTER);
      clk = 1'b0;
    end

    // delay and polarity of each chain
    for (int c = 0; c < CHAINS; c++) begin
      int found;
      int polarity;
      found = -1;
      polarity = 0;
      for (int d = 1; d <= CYCLES - 64 && found < 0; d++) begin
        bit same;
        bit inverse;
        same = 1'b1;
        inverse = 1'b1;
        for (int t = d; t <= CYCLES && (same || inverse); t++) begin
          if (response[c][t] !== stimulus[c][t - d])
            same = 1'b0;
          if (response[c][t] !== ~stimulus[c][t - d])
            inverse = 1'b0;
        end
        if (same || inverse) begin
          found = d;
          polarity = inverse;
        end
      end
      $display("scan: chain %0d recorded %0d observed %0d inverted %0d misplaced %0d first %s", c, length[c], found, polarity,
               misplaced[c], first_misplaced[c]);
    end
}
set index 0
foreach name $macros {
  puts $channel "    \$display(\"scan: macro $name active %0d unknown %0d samples %0d\", active\[$index\], unknown\[$index\], samples);"
  incr index
}
puts $channel "    \$display(\"scan: end\");"
puts $channel "    \$finish;"
puts $channel "  end"
puts $channel "endmodule"
close $channel

# simulation
set files $work/files.f
set channel [open $files w]
puts $channel [join [concat $bench $netlist_file $models $macro_models] \n]
close $channel
set log $work/simulation.log
set timeout [expr {[info exists ::env(SCAN_TIMEOUT)] ? $::env(SCAN_TIMEOUT) : 600}]
if {[catch { exec timeout $timeout {*}$::env(SIMULATION) > $log 2>@1 } message]} {
  verdict simulation 0 "the simulator stopped: [lindex [split $message \n] 0], see $log"
  finish
}

# report lines
set reported_chains {}
set reported_macros {}
set ended 0
set channel [open $log]
while {[gets $channel line] >= 0} {
  if {![string match "scan: *" $line]} continue
  set chain_line {^scan: chain (\d+) recorded (\d+) observed (-?\d+) inverted ([01]) misplaced (\d+) first (\S+)$}
  if {[regexp $chain_line $line -> chain length observed inverted misplaced first]} {
    lappend reported_chains $chain
    set polarity_ok [expr {$inverted == $length % 2}]
    set detail "$length flops recorded, "
    if {$observed < 0} {
      append detail "no pattern at scan_out\[$chain\]"
    } else {
      append detail "pattern out after $observed cycles[expr {$polarity_ok ? "" : " with the wrong polarity"}], "
      append detail "[expr {$length - $misplaced}] of $length in recorded order[expr {$misplaced ? ", first misplaced $first" : ""}]"
    }
    verdict "chain $chain" [expr {$observed == $length && $polarity_ok && $misplaced == 0}] $detail
  } elseif {[regexp {^scan: macro (\S+) active (\d+) unknown (\d+) samples (\d+)$} $line -> name active unknown samples]} {
    lappend reported_macros $name
    verdict "macro $name" [expr {$active == 0 && $unknown == 0 && $samples > 0}] \
      "ce_in high in $active and unknown in $unknown of $samples samples"
  } elseif {$line eq "scan: end"} {
    set ended 1
  } else {
    verdict report 0 "cannot read: $line"
  }
}
close $channel
set complete [expr {$ended && [llength $reported_chains] == [dict size $chains] && [llength $reported_macros] == [llength $macros]}]
set detail "[expr {$cycles + 1}] shift cycles at $period ns, [llength $reported_chains] chains and [llength $reported_macros] macros reported"
if {!$ended} { append detail ", no end mark" }
verdict simulation [expr {$complete && [llength $macros] == 7}] $detail
finish
