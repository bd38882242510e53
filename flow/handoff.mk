HANDOFF_DIR ?= $(BUILD)/handoff

.PHONY: handoff-views check-views check-views-bad check-lef check-lef-bad check-liberty check-liberty-bad

# hand-off views of both levels for chip integration
PART_HANDOFF_FILES = $(addprefix $(PART_FINAL_DIR)/trk_part, .gds .def .v .lef \
  $(PART_CORNERS:%=_%.lib) .func.sdc .shift.sdc)
TOP_HANDOFF_FILES = $(addprefix $(TOP_FINAL_DIR)/trk_top, .gds .def .v .lef \
  $(TOP_CORNERS:%=_%.lib) .func.sdc .shift.sdc)

handoff-views: $(PART_HANDOFF_FILES) $(PART_SPEFS) $(TOP_HANDOFF_FILES) $(TOP_SPEFS)
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/trk_part $(HANDOFF_DIR)/trk_top
	cp $(PART_HANDOFF_FILES) flow/trk_part/pin_order.txt $(HANDOFF_DIR)/trk_part/
	$(foreach corner,$(PART_CORNERS),cp $(PART_DIR)/9_extract_$(corner).spef $(HANDOFF_DIR)/trk_part/trk_part_$(corner).spef;)
	cp $(TOP_HANDOFF_FILES) flow/trk_top/pin_order.txt $(HANDOFF_DIR)/trk_top/
	$(foreach corner,$(TOP_CORNERS),cp $(TOP_DIR)/9_extract_$(corner).spef $(HANDOFF_DIR)/trk_top/trk_top_$(corner).spef;)
	tclsh scripts/mem_inventory.tcl $(PART_FINAL_DIR)/trk_part.v $(TOP_FINAL_DIR)/trk_top.v \
	  > $(HANDOFF_DIR)/memory_inventory.txt
	cat $(HANDOFF_DIR)/memory_inventory.txt
	cd $(HANDOFF_DIR) && find . -type f | sort

# views checked against the routed top
VIEW_CHECK_DIR = $(CHECK_DIR)/views
LEF_SUMMARY := lef check
LIBERTY_SUMMARY := liberty check
LIBERTY_CORNERS := slow fast
LIBERTY_CHECKS := $(LIBERTY_CORNERS:%=check-liberty-%)
.PHONY: $(LIBERTY_CHECKS)

check-views: check-lef check-liberty
check-views-bad: check-lef-bad check-liberty-bad

# abstract
# The routed DEF gives the die, the port shapes and the routed layers once,
# and each abstract is then read back in a floorplan of its own.
LEF_FIGURES = $(VIEW_CHECK_DIR)/trk_top_lef.figures
LEF_RUNS := check-lef check-lef-bad
$(LEF_FIGURES) $(LEF_RUNS): export FIGURES_FILE = $(abspath $(LEF_FIGURES))
$(LEF_FIGURES): export SIDE := design
$(LEF_FIGURES): export DEF_FILE = $(abspath $(TOP_FINAL_DIR)/trk_top.def)
$(LEF_FIGURES): export MACRO_LEFS := $(MACRO_LEFS) $(abspath $(PART_FINAL_DIR)/trk_part.lef)
$(LEF_RUNS): export SIDE := view
$(LEF_RUNS): export SITE := CoreSite

$(LEF_FIGURES): $(TOP_FINAL_DIR)/trk_top.def $(PART_FINAL_DIR)/trk_part.lef scripts/check_lef.tcl
	@mkdir -p $(@D)
	$(call layout_script,scripts/check_lef.tcl,$(VIEW_CHECK_DIR)/lef_design.log,$(CHECK_THREADS)) \
	  || (tail -5 $(VIEW_CHECK_DIR)/lef_design.log; false)

check-lef: export LEF_FILE = $(abspath $(TOP_FINAL_DIR)/trk_top.lef)
check-lef: $(LEF_FIGURES) $(TOP_FINAL_DIR)/trk_top.lef
	$(call checked_run,$(LEF_SUMMARY),$(call layout_script,scripts/check_lef.tcl,$(VIEW_CHECK_DIR)/lef.log,\
	  $(CHECK_THREADS)),$(VIEW_CHECK_DIR)/lef.log)

# one signal pin moved by a pitch along its edge, and the Metal3 obstruction dropped
LEF_MOVED_PIN = $(VIEW_CHECK_DIR)/bad/moved_pin.lef
LEF_OPEN_LAYER = $(VIEW_CHECK_DIR)/bad/open_layer.lef

check-lef-bad: $(LEF_FIGURES) $(TOP_FINAL_DIR)/trk_top.lef
	@mkdir -p $(VIEW_CHECK_DIR)/bad
	awk '!moved && /^  PIN / && $$2 != "VDD" && $$2 != "VSS" { armed = 1 } \
	  armed && $$1 == "RECT" { printf "        RECT  %s %s %s %s ;\n", $$2, $$3 + 2.52, $$4, $$5 + 2.52; \
	  armed = 0; moved = 1; next } { print }' $(TOP_FINAL_DIR)/trk_top.lef > $(LEF_MOVED_PIN)
	awk '/^  OBS/ { obstruction = 1 } obstruction && /LAYER Metal3 ;/ { skip = 2 } \
	  skip > 0 { skip--; next } { print }' $(TOP_FINAL_DIR)/trk_top.lef > $(LEF_OPEN_LAYER)
	@for bad in $(LEF_MOVED_PIN) $(LEF_OPEN_LAYER); do \
	  ! cmp -s $(TOP_FINAL_DIR)/trk_top.lef $$bad || (echo "$(LEF_SUMMARY): the planted fault no longer applies"; false); \
	done
	$(call expect_failure,$(LEF_SUMMARY),LEF_FILE=$(abspath $(LEF_MOVED_PIN)) $(call layout_script,scripts/check_lef.tcl,\
	  $(VIEW_CHECK_DIR)/bad/moved_pin.log,$(CHECK_THREADS)),$(VIEW_CHECK_DIR)/bad/moved_pin.log)
	@grep -q "^$(LEF_SUMMARY): FAIL  shapes" $(VIEW_CHECK_DIR)/bad/moved_pin.log \
	  || (echo "$(LEF_SUMMARY): the moved pin failed for another reason"; false)
	$(call expect_failure,$(LEF_SUMMARY),LEF_FILE=$(abspath $(LEF_OPEN_LAYER)) $(call layout_script,scripts/check_lef.tcl,\
	  $(VIEW_CHECK_DIR)/bad/open_layer.log,$(CHECK_THREADS)),$(VIEW_CHECK_DIR)/bad/open_layer.log)
	@grep -q "^$(LEF_SUMMARY): FAIL  obstructions" $(VIEW_CHECK_DIR)/bad/open_layer.log \
	  || (echo "$(LEF_SUMMARY): the open layer failed for another reason"; false)

# timing view
# The timer's figures come from the final database, one corner a session,
# with the same constraints and parasitics as the view of that corner.
LIBERTY_FIGURES = $(LIBERTY_CORNERS:%=$(VIEW_CHECK_DIR)/trk_top_%.figures)
LIBERTY_LIBS_slow = $(STD_SLOW_LIB) $(MACRO_SLOW_LIBS)
LIBERTY_LIBS_fast = $(STD_FAST_LIB) $(MACRO_FAST_LIBS)
LIBERTY_RUNS := $(LIBERTY_CHECKS) check-liberty-bad
$(LIBERTY_FIGURES) $(LIBERTY_RUNS): export SDC_FILE = $(abspath $(TOP_VIEW_SDC))
$(LIBERTY_RUNS): export SIDE := view
$(LIBERTY_RUNS): export LEF_FILE = $(abspath $(TOP_FINAL_DIR)/trk_top.lef)

$(VIEW_CHECK_DIR)/trk_top_%.figures: export SIDE := design
$(VIEW_CHECK_DIR)/trk_top_%.figures: export CORNER = $*
$(VIEW_CHECK_DIR)/trk_top_%.figures: export FIGURES_FILE = $(abspath $(VIEW_CHECK_DIR)/trk_top_$*.figures)
$(VIEW_CHECK_DIR)/trk_top_%.figures: export LIBS = $(LIBERTY_LIBS_$*) $(abspath $(PART_FINAL_DIR)/trk_part_$*.lib)
$(VIEW_CHECK_DIR)/trk_top_%.figures: export ODB_FILE = $(abspath $(TOP_DIR)/8_final.odb)
$(VIEW_CHECK_DIR)/trk_top_%.figures: export SPEF_FILE = $(abspath $(TOP_DIR)/9_extract_$*.spef)
$(VIEW_CHECK_DIR)/trk_top_%.figures: $(TOP_DIR)/8_final.odb $(TOP_DIR)/9_extract_%.spef \
  $(PART_FINAL_DIR)/trk_part_%.lib $(TOP_VIEW_SDC) scripts/check_liberty.tcl
	@mkdir -p $(@D)
	$(call layout_script,scripts/check_liberty.tcl,$(VIEW_CHECK_DIR)/liberty_design_$*.log,$(CHECK_THREADS)) \
	  || (tail -5 $(VIEW_CHECK_DIR)/liberty_design_$*.log; false)

check-liberty: $(LIBERTY_CHECKS)

$(LIBERTY_CHECKS): check-liberty-%: $(VIEW_CHECK_DIR)/trk_top_%.figures $(TOP_FINAL_DIR)/trk_top_%.lib \
  $(TOP_FINAL_DIR)/trk_top.lef
	$(call checked_run,$(LIBERTY_SUMMARY),CORNER=$* FIGURES_FILE=$(abspath $<) \
	  LIB_FILE=$(abspath $(TOP_FINAL_DIR)/trk_top_$*.lib) $(call layout_script,scripts/check_liberty.tcl,\
	  $(VIEW_CHECK_DIR)/liberty_$*.log,$(CHECK_THREADS)),$(VIEW_CHECK_DIR)/liberty_$*.log)

# the slow view's first setup arc made 0.5 ns longer
LIBERTY_BAD_VIEW = $(VIEW_CHECK_DIR)/bad/trk_top_slow.lib

check-liberty-bad: $(VIEW_CHECK_DIR)/trk_top_slow.figures $(TOP_FINAL_DIR)/trk_top_slow.lib $(TOP_FINAL_DIR)/trk_top.lef
	@mkdir -p $(VIEW_CHECK_DIR)/bad
	awk '!changed && /timing_type : setup_rising;/ { armed = 1 } \
	  armed && /timing\(\)|pin\(/ { armed = 0; changed = 1 } \
	  armed && /^ *(values\(|")/ { line = $$0; $$0 = ""; \
	    while (match(line, /-?[0-9]+(\.[0-9]+)?(e-?[0-9]+)?/)) { \
	      $$0 = $$0 substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.5); \
	      line = substr(line, RSTART + RLENGTH) } \
	    $$0 = $$0 line } { print }' $(TOP_FINAL_DIR)/trk_top_slow.lib > $(LIBERTY_BAD_VIEW)
	@! cmp -s $(TOP_FINAL_DIR)/trk_top_slow.lib $(LIBERTY_BAD_VIEW) \
	  || (echo "$(LIBERTY_SUMMARY): the planted fault no longer applies"; false)
	$(call expect_failure,$(LIBERTY_SUMMARY),CORNER=slow FIGURES_FILE=$(abspath $<) \
	  LIB_FILE=$(abspath $(LIBERTY_BAD_VIEW)) $(call layout_script,scripts/check_liberty.tcl,\
	  $(VIEW_CHECK_DIR)/bad/liberty.log,$(CHECK_THREADS)),$(VIEW_CHECK_DIR)/bad/liberty.log)
	@grep -q "^$(LIBERTY_SUMMARY): FAIL, slow: 1 of" $(VIEW_CHECK_DIR)/bad/liberty.log \
	  || (echo "$(LIBERTY_SUMMARY): the bad view failed for another reason"; false)
