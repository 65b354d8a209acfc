# Release 1.5: the even rail spread as a metal-only ECO on release 1.4's spare groups
# METAL_DIR and METAL_SRC come from eco/spread.mk.
METAL_RTL = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(TOP_RTL))
METAL_SYNTH_FILES = $(patsubst $(METAL_SRC)/rtl/fmw_clock_gate.sv,flow/lib/fmw_clock_gate.v,$(METAL_RTL))

# the spare masters, from the spare plan
SPARE_MASTERS = $(shell sed -n '/^set spare_group_masters {/,/^}/p' flow/fmw_top_spares/setup.tcl | grep -o '[A-Za-z0-9_]*_ASAP7_75t_[A-Z]*' | sort -u)

.PHONY: fmw_top_metal-final

fmw_top_metal-final: $(METAL_DIR)/final.odb

# synthesis of the patched RTL with the top's settings, for sign-off's equivalence
$(METAL_DIR)/synth.stamp: $(METAL_SRC)/patched.stamp $(PORT_DIR)/fmw_port_ss.lib FORCE
	@$(call stamp,$@,$(METAL_RTL) flow/lib/fmw_clock_gate.v $(TOP_SDC) tools/synth.tcl $(PORT_DIR)/fmw_port_ss.lib)

$(METAL_DIR)/synth/fmw_top.v: $(METAL_DIR)/synth.stamp
	mkdir -p $(METAL_DIR)/synth
	printf '%s\n' $(METAL_SYNTH_FILES) > $(METAL_DIR)/synth/files.f
	$(call synthesize,fmw_top,$(METAL_DIR)/synth,$(METAL_DIR)/synth/files.f,$(TOP_SDC),fmw_port,$(TOP_MACRO_LIBS))
	grep -E '^(cells|registers|area|worst slack)' $(METAL_DIR)/synth/synth.log

# Sign-off's equivalence reads that synthesis with the register names of release 1.4's layout where
# they differ only in the cell-type suffix (u_apb.answer_error and answer_data are $_DFF_P_ there and
# $_DFFE_PP_ in the layout): with the eight spare flops also to pair, it left u_apb.answer_error
# unpaired, and failed u_apb.apb_pslverr, whose next state reads it.
$(METAL_DIR)/synth_named/fmw_top.v: $(METAL_DIR)/synth/fmw_top.v $(SPARES_DIR)/final.v scripts/keep_register_names.py
	mkdir -p $(@D)
	$(FLOW_PYTHON) scripts/keep_register_names.py $(SPARES_DIR)/final.v $< $@ > $(@D)/renamed.txt
	tail -1 $(@D)/renamed.txt

# The same RTL mapped onto the spare masters alone, from which the changed cones are taken.
$(METAL_DIR)/spare_synth.stamp: $(METAL_DIR)/synth/fmw_top.v FORCE
	@$(call stamp,$@,$(METAL_DIR)/synth.stamp flow/fmw_top_spares/setup.tcl)

$(METAL_DIR)/spare_synth/fmw_top.v: $(METAL_DIR)/spare_synth.stamp
	mkdir -p $(METAL_DIR)/spare_synth
	SYNTH_ONLY_CELLS="$(SPARE_MASTERS)" $(call synthesize,fmw_top,$(METAL_DIR)/spare_synth,$(METAL_DIR)/synth/files.f,$(TOP_SDC),fmw_port,$(TOP_MACRO_LIBS))
	grep -E '^(cells|registers|area|worst slack)' $(METAL_DIR)/spare_synth/synth.log

# the changed cones, in spare masters, as edits of release 1.4's netlist
METAL_CONE_FLAGS := --hold scan_en=0 --hold test_mode=0 --ignore-output 'scan_out*' --spare-register 'spare_*' \
	--inverter INVx2_ASAP7_75t_SL --prefix metal_rail

$(METAL_DIR)/cones.stamp: $(METAL_DIR)/spare_synth/fmw_top.v $(SPARES_DIR)/final.odb FORCE
	@$(call stamp,$@,$(METAL_DIR)/spare_synth/fmw_top.v $(SPARES_DIR)/final.v scripts/eco_cones.py eco/metal.mk)

$(METAL_DIR)/cones.tcl: $(METAL_DIR)/cones.stamp
	$(FLOW_PYTHON) scripts/eco_cones.py --start $(SPARES_DIR)/final.v --patched $(METAL_DIR)/spare_synth/fmw_top.v \
		$(foreach lib,$(ECO_LIBERTY),--liberty $(lib)) --partition-outputs $(PORT_DIR)/fmw_port.lef \
		$(METAL_CONE_FLAGS) --tcl $@ --report $(METAL_DIR)/cones.rpt

# each gate of the cones on a free spare of its master, near its fan-in and fan-out
$(METAL_DIR)/metal_edits.tcl: $(METAL_DIR)/cones.tcl scripts/assign_spares.py $(SPARES_DIR)/final.def
	$(FLOW_PYTHON) scripts/assign_spares.py --cones $< --def $(SPARES_DIR)/final.def --tcl $@ \
		--report $(METAL_DIR)/spare_assignment.txt
	tail -1 $(METAL_DIR)/spare_assignment.txt

# rewiring, with the retired gates tied low as new spares
$(METAL_DIR)/patched.def $(METAL_DIR)/changed_nets.txt &: $(METAL_DIR)/metal_edits.tcl flow/fmw_top_metal/setup.tcl \
		flow/fmw_top_metal/edits.tcl $(SPARES_DIR)/final.odb
	$(call layout,flow/fmw_top_metal/edits.tcl,$(METAL_DIR)/edits.log)
	grep '^metal:' $(METAL_DIR)/edits.log

# Only the changed nets are routed; every other net keeps its wires. Where the router finds a pin
# shut in, the nets over it are routed again in the next round, and so are the nets on the tracks
# around a marker that it leaves against a held net.
$(METAL_DIR)/final.def: $(METAL_DIR)/patched.def $(ROUTE_CHANGED) $(SPLICE) scripts/blocking_nets.py
	: > $(METAL_DIR)/cleared_pins.txt
	: > $(METAL_DIR)/markers.rpt
	for round in $$(seq $(ROUTE_ROUNDS)); do \
		$(FLOW_PYTHON) scripts/blocking_nets.py $(METAL_DIR)/patched.def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
			--prefix spare_ --only-cleared --clear-pins $(METAL_DIR)/cleared_pins.txt \
			--markers $(METAL_DIR)/markers.rpt --skip $(METAL_DIR)/changed_nets.txt > $(METAL_DIR)/marker_nets.txt || exit 1; \
		cat $(METAL_DIR)/changed_nets.txt $(METAL_DIR)/marker_nets.txt | sort -u > $(METAL_DIR)/route_nets.txt; \
		echo "route round $$round: $$(wc -l < $(METAL_DIR)/route_nets.txt) nets"; \
		if ( ROUTE_DEF_IN=$(METAL_DIR)/patched.def ROUTE_NETS=$(METAL_DIR)/route_nets.txt \
			ROUTE_DEF_OUT=$(METAL_DIR)/routed_scratch.def ROUTE_REPORT=$(METAL_DIR)/route_report.txt \
			$(call layout,$(ROUTE_CHANGED),$(METAL_DIR)/route.log) ); then \
			grep -q '^router violations left: 0$$' $(METAL_DIR)/route_report.txt && break; \
			cat $(METAL_DIR)/routed_scratch_drc.rpt >> $(METAL_DIR)/markers.rpt; \
		else \
			grep -oE 'No access point for [^ ]+' $(METAL_DIR)/route.log | cut -d' ' -f5 >> $(METAL_DIR)/cleared_pins.txt; \
		fi; \
		test $$round -lt $(ROUTE_ROUNDS) || { echo "no clean route after $(ROUTE_ROUNDS) rounds"; exit 1; }; \
	done
	$(FLOW_PYTHON) $(SPLICE) $(METAL_DIR)/patched.def $(METAL_DIR)/routed_scratch.def $(METAL_DIR)/route_nets.txt $@
	head -8 $(METAL_DIR)/route_report.txt

$(METAL_DIR)/final.odb $(METAL_DIR)/final.v $(METAL_DIR)/final.spef &: $(METAL_DIR)/final.def $(FINISH_DEF)
	STAGE_DIR=$(METAL_DIR) $(call layout,$(FINISH_DEF),$(METAL_DIR)/finish.log)
	cat $(METAL_DIR)/final_scenes.txt
	test -f $(METAL_DIR)/final_drc.rpt && ! grep 'violation type' $(METAL_DIR)/final_drc.rpt

# Timing on sign-off's parasitics: release 1.4's, with the flow's extraction of the changed nets
# read on top, against release 1.4's alone. The endpoints of the two changed registers are the
# patch's own; every other endpoint is untouched.
METAL_SIGNOFF_SPEF ?= $(SPARES_SIGNOFF_PARASITICS)/parasitics/SS.spef
METAL_TOUCHED := 'i4_entry\[5[67]\]'

$(METAL_DIR)/metal_timing.txt: $(METAL_DIR)/final.spef $(METAL_SIGNOFF_SPEF) flow/fmw_top_metal/timing.tcl \
		scripts/spef_subset.py scripts/slack_change.py
	$(FLOW_PYTHON) scripts/spef_subset.py $(METAL_DIR)/final.spef $(METAL_DIR)/route_nets.txt $(METAL_DIR)/changed.spef \
		--no-load $$(cat $(METAL_DIR)/no_load_nets.txt) > $(METAL_DIR)/changed_spef.txt
	TIMING_DEF=$(SPARES_DIR)/final.def TIMING_SPEFS="$(METAL_SIGNOFF_SPEF)" TIMING_OUT=$(METAL_DIR)/endpoints_before.txt \
		$(call layout,flow/fmw_top_metal/timing.tcl,$(METAL_DIR)/timing_before.log)
	TIMING_DEF=$(METAL_DIR)/final.def TIMING_SPEFS="$(METAL_SIGNOFF_SPEF) $(METAL_DIR)/changed.spef" \
		TIMING_OUT=$(METAL_DIR)/endpoints_after.txt $(call layout,flow/fmw_top_metal/timing.tcl,$(METAL_DIR)/timing_after.log)
	$(FLOW_PYTHON) scripts/slack_change.py $(METAL_DIR)/endpoints_before.txt $(METAL_DIR)/endpoints_after.txt \
		--touched $(METAL_TOUCHED) > $@
	$(FLOW_PYTHON) scripts/net_lengths.py $(SPARES_DIR)/final.def $(METAL_DIR)/final.def $(METAL_DIR)/route_nets.txt \
		> $(METAL_DIR)/net_lengths.txt
	tail -1 $(METAL_DIR)/net_lengths.txt >> $@
	cat $(METAL_DIR)/changed_spef.txt >> $@
	cat $@
