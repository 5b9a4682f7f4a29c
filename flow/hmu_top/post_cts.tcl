# Test trees, port budgets against the built tree, and repair in both modes

# scan_en and test_mode trees
# Both modes hold these ports by case analysis, so the repair would pass over
# their fan-out to every flop and gate, which sign-off still holds to the slew
# limit. Their trees are repaired with the ports free, before the constraints
# are read again.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper

source [file join [file dirname [info script]] modes.tcl]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
