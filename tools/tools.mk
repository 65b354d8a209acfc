# Tool command lines for synthesis, place and route, simulation and equivalence
FLOW_THREADS ?= 8

# synthesis: $(call synthesize,TOP,OUT_DIR,FILE_LIST,SDC[,BLACKBOXES[,MACRO_LIBS]])
synthesize = gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(FLOW_THREADS) "$(5)" "$(6)" > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }

# equivalence reference: $(call equiv_reference,TOP,OUT_FILE,FILE_LIST,REMOVED_PORTS)
equiv_reference = gatesyn ref --top $(1) -o $(2) --findings $(2).findings --ignore-assertions \
	$(foreach port,$(4),--remove-port $(port)) -f $(3)

# equivalence check: $(call equiv_check,RUN_DIR,JOB_FILE), run in the job's folder
equiv_check = cd $(1) && eqcheck --config $(2)

# place and route stage: $(call layout,SCRIPT,LOG)
# The layout scripts source LAYOUT_STEPS, which holds laypnr's own commands.
LAYOUT_STEPS := tools/layout_steps.tcl
layout = FLOW_THREADS=$(FLOW_THREADS) LAYOUT_STEPS=$(LAYOUT_STEPS) laypnr -exit -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 \
	|| { grep -E 'ERROR|^Error' $(2) | head -20; tail -5 $(2); exit 1; }

# global router's overflow summary in the layout log
GLOBAL_ROUTE_OVERFLOW_MESSAGE := GRT-9010

# simulation: $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# the testbench as a program, for runs outside sign-off: $(call bench_build,OBJ_DIR,FILES)
bench_build = poppy verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir $(1) --cc --main --exe --build -j $(FLOW_THREADS) --prefix Vbench \
	--top-module fmw_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl -I. $(2)

space := $(empty) $(empty)
comma := ,

# equivalence job: $(call equiv_job,TOP,CLOCKS,JOB_FILE), from tools/equiv_job.yaml
EQUIV_BUDGET_S ?= 900
EQUIV_THREADS ?= $(FLOW_THREADS)
EQUIV_LIB_FILES = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQUIV_LIBS = $(subst $(space),$(comma) ,$(strip $(patsubst %,'%',$(EQUIV_LIB_FILES))))
equiv_job = sed -e "s|@TOP@|$(1)|" -e "s|@LIBS@|$(EQUIV_LIBS)|" -e "s|@CLOCKS@|$(2)|" -e "s|@BUDGET@|$(EQUIV_BUDGET_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	tools/equiv_job.yaml > $(3)

# four-state simulation for the reset check: {files} and {top} are filled in by the script
SIM_FOURSTATE = poppy sim -f {files} --top {top} --seed 1
