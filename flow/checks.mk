CHECK_DIR = $(BUILD)/checks
CHECK_THREADS := 2
SIMULATION_THREADS := $(CHECK_THREADS)
SIGNOFF_DIR = $(BUILD)/signoff
PYTHON_EXE ?= python3

CELL_MODELS = $(STD_DIR)/verilog/sg13g2_udp.v $(STD_DIR)/verilog/sg13g2_stdcell.v
MEMORY_MODELS = $(filter %/RM_IHPSG13_1P_512x64_c2_bm_bist.v %/RM_IHPSG13_1P_core_behavioral_bm_bist.v, \
  $(MACRO_MODELS) $(MACRO_MODEL_CORES))

.PHONY: checks checks-bad \
  check-reset check-reset-rtl check-reset-netlist check-reset-bad \
  check-scan check-scan-part check-scan-top check-scan-bad \
  check-utilization check-utilization-placed check-utilization-bad \
  check-currents check-currents-part check-currents-top check-currents-bad \
  check-tm2 check-tm2-bad \
  check-flat-timing check-flat-timing-placed check-flat-timing-bad \
  check-floorplan check-floorplan-part check-floorplan-top check-floorplan-bad

checks: check-reset check-reset-sweeps check-scan check-utilization check-currents check-tm2 check-flat-timing \
  check-floorplan check-boundary check-views check-sdc check-gds
checks-bad: check-reset-bad check-reset-sweeps-bad check-scan-bad check-utilization-bad check-currents-bad \
  check-tm2-bad check-flat-timing-bad check-floorplan-bad check-boundary-bad check-views-bad check-sdc-bad \
  gds-merge-bad check-antennas-bad

# $(call file_list,LIST,FILES)
define file_list
	@mkdir -p $(dir $1)
	@printf '%s\n' $(abspath $2) > $1
endef

# A check passes only on exit 0 with its PASS line in the log. A bad input must
# end on the FAIL line, so that a crash cannot stand in for a caught fault.
# $(call checked_run,SUMMARY,COMMAND,LOG)
define checked_run
	@mkdir -p $(dir $3)
	@$2; status=$$?; \
	  grep -h "^$1: " $3 | head -40; \
	  if [ $$status -ne 0 ] || ! grep -q "^$1: PASS" $3; then \
	    grep -q "^$1: " $3 || tail -5 $3; \
	    echo "$1: FAIL, exit $$status (log $3)"; exit 1; \
	  fi
endef

# $(call expect_failure,SUMMARY,COMMAND,LOG)
define expect_failure
	@mkdir -p $(dir $3)
	@$2; status=$$?; \
	  grep -h "^$1: " $3 | tail -4; \
	  if [ $$status -eq 0 ] || ! grep -q "^$1: FAIL" $3; then \
	    echo "$1: the bad input was not caught (exit $$status, log $3)"; exit 1; \
	  fi; \
	  echo "$1: the bad input fails, as it must"
endef

# four-state reset
RESET_DIR = $(CHECK_DIR)/reset
RESET_BENCH := tests/reset/trk_reset_tb.sv
RESET_SUMMARY := reset check
RESET_NETLISTS = $(SYNTH_DIR)/trk_top/trk_top.v $(SYNTH_DIR)/trk_part/trk_part.v

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl: $(RTL_FILES) $(RESET_BENCH)
	$(call file_list,$(RESET_DIR)/rtl.f,$(RTL_FILES) $(CELL_MODELS) $(MEMORY_MODELS) $(RESET_BENCH))
	$(call checked_run,$(RESET_SUMMARY),$(call simulate,$(RESET_DIR)/rtl.f,trk_reset_tb,$(RESET_DIR)/rtl.log,$(RESET_SIM_OPTIONS)),\
	  $(RESET_DIR)/rtl.log)

check-reset-netlist: $(RESET_NETLISTS) $(RESET_BENCH)
	$(call file_list,$(RESET_DIR)/netlist.f,$(RESET_NETLISTS) $(CELL_MODELS) $(MEMORY_MODELS) $(RESET_BENCH))
	$(call checked_run,$(RESET_SUMMARY),$(call simulate,$(RESET_DIR)/netlist.f,trk_reset_tb,$(RESET_DIR)/netlist.log,$(RESET_SIM_OPTIONS)),\
	  $(RESET_DIR)/netlist.log)

# the input queue's count loses its reset value, so corr_ready is unknown after reset
RESET_BAD_FILE = $(filter %rtl/trk_part_queue.sv,$(RTL_FILES))
RESET_BAD_COPY = $(RESET_DIR)/bad/$(notdir $(RESET_BAD_FILE))

check-reset-bad: $(RTL_FILES) $(RESET_BENCH)
	@mkdir -p $(dir $(RESET_BAD_COPY))
	sed "/array_count <= '0;/d" $(RESET_BAD_FILE) > $(RESET_BAD_COPY)
	@! cmp -s $(RESET_BAD_FILE) $(RESET_BAD_COPY) \
	  || (echo "$(RESET_SUMMARY): the planted fault no longer applies to $(RESET_BAD_FILE)"; false)
	$(call file_list,$(RESET_DIR)/bad.f,$(filter-out $(RESET_BAD_FILE),$(RTL_FILES)) $(RESET_BAD_COPY) \
	  $(CELL_MODELS) $(MEMORY_MODELS) $(RESET_BENCH))
	$(call expect_failure,$(RESET_SUMMARY),$(call simulate,$(RESET_DIR)/bad.f,trk_reset_tb,$(RESET_DIR)/bad.log,$(RESET_SIM_OPTIONS)),\
	  $(RESET_DIR)/bad.log)

# scan shift through every chain
# The routed netlists serve once they exist, the stitched placement before.
SCAN_DIR = $(CHECK_DIR)/scan
SCAN_SUMMARY := scan shift
SCAN_PART_CHAINS = $(PART_DIR)/5_place_chains.txt
SCAN_TOP_CHAINS = $(TOP_DIR)/5_place_chains.txt
SCAN_PART_NETLIST = $(firstword $(wildcard $(PART_DIR)/final/trk_part.v) $(PART_DIR)/5_place.v)
SCAN_TOP_NETLIST = $(firstword $(wildcard $(TOP_DIR)/final/trk_top.v) $(TOP_DIR)/5_place.v)
SCAN_PART_BENCH := tests/scan/scan_checker.sv tests/scan/trk_part_scan_tb.sv
SCAN_TOP_BENCH := tests/scan/scan_checker.sv tests/scan/trk_top_scan_tb.sv

check-scan: check-scan-part check-scan-top

# the stitch writes each chain file with its placed database
ifndef ECO_MODE
$(PART_DIR)/5_place_chains.txt: $(PART_DIR)/5_place.odb
$(TOP_DIR)/5_place_chains.txt: $(TOP_DIR)/5_place.odb
endif

# The chain lengths are read afresh on every run, since the chain files can come from another build.
check-scan-part: $(SCAN_PART_CHAINS) $(SCAN_PART_NETLIST) $(SCAN_PART_BENCH)
	@mkdir -p $(SCAN_DIR)
	tclsh scripts/scan_chains.tcl 6 $(SCAN_PART_CHAINS) $(SCAN_DIR)/trk_part.lengths
	$(call file_list,$(SCAN_DIR)/trk_part.f,$(SCAN_PART_NETLIST) $(CELL_MODELS) $(MEMORY_MODELS) $(SCAN_PART_BENCH))
	$(call checked_run,$(SCAN_SUMMARY),$(call simulate,$(SCAN_DIR)/trk_part.f,trk_part_scan_tb,\
	  $(SCAN_DIR)/trk_part.log,+lengths=$(abspath $(SCAN_DIR)/trk_part.lengths)),$(SCAN_DIR)/trk_part.log)

check-scan-top: $(SCAN_TOP_CHAINS) $(SCAN_PART_CHAINS) $(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) $(SCAN_TOP_BENCH)
	@mkdir -p $(SCAN_DIR)
	tclsh scripts/scan_chains.tcl 32 $(SCAN_TOP_CHAINS) $(SCAN_DIR)/trk_top.lengths $(SCAN_PART_CHAINS)
	$(call file_list,$(SCAN_DIR)/trk_top.f,$(SCAN_TOP_NETLIST) $(SCAN_PART_NETLIST) $(CELL_MODELS) \
	  $(MEMORY_MODELS) $(SCAN_TOP_BENCH))
	$(call checked_run,$(SCAN_SUMMARY),$(call simulate,$(SCAN_DIR)/trk_top.f,trk_top_scan_tb,\
	  $(SCAN_DIR)/trk_top.log,+lengths=$(abspath $(SCAN_DIR)/trk_top.lengths)),$(SCAN_DIR)/trk_top.log)

# the first scan flop of the partition that is not a spare takes its scan
# input from a constant
check-scan-bad: $(SCAN_PART_CHAINS) $(SCAN_PART_NETLIST) $(SCAN_PART_BENCH)
	@mkdir -p $(SCAN_DIR)/bad
	tclsh scripts/scan_chains.tcl 6 $(SCAN_PART_CHAINS) $(SCAN_DIR)/bad/trk_part.lengths
	awk '{ if ($$0 ~ /^ *sg13g2_[a-z0-9_]+ /) spare = ($$2 ~ /^spare_c/); \
	  if (!done && !spare && sub(/\.SCD\([^)]*\)/, ".SCD(1\047b0)")) done = 1; print }' \
	  $(SCAN_PART_NETLIST) > $(SCAN_DIR)/bad/trk_part.v
	$(call file_list,$(SCAN_DIR)/bad.f,$(SCAN_DIR)/bad/trk_part.v $(CELL_MODELS) $(MEMORY_MODELS) $(SCAN_PART_BENCH))
	$(call expect_failure,$(SCAN_SUMMARY),$(call simulate,$(SCAN_DIR)/bad.f,trk_part_scan_tb,\
	  $(SCAN_DIR)/bad.log,+lengths=$(abspath $(SCAN_DIR)/bad/trk_part.lengths)),$(SCAN_DIR)/bad.log)

# partition utilization
UTILIZATION_DIR = $(CHECK_DIR)/utilization
UTILIZATION_SUMMARY := utilization
UTILIZATION_DEF = $(PART_DIR)/final/trk_part.def

# $(call utilization,DEF,STAGE,LOG)
utilization = DEF_FILE=$1 STAGE=$2 TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(MACRO_LEFS)" \
  openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/utilization.tcl > $3 2>&1

check-utilization:
	$(call checked_run,$(UTILIZATION_SUMMARY),$(call utilization,$(UTILIZATION_DEF),routed,\
	  $(UTILIZATION_DIR)/routed.log),$(UTILIZATION_DIR)/routed.log)

check-utilization-placed: $(PART_DIR)/5_place.def
	$(call checked_run,$(UTILIZATION_SUMMARY),$(call utilization,$<,placed,$(UTILIZATION_DIR)/placed.log),\
	  $(UTILIZATION_DIR)/placed.log)

# the rows of the upper half of the core dropped, which halves the core area
check-utilization-bad: $(PART_DIR)/5_place.def
	@mkdir -p $(UTILIZATION_DIR)
	awk 'FNR == NR { if ($$1 == "ROW" && $$5 > top) top = $$5; next } !($$1 == "ROW" && $$5 > top / 2)' \
	  $< $< > $(UTILIZATION_DIR)/half_rows.def
	$(call expect_failure,$(UTILIZATION_SUMMARY),$(call utilization,$(UTILIZATION_DIR)/half_rows.def,placed,\
	  $(UTILIZATION_DIR)/bad.log),$(UTILIZATION_DIR)/bad.log)

# grid currents from the sign-off IR analysis
CURRENT_DIR = $(CHECK_DIR)/currents
CURRENT_SUMMARY := grid currents
CURRENT_FILES_trk_part = $(wildcard $(SIGNOFF_DIR)/trk_part/ir/*.current.csv)
CURRENT_FILES_trk_top = $(wildcard $(SIGNOFF_DIR)/trk_top/ir/*.current.csv)
CURRENT_DEF_trk_part = $(PART_DIR)/final/trk_part.def
CURRENT_DEF_trk_top = $(TOP_DIR)/final/trk_top.def
CURRENT_LEFS_trk_part = $(MACRO_LEFS)
CURRENT_LEFS_trk_top = $(MACRO_LEFS) $(PART_DIR)/final/trk_part.lef

# $(call grid_current,LEVEL,CURRENT_FILES,LOG)
grid_current = TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(CURRENT_LEFS_$1)" DEF_FILE=$(CURRENT_DEF_$1) \
  CURRENT_FILES="$2" openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/grid_current.tcl > $3 2>&1

check-currents: check-currents-part check-currents-top

check-currents-part:
	$(call checked_run,$(CURRENT_SUMMARY),$(call grid_current,trk_part,$(CURRENT_FILES_trk_part),\
	  $(CURRENT_DIR)/trk_part.log),$(CURRENT_DIR)/trk_part.log)

check-currents-top:
	$(call checked_run,$(CURRENT_SUMMARY),$(call grid_current,trk_top,$(CURRENT_FILES_trk_top),\
	  $(CURRENT_DIR)/trk_top.log),$(CURRENT_DIR)/trk_top.log)

# one Metal1 segment of the partition's first current file made to carry 10 mA
check-currents-bad:
	@mkdir -p $(CURRENT_DIR)
	@test -n "$(CURRENT_FILES_trk_part)" \
	  || (echo "$(CURRENT_SUMMARY): FAIL, no current files in $(SIGNOFF_DIR)/trk_part/ir"; false)
	awk -F, 'BEGIN { OFS = "," } !done && $$1 == "Metal1" && $$4 == "Metal1" { $$7 = "0.01"; done = 1 } { print }' \
	  $(firstword $(CURRENT_FILES_trk_part)) > $(CURRENT_DIR)/bad.current.csv
	$(call expect_failure,$(CURRENT_SUMMARY),$(call grid_current,trk_part,$(CURRENT_DIR)/bad.current.csv,\
	  $(CURRENT_DIR)/bad.log),$(CURRENT_DIR)/bad.log)

# TopMetal2 spacing on the merged top
TM2_DIR = $(CHECK_DIR)/tm2
TM2_SUMMARY := tm2 spacing
TM2_GDS = $(TOP_DIR)/final/trk_top.gds

check-tm2:
	$(call checked_run,$(TM2_SUMMARY),$(PYTHON_EXE) scripts/tm2_spacing.py $(TM2_GDS) trk_top \
	  > $(TM2_DIR)/trk_top.log 2>&1,$(TM2_DIR)/trk_top.log)

check-tm2-bad:
	@mkdir -p $(TM2_DIR)
	$(PYTHON_EXE) tests/layout/tm2_wide_pair.py $(TM2_DIR)/wide_pair.gds
	$(call expect_failure,$(TM2_SUMMARY),$(PYTHON_EXE) scripts/tm2_spacing.py $(TM2_DIR)/wide_pair.gds \
	  > $(TM2_DIR)/bad.log 2>&1,$(TM2_DIR)/bad.log)

# flat timing across the hierarchy, one run a mode
# Extracted parasitics come from sign-off's own extraction of each level.
FLAT_DIR = $(CHECK_DIR)/flat
FLAT_SUMMARY := flat timing
FLAT_MODES := func shift
FLAT_FINAL := $(FLAT_MODES:%=check-flat-timing-%)
FLAT_PLACED := $(FLAT_MODES:%=check-flat-timing-placed-%)
FLAT_RUNS := $(FLAT_FINAL) $(FLAT_PLACED) check-flat-timing-bad
.PHONY: $(FLAT_FINAL) $(FLAT_PLACED)

$(FLAT_RUNS): export SLOW_LIBS = $(STD_SLOW_LIB) $(MACRO_SLOW_LIBS)
$(FLAT_RUNS): export FAST_LIBS = $(STD_FAST_LIB) $(MACRO_FAST_LIBS)
$(FLAT_RUNS): export TOP_SPEF_SLOW = $(abspath $(SIGNOFF_DIR)/trk_top/parasitics/slow_1p08V_125C.spef)
$(FLAT_RUNS): export TOP_SPEF_FAST = $(abspath $(SIGNOFF_DIR)/trk_top/parasitics/fast_1p32V_m40C.spef)
$(FLAT_RUNS): export PART_SPEF_SLOW = $(abspath $(SIGNOFF_DIR)/trk_part/parasitics/slow_1p08V_125C.spef)
$(FLAT_RUNS): export PART_SPEF_FAST = $(abspath $(SIGNOFF_DIR)/trk_part/parasitics/fast_1p32V_m40C.spef)

$(FLAT_FINAL) $(FLAT_PLACED): export MODE = $*
$(FLAT_FINAL) $(FLAT_PLACED): export SDC_FILE = $(abspath $(SDC_DIR)/trk_top.$*.sdc)

$(FLAT_FINAL): export PARASITICS = extracted
$(FLAT_FINAL): export TOP_NETLIST = $(abspath $(TOP_DIR)/final/trk_top.v)
$(FLAT_FINAL): export PART_NETLIST = $(abspath $(PART_DIR)/final/trk_part.v)
$(FLAT_FINAL): export REPORT_DIR = $(abspath $(FLAT_DIR)/final)

$(FLAT_PLACED) check-flat-timing-bad: export PARASITICS = none
$(FLAT_PLACED) check-flat-timing-bad: export TOP_NETLIST = $(abspath $(TOP_DIR)/5_place.v)
$(FLAT_PLACED) check-flat-timing-bad: export PART_NETLIST = $(abspath $(PART_DIR)/5_place.v)
$(FLAT_PLACED): export REPORT_DIR = $(abspath $(FLAT_DIR)/placed)

check-flat-timing: $(FLAT_FINAL)
check-flat-timing-placed: $(FLAT_PLACED)

$(FLAT_FINAL): check-flat-timing-%:
	$(call checked_run,$(FLAT_SUMMARY),$(call layout_script,scripts/flat_timing.tcl,$(FLAT_DIR)/final/$*.log,$(CHECK_THREADS)),\
	  $(FLAT_DIR)/final/$*.log)

# The placed netlists have no clock tree and no hold repair yet, so hold into the SRAMs fails there.
$(FLAT_PLACED): check-flat-timing-placed-%: $(TOP_DIR)/5_place.v $(PART_DIR)/5_place.v
	$(call checked_run,$(FLAT_SUMMARY),$(call layout_script,scripts/flat_timing.tcl,$(FLAT_DIR)/placed/$*.log,$(CHECK_THREADS)),\
	  $(FLAT_DIR)/placed/$*.log)

# the functional clock at 2 ns, which no path of the design meets
check-flat-timing-bad: export MODE = func
check-flat-timing-bad: export SDC_FILE = $(abspath $(FLAT_DIR)/bad/trk_top.func.sdc)
check-flat-timing-bad: export REPORT_DIR = $(abspath $(FLAT_DIR)/bad)
check-flat-timing-bad: $(TOP_DIR)/5_place.v $(PART_DIR)/5_place.v
	@mkdir -p $(FLAT_DIR)/bad
	sed 's/^set clk_period [0-9.]*$$/set clk_period 2.0/' $(SDC_DIR)/trk_top.func.sdc > $(FLAT_DIR)/bad/trk_top.func.sdc
	cp $(SDC_DIR)/trk_top.common.sdc $(FLAT_DIR)/bad/
	@! cmp -s $(SDC_DIR)/trk_top.func.sdc $(FLAT_DIR)/bad/trk_top.func.sdc \
	  || (echo "$(FLAT_SUMMARY): the planted fault no longer applies"; false)
	$(call expect_failure,$(FLAT_SUMMARY),$(call layout_script,scripts/flat_timing.tcl,$(FLAT_DIR)/bad/func.log,$(CHECK_THREADS)),\
	  $(FLAT_DIR)/bad/func.log)
	@grep -q "^$(FLAT_SUMMARY): func slow setup slack -" $(FLAT_DIR)/bad/func.log \
	  || (echo "$(FLAT_SUMMARY): the bad input failed for another reason"; false)

# floorplan targets of both routed levels
FLOORPLAN_DIR = $(CHECK_DIR)/floorplan
PART_FLOORPLAN_SUMMARY := partition floorplan
TOP_FLOORPLAN_SUMMARY := top floorplan
FLOORPLAN_PART_DEF = $(PART_DIR)/final/trk_part.def
FLOORPLAN_TOP_DEF = $(TOP_DIR)/final/trk_top.def
FLOORPLAN_WALL_S ?= 900

# $(call part_floorplan,DEF,LOG)
part_floorplan = DEF_FILE=$1 STAGE=routed SETTINGS=flow/trk_part/settings.tcl TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
  MACRO_LEFS="$(MACRO_LEFS)" timeout $(FLOORPLAN_WALL_S) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) \
  scripts/check_floorplan.tcl > $2 2>&1

# $(call top_floorplan,DEF,LOG)
top_floorplan = DEF_FILE=$1 SETTINGS=flow/trk_top/settings.tcl TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) \
  MACRO_LEFS="$(MACRO_LEFS)" PART_LEF=$(PART_DIR)/final/trk_part.lef timeout $(FLOORPLAN_WALL_S) \
  openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/check_top_floorplan.tcl > $2 2>&1

check-floorplan: check-floorplan-part check-floorplan-top

check-floorplan-part:
	$(call checked_run,$(PART_FLOORPLAN_SUMMARY),$(call part_floorplan,$(FLOORPLAN_PART_DEF),\
	  $(FLOORPLAN_DIR)/trk_part.log),$(FLOORPLAN_DIR)/trk_part.log)

check-floorplan-top:
	$(call checked_run,$(TOP_FLOORPLAN_SUMMARY),$(call top_floorplan,$(FLOORPLAN_TOP_DEF),\
	  $(FLOORPLAN_DIR)/trk_top.log),$(FLOORPLAN_DIR)/trk_top.log)

# planted faults and the item each must fail
FLOORPLAN_ITEM_outline := outline
FLOORPLAN_ITEM_pin-order := pins:order
FLOORPLAN_ITEM_south-pin := pins:south
FLOORPLAN_ITEM_west-pin := pins:west
FLOORPLAN_ITEM_channel := partitions:channels
FLOORPLAN_ITEM_partition-flip := partitions:pin_edge
FLOORPLAN_ITEM_bank-flip := memories:orientations
FLOORPLAN_ITEM_bank-move := memories:places
FLOORPLAN_ITEM_signal-layers := routing:layers
FLOORPLAN_ITEM_intrusion := routing:partitions
FLOORPLAN_ITEM_strap-layer := grid:straps
TOP_FLOORPLAN_FAULTS := outline pin-order south-pin west-pin channel partition-flip bank-flip bank-move \
  signal-layers intrusion strap-layer
PART_FLOORPLAN_FAULTS := outline signal-layers
TOP_FLOORPLAN_BAD := $(TOP_FLOORPLAN_FAULTS:%=check-floorplan-bad-top-%)
PART_FLOORPLAN_BAD := $(PART_FLOORPLAN_FAULTS:%=check-floorplan-bad-part-%)
.PHONY: $(TOP_FLOORPLAN_BAD) $(PART_FLOORPLAN_BAD)

check-floorplan-bad: $(PART_FLOORPLAN_BAD) $(TOP_FLOORPLAN_BAD)

# Each bad copy is removed once its check has failed on the right item.
$(PART_FLOORPLAN_BAD): check-floorplan-bad-part-%:
	@mkdir -p $(FLOORPLAN_DIR)/bad
	awk -v fault=$* -f tests/layout/floorplan_fault.awk $(FLOORPLAN_PART_DEF) $(FLOORPLAN_PART_DEF) \
	  > $(FLOORPLAN_DIR)/bad/trk_part.$*.def
	$(call expect_failure,$(PART_FLOORPLAN_SUMMARY),$(call part_floorplan,$(FLOORPLAN_DIR)/bad/trk_part.$*.def,\
	  $(FLOORPLAN_DIR)/bad/trk_part.$*.log),$(FLOORPLAN_DIR)/bad/trk_part.$*.log)
	@grep "^$(PART_FLOORPLAN_SUMMARY): $(FLOORPLAN_ITEM_$*) FAIL" $(FLOORPLAN_DIR)/bad/trk_part.$*.log \
	  || (echo "$(PART_FLOORPLAN_SUMMARY): the $* fault did not fail $(FLOORPLAN_ITEM_$*)"; false)
	@rm $(FLOORPLAN_DIR)/bad/trk_part.$*.def

$(TOP_FLOORPLAN_BAD): check-floorplan-bad-top-%:
	@mkdir -p $(FLOORPLAN_DIR)/bad
	awk -v fault=$* -f tests/layout/floorplan_fault.awk $(FLOORPLAN_TOP_DEF) $(FLOORPLAN_TOP_DEF) \
	  > $(FLOORPLAN_DIR)/bad/trk_top.$*.def
	$(call expect_failure,$(TOP_FLOORPLAN_SUMMARY),$(call top_floorplan,$(FLOORPLAN_DIR)/bad/trk_top.$*.def,\
	  $(FLOORPLAN_DIR)/bad/trk_top.$*.log),$(FLOORPLAN_DIR)/bad/trk_top.$*.log)
	@grep "^$(TOP_FLOORPLAN_SUMMARY): $(FLOORPLAN_ITEM_$*) FAIL" $(FLOORPLAN_DIR)/bad/trk_top.$*.log \
	  || (echo "$(TOP_FLOORPLAN_SUMMARY): the $* fault did not fail $(FLOORPLAN_ITEM_$*)"; false)
	@rm $(FLOORPLAN_DIR)/bad/trk_top.$*.def

# distance from every register to its nearest spare cluster
SPARE_CHECK_DIR = $(CHECK_DIR)/spares
SPARE_SUMMARY := spare report
SPARE_DEF_trk_part = $(PART_DIR)/final/trk_part.def
SPARE_DEF_trk_top = $(TOP_DIR)/final/trk_top.def
SPARE_LEFS_trk_part = $(MACRO_LEFS)
SPARE_LEFS_trk_top = $(MACRO_LEFS) $(PART_DIR)/final/trk_part.lef
SPARE_SPACING_trk_part := 150
SPARE_SPACING_trk_top := 150
# the register file of the top, which sits in the band east of the west memory pair
SPARE_FOCUS_trk_top := u_regs.*
SPARE_WALL_S ?= 300
SPARES_BAD_DEF ?= $(PART_DIR)/final/trk_part.def
.PHONY: check-spares check-spares-part check-spares-top check-spares-bad

# $(call spare_report,LEVEL,DEF,LOG)
spare_report = LEVEL=$1 DEF_FILE=$2 SPARE_FOCUS="$(SPARE_FOCUS_$1)" TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) MACRO_LEFS="$(SPARE_LEFS_$1)" \
  SPARE_SPACING_UM=$(SPARE_SPACING_$1) SPARE_MIN_CLUSTERS=$(SPARE_MIN_CLUSTERS_$1) timeout $(SPARE_WALL_S) \
  openroad -exit -no_init -no_splash -threads $(CHECK_THREADS) scripts/spare_report.tcl > $3 2>&1

check-spares: check-spares-part check-spares-top

# The report has a line per cluster, so the verdict is shown again once the summary has cut it off.
check-spares-part check-spares-top: check-spares-%:
	$(call checked_run,$(SPARE_SUMMARY),$(call spare_report,trk_$*,$(SPARE_DEF_trk_$*),$(SPARE_CHECK_DIR)/trk_$*.log),\
	  $(SPARE_CHECK_DIR)/trk_$*.log)
	@[ $$(grep -c "^$(SPARE_SUMMARY): " $(SPARE_CHECK_DIR)/trk_$*.log) -le 40 ] \
	  || grep -h "^$(SPARE_SUMMARY): PASS" $(SPARE_CHECK_DIR)/trk_$*.log

# release 1.2's partition, which has no spare cells
check-spares-bad:
	$(call expect_failure,$(SPARE_SUMMARY),$(call spare_report,trk_part,$(SPARES_BAD_DEF),$(SPARE_CHECK_DIR)/bad.log),\
	  $(SPARE_CHECK_DIR)/bad.log)
	@grep -q "^$(SPARE_SUMMARY): FAIL, trk_part no placed spare cell" $(SPARE_CHECK_DIR)/bad.log \
	  || (echo "$(SPARE_SUMMARY): the bad input failed for another reason"; false)
