# Steps that the layout scripts call by name and that this layout tool does with commands or options of its
# own. Another tool takes a file of its own that defines the same procedures.

# tracks in step with the rows after the floorplan
proc align_routing_tracks {} {
  align_tracks
}

# the balanced tree, with skew bounded so that the tree does not trade it for slack
proc build_clock_tree {buffers root_buffer max_skew} {
  clock_tree_synthesis -buf_list $buffers -root_buf $root_buffer -max_skew $max_skew
}

# hold buffers only at ends that miss the margin
proc repair_hold_misses {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}

# parasitics of the routed metal for the timer
proc extract_routed {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# the router's check of the routed design, violations written to the report
proc check_routed {report} {
  detailed_route -check_only -output_drc $report
}

# opens and dead ends of the routed metal
proc wiring_faults {} {
  check_wiring
}
