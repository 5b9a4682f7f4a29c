# Both modes against the built tree, for the repairs from the tree on

# Port budgets count from the mean arrival at the registers, which exists only
# once the tree is built, so the constraints are read again here.
set ::clock_tree_built 1
read_sdc -mode func $::env(HMU_TOP_SDC)

# In shift mode scan_clk runs through every root mux at once, so paths between
# the core, cfg and link trees become hold paths that func leaves unchecked.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_sdc -mode shift $::env(HMU_TOP_SHIFT_SDC)
set_mode func
