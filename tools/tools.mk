SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

TOOL_THREADS ?= 4
SYNTH_OPTIONS ?=

# release 1.5: synthesis at high effort, and clk's half period for the reset benches
G125_SYNTH_OPTIONS ?= -effort high
G125_RESET_SIM_OPTIONS := -DTRK_CLK_HALF_PERIOD=4.0
EQUIVALENCE_WALL_S ?= 900

# run-time macro list
$(TECH_DIR)/macros.mk: tools/tech_setup.tcl
	tclsh tools/tech_setup.tcl $(TECH_DIR)

# synthesis of one level, by synth.tcl unless another script is given
# $(call synthesize,TOP,SDC,BLACKBOXES,FOLDER[,SCRIPT])
define synthesize
	@mkdir -p $4
	SYNTH_TOP=$1 SYNTH_SDC=$2 SYNTH_BLACKBOXES="$3" SYNTH_DIR=$4 \
	SYNTH_FILES="$(RTL_FILES)" SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" CLOCK_GATE_CELL=$(CLOCK_GATE_CELL) \
	SYNTH_RESETS="$(RESETS_$1)" SDC_HELPER_DIR=$(SDC_HELPER_DIR) SYNTH_OPTIONS="$(SYNTH_OPTIONS)" \
	$(SYNTHESIS) $(or $5,tools/synth.tcl) > $4/synth.log 2>&1 || (tail -20 $4/synth.log; false)
	@grep -h "FLOW-040\|PROOF-001" $4/synth.log
	@cat $4/counts.txt
endef

# cells, flops and area of each unit
# Synthesis runs a second time with every module kept as a group of cells,
# and each cell of the flat netlist is counted in the group of its twin.
UNIT_DIR = $(SYNTH_DIR)/units
UNIT_SUMMARY := unit sizes

$(UNIT_DIR)/trk_part/trk_part.paths.v: $(SYNTH_DIR)/trk_part/inputs.sum tools/unit_sizes.tcl
	$(call synthesize,trk_part,$(SDC_DIR)/trk_part.func.sdc,,$(@D),tools/unit_sizes.tcl)

$(UNIT_DIR)/trk_top/trk_top.paths.v: $(SYNTH_DIR)/trk_top/inputs.sum tools/unit_sizes.tcl
	$(call synthesize,trk_top,$(SDC_DIR)/trk_top.func.sdc,trk_part,$(@D),tools/unit_sizes.tcl)

# $(call unit_sizes,TOP,FLAT_NETLIST,COUNTS_FOLDER,LOG)
unit_sizes = $(PYTHON_EXE) scripts/unit_sizes.py --top $1 --units scripts/unit_sizes.$1.txt \
  --liberty $(STD_SLOW_LIB) $(foreach lib,$(MACRO_SLOW_LIBS),--macro-liberty $(lib)) \
  $(if $(filter trk_top,$1),--box $(SYNTH_DIR)/trk_part/trk_part.v) \
  $(foreach file,$(RTL_PACKAGES),--constants $(file)) \
  $(foreach port,scan_en $(RESETS_$1),--ignore-input $(port)) \
  --counts $3/counts.txt --usage $3/cells.txt $2 $(UNIT_DIR)/$1/$1.paths.v > $4 2>&1

UNIT_INPUTS = $(UNIT_DIR)/$1/$1.paths.v $(SYNTH_DIR)/$1/$1.v scripts/unit_sizes.py scripts/unit_sizes.$1.txt

$(UNIT_DIR)/trk_part.txt: $(call UNIT_INPUTS,trk_part)
	$(call checked_run,$(UNIT_SUMMARY),$(call unit_sizes,trk_part,$(SYNTH_DIR)/trk_part/trk_part.v,\
	  $(SYNTH_DIR)/trk_part,$@.log),$@.log)
	cp $@.log $@

$(UNIT_DIR)/trk_top.txt: $(call UNIT_INPUTS,trk_top) $(SYNTH_DIR)/trk_part/trk_part.v
	$(call checked_run,$(UNIT_SUMMARY),$(call unit_sizes,trk_top,$(SYNTH_DIR)/trk_top/trk_top.v,\
	  $(SYNTH_DIR)/trk_top,$@.log),$@.log)
	cp $@.log $@

.PHONY: unit-sizes unit-sizes-bad
unit-sizes: $(UNIT_DIR)/trk_part.txt $(UNIT_DIR)/trk_top.txt
	@cat $^

# A netlist that lost one gate has cells without a twin, and counts taken
# from another netlist do not match the sum of the units.
UNIT_BAD_DIR = $(UNIT_DIR)/bad

unit-sizes-bad: $(call UNIT_INPUTS,trk_part)
	@mkdir -p $(UNIT_BAD_DIR)/counts
	awk '!done && /^  sg13g2_nand2_1 / { skip = 1; done = 1 } !skip { print } skip && /\);/ { skip = 0 }' \
	  $(SYNTH_DIR)/trk_part/trk_part.v > $(UNIT_BAD_DIR)/trk_part.v
	$(call expect_failure,$(UNIT_SUMMARY),$(call unit_sizes,trk_part,$(UNIT_BAD_DIR)/trk_part.v,\
	  $(SYNTH_DIR)/trk_part,$(UNIT_BAD_DIR)/gate.log),$(UNIT_BAD_DIR)/gate.log)
	awk '$$1 == "cells" { $$2 += 1 } { print }' $(SYNTH_DIR)/trk_part/counts.txt > $(UNIT_BAD_DIR)/counts/counts.txt
	cp $(SYNTH_DIR)/trk_part/cells.txt $(UNIT_BAD_DIR)/counts/
	$(call expect_failure,$(UNIT_SUMMARY),$(call unit_sizes,trk_part,$(SYNTH_DIR)/trk_part/trk_part.v,\
	  $(UNIT_BAD_DIR)/counts,$(UNIT_BAD_DIR)/counts.log),$(UNIT_BAD_DIR)/counts.log)

# one layout stage, from the stage script and the database before it
# $(call layout_stage,SCRIPT,OUTPUT_BASE,INPUT_DATABASE)
define layout_stage
	@mkdir -p $(dir $2)logs
	STAGE_INPUT=$3 STAGE_OUTPUT=$2 LAYOUT_HOOKS=$(CURDIR)/tools/layout_hooks.tcl \
	$(LAYOUT) -threads $(TOOL_THREADS) -no_init -no_splash -exit \
	  -log $(dir $2)logs/$(notdir $2).log $1 > /dev/null \
	  || (tail -20 $(dir $2)logs/$(notdir $2).log; false)
endef

# equivalence of a layout netlist with the RTL, scan held off
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with its inputs one level below. Only exit 0
# is a proof: 2 means no answer within the budget.
# With several clocks the checker's control rule cannot hold, so it is left
# off; the crossings are sign-off's to judge. Unused spare cells drive nothing,
# so they leave the netlist copy, while the spares that a fix uses stay.
# $(call prove_netlist,TOP,NETLIST,FOLDER,SYNTHESIS_STAGES,CLOCKS[,BLACKBOXES])
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(foreach item,$1,'$(item)'))

define prove_netlist
	@rm -rf $3 && mkdir -p $3/inputs
	$(SYNTHESIS) ref --top $1 --remove-port scan_out --threads $(TOOL_THREADS) $(foreach box,$6,--blackbox $(box)) \
	  $(foreach lib,$(STD_SLOW_LIB) $(MACRO_SLOW_LIBS),--lib $(lib)) \
	  --findings $3/inputs/reference.findings -o $3/inputs/reference.v $(RTL_FILES) \
	  > $3/reference.log 2>&1 || (tail -20 $3/reference.log; false)
	tclsh tools/drop_port.tcl $1 scan_out $2 $3/inputs/with_spares.v
	$(PYTHON_EXE) scripts/drop_spares.py $3/inputs/with_spares.v $3/inputs/netlist.v > $3/spares.log
	@rm $3/inputs/with_spares.v
	cp -r $4 $3/inputs/stages
	sed -e "s|@TOP@|$1|g" -e "s|@WALL@|$(EQUIVALENCE_WALL_S)|g" \
	  -e "s|@THREADS@|$(TOOL_THREADS)|g" -e "s|@CLOCKS@|$(call quoted_list,$5)|g" \
	  -e "s|@LIBS@|$(call quoted_list,$(STD_SLOW_LIB) $(MACRO_SLOW_LIBS))|g" \
	  tools/equivalence.yaml.in > $3/job.yaml
	$(if $(word 2,$5),echo "control_rule: off" >> $3/job.yaml)
	cd $$(realpath $3) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
endef

# four-state simulation of a file list, without cell timing
# $(call simulate,FILE_LIST,TOP,LOG,PLUSARGS)
SIMULATION_THREADS ?= 2
SIMULATION_WALL_S ?= 1800
simulate = timeout $(SIMULATION_WALL_S) $(SIMULATOR) sim -f $1 --top $2 -nospecify -DFUNCTIONAL \
  --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) $4 > $3 2>&1

# one OpenROAD Tcl script in the layout tool, its output in a log
# $(call layout_script,SCRIPT,LOG,THREADS)
LAYOUT_WALL_S ?= 1800
layout_script = timeout $(LAYOUT_WALL_S) $(LAYOUT) -threads $3 -no_init -no_splash -exit \
  -log $2 $1 > /dev/null 2>&1
