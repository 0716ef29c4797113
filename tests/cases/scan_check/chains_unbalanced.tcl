# fails: balance
# chain 7 starts at its 41st flop, both in the netlist and in the record, as if the stitching had cut it short
set flops [dict get $chains 7]
connect_pin [lindex $flops 40] SI [pin_net [lindex $flops 0] SI]
dict set chains 7 [lrange $flops 40 end]
