# fails: outline
# the block one site wider, as if the change had needed more room
regsub {SIZE 185\.058 BY} $changed {SIZE 185.112 BY} changed
