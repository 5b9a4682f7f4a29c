# hmu_link on ASAP7

HMU_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
HMU_LINK := $(HMU_ROOT)/flow/hmu_link

export PLATFORM = asap7
export DESIGN_NAME = hmu_link
export DESIGN_NICKNAME = hmu_link

# netlist from synthesis, copied in place of the flow's own
export VERILOG_FILES = $(HMU_ROOT)/build/synth/hmu_link.v
export SDC_FILE = $(HMU_ROOT)/constraints/hmu_link.func.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export GDS_ALLOW_EMPTY = fakeregfile.*

# corners
# Setup is repaired at SS and hold at FF in one session. The register file has
# a single typical view, so the same file stands in at both corners, and the
# constraints derate it by 10%.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# floorplan
# Synthesis gives 2,787 um2 of cells, 3,164 with the scan flops, and the four
# register files take 936 um2. At 64% that is 6,407 um2, laid out at 1.5:1 like
# the plan: 1,816 sites by 242 rows, 98.064 x 65.34 um, with 1.08 um to the die.
export CORE_AREA = 1.08 1.08 99.144 66.42
export DIE_AREA = 0 0 100.224 67.5
export FOOTPRINT_TCL = $(HMU_LINK)/pins.tcl
export POST_FLOORPLAN_TCL = $(HMU_LINK)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(HMU_LINK)/macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 2.0 1.08
export TAPCELL_TCL = $(HMU_LINK)/tapcell.tcl
export PDN_TCL = $(HMU_LINK)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# placement
export PLACE_DENSITY = 0.68
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(HMU_LINK)/scan_stitch.tcl

# clock tree
# The top's trial trunk leaves the core tree 195 ps at SS with the late derate.
# Leaf clusters of at most 15 um took the latest register from 196 to 191 ps
# after routing, where 10, 12 and 20 um gave 207, 192 and 189 ps.
export CTS_CLUSTER_DIAMETER = 15
export SKIP_CTS_REPAIR_TIMING = 1
export HMU_LINK_SDC = $(SDC_FILE)
export HMU_LINK_SHIFT_SDC = $(HMU_ROOT)/constraints/hmu_link.shift.sdc
export POST_CTS_TCL = $(HMU_LINK)/post_cts.tcl

# global route
# The repair at global route sees both modes too, or shift-mode hold at the
# link inputs, padded at the tree, came out 4 ps short at sign-off.
export PRE_GLOBAL_ROUTE_TCL = $(HMU_LINK)/modes.tcl

# repair, at every stage from the tree on
# Sign-off extracts its own parasitics and the top times the partition flat,
# which read hold a few ps worse than the flow does, so hold keeps 10 ps in hand.
# Setup keeps 20 ps, since a small change elsewhere, such as the strap width,
# moved the worst counter path by 35 ps through placement alone.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20
# Slew and capacitance are repaired to 80% of their limits, to keep room
# against sign-off's own extraction and delay calculation.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
# Plain fillers of each threshold, since the filler placer matches a gap's
# implant, and no decaps, because decaps placed after routing can break spacing
# to wires. The platform appends its decaps unless this list overrides it.
override export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
