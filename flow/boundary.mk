# boundary paths, the partition's timing views against flat timing
# Both sessions read sign-off's extraction of each level, so that only the
# partition's view differs between them.
BOUNDARY_DIR = $(CHECK_DIR)/boundary
BOUNDARY_SUMMARY := boundary timing
BOUNDARY_TOLERANCE := 0.100
BOUNDARY_PATHS := 10
BOUNDARY_CORNERS := slow fast
BOUNDARY_RUNS := $(BOUNDARY_CORNERS:%=check-boundary-%) check-boundary-bad
.PHONY: check-boundary $(BOUNDARY_RUNS)

BOUNDARY_SPEF_slow := slow_1p08V_125C.spef
BOUNDARY_SPEF_fast := fast_1p32V_m40C.spef

$(BOUNDARY_RUNS): export SDC_FILE = $(abspath $(SDC_DIR)/trk_top.func.sdc)
$(BOUNDARY_RUNS): export TOP_NETLIST = $(abspath $(TOP_DIR)/final/trk_top.v)
$(BOUNDARY_RUNS): export PART_NETLIST = $(abspath $(PART_DIR)/final/trk_part.v)
$(BOUNDARY_RUNS): export PART_LEF = $(abspath $(PART_DIR)/final/trk_part.lef)
$(BOUNDARY_RUNS): export TECH_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
$(BOUNDARY_RUNS): export PATH_COUNT = $(BOUNDARY_PATHS)

check-boundary: $(BOUNDARY_CORNERS:%=check-boundary-%)

# $(call boundary_run,CORNER,VIEW_LIBRARY,FOLDER)
define boundary_run
	@mkdir -p $3
	$(call checked_run,$(BOUNDARY_SUMMARY),CORNER=$1 PART_LIB=$(abspath $2) VIEW=partition \
	  TABLE=$(abspath $3/view.tsv) $(call layout_script,scripts/boundary_timing.tcl,$3/view.log,$(CHECK_THREADS)),\
	  $3/view.log)
	$(call checked_run,$(BOUNDARY_SUMMARY),CORNER=$1 VIEW=flat PATHS=$(abspath $3/view.tsv) \
	  TABLE=$(abspath $3/flat.tsv) $(call layout_script,scripts/boundary_timing.tcl,$3/flat.log,$(CHECK_THREADS)),\
	  $3/flat.log)
endef

# $(call boundary_corner,TARGET,CORNER,LIBRARIES)
define boundary_corner
$1: export LIBS = $3
$1: export TOP_SPEF = $(abspath $(SIGNOFF_DIR)/trk_top/parasitics/$(BOUNDARY_SPEF_$2))
$1: export PART_SPEF = $(abspath $(SIGNOFF_DIR)/trk_part/parasitics/$(BOUNDARY_SPEF_$2))
endef
$(eval $(call boundary_corner,check-boundary-slow,slow,$(STD_SLOW_LIB) $(MACRO_SLOW_LIBS)))
$(eval $(call boundary_corner,check-boundary-fast,fast,$(STD_FAST_LIB) $(MACRO_FAST_LIBS)))
$(eval $(call boundary_corner,check-boundary-bad,slow,$(STD_SLOW_LIB) $(MACRO_SLOW_LIBS)))

check-boundary-slow check-boundary-fast: check-boundary-%:
	$(call boundary_run,$*,$(PART_DIR)/final/trk_part_$*.lib,$(BOUNDARY_DIR)/$*)
	$(call checked_run,$(BOUNDARY_SUMMARY),tclsh scripts/boundary_compare.tcl $(BOUNDARY_DIR)/$*/flat.tsv \
	  $(BOUNDARY_TOLERANCE) $* > $(BOUNDARY_DIR)/$*/compare.log 2>&1,$(BOUNDARY_DIR)/$*/compare.log)
	@head -12 $(BOUNDARY_DIR)/$*/compare.log

# the fast corner's view in place of the slow one
check-boundary-bad:
	$(call boundary_run,slow,$(PART_DIR)/final/trk_part_fast.lib,$(BOUNDARY_DIR)/bad)
	$(call expect_failure,$(BOUNDARY_SUMMARY),tclsh scripts/boundary_compare.tcl $(BOUNDARY_DIR)/bad/flat.tsv \
	  $(BOUNDARY_TOLERANCE) bad > $(BOUNDARY_DIR)/bad/compare.log 2>&1,$(BOUNDARY_DIR)/bad/compare.log)
