# Assignments that the ECO map makes after annealing. Wire length alone left the late paths from the slot count
# into the read-data register 46 ps short of setup at SS on the router's extraction (run r39). Each round then
# moved one gate of the worst routed path to another spare of its type within 25 um, or swapped it with a like
# gate, and kept the change that gained the most: four rounds, six gates, 38 ps.
patch_cell,spare
_048_,spare_c72_inv_0
_050_,spare_c72_inv_1
_052_,spare_c65_maj_0
_054_,spare_c98_inv_0
_057_,spare_c98_inv_1
_068_,spare_c65_inv_1
