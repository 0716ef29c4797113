r01 First synthesis and the number of power units
==================================================

The whole design was synthesized at the SS corner against the functional constraints with
``POWER_UNITS`` = 3, and again with the parameter set to 2 on the same RTL (commit bb014c7).

============ ======== ========= ================ ======================
power units  cells    registers area (um^2)      worst slack before
                                 with macros      layout repair
============ ======== ========= ================ ======================
3            64,320   10,390    17,873           -142 ps
2            58,146    9,194    16,898           -156 ps
============ ======== ========= ================ ======================

The plan expected about 50,000 cells. The mixing layer alone came to 17,600 cells against a
planned 9,000, since its carry-save trees hold 112 rows of 31 full adders. Two units come nearer the
planned size, so the build uses two (commit ecaaef6). A slot is then 21 cycles, a compression 210
and a root 53,550, which the workload run measures exactly. The sign-off throughput goals are the
three-unit figures (140 and 36,000) and stay open until they are changed to the two-unit figures.

The negative slack before repair sits in high-fanout selects (the load strobe of the mixing layer's
input mux) and in the multiplier trees, which synthesis leaves to layout buffering.
