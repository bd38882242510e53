# Release 1.2 is a functional ECO on release 1.1's routed databases. The
# patches in eco/ apply to a copy of the frozen sources, and the design files
# of the ECO sign-off configurations name that copy, so it stands at one
# place whatever BUILD is.
ECO_SRC := build/eco/src
# release 1.2's patches; later releases' patches stand beside them
ECO_PATCHES := eco/rtl.patch eco/tb.patch eco/model.patch eco/tests.patch
ECO_COPIED := rtl tb model tests
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_SRC)/%)

ECO_SYNTH_DIR := $(BUILD)/eco/synth
ECO_PART_DIR := $(BUILD)/trk_part_eco
ECO_TOP_DIR := $(BUILD)/trk_top_eco
ECO_SIGNOFF_DIR := $(BUILD)/signoff/eco
# The base rules serve the ECO too: run with these settings they synthesize
# the patched RTL, and they write the views, run the checks and sign off the
# ECO layouts. The ECO stages below write the routed databases, for which
# ECO_MODE leaves out the base stage rules.
eco_make = $(MAKE) --no-print-directory ECO_MODE=1 PART_DIR=$(ECO_PART_DIR) TOP_DIR=$(ECO_TOP_DIR) \
  SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_DIR=$(ECO_SIGNOFF_DIR) CHECK_DIR=$(BUILD)/checks/eco \
  PART_SIGNOFF_CONFIG=signoff/trk_part_eco.toml TOP_SIGNOFF_CONFIG=signoff/trk_top_eco.toml

ifndef ECO_MODE

.PHONY: eco eco-src eco-synth eco-part eco-top eco-views eco-signoff eco-equivalence eco-equivalence-bad \
  eco-prove-base-top eco-checks eco-pictures eco-run handoff-eco handoff-base

# patched sources
$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/* model/*.py tests/*.py tests/cases/*)
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

eco-src: $(ECO_SRC)/applied

# synthesis of the patched RTL, by the same script and constraints
ECO_NETLISTS := $(ECO_SYNTH_DIR)/trk_part/trk_part.v $(ECO_SYNTH_DIR)/trk_top/trk_top.v

$(ECO_SYNTH_DIR)/netlists.sum: $(ECO_SRC)/applied FORCE
	$(eco_make) synth
	$(call content_stamp,$(ECO_NETLISTS))

eco-synth: $(ECO_SYNTH_DIR)/netlists.sum

# patch of each level
# The patch lists the cells of the patched synthesis behind the registers
# that the RTL patch changes, as flow/eco/LEVEL.changed names them.
ECO_PATCH_SCRIPT := flow/eco/patch.py
ECO_LIBERTY := $(STD_SLOW_LIB) $(filter %/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib,$(MACRO_SLOW_LIBS))

# $(call eco_patch,LEVEL,ECO_FOLDER,BASE_FOLDER,MORE_LIBERTY)
define eco_patch
$2/patch.tcl: $(ECO_SYNTH_DIR)/netlists.sum $3/8_final.v $(ECO_PATCH_SCRIPT) flow/eco/$1.changed $4
	@mkdir -p $2
	$(PYTHON_EXE) $(ECO_PATCH_SCRIPT) --patched $(ECO_SYNTH_DIR)/$1/$1.v --layout $3/8_final.v \
	  $$(foreach lib,$(ECO_LIBERTY) $4,--liberty $$(lib)) --ignore-port 'scan_out*' \
	  --changed-file flow/eco/$1.changed --tcl $$@.new --report $2/patch.txt > $2/patch.log 2>&1 \
	  || (tail -5 $2/patch.log; false)
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
	@grep -v "^  " $2/patch.txt
endef

$(eval $(call eco_patch,trk_part,$(ECO_PART_DIR),$(PART_DIR),))
$(eval $(call eco_patch,trk_top,$(ECO_TOP_DIR),$(TOP_DIR),$(ECO_PART_DIR)/final/trk_part_slow.lib))

# ECO stage of each level on its routed release 1.1 database, then the
# level's own finishing stage, which fills and writes the final database
ECO_SCRIPT := flow/eco/eco.tcl

# $(call eco_stage,LEVEL,ECO_FOLDER,BASE_FOLDER)
define eco_stage
$2/13_eco_route.odb: export ECO_LEVEL := $1
$2/13_eco_route.odb: export ECO_PATCH = $$(abspath $2/patch.tcl)
$2/13_eco_route.odb: export SDC_FILE := $$(abspath $(SDC_DIR)/$1.func.sdc)
$2/13_eco_route.odb: export REPORT_DIR := $$(abspath $2/reports)
$2/13_eco_route.odb: $3/8_final.odb $2/patch.tcl $(ECO_SCRIPT) flow/$1/settings.tcl
	$$(call layout_stage,$(ECO_SCRIPT),$2/13_eco_route,$$<)
	@cat $2/reports/eco_summary.txt

$2/8_final.odb: export SDC_FILE := $$(abspath $(SDC_DIR)/$1.func.sdc)
$2/8_final.odb: export SHIFT_SDC_FILE := $$(abspath $(SDC_DIR)/$1.shift.sdc)
$2/8_final.odb: export REPORT_DIR := $$(abspath $2/reports)
$2/8_final.odb: $2/13_eco_route.odb flow/$1/finish.tcl
	$$(call layout_stage,flow/$1/finish.tcl,$2/8_final,$$<)
	@cat $2/reports/8_final_summary.txt

$2/8_final.def $2/8_final.v $2/8_final.spef: $2/8_final.odb
endef

$(eval $(call eco_stage,trk_part,$(ECO_PART_DIR),$(PART_DIR)))
$(eval $(call eco_stage,trk_top,$(ECO_TOP_DIR),$(TOP_DIR)))

# The top's ECO stages time the partitions by the ECO partition's views.
ECO_PART_VIEWS := $(ECO_PART_DIR)/final/trk_part.lef $(ECO_PART_DIR)/final/trk_part.gds \
  $(PART_CORNERS:%=$(ECO_PART_DIR)/final/trk_part_%.lib)

$(ECO_PART_VIEWS) &: $(ECO_PART_DIR)/8_final.odb
	$(eco_make) part-handoff

$(ECO_TOP_DIR)/13_eco_route.odb $(ECO_TOP_DIR)/8_final.odb: private export MACRO_SLOW_LIBS := $(MACRO_SLOW_LIBS) \
  $(abspath $(ECO_PART_DIR)/final/trk_part_slow.lib)
$(ECO_TOP_DIR)/13_eco_route.odb $(ECO_TOP_DIR)/8_final.odb: private export MACRO_FAST_LIBS := $(MACRO_FAST_LIBS) \
  $(abspath $(ECO_PART_DIR)/final/trk_part_fast.lib)
$(ECO_TOP_DIR)/13_eco_route.odb: $(ECO_PART_VIEWS)

eco-part: $(ECO_PART_VIEWS)
eco-top: $(ECO_TOP_DIR)/8_final.odb
eco: eco-part eco-top

# pictures of the ECO layouts, with the added cells highlighted
# $(call eco_picture,ECO_FOLDER,LEFS)
define eco_picture
$1/eco.png $1/eco_zoom.png &: $1/8_final.def $1/13_eco_route.odb flow/eco/picture.tcl
	DEF_FILE=$1/8_final.def ADDED_FILE=$1/reports/eco_added.txt IMAGE_FILE=$1/eco.png \
	  ZOOM_IMAGE_FILE=$1/eco_zoom.png IMAGE_WIDTH=600 MACRO_LEFS="$2" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -no_splash flow/eco/picture.tcl > $1/logs/eco_picture.log 2>&1 \
	  || (tail -5 $1/logs/eco_picture.log; false)
endef

$(eval $(call eco_picture,$(ECO_PART_DIR),$(MACRO_LEFS)))
$(eval $(call eco_picture,$(ECO_TOP_DIR),$(MACRO_LEFS) $(ECO_PART_DIR)/final/trk_part.lef))

eco-pictures: $(ECO_PART_DIR)/eco.png $(ECO_TOP_DIR)/eco.png

# views, sign-off and checks of the ECO layouts
eco-views: eco
	$(eco_make) part-handoff top-handoff

eco-signoff: eco-views
	$(eco_make) part-signoff
	$(eco_make) top-signoff

# The ECO adds no register, so the scan chains stay in the order that the
# base placement stitched, and the scan check reads that order.
$(ECO_PART_DIR)/5_place_chains.txt: $(PART_DIR)/5_place_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO_TOP_DIR)/5_place_chains.txt: $(TOP_DIR)/5_place_chains.txt
	@mkdir -p $(@D)
	cp $< $@

# The ECO netlists are proved equal to the patched RTL, and the checks run
# on the ECO layouts.
eco-equivalence: eco-views
	$(eco_make) part-final-equivalence top-final-equivalence

eco-checks: eco-equivalence $(ECO_PART_DIR)/5_place_chains.txt $(ECO_TOP_DIR)/5_place_chains.txt
	$(eco_make) checks

# Release 1.1's routed top, which lacks the new operation, must fail the
# same proof against the patched RTL.
ECO_BAD_DIR := $(BUILD)/eco/equivalence_bad

eco-prove-base-top: RTL_FILES := $(ECO_RTL_FILES)
eco-prove-base-top: $(ECO_SYNTH_DIR)/netlists.sum $(TOP_DIR)/8_final.v
	$(call prove_netlist,trk_top,$(TOP_DIR)/8_final.v,$(ECO_BAD_DIR),$(ECO_SYNTH_DIR)/trk_top/stages,clk pclk,trk_part)

eco-equivalence-bad: $(ECO_SYNTH_DIR)/netlists.sum $(TOP_DIR)/8_final.v
	@if $(MAKE) --no-print-directory eco-prove-base-top > $(BUILD)/eco/equivalence_bad.log 2>&1; then \
	  echo "equivalence: release 1.1's top passed against the patched RTL, the bad input was not caught"; exit 1; \
	fi
	@grep -h "Verdict" $(ECO_BAD_DIR)/run.log
	@echo "equivalence: release 1.1's top fails against the patched RTL, as it must"

# any other base target on the ECO folders: make eco-run ECO_TARGETS="check-scan"
eco-run: $(ECO_PART_DIR)/5_place_chains.txt $(ECO_TOP_DIR)/5_place_chains.txt
	$(eco_make) $(ECO_TARGETS)

# hand-off of release 1.2, and of release 1.1 from the base layouts
handoff-eco: eco-views
	$(eco_make) HANDOFF_DIR=$(BUILD)/handoff_1_2 handoff-views

handoff-base:
	$(MAKE) --no-print-directory HANDOFF_DIR=$(BUILD)/handoff_base handoff-views

endif
