# Fandango-FMW: RTL to GDS for fmw_port and fmw_top, and the checks around it
SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
-include model/murphi/model.mk
-include signoff/own_checks.mk
include flow/handoff.mk
include flow/pictures.mk

CI_OUT := build/signoff-ci

# CI's share of the 15 cores
CI_BENCH_CORES := 6
CI_FLOW_CORES := 6
CI_SHORT_CORES := 3

.PHONY: test continuous-integration short-checks model-tests unit-benches bench bench-fmw_port bench-fmw_top throughput-seeds \
	bench-fmw_top-fast early early-fmw_port early-fmw_top signoff handoff

# Continuous integration: tests of the models and scripts, the unit benches of two reset crossings,
# the testbench and its mutants through the sign-off command (and the top's bench at the fast
# grade's period), the partition's flow through placement with its floorplan check and equivalence,
# and the early constraint check of both levels.
# It runs in three lanes. The top's bench with its mutants takes CI_BENCH_CORES. The partition's flow
# takes CI_FLOW_CORES on through its views, the top's synthesis and the top's early check, since the
# top is timed with all three views. The short checks take turns on the other CI_SHORT_CORES.
test:
	$(MAKE) --no-print-directory --jobs=8 --output-sync=target continuous-integration \
		FLOW_THREADS=$(CI_FLOW_CORES) EQUIV_THREADS=$(CI_SHORT_CORES)

continuous-integration: bench-fmw_top early-fmw_top fmw_port-check short-checks

short-checks: model-tests .WAIT unit-benches .WAIT bench-fmw_port .WAIT fmw_port-equiv .WAIT early-fmw_port \
	.WAIT bench-fmw_top-fast

model-tests:
	python3 -m pytest -q tests

# Unit benches of the reset crossings. A bench passes only when its log ends with its UNIT PASS line.
UNIT_BENCHES := apb_core_reset ack_port_reset
UNIT_DIR := build/unit

unit-benches:
	@mkdir -p $(UNIT_DIR)
	@status=0; \
	for bench in $(UNIT_BENCHES); do \
		$(call simulate,tb/unit/$$bench.f,$${bench}_tb,1) > $(UNIT_DIR)/$$bench.log 2>&1 || status=1; \
		grep -E '^(FAIL|CASE|UNIT)' $(UNIT_DIR)/$$bench.log || tail -20 $(UNIT_DIR)/$$bench.log; \
		[ "$$(grep '^UNIT ' $(UNIT_DIR)/$$bench.log | tail -1)" = "UNIT PASS $$bench" ] || status=1; \
	done; \
	exit $$status

# The scattered-store drain of the testbench (tests workload and workload_rail) over seeds 1 to
# THROUGHPUT_SEEDS at both grades, outside sign-off, for the spread of the bench's 20 us window.
THROUGHPUT_SEEDS ?= 64
SEED_DIR := build/throughput-seeds
BENCH_FILES = rtl/models/fakeregfile_128x64.sv rtl/models/fakeregfile_64x64.sv \
	$(shell python3 -c "import json; print(' '.join(json.load(open('designs/fmw_top.json'))['files']))") \
	tb/fmw_tb_pkg.sv tb/fmw_tb_host.sv tb/fmw_tb_apb.sv tb/fmw_tb_rail.sv tb/fmw_tb.sv

throughput-seeds:
	rm -rf $(SEED_DIR) && mkdir -p $(SEED_DIR)/logs
	$(call bench_build,$(abspath $(SEED_DIR))/obj,$(BENCH_FILES)) > $(SEED_DIR)/build.log 2>&1 \
		|| { tail -20 $(SEED_DIR)/build.log; exit 1; }
	for period in 0.941 0.8421; do for test in workload workload_rail; do \
		for seed in $$(seq 1 $(THROUGHPUT_SEEDS)); do echo $$test $$period $$seed; done; done; done \
		| xargs -P $(FLOW_THREADS) -n 3 sh -c '$(SEED_DIR)/obj/bench +test=$$0 +seed=$$2 +period_ns=$$1 \
			> $(SEED_DIR)/logs/$$0_$$1_$$2.log 2>&1 || true'
	python3 scripts/throughput_seeds.py $(SEED_DIR)/logs > $(SEED_DIR)/summary.txt
	head -6 $(SEED_DIR)/summary.txt

bench: bench-fmw_port bench-fmw_top

bench-fmw_port:
	signoff run signoff/fmw_port.toml --only lock,design,bench --out $(CI_OUT)/fmw_port -j $(CI_SHORT_CORES)

bench-fmw_top:
	signoff run signoff/fmw_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fmw_top -j $(CI_BENCH_CORES)

# the bench at the fast grade's period
bench-fmw_top-fast:
	signoff run signoff/fmw_top-fast.toml --only lock,design,bench --out $(CI_OUT)/fmw_top-fast -j $(CI_SHORT_CORES)

early: early-fmw_port early-fmw_top

early-fmw_port: $(PORT_DIR)/placed.odb
	signoff run signoff/fmw_port.toml --early $(PORT_DIR)/placed.def --out $(CI_OUT)/fmw_port.early -j $(CI_SHORT_CORES)

early-fmw_top: $(TOP_DIR)/synth/fmw_top.v fmw_port-views $(PORT_DIR)/fmw_port.lef
	signoff run signoff/fmw_top.toml --early $(TOP_DIR)/synth/fmw_top.v --out $(CI_OUT)/fmw_top.early -j $(CI_FLOW_CORES)

# share of the register and SRAM clock pins behind a clock gate: make clock-gate-coverage LEVEL=fmw_top
.PHONY: clock-gate-coverage
clock-gate-coverage:
	LAYOUT_ODB=build/$(LEVEL)/final.odb $(call layout,scripts/clock_gate_coverage.tcl,build/$(LEVEL)/clock_gate_coverage.log)
	grep -E '^(FIGURE|FAIL)' build/$(LEVEL)/clock_gate_coverage.log

# small copies of the layout pictures for the README and the documents (ImageMagick)
.PHONY: doc-pictures
doc-pictures: doc/images/fmw_port_final.png doc/images/fmw_top_final.png doc/images/fmw_top_floorplan.png \
	doc/images/fmw_top_spare_groups.png doc/images/fmw_port_spare_groups.png

doc/images/%_final.png: build/%/final.png
	mkdir -p doc/images
	convert $< -resize 800x -strip -colors 48 $@

# Sign-off of both levels from a clean build: the partition first, since the top is built and timed
# with its views, then the top. Each level is built once, at the fast grade, and signed off at both
# grades. Each level's own checks run beside its two sign-off runs. Only one make
# at a time walks the flow's stamps, since two once raced on a stamp file, so the layout and the
# netlists of the own checks are made first. Once sign-off has extracted a level, its clock
# insertion is compared across the three extractions.
# A release run adds SIGNOFF_FLAGS=--record, which writes each level's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

SIGNOFF_JOBS ?= 5

.PHONY: signoff-port-run signoff-port-fast-run signoff-top-run signoff-top-fast-run own-checks-fmw_port own-checks-fmw_top

signoff:
	$(MAKE) fmw_port-final fmw_port-views fmw_port-picture build/fmw_port/own_checks/netlist.v
	$(MAKE) --jobs=3 --keep-going --output-sync=target own-checks-fmw_port signoff-port-run signoff-port-fast-run
	$(MAKE) own-insertion-extractions LEVEL=fmw_port
	$(MAKE) fmw_top-gds fmw_top-picture build/fmw_top/own_checks/netlist.v
	$(MAKE) --jobs=3 --keep-going --output-sync=target own-checks-fmw_top signoff-top-run signoff-top-fast-run
	$(MAKE) own-insertion-extractions LEVEL=fmw_top

own-checks-fmw_port:
	$(MAKE) own-checks LEVEL=fmw_port

own-checks-fmw_top:
	$(MAKE) own-checks LEVEL=fmw_top

signoff-port-run:
	signoff run signoff/fmw_port.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-port-fast-run:
	signoff run signoff/fmw_port-fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-run:
	signoff run signoff/fmw_top.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-top-fast-run:
	signoff run signoff/fmw_top-fast.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)
