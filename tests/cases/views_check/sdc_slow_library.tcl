# fails: layout_fast
# the port driving cells named in the slow library again, which the fast corner has not loaded
set channel [open [dict get $views sdc_func]]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell } $text {set_driving_cell -library asap7sc7p5t_INVBUF_LVT_SS_nldm_211120 } text
dict set views sdc_func $work_dir/sdc_slow_library.sdc
set channel [open [dict get $views sdc_func] w]
puts -nonewline $channel $text
close $channel
