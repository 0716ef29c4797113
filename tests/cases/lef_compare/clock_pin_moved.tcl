# fails: pins
# the clock pin shifted one track west along the north edge, as a pin placement redone after the change would
regsub {(PIN clk\n.*?RECT\s+)92\.544 (\S+) 92\.576} $changed {\192.400 \2 92.432} changed
