# Fandango-FMW: RTL to GDS for fmw_port and fmw_top, and the checks around it
SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
-include model/murphi/model.mk
-include signoff/own_checks.mk
include flow/handoff.mk
include eco/eco.mk
include eco/spread.mk
include eco/spares.mk
include eco/metal.mk
include eco/views.mk
include flow/pictures.mk

CI_OUT := build/signoff-ci

# CI's share of the 15 cores
CI_BENCH_CORES := 6
CI_FLOW_CORES := 6
CI_SHORT_CORES := 3
# the spread patch's bench, once the flow and the short checks are done
CI_METAL_CORES := 9

.PHONY: test continuous-integration short-checks model-tests bench bench-fmw_port bench-fmw_top bench-fmw_top-eco bench-fmw_top-metal bench-lane metal-lane \
	early early-fmw_port early-fmw_top signoff handoff

# Continuous integration: tests of the models and scripts, the testbench and its mutants through the
# sign-off command, the partition's flow through placement with its floorplan check and equivalence,
# and the early constraint check of both levels.
# It runs in three lanes. The top's bench with its mutants takes CI_BENCH_CORES. The partition's flow
# takes CI_FLOW_CORES on through its views, the top's synthesis and the top's early check, since the
# top is timed with all three views. The short checks take turns on the other CI_SHORT_CORES. The
# bench of the spread patch with its mutants follows the flow and the short checks on their cores
# together (CI_METAL_CORES), beside the ECO's bench: in one lane after the other two benches, CI
# took 28.2 minutes, 11 of them for this bench alone.
test:
	$(MAKE) --no-print-directory --jobs=8 --output-sync=target continuous-integration \
		FLOW_THREADS=$(CI_FLOW_CORES) EQUIV_THREADS=$(CI_SHORT_CORES)

continuous-integration: bench-lane metal-lane

# The ECO's testbench and mutants follow the top's in the same lane.
bench-lane: bench-fmw_top .WAIT bench-fmw_top-eco

metal-lane: early-fmw_top fmw_port-check short-checks .WAIT bench-fmw_top-metal

short-checks: model-tests .WAIT bench-fmw_port .WAIT fmw_port-equiv .WAIT early-fmw_port

model-tests:
	python3 -m pytest -q tests

bench: bench-fmw_port bench-fmw_top bench-fmw_top-eco bench-fmw_top-metal

bench-fmw_port:
	signoff run signoff/fmw_port.toml --only lock,design,bench --out $(CI_OUT)/fmw_port -j $(CI_SHORT_CORES)

bench-fmw_top:
	signoff run signoff/fmw_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fmw_top -j $(CI_BENCH_CORES)

bench-fmw_top-eco: eco-sources
	signoff run signoff/fmw_top-eco.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fmw_top-eco -j $(CI_BENCH_CORES)

bench-fmw_top-metal: spread-sources
	signoff run signoff/fmw_top-metal.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fmw_top-metal -j $(CI_METAL_CORES)

early: early-fmw_port early-fmw_top

early-fmw_port: $(PORT_DIR)/placed.odb
	signoff run signoff/fmw_port.toml --early $(PORT_DIR)/placed.def --out $(CI_OUT)/fmw_port.early -j $(CI_SHORT_CORES)

early-fmw_top: $(TOP_DIR)/synth/fmw_top.v fmw_port-views $(PORT_DIR)/fmw_port.lef
	signoff run signoff/fmw_top.toml --early $(TOP_DIR)/synth/fmw_top.v --out $(CI_OUT)/fmw_top.early -j $(CI_FLOW_CORES)

# small copies of the layout pictures for the README and the documents (ImageMagick)
.PHONY: doc-pictures
doc-pictures: doc/images/fmw_port_final.png doc/images/fmw_top_final.png doc/images/fmw_top_eco_final.png \
	doc/images/fmw_top_eco_floorplan.png doc/images/fmw_top_spares_final.png doc/images/fmw_top_metal_final.png \
	doc/images/fmw_top_metal_floorplan.png doc/images/fmw_top_spares_groups.png

doc/images/%_final.png: build/%/final.png
	mkdir -p doc/images
	convert $< -resize 800x -strip -colors 48 $@

# Sign-off of every level from a clean build, in the order in which each stage starts from the one
# before: the partition, release 1.2's top, release 1.3's ECO, release 1.4's spare cells and
# release 1.5's metal-only ECO. The 1.3 ECO times on release 1.2's sign-off parasitics, and the
# 1.5 ECO on release 1.4's, so those runs come first. fmw_port, fmw_top-spares and fmw_top-metal
# are signed off with every own check of both new tops, each top's own checks beside its sign-off
# run. SIGNOFF_OLDER=1 also signs off release 1.2's top and release 1.3's ECO with their own checks;
# without it, release 1.2's top is only extracted, and their figures stay from their own release
# runs. Only one make at a time walks the flow's stamps, since two once raced on a stamp file.
# The own checks of both new tops and the metal ECO's timing read sign-off's extraction of the top
# before them, which a run of the parasitics check alone writes first.
# A release run adds SIGNOFF_FLAGS=--record, which writes each level's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_OLDER ?= 0
ECO_SPEF_OUT := $(patsubst %/parasitics/SS.spef,%,$(ECO_SPEF))

.PHONY: signoff-older signoff-eco-run signoff-spares-run signoff-metal-run own-checks-fmw_top \
	own-checks-fmw_top_spares own-checks-fmw_top_metal

signoff:
	$(MAKE) fmw_port-final fmw_port-views fmw_port-picture
	signoff run signoff/fmw_port.toml -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) own-checks LEVEL=fmw_port
	$(MAKE) fmw_top-gds fmw_top-picture
ifeq ($(SIGNOFF_OLDER),1)
	signoff run signoff/fmw_top.toml -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) fmw_top_eco-gds $(ECO_DIR)/final.png build/fmw_top/own_checks/netlist.v
	$(MAKE) --jobs=2 --keep-going --output-sync=target own-checks-fmw_top signoff-eco-run
	$(MAKE) own-checks LEVEL=fmw_top_eco
else
	signoff run signoff/fmw_top.toml --only parasitics --out $(ECO_SPEF_OUT) -j 8
	$(MAKE) fmw_top_eco-gds $(ECO_DIR)/final.png
endif
	$(MAKE) fmw_top_spares-gds $(SPARES_DIR)/final.png build/fmw_top_spares/own_checks/netlist.v
	signoff run signoff/fmw_top-spares.toml --only parasitics --out $(SPARES_SIGNOFF_PARASITICS) -j 8
	$(MAKE) --jobs=2 --keep-going --output-sync=target own-checks-fmw_top_spares signoff-spares-run
	$(MAKE) fmw_top_metal-gds $(METAL_DIR)/final.png $(METAL_DIR)/metal_timing.txt $(METAL_DIR)/synth_named/fmw_top.v \
		build/fmw_top_metal/own_checks/netlist.v
	signoff run signoff/fmw_top-metal.toml --only parasitics --out $(METAL_SIGNOFF_PARASITICS) -j 8
	$(MAKE) --jobs=2 --keep-going --output-sync=target own-checks-fmw_top_metal signoff-metal-run

own-checks-fmw_top:
	$(MAKE) own-checks LEVEL=fmw_top

own-checks-fmw_top_spares:
	$(MAKE) own-checks LEVEL=fmw_top_spares

own-checks-fmw_top_metal:
	$(MAKE) own-checks LEVEL=fmw_top_metal

signoff-eco-run:
	signoff run signoff/fmw_top-eco.toml -j 8 $(SIGNOFF_FLAGS)

signoff-spares-run:
	signoff run signoff/fmw_top-spares.toml -j 8 $(SIGNOFF_FLAGS)

signoff-metal-run:
	signoff run signoff/fmw_top-metal.toml -j 8 $(SIGNOFF_FLAGS)
