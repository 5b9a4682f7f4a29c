# Testbench targets, included by the top Makefile

TB_BUILD        := $(BUILD)/tb
VERILATOR       ?= verilator
TB_JOBS         ?= 4
CELL_MODELS     := tb/cells.sv

# Files and runs come from the design description, so that the bench runs
# here exactly as in sign-off.
TOP_DESIGN  := designs/hmu_top.json
TOP_RTL     := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN)'))['files']))")
TOP_BENCH   := $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN)'))['bench']['files']))")
TOP_RUNS    := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('$(TOP_DESIGN)'))['bench']['plusargs']))")
# and the sign-off configuration's further runs of the same bench
TOP_SIGNOFF := signoff/hmu_top.toml
EXTRA_RUNS  := $(shell python3 -c "import tomllib; print(' '.join(a.replace(' ', ',') for b in tomllib.load(open('$(TOP_SIGNOFF)', 'rb')).get('extra_bench', []) if b['top'] == 'hmu_top_tb' for a in b['plusargs']))")
MACRO_RTL   := $(wildcard rtl/models/*.sv)
CORE_RTL    := $(filter-out rtl/link/% %/hmu_top.sv,$(TOP_RTL))
CORE_BENCH  := tb/hmu_tb_pkg.sv tb/hmu_core_tb.sv

TB_VERILATOR_FLAGS := --cc --exe --main --timing --timescale 1ns/1ps -Wno-fatal \
                      --x-initial unique --x-assign unique --output-split-cfuncs 1000

# Every run is inlined into the bench's main thread, which ends up as one
# function of several hundred thousand lines. Optimizing it takes most of the
# build and gains nothing at run time, so files that large are moved to the
# unoptimized class list before the compile.
define tb_build
	@mkdir -p $(TB_BUILD)
	$(VERILATOR) $(TB_VERILATOR_FLAGS) --top-module $(1) -Mdir $(TB_BUILD)/$(2) $(3) > $(TB_BUILD)/$(2)_build.log 2>&1 \
	  || (grep -m 20 Error $(TB_BUILD)/$(2)_build.log; exit 1)
	for file in $$(find $(TB_BUILD)/$(2) -name '*.cpp' -size +8M); do \
	  class=$$(basename $$file .cpp); \
	  sed -i -e "/^  $$class \\\\$$/d" -e '$$a VM_CLASSES_SLOW += '"$$class" $(TB_BUILD)/$(2)/V$(1)_classes.mk; \
	done
	$(MAKE) -s -C $(TB_BUILD)/$(2) -f V$(1).mk -j $(TB_JOBS) OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(TB_BUILD)/$(2)_build.log 2>&1 \
	  || (grep -m 20 error $(TB_BUILD)/$(2)_build.log; exit 1)
endef

$(TB_BUILD)/top/Vhmu_top_tb: $(TOP_RTL) $(MACRO_RTL) $(CELL_MODELS) $(TOP_BENCH) $(TOP_DESIGN)
	$(call tb_build,hmu_top_tb,top,$(TOP_RTL) $(MACRO_RTL) $(CELL_MODELS) $(TOP_BENCH))

$(TB_BUILD)/core/Vhmu_core_tb: $(CORE_RTL) $(MACRO_RTL) $(CELL_MODELS) $(CORE_BENCH)
	$(call tb_build,hmu_core_tb,core,$(CORE_RTL) $(MACRO_RTL) $(CELL_MODELS) $(CORE_BENCH))

# partition bench, one build for each LANES
LINK_LANES := 2 3 4
LINK_BENCH := tb/hmu_tb_pkg.sv tb/hmu_link_tb.sv

$(TB_BUILD)/link%/Vhmu_link_tb: $(LINK_RTL) $(MACRO_RTL) $(CELL_MODELS) $(LINK_BENCH)
	$(call tb_build,hmu_link_tb,link$*,-GLANES=$* $(LINK_RTL) $(MACRO_RTL) $(CELL_MODELS) $(LINK_BENCH))

# A run passes when its last line, the simulator's own report aside, is BENCH PASS
bench: $(TB_BUILD)/top/Vhmu_top_tb
	@failed=0; \
	for run in $(TOP_RUNS) $(EXTRA_RUNS); do \
	  name=$$(echo $$run | tr -d '+' | tr ',=' '__'); \
	  start=$$(date +%s.%N); \
	  $< $$(echo $$run | tr ',' ' ') > $(TB_BUILD)/$$name.log 2>&1; \
	  took=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	  if [ "$$(grep -v '^- ' $(TB_BUILD)/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    printf 'PASS  %-22s %6.1f s\n' $$run $$took; \
	  else \
	    printf 'FAIL  %-22s %6.1f s  %s\n' $$run $$took "$$(grep -m 1 ERROR $(TB_BUILD)/$$name.log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Runs that still fail, each listed in the pending list as bench-NAME
OPEN_RUNS := gap_chain park_depth park_lag

bench-open-%: $(TB_BUILD)/top/Vhmu_top_tb
	@$< +test=$* > $(TB_BUILD)/open_$*.log 2>&1; \
	if [ "$$(grep -v '^- ' $(TB_BUILD)/open_$*.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "PASS  $*"; \
	else \
	  echo "FAIL  $*: $$(grep -m 1 ERROR $(TB_BUILD)/open_$*.log)"; \
	  exit 1; \
	fi

core-bench: $(TB_BUILD)/core/Vhmu_core_tb
	@$< > $(TB_BUILD)/core.log 2>&1; \
	grep 'cut-through latency' $(TB_BUILD)/core.log | sort | uniq -c; \
	if [ "$$(grep -v '^- ' $(TB_BUILD)/core.log | tail -n 1)" = "BENCH PASS" ]; then \
	  echo "PASS  hmu_core unit bench"; \
	else \
	  echo "FAIL  hmu_core unit bench: $$(grep -m 1 ERROR $(TB_BUILD)/core.log)"; \
	  exit 1; \
	fi

link-bench: $(foreach lanes,$(LINK_LANES),$(TB_BUILD)/link$(lanes)/Vhmu_link_tb)
	@failed=0; \
	for lanes in $(LINK_LANES); do \
	  log=$(TB_BUILD)/link_lanes$$lanes.log; \
	  $(TB_BUILD)/link$$lanes/Vhmu_link_tb > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "PASS  hmu_link at LANES $$lanes"; \
	  else \
	    echo "FAIL  hmu_link at LANES $$lanes: $$(grep -m 1 ERROR $$log)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
