# Release 1.3 places spare cells in free sites of release 1.2's routed
# databases of both levels and recovers two margins. The RTL is release
# 1.2's, so the ECO's synthesis and patched sources serve it.
SPARE_PART_DIR := $(BUILD)/trk_part_spare
SPARE_TOP_DIR := $(BUILD)/trk_top_spare
SPARE_SIGNOFF_DIR := $(BUILD)/signoff/spare
SPARE_SCRIPTS := flow/spare/spares.tcl flow/spare/plan.tcl
spare_make = $(MAKE) --no-print-directory ECO_MODE=1 PART_DIR=$(SPARE_PART_DIR) TOP_DIR=$(SPARE_TOP_DIR) \
  SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" SIGNOFF_DIR=$(SPARE_SIGNOFF_DIR) CHECK_DIR=$(BUILD)/checks/spare \
  PART_SIGNOFF_CONFIG=signoff/trk_part_spare.toml TOP_SIGNOFF_CONFIG=signoff/trk_top_spare.toml

ifndef ECO_MODE

.PHONY: spares spare-part spare-top spare-views spare-signoff spare-equivalence spare-checks \
  spare-pictures spare-run handoff-spare

# spare stage of each level on its routed release 1.2 database, then the
# level's own finishing stage, which fills and writes the final database
# $(call spare_stage,LEVEL,SPARE_FOLDER,START_FOLDER)
define spare_stage
$2/13_spare_route.odb: export SPARE_LEVEL := $1
$2/13_spare_route.odb: export SDC_FILE := $$(abspath $(SDC_DIR)/$1.func.sdc)
$2/13_spare_route.odb: export REPORT_DIR := $$(abspath $2/reports)
$2/13_spare_route.odb: export START_SPEF_SLOW := $$(abspath $3/9_extract_slow.spef)
$2/13_spare_route.odb: export START_SPEF_FAST := $$(abspath $3/9_extract_fast.spef)
$2/13_spare_route.odb: $3/8_final.odb $3/9_extract_slow.spef $3/9_extract_fast.spef $(SPARE_SCRIPTS) flow/spare/$1.margin.tcl flow/$1/settings.tcl
	$$(call layout_stage,flow/spare/spares.tcl,$2/13_spare_route,$$<)
	@cat $2/reports/spare_summary.txt

$2/8_final.odb: export SDC_FILE := $$(abspath $(SDC_DIR)/$1.func.sdc)
$2/8_final.odb: export SHIFT_SDC_FILE := $$(abspath $(SDC_DIR)/$1.shift.sdc)
$2/8_final.odb: export REPORT_DIR := $$(abspath $2/reports)
$2/8_final.odb: $2/13_spare_route.odb flow/$1/finish.tcl
	$$(call layout_stage,flow/$1/finish.tcl,$2/8_final,$$<)
	@cat $2/reports/8_final_summary.txt

$2/8_final.def $2/8_final.v $2/8_final.spef: $2/8_final.odb
endef

$(eval $(call spare_stage,trk_part,$(SPARE_PART_DIR),$(ECO_PART_DIR)))
$(eval $(call spare_stage,trk_top,$(SPARE_TOP_DIR),$(ECO_TOP_DIR)))

# The top's stages time the partitions by the spare partition's views.
SPARE_PART_VIEWS := $(SPARE_PART_DIR)/final/trk_part.lef $(SPARE_PART_DIR)/final/trk_part.gds \
  $(PART_CORNERS:%=$(SPARE_PART_DIR)/final/trk_part_%.lib)

$(SPARE_PART_VIEWS) &: $(SPARE_PART_DIR)/8_final.odb
	$(spare_make) part-handoff

$(SPARE_TOP_DIR)/13_spare_route.odb $(SPARE_TOP_DIR)/8_final.odb: private export MACRO_SLOW_LIBS := \
  $(MACRO_SLOW_LIBS) $(abspath $(SPARE_PART_DIR)/final/trk_part_slow.lib)
$(SPARE_TOP_DIR)/13_spare_route.odb $(SPARE_TOP_DIR)/8_final.odb: private export MACRO_FAST_LIBS := \
  $(MACRO_FAST_LIBS) $(abspath $(SPARE_PART_DIR)/final/trk_part_fast.lib)
$(SPARE_TOP_DIR)/13_spare_route.odb: $(SPARE_PART_VIEWS) $(ECO_PART_VIEWS)

spare-part: $(SPARE_PART_VIEWS)
spare-top: $(SPARE_TOP_DIR)/8_final.odb
spares: spare-part spare-top

# pictures with the added cells highlighted
# $(call spare_picture,FOLDER,LEFS)
define spare_picture
$1/spares.png $1/spares_zoom.png &: $1/8_final.def $1/13_spare_route.odb flow/eco/picture.tcl
	DEF_FILE=$1/8_final.def ADDED_FILE=$1/reports/spare_added.txt IMAGE_FILE=$1/spares.png \
	  ZOOM_IMAGE_FILE=$1/spares_zoom.png IMAGE_WIDTH=600 MACRO_LEFS="$2" QT_QPA_PLATFORM=offscreen \
	  openroad -gui -exit -no_init -no_splash flow/eco/picture.tcl > $1/logs/spare_picture.log 2>&1 \
	  || (tail -5 $1/logs/spare_picture.log; false)
endef

$(eval $(call spare_picture,$(SPARE_PART_DIR),$(MACRO_LEFS)))
$(eval $(call spare_picture,$(SPARE_TOP_DIR),$(MACRO_LEFS) $(SPARE_PART_DIR)/final/trk_part.lef))

spare-pictures: $(SPARE_PART_DIR)/spares.png $(SPARE_TOP_DIR)/spares.png

# views, sign-off and checks of the spare layouts
spare-views: spares
	$(spare_make) part-handoff top-handoff

spare-signoff: spare-views
	$(spare_make) part-signoff
	$(spare_make) top-signoff

# The spares join no scan chain, so the chains stay in the order that the
# base placement stitched.
$(SPARE_PART_DIR)/5_place_chains.txt: $(PART_DIR)/5_place_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(SPARE_TOP_DIR)/5_place_chains.txt: $(TOP_DIR)/5_place_chains.txt
	@mkdir -p $(@D)
	cp $< $@

spare-equivalence: spare-views
	$(spare_make) part-final-equivalence top-final-equivalence

spare-checks: spare-equivalence $(SPARE_PART_DIR)/5_place_chains.txt $(SPARE_TOP_DIR)/5_place_chains.txt
	$(spare_make) checks check-spares check-antennas check-spares-bad SPARES_BAD_DEF=$(ECO_PART_DIR)/final/trk_part.def

spare-run: $(SPARE_PART_DIR)/5_place_chains.txt $(SPARE_TOP_DIR)/5_place_chains.txt
	$(spare_make) $(ECO_TARGETS)

handoff-spare: spare-views
	$(spare_make) HANDOFF_DIR=$(BUILD)/handoff_1_3 handoff-views

endif
