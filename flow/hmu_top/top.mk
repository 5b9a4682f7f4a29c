# hmu_top layout: floorplan, placement, trial trunk and pictures

TOP_CONFIG = flow/hmu_top/config.mk
TOP_HOOKS = $(addprefix flow/hmu_top/,outline.tcl macros.tcl pins.tcl pdn.tcl)
TOP_DIR = $(BUILD)/top
TOP_RESULTS = $(TOP_DIR)/orfs/results/asap7/hmu_top/base

# The partition's abstract from its own flow, which make builds first.
HMU_LINK_LEF ?= $(LINK_DIR)/hmu_link.lef
HMU_LINK_LIB ?= $(LINK_DIR)/hmu_link_ss.lib

TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(abspath $(TOP_CONFIG)) WORK_HOME=$(abspath $(TOP_DIR)/orfs) \
	DONT_USE_CELLS="$(DONT_USE)" HMU_LINK_LEF=$(abspath $(HMU_LINK_LEF)) HMU_LINK_LIB=$(abspath $(HMU_LINK_LIB))
TOP_LEFS = $(ASAP7_LEFS) $(TOP_MACRO_LEFS) $(HMU_LINK_LEF)
TOP_LIBS = $(ASAP7_SS_LIBS) $(TOP_MACRO_LIBS) $(HMU_LINK_LIB)

$(TOP_DIR)/floorplan.digest: $(TOP_NETLIST) $(HMU_LINK_LEF) $(HMU_LINK_LIB) FORCE
	$(call digest,$(TOP_NETLIST) $(TOP_CONFIG) $(TOP_HOOKS) $(HMU_LINK_LEF) constraints/hmu_top.func.sdc,$(DONT_USE))

$(TOP_DIR)/floorplan.def: $(TOP_DIR)/floorplan.digest
	rm -rf $(TOP_RESULTS)
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/hmu_top.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	$(call write_def,$(TOP_RESULTS)/2_floorplan.odb,$@)

$(TOP_DIR)/place.digest: $(TOP_DIR)/floorplan.def FORCE
	$(call digest,$(TOP_DIR)/floorplan.def $(TOP_CONFIG) $(TOP_HOOKS),$(DONT_USE))

$(TOP_DIR)/placed.def: $(TOP_DIR)/place.digest
	rm -f $(TOP_RESULTS)/3_*
	$(TOP_ORFS) do-place
	$(call write_def,$(TOP_RESULTS)/3_place.odb,$@)
	LEVEL=hmu_top ODB_FILE=$(TOP_RESULTS)/3_place.odb SDC_FILE=constraints/hmu_top.func.sdc \
	LIB_FILES="$(TOP_LIBS)" \
	$(PNR) flow/common/report_timing.tcl > $(TOP_DIR)/place.timing.txt 2>&1

# trial trunk on the placed top, timed at the slow corner
$(TOP_DIR)/trunk.rpt: $(TOP_DIR)/placed.def flow/hmu_top/trunk.tcl flow/hmu_top/trunk_trial.tcl
	ODB_FILE=$(TOP_RESULTS)/3_place.odb SDC_FILE=constraints/hmu_top.func.sdc LIB_FILES="$(TOP_LIBS)" \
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

EARLY_TOP ?= $(TOP_DIR)/placed.def

.PHONY: floorplan-top place-top trunk-top pictures-top
floorplan-top: $(TOP_DIR)/floorplan.def
place-top: $(TOP_DIR)/placed.def
trunk-top: $(TOP_DIR)/trunk.rpt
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
