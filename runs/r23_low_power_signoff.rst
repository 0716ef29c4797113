r23 Release 2.1, first sign-off run
===================================

``make low-power-signoff SIGNOFF_OPTIONS=--record`` ran on commit cdcdba3: the hand-off views, the
sign-off command on the level's configuration, the project's own checks and the worst paths. It
took 36 minutes. The sign-off command ended with SIGNOFF PASS (28 checks passed, frozen, antenna,
rebuilt, levels, faults and record not applicable), but two own checks failed and the leakage stage
had taken 9.3 ps of setup that the flow's own timing did not show. Its records were not kept.

============================= ============ ============ ==============
figure                        release 2.0  r22, partial r23
============================= ============ ============ ==============
power on the workload at SS   64.14 mW     42.63 mW     41.61 mW
leakage                       1.81 mW      1.93 mW      1.55 mW
setup at SS                   +22.1 ps     +23.2 ps     +13.9 ps
hold at FF                    +2.3 ps      +3.8 ps      +3.8 ps
SLVT share                    14.82%       n/a          5.97%
============================= ============ ============ ==============

Setup
-----

The worst setup path at SS ran from ``m_node_tready`` to the node output's head register through
two cells that the leakage stage had moved to RVT:

::

   13.9 ps  port        m_node_tready -> u_node_out.head_words_q[104]$_DFFE_PP_
   16.1 ps  SRAM read   u_state_bank0.u_macro -> u_mix_layer.digest_q[193]$_DFF_P_

The stage kept the flow's worst slack at its figure before the stage (16.0 ps) and swapped any cell
whose estimated slack after the swap stayed above that. The sign-off command read the swapped port
path 2.1 ps slower than the flow. The stage now keeps a margin of 26 ps on every cell it swaps, and
takes back any swapped cell whose slack falls under it, so that release 2.0's +22.1 ps is kept.

Own checks
----------

Six of the eight own checks passed (floorplan, scan shift, SLVT share, utilization, bands, views).
The leakage stage's settings were changed while the own checks ran, and make rebuilt the layout from
detailed placement on for the checks that came after the clock check. The views check and the worst
paths below therefore judged that rebuilt layout, which differs from the signed-off one in its
leakage swaps only; the other checks judged the signed-off layout.
The four-state check found the enables of the seven SRAM gates unknown at the second clock edge of
reset, since their enable was the macro's access alone and the access logic is cleared by that edge:

::

   FAIL gate u_state_bank0.u_clock_gate              enable unknown at 1 of 4004 rising clock edges, first at edge 2
   FAIL gate u_const_memory.u_clock_gate             enable unknown at 3 of 4004 rising clock edges, first at edge 2

The clock check found the seven SRAM clock pins without an arrival in the shift mode, since
``test_mode`` held their gates' enable low by case analysis:

::

   FAIL arrivals               shift  slow  10392 clock pins, 7 without an arrival

Both have one cause. Every other gate takes its domain's reset in its enable, and the SRAM gates now
do too, so their enable is known from the second edge and is not a constant in the shift mode.

Hold
----

The routed layout has 1,085 hold buffers, 7 of them at SRAM pins (release 2.0: 2,164). The worst
hold paths at FF are scan hops, in both modes:

::

   3.8 ps  scan chain  u_const_store.staging_q[22]$_DFF_P_ -> u_const_store.staging_q[53]$_DFF_P_
   4.0 ps  scan chain  u_quad_lane.x_previous_q[10]$_DFF_P_ -> g_power[2].u_power_unit.u_mod_mul.operand_b_q[9]$_DFF_P_
   4.6 ps  port        s_leaf_tdata[61] -> u_leaf_in.head_data_q[61]$_DFFE_PP_

Clock figures of ``clk`` at SS: 280.8 ps latest insertion, 33.9 ps skew (release 2.0: 260.8 ps and
19.2 ps). The mutant check caught 28 of 30 and 20 of 20 in control logic, with release 2.0's two
survivors. Coverage was 99.8% of lines and 99.3% of branches.
