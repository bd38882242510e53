SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
SYNTH_DIR := $(BUILD)/synth
TECH_DIR := $(SYNTH_DIR)/tech
FLOW_DIR := $(CURDIR)/flow

# technology
PDK_DIR := $(PDK_ROOT)/ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
STD_DIR := $(PDK_DIR)/libs.ref/sg13g2_stdcell
# the flow platform's technology LEF, which is the one sign-off reads the DEF with
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SC_LEF := $(STD_DIR)/lef/sg13g2_stdcell.lef
STD_SLOW_LIB := $(STD_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STD_FAST_LIB := $(STD_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
STD_TYP_LIB := $(STD_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CLOCK_GATE_CELL := sg13g2_slgcp_1
TIE_HIGH_CELL := sg13g2_tiehi L_HI
TIE_LOW_CELL := sg13g2_tielo L_LO
SDC_HELPER_DIR := /opt/signoff

# cells that repair never picks
DONT_USE_CELLS := sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 \
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dlh* sg13g2_dll* sg13g2_antennanp \
  sg13g2_fill_* sg13g2_decap_*

# Synthesis maps every register to a flop with Q alone, which the layout
# later swaps for its scan twin. Clock gates come only from the RTL.
SYNTH_DONT_USE := $(filter-out sg13g2_slgcp_1,$(DONT_USE_CELLS)) \
  sg13g2_dfrbp_* sg13g2_sdf* sg13g2_dlygate*

# floorplan outline of both levels (flow/trk_part/settings.tcl and
# flow/trk_top/settings.tcl hold the figures of each): 1.1e is release 1.1's,
# and OUTLINE=1.0 rebuilds release 1.0's
OUTLINE := 1.1e
OUTLINE_STAMP := $(BUILD)/outline.txt

# constraints of each level and mode; release 1.5's speed grade has its own set
SDC_DIR := constraints

# design
RESETS_trk_part := rst_n
RESETS_trk_top := rst_n presetn
RTL_PACKAGES := rtl/trk_pkg.sv $(sort $(filter-out rtl/trk_pkg.sv,$(wildcard rtl/*_pkg.sv)))
RTL_FILES := $(RTL_PACKAGES) $(sort $(filter-out $(RTL_PACKAGES),$(wildcard rtl/*.sv)))

export PDK_ROOT FLOW_HOME PLATFORM_DIR FLOW_DIR TECH_LEF SC_LEF STD_SLOW_LIB OUTLINE
export TIE_HIGH_CELL TIE_LOW_CELL DONT_USE_CELLS MACRO_LEFS MACRO_SLOW_LIBS MACRO_WITHDRAWN

.PHONY: all synth ci ci-flow ci-signoff signoff mem-inventory FORCE
all: ci-flow

include tools/tools.mk
include $(TECH_DIR)/macros.mk

# A stamp changes only when the content of its inputs does, so a rebuilt
# but identical netlist or a touched script does not rerun what follows.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# The outline's name is a stage input like a file, so that a build follows a
# change of OUTLINE on make's command line.
$(OUTLINE_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(OUTLINE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
# The options' text is an input like a file, so that a release that sets its
# own reruns synthesis when they change.
SYNTH_OPTIONS_STAMP := $(SYNTH_DIR)/options.txt
SYNTH_INPUTS := $(RTL_FILES) tools/synth.tcl $(TECH_DIR)/macros.mk $(SYNTH_OPTIONS_STAMP)

$(SYNTH_OPTIONS_STAMP): FORCE
	@mkdir -p $(@D)
	@echo "$(SYNTH_OPTIONS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/trk_part/inputs.sum: $(SYNTH_INPUTS) $(SDC_DIR)/trk_part.func.sdc \
  $(SDC_DIR)/trk_part.common.sdc FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SYNTH_DIR)/trk_part/trk_part.v: $(SYNTH_DIR)/trk_part/inputs.sum
	$(call synthesize,trk_part,$(SDC_DIR)/trk_part.func.sdc,,$(@D))

$(SYNTH_DIR)/trk_top/inputs.sum: $(SYNTH_INPUTS) $(SDC_DIR)/trk_top.func.sdc \
  $(SDC_DIR)/trk_top.common.sdc FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(SYNTH_DIR)/trk_top/trk_top.v: $(SYNTH_DIR)/trk_top/inputs.sum
	$(call synthesize,trk_top,$(SDC_DIR)/trk_top.func.sdc,trk_part,$(@D))

synth: $(SYNTH_DIR)/trk_part/trk_part.v $(SYNTH_DIR)/trk_top/trk_top.v

# memory inventory of both levels
mem-inventory: $(SYNTH_DIR)/trk_part/trk_part.v $(SYNTH_DIR)/trk_top/trk_top.v
	tclsh scripts/mem_inventory.tcl $(SYNTH_DIR)/trk_part/trk_part.v $(SYNTH_DIR)/trk_top/trk_top.v

include flow/trk_part.mk
include flow/trk_top.mk
include flow/trk_part_back.mk
include flow/trk_top_back.mk
include flow/checks.mk
include flow/reset_sweeps.mk
include flow/antenna.mk
include flow/survivors.mk
include flow/boundary.mk
include flow/handoff_sdc.mk

# what CI runs on every landing
ci-flow: synth mem-inventory part-place part-equivalence part-inventory part-check

ci-signoff: eco-src metal-src g125-src lp-src
	signoff run signoff/trk_part.toml --only lock,design,bench,coverage,mutants -j 6 -D build=$(BUILD) --out $(BUILD)/signoff/ci_part
	signoff run signoff/trk_top.toml --only lock,design,bench,coverage,mutants -j 6 -D build=$(BUILD) --out $(BUILD)/signoff/ci_top
	signoff run signoff/trk_part_eco.toml --only lock,design,bench -j 6 -D build=$(BUILD) --out $(BUILD)/signoff/ci_part_eco
	signoff run signoff/trk_top_eco.toml --only lock,design,bench -j 6 -D build=$(BUILD) --out $(BUILD)/signoff/ci_top_eco
	signoff run signoff/trk_part_metal.toml --only lock,design,bench -j 6 -D build=$(BUILD) --out $(BUILD)/signoff/ci_part_metal
	signoff run signoff/trk_top_metal.toml --only lock,design,bench -j 6 -D build=$(BUILD) --out $(BUILD)/signoff/ci_top_metal
	signoff run signoff/trk_part_g125.toml --only lock,design,bench -j 6 -D build=$(BUILD) --out $(BUILD)/signoff/ci_part_g125
	signoff run signoff/trk_top_g125.toml --only lock,design,bench -j 6 -D build=$(BUILD) --out $(BUILD)/signoff/ci_top_g125
	signoff run signoff/trk_part_lp.toml --only lock,design,bench -j 6 -D build=$(BUILD) --out $(BUILD)/signoff/ci_part_lp
	signoff run signoff/trk_top_lp.toml --only lock,design,bench -j 6 -D build=$(BUILD) --out $(BUILD)/signoff/ci_top_lp

ci: ci-signoff ci-flow part-early top-early

include flow/handoff.mk
include flow/eco.mk
include flow/spare.mk
include flow/metal.mk
include flow/g125.mk
include flow/g125_trial.mk
include flow/lp.mk
include flow/lp_lockstep.mk
include flow/lp_idle_proof.mk
include flow/lp_seq_equivalence.mk
include flow/power.mk

# every level from its sources to GDS and the whole sign-off run of each:
# release 1.1's layouts, then the ECO layouts of release 1.2, the spare
# layouts of release 1.3, the metal-only layouts of release 1.4, the
# 125 MHz layouts of release 1.5 and the power release's layouts of
# release 1.6, and the project's own checks on each release's layouts
# The layouts are all built first, so that the sign-off runs, which build
# nothing, can go side by side (SIGNOFF_JOBS=2 keeps one partition and one
# top running). A record run writes the record file, so it runs one at a time.
SIGNOFF_JOBS := 1
SIGNOFF_RELEASES := 1.1 1.2 1.3 1.4 1.5 1.6
signoff_config_1.1 = signoff/trk_$1.toml
signoff_config_1.2 = signoff/trk_$1_eco.toml
signoff_config_1.3 = signoff/trk_$1_spare.toml
signoff_config_1.4 = signoff/trk_$1_metal.toml
signoff_config_1.5 = signoff/trk_$1_g125.toml
signoff_config_1.6 = signoff/trk_$1_lp.toml
signoff_out_1.1 = $(BUILD)/signoff/trk_$1
signoff_out_1.2 = $(BUILD)/signoff/eco/trk_$1
signoff_out_1.3 = $(BUILD)/signoff/spare/trk_$1
signoff_out_1.4 = $(BUILD)/signoff/metal/trk_$1
signoff_out_1.5 = $(BUILD)/signoff/g125/trk_$1
signoff_out_1.6 = $(BUILD)/signoff/lp/trk_$1
.PHONY: layouts $(SIGNOFF_RELEASES:%=signoff-part-%) $(SIGNOFF_RELEASES:%=signoff-top-%) signoff-runs

layouts:
	$(MAKE) part-handoff
	$(MAKE) top-handoff
	$(MAKE) eco-views
	$(MAKE) spare-views
	$(MAKE) metal-views
	$(MAKE) g125-views
	$(MAKE) lp-views

# $(call release_signoff,RELEASE,PREVIOUS)
define release_signoff
signoff-part-$1: $(if $2,signoff-part-$2)
	signoff run $$(call signoff_config_$1,part) -j $$(TOOL_THREADS) -D build=$$(BUILD) \
	  --out $$(call signoff_out_$1,part) $$(SIGNOFF_FLAGS)

signoff-top-$1: $(if $2,signoff-top-$2) signoff-part-$1
	signoff run $$(call signoff_config_$1,top) -j $$(TOOL_THREADS) -D build=$$(BUILD) \
	  --out $$(call signoff_out_$1,top) $$(SIGNOFF_FLAGS)
endef
$(eval $(call release_signoff,1.1,))
$(eval $(call release_signoff,1.2,1.1))
$(eval $(call release_signoff,1.3,1.2))
$(eval $(call release_signoff,1.4,1.3))
$(eval $(call release_signoff,1.5,1.4))
$(eval $(call release_signoff,1.6,1.5))

signoff-runs: signoff-top-1.6

signoff:
	$(MAKE) layouts
	$(MAKE) -j $(SIGNOFF_JOBS) signoff-runs
	$(MAKE) checks
	$(MAKE) eco-checks
	$(MAKE) spare-checks
	$(MAKE) metal-checks
	$(MAKE) g125-checks
	$(MAKE) lp-checks

FORCE:
