# Release 1.4: spare groups in free sites of release 1.3's routed top
SPARES_DIR := build/fmw_top_spares
ROUTE_CHANGED := flow/lib/route_changed_nets.tcl
SPLICE := scripts/splice_def_routes.py
FINISH_DEF := flow/lib/finish_routed_def.tcl

.PHONY: fmw_top_spares-final

fmw_top_spares-final: $(SPARES_DIR)/final.odb

$(SPARES_DIR)/spares.stamp: $(ECO_DIR)/final.odb FORCE
	@$(call stamp,$@,$(ECO_DIR)/final.odb $(TOP_SETUP) flow/fmw_top_spares/setup.tcl flow/fmw_top_spares/spares.tcl $(LAYOUT_STEPS))

# The groups go in with the fillers taken out and put back around them.
$(SPARES_DIR)/patched.def $(SPARES_DIR)/changed_nets.txt &: $(SPARES_DIR)/spares.stamp
	$(call layout,flow/fmw_top_spares/spares.tcl,$(SPARES_DIR)/spares.log)
	cat $(SPARES_DIR)/spares_summary.txt

# The tie nets are routed with every other net's wires held. Where wires shut in a spare's pin, the
# nets on its least crowded track are routed again too. After each round, a pin that the router
# found shut in is cleared of every net over it, and the nets on the tracks around each marker that
# it left are routed again, until a round leaves no marker.
SPARE_LEFS := $(foreach vt,R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
ROUTE_ROUNDS := 8

$(SPARES_DIR)/final.def: $(SPARES_DIR)/patched.def $(ROUTE_CHANGED) $(SPLICE) scripts/blocking_nets.py
	: > $(SPARES_DIR)/cleared_pins.txt
	: > $(SPARES_DIR)/markers.rpt
	for round in $$(seq $(ROUTE_ROUNDS)); do \
		$(FLOW_PYTHON) scripts/blocking_nets.py $(SPARES_DIR)/patched.def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
			--prefix spare_ --clear-all SDFHx2_ASAP7_75t_R --clear-pins $(SPARES_DIR)/cleared_pins.txt \
			--markers $(SPARES_DIR)/markers.rpt --skip $(SPARES_DIR)/changed_nets.txt > $(SPARES_DIR)/blocking_nets.txt || exit 1; \
		cat $(SPARES_DIR)/changed_nets.txt $(SPARES_DIR)/blocking_nets.txt | sort -u > $(SPARES_DIR)/route_nets.txt; \
		echo "route round $$round: $$(wc -l < $(SPARES_DIR)/route_nets.txt) nets"; \
		if ( ROUTE_DEF_IN=$(SPARES_DIR)/patched.def ROUTE_NETS=$(SPARES_DIR)/route_nets.txt \
			ROUTE_DEF_OUT=$(SPARES_DIR)/routed_scratch.def ROUTE_REPORT=$(SPARES_DIR)/route_report.txt \
			$(call layout,$(ROUTE_CHANGED),$(SPARES_DIR)/route.log) ); then \
			grep -q '^router violations left: 0$$' $(SPARES_DIR)/route_report.txt && break; \
			cat $(SPARES_DIR)/routed_scratch_drc.rpt >> $(SPARES_DIR)/markers.rpt; \
		else \
			grep -oE 'No access point for [^ ]+' $(SPARES_DIR)/route.log | cut -d' ' -f5 >> $(SPARES_DIR)/cleared_pins.txt; \
		fi; \
		test $$round -lt $(ROUTE_ROUNDS) || { echo "no clean route after $(ROUTE_ROUNDS) rounds"; exit 1; }; \
	done
	$(FLOW_PYTHON) $(SPLICE) $(SPARES_DIR)/patched.def $(SPARES_DIR)/routed_scratch.def $(SPARES_DIR)/route_nets.txt $@
	head -8 $(SPARES_DIR)/route_report.txt

$(SPARES_DIR)/final.odb $(SPARES_DIR)/final.v $(SPARES_DIR)/final.spef &: $(SPARES_DIR)/final.def $(FINISH_DEF)
	STAGE_DIR=$(SPARES_DIR) $(call layout,$(FINISH_DEF),$(SPARES_DIR)/finish.log)
	cat $(SPARES_DIR)/final_scenes.txt
	test -f $(SPARES_DIR)/final_drc.rpt && ! grep 'violation type' $(SPARES_DIR)/final_drc.rpt
