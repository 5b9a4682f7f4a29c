# Physical flow: synthesis of both levels, and hmu_link from the floorplan to
# GDS and its views for the top.
# Each stage reruns only when the content of its inputs changes.

PYTHON ?= python3
BUILD ?= build

# ASAP7 views by corner
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ASAP7_VTS = RVT LVT SLVT
asap7_libs = $(foreach vt,$(ASAP7_VTS), \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
ASAP7_SS_LIBS = $(call asap7_libs,SS)
ASAP7_FF_LIBS = $(call asap7_libs,FF)
ASAP7_TT_LIBS = $(call asap7_libs,TT)
ASAP7_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, and the scan flops come in only after the floorplan,
# by the swap. From then on the layout may size them like any other cell.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
LAYOUT_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

# RTL files of a level, from its design description; the macro models are for
# simulation only
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(f for f in json.load(open(sys.argv[1]))["files"] if not f.startswith("rtl/models/")))' designs/$(1).json)

# Rewrites the digest target only when the listed files or words change, so
# that make sees a new time stamp only then.
define digest
	@mkdir -p $(@D)
	@{ printf '%s\n' '$(2)'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# synthesis

LINK_RTL = $(call design_files,hmu_link)
LINK_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeregfile_64x64.lib
LINK_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
LINK_NETLIST = $(BUILD)/synth/hmu_link.v

$(BUILD)/synth/hmu_link.digest: FORCE
	$(call digest,$(LINK_RTL) constraints/hmu_link.func.sdc tools/synth.tcl,$(DONT_USE) $(ASAP7_VTS) $(SYNTH_EFFORT))

$(LINK_NETLIST): $(BUILD)/synth/hmu_link.digest
	SYNTH_TOP=hmu_link SYNTH_FILES="$(LINK_RTL)" SYNTH_BLACKBOXES="" \
	SYNTH_SDC=constraints/hmu_link.func.sdc SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/synth \
	SYNTH_LIBS="$(ASAP7_SS_LIBS)" SYNTH_MACRO_LIBS="$(LINK_MACRO_LIBS)" \
	SYNTH_LEFS="$(ASAP7_LEFS) $(LINK_MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) > $(BUILD)/synth/hmu_link.log 2>&1
	$(PYTHON) flow/common/cell_mix.py $@ | tee $(BUILD)/synth/hmu_link.mix.txt

# The partitions are black boxes here, so this counts the top's own cells.
TOP_RTL = $(call design_files,hmu_top)
TOP_MACRO_LIBS = $(ASAP7_LIB_DIR)/fakeram7_256x256.lib $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib
TOP_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
TOP_NETLIST = $(BUILD)/synth/hmu_top.v

$(BUILD)/synth/hmu_top.digest: FORCE
	$(call digest,$(TOP_RTL) constraints/hmu_top.func.sdc tools/synth.tcl,$(DONT_USE) $(ASAP7_VTS) $(SYNTH_EFFORT))

$(TOP_NETLIST): $(BUILD)/synth/hmu_top.digest
	SYNTH_TOP=hmu_top SYNTH_FILES="$(TOP_RTL)" SYNTH_BLACKBOXES="hmu_link" \
	SYNTH_SDC=constraints/hmu_top.func.sdc SYNTH_NETLIST=$@ SYNTH_REPORTS=$(BUILD)/synth \
	SYNTH_LIBS="$(ASAP7_SS_LIBS)" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" \
	SYNTH_LEFS="$(ASAP7_LEFS) $(TOP_MACRO_LEFS)" SYNTH_DONT_USE="$(DONT_USE)" \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	$(SYNTH) > $(BUILD)/synth/hmu_top.log 2>&1
	$(PYTHON) flow/common/cell_mix.py $@ | tee $(BUILD)/synth/hmu_top.mix.txt

.PHONY: synth-link synth-top
synth-link: $(LINK_NETLIST)
synth-top: $(TOP_NETLIST)

# hmu_link layout

LINK_CONFIG = flow/hmu_link/config.mk
LINK_SDC = constraints/hmu_link.func.sdc
LINK_DIR = $(BUILD)/link
LINK_RESULTS = $(LINK_DIR)/orfs/results/asap7/hmu_link/base
LINK_REPORTS = $(LINK_DIR)/orfs/reports/asap7/hmu_link/base
LINK_LOGS = $(LINK_DIR)/orfs/logs/asap7/hmu_link/base
LINK_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(LINK_CONFIG)) WORK_HOME=$(abspath $(LINK_DIR)/orfs) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)"
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(PNR) $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1

# Timing of a saved stage at one corner (SS or FF), with placement estimates or
# with the parasitics given as the last argument.
link_timing = ODB_FILE=$(1) SDC_FILE=$(LINK_SDC) FLOW_HOME=$(FLOW_HOME) CLOCK_TREE_BUILT=1 \
	SPEF_FILE=$(4) LIB_FILES="$(ASAP7_$(3)_LIBS) $(LINK_MACRO_LIBS)" \
	$(PNR) flow/common/report_timing.tcl > $(2) 2>&1 && grep '^summary' $(2)

# floorplan
LINK_FLOORPLAN_HOOKS = $(addprefix flow/hmu_link/,pins.tcl macros.tcl tapcell.tcl pdn.tcl scan_swap.tcl)

$(LINK_DIR)/floorplan.digest: $(LINK_NETLIST) FORCE
	$(call digest,$(LINK_NETLIST) $(LINK_CONFIG) $(LINK_FLOORPLAN_HOOKS) $(LINK_SDC),$(LAYOUT_DONT_USE))

# Later stages keep their results until their own digests change, so a
# floorplan that comes out the same leaves them as they are.
$(LINK_DIR)/floorplan.def: $(LINK_DIR)/floorplan.digest
	mkdir -p $(LINK_RESULTS)
	rm -f $(LINK_RESULTS)/1_* $(LINK_RESULTS)/2_*
	cp $(LINK_NETLIST) $(LINK_RESULTS)/1_2_yosys.v
	cp $(LINK_SDC) $(LINK_RESULTS)/1_2_yosys.sdc
	$(LINK_ORFS) do-1_synth do-floorplan
	$(call write_def,$(LINK_RESULTS)/2_floorplan.odb,$@)

# placement
$(LINK_DIR)/place.digest: $(LINK_DIR)/floorplan.def FORCE
	$(call digest,$(LINK_DIR)/floorplan.def $(LINK_CONFIG) flow/hmu_link/scan_stitch.tcl $(LINK_SDC),$(LAYOUT_DONT_USE))

$(LINK_DIR)/placed.def: $(LINK_DIR)/place.digest
	rm -f $(LINK_RESULTS)/3_*
	$(LINK_ORFS) do-place
	ODB_FILE=$(LINK_RESULTS)/3_place.odb SDC_FILE=$(LINK_SDC) FLOW_HOME=$(FLOW_HOME) \
	LIB_FILES="$(ASAP7_SS_LIBS) $(LINK_MACRO_LIBS)" \
	$(PNR) flow/common/report_timing.tcl > $(LINK_DIR)/place.timing.txt 2>&1
	grep '^summary' $(LINK_DIR)/place.timing.txt
	$(call write_def,$(LINK_RESULTS)/3_place.odb,$@)

# clock tree, with repair at both corners and in both modes
LINK_SHIFT_SDC = constraints/hmu_link.shift.sdc
LINK_TREE_HOOKS = flow/hmu_link/post_cts.tcl flow/hmu_link/modes.tcl

$(LINK_DIR)/cts.digest: $(LINK_DIR)/placed.def FORCE
	$(call digest,$(LINK_DIR)/placed.def $(LINK_CONFIG) $(LINK_TREE_HOOKS) $(LINK_SDC) $(LINK_SHIFT_SDC),$(LAYOUT_DONT_USE))

$(LINK_DIR)/cts.def: $(LINK_DIR)/cts.digest
	rm -f $(LINK_RESULTS)/4_* $(LINK_RESULTS)/5_* $(LINK_RESULTS)/6_*
	$(LINK_ORFS) do-cts
	$(call link_timing,$(LINK_RESULTS)/4_cts.odb,$(LINK_DIR)/cts.ss.txt,SS,)
	$(call link_timing,$(LINK_RESULTS)/4_cts.odb,$(LINK_DIR)/cts.ff.txt,FF,)
	$(call write_def,$(LINK_RESULTS)/4_cts.odb,$@)

# global route
# The router stops with an error on overflow. Its congestion table is printed
# here, to be read before detailed routing starts.
$(LINK_DIR)/grt.def: $(LINK_DIR)/cts.def
	rm -f $(LINK_RESULTS)/5_* $(LINK_RESULTS)/6_*
	$(LINK_ORFS) do-5_1_grt
	grep -A12 'Final congestion report' $(LINK_LOGS)/5_1_grt.log | tail -n 11
	$(call write_def,$(LINK_RESULTS)/5_1_grt.odb,$@)

# detailed route and fill
$(LINK_DIR)/route.def: $(LINK_DIR)/grt.def
	rm -f $(LINK_RESULTS)/5_2_* $(LINK_RESULTS)/5_3_* $(LINK_RESULTS)/5_route.* $(LINK_RESULTS)/6_*
	$(LINK_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call write_def,$(LINK_RESULTS)/5_route.odb,$@)

# final database, extraction and timing
$(LINK_DIR)/final.def: $(LINK_DIR)/route.def
	rm -f $(LINK_RESULTS)/6_*
	$(LINK_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	$(call link_timing,$(LINK_RESULTS)/6_final.odb,$(LINK_DIR)/final.ss.txt,SS,$(LINK_RESULTS)/6_final.spef)
	$(call link_timing,$(LINK_RESULTS)/6_final.odb,$(LINK_DIR)/final.ff.txt,FF,$(LINK_RESULTS)/6_final.spef)
	cp $(LINK_RESULTS)/6_final.def $@

# GDS
# The stream carries pin shapes on their own datatype, which the DRC deck does
# not read as metal, so they are copied onto the drawn layers too.
$(LINK_DIR)/final.gds: $(LINK_DIR)/final.def flow/hmu_link/pin_shapes.py
	rm -f $(LINK_RESULTS)/6_final.gds $(LINK_RESULTS)/6_1_merged.gds
	$(LINK_ORFS) do-gds
	klayout -b -r flow/hmu_link/pin_shapes.py -rd input=$(LINK_RESULTS)/6_final.gds -rd output=$@ \
		> $@.log 2>&1
	tail -n 2 $@.log

# views for the top
# Each corner's timing view is written in a session of its own, from
# constraints without the input driver, which the top times itself.
LINK_VIEWS = $(LINK_DIR)/hmu_link.lef $(LINK_DIR)/hmu_link_ss.lib $(LINK_DIR)/hmu_link_ff.lib \
	$(LINK_DIR)/hmu_link_tt.lib
link_view = ODB_FILE=$(LINK_RESULTS)/6_final.odb SPEF_FILE=$(LINK_RESULTS)/6_final.spef \
	SDC_FILE=$(LINK_DIR)/views.sdc LIB_FILES="$(ASAP7_$(1)_LIBS) $(LINK_MACRO_LIBS)" \
	VIEW_NAME=hmu_link_$(2) VIEW_LIB=$(LINK_DIR)/hmu_link_$(2).lib VIEW_LEF=$(3) \
	$(PNR) flow/hmu_link/views.tcl > $(LINK_DIR)/hmu_link_$(2).log 2>&1

$(LINK_DIR)/views.sdc: $(LINK_SDC)
	grep -v '^ *set_driving_cell' $< > $@

$(LINK_DIR)/views.stamp: $(LINK_DIR)/final.def $(LINK_DIR)/views.sdc flow/hmu_link/views.tcl
	$(call link_view,SS,ss,$(LINK_DIR)/hmu_link.lef)
	$(call link_view,FF,ff,)
	$(call link_view,TT,tt,)
	touch $@

$(LINK_VIEWS): $(LINK_DIR)/views.stamp

# routed design held to its constraints, the router's checks and the pending
# list, in each mode at SS and at FF
PENDING_LIST = $(firstword $(wildcard tb/pending signoff/pending))
link_check = CORNER=$(1) MODE=$(2) SDC_FILE=$(3) ODB_FILE=$(LINK_RESULTS)/6_final.odb \
	SPEF_FILE=$(LINK_RESULTS)/6_final.spef LIB_FILES="$(ASAP7_$(1)_LIBS) $(LINK_MACRO_LIBS)" \
	DRC_REPORT=$(LINK_REPORTS)/5_route_drc.rpt PENDING=$(PENDING_LIST) LEVEL=hmu_link \
	$(PNR) flow/hmu_link/check_route.tcl > $(LINK_DIR)/route.$(2).$(1).log 2>&1 \
	|| { grep '^check' $(LINK_DIR)/route.$(2).$(1).log; exit 1; }

$(LINK_DIR)/route.check: $(LINK_DIR)/final.def flow/hmu_link/check_route.tcl FORCE
	$(call link_check,SS,func,$(LINK_SDC))
	$(call link_check,FF,func,$(LINK_SDC))
	$(call link_check,SS,shift,$(LINK_SHIFT_SDC))
	$(call link_check,FF,shift,$(LINK_SHIFT_SDC))
	grep -h '^check' $(foreach mode,func shift,$(foreach corner,SS FF,$(LINK_DIR)/route.$(mode).$(corner).log)) | tee $@

# equivalence of the last netlist with the RTL, in functional mode without the
# scan outputs
$(LINK_DIR)/equiv.pass: $(LINK_DIR)/final.def $(LINK_RTL) tools/eqcheck.sh
	rm -f $@
	$(EQUIV_CHECK) hmu_link $(LINK_RESULTS)/6_final.v $(LINK_DIR)/equiv \
		"$(ASAP7_SS_LIBS) $(LINK_MACRO_LIBS)" "core_clk lnk_clk" scan_out $(LINK_RTL)
	touch $@

.PHONY: floorplan-link place-link cts-link grt-link route-link final-link gds-link abstract-link check-route-link \
	equiv-link route equiv
floorplan-link: $(LINK_DIR)/floorplan.def
place-link: $(LINK_DIR)/placed.def
cts-link: $(LINK_DIR)/cts.def
grt-link: $(LINK_DIR)/grt.def
route-link: $(LINK_DIR)/route.def
final-link: $(LINK_DIR)/final.def
gds-link: $(LINK_DIR)/final.gds
abstract-link: $(LINK_VIEWS)
check-route-link: $(LINK_DIR)/route.check
equiv-link: $(LINK_DIR)/equiv.pass
place: place-link
route: check-route-link
equiv: equiv-link

# pictures of the placed and the routed partition
.PHONY: picture-link
picture-link: $(LINK_DIR)/placed.png $(LINK_DIR)/final.png

$(LINK_DIR)/%.png: $(LINK_DIR)/%.def flow/common/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ LEF_FILES="$(ASAP7_LEFS) $(LINK_MACRO_LEFS)" \
	openroad -no_init -gui -exit flow/common/picture.tcl > $@.log 2>&1
