# fails: dont_touch
# a spare XOR2 that repair may resize, move or remove
[$block findInst spare_c30_xor2_0] setDoNotTouch 0
