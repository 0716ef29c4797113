r38 Release 2.4, first sign-off of the change
=============================================

``make eco2-signoff SIGNOFF_OPTIONS=--record`` judged the first complete ECO 2 layout, made by the
ECO stage from the map of commit e393fdc, with every check of the sign-off command, and then the
project's own checks and the equivalence proof. The sign-off command ended with SIGNOFF PASS: 29
checks passed, antenna, rebuilt, levels, faults and record had nothing to judge, the frozen check
found release 2.3's base layers, clock tree, ports, pins, pin order and outline unchanged, and the
goals held 0 cells added, removed, moved and resized with 91 nets rerouted.

============================== ============== ==============================
figure                         r38            source
============================== ============== ==============================
setup at SS, func              +15.6 ps       sign-off slack
hold at FF, func / shift       +2.3 / +1.9 ps sign-off slack
setup at SS, the flow's timing -0.9 ps        ECO stage, ``rdata_q[9]``
power on the workload at SS    44.72 mW       sign-off power (goal 44.85)
mutants caught                 28 of 30       sign-off mutants
============================== ============== ==============================

Two faults followed, and neither was of the layout that the command had judged.

* The map that the run used could not be made again. ``scripts/eco2_map.py`` summed wire lengths
  over Python sets, whose order follows the hash of the names and changes from run to run, and the
  annealing then took other steps. The same inputs gave maps whose routed change missed setup in
  the flow's timing by 0.9 ps or by 46 ps. The sums now run in name order (commit 4c4cb94), and the
  layout of r38 was given up for the one of r39.
* While the own checks ran, the map was rebuilt under them with a trial of fixed assignments, so
  the ECO stage ran again and the floorplan check failed on the missing trial file. The views check
  failed in all cases, since it starts OpenROAD through a command string that began with a variable
  assignment, which Tcl's ``exec`` cannot run; ``eco2.mk`` now sets the level through ``env``.
* The proof of the final netlist against the patched RTL ended inconclusive ("no relation between
  the registers was found"). It stays so with the PEAK spare flops renamed, with the resets named
  and in mode ``reset`` (all with a budget of 900 to 1,800 s). The final netlist with the PEAK flops
  named as synthesis names them proved equal to the patched tree's synthesized netlist in 2.5
  minutes, and that netlist proved equal to the RTL, so ``make eco2-equivalence`` now runs these
  two proofs (commit 13d1fea).
