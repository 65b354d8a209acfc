# Release 1.3: the rail-enable change as a functional ECO on release 1.2's routed top
ECO_DIR := build/fmw_top_eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/rail_enable.patch

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/patched.stamp

# The patch applies to a copy of the frozen RTL, testbench and reference model.
$(ECO_DIR)/sources.stamp: FORCE
	@$(call stamp,$@,$(ECO_PATCH) $(sort $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/*.svh model/*.py)))

$(ECO_SRC)/patched.stamp: $(ECO_DIR)/sources.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	patch --quiet --batch --forward -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	touch $@

# synthesis of the patched RTL, with the settings of the frozen top
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_SYNTH_FILES = $(patsubst $(ECO_SRC)/rtl/fmw_clock_gate.sv,flow/lib/fmw_clock_gate.v,$(ECO_RTL))

$(ECO_DIR)/synth.stamp: $(ECO_SRC)/patched.stamp $(PORT_DIR)/fmw_port_ss.lib FORCE
	@$(call stamp,$@,$(ECO_RTL) flow/lib/fmw_clock_gate.v $(TOP_SDC) tools/synth.tcl $(PORT_DIR)/fmw_port_ss.lib)

$(ECO_DIR)/synth/fmw_top.v: $(ECO_DIR)/synth.stamp
	mkdir -p $(ECO_DIR)/synth
	printf '%s\n' $(ECO_SYNTH_FILES) > $(ECO_DIR)/synth/files.f
	$(call synthesize,fmw_top,$(ECO_DIR)/synth,$(ECO_DIR)/synth/files.f,$(TOP_SDC),fmw_port,$(TOP_MACRO_LIBS))
	grep -E '^(cells|registers|area|worst slack)' $(ECO_DIR)/synth/synth.log

# the patched cones, as edits of the start database
ECO_LIBERTY := $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,\
	$(firstword $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))))
# A quarter of the simulation patterns hold the register address at the new register's, so that
# the decodes of 0x414 are exercised.
ECO_CONE_FLAGS := --focus u_regs.access_addr=0x414 --hold scan_en=0 --hold test_mode=0 --ignore-output 'scan_out*' \
	--prefix eco_rail

$(ECO_DIR)/cones.stamp: $(ECO_DIR)/synth/fmw_top.v $(TOP_DIR)/final.odb FORCE
	@$(call stamp,$@,$(ECO_DIR)/synth/fmw_top.v $(TOP_DIR)/final.v scripts/eco_cones.py eco/eco.mk)

$(ECO_DIR)/cones.tcl: $(ECO_DIR)/cones.stamp
	$(FLOW_PYTHON) scripts/eco_cones.py --start $(TOP_DIR)/final.v --patched $(ECO_DIR)/synth/fmw_top.v \
		$(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) --partition-outputs $(PORT_DIR)/fmw_port.lef \
		$(ECO_CONE_FLAGS) --tcl $@ --report $(ECO_DIR)/cones.rpt

# the ECO on the routed database, timed on the top's sign-off parasitics
ECO_SPEF := build/signoff/fmw_top/parasitics/SS.spef

$(ECO_DIR)/eco.stamp: $(ECO_DIR)/cones.tcl FORCE
	@$(call stamp,$@,$(ECO_DIR)/cones.tcl $(TOP_DIR)/final.odb $(ECO_SPEF) $(TOP_SCENE_INPUTS) \
		flow/fmw_top_eco/setup.tcl flow/fmw_top_eco/eco.tcl flow/fmw_top_eco/flavors.tcl $(LAYOUT_STEPS))

# The edits, placement and routing, then the flavors on the routed wires; the router's check must
# find nothing on the final layout.
$(ECO_DIR)/final.odb: $(ECO_DIR)/eco.stamp
	$(call layout,flow/fmw_top_eco/eco.tcl,$(ECO_DIR)/eco.log)
	$(call layout,flow/fmw_top_eco/flavors.tcl,$(ECO_DIR)/flavors.log)
	cat $(ECO_DIR)/eco_summary.txt $(ECO_DIR)/final_scenes.txt
	test -f $(ECO_DIR)/final_drc.rpt && ! grep 'violation type' $(ECO_DIR)/final_drc.rpt

$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final.spef: $(ECO_DIR)/final.odb

$(ECO_DIR)/final.png: $(ECO_DIR)/final.odb
	PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=$@ PICTURE_LEFS="$(TOP_PICTURE_LEFS)" \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/lib/picture.tcl > $(ECO_DIR)/final_picture.log 2>&1
