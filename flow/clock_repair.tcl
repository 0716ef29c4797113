source flow/common.tcl
source flow/checks.tcl

# port budgets now count from the tree's mean clock arrival
set ::clock_tree_built 1
open_scenes 7_clock_tree

# Setup, then hold at both corners in both modes. Only ends that miss the margin are padded, since every hold
# buffer lands in the crowded datapath.
estimate_parasitics -placement
repair_timing -setup {*}$setup_repair_options
repair_hold_misses $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_scene_summary 8_clock_repair
check_macros
check_supplies

save_stage 8_clock_repair
