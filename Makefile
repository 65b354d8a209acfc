# Fandango-FMW: RTL to GDS for fmw_port and fmw_top, and the checks around it
SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := test

include tools/tools.mk
include flow/flow.mk
-include model/murphi/model.mk
-include signoff/own_checks.mk
include flow/handoff.mk

SIGNOFF_JOBS ?= 4
CI_OUT := build/signoff-ci

.PHONY: test model-tests bench early signoff handoff

# Continuous integration: tests of the models and scripts, the testbench and its mutants through the
# sign-off command, the partition's flow through placement with its floorplan check and equivalence,
# and the early constraint check of both levels.
test: model-tests bench fmw_port-check fmw_port-equiv early

model-tests:
	python3 -m pytest -q tests

bench:
	signoff run signoff/fmw_port.toml --only lock,design,bench --out $(CI_OUT)/fmw_port -j $(SIGNOFF_JOBS)
	signoff run signoff/fmw_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/fmw_top -j $(SIGNOFF_JOBS)

early: $(PORT_DIR)/placed.odb fmw_port-views $(TOP_DIR)/synth/fmw_top.v
	signoff run signoff/fmw_port.toml --early $(PORT_DIR)/placed.def --out $(CI_OUT)/fmw_port.early -j $(SIGNOFF_JOBS)
	signoff run signoff/fmw_top.toml --early $(TOP_DIR)/synth/fmw_top.v --out $(CI_OUT)/fmw_top.early -j $(SIGNOFF_JOBS)

# small copies of the layout pictures for the README and the documents (ImageMagick)
.PHONY: doc-pictures
doc-pictures: doc/images/fmw_port_final.png doc/images/fmw_top_final.png

doc/images/%_final.png: build/%/final.png
	mkdir -p doc/images
	convert $< -resize 800x -strip -colors 48 $@

# Sign-off of both levels from a clean build: the partition first, since the top's levels check
# reads the partition's whole run, then the top; each level's own checks after its run.
# A release run adds SIGNOFF_FLAGS=--record, which writes each level's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) fmw_port-final fmw_port-views fmw_port-picture
	signoff run signoff/fmw_port.toml -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) own-checks LEVEL=fmw_port
	$(MAKE) fmw_top-gds fmw_top-picture
	signoff run signoff/fmw_top.toml -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) own-checks LEVEL=fmw_top
