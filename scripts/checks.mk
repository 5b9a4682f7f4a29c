# The project's own checks beside the sign-off command, included after flow/flow.mk

CHECKS = $(BUILD)/checks
CHECK_THREADS = 4
TOP_DIR ?= $(BUILD)/top
TOP_RESULTS ?= $(TOP_DIR)/orfs/results/asap7/hmu_top/base

ASAP7_FF_CHECK_LIBS = $(subst _SS_,_FF_,$(ASAP7_SS_LIBS))
LINK_CHECK_LEFS = $(ASAP7_LEFS) $(LINK_MACRO_LEFS)
TOP_CHECK_LEFS = $(ASAP7_LEFS) $(TOP_MACRO_LEFS) $(LINK_DIR)/hmu_link.lef

# Every check runs its tools on four threads at most.
CHECK_TARGETS = $(CHECKS)/scan_shift/hmu_link.v $(CHECKS)/scan_shift/hmu_top.v \
	$(CHECKS)/clock_checks/hmu_link.txt $(CHECKS)/clock_checks/hmu_top.txt $(CHECKS)/flat_timing/hmu_top.txt \
	check-scripts-fail
$(CHECK_TARGETS): private PNR_THREADS = $(CHECK_THREADS)

# layouts
# A check reads the latest stage that the flow has written, and prints its name.
latest_stage = $(firstword $(wildcard $(1)) $(2))
LINK_LAYOUT = $(call latest_stage,$(addprefix $(LINK_DIR)/,final.def route.def grt.def cts.def),$(LINK_DIR)/placed.def)
LINK_TREE = $(call latest_stage,$(addprefix $(LINK_DIR)/,final.def route.def grt.def),$(LINK_DIR)/cts.def)
LINK_TREE_SPEF = $(if $(filter %/final.def,$(LINK_TREE)),$(LINK_RESULTS)/6_final.spef)
TOP_LAYOUT = $(call latest_stage,$(addprefix $(TOP_DIR)/,final.def route.def grt.def cts.def),$(TOP_DIR)/placed.def)
TOP_TREE = $(call latest_stage,$(addprefix $(TOP_DIR)/,final.def route.def grt.def),$(TOP_DIR)/cts.def)
TOP_TREE_SPEF = $(if $(filter %/final.def,$(TOP_TREE)),$(TOP_RESULTS)/6_final.spef)

.PHONY: four-state slvt-share scan-shift scan-shift-link scan-shift-top clock-checks clock-checks-link \
	clock-checks-top clock-groups-top flat-timing ir-sum macro-vias check-scripts-fail

# four-state reset check
# RTL of both levels and the synthesized partition
FOUR_STATE = $(CHECKS)/four_state
four_state = SIM="$(SIM)" scripts/four_state.sh $(1) $(FOUR_STATE)/$(2) $(3) && touch $@

four-state: $(FOUR_STATE)/hmu_link_rtl.pass $(FOUR_STATE)/hmu_link_synth.pass $(FOUR_STATE)/hmu_top_rtl.pass

$(FOUR_STATE)/hmu_link_rtl.pass: designs/hmu_link.json $(LINK_RTL) tests/cases/check_four_state_link_tb.sv \
		scripts/four_state.sh tools/simulate.sh
	@echo "four-state: hmu_link RTL"
	$(call four_state,hmu_link tests/cases/check_four_state_link_tb.sv,hmu_link_rtl,designs/hmu_link.json)

$(FOUR_STATE)/hmu_link_synth.pass: $(LINK_NETLIST) tests/cases/check_four_state_link_tb.sv \
		scripts/four_state.sh tools/simulate.sh
	@echo "four-state: hmu_link netlist $(LINK_NETLIST)"
	$(call four_state,--netlist hmu_link tests/cases/check_four_state_link_tb.sv,hmu_link_synth,$(LINK_NETLIST))

$(FOUR_STATE)/hmu_top_rtl.pass: designs/hmu_top.json $(TOP_RTL) tests/cases/check_four_state_top_tb.sv \
		scripts/four_state.sh tools/simulate.sh
	@echo "four-state: hmu_top RTL"
	$(call four_state,hmu_top tests/cases/check_four_state_top_tb.sv,hmu_top_rtl,designs/hmu_top.json)

# SLVT share
# The top is counted from its latest layout, or from synthesis before it has one.
TOP_CELLS = $(call latest_stage,$(TOP_LAYOUT),$(TOP_NETLIST))

slvt-share: $(CHECKS)/slvt_share.txt

$(CHECKS)/slvt_share.txt: $(LINK_LAYOUT) $(TOP_CELLS) scripts/slvt_share.py scripts/verilog_netlist.py
	@echo "slvt share: hmu_link from $(LINK_LAYOUT), hmu_top from $(TOP_CELLS)"
	scripts/run_check.sh "slvt share" $@.log \
		$(PYTHON) scripts/slvt_share.py --level hmu_link $(LINK_LAYOUT) --level hmu_top $(TOP_CELLS)
	cp $@.log $@

# scan shift
# Chains are traced and shifted on a netlist written from the latest layout.
SCAN_SHIFT = $(CHECKS)/scan_shift
layout_netlist = LAYOUT=$(1) NETLIST=$@ LEF_FILES="$(2)" $(PNR) scripts/write_netlist.tcl > $@.log 2>&1 \
	|| { cat $@.log; exit 1; }
TOP_RESETS = core_rst_n cfg_rst_n $(foreach link,lka0 lka1 lka2 lka3 lkb0 lkb1 lkb2 lkb3,$(link)_rst_n)

scan-shift: scan-shift-link scan-shift-top
scan-shift-link: $(SCAN_SHIFT)/hmu_link.pass
scan-shift-top: $(SCAN_SHIFT)/hmu_top.pass

$(SCAN_SHIFT)/hmu_link.v: $(LINK_LAYOUT) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "scan shift: hmu_link from $(LINK_LAYOUT)"
	$(call layout_netlist,$(LINK_LAYOUT),$(LINK_CHECK_LEFS))

$(SCAN_SHIFT)/hmu_link.pass: $(SCAN_SHIFT)/hmu_link.v scripts/scan_shift.py scripts/verilog_netlist.py
	scripts/run_check.sh "scan shift hmu_link" $@.log \
		$(PYTHON) scripts/scan_shift.py --top hmu_link --netlist $< --out $(SCAN_SHIFT)/hmu_link \
		--clock core_clk --clock lnk_clk --high core_rst_n --high lnk_rst_n --threads $(CHECK_THREADS)
	cp $@.log $@

# The top's root muxes put scan_clk on every tree, so the functional clocks stay still.
$(SCAN_SHIFT)/hmu_top.v: $(wildcard $(TOP_LAYOUT)) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@echo "scan shift: hmu_top from $(TOP_LAYOUT)"
	$(call layout_netlist,$(TOP_LAYOUT),$(TOP_CHECK_LEFS))

# The simulator's build of the whole top's netlist (386,000 cells) takes about
# 20 minutes when other runs share the machine, so this check gets an hour.
$(SCAN_SHIFT)/hmu_top.pass: $(SCAN_SHIFT)/hmu_top.v $(SCAN_SHIFT)/hmu_link.v scripts/scan_shift.py \
		scripts/verilog_netlist.py scripts/sequential_cells.v
	TIME_LIMIT=3900 scripts/run_check.sh "scan shift hmu_top" $@.log \
		$(PYTHON) scripts/scan_shift.py --top hmu_top --netlist $< --netlist $(SCAN_SHIFT)/hmu_link.v \
		--out $(SCAN_SHIFT)/hmu_top --simulator verilator --clock scan_clk --time-limit 3600 \
		$(addprefix --high ,$(TOP_RESETS)) --threads $(CHECK_THREADS)
	cp $@.log $@

# clock tree checks
# One session for each mode and corner. All four run, and any miss fails the target.
CLOCK_CHECKS = $(CHECKS)/clock_checks
clock_session = LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=constraints/$(1).$(2).sdc \
	LATENCY_OUT=$(CLOCK_CHECKS)/$(1).$(2).$(3).latency $(4) \
	scripts/run_check.sh "clock checks $(1) $(2) $(3)" $(CLOCK_CHECKS)/$(1).$(2).$(3).log \
	$(PNR) scripts/clock_checks.tcl || failed=1;
clock_sessions = failed=0; rm -f $(CLOCK_CHECKS)/$(1).*.latency; \
	$(call clock_session,$(1),func,ss,LIB_FILES="$(2)" $(4)) \
	$(call clock_session,$(1),func,ff,LIB_FILES="$(3)" $(4)) \
	$(call clock_session,$(1),shift,ss,LIB_FILES="$(2)" $(4)) \
	$(call clock_session,$(1),shift,ff,LIB_FILES="$(3)" $(4)) \
	cat $(CLOCK_CHECKS)/$(1).*.latency > $(CLOCK_CHECKS)/$(1).latency 2> /dev/null; \
	exit $$failed

clock-checks: clock-checks-link clock-checks-top
clock-checks-link: $(CLOCK_CHECKS)/hmu_link.txt
clock-checks-top: $(CLOCK_CHECKS)/hmu_top.txt

$(CLOCK_CHECKS)/hmu_link.txt: $(LINK_TREE) scripts/clock_checks.tcl scripts/run_check.sh \
		constraints/hmu_link.func.sdc constraints/hmu_link.shift.sdc
	@mkdir -p $(@D)
	@echo "clock checks: hmu_link from $(LINK_TREE)"
	@$(call clock_sessions,hmu_link,$(ASAP7_SS_LIBS) $(LINK_MACRO_LIBS),$(ASAP7_FF_CHECK_LIBS) $(LINK_MACRO_LIBS),\
		LAYOUT=$(LINK_TREE) SPEF="$(LINK_TREE_SPEF)" LEF_FILES="$(LINK_CHECK_LEFS)")
	cat $(CLOCK_CHECKS)/hmu_link.*.log | grep -E '^(func|shift) ' > $@

# The partition's clock pins at the top carry its own tree's latency, from the
# partition's run of this check at the same mode and corner.
$(CLOCK_CHECKS)/hmu_top.txt: $(wildcard $(TOP_TREE)) $(CLOCK_CHECKS)/hmu_link.txt doc/trunk_plan.rst \
		scripts/clock_checks.tcl scripts/run_check.sh constraints/hmu_top.func.sdc constraints/hmu_top.shift.sdc
	@mkdir -p $(@D)
	@echo "clock checks: hmu_top from $(TOP_TREE)"
	@$(call clock_sessions,hmu_top,$(ASAP7_SS_LIBS) $(TOP_MACRO_LIBS) $(LINK_DIR)/hmu_link_ss.lib,\
		$(ASAP7_FF_CHECK_LIBS) $(TOP_MACRO_LIBS) $(LINK_DIR)/hmu_link_ff.lib,\
		LAYOUT=$(TOP_TREE) SPEF="$(TOP_TREE_SPEF)" LEF_FILES="$(TOP_CHECK_LEFS)" TRUNK_PLAN=doc/trunk_plan.rst \
		BLOCK_LATENCY=$(CLOCK_CHECKS)/hmu_link.latency)
	cat $(CLOCK_CHECKS)/hmu_top.*.log | grep -E '^(func|shift) ' > $@

# clock arrivals by trunk tap and clock gate
# A report, not a check: it shows where the top's skew comes from, at SS in
# func, on the extracted final layout.
CLOCK_GROUPS = $(CHECKS)/clock_groups

clock-groups-top: $(CLOCK_GROUPS)/hmu_top.txt

$(CLOCK_GROUPS)/hmu_top.txt: $(wildcard $(addprefix $(TOP_FINAL),.odb .spef)) scripts/clock_groups.tcl \
		scripts/clock_groups.py constraints/hmu_top.func.sdc
	@mkdir -p $(@D)
	LIB_FILES="$(ASAP7_SS_LIBS) $(TOP_MACRO_LIBS) $(LINK_DIR)/hmu_link_ss.lib" ODB_FILE=$(TOP_FINAL).odb \
		SPEF_FILE=$(TOP_FINAL).spef SDC_FILE=constraints/hmu_top.func.sdc OUT_FILE=$(CLOCK_GROUPS)/hmu_top.arrivals \
		$(PNR) scripts/clock_groups.tcl > $(CLOCK_GROUPS)/hmu_top.log 2>&1 || { tail -5 $(CLOCK_GROUPS)/hmu_top.log; exit 1; }
	$(PYTHON) scripts/clock_groups.py $(CLOCK_GROUPS)/hmu_top.arrivals | tee $@

# flat timing
# It reads the routed netlists and parasitics of both levels, so it runs only
# once both are routed.
FLAT_TIMING = $(CHECKS)/flat_timing
LINK_FINAL = $(LINK_RESULTS)/6_final
TOP_FINAL = $(TOP_RESULTS)/6_final
flat_session = MODE=$(1) CORNER=$(2) LIB_FILES="$(3)" BLOCK=hmu_link SDC="constraints/hmu_top.$(1).sdc constraints/hmu_top.flat.sdc $(wildcard constraints/hmu_top.$(1).flat.sdc)" \
	TOP_NETLIST=$(TOP_FINAL).v TOP_SPEF=$(TOP_FINAL).spef BLOCK_NETLIST=$(LINK_FINAL).v BLOCK_SPEF=$(LINK_FINAL).spef \
	scripts/run_check.sh "flat timing $(1) $(2)" $(FLAT_TIMING)/$(1).$(2).log $(PNR) scripts/flat_timing.tcl \
	|| failed=1;
FLAT_SS_LIBS = $(ASAP7_SS_LIBS) $(LINK_MACRO_LIBS) $(TOP_MACRO_LIBS)
FLAT_FF_LIBS = $(ASAP7_FF_CHECK_LIBS) $(LINK_MACRO_LIBS) $(TOP_MACRO_LIBS)

flat-timing: $(FLAT_TIMING)/hmu_top.txt

$(FLAT_TIMING)/hmu_top.txt: $(wildcard $(addprefix $(LINK_FINAL),.v .spef) $(addprefix $(TOP_FINAL),.v .spef)) \
		scripts/flat_timing.tcl scripts/run_check.sh constraints/hmu_top.func.sdc constraints/hmu_top.shift.sdc \
		constraints/hmu_top.flat.sdc $(wildcard constraints/hmu_top.*.flat.sdc)
	@mkdir -p $(@D)
	@echo "flat timing: $(TOP_FINAL).v with $(LINK_FINAL).v and their parasitics"
	@failed=0; \
	$(call flat_session,func,ss,$(FLAT_SS_LIBS)) \
	$(call flat_session,func,ff,$(FLAT_FF_LIBS)) \
	$(call flat_session,shift,ss,$(FLAT_SS_LIBS)) \
	$(call flat_session,shift,ff,$(FLAT_FF_LIBS)) \
	exit $$failed
	cat $(FLAT_TIMING)/*.log | grep -E '^(func|shift) ' > $@

# IR drop of both levels
# The partition's and the top's drops add, so their sum per rail is held to the
# chip's 3%. It reads the sign-off reports, so it runs after both whole runs.
IR_LINK_REPORT ?= $(BUILD)/signoff/hmu_link/report.json
IR_TOP_REPORT ?= $(BUILD)/signoff/hmu_top/report.json

ir-sum:
	@mkdir -p $(CHECKS)
	scripts/run_check.sh "ir sum" $(CHECKS)/ir_sum.txt $(PYTHON) scripts/ir_sum.py \
		--report hmu_link=$(IR_LINK_REPORT) --report hmu_top=$(IR_TOP_REPORT)

# supply vias onto the register files
# The top's decks take the partition's register files as empty cells, so each
# via stands alone there. This shows that each lies on a supply bar of the file.
macro-vias: $(CHECKS)/macro_vias.txt

$(CHECKS)/macro_vias.txt: $(LINK_DIR)/final.gds scripts/check_macro_vias.py
	@mkdir -p $(@D)
	scripts/run_check.sh "macro vias" $@.log $(PYTHON) scripts/check_macro_vias.py --gds $< \
		--lef $(LINK_MACRO_LEFS) --macro fakeregfile_64x64
	cp $@.log $@

# each check on its bad input
CHECK_CASES = $(CHECKS)/bad
expect_fail = scripts/expect_fail.sh $(1) $(2) $(CHECK_CASES)/$(1).log $(3) && passed=$$((passed + 1));

check-scripts-fail:
	@passed=0; \
	$(call expect_fail,four-state,"unknown control outputs",env SIM="$(SIM)" scripts/four_state.sh hmu_link \
		tests/cases/check_four_state_link_tb.sv $(CHECK_CASES)/four_state tests/cases/check_four_state_bad_link.sv) \
	$(call expect_fail,slvt-share,"above 28% SLVT",$(PYTHON) scripts/slvt_share.py \
		--level hmu_link tests/cases/check_slvt_share_bad.v) \
	$(call expect_fail,scan-shift,"chain 1 does not flush",$(PYTHON) scripts/scan_shift.py --top scan_bad \
		--netlist tests/cases/check_scan_shift_bad.v --out $(CHECK_CASES)/scan_shift --clock clk) \
	$(call expect_fail,clock-checks,"FAIL clock checks clock_bad func ss: [0-9]* misses",env LEVEL=clock_bad MODE=func \
		CORNER=ss LAYOUT=tests/cases/check_clock_checks_bad.def SDC=tests/cases/check_clock_checks_bad.sdc \
		LIB_FILES="$(ASAP7_SS_LIBS)" LEF_FILES="$(ASAP7_LEFS)" $(PNR) scripts/clock_checks.tcl) \
	$(call expect_fail,clock-checks-missing,"missing input",env LEVEL=hmu_link MODE=func CORNER=ss \
		LAYOUT=$(CHECK_CASES)/none.def SDC=constraints/hmu_link.func.sdc LIB_FILES="$(ASAP7_SS_LIBS)" \
		LEF_FILES="$(ASAP7_LEFS)" $(PNR) scripts/clock_checks.tcl) \
	$(call expect_fail,flat-timing,"no instance of hmu_link",env MODE=func CORNER=ss BLOCK=hmu_link \
		LIB_FILES="$(ASAP7_SS_LIBS)" TOP_NETLIST=tests/cases/check_flat_timing_bad_top.v \
		BLOCK_NETLIST=tests/cases/check_flat_timing_bad_link.v TOP_SPEF=tests/cases/check_flat_timing_bad.spef \
		BLOCK_SPEF=tests/cases/check_flat_timing_bad.spef SDC=constraints/hmu_top.func.sdc \
		$(PNR) scripts/flat_timing.tcl) \
	$(call expect_fail,ir-sum,"a rail is over its limit",$(PYTHON) scripts/ir_sum.py \
		--report hmu_link=tests/cases/check_ir_sum_bad.json --report hmu_top=tests/cases/check_ir_sum_bad.json) \
	$(call expect_fail,macro-vias,"vias reach beyond the supply pins",sh -c '$(PYTHON) \
		tests/cases/check_macro_vias_bad.py $(CHECK_CASES)/macro_vias_bad.gds && $(PYTHON) scripts/check_macro_vias.py \
		--gds $(CHECK_CASES)/macro_vias_bad.gds --lef $(LINK_MACRO_LEFS) --macro fakeregfile_64x64') \
	$(call expect_fail,listed,"ir-sum could not run",env PENDING_FILE=tests/cases/check_listed_pending sh \
		scripts/listed.sh ir-sum $(PYTHON) scripts/ir_sum.py --report hmu_link=$(CHECK_CASES)/none.json \
		--report hmu_top=$(CHECK_CASES)/none.json) \
	echo "check-scripts-fail: $$passed of 9 cases failed as expected"; \
	test $$passed -eq 9
