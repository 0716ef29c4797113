# fails: lef_layers
# an M8 obstruction in the abstract, on the layer that the top keeps for its power grid
set channel [open [dict get $views lef]]
set text [read $channel]
close $channel
regsub {\n  OBS\n} $text "\n  OBS\n    LAYER M8 ;\n     RECT  20 20 40 30 ;\n" text
dict set views lef $work_dir/lef_shape_on_m8.lef
set channel [open [dict get $views lef] w]
puts -nonewline $channel $text
close $channel
