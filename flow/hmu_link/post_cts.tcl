# Port budgets against the built tree

# The constraints count port delays from the mean arrival at the registers, which
# exists only now, so they are read again before the repair that the flow skipped.
set ::clock_tree_built 1
source $::env(HMU_LINK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
