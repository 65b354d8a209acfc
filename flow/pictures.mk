# Floorplan pictures: the routed DEF without its wiring, so that the SRAM row, the band,
# the strip and the partitions read at the README's size
FLOORPLAN_SCRIPT := flow/lib/floorplan_picture.tcl
FLOORPLAN_WIDTH ?= 2400
DOC_PICTURE_SHRINK := -resize 800x -strip -colors 48

# the top reads the macro LEFs, the partition none
FLOORPLAN_LEFS = $(TOP_PICTURE_LEFS)
$(PORT_DIR)/floorplan.png $(PORT_DIR)/spare_groups.png: FLOORPLAN_LEFS =

.PHONY: fmw_top-floorplan-picture
fmw_top-floorplan-picture: $(TOP_DIR)/floorplan.png

build/%/floorplan.png: build/%/final.odb $(FLOORPLAN_SCRIPT)
	PICTURE_DEF=build/$*/final.def PICTURE_PNG=$@ PICTURE_LEFS="$(FLOORPLAN_LEFS)" PICTURE_WIDTH=$(FLOORPLAN_WIDTH) \
		QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init $(FLOORPLAN_SCRIPT) > build/$*/floorplan_picture.log 2>&1

doc/images/%_floorplan.png: build/%/floorplan.png
	mkdir -p doc/images
	convert $< $(DOC_PICTURE_SHRINK) $@

# Spare groups of each level, marked on a picture of exactly the die
build/%/spare_groups.png: build/%/final.odb flow/lib/spares_picture.tcl flow/lib/mark_spares.py
	PICTURE_DEF=build/$*/final.def PICTURE_PNG=build/$*/spare_die.png PICTURE_LEFS="$(FLOORPLAN_LEFS)" \
		PICTURE_WIDTH=$(FLOORPLAN_WIDTH) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -no_init flow/lib/spares_picture.tcl \
		> build/$*/spares_picture.log 2>&1
	$(FLOW_PYTHON) flow/lib/mark_spares.py --plan build/$*/spare_plan.txt \
		--die $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' build/$*/final.def) \
		--picture build/$*/spare_die.png --out $@

doc/images/%_spare_groups.png: build/%/spare_groups.png
	mkdir -p doc/images
	convert $< $(DOC_PICTURE_SHRINK) $@
