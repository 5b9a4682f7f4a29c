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
detailed_placement
