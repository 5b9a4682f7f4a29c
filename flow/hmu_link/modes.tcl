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

# The shift budgets count from the register nearest the mean arrival over both
# trees, which may lie in either. Sign-off took one that ran 15 ps earlier at
# FF than the flow's, and the link inputs came out 8 ps short of hold, so the
# repair counts their hold budget 25 ps earlier than written.
set shift_inputs [get_ports {scan_in[*] lnk_data[*] lnk_valid lnk_sop cl_ready tm_now[*] lnk_flush rg_req rg_we rg_addr[*] rg_wdata[*]}]
set_input_delay {*}[at_mean_arrival scan_clk] -min -25 $shift_inputs
set_mode func
