# hmu_top: the top level, with the eight partitions as hardened blocks

export DESIGN_NAME = hmu_top
export PLATFORM = asap7
TOP_FLOW := $(dir $(DESIGN_CONFIG))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

# libraries and views
# The partition comes as its routed abstract, a timing view for each corner
# and its GDS. The SRAM views are typical only and stand in at both corners.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export SDC_FILE = $(TOP_ROOT)/constraints/hmu_top.func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	$(HMU_LINK_LEF)
TOP_MACRO_VIEWS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LIBS = $(TOP_MACRO_VIEWS) $(HMU_LINK_SS_LIB)
export ADDITIONAL_GDS = $(HMU_LINK_GDS)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_VIEWS) $(HMU_LINK_SS_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_VIEWS) $(HMU_LINK_FF_LIB)
export SKIP_REPORT_METRICS = 1

# floorplan
# W = 816 um and H = W / 1.6, with a core one micron in from the die edge.
# The top's own flops become scan flops right after the outline.
export DIE_AREA = 0 0 816 510
export CORE_AREA = 1.08 1.08 814.92 508.92
export POST_FLOORPLAN_TCL = $(TOP_FLOW)floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)pin_access.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# The cells fill about a sixth of the free rows. A density of 0.60 keeps the
# park buffer's lookup and the merge core together, where 0.45 spread them
# over twice the area and their deep paths over twice the wire.
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)anchors.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)post_place.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)place_repair.tcl

# clock tree
# The trunk and the region trees below its taps are built in the hook, and the
# flow's own call only keeps them.
export PRE_CTS_TCL = $(TOP_FLOW)cts.tcl
export CTS_ARGS = -keep_tree
export SKIP_CTS_REPAIR_TIMING = 1
export HMU_TOP_SDC = $(SDC_FILE)
export HMU_TOP_SHIFT_SDC = $(TOP_ROOT)/constraints/hmu_top.shift.sdc
export POST_CTS_TCL = $(TOP_FLOW)post_cts.tcl

# global route
# Repair after global routing buffered the array's write and read wires into
# the east pin channel until global routing stopped on congestion there, so
# the repair of the tree stage is the last one before routing.
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)grt.tcl
export SKIP_INCREMENTAL_REPAIR = 1

# repair, at every stage from the tree on
# Setup misses by far in the merge core's deep paths, so repair works on the
# worst tenth of the failing ends only, to keep each stage short.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 10
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# routing
# Decaps fill the rows before detailed routing (decap.tcl), so this last
# fill step finds little left to close.
override export FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
