# Release 1.5 is the 125 MHz speed grade of release 1.4's function. The
# patched sources that release 1.4 builds, with the grade's testbench patch
# (G125_SRC), are synthesized at 8.0 ns with the constraints in
# constraints/g125 and laid out afresh on release 1.1's outlines and pin
# order, by each level's own stages. Release 1.3's spare stage then places
# the spare cells in each routed layout, joins the spare registers to clock
# leaves, routes what it touched and fills it again, as the specification's
# section Release 1.3 spare cells plans them.
G125_SDC_DIR := constraints/g125
# The testbench's patch keeps the commit sweep working at 8.0 ns; the RTL is release 1.4's.
G125_SRC := build/g125/src
G125_PATCHES := eco/g125_tb.patch
G125_RTL_FILES = $(RTL_FILES:%=$(G125_SRC)/%)
G125_SYNTH_DIR := $(BUILD)/g125/synth
G125_BASE_PART_DIR := $(BUILD)/g125/trk_part
G125_BASE_TOP_DIR := $(BUILD)/g125/trk_top
G125_PART_DIR := $(BUILD)/trk_part_g125
G125_TOP_DIR := $(BUILD)/trk_top_g125
G125_SIGNOFF_DIR := $(BUILD)/signoff/g125
G125_SETTINGS := GRADE=g125 SDC_DIR=$(G125_SDC_DIR) SYNTH_DIR=$(G125_SYNTH_DIR) RTL_FILES="$(G125_RTL_FILES)" \
  SIGNOFF_DIR=$(G125_SIGNOFF_DIR) CHECK_DIR=$(BUILD)/checks/g125 SYNTH_OPTIONS="$(G125_SYNTH_OPTIONS)" \
  PART_SIGNOFF_CONFIG=signoff/trk_part_g125.toml TOP_SIGNOFF_CONFIG=signoff/trk_top_g125.toml \
  RESET_BENCH=$(G125_SRC)/tests/reset/trk_reset_tb.sv RESET_SIM_OPTIONS=$(G125_RESET_SIM_OPTIONS)
# the partition's own stages, 1 to 8
g125_part_make = $(MAKE) --no-print-directory $(G125_SETTINGS) PART_DIR=$(G125_BASE_PART_DIR) \
  TOP_DIR=$(G125_BASE_TOP_DIR)
# the top's own stages, on the finished partition's views
g125_top_make = $(MAKE) --no-print-directory $(G125_SETTINGS) PART_FROZEN=1 PART_DIR=$(G125_PART_DIR) \
  TOP_DIR=$(G125_BASE_TOP_DIR)
# views, checks and sign-off of the finished layouts
g125_make = $(MAKE) --no-print-directory ECO_MODE=1 $(G125_SETTINGS) PART_DIR=$(G125_PART_DIR) \
  TOP_DIR=$(G125_TOP_DIR)

# the grade's own settings in each level's settings.tcl
export GRADE

# The rules below drive the grade's recursive calls, which set GRADE.
ifndef GRADE
ifndef ECO_MODE

.PHONY: g125-src

# release 1.4's sources with the grade's own patches after them
$(G125_SRC)/applied: $(ECO_PATCHES) $(METAL_PATCHES) $(G125_PATCHES) $(RTL_FILES) \
  $(wildcard tb/*.sv tb/models/* model/*.py tests/*.py tests/cases/*)
	rm -rf $(G125_SRC)
	@mkdir -p $(G125_SRC)
	cp -r $(ECO_COPIED) $(G125_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES) $(G125_PATCHES); do \
	  patch -d $(G125_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

g125-src: $(G125_SRC)/applied

endif

.PHONY: g125-synth g125-part-base g125-top-base g125-part g125-top g125 g125-views g125-signoff \
  g125-equivalence g125-checks g125-lef-pins g125-lef-pins-bad g125-pictures g125-run handoff-g125

# synthesis of release 1.4's sources at 8.0 ns
G125_NETLISTS := $(G125_SYNTH_DIR)/trk_part/trk_part.v $(G125_SYNTH_DIR)/trk_top/trk_top.v

$(G125_SYNTH_DIR)/netlists.sum: $(G125_SRC)/applied FORCE
	$(g125_part_make) synth
	$(call content_stamp,$(G125_NETLISTS))

g125-synth: $(G125_SYNTH_DIR)/netlists.sum

# The base stages follow their inputs by content, so the recursive calls run
# every time and rebuild only what changed.
g125-part-base: $(G125_BASE_PART_DIR)/8_final.odb
g125-top-base: $(G125_BASE_TOP_DIR)/8_final.odb

# spare stage of each level on its routed base database, then the level's
# own finishing stage, which fills and writes the final database
G125_MARGIN_trk_part := flow/g125/trk_part.margin.tcl
G125_MARGIN_trk_top := flow/g125/trk_top.margin.tcl

# $(call g125_spare_stage,LEVEL,FOLDER,BASE_FOLDER)
define g125_spare_stage
$2/13_spare_route.odb $2/8_final.odb: export GRADE := g125
$2/13_spare_route.odb: export SPARE_LEVEL := $1
$2/13_spare_route.odb: export SPARE_MARGIN_FILE := $$(abspath $$(G125_MARGIN_$1))
$2/13_spare_route.odb: export SDC_FILE := $$(abspath $(G125_SDC_DIR)/$1.func.sdc)
$2/13_spare_route.odb: export REPORT_DIR := $$(abspath $2/reports)
$2/13_spare_route.odb: export START_SPEF_SLOW := $$(abspath $3/9_extract_slow.spef)
$2/13_spare_route.odb: export START_SPEF_FAST := $$(abspath $3/9_extract_fast.spef)
$2/13_spare_route.odb: $3/8_final.odb $3/9_extract_slow.spef $3/9_extract_fast.spef $(SPARE_SCRIPTS) \
  $$(G125_MARGIN_$1) flow/$1/settings.tcl
	$$(call layout_stage,flow/spare/spares.tcl,$2/13_spare_route,$$<)
	@cat $2/reports/spare_summary.txt

$2/8_final.odb: export SDC_FILE := $$(abspath $(G125_SDC_DIR)/$1.func.sdc)
$2/8_final.odb: export SHIFT_SDC_FILE := $$(abspath $(G125_SDC_DIR)/$1.shift.sdc)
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

$(eval $(call g125_spare_stage,trk_part,$(G125_PART_DIR),$(G125_BASE_PART_DIR)))
$(eval $(call g125_spare_stage,trk_top,$(G125_TOP_DIR),$(G125_BASE_TOP_DIR)))

# the base stages' files, from the recursive calls
$(G125_BASE_PART_DIR)/8_final.odb $(G125_BASE_PART_DIR)/9_extract_slow.spef \
  $(G125_BASE_PART_DIR)/9_extract_fast.spef $(G125_BASE_PART_DIR)/5_place_chains.txt &: $(G125_SRC)/applied FORCE
	$(g125_part_make) part-final part-extract $(G125_BASE_PART_DIR)/5_place_chains.txt
$(G125_BASE_TOP_DIR)/8_final.odb $(G125_BASE_TOP_DIR)/9_extract_slow.spef \
  $(G125_BASE_TOP_DIR)/9_extract_fast.spef $(G125_BASE_TOP_DIR)/5_place_chains.txt &: $(G125_PART_VIEWS) FORCE
	$(g125_top_make) top-final top-extract $(G125_BASE_TOP_DIR)/5_place_chains.txt

# The top's stages time the partitions by the finished partition's views.
G125_PART_VIEWS := $(G125_PART_DIR)/final/trk_part.lef $(G125_PART_DIR)/final/trk_part.gds \
  $(PART_CORNERS:%=$(G125_PART_DIR)/final/trk_part_%.lib)

$(G125_PART_VIEWS) &: $(G125_PART_DIR)/8_final.odb
	$(g125_make) part-handoff

$(G125_TOP_DIR)/13_spare_route.odb $(G125_TOP_DIR)/8_final.odb: private export MACRO_SLOW_LIBS := \
  $(MACRO_SLOW_LIBS) $(abspath $(G125_PART_DIR)/final/trk_part_slow.lib)
$(G125_TOP_DIR)/13_spare_route.odb $(G125_TOP_DIR)/8_final.odb: private export MACRO_FAST_LIBS := \
  $(MACRO_FAST_LIBS) $(abspath $(G125_PART_DIR)/final/trk_part_fast.lib)
$(G125_TOP_DIR)/13_spare_route.odb: $(G125_PART_VIEWS)

g125-part: $(G125_PART_VIEWS)
g125-top: $(G125_TOP_DIR)/8_final.odb
g125: g125-part g125-top

# views, sign-off and checks of the finished layouts
g125-views: g125
	$(g125_make) part-handoff top-handoff

g125-signoff: g125-views
	$(g125_make) part-signoff
	$(g125_make) top-signoff

g125-equivalence: g125-views
	$(g125_make) part-final-equivalence top-final-equivalence

g125-checks: g125-equivalence g125-lef-pins g125-lef-pins-bad $(G125_PART_DIR)/5_place_chains.txt \
  $(G125_TOP_DIR)/5_place_chains.txt
	$(g125_make) checks check-spares check-antennas

# The grade takes release 1.4's place in a chip, so both abstracts keep its pins and supply pins.
G125_LEF_PINS_DIR = $(BUILD)/checks/g125/lef_pins
LEF_PINS_SUMMARY := lef pins

g125-lef-pins: $(G125_PART_VIEWS) $(G125_TOP_DIR)/final/trk_top.lef
	@mkdir -p $(G125_LEF_PINS_DIR)
	$(call checked_run,$(LEF_PINS_SUMMARY),$(PYTHON_EXE) scripts/lef_pins.py $(METAL_PART_DIR)/final/trk_part.lef \
	  $(G125_PART_DIR)/final/trk_part.lef > $(G125_LEF_PINS_DIR)/trk_part.log 2>&1,$(G125_LEF_PINS_DIR)/trk_part.log)
	$(call checked_run,$(LEF_PINS_SUMMARY),$(PYTHON_EXE) scripts/lef_pins.py $(METAL_TOP_DIR)/final/trk_top.lef \
	  $(G125_TOP_DIR)/final/trk_top.lef > $(G125_LEF_PINS_DIR)/trk_top.log 2>&1,$(G125_LEF_PINS_DIR)/trk_top.log)

# corr_valid's shape moved one track east
g125-lef-pins-bad: $(G125_TOP_DIR)/final/trk_top.lef
	@mkdir -p $(G125_LEF_PINS_DIR)/bad
	awk '/^  PIN corr_valid$$/ { pin = 1 } pin && $$1 == "RECT" { $$2 += 0.48; $$4 += 0.48; $$0 = "        " $$0; pin = 0 } \
	  { print }' $(G125_TOP_DIR)/final/trk_top.lef > $(G125_LEF_PINS_DIR)/bad/trk_top.lef
	@! cmp -s $(G125_TOP_DIR)/final/trk_top.lef $(G125_LEF_PINS_DIR)/bad/trk_top.lef \
	  || (echo "$(LEF_PINS_SUMMARY): the planted fault no longer applies"; false)
	$(call expect_failure,$(LEF_PINS_SUMMARY),$(PYTHON_EXE) scripts/lef_pins.py $(METAL_TOP_DIR)/final/trk_top.lef \
	  $(G125_LEF_PINS_DIR)/bad/trk_top.lef > $(G125_LEF_PINS_DIR)/bad/trk_top.log 2>&1,$(G125_LEF_PINS_DIR)/bad/trk_top.log)

# pictures with the spare cells highlighted
$(eval $(call spare_picture,$(G125_PART_DIR),$(MACRO_LEFS)))
$(eval $(call spare_picture,$(G125_TOP_DIR),$(MACRO_LEFS) $(G125_PART_DIR)/final/trk_part.lef))

g125-pictures: $(G125_PART_DIR)/spares.png $(G125_TOP_DIR)/spares.png

# any other base target on the finished layouts: make g125-run G125_TARGETS="check-scan"
g125-run: $(G125_PART_DIR)/5_place_chains.txt $(G125_TOP_DIR)/5_place_chains.txt
	$(g125_make) $(G125_TARGETS)

handoff-g125: g125-views
	$(g125_make) HANDOFF_DIR=$(BUILD)/handoff_1_5 handoff-views

endif
