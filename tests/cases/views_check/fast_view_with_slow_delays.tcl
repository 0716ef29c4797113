# fails: arcs_fast
# the fast timing model carrying the slow corner's delays, as one written with both corners loaded would
set channel [open [dict get $views lib_slow]]
set text [read $channel]
close $channel
regsub {library \(\S+_slow\)} $text "library (${design}_fast)" text
dict set views lib_fast $work_dir/fast_view_with_slow_delays.lib
set channel [open [dict get $views lib_fast] w]
puts -nonewline $channel $text
close $channel
