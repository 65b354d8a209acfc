# Project sign-off scripts for what the sign-off command does not measure: make own-checks LEVEL=fmw_port
LEVEL ?= fmw_port
OWN_PYTHON ?= python3
OWN_THREADS ?= 4
OWN_OPENROAD ?= openroad -no_init -exit

# The scripts fill in {files} and {top}; the default comes from the simulation line in tools/tools.mk.
SIM_FOURSTATE ?= $(call simulate,{files},{top},1)

OWN_DIR = build/$(LEVEL)/own_checks
OWN_SDC_DIR ?= constraints
OWN_STAGES := final eco cts placed
own_def = $(firstword $(wildcard $(foreach stage,$(OWN_STAGES),build/$(1)/$(stage).def)))
own_spef = $(or $(wildcard build/$(1)/final.spef),build/$(1)/own_checks/estimated.spef)
OWN_CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
OWN_SRAM_MODELS := rtl/models/fakeregfile_64x64.sv rtl/models/fakeregfile_128x64.sv
OWN_PARTITIONS := u_port0 u_port1 u_port2 u_port3
OWN_CORNERS := SS TT FF
OWN_MODES := func shift

# per level
OWN_LEFS_fmw_port :=
OWN_LEFS_fmw_top := build/fmw_port/fmw_port.lef
OWN_LIBS_fmw_top := build/fmw_port/fmw_port_ss.lib
OWN_HOLD_LIBS_fmw_top := build/fmw_port/fmw_port_ff.lib
OWN_PARTITION_fmw_top := fmw_port
OWN_HOLD_PCT_fmw_port := 8
OWN_HOLD_PCT_fmw_top := 10
OWN_UTILIZATION_PCT_fmw_port := 62
OWN_UTILIZATION_PCT_fmw_top := 56
OWN_NETLISTS_fmw_port := build/fmw_port/own_checks/netlist.v
OWN_NETLISTS_fmw_top := build/fmw_top/own_checks/netlist.v build/fmw_port/own_checks/netlist.v
OWN_SPEFS_fmw_port = - $(call own_spef,fmw_port)
OWN_SPEFS_fmw_top = - $(call own_spef,fmw_top) $(foreach partition,$(OWN_PARTITIONS),$(partition) $(call own_spef,fmw_port))
OWN_RTL_fmw_port = $(shell $(OWN_PYTHON) -c 'import json; print(" ".join(json.load(open("designs/fmw_port.json"))["files"]))')
OWN_RTL_fmw_top = rtl/fmw_pkg.sv $(filter-out rtl/fmw_pkg.sv,$(sort $(wildcard rtl/fmw_*.sv))) $(OWN_SRAM_MODELS)
OWN_NETLIST_MODELS_fmw_top := $(OWN_SRAM_MODELS)

own_level_env = DESIGN_TOP=$(LEVEL) NETLISTS="$(OWN_NETLISTS_$(LEVEL))" SPEFS="$(OWN_SPEFS_$(LEVEL))" \
	$(if $(wildcard build/$(LEVEL)/final.spef),,PARASITICS_NOTE="wires estimated from placement since no routed parasitics exist yet")

.PHONY: own-checks own-clock-tree own-hold-buffers own-slvt own-utilization own-scan-shift own-reset own-flat-timing \
	own-print-simulator

# netlist and estimated parasitics of each level's latest layout
build/fmw_port/own_checks/netlist.v build/fmw_port/own_checks/estimated.spef &: $(call own_def,fmw_port)
	@LAYOUT_DEF="$(call own_def,fmw_port)" EXPORT_DIR=build/fmw_port/own_checks \
		$(OWN_OPENROAD) scripts/export_layout.tcl > build/fmw_port/own_checks.export.log 2>&1 \
		|| { grep -E '^(FAIL|Error|\[ERROR)' build/fmw_port/own_checks.export.log; exit 1; }

build/fmw_top/own_checks/netlist.v build/fmw_top/own_checks/estimated.spef &: $(call own_def,fmw_top) $(OWN_LEFS_fmw_top)
	@LAYOUT_DEF="$(call own_def,fmw_top)" LAYOUT_LEFS="$(OWN_LEFS_fmw_top)" LAYOUT_LIBS="$(OWN_LIBS_fmw_top)" \
		EXPORT_DIR=build/fmw_top/own_checks \
		$(OWN_OPENROAD) scripts/export_layout.tcl > build/fmw_top/own_checks.export.log 2>&1 \
		|| { grep -E '^(FAIL|Error|\[ERROR)' build/fmw_top/own_checks.export.log; exit 1; }

# Skew and insertion delay are judged in the functional mode at the slow corner. The other runs
# measure clock tree slew only, and only where the SDC sets a clock-path limit.
own-clock-tree: $(OWN_NETLISTS_$(LEVEL))
	@mkdir -p $(OWN_DIR)
	@printf '%s\n' $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(mode):$(corner))) | \
	xargs -P $(OWN_THREADS) -I RUN sh -c 'mode=$${1%%:*}; corner=$${1##*:}; tree=$$([ "$$1" = func:SS ] && echo 1 || echo 0); \
		$(own_level_env) CLOCK_MODE=$$mode CORNER=$$corner MEASURE_TREE=$$tree MODE_SDC=constraints/$(LEVEL).$$mode.sdc \
		$(OWN_OPENROAD) scripts/clock_tree.tcl > $(OWN_DIR)/clock_tree_$$mode.$$corner.log 2>&1' sh RUN; \
	status=0; \
	for log in $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/clock_tree_$(mode).$(corner).log)); do \
		grep -E '^(FIGURE|FAIL|note|clock tree|Error|\[ERROR)' $$log; \
		grep -q '^clock tree .*: PASS$$' $$log || status=1; \
	done; \
	exit $$status

# A run that is stopped at its time limit leaves no verdict, so it fails.
OWN_HOLD_TIMEOUT_S ?= 1200
OWN_FLAT_TIMEOUT_S ?= 3600

# Hold is repaired and signed at FF on extracted wires, so the buffers are attributed on the
# final layout and its SPEF, with the partitions' fast views, in every mode.
OWN_HOLD_DEF = build/$(LEVEL)/final.def
OWN_HOLD_SPEF = build/$(LEVEL)/final.spef

own-hold-buffers:
	@mkdir -p $(OWN_DIR)
	@LAYOUT_DEF=$(OWN_HOLD_DEF) LAYOUT_SPEF=$(OWN_HOLD_SPEF) LAYOUT_LEFS="$(OWN_LEFS_$(LEVEL))" \
		LAYOUT_LIBS="$(OWN_HOLD_LIBS_$(LEVEL))" PARTITION_MASTERS="$(OWN_PARTITION_$(LEVEL))" \
		MODE_SDCS="$(foreach mode,$(OWN_MODES),$(mode) $(OWN_SDC_DIR)/$(LEVEL).$(mode).sdc)" \
		HOLD_TARGET_PCT=$(OWN_HOLD_PCT_$(LEVEL)) HOLD_WORK=$(OWN_DIR) \
		timeout $(OWN_HOLD_TIMEOUT_S) $(OWN_OPENROAD) scripts/hold_buffers.tcl > $(OWN_DIR)/hold_buffers.log 2>&1; status=$$?; \
	[ $$status -ne 124 ] || echo "FAIL: stopped after $(OWN_HOLD_TIMEOUT_S) s" >> $(OWN_DIR)/hold_buffers.log; \
	grep -E '^(cause|crossing|macro|scan|other|total|standard cells|FIGURE|FAIL|note|hold buffers|Error|\[ERROR)' $(OWN_DIR)/hold_buffers.log; \
	grep -q '^hold buffers: PASS' $(OWN_DIR)/hold_buffers.log && exit $$status || exit 1

own-slvt:
	@$(OWN_PYTHON) scripts/slvt_share.py --def "$(call own_def,$(LEVEL))" $(foreach lef,$(OWN_LEFS_$(LEVEL)),--lef $(lef))

# Judged on the placed layout and reported on the final one as well, once it exists.
own-utilization:
	@$(OWN_PYTHON) scripts/utilization.py --start-def build/$(LEVEL)/placed.def \
		$(if $(wildcard build/$(LEVEL)/final.def),--final-def build/$(LEVEL)/final.def) $(foreach lef,$(OWN_LEFS_$(LEVEL)),--lef $(lef)) \
		$(foreach master,$(OWN_PARTITION_$(LEVEL)),--partition-master $(master)) --target-pct $(OWN_UTILIZATION_PCT_$(LEVEL))

own-scan-shift: $(OWN_NETLISTS_$(LEVEL))
	@$(if $(strip $(SIM_FOURSTATE)),,echo "FAIL: SIM_FOURSTATE is not set" && exit 1;) \
	$(OWN_PYTHON) scripts/scan_shift.py $(foreach netlist,$(OWN_NETLISTS_$(LEVEL)),--netlist $(netlist)) --top $(LEVEL) \
		$(foreach model,$(OWN_NETLIST_MODELS_$(LEVEL)),--model $(model)) --cell-models $(OWN_CELL_MODELS) \
		--simulator '$(SIM_FOURSTATE)' --work $(OWN_DIR)/scan_shift

# The RTL always, and the netlist of the latest layout.
own-reset: $(OWN_NETLISTS_$(LEVEL))
	@$(if $(strip $(SIM_FOURSTATE)),,echo "FAIL: SIM_FOURSTATE is not set" && exit 1;) \
	status=0; \
	$(OWN_PYTHON) scripts/reset_check.py --harness scripts/$(LEVEL)_reset_tb.sv --harness-top $(LEVEL)_reset_tb \
		$(foreach source,$(OWN_RTL_$(LEVEL)),--source $(source)) \
		--simulator '$(SIM_FOURSTATE)' --work $(OWN_DIR)/reset_rtl || status=1; \
	$(OWN_PYTHON) scripts/reset_check.py --harness scripts/$(LEVEL)_reset_tb.sv --harness-top $(LEVEL)_reset_tb \
		$(foreach netlist,$(OWN_NETLISTS_$(LEVEL)),--netlist $(netlist)) \
		$(foreach model,$(OWN_NETLIST_MODELS_$(LEVEL)),--model $(model)) --cell-models $(OWN_CELL_MODELS) \
		--simulator '$(SIM_FOURSTATE)' --work $(OWN_DIR)/reset_netlist || status=1; \
	exit $$status

# The place-and-route tool times the flat design, because it joins the parasitics of a net that
# enters a partition, which openroad leaves in two parts. Each run takes one thread. The modes
# are timed at the fast grade, and the base grade's functional mode (run base) at the slow corner,
# since hold does not depend on the period.
OWN_FLAT_RUNS := $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(mode).$(corner))) base.SS
BASE_PERIOD_PS := 941
own_flat_mode = $(if $(filter base,$(1)),func,$(1))

own-flat-timing: $(OWN_NETLISTS_$(LEVEL))
	@mkdir -p $(OWN_DIR)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k -j $(OWN_THREADS) LEVEL=$(LEVEL) \
		$(foreach run,$(OWN_FLAT_RUNS),own-flat-run-$(run)); \
	status=0; \
	for log in $(foreach run,$(OWN_FLAT_RUNS),$(OWN_DIR)/flat_timing_$(run).log); do \
		grep -E '^(FIGURE|FAIL|note|worst|flat timing|Error|\[ERROR)' $$log; \
		grep -q '^flat timing ' $$log || echo "FAIL: no verdict in $$log, stopped after $(OWN_FLAT_TIMEOUT_S) s or ended early"; \
		grep -q '^flat timing .*: PASS$$' $$log || status=1; \
	done; \
	exit $$status

own-flat-run-%: FLOW_THREADS = 1
own-flat-run-%:
	@rm -f $(OWN_DIR)/flat_timing_$*.log
	@$(own_level_env) CLOCK_MODE=$(call own_flat_mode,$(basename $*)) RUN_NAME=$(basename $*) CORNER=$(subst .,,$(suffix $*)) \
		$(if $(filter base,$(basename $*)),CORE_PERIOD_PS=$(BASE_PERIOD_PS)) \
		MODE_SDC=$(OWN_SDC_DIR)/$(LEVEL).$(call own_flat_mode,$(basename $*)).sdc \
		PARTITION_SDCS="$(foreach partition,$(if $(OWN_PARTITION_$(LEVEL)),$(OWN_PARTITIONS)),$(partition) $(OWN_SDC_DIR)/$(OWN_PARTITION_$(LEVEL)).$(call own_flat_mode,$(basename $*)).sdc)" \
		timeout $(OWN_FLAT_TIMEOUT_S) env $(call layout,scripts/flat_timing.tcl,$(OWN_DIR)/flat_timing_$*.log)

# Every script runs, and the target fails if any one failed.
OWN_TARGETS := own-clock-tree own-hold-buffers own-slvt own-utilization own-scan-shift own-reset own-flat-timing

own-checks:
	@status=0; \
	for target in $(OWN_TARGETS); do \
		echo "== $$target ($(LEVEL))"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target LEVEL=$(LEVEL) || status=1; \
	done; \
	exit $$status

# for the tests, which run the simulator as the make include does
own-print-simulator:
	@echo '$(SIM_FOURSTATE)'

# core_clk insertion from three extractions of the level's final layout: the routing session's,
# the DEF read back into a new session, and sign-off's (SIGNOFF_SPEF). They must agree within 2%.
INSERTION_SPREAD_PCT ?= 2.0
SIGNOFF_SPEF ?= build/signoff/$(LEVEL)/parasitics/SS.spef
INSERTION_SOURCES = session:build/$(LEVEL)/final.spef read_back:$(OWN_DIR)/read_back.spef signoff:$(SIGNOFF_SPEF)
.PHONY: own-insertion-extractions
own-insertion-extractions: $(OWN_NETLISTS_$(LEVEL))
	@mkdir -p $(OWN_DIR)
	@LEVEL=$(LEVEL) READ_BACK_SPEF=$(OWN_DIR)/read_back.spef $(call layout,flow/lib/read_back_extraction.tcl,$(OWN_DIR)/read_back_extraction.log)
	@for source in $(INSERTION_SOURCES); do \
		name=$${source%%:*}; spef=$${source#*:}; rm -f $(OWN_DIR)/insertion_$$name.log; \
		[ -f $$spef ] || continue; \
		$(own_level_env) SPEFS="- $$spef $(wordlist 3,99,$(OWN_SPEFS_$(LEVEL)))" CLOCK_MODE=func CORNER=SS MEASURE_TREE=1 \
			MODE_SDC=constraints/$(LEVEL).func.sdc $(OWN_OPENROAD) scripts/clock_tree.tcl > $(OWN_DIR)/insertion_$$name.log 2>&1 & \
	done; wait
	@status=0; rm -f $(OWN_DIR)/insertion_values.txt; \
	for source in $(INSERTION_SOURCES); do \
		name=$${source%%:*}; spef=$${source#*:}; \
		[ -f $$spef ] || { echo "FAIL: no SPEF $$spef"; status=1; continue; }; \
		value=$$(awk '/^FIGURE insertion_core_clk_$(LEVEL)_ps/ {print $$3}' $(OWN_DIR)/insertion_$$name.log); \
		[ -n "$$value" ] || { echo "FAIL: no insertion in $(OWN_DIR)/insertion_$$name.log"; status=1; continue; }; \
		echo "FIGURE insertion_core_clk_$${name}_ps $$value"; echo "$$value" >> $(OWN_DIR)/insertion_values.txt; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	sort -n $(OWN_DIR)/insertion_values.txt | awk -v limit=$(INSERTION_SPREAD_PCT) \
		'NR == 1 {low = $$1} {high = $$1} END {spread = 100 * (high - low) / low; \
		printf "insertion across extractions: %s (%.2f%%, limit %.1f%%)\n", spread <= limit ? "PASS" : "FAIL", spread, limit; exit spread > limit}'
