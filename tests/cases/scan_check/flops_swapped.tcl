# fails: chain 3
# two neighbours in chain 3 trade places, so the chain keeps its length but not its recorded order
lassign [lrange [dict get $chains 3] 199 202] before first second after
connect_pin $second SI [pin_net $before QN]
connect_pin $first SI [pin_net $second QN]
connect_pin $after SI [pin_net $first QN]
