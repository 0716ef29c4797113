# fails: macro u_const_memory.u_macro
# the constants memory takes its chip enable from a shifting flop, as it would without the wrapper's test-mode gate
connect_pin u_const_memory.u_macro ce_in [pin_net [lindex [dict get $chains 0] 0] QN]
