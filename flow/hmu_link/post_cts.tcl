# Port budgets against the built tree, and both modes in the repair

# scan_en tree
# Both modes hold scan_en by case analysis, so the repair passes over its
# fan-out to every flop, which sign-off still holds to the slew limit. That
# tree is repaired with the port left free, before the constraints are read
# again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design_helper

# The constraints count port delays from the mean arrival at the registers, which
# exists only now, so they are read again before the repair that the flow skipped.
set ::clock_tree_built 1
read_sdc -mode func $::env(HMU_LINK_SDC)

# In shift mode scan_clk reaches both clock pins at once, so the crossings
# between the two trees become hold paths, which the functional constraints
# leave unchecked. Shift gets its own corners before its constraints are read,
# since their port budgets count from its own mean arrival.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(HMU_LINK_SHIFT_SDC)
set_mode func

estimate_parasitics -placement
repair_timing_helper
detailed_placement
