# Physical flow: synthesis of both levels, floorplan, placement and clock tree of
# hmu_link.
# Each stage reruns only when the content of its inputs changes.

PYTHON ?= python3
BUILD ?= build

# ASAP7 views, slow corner
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
ASAP7_VTS = RVT LVT SLVT
ASAP7_SS_LIBS = $(foreach vt,$(ASAP7_VTS), \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)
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
LINK_HOOKS = $(wildcard flow/hmu_link/*.tcl)
LINK_DIR = $(BUILD)/link
LINK_RESULTS = $(LINK_DIR)/orfs/results/asap7/hmu_link/base
LINK_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(LINK_CONFIG)) WORK_HOME=$(abspath $(LINK_DIR)/orfs) \
	DONT_USE_CELLS="$(LAYOUT_DONT_USE)"
write_def = ODB_FILE=$(1) DEF_FILE=$(2) $(PNR) $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1

$(LINK_DIR)/floorplan.digest: $(LINK_NETLIST) FORCE
	$(call digest,$(LINK_NETLIST) $(LINK_CONFIG) $(LINK_HOOKS) constraints/hmu_link.func.sdc,$(LAYOUT_DONT_USE))

$(LINK_DIR)/floorplan.def: $(LINK_DIR)/floorplan.digest
	rm -rf $(LINK_RESULTS)
	mkdir -p $(LINK_RESULTS)
	cp $(LINK_NETLIST) $(LINK_RESULTS)/1_2_yosys.v
	cp constraints/hmu_link.func.sdc $(LINK_RESULTS)/1_2_yosys.sdc
	$(LINK_ORFS) do-1_synth do-floorplan
	$(call write_def,$(LINK_RESULTS)/2_floorplan.odb,$@)

$(LINK_DIR)/place.digest: $(LINK_DIR)/floorplan.def FORCE
	$(call digest,$(LINK_DIR)/floorplan.def $(LINK_CONFIG) $(LINK_HOOKS) constraints/hmu_link.func.sdc,$(LAYOUT_DONT_USE))

$(LINK_DIR)/placed.def: $(LINK_DIR)/place.digest
	rm -f $(LINK_RESULTS)/3_*
	$(LINK_ORFS) do-place
	ODB_FILE=$(LINK_RESULTS)/3_place.odb SDC_FILE=constraints/hmu_link.func.sdc FLOW_HOME=$(FLOW_HOME) \
	LIB_FILES="$(ASAP7_SS_LIBS) $(LINK_MACRO_LIBS)" \
	$(PNR) flow/common/report_timing.tcl > $(LINK_DIR)/place.timing.txt 2>&1
	grep '^summary' $(LINK_DIR)/place.timing.txt
	$(call write_def,$(LINK_RESULTS)/3_place.odb,$@)

$(LINK_DIR)/cts.digest: $(LINK_DIR)/placed.def FORCE
	$(call digest,$(LINK_DIR)/placed.def $(LINK_CONFIG) $(LINK_HOOKS) constraints/hmu_link.func.sdc,$(LAYOUT_DONT_USE))

$(LINK_DIR)/cts.def: $(LINK_DIR)/cts.digest
	rm -f $(LINK_RESULTS)/4_*
	$(LINK_ORFS) do-cts
	ODB_FILE=$(LINK_RESULTS)/4_cts.odb SDC_FILE=constraints/hmu_link.func.sdc FLOW_HOME=$(FLOW_HOME) \
	CLOCK_TREE_BUILT=1 LIB_FILES="$(ASAP7_SS_LIBS) $(LINK_MACRO_LIBS)" \
	$(PNR) flow/common/report_timing.tcl > $(LINK_DIR)/cts.timing.txt 2>&1
	grep '^summary' $(LINK_DIR)/cts.timing.txt
	$(call write_def,$(LINK_RESULTS)/4_cts.odb,$@)

.PHONY: floorplan-link place-link cts-link place
floorplan-link: $(LINK_DIR)/floorplan.def
place-link: $(LINK_DIR)/placed.def
cts-link: $(LINK_DIR)/cts.def
place: place-link

# picture of the placed partition
.PHONY: picture-link
picture-link: $(LINK_DIR)/placed.png

$(LINK_DIR)/placed.png: $(LINK_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen DEF_FILE=$< IMAGE_FILE=$@ LEF_FILES="$(ASAP7_LEFS) $(LINK_MACRO_LEFS)" \
	openroad -no_init -gui -exit flow/common/picture.tcl > $@.log 2>&1
