# Release 1.6 recovers power at 115 MHz with release 1.4's function. Its
# patches apply after release 1.4's to a copy of the sources (LP_SRC), which
# is synthesized with the 115 MHz constraints and laid out afresh on release
# 1.1's outlines and pin order, by each level's own stages. Release 1.3's
# spare stage then places the spare cells in each routed layout, as the
# specification's section Release 1.3 spare cells plans them, with the spare
# registers on gated clock leaves.
LP_SDC_DIR := constraints
LP_SRC := build/lp/src
LP_PATCHES := eco/lp_rtl.patch eco/lp_tb.patch eco/lp_tests.patch
LP_RTL_FILES = $(RTL_FILES:%=$(LP_SRC)/%)
LP_SYNTH_DIR := $(BUILD)/lp/synth
LP_BASE_PART_DIR := $(BUILD)/lp/trk_part
LP_BASE_TOP_DIR := $(BUILD)/lp/trk_top
LP_PART_DIR := $(BUILD)/trk_part_lp
LP_TOP_DIR := $(BUILD)/trk_top_lp
LP_SIGNOFF_DIR := $(BUILD)/signoff/lp
LP_SETTINGS := GRADE=lp SDC_DIR=$(LP_SDC_DIR) SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(LP_RTL_FILES)" \
  SIGNOFF_DIR=$(LP_SIGNOFF_DIR) CHECK_DIR=$(BUILD)/checks/lp \
  PART_SIGNOFF_CONFIG=signoff/trk_part_lp.toml TOP_SIGNOFF_CONFIG=signoff/trk_top_lp.toml \
  RESET_BENCH=$(LP_SRC)/tests/reset/trk_reset_tb.sv
# the partition's own stages, 1 to 8
lp_part_make = $(MAKE) --no-print-directory $(LP_SETTINGS) PART_DIR=$(LP_BASE_PART_DIR) \
  TOP_DIR=$(LP_BASE_TOP_DIR)
# the top's own stages, on the finished partition's views
lp_top_make = $(MAKE) --no-print-directory $(LP_SETTINGS) PART_FROZEN=1 PART_DIR=$(LP_PART_DIR) \
  TOP_DIR=$(LP_BASE_TOP_DIR)
# views, checks and sign-off of the finished layouts
lp_make = $(MAKE) --no-print-directory ECO_MODE=1 $(LP_SETTINGS) PART_DIR=$(LP_PART_DIR) \
  TOP_DIR=$(LP_TOP_DIR)

# the release's own settings in each level's settings.tcl
export GRADE

# The rules below drive the release's recursive calls, which set GRADE.
ifndef GRADE
ifndef ECO_MODE

.PHONY: lp-src

# release 1.4's sources with release 1.6's patches after them
$(LP_SRC)/applied: $(ECO_PATCHES) $(METAL_PATCHES) $(LP_PATCHES) $(RTL_FILES) \
  $(wildcard tb/*.sv tb/models/* model/*.py tests/*.py tests/cases/*)
	rm -rf $(LP_SRC)
	@mkdir -p $(LP_SRC)
	cp -r $(ECO_COPIED) $(LP_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(LP_PATCHES); do \
	  patch -d $(LP_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

lp-src: $(LP_SRC)/applied

endif

.PHONY: lp-synth lp-part-base lp-top-base lp-part lp-top lp lp-views lp-signoff \
  lp-equivalence lp-equivalence-1.4 lp-idle lp-idle-bad lp-idle-mutants lp-checks lp-lef-pins lp-lef-pins-bad lp-pictures lp-run lp-survivors handoff-lp handoff

# synthesis of the patched sources
LP_NETLISTS := $(LP_SYNTH_DIR)/trk_part/trk_part.v $(LP_SYNTH_DIR)/trk_top/trk_top.v

$(LP_SYNTH_DIR)/netlists.sum: $(LP_SRC)/applied FORCE
	$(lp_part_make) synth
	$(call content_stamp,$(LP_NETLISTS))

lp-synth: $(LP_SYNTH_DIR)/netlists.sum

# The base stages follow their inputs by content, so the recursive calls run
# every time and rebuild only what changed.
lp-part-base: $(LP_BASE_PART_DIR)/8_final.odb
lp-top-base: $(LP_BASE_TOP_DIR)/8_final.odb

# spare stage of each level on its routed base database, then the level's
# own finishing stage, which fills and writes the final database
LP_MARGIN_trk_part := flow/lp/trk_part.margin.tcl
LP_MARGIN_trk_top := flow/lp/trk_top.margin.tcl

# $(call lp_spare_stage,LEVEL,FOLDER,BASE_FOLDER)
define lp_spare_stage
$2/13_spare_route.odb $2/8_final.odb: export GRADE := lp
$2/13_spare_route.odb: export SPARE_LEVEL := $1
$2/13_spare_route.odb: export SPARE_MARGIN_FILE := $$(abspath $$(LP_MARGIN_$1))
$2/13_spare_route.odb: export SDC_FILE := $$(abspath $(LP_SDC_DIR)/$1.func.sdc)
$2/13_spare_route.odb: export REPORT_DIR := $$(abspath $2/reports)
$2/13_spare_route.odb: export START_SPEF_SLOW := $$(abspath $3/9_extract_slow.spef)
$2/13_spare_route.odb: export START_SPEF_FAST := $$(abspath $3/9_extract_fast.spef)
$2/13_spare_route.odb: $3/8_final.odb $3/9_extract_slow.spef $3/9_extract_fast.spef $(SPARE_SCRIPTS) \
  $$(LP_MARGIN_$1) flow/$1/settings.tcl
	$$(call layout_stage,flow/spare/spares.tcl,$2/13_spare_route,$$<)
	@cat $2/reports/spare_summary.txt

$2/8_final.odb: export SDC_FILE := $$(abspath $(LP_SDC_DIR)/$1.func.sdc)
$2/8_final.odb: export SHIFT_SDC_FILE := $$(abspath $(LP_SDC_DIR)/$1.shift.sdc)
$2/8_final.odb: export REPORT_DIR := $$(abspath $2/reports)
$2/8_final.odb: $2/13_spare_route.odb flow/$1/finish.tcl
	$$(call layout_stage,flow/$1/finish.tcl,$2/8_final,$$<)
	@cat $2/reports/8_final_summary.txt

$2/8_final.def $2/8_final.v $2/8_final.spef: $2/8_final.odb

# The spares join no scan chain, so the chains stay in the order that the
# base placement stitched.
$2/5_place_chains.txt: $3/5_place_chains.txt
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call lp_spare_stage,trk_part,$(LP_PART_DIR),$(LP_BASE_PART_DIR)))
$(eval $(call lp_spare_stage,trk_top,$(LP_TOP_DIR),$(LP_BASE_TOP_DIR)))

# the base stages' files, from the recursive calls
$(LP_BASE_PART_DIR)/8_final.odb $(LP_BASE_PART_DIR)/9_extract_slow.spef \
  $(LP_BASE_PART_DIR)/9_extract_fast.spef $(LP_BASE_PART_DIR)/5_place_chains.txt &: $(LP_SRC)/applied FORCE
	$(lp_part_make) part-final part-extract $(LP_BASE_PART_DIR)/5_place_chains.txt
$(LP_BASE_TOP_DIR)/8_final.odb $(LP_BASE_TOP_DIR)/9_extract_slow.spef \
  $(LP_BASE_TOP_DIR)/9_extract_fast.spef $(LP_BASE_TOP_DIR)/5_place_chains.txt &: $(LP_PART_VIEWS) FORCE
	$(lp_top_make) top-final top-extract $(LP_BASE_TOP_DIR)/5_place_chains.txt

# The top's stages time the partitions by the finished partition's views.
LP_PART_VIEWS := $(LP_PART_DIR)/final/trk_part.lef $(LP_PART_DIR)/final/trk_part.gds \
  $(PART_CORNERS:%=$(LP_PART_DIR)/final/trk_part_%.lib)

$(LP_PART_VIEWS) &: $(LP_PART_DIR)/8_final.odb
	$(lp_make) part-handoff

$(LP_TOP_DIR)/13_spare_route.odb $(LP_TOP_DIR)/8_final.odb: private export MACRO_SLOW_LIBS := \
  $(MACRO_SLOW_LIBS) $(abspath $(LP_PART_DIR)/final/trk_part_slow.lib)
$(LP_TOP_DIR)/13_spare_route.odb $(LP_TOP_DIR)/8_final.odb: private export MACRO_FAST_LIBS := \
  $(MACRO_FAST_LIBS) $(abspath $(LP_PART_DIR)/final/trk_part_fast.lib)
$(LP_TOP_DIR)/13_spare_route.odb: $(LP_PART_VIEWS)

lp-part: $(LP_PART_VIEWS)
lp-top: $(LP_TOP_DIR)/8_final.odb
lp: lp-part lp-top

# views, sign-off and checks of the finished layouts
lp-views: lp
	$(lp_make) part-handoff top-handoff

lp-signoff: lp-views
	$(lp_make) part-signoff
	$(lp_make) top-signoff

lp-equivalence: lp-views
	$(lp_make) part-final-equivalence top-final-equivalence

lp-checks: lp-equivalence lp-seq-equivalence lp-seq-equivalence-bad lp-lef-pins lp-lef-pins-bad lp-idle lp-idle-bad lp-idle-mutants lp-idle-proof \
  lp-idle-proof-bad lp-lockstep lp-lockstep-bad \
  power power-bad $(LP_PART_DIR)/5_place_chains.txt $(LP_TOP_DIR)/5_place_chains.txt
	$(lp_make) checks check-spares check-antennas top-extra-drc

# Release 1.6 takes release 1.4's place in a chip, so both abstracts keep its pins and supply pins.
LP_LEF_PINS_DIR = $(BUILD)/checks/lp/lef_pins
LEF_PINS_SUMMARY := lef pins

lp-lef-pins: $(LP_PART_VIEWS) $(LP_TOP_DIR)/final/trk_top.lef
	@mkdir -p $(LP_LEF_PINS_DIR)
	$(call checked_run,$(LEF_PINS_SUMMARY),$(PYTHON_EXE) scripts/lef_pins.py $(METAL_PART_DIR)/final/trk_part.lef \
	  $(LP_PART_DIR)/final/trk_part.lef > $(LP_LEF_PINS_DIR)/trk_part.log 2>&1,$(LP_LEF_PINS_DIR)/trk_part.log)
	$(call checked_run,$(LEF_PINS_SUMMARY),$(PYTHON_EXE) scripts/lef_pins.py $(METAL_TOP_DIR)/final/trk_top.lef \
	  $(LP_TOP_DIR)/final/trk_top.lef > $(LP_LEF_PINS_DIR)/trk_top.log 2>&1,$(LP_LEF_PINS_DIR)/trk_top.log)

# corr_valid's shape moved one track east
lp-lef-pins-bad: $(LP_TOP_DIR)/final/trk_top.lef
	@mkdir -p $(LP_LEF_PINS_DIR)/bad
	awk '/^  PIN corr_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0; pin = 0 } \
	  { print }' $(LP_TOP_DIR)/final/trk_top.lef > $(LP_LEF_PINS_DIR)/bad/trk_top.lef
	@! cmp -s $(LP_TOP_DIR)/final/trk_top.lef $(LP_LEF_PINS_DIR)/bad/trk_top.lef \
	  || (echo "$(LEF_PINS_SUMMARY): the planted fault no longer applies"; false)
	$(call expect_failure,$(LEF_PINS_SUMMARY),$(PYTHON_EXE) scripts/lef_pins.py $(METAL_TOP_DIR)/final/trk_top.lef \
	  $(LP_LEF_PINS_DIR)/bad/trk_top.lef > $(LP_LEF_PINS_DIR)/bad/trk_top.log 2>&1,$(LP_LEF_PINS_DIR)/bad/trk_top.log)

# pictures with the spare cells highlighted
$(eval $(call spare_picture,$(LP_PART_DIR),$(MACRO_LEFS)))
$(eval $(call spare_picture,$(LP_TOP_DIR),$(MACRO_LEFS) $(LP_PART_DIR)/final/trk_part.lef))

# pictures with the release's added clock cells highlighted: the partition's
# idle gate, and the top's buffers for the observation buffers' banks
# $(call lp_gate_picture,FOLDER,NAME_START,MACRO_LEFS)
define lp_gate_picture
$1/gates.txt: $1/8_final.def
	awk '$$$$1 == "-" && index($$$$2, "$2") == 1 && $$$$3 ~ /^sg13g2_/ { print $$$$2 }' $$< > $$@
	@test -s $$@ || (echo "no cell named $2* in $$<"; false)

$1/gates.png $1/gates_zoom.png &: $1/8_final.def $1/gates.txt flow/eco/picture.tcl
	DEF_FILE=$1/8_final.def ADDED_FILE=$1/gates.txt IMAGE_FILE=$1/gates.png \
	  ZOOM_IMAGE_FILE=$1/gates_zoom.png IMAGE_WIDTH=600 MACRO_LEFS="$3" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -no_splash flow/eco/picture.tcl > $1/logs/gate_picture.log 2>&1 \
	  || (tail -5 $1/logs/gate_picture.log; false)
endef

$(eval $(call lp_gate_picture,$(LP_PART_DIR),u_idle_gate,$(MACRO_LEFS)))
$(eval $(call lp_gate_picture,$(LP_TOP_DIR),memory_clock_,$(MACRO_LEFS) $(LP_PART_DIR)/final/trk_part.lef))

lp-pictures: $(LP_PART_DIR)/spares.png $(LP_TOP_DIR)/spares.png $(LP_PART_DIR)/gates.png \
  $(LP_TOP_DIR)/gates.png

# any other base target on the finished layouts: make lp-run LP_TARGETS="check-scan"
lp-run: $(LP_PART_DIR)/5_place_chains.txt $(LP_TOP_DIR)/5_place_chains.txt
	$(lp_make) $(LP_TARGETS)

# the partition's two surviving mutants of release 1.1's draw, which release
# 1.6's draw keeps, in lockstep beside release 1.6's partition over release
# 1.6's bench runs, with the same controls that must show
lp-survivors: lp-src
	$(lp_make) SURVIVOR_DESIGN=designs/trk_part_lp.json SURVIVOR_DIR=$(BUILD)/survivors/lp \
	  SURVIVOR_BENCH="tests/survivors/trk_part_lockstep.sv $(LP_SRC)/tb/trk_tb.sv" survivors

handoff-lp: lp-views
	$(lp_make) HANDOFF_DIR=$(BUILD)/handoff_1_6 handoff-views

# the current release's hand-off: release 1.6's views in build/handoff
handoff: lp-views
	$(lp_make) handoff-views

endif

# The routed netlists against release 1.4's RTL, so that the idle gate and its
# activity logic are proved to leave every register's behaviour as it was.
LP_EQUIVALENCE_DIR = $(BUILD)/checks/lp/equivalence_1_4

$(LP_EQUIVALENCE_DIR)/trk_part/proved: RTL_FILES = $(METAL_RTL_FILES)
$(LP_EQUIVALENCE_DIR)/trk_part/proved: $(LP_PART_DIR)/8_final.v $(METAL_SRC)/applied \
  tools/equivalence.yaml.in tools/drop_port.tcl
	$(call prove_netlist,trk_part,$<,$(@D),$(LP_SYNTH_DIR)/trk_part/stages,clk)
	@touch $@

$(LP_EQUIVALENCE_DIR)/trk_top/proved: RTL_FILES = $(METAL_RTL_FILES)
$(LP_EQUIVALENCE_DIR)/trk_top/proved: $(LP_TOP_DIR)/8_final.v $(METAL_SRC)/applied \
  tools/equivalence.yaml.in tools/drop_port.tcl
	$(call prove_netlist,trk_top,$<,$(@D),$(LP_SYNTH_DIR)/trk_top/stages,clk pclk,trk_part)
	@touch $@

lp-equivalence-1.4: $(LP_EQUIVALENCE_DIR)/trk_part/proved $(LP_EQUIVALENCE_DIR)/trk_top/proved

# idle check
# The filter asserts that nothing is in flight whenever its gate is closed.
# A run of the testbench with the assertion on passes, and one with the
# planted fault, the filter active only in the cycle of an issue, must fail.
LP_IDLE_DIR = $(BUILD)/checks/lp/idle
IDLE_SUMMARY := idle check
LP_IDLE_TEST := same_channel

# $(call idle_run,FILE_LIST,LOG)
IDLE_ASSERTIONS := while the filter is idle\|filter still active after it settled\|idle gate open with no work
idle_run = $(call simulate,$1,trk_tb,$2,+test=$(LP_IDLE_TEST)); status=$$?; \
  if grep -q "$(IDLE_ASSERTIONS)" $2; then echo "$(IDLE_SUMMARY): FAIL an idle assertion fired" >> $2; false; \
  elif [ $$status -ne 0 ] || ! grep -q "BENCH PASS" $2; then echo "$(IDLE_SUMMARY): FAIL exit $$status" >> $2; false; \
  else echo "$(IDLE_SUMMARY): PASS" >> $2; fi

lp-idle: $(LP_SRC)/applied
	$(call file_list,$(LP_IDLE_DIR)/rtl.f,$(LP_RTL_FILES) $(CELL_MODELS) $(MEMORY_MODELS) $(LP_SRC)/tb/trk_tb.sv)
	$(call checked_run,$(IDLE_SUMMARY),$(call idle_run,$(LP_IDLE_DIR)/rtl.f,$(LP_IDLE_DIR)/rtl.log),$(LP_IDLE_DIR)/rtl.log)

LP_IDLE_BAD_FILE = $(LP_SRC)/rtl/trk_filter.sv
LP_IDLE_BAD_COPY = $(LP_IDLE_DIR)/bad/trk_filter.sv

lp-idle-bad: $(LP_SRC)/applied
	@mkdir -p $(dir $(LP_IDLE_BAD_COPY))
	sed "s/assign active = issue_valid | busy | (settle != '0);/assign active = issue_valid;/" $(LP_IDLE_BAD_FILE) \
	  > $(LP_IDLE_BAD_COPY)
	@! cmp -s $(LP_IDLE_BAD_FILE) $(LP_IDLE_BAD_COPY) \
	  || (echo "$(IDLE_SUMMARY): the planted fault no longer applies to $(LP_IDLE_BAD_FILE)"; false)
	$(call file_list,$(LP_IDLE_DIR)/bad.f,$(filter-out $(LP_IDLE_BAD_FILE),$(LP_RTL_FILES)) $(LP_IDLE_BAD_COPY) \
	  $(CELL_MODELS) $(MEMORY_MODELS) $(LP_SRC)/tb/trk_tb.sv)
	$(call expect_failure,$(IDLE_SUMMARY),$(call idle_run,$(LP_IDLE_DIR)/bad.f,$(LP_IDLE_DIR)/bad.log),$(LP_IDLE_DIR)/bad.log)

# Two mutants of the sign-off draw only hold the idle gate open, which no
# port shows, and the mutant check reads the RTL without its assertions. Each
# planted here must make the idle assertions fire in a testbench run.
LP_IDLE_MUTANTS := obs_count filter_busy
lp_idle_mutant_file_obs_count := trk_part.sv
lp_idle_mutant_sed_obs_count := s/| (obs_count != '0);/| 1'b1;/
lp_idle_mutant_file_filter_busy := trk_filter.sv
lp_idle_mutant_sed_filter_busy := s/assign active = issue_valid | busy | /assign active = issue_valid | 1'b1 | /

# $(call lp_idle_mutant,NAME)
define lp_idle_mutant
lp-idle-mutant-$1: $(LP_SRC)/applied
	@mkdir -p $(LP_IDLE_DIR)/$1
	sed "$(lp_idle_mutant_sed_$1)" $(LP_SRC)/rtl/$(lp_idle_mutant_file_$1) > $(LP_IDLE_DIR)/$1/$(lp_idle_mutant_file_$1)
	@! cmp -s $(LP_SRC)/rtl/$(lp_idle_mutant_file_$1) $(LP_IDLE_DIR)/$1/$(lp_idle_mutant_file_$1) \
	  || (echo "$(IDLE_SUMMARY): the mutant $1 no longer applies"; false)
	$$(call file_list,$(LP_IDLE_DIR)/$1.f,$$(filter-out $(LP_SRC)/rtl/$(lp_idle_mutant_file_$1),$$(LP_RTL_FILES)) \
	  $(LP_IDLE_DIR)/$1/$(lp_idle_mutant_file_$1) $$(CELL_MODELS) $$(MEMORY_MODELS) $(LP_SRC)/tb/trk_tb.sv)
	$$(call expect_failure,$(IDLE_SUMMARY),$$(call idle_run,$(LP_IDLE_DIR)/$1.f,$(LP_IDLE_DIR)/$1.log),$(LP_IDLE_DIR)/$1.log)
endef

$(foreach mutant,$(LP_IDLE_MUTANTS),$(eval $(call lp_idle_mutant,$(mutant))))

lp-idle-mutants: $(LP_IDLE_MUTANTS:%=lp-idle-mutant-%)
