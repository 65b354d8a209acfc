# Hand-off views of both levels from their final layouts, each read back once by a tool that uses it
HANDOFF_DIR := build/handoff
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_CORNERS := ss tt ff
HANDOFF_HOLD_TIMEOUT_S ?= 1200
PORT_HANDOFF := $(HANDOFF_DIR)/fmw_port
TOP_HANDOFF := $(HANDOFF_DIR)/fmw_top
SRAM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SRAM_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib

.PHONY: fmw_top-views read-back

# top views, one corner and mode a session
TOP_VIEW_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_DIR)/fmw_top_$(corner).lib $(TOP_DIR)/fmw_top_shift_$(corner).lib)
TOP_VIEW_INPUTS := $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_SDC) $(TOP_SHIFT_SDC) $(FLOW_LIB) flow/lib/scenes.tcl \
	$(TOP_SETUP) $(PORT_DIR)/fmw_port.lef $(foreach corner,$(HANDOFF_CORNERS),$(PORT_DIR)/fmw_port_$(corner).lib) \
	flow/fmw_top/views.tcl

fmw_top-views: $(TOP_VIEW_LIBS) $(TOP_DIR)/fmw_top.lef

$(TOP_DIR)/views.stamp: $(TOP_DIR)/final.odb FORCE
	@$(call stamp,$@,$(TOP_VIEW_INPUTS))

$(TOP_DIR)/fmw_top_%.lib: $(TOP_DIR)/views.stamp
	VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_MODE=func $(call layout,flow/fmw_top/views.tcl,$(TOP_DIR)/views_func_$*.log)

$(TOP_DIR)/fmw_top_shift_%.lib: $(TOP_DIR)/views.stamp
	VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_MODE=shift $(call layout,flow/fmw_top/views.tcl,$(TOP_DIR)/views_shift_$*.log)

$(TOP_DIR)/fmw_top.lef: $(TOP_DIR)/fmw_top_ss.lib

# copies
# Both levels get the committed constraints of each mode. ASAP7 has one extraction rule set,
# so each level has one SPEF, which serves every corner.
define handoff_copy
$(1): $(2)
	mkdir -p $$(@D) && cp -L $$< $$@
HANDOFF_FILES += $(1)
endef

$(eval $(call handoff_copy,$(PORT_HANDOFF)/fmw_port.gds,$(PORT_DIR)/final.gds))
$(eval $(call handoff_copy,$(PORT_HANDOFF)/fmw_port.lef,$(PORT_DIR)/fmw_port.lef))
$(foreach corner,$(HANDOFF_CORNERS),\
	$(eval $(call handoff_copy,$(PORT_HANDOFF)/fmw_port_$(corner).lib,$(PORT_DIR)/fmw_port_$(corner).lib)))
$(eval $(call handoff_copy,$(PORT_HANDOFF)/fmw_port.v,$(PORT_DIR)/final.v))
$(eval $(call handoff_copy,$(PORT_HANDOFF)/fmw_port.synth.v,$(PORT_DIR)/synth/fmw_port.v))
$(eval $(call handoff_copy,$(PORT_HANDOFF)/fmw_port.spef,$(PORT_DIR)/final.spef))
$(eval $(call handoff_copy,$(PORT_HANDOFF)/fmw_port.func.sdc,$(PORT_SDC)))
$(eval $(call handoff_copy,$(PORT_HANDOFF)/fmw_port.shift.sdc,$(PORT_SHIFT_SDC)))
$(eval $(call handoff_copy,$(PORT_HANDOFF)/fmw_port.shift_clock_window.txt,constraints/fmw_port.shift_clock_window.txt))
$(foreach mode,func shift,\
	$(eval $(call handoff_copy,$(PORT_HANDOFF)/fmw_port.$(mode).views.sdc,constraints/fmw_port.$(mode).views.sdc)))

# The top's GDS already has the partitions merged in. Its layout started from the netlist kept
# in layout/, which synthesis may have overwritten in synth/ since.
$(eval $(call handoff_copy,$(TOP_HANDOFF)/fmw_top.gds,$(TOP_DIR)/final.gds))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/fmw_top.lef,$(TOP_DIR)/fmw_top.lef))
$(foreach lib,$(TOP_VIEW_LIBS),$(eval $(call handoff_copy,$(TOP_HANDOFF)/$(notdir $(lib)),$(lib))))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/fmw_top.v,$(TOP_DIR)/final.v))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/fmw_top.synth.v,$(TOP_DIR)/layout/synth.v))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/fmw_top.spef,$(TOP_DIR)/final.spef))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/fmw_top.func.sdc,$(TOP_SDC)))
$(eval $(call handoff_copy,$(TOP_HANDOFF)/fmw_top.shift.sdc,$(TOP_SHIFT_SDC)))
$(foreach mode,func shift,\
	$(eval $(call handoff_copy,$(TOP_HANDOFF)/fmw_top.$(mode).views.sdc,constraints/fmw_top.$(mode).views.sdc)))

# hold-buffer reports
# Same script and settings as the own check. The sessions of the modes leave their logs in hold_causes/.
$(HANDOFF_DIR)/%/hold_buffers.rpt: build/%/final.def build/%/final.spef scripts/hold_buffers.tcl scripts/hold_causes.tcl
	mkdir -p $(@D)
	LAYOUT_DEF=$< LAYOUT_SPEF=$(word 2,$^) LAYOUT_LEFS="$(OWN_LEFS_$*)" LAYOUT_LIBS="$(OWN_HOLD_LIBS_$*)" \
		PARTITION_MASTERS="$(OWN_PARTITION_$*)" MODE_SDCS="$(foreach mode,$(OWN_MODES),$(mode) constraints/$*.$(mode).sdc)" \
		HOLD_TARGET_PCT=$(OWN_HOLD_PCT_$*) HOLD_WORK=$(@D)/hold_causes HOLD_REPORT=$@.next \
		timeout $(HANDOFF_HOLD_TIMEOUT_S) $(OWN_OPENROAD) scripts/hold_buffers.tcl > $(@D)/hold_buffers.log 2>&1 \
		|| { grep -E '^(FAIL|hold buffers:|Error)' $(@D)/hold_buffers.log; echo "FAIL: hold-buffer report of $*, see $(@D)/hold_buffers.log"; exit 1; }
	mv $@.next $@

# read-back
# Each session writes its verdict to a .pass file, so a failed one leaves its log and no pass.
read_back_step = READ_BACK_WORK=$(dir $(1)) $(call layout,flow/lib/read_back.tcl,$(basename $(1)).log) \
	&& grep '^read back: PASS' $(basename $(1)).log > $(1) || { grep '^FAIL' $(basename $(1)).log; exit 1; }

PORT_READ_BACK := $(PORT_HANDOFF)/read_back
TOP_READ_BACK := $(TOP_HANDOFF)/read_back
PORT_LIB_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(PORT_HANDOFF)/fmw_port_$(corner).lib)
TOP_LIB_VIEWS_func := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/fmw_top_$(corner).lib)
TOP_LIB_VIEWS_shift := $(foreach corner,$(HANDOFF_CORNERS),$(TOP_HANDOFF)/fmw_top_shift_$(corner).lib)

# LEF and Liberty views of one mode: $(call views_read_back,LEVEL,MODE,LIBS)
# The wrapper is timed with the level's SDC of that mode, less its path exceptions, and the lines
# handed off with the views must bring back every exception on the level's ports. The partition
# has functional views only, which serve both modes.
define views_read_back
$(HANDOFF_DIR)/$(1)/read_back/views_$(2).pass: $(HANDOFF_DIR)/$(1)/$(1).lef $(3) $(HANDOFF_DIR)/$(1)/$(1).$(2).sdc \
		$(HANDOFF_DIR)/$(1)/$(1).$(2).views.sdc flow/lib/read_back.tcl
	mkdir -p $$(@D) && rm -f $$@
	READ_BACK_STEP=views READ_BACK_BLOCK=$(1) READ_BACK_LEFS="$$<" READ_BACK_LIBS="$(3)" \
		READ_BACK_SDC=$(HANDOFF_DIR)/$(1)/$(1).$(2).sdc READ_BACK_VIEWS_SDC=$(HANDOFF_DIR)/$(1)/$(1).$(2).views.sdc \
		$$(call read_back_step,$$@)
endef

$(foreach mode,func shift,$(eval $(call views_read_back,fmw_port,$(mode),$(PORT_LIB_VIEWS))))
$(foreach mode,func shift,$(eval $(call views_read_back,fmw_top,$(mode),$(TOP_LIB_VIEWS_$(mode)))))

$(PORT_READ_BACK)/netlist.pass: $(PORT_HANDOFF)/fmw_port.v $(PORT_HANDOFF)/fmw_port.spef $(PORT_HANDOFF)/fmw_port.func.sdc \
		flow/lib/read_back.tcl
	mkdir -p $(@D) && rm -f $@
	READ_BACK_STEP=netlist READ_BACK_TOP=fmw_port READ_BACK_NETLIST=$< READ_BACK_SPEF=$(word 2,$^) READ_BACK_SDC=$(word 3,$^) \
		$(call read_back_step,$@)

$(PORT_READ_BACK)/synth.pass: $(PORT_HANDOFF)/fmw_port.synth.v $(PORT_HANDOFF)/fmw_port.shift.sdc flow/lib/read_back.tcl
	mkdir -p $(@D) && rm -f $@
	READ_BACK_STEP=netlist READ_BACK_TOP=fmw_port READ_BACK_NETLIST=$< READ_BACK_SDC=$(word 2,$^) \
		$(call read_back_step,$@)

# The top's netlists take the partition from its hand-off LEF and slow view, and the SRAMs from the kit.
TOP_READ_BACK_BLOCKS := READ_BACK_LEFS="$(SRAM_LEFS) $(PORT_HANDOFF)/fmw_port.lef" \
	READ_BACK_LIBS="$(SRAM_LIBS) $(PORT_HANDOFF)/fmw_port_ss.lib"

$(TOP_READ_BACK)/netlist.pass: $(TOP_HANDOFF)/fmw_top.v $(TOP_HANDOFF)/fmw_top.spef $(TOP_HANDOFF)/fmw_top.func.sdc \
		$(PORT_HANDOFF)/fmw_port.lef $(PORT_HANDOFF)/fmw_port_ss.lib flow/lib/read_back.tcl
	mkdir -p $(@D) && rm -f $@
	READ_BACK_STEP=netlist READ_BACK_TOP=fmw_top READ_BACK_NETLIST=$< READ_BACK_SPEF=$(word 2,$^) READ_BACK_SDC=$(word 3,$^) \
		$(TOP_READ_BACK_BLOCKS) $(call read_back_step,$@)

$(TOP_READ_BACK)/synth.pass: $(TOP_HANDOFF)/fmw_top.synth.v $(TOP_HANDOFF)/fmw_top.shift.sdc \
		$(PORT_HANDOFF)/fmw_port.lef $(PORT_HANDOFF)/fmw_port_ss.lib flow/lib/read_back.tcl
	mkdir -p $(@D) && rm -f $@
	READ_BACK_STEP=netlist READ_BACK_TOP=fmw_top READ_BACK_NETLIST=$< READ_BACK_SDC=$(word 2,$^) \
		$(TOP_READ_BACK_BLOCKS) $(call read_back_step,$@)

$(PORT_READ_BACK)/gds.pass: $(PORT_HANDOFF)/fmw_port.gds flow/lib/read_back_gds.py
	mkdir -p $(@D) && rm -f $@
	$(HANDOFF_PYTHON) flow/lib/read_back_gds.py --gds $< --top fmw_port > $(basename $@).log 2>&1 \
		&& grep '^read back: PASS' $(basename $@).log > $@ || { tail -3 $(basename $@).log; exit 1; }

$(TOP_READ_BACK)/gds.pass: $(TOP_HANDOFF)/fmw_top.gds flow/lib/read_back_gds.py
	mkdir -p $(@D) && rm -f $@
	$(HANDOFF_PYTHON) flow/lib/read_back_gds.py --gds $< --top fmw_top --cell fmw_port:4 > $(basename $@).log 2>&1 \
		&& grep '^read back: PASS' $(basename $@).log > $@ || { tail -3 $(basename $@).log; exit 1; }

READ_BACK_PASSES := $(foreach dir,$(PORT_READ_BACK) $(TOP_READ_BACK),$(foreach step,views_func views_shift netlist synth gds,$(dir)/$(step).pass))

# Every hand-off file, its hold report and read-back, then a checksum list of each level.
handoff: $(HANDOFF_FILES) $(PORT_HANDOFF)/hold_buffers.rpt $(TOP_HANDOFF)/hold_buffers.rpt $(READ_BACK_PASSES)
	for level in fmw_port fmw_top; do \
		(cd $(HANDOFF_DIR)/$$level && find . -maxdepth 1 -type f ! -name SHA256SUMS -printf '%P\n' | sort | xargs sha256sum > SHA256SUMS); \
	done
	@for pass in $(READ_BACK_PASSES); do printf '%-40s %s\n' "$$(basename $$(dirname $$(dirname $$pass)))/$$(basename $$pass .pass)" "$$(cat $$pass)"; done
	@grep -h '^hold buffers:' $(PORT_HANDOFF)/hold_buffers.rpt $(TOP_HANDOFF)/hold_buffers.rpt

# One read-back session with the READ_BACK_* settings given on the command line, for the tests.
read-back:
	@mkdir -p $(READ_BACK_WORK)
	@READ_BACK_STEP=$(READ_BACK_STEP) READ_BACK_WORK=$(READ_BACK_WORK) READ_BACK_BLOCK=$(READ_BACK_BLOCK) \
		READ_BACK_LEFS="$(READ_BACK_LEFS)" READ_BACK_LIBS="$(READ_BACK_LIBS)" READ_BACK_TOP=$(READ_BACK_TOP) \
		READ_BACK_NETLIST=$(READ_BACK_NETLIST) READ_BACK_SPEF=$(READ_BACK_SPEF) READ_BACK_SDC=$(READ_BACK_SDC) \
		READ_BACK_VIEWS_SDC=$(READ_BACK_VIEWS_SDC) \
		$(call layout,flow/lib/read_back.tcl,$(READ_BACK_WORK)/read_back.log) && grep -E '^(FAIL|read back)' $(READ_BACK_WORK)/read_back.log
