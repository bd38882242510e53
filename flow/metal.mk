# Release 1.4 is a metal-only ECO on release 1.3's routed databases. Its
# patches apply after release 1.2's to a copy of the frozen sources, which
# stands at one place whatever BUILD is.
METAL_SRC := build/metal/src
METAL_PATCHES := eco/metal_rtl.patch eco/metal_tb.patch eco/metal_model.patch eco/metal_tests.patch \
  eco/metal_reset.patch
METAL_RTL_FILES := $(RTL_FILES:%=$(METAL_SRC)/%)
METAL_SYNTH_DIR := $(BUILD)/metal/synth
METAL_PART_DIR := $(BUILD)/trk_part_metal
METAL_TOP_DIR := $(BUILD)/trk_top_metal
METAL_SIGNOFF_DIR := $(BUILD)/signoff/metal
metal_make = $(MAKE) --no-print-directory ECO_MODE=1 PART_DIR=$(METAL_PART_DIR) TOP_DIR=$(METAL_TOP_DIR) \
  SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)" SIGNOFF_DIR=$(METAL_SIGNOFF_DIR) CHECK_DIR=$(BUILD)/checks/metal \
  PART_SIGNOFF_CONFIG=signoff/trk_part_metal.toml TOP_SIGNOFF_CONFIG=signoff/trk_top_metal.toml \
  RESET_BENCH=$(METAL_SRC)/tests/reset/trk_reset_tb.sv

ifndef ECO_MODE

.PHONY: metal-src metal-synth

$(METAL_SRC)/applied: $(ECO_PATCHES) $(METAL_PATCHES) $(RTL_FILES) \
  $(wildcard tb/*.sv tb/models/* model/*.py tests/*.py tests/cases/*)
	rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	cp -r $(ECO_COPIED) $(METAL_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

metal-src: $(METAL_SRC)/applied

# synthesis of the patched RTL, which the equivalence checks take as reference
METAL_NETLISTS := $(METAL_SYNTH_DIR)/trk_part/trk_part.v $(METAL_SYNTH_DIR)/trk_top/trk_top.v

$(METAL_SYNTH_DIR)/netlists.sum: $(METAL_SRC)/applied FORCE
	$(metal_make) synth
	$(call content_stamp,$(METAL_NETLISTS))

metal-synth: $(METAL_SYNTH_DIR)/netlists.sum

endif

ifndef ECO_MODE

.PHONY: metal-eco metal-part metal-top metal-views metal-signoff metal-equivalence metal-equivalence-bad \
  metal-prove-spare-part metal-prove-spare-top metal-checks metal-pictures metal-layers metal-run handoff-metal

# metal-only stage of each level on its routed release 1.3 database, then the
# level's own finishing stage, which finds no gap to fill and writes the final
# database
METAL_SCRIPTS := flow/metal/metal.tcl flow/spare/plan.tcl

# $(call metal_stage,LEVEL,METAL_FOLDER,START_FOLDER)
define metal_stage
$2/13_metal_route.odb: export METAL_LEVEL := $1
$2/13_metal_route.odb: export SDC_FILE := $$(abspath $(SDC_DIR)/$1.func.sdc)
$2/13_metal_route.odb: export REPORT_DIR := $$(abspath $2/reports)
$2/13_metal_route.odb: $3/8_final.odb $(METAL_SCRIPTS) flow/metal/$1.fix.tcl flow/$1/settings.tcl
	$$(call layout_stage,flow/metal/metal.tcl,$2/13_metal_route,$$<)
	@cat $2/reports/metal_summary.txt

$2/8_final.odb: export SDC_FILE := $$(abspath $(SDC_DIR)/$1.func.sdc)
$2/8_final.odb: export SHIFT_SDC_FILE := $$(abspath $(SDC_DIR)/$1.shift.sdc)
$2/8_final.odb: export REPORT_DIR := $$(abspath $2/reports)
$2/8_final.odb: $2/13_metal_route.odb flow/$1/finish.tcl
	$$(call layout_stage,flow/$1/finish.tcl,$2/8_final,$$<)
	@cat $2/reports/8_final_summary.txt

$2/8_final.def $2/8_final.v $2/8_final.spef: $2/8_final.odb
endef

$(eval $(call metal_stage,trk_part,$(METAL_PART_DIR),$(SPARE_PART_DIR)))
$(eval $(call metal_stage,trk_top,$(METAL_TOP_DIR),$(SPARE_TOP_DIR)))

METAL_PART_VIEWS := $(METAL_PART_DIR)/final/trk_part.lef $(METAL_PART_DIR)/final/trk_part.gds \
  $(PART_CORNERS:%=$(METAL_PART_DIR)/final/trk_part_%.lib)

$(METAL_PART_VIEWS) &: $(METAL_PART_DIR)/8_final.odb
	$(metal_make) part-handoff

$(METAL_TOP_DIR)/13_metal_route.odb $(METAL_TOP_DIR)/8_final.odb: private export MACRO_SLOW_LIBS := \
  $(MACRO_SLOW_LIBS) $(abspath $(METAL_PART_DIR)/final/trk_part_slow.lib)
$(METAL_TOP_DIR)/13_metal_route.odb $(METAL_TOP_DIR)/8_final.odb: private export MACRO_FAST_LIBS := \
  $(MACRO_FAST_LIBS) $(abspath $(METAL_PART_DIR)/final/trk_part_fast.lib)
$(METAL_TOP_DIR)/13_metal_route.odb: $(METAL_PART_VIEWS) $(SPARE_PART_VIEWS)

metal-part: $(METAL_PART_VIEWS)
metal-top: $(METAL_TOP_DIR)/8_final.odb
# The patched sources and their synthesis come first, since sign-off, the
# equivalence checks and the bench read them.
metal-eco: metal-synth metal-part metal-top

# layers that the fix changed, from the routed DEFs before and after
# $(call metal_layers,LEVEL,METAL_FOLDER,START_FOLDER)
define metal_layers
$2/reports/metal_layers.txt: $3/8_final.def $2/8_final.def scripts/layer_diff.py
	$(PYTHON_EXE) scripts/layer_diff.py $3/8_final.def $2/8_final.def > $$@.new
	@mv $$@.new $$@
	@cat $$@
endef
$(eval $(call metal_layers,trk_part,$(METAL_PART_DIR),$(SPARE_PART_DIR)))
$(eval $(call metal_layers,trk_top,$(METAL_TOP_DIR),$(SPARE_TOP_DIR)))

metal-layers: $(METAL_PART_DIR)/reports/metal_layers.txt $(METAL_TOP_DIR)/reports/metal_layers.txt

# pictures with the spares that the fix uses highlighted
# $(call metal_picture,FOLDER,LEFS)
define metal_picture
$1/metal.png $1/metal_zoom.png &: $1/8_final.def $1/13_metal_route.odb flow/eco/picture.tcl
	DEF_FILE=$1/8_final.def ADDED_FILE=$1/reports/metal_used.txt IMAGE_FILE=$1/metal.png \
	  ZOOM_IMAGE_FILE=$1/metal_zoom.png IMAGE_WIDTH=600 MACRO_LEFS="$2" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -no_splash flow/eco/picture.tcl > $1/logs/metal_picture.log 2>&1 \
	  || (tail -5 $1/logs/metal_picture.log; false)
endef

$(eval $(call metal_picture,$(METAL_PART_DIR),$(MACRO_LEFS)))
$(eval $(call metal_picture,$(METAL_TOP_DIR),$(MACRO_LEFS) $(METAL_PART_DIR)/final/trk_part.lef))

metal-pictures: $(METAL_PART_DIR)/metal.png $(METAL_TOP_DIR)/metal.png

# views, sign-off and checks of the metal-only layouts
metal-views: metal-eco
	$(metal_make) part-handoff top-handoff

metal-signoff: metal-views
	$(metal_make) part-signoff
	$(metal_make) top-signoff

$(METAL_PART_DIR)/5_place_chains.txt: $(PART_DIR)/5_place_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(METAL_TOP_DIR)/5_place_chains.txt: $(TOP_DIR)/5_place_chains.txt
	@mkdir -p $(@D)
	cp $< $@

metal-equivalence: metal-views
	$(metal_make) part-final-equivalence top-final-equivalence

# Release 1.3's routed netlists, which lack the change, must fail the same
# proofs against the patched RTL.
METAL_BAD_DIR := $(BUILD)/metal/equivalence_bad

metal-prove-spare-part: RTL_FILES := $(METAL_RTL_FILES)
metal-prove-spare-part: $(METAL_SYNTH_DIR)/netlists.sum $(SPARE_PART_DIR)/8_final.v
	$(call prove_netlist,trk_part,$(SPARE_PART_DIR)/8_final.v,$(METAL_BAD_DIR)/trk_part,$(METAL_SYNTH_DIR)/trk_part/stages,clk)

metal-prove-spare-top: RTL_FILES := $(METAL_RTL_FILES)
metal-prove-spare-top: $(METAL_SYNTH_DIR)/netlists.sum $(SPARE_TOP_DIR)/8_final.v
	$(call prove_netlist,trk_top,$(SPARE_TOP_DIR)/8_final.v,$(METAL_BAD_DIR)/trk_top,$(METAL_SYNTH_DIR)/trk_top/stages,clk pclk,trk_part)

metal-equivalence-bad: $(METAL_SYNTH_DIR)/netlists.sum $(SPARE_PART_DIR)/8_final.v $(SPARE_TOP_DIR)/8_final.v
	@mkdir -p $(METAL_BAD_DIR)
	@for level in part top; do \
	  if $(MAKE) --no-print-directory metal-prove-spare-$$level > $(METAL_BAD_DIR)/$$level.log 2>&1; then \
	    echo "equivalence: release 1.3's trk_$$level passed against the patched RTL, the bad input was not caught"; exit 1; \
	  fi; \
	  grep -h "Verdict: NOT-EQUIVALENT" $(METAL_BAD_DIR)/trk_$$level/run.log \
	    || { echo "equivalence: release 1.3's trk_$$level was not shown different (log $(METAL_BAD_DIR)/$$level.log)"; exit 1; }; \
	  echo "equivalence: release 1.3's trk_$$level fails against the patched RTL, as it must"; \
	done

metal-checks: metal-equivalence metal-equivalence-bad metal-layers $(METAL_PART_DIR)/5_place_chains.txt $(METAL_TOP_DIR)/5_place_chains.txt
	$(metal_make) checks check-spares check-antennas

metal-run: $(METAL_PART_DIR)/5_place_chains.txt $(METAL_TOP_DIR)/5_place_chains.txt
	$(metal_make) $(ECO_TARGETS)

# hand-off of release 1.4 (make handoff writes release 1.6's, flow/lp.mk)
handoff-metal: metal-views
	$(metal_make) HANDOFF_DIR=$(BUILD)/handoff_1_4 handoff-views

endif
