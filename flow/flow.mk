# Flow targets of fmw_port and fmw_top, with the tool command lines in tools/tools.mk
FLOW_PYTHON ?= python3

# A stage reruns only when the content of its inputs changes. Its stamp holds the hash of
# those inputs and is rewritten only when the hash moves, so a touched file starts nothing.
stamp = mkdir -p $(dir $(1)) && sha256sum $(2) | sha256sum > $(1).next \
	&& { cmp -s $(1).next $(1) && rm $(1).next || mv $(1).next $(1); }

design_files = $(shell $(FLOW_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

FLOW_LIB := flow/lib/asap7.tcl flow/lib/timing.tcl flow/lib/scan_swap.tcl flow/lib/scan_stitch.tcl
SPARES_LIB := flow/lib/spares.tcl flow/lib/spare_plan.tcl

# fmw_port
PORT_DIR := build/fmw_port
PORT_RTL := $(call design_files,designs/fmw_port.json)
PORT_SDC := constraints/fmw_port.func.sdc
PORT_SHIFT_SDC := constraints/fmw_port.shift.sdc
# Synthesis reads the cell-level clock gate in place of the RTL's latch model.
PORT_SYNTH_FILES := $(patsubst rtl/fmw_clock_gate.sv,flow/lib/fmw_clock_gate.v,$(PORT_RTL))
PORT_SYNTH_INPUTS := $(PORT_RTL) flow/lib/fmw_clock_gate.v $(PORT_SDC) tools/synth.tcl designs/fmw_port.json
PORT_FLOORPLAN_INPUTS := $(PORT_DIR)/synth/fmw_port.v $(PORT_SDC) $(FLOW_LIB) \
	flow/fmw_port/setup.tcl flow/fmw_port/floorplan.tcl flow/fmw_port/power.tcl
PORT_PLACE_INPUTS := $(PORT_DIR)/floorplan.odb $(PORT_SDC) $(FLOW_LIB) $(SPARES_LIB) flow/fmw_port/setup.tcl flow/fmw_port/place.tcl
# From the clock trees on, both modes are timed at several corners.
PORT_SCENE_INPUTS := $(PORT_SDC) $(PORT_SHIFT_SDC) $(FLOW_LIB) flow/lib/scenes.tcl flow/fmw_port/setup.tcl
PORT_CTS_INPUTS := $(PORT_DIR)/placed.odb $(PORT_SCENE_INPUTS) flow/fmw_port/cts.tcl $(LAYOUT_STEPS)
# The ECO and the final timing take the early side from OpenROAD's extraction, as sign-off does.
PORT_EARLY_RC := flow/lib/early_parasitics.tcl flow/lib/extract_def.tcl

.PHONY: fmw_port-synth fmw_port-floorplan fmw_port-place fmw_port-cts fmw_port-route fmw_port-eco fmw_port-final \
	fmw_port-gds fmw_port-views fmw_port-check fmw_port-early fmw_port-equiv fmw_port-picture \
	fmw_top-synth fmw_top-floorplan fmw_top-place fmw_top-check fmw_top-picture flow-tests FORCE

fmw_port-synth: $(PORT_DIR)/synth/fmw_port.v
fmw_port-floorplan: $(PORT_DIR)/floorplan.odb
fmw_port-place: $(PORT_DIR)/placed.odb
fmw_port-cts: $(PORT_DIR)/cts.odb
fmw_port-route: $(PORT_DIR)/route.odb
fmw_port-eco: $(PORT_DIR)/eco.odb
fmw_port-final: $(PORT_DIR)/final.odb $(PORT_DIR)/final.gds
fmw_port-gds: $(PORT_DIR)/final.gds
fmw_port-views: $(PORT_DIR)/fmw_port_ss.lib $(PORT_DIR)/fmw_port_tt.lib $(PORT_DIR)/fmw_port_ff.lib

$(PORT_DIR)/synth.stamp: FORCE
	@$(call stamp,$@,$(PORT_SYNTH_INPUTS))

$(PORT_DIR)/synth/fmw_port.v: $(PORT_DIR)/synth.stamp
	mkdir -p $(PORT_DIR)/synth
	printf '%s\n' $(PORT_SYNTH_FILES) > $(PORT_DIR)/synth/files.f
	$(call synthesize,fmw_port,$(PORT_DIR)/synth,$(PORT_DIR)/synth/files.f,$(PORT_SDC))
	grep -E '^(cells|registers|area|worst slack)' $(PORT_DIR)/synth/synth.log

$(PORT_DIR)/floorplan.stamp: $(PORT_DIR)/synth/fmw_port.v FORCE
	@$(call stamp,$@,$(PORT_FLOORPLAN_INPUTS))

$(PORT_DIR)/floorplan.odb: $(PORT_DIR)/floorplan.stamp
	$(call layout,flow/fmw_port/floorplan.tcl,$(PORT_DIR)/floorplan.log)

$(PORT_DIR)/place.stamp: $(PORT_DIR)/floorplan.odb FORCE
	@$(call stamp,$@,$(PORT_PLACE_INPUTS))

$(PORT_DIR)/placed.odb: $(PORT_DIR)/place.stamp
	$(call layout,flow/fmw_port/place.tcl,$(PORT_DIR)/place.log)
	cat $(PORT_DIR)/placed_summary.txt

$(PORT_DIR)/cts.stamp: $(PORT_DIR)/placed.odb FORCE
	@$(call stamp,$@,$(PORT_CTS_INPUTS))

$(PORT_DIR)/cts.odb: $(PORT_DIR)/cts.stamp
	$(call layout,flow/fmw_port/cts.tcl,$(PORT_DIR)/cts.log)
	cat $(PORT_DIR)/cts_summary.txt

$(PORT_DIR)/route.stamp: $(PORT_DIR)/cts.odb FORCE
	@$(call stamp,$@,$(PORT_DIR)/cts.odb $(PORT_SCENE_INPUTS) flow/fmw_port/route.tcl)

$(PORT_DIR)/route.odb: $(PORT_DIR)/route.stamp
	$(call layout,flow/fmw_port/route.tcl,$(PORT_DIR)/route.log)
	grep -E '$(GLOBAL_ROUTE_OVERFLOW_MESSAGE)|violations =' $(PORT_DIR)/route.log | tail -3
	cat $(PORT_DIR)/global_route_repaired.txt

$(PORT_DIR)/eco.stamp: $(PORT_DIR)/route.odb FORCE
	@$(call stamp,$@,$(PORT_DIR)/route.odb $(PORT_SCENE_INPUTS) $(PORT_EARLY_RC) flow/fmw_port/eco.tcl $(LAYOUT_STEPS))

$(PORT_DIR)/eco.odb: $(PORT_DIR)/eco.stamp
	$(call layout,flow/fmw_port/eco.tcl,$(PORT_DIR)/eco.log)
	cat $(PORT_DIR)/eco_summary.txt

$(PORT_DIR)/final.stamp: $(PORT_DIR)/eco.odb FORCE
	@$(call stamp,$@,$(PORT_DIR)/eco.odb $(PORT_SCENE_INPUTS) $(PORT_EARLY_RC) flow/fmw_port/final.tcl $(LAYOUT_STEPS))

# The router's check must find nothing on the final layout.
$(PORT_DIR)/final.odb: $(PORT_DIR)/final.stamp
	$(call layout,flow/fmw_port/final.tcl,$(PORT_DIR)/final.log)
	grep -q 'Number of violations = 0\.' $(PORT_DIR)/final.log || { grep 'violations =' $(PORT_DIR)/final.log; exit 1; }
	cat $(PORT_DIR)/final_summary.txt

$(PORT_DIR)/final.def $(PORT_DIR)/final.spef: $(PORT_DIR)/final.odb

# The kit's cell layouts stay instances, so that the deck holds each to its library.
PORT_CELL_LEFS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
PORT_CELL_GDS := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PORT_DIR)/gds.stamp: $(PORT_DIR)/final.odb FORCE
	@$(call stamp,$@,$(PORT_DIR)/final.def flow/lib/gds_merge.py)

$(PORT_DIR)/final.gds: $(PORT_DIR)/gds.stamp
	$(FLOW_PYTHON) flow/lib/gds_merge.py --def $(PORT_DIR)/final.def --top fmw_port --out $@ \
		--tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(PORT_CELL_LEFS) --cells $(PORT_CELL_GDS)

# One corner a session; the slow corner's also writes the abstract LEF.
$(PORT_DIR)/views.stamp: $(PORT_DIR)/final.odb FORCE
	@$(call stamp,$@,$(PORT_DIR)/final.odb $(PORT_DIR)/final.spef $(PORT_SCENE_INPUTS) flow/fmw_port/abstract.tcl)

$(PORT_DIR)/fmw_port_ss.lib: $(PORT_DIR)/views.stamp
	VIEW_CORNER=SS $(call layout,flow/fmw_port/abstract.tcl,$(PORT_DIR)/abstract_ss.log)

$(PORT_DIR)/fmw_port_tt.lib: $(PORT_DIR)/views.stamp
	VIEW_CORNER=TT $(call layout,flow/fmw_port/abstract.tcl,$(PORT_DIR)/abstract_tt.log)

$(PORT_DIR)/fmw_port_ff.lib: $(PORT_DIR)/views.stamp
	VIEW_CORNER=FF $(call layout,flow/fmw_port/abstract.tcl,$(PORT_DIR)/abstract_ff.log)

$(PORT_DIR)/fmw_port.lef: $(PORT_DIR)/fmw_port_ss.lib

# floorplan and scan targets of the placed partition
fmw_port-check: $(PORT_DIR)/placed.odb
	$(FLOW_PYTHON) scripts/check_floorplan.py --def $(PORT_DIR)/placed.def --settings flow/fmw_port/setup.tcl

# constraints and taps, before routing
fmw_port-early: $(PORT_DIR)/placed.odb
	signoff run signoff/fmw_port.toml --early $(PORT_DIR)/placed.def

fmw_port-picture: $(PORT_DIR)/final.odb
	PICTURE_DEF=$(PORT_DIR)/final.def PICTURE_PNG=$(PORT_DIR)/final.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash -no_init flow/lib/picture.tcl > $(PORT_DIR)/picture.log 2>&1

# the check script must reject a bad floorplan
flow-tests:
	$(FLOW_PYTHON) -m pytest -q tests/test_check_floorplan.py

# equivalence of the placed netlist with the RTL, scan held off
# The checker refuses a path through a symbolic link, so it runs in the real folder of build/.
PORT_EQUIV_DIR = $(realpath build)/fmw_port/equiv

fmw_port-equiv: $(PORT_DIR)/placed.odb
	rm -rf $(PORT_EQUIV_DIR) && mkdir -p $(PORT_EQUIV_DIR)/in
	printf '%s\n' $(PORT_RTL) > $(PORT_EQUIV_DIR)/rtl.f
	$(call equiv_reference,fmw_port,$(PORT_EQUIV_DIR)/in/ref.v,$(PORT_EQUIV_DIR)/rtl.f,scan_out) > $(PORT_EQUIV_DIR)/ref.log 2>&1
	$(FLOW_PYTHON) flow/lib/remove_output_ports.py $(PORT_DIR)/placed.v $(PORT_EQUIV_DIR)/in/net.v scan_out
	cp -r $(PORT_DIR)/synth/stages $(PORT_EQUIV_DIR)/in/stages
	$(call equiv_job,fmw_port,'core_clk'$(comma) 'port_clk',$(PORT_EQUIV_DIR)/job.yaml)
	$(call equiv_check,$(PORT_EQUIV_DIR),job.yaml) > $(PORT_EQUIV_DIR)/equiv.log 2>&1; status=$$?; tail -5 $(PORT_EQUIV_DIR)/equiv.log; exit $$status

# fmw_top, with the partition as a hardened block from its views
TOP_DIR := build/fmw_top
TOP_RTL := rtl/fmw_pkg.sv $(filter-out rtl/fmw_pkg.sv,$(sort $(wildcard rtl/fmw_*.sv)))
TOP_SYNTH_FILES := $(patsubst rtl/fmw_clock_gate.sv,flow/lib/fmw_clock_gate.v,$(TOP_RTL))
TOP_SDC := constraints/fmw_top.func.sdc
TOP_SHIFT_SDC := constraints/fmw_top.shift.sdc
TOP_MACRO_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(PORT_DIR)/fmw_port_ss.lib
TOP_SYNTH_INPUTS := $(TOP_RTL) flow/lib/fmw_clock_gate.v $(TOP_SDC) tools/synth.tcl $(PORT_DIR)/fmw_port_ss.lib
TOP_SETUP := flow/fmw_top/setup.tcl flow/fmw_top/clocks.tcl
TOP_PORT_VIEWS = $(PORT_DIR)/fmw_port.lef $(PORT_DIR)/fmw_port_ss.lib $(PORT_DIR)/fmw_port_ff.lib
TOP_FLOORPLAN_INPUTS := $(TOP_DIR)/synth/fmw_top.v $(PORT_DIR)/fmw_port.lef $(TOP_SDC) $(FLOW_LIB) \
	$(TOP_SETUP) flow/fmw_top/floorplan.tcl flow/fmw_top/power.tcl
TOP_PLACE_INPUTS := $(TOP_DIR)/floorplan.odb $(TOP_SDC) $(FLOW_LIB) $(SPARES_LIB) $(TOP_SETUP) flow/fmw_top/place.tcl
# From the clock trees on, both modes are timed at both corners.
TOP_SCENE_INPUTS = $(TOP_SDC) $(TOP_SHIFT_SDC) $(FLOW_LIB) flow/lib/scenes.tcl $(TOP_SETUP) $(TOP_PORT_VIEWS)
TOP_CTS_INPUTS = $(TOP_DIR)/placed.odb $(TOP_SCENE_INPUTS) flow/fmw_top/cts.tcl $(LAYOUT_STEPS)
TOP_ROUTE_INPUTS = $(TOP_DIR)/cts.odb $(TOP_SCENE_INPUTS) flow/fmw_top/route.tcl $(LAYOUT_STEPS)
TOP_ECO_INPUTS = $(TOP_DIR)/routed.odb $(TOP_SCENE_INPUTS) flow/fmw_top/eco.tcl flow/fmw_top/extract_def.tcl $(LAYOUT_STEPS)
TOP_GDS_INPUTS = $(TOP_DIR)/final.odb $(PORT_DIR)/final.gds $(TOP_SETUP) flow/fmw_top/gds.tcl $(LAYOUT_STEPS)

fmw_top-synth: $(TOP_DIR)/synth/fmw_top.v
fmw_top-floorplan: $(TOP_DIR)/floorplan.odb
fmw_top-place: $(TOP_DIR)/placed.odb
fmw_top-cts: $(TOP_DIR)/cts.odb
fmw_top-route: $(TOP_DIR)/routed.odb
fmw_top-eco: $(TOP_DIR)/final.odb
fmw_top-gds: $(TOP_DIR)/final.gds

$(TOP_DIR)/synth.stamp: $(PORT_DIR)/fmw_port_ss.lib FORCE
	@$(call stamp,$@,$(TOP_SYNTH_INPUTS))

$(TOP_DIR)/synth/fmw_top.v: $(TOP_DIR)/synth.stamp
	mkdir -p $(TOP_DIR)/synth
	printf '%s\n' $(TOP_SYNTH_FILES) > $(TOP_DIR)/synth/files.f
	$(call synthesize,fmw_top,$(TOP_DIR)/synth,$(TOP_DIR)/synth/files.f,$(TOP_SDC),fmw_port,$(TOP_MACRO_LIBS))
	grep -E '^(cells|registers|area|worst slack)' $(TOP_DIR)/synth/synth.log

$(TOP_DIR)/floorplan.stamp: $(TOP_DIR)/synth/fmw_top.v FORCE
	@$(call stamp,$@,$(TOP_FLOORPLAN_INPUTS))

# The netlist that the layout starts from is kept beside it, since synthesis may run again meanwhile.
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.stamp
	mkdir -p $(TOP_DIR)/layout && cp $(TOP_DIR)/synth/fmw_top.v $(TOP_DIR)/layout/synth.v
	$(call layout,flow/fmw_top/floorplan.tcl,$(TOP_DIR)/floorplan.log)

$(TOP_DIR)/place.stamp: $(TOP_DIR)/floorplan.odb FORCE
	@$(call stamp,$@,$(TOP_PLACE_INPUTS))

$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.stamp
	$(call layout,flow/fmw_top/place.tcl,$(TOP_DIR)/place.log)
	cat $(TOP_DIR)/placed_summary.txt

# The fast corner of these stages reads the partition's fast view, so they wait for it. With the
# slow view standing in, the fast corner would see the partitions' slow delays and hide hold misses.
$(TOP_DIR)/cts.stamp $(TOP_DIR)/route.stamp $(TOP_DIR)/eco.stamp: $(PORT_DIR)/fmw_port_ff.lib

$(TOP_DIR)/cts.stamp: $(TOP_DIR)/placed.odb FORCE
	@$(call stamp,$@,$(TOP_CTS_INPUTS))

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.stamp
	$(call layout,flow/fmw_top/cts.tcl,$(TOP_DIR)/cts.log)
	cat $(TOP_DIR)/cts_summary.txt $(TOP_DIR)/cts_clocks.txt

$(TOP_DIR)/route.stamp: $(TOP_DIR)/cts.odb FORCE
	@$(call stamp,$@,$(TOP_ROUTE_INPUTS))

$(TOP_DIR)/routed.odb: $(TOP_DIR)/route.stamp
	$(call layout,flow/fmw_top/route.tcl,$(TOP_DIR)/route.log)
	cat $(TOP_DIR)/groute_summary.txt $(TOP_DIR)/groute_clocks.txt

$(TOP_DIR)/eco.stamp: $(TOP_DIR)/routed.odb FORCE
	@$(call stamp,$@,$(TOP_ECO_INPUTS))

# The router's check must find nothing on the final layout.
$(TOP_DIR)/final.odb: $(TOP_DIR)/eco.stamp
	$(call layout,flow/fmw_top/eco.tcl,$(TOP_DIR)/eco.log)
	cat $(TOP_DIR)/final_summary.txt $(TOP_DIR)/final_clocks.txt
	test -f $(TOP_DIR)/final_drc.rpt && ! grep 'violation type' $(TOP_DIR)/final_drc.rpt

$(TOP_DIR)/gds.stamp: $(TOP_DIR)/final.odb FORCE
	@$(call stamp,$@,$(TOP_GDS_INPUTS))

$(TOP_DIR)/final.gds: $(TOP_DIR)/gds.stamp
	$(call layout,flow/fmw_top/gds.tcl,$(TOP_DIR)/gds.log)

fmw_top-check: $(TOP_DIR)/placed.odb
	$(FLOW_PYTHON) scripts/check_floorplan.py --def $(TOP_DIR)/placed.def --settings flow/fmw_top/setup.tcl \
		--lef $(PORT_DIR)/fmw_port.lef

TOP_PICTURE_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(PORT_DIR)/fmw_port.lef

fmw_top-picture: $(TOP_DIR)/placed.png $(TOP_DIR)/final.png

$(TOP_DIR)/placed.png $(TOP_DIR)/final.png: $(TOP_DIR)/%.png: $(TOP_DIR)/%.odb
	PICTURE_DEF=$(TOP_DIR)/$*.def PICTURE_PNG=$@ PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/lib/picture.tcl > $(TOP_DIR)/$*_picture.log 2>&1
