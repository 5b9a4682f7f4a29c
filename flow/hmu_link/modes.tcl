# Both modes against the built tree, for the repairs from the tree on

# The constraints count port delays from the mean arrival at the registers, which
# exists only once the tree is built, so they are read again here.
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
