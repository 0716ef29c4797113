r25 Release 2.1, third sign-off run, stopped
============================================

``make low-power-signoff SIGNOFF_OPTIONS=--record`` ran on commit 0f642ae, whose level repairs setup
20 ps above the requirement. The layout was the one that r24's own checks had already judged (eight
of eight passed). The run was stopped after 16 of the sign-off command's checks had passed,
slack among them, because setup at SS had come out at +21.1 ps, under release 2.0's +22.1 ps, on
a path that the leakage stage had slowed. Nothing was recorded.

============================= ============ ============ ============
figure                        release 2.0  r24          r25
============================= ============ ============ ============
setup at SS, func             +22.1 ps     +13.3 ps     +21.1 ps
hold at FF, func              +2.3 ps      +1.2 ps      +3.8 ps
hold at FF, shift             +2.3 ps      +1.1 ps      +3.9 ps
flow's setup after leakage    n/a          +5.2 ps      +26.0 ps
============================= ============ ============ ============

The worst setup path ran from a leaf-stream input through two cells that the leakage stage had moved
from LVT to RVT:

::

   s_leaf_tdata[192] (in)                   0.6271
   _066972_/Y (AND5x1_ASAP7_75t_R)          0.8586   was AND5x1_ASAP7_75t_L
   _077192_/Y (AND4x1_ASAP7_75t_R)          0.9239   was AND4x1_ASAP7_75t_L
   u_leaf_in.noncanonical_q$_DFF_P_/D       1.0467
   slack                                    0.0211

Its input delay counts from the mean clock arrival, taken at ``u_loader.load_q[290]`` by sign-off,
and the flow, which kept every swapped cell 26 ps above the requirement, placed that reference
differently. The leakage stage now leaves every cell on a path from an input or to an output as it
is (4,705 cells). On the same routed design it then took leakage from 0.935 to 0.660 mW, and a
sign-off timing run of that layout is given with r26.
