# hmu_top: the top level, with the eight partitions as hardened blocks

export DESIGN_NAME = hmu_top
export PLATFORM = asap7
TOP_FLOW := $(dir $(DESIGN_CONFIG))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

# libraries and views
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export SDC_FILE = $(TOP_ROOT)/constraints/hmu_top.func.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	$(HMU_LINK_LEF)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
	$(HMU_LINK_LIB)

# floorplan
# W = 850 um and H = W / 1.6, with a core one micron in from the die edge.
export DIE_AREA = 0 0 816 510
export CORE_AREA = 1.08 1.08 814.92 508.92
export POST_FLOORPLAN_TCL = $(TOP_FLOW)outline.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TOP_FLOW)pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.45
