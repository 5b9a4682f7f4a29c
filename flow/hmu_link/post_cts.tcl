# Port budgets against the built tree, and both modes in the repair

# scan_en tree
# Both modes hold scan_en by case analysis, so the repair passes over its
# fan-out to every flop, which sign-off still holds to the slew limit. That
# tree is repaired with the port left free, before the constraints are read
# again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper

source [file join [file dirname [info script]] modes.tcl]

estimate_parasitics -placement
repair_timing_helper

# Timing repair rebuffers parts of the scan_en tree, which it holds to no
# slew limit while both modes hold the port, so the tree is repaired once
# more with the port free in func, and then held again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports scan_en]

detailed_placement
