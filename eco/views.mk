# Release 1.3's GDS and views from the ECO's final database, as release 1.2's top has them
.PHONY: fmw_top_eco-gds fmw_top_eco-views

fmw_top_eco-gds: $(ECO_DIR)/final.gds
fmw_top_eco-views: $(ECO_VIEW_LIBS) $(ECO_DIR)/fmw_top.lef

ECO_GDS_INPUTS = $(ECO_DIR)/final.odb $(PORT_DIR)/final.gds $(TOP_SETUP) flow/fmw_top_eco/gds.tcl $(LAYOUT_STEPS)

$(ECO_DIR)/gds.stamp: $(ECO_DIR)/final.odb FORCE
	@$(call stamp,$@,$(ECO_GDS_INPUTS))

$(ECO_DIR)/final.gds: $(ECO_DIR)/gds.stamp
	$(call layout,flow/fmw_top_eco/gds.tcl,$(ECO_DIR)/gds.log)

# views, one corner and mode a session
ECO_VIEW_INPUTS = $(ECO_DIR)/final.odb $(ECO_DIR)/final.spef $(TOP_SDC) $(TOP_SHIFT_SDC) $(FLOW_LIB) flow/lib/scenes.tcl \
	$(TOP_SETUP) $(PORT_DIR)/fmw_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(PORT_DIR)/fmw_port_$(corner).lib) \
	flow/fmw_top_eco/views.tcl

$(ECO_DIR)/views.stamp: $(ECO_DIR)/final.odb FORCE
	@$(call stamp,$@,$(ECO_VIEW_INPUTS))

$(ECO_DIR)/fmw_top_%.lib: $(ECO_DIR)/views.stamp
	VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_MODE=func $(call layout,flow/fmw_top_eco/views.tcl,$(ECO_DIR)/views_func_$*.log)

$(ECO_DIR)/fmw_top_shift_%.lib: $(ECO_DIR)/views.stamp
	VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_MODE=shift $(call layout,flow/fmw_top_eco/views.tcl,$(ECO_DIR)/views_shift_$*.log)

$(ECO_DIR)/fmw_top.lef: $(ECO_DIR)/fmw_top_ss.lib
