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

# Releases 1.4 and 1.5: GDS and views of the spare-cell top and its metal-only ECO, by the same
# scripts from each stage's final database, with sign-off's extraction of it (the second argument)
define stage_views
.PHONY: $(notdir $(1))-gds $(notdir $(1))-views
$(notdir $(1))-gds: $(1)/final.gds
$(notdir $(1))-views: $(patsubst $(TOP_DIR)/%,$(1)/%,$(TOP_VIEW_LIBS)) $(1)/fmw_top.lef

$(1)/gds.stamp: $(1)/final.odb FORCE
	@$$(call stamp,$$@,$$(subst $(ECO_DIR)/,$(1)/,$$(ECO_GDS_INPUTS)))

$(1)/final.gds: $(1)/gds.stamp
	STAGE_DIR=$(1) $$(call layout,flow/fmw_top_eco/gds.tcl,$(1)/gds.log)

$(1)/views.stamp: $(1)/final.odb FORCE
	@$$(call stamp,$$@,$$(subst $(1)/final.spef,$(2),$$(subst $(ECO_DIR)/,$(1)/,$$(ECO_VIEW_INPUTS))))

$(1)/fmw_top_%.lib: $(1)/views.stamp
	STAGE_DIR=$(1) VIEW_SPEF=$(2) VIEW_CORNER=$$$$(echo $$* | tr a-z A-Z) VIEW_MODE=func $$(call layout,flow/fmw_top_eco/views.tcl,$(1)/views_func_$$*.log)

$(1)/fmw_top_shift_%.lib: $(1)/views.stamp
	STAGE_DIR=$(1) VIEW_SPEF=$(2) VIEW_CORNER=$$$$(echo $$* | tr a-z A-Z) VIEW_MODE=shift $$(call layout,flow/fmw_top_eco/views.tcl,$(1)/views_shift_$$*.log)

$(1)/fmw_top.lef: $(1)/fmw_top_ss.lib

$(1)/final.png: $(1)/final.odb
	PICTURE_DEF=$(1)/final.def PICTURE_PNG=$$@ PICTURE_LEFS="$$(TOP_PICTURE_LEFS)" \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/lib/picture.tcl > $(1)/final_picture.log 2>&1
endef
$(eval $(call stage_views,$(SPARES_DIR),$(SPARES_SIGNOFF_PARASITICS)/parasitics/SS.spef))
$(eval $(call stage_views,$(METAL_DIR),$(METAL_SIGNOFF_PARASITICS)/parasitics/SS.spef))
