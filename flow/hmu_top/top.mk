# hmu_top layout: floorplan, placement, trunk and trees, routing, GDS and pictures

TOP_CONFIG = flow/hmu_top/config.mk
TOP_HOOKS = $(addprefix flow/hmu_top/,floorplan.tcl outline.tcl macros.tcl pins.tcl pdn.tcl pin_access.tcl) \
	flow/hmu_link/scan_swap.tcl
TOP_PLACE_HOOKS = $(addprefix flow/hmu_top/,anchors.tcl post_place.tcl scan_stitch.tcl regions.tcl place_repair.tcl) \
	flow/common/scan_chains.tcl tools/layout_rules.tcl
TOP_TREE_HOOKS = $(addprefix flow/hmu_top/,cts.tcl trunk.tcl regions.tcl post_cts.tcl modes.tcl)
TOP_DIR = $(BUILD)/top
TOP_RESULTS = $(TOP_DIR)/orfs/results/asap7/hmu_top/base
TOP_REPORTS = $(TOP_DIR)/orfs/reports/asap7/hmu_top/base
TOP_LOGS = $(TOP_DIR)/orfs/logs/asap7/hmu_top/base
TOP_SDC = constraints/hmu_top.func.sdc
TOP_SHIFT_SDC = constraints/hmu_top.shift.sdc

# The partition's routed views from its own flow, which make builds first.
HMU_LINK_LEF ?= $(LINK_DIR)/hmu_link.lef
HMU_LINK_SS_LIB ?= $(LINK_DIR)/hmu_link_ss.lib
HMU_LINK_FF_LIB ?= $(LINK_DIR)/hmu_link_ff.lib
HMU_LINK_GDS ?= $(LINK_DIR)/final.gds
HMU_LINK_VIEWS = $(HMU_LINK_LEF) $(HMU_LINK_SS_LIB) $(HMU_LINK_FF_LIB)

TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_DIR)/orfs) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)" HMU_LINK_LEF=$(abspath $(HMU_LINK_LEF)) \
	HMU_LINK_SS_LIB=$(abspath $(HMU_LINK_SS_LIB)) HMU_LINK_FF_LIB=$(abspath $(HMU_LINK_FF_LIB)) \
	HMU_LINK_GDS=$(abspath $(HMU_LINK_GDS))
TOP_LEFS = $(ASAP7_LEFS) $(TOP_MACRO_LEFS) $(HMU_LINK_LEF)
TOP_LIBS = $(ASAP7_SS_LIBS) $(TOP_MACRO_LIBS) $(HMU_LINK_SS_LIB)
TOP_FF_LIBS = $(ASAP7_FF_LIBS) $(TOP_MACRO_LIBS) $(HMU_LINK_FF_LIB)

# Timing of a saved stage at one corner (SS or FF), with placement estimates or
# with the parasitics given as the last argument.
top_timing = ODB_FILE=$(1) SDC_FILE=$(TOP_SDC) FLOW_HOME=$(FLOW_HOME) CLOCK_TREE_BUILT=1 \
	SPEF_FILE=$(4) LIB_FILES="$(if $(filter FF,$(3)),$(TOP_FF_LIBS),$(TOP_LIBS))" \
	$(PNR) flow/common/report_timing.tcl > $(2) 2>&1 && grep '^summary' $(2)

$(TOP_DIR)/floorplan.digest: $(TOP_NETLIST) $(HMU_LINK_VIEWS) FORCE
	$(call digest,$(TOP_NETLIST) $(TOP_CONFIG) $(TOP_HOOKS) $(HMU_LINK_VIEWS) $(TOP_SDC),$(LAYOUT_DONT_USE))

$(TOP_DIR)/floorplan.def: $(TOP_DIR)/floorplan.digest
	rm -rf $(TOP_RESULTS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	$(call write_def,$(TOP_RESULTS)/2_floorplan.odb,$@)

$(TOP_DIR)/place.digest: $(TOP_DIR)/floorplan.def FORCE
	$(call digest,$(TOP_DIR)/floorplan.def $(TOP_CONFIG) $(TOP_PLACE_HOOKS),$(LAYOUT_DONT_USE))

$(TOP_DIR)/placed.def: $(TOP_DIR)/place.digest
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_ORFS) do-place
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$@)
	LEVEL=hmu_top ODB_FILE=$(TOP_RESULTS)/3_place.odb SDC_FILE=$(TOP_SDC) \
	LIB_FILES="$(TOP_LIBS)" \
	$(PNR) flow/common/report_timing.tcl > $(TOP_DIR)/place.timing.txt 2>&1

# clock tree: trunk, region trees, test trees and repair in both modes
$(TOP_DIR)/cts.digest: $(TOP_DIR)/placed.def FORCE
	$(call digest,$(TOP_DIR)/placed.def $(TOP_CONFIG) $(TOP_TREE_HOOKS) $(TOP_SDC) $(TOP_SHIFT_SDC),$(LAYOUT_DONT_USE))

$(TOP_DIR)/cts.def: $(TOP_DIR)/cts.digest
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-cts
	$(call top_timing,$(TOP_RESULTS)/4_cts.odb,$(TOP_DIR)/cts.ss.txt,SS,)
	$(call top_timing,$(TOP_RESULTS)/4_cts.odb,$(TOP_DIR)/cts.ff.txt,FF,)
	$(call write_def,$(TOP_RESULTS)/4_cts.odb,$@)

# global route
# The router stops with an error on overflow. Its congestion table is printed
# here, to be read before detailed routing starts.
$(TOP_DIR)/grt.def: $(TOP_DIR)/cts.def flow/hmu_top/grt.tcl
	rm -f $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-5_1_grt
	grep -A12 'Final congestion report' $(TOP_LOGS)/5_1_grt.log | tail -n 11
	$(call write_def,$(TOP_RESULTS)/5_1_grt.odb,$@)

# detailed route and fill
$(TOP_DIR)/route.def: $(TOP_DIR)/grt.def flow/hmu_top/decap.tcl flow/hmu_top/route_more.tcl
	rm -f $(TOP_RESULTS)/5_2_* $(TOP_RESULTS)/5_3_* $(TOP_RESULTS)/5_route.* $(TOP_RESULTS)/6_*
	$(TOP_ORFS) PRE_DETAIL_ROUTE_TCL=$(abspath flow/hmu_top/decap.tcl) \
		POST_DETAIL_ROUTE_TCL=$(abspath flow/hmu_top/route_more.tcl) \
		do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(TOP_RESULTS)/5_route.odb,$@)

# final database, extraction and timing
$(TOP_DIR)/final.def: $(TOP_DIR)/route.def
	rm -f $(TOP_RESULTS)/6_*
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call top_timing,$(TOP_RESULTS)/6_final.odb,$(TOP_DIR)/final.ss.txt,SS,$(TOP_RESULTS)/6_final.spef)
	$(call top_timing,$(TOP_RESULTS)/6_final.odb,$(TOP_DIR)/final.ff.txt,FF,$(TOP_RESULTS)/6_final.spef)
	cp $(TOP_RESULTS)/6_final.def $@

# GDS, with the partition's GDS merged in and the pin shapes on the drawn layers
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(HMU_LINK_GDS) flow/hmu_link/pin_shapes.py
	rm -f $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_1_merged.gds
	$(TOP_ORFS) do-gds
	klayout -b -r flow/hmu_link/pin_shapes.py -rd input=$(TOP_RESULTS)/6_final.gds -rd output=$@ \
		> $@.log 2>&1
	tail -n 2 $@.log

# routed top held to its constraints, the router's checks and the pending list,
# in each mode at SS and at FF
top_check = CORNER=$(1) MODE=$(2) SDC_FILE=$(3) ODB_FILE=$(TOP_RESULTS)/6_final.odb FLOW_HOME=$(FLOW_HOME) \
	SPEF_FILE=$(TOP_RESULTS)/6_final.spef LIB_FILES="$(if $(filter FF,$(1)),$(TOP_FF_LIBS),$(TOP_LIBS))" \
	DRC_REPORT=$(TOP_REPORTS)/5_route_drc.rpt PENDING=$(PENDING_LIST) LEVEL=hmu_top \
	$(PNR) flow/hmu_link/check_route.tcl > $(TOP_DIR)/route.$(2).$(1).log 2>&1 \
	|| { grep '^check' $(TOP_DIR)/route.$(2).$(1).log; exit 1; }

$(TOP_DIR)/route.check: $(TOP_DIR)/final.def flow/hmu_link/check_route.tcl FORCE
	$(call top_check,SS,func,$(TOP_SDC))
	$(call top_check,FF,func,$(TOP_SDC))
	$(call top_check,SS,shift,$(TOP_SHIFT_SDC))
	$(call top_check,FF,shift,$(TOP_SHIFT_SDC))
	grep -h '^check' $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP_DIR)/route.$(mode).$(corner).log)) | tee $@

# equivalence of the last netlist with the RTL, in functional mode without the
# scan outputs; the partitions are compared at their pins
TOP_OWN_RTL = $(filter-out rtl/link/%,$(TOP_RTL))
TOP_CLOCKS = core_clk cfg_clk scan_clk $(foreach link,lka0 lka1 lka2 lka3 lkb0 lkb1 lkb2 lkb3,$(link)_clk)

# The routed netlist, with its tree and about 90,000 hold buffers, gives the
# checker no register relation with the RTL within 1,800 s. It is proved
# against the synthesized netlist instead, whose registers it keeps by name,
# and that netlist against the RTL, so the two proofs chain.
$(TOP_DIR)/equiv.pass: $(TOP_DIR)/final.def $(TOP_DIR)/equiv_synth.pass tools/eqcheck.sh
	rm -f $@
	EQUIV_BLACKBOXES=hmu_link EQUIV_GOLDEN=$(TOP_NETLIST) $(EQUIV_CHECK) hmu_top $(TOP_RESULTS)/6_final.v $(TOP_DIR)/equiv \
		"$(ASAP7_SS_LIBS) $(TOP_MACRO_LIBS) $(HMU_LINK_SS_LIB)" "$(TOP_CLOCKS)" scan_out $(TOP_OWN_RTL)
	touch $@

$(TOP_DIR)/equiv_synth.pass: $(TOP_NETLIST) $(TOP_RTL) tools/eqcheck.sh
	rm -f $@
	EQUIV_BLACKBOXES=hmu_link $(EQUIV_CHECK) hmu_top $(TOP_NETLIST) $(TOP_DIR)/equiv_synth \
		"$(ASAP7_SS_LIBS) $(TOP_MACRO_LIBS) $(HMU_LINK_SS_LIB)" "$(TOP_CLOCKS)" scan_out $(TOP_OWN_RTL)
	touch $@

# trial trunk on the placed top, timed at the slow corner
$(TOP_DIR)/trunk.rpt: $(TOP_DIR)/placed.def flow/hmu_top/trunk.tcl flow/hmu_top/regions.tcl flow/hmu_top/trunk_trial.tcl
	ODB_FILE=$(TOP_RESULTS)/3_place.odb SDC_FILE=$(TOP_SDC) LIB_FILES="$(TOP_LIBS)" \
	TRUNK_DEF=$(TOP_DIR)/trunk.def TRUNK_REPORT=$@ \
	$(PNR) flow/hmu_top/trunk_trial.tcl > $(TOP_DIR)/trunk.log 2>&1

# pictures
picture = QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(TOP_LEFS)" PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(2)) \
	PICTURE_DENSITY=$(3) PICTURE_TRUNK=$(4) openroad -no_init -gui -exit flow/hmu_top/picture.tcl > $(2).log 2>&1

$(TOP_DIR)/floorplan.png: $(TOP_DIR)/floorplan.def flow/hmu_top/picture.tcl
	$(call picture,$<,$@,0,0)

$(TOP_DIR)/placed.png: $(TOP_DIR)/placed.def flow/hmu_top/picture.tcl
	$(call picture,$<,$@,1,0)

$(TOP_DIR)/trunk.png: $(TOP_DIR)/trunk.rpt flow/hmu_top/picture.tcl
	$(call picture,$(TOP_DIR)/trunk.def,$@,0,1)

$(TOP_DIR)/final.png: $(TOP_DIR)/final.def flow/hmu_top/picture.tcl
	$(call picture,$<,$@,0,1)

# the pin channel of the first reader-A pair of register files, M4 and M5
$(TOP_DIR)/final_pins.png: $(TOP_DIR)/final.def flow/hmu_top/picture.tcl
	PICTURE_AREA="263.5 318.0 279.0 327.0" PICTURE_LAYERS="M4 V4 M5" $(call picture,$<,$@,0,0)

EARLY_TOP ?= $(TOP_DIR)/placed.def

.PHONY: floorplan-top place-top trunk-top pictures-top cts-top grt-top route-top final-top gds-top \
	check-route-top equiv-top equiv-top-synth picture-top
floorplan-top: $(TOP_DIR)/floorplan.def
place-top: $(TOP_DIR)/placed.def
trunk-top: $(TOP_DIR)/trunk.rpt
cts-top: $(TOP_DIR)/cts.def
grt-top: $(TOP_DIR)/grt.def
route-top: $(TOP_DIR)/route.def
final-top: $(TOP_DIR)/final.def
gds-top: $(TOP_DIR)/final.gds
check-route-top: $(TOP_DIR)/route.check
equiv-top: $(TOP_DIR)/equiv.pass
equiv-top-synth: $(TOP_DIR)/equiv_synth.pass
picture-top: $(TOP_DIR)/final.png $(TOP_DIR)/final_pins.png
pictures-top: $(TOP_DIR)/floorplan.png $(TOP_DIR)/placed.png $(TOP_DIR)/trunk.png

# floorplan targets on the placed top; the bad case must fail first
TOP_CHECK = $(PYTHON) scripts/check_top_floorplan.py --config $(TOP_CONFIG) \
	--lef $(PLATFORM_DIR)/lef/fakeram7_256x256.lef --lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

.PHONY: check-floorplan-top
check-floorplan-top: $(TOP_DIR)/placed.def
	! $(TOP_CHECK) --lef tests/cases/check_top_floorplan_sizes.lef --def tests/cases/check_top_floorplan_bad.def \
		> $(TOP_DIR)/check_floorplan_bad.txt
	grep -q "u_lka0 is rotated" $(TOP_DIR)/check_floorplan_bad.txt
	grep -q "rows start in the PCS notch" $(TOP_DIR)/check_floorplan_bad.txt
	$(TOP_CHECK) --lef $(HMU_LINK_LEF) --def $<
