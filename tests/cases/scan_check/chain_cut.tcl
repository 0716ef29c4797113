# fails: chain 5
# the hundredth flop of chain 5 takes its own output as scan input, which cuts the chain in two
set flop [lindex [dict get $chains 5] 99]
connect_pin $flop SI [pin_net $flop QN]
