# delivered constraints, one file a level and mode
# Each is written from the final database after the source constraints, with
# every port budget counted from its reference register as plain commands.
SDC_MODES := func shift
SDC_THREADS = $(CHECK_THREADS)
PART_HANDOFF_SDC := $(SDC_MODES:%=$(PART_FINAL_DIR)/trk_part.%.sdc)
TOP_HANDOFF_SDC := $(SDC_MODES:%=$(TOP_FINAL_DIR)/trk_top.%.sdc)
# the parasitics of each corner from the extraction stage
SDC_PART_SLOW_SPEF = $(PART_DIR)/9_extract_slow.spef
SDC_PART_FAST_SPEF = $(PART_DIR)/9_extract_fast.spef
SDC_TOP_SLOW_SPEF = $(TOP_DIR)/9_extract_slow.spef
SDC_TOP_FAST_SPEF = $(TOP_DIR)/9_extract_fast.spef
SDC_PART_VIEWS = $(TOP_PART_VIEW_DIR)/trk_part_slow.lib $(TOP_PART_VIEW_DIR)/trk_part_fast.lib

.PHONY: handoff-sdc check-sdc check-sdc-bad check-gds check-gds-bad gds-merge-bad

handoff-sdc: $(PART_HANDOFF_SDC) $(TOP_HANDOFF_SDC)

$(PART_HANDOFF_SDC): private export STAGE_INPUT = $(abspath $(PART_DIR)/8_final.odb)
$(PART_HANDOFF_SDC): private export SLOW_SPEF = $(abspath $(SDC_PART_SLOW_SPEF))
$(PART_HANDOFF_SDC): private export FAST_SPEF = $(abspath $(SDC_PART_FAST_SPEF))
$(PART_HANDOFF_SDC): private export SDC_FILE = $(abspath $(SDC_DIR)/trk_part.$*.sdc)
$(PART_HANDOFF_SDC): private export SDC_OUTPUT = $(abspath $@)

$(PART_HANDOFF_SDC): $(PART_FINAL_DIR)/trk_part.%.sdc: $(PART_DIR)/8_final.odb \
  $(SDC_PART_SLOW_SPEF) $(SDC_PART_FAST_SPEF) $(SDC_DIR)/trk_part.%.sdc \
  $(SDC_DIR)/trk_part.common.sdc flow/common/write_sdc.tcl
	@mkdir -p $(@D) $(PART_DIR)/logs
	$(call layout_script,flow/common/write_sdc.tcl,$(PART_DIR)/logs/handoff_sdc_$*.log,$(SDC_THREADS)) \
	  || (tail -20 $(PART_DIR)/logs/handoff_sdc_$*.log; false)
	@tail -1 $(PART_DIR)/logs/handoff_sdc_$*.log

# The top times each partition by its Liberty view of the corner.
$(TOP_HANDOFF_SDC): private export STAGE_INPUT = $(abspath $(TOP_DIR)/8_final.odb)
$(TOP_HANDOFF_SDC): private export SLOW_SPEF = $(abspath $(SDC_TOP_SLOW_SPEF))
$(TOP_HANDOFF_SDC): private export FAST_SPEF = $(abspath $(SDC_TOP_FAST_SPEF))
$(TOP_HANDOFF_SDC): private export SDC_FILE = $(abspath $(SDC_DIR)/trk_top.$*.sdc)
$(TOP_HANDOFF_SDC): private export SDC_OUTPUT = $(abspath $@)
$(TOP_HANDOFF_SDC): private export MACRO_SLOW_LIBS := $(MACRO_SLOW_LIBS) \
  $(abspath $(TOP_PART_VIEW_DIR)/trk_part_slow.lib)
$(TOP_HANDOFF_SDC): private export MACRO_FAST_LIBS := $(MACRO_FAST_LIBS) \
  $(abspath $(TOP_PART_VIEW_DIR)/trk_part_fast.lib)

$(TOP_HANDOFF_SDC): $(TOP_FINAL_DIR)/trk_top.%.sdc: $(TOP_DIR)/8_final.odb \
  $(SDC_TOP_SLOW_SPEF) $(SDC_TOP_FAST_SPEF) $(SDC_PART_VIEWS) $(SDC_DIR)/trk_top.%.sdc \
  $(SDC_DIR)/trk_top.common.sdc flow/common/write_sdc.tcl
	@mkdir -p $(@D) $(TOP_DIR)/logs
	$(call layout_script,flow/common/write_sdc.tcl,$(TOP_DIR)/logs/handoff_sdc_$*.log,$(SDC_THREADS)) \
	  || (tail -20 $(TOP_DIR)/logs/handoff_sdc_$*.log; false)
	@tail -1 $(TOP_DIR)/logs/handoff_sdc_$*.log

# delivered constraints in a fresh session
# The reference is the flow's timing of the final database with the source
# constraints. The delivered file is read with the hand-off netlist alone and
# must give the same slack at every port.
SDC_CHECK_DIR = $(CHECK_DIR)/sdc
SDC_SUMMARY := sdc check
SDC_PART_REFERENCES := $(SDC_MODES:%=$(SDC_CHECK_DIR)/trk_part.%.reference)
SDC_TOP_REFERENCES := $(SDC_MODES:%=$(SDC_CHECK_DIR)/trk_top.%.reference)
SDC_PART_CHECKS := $(SDC_MODES:%=check-sdc-part-%)
SDC_TOP_CHECKS := $(SDC_MODES:%=check-sdc-top-%)
SDC_BAD_CHECKS := check-sdc-bad-port check-sdc-bad-reference check-sdc-bad-source
.PHONY: $(SDC_PART_CHECKS) $(SDC_TOP_CHECKS) $(SDC_BAD_CHECKS)

check-sdc: $(SDC_PART_CHECKS) $(SDC_TOP_CHECKS)

# $(call sdc_session,LOG)
sdc_session = $(call layout_script,scripts/check_sdc.tcl,$1,$(SDC_THREADS))

$(SDC_PART_REFERENCES) $(SDC_PART_CHECKS) $(SDC_BAD_CHECKS): private export DESIGN := trk_part
$(SDC_PART_REFERENCES) $(SDC_PART_CHECKS) $(SDC_BAD_CHECKS): \
  private export SLOW_SPEF = $(abspath $(SDC_PART_SLOW_SPEF))
$(SDC_PART_REFERENCES) $(SDC_PART_CHECKS) $(SDC_BAD_CHECKS): \
  private export FAST_SPEF = $(abspath $(SDC_PART_FAST_SPEF))
$(SDC_TOP_REFERENCES) $(SDC_TOP_CHECKS): private export DESIGN := trk_top
$(SDC_TOP_REFERENCES) $(SDC_TOP_CHECKS): private export SLOW_SPEF = $(abspath $(SDC_TOP_SLOW_SPEF))
$(SDC_TOP_REFERENCES) $(SDC_TOP_CHECKS): private export FAST_SPEF = $(abspath $(SDC_TOP_FAST_SPEF))
$(SDC_TOP_REFERENCES) $(SDC_TOP_CHECKS): private export MACRO_SLOW_LIBS := $(MACRO_SLOW_LIBS) \
  $(abspath $(TOP_PART_VIEW_DIR)/trk_part_slow.lib)
$(SDC_TOP_REFERENCES) $(SDC_TOP_CHECKS): private export MACRO_FAST_LIBS := $(MACRO_FAST_LIBS) \
  $(abspath $(TOP_PART_VIEW_DIR)/trk_part_fast.lib)

$(SDC_PART_REFERENCES) $(SDC_TOP_REFERENCES): private export SDC_ROLE := reference
$(SDC_PART_REFERENCES) $(SDC_TOP_REFERENCES): private export SLACK_FILE = $(abspath $@)
$(SDC_PART_REFERENCES): private export STAGE_INPUT = $(abspath $(PART_DIR)/8_final.odb)
$(SDC_PART_REFERENCES): private export SDC_FILE = $(abspath $(SDC_DIR)/trk_part.$*.sdc)
$(SDC_TOP_REFERENCES): private export STAGE_INPUT = $(abspath $(TOP_DIR)/8_final.odb)
$(SDC_TOP_REFERENCES): private export SDC_FILE = $(abspath $(SDC_DIR)/trk_top.$*.sdc)

$(SDC_PART_REFERENCES): $(SDC_CHECK_DIR)/trk_part.%.reference: $(PART_DIR)/8_final.odb \
  $(SDC_PART_SLOW_SPEF) $(SDC_PART_FAST_SPEF) $(SDC_DIR)/trk_part.%.sdc \
  $(SDC_DIR)/trk_part.common.sdc scripts/check_sdc.tcl
	@mkdir -p $(@D)
	$(call sdc_session,$(@D)/trk_part.$*.reference.log) || (tail -5 $(@D)/trk_part.$*.reference.log; false)

$(SDC_TOP_REFERENCES): $(SDC_CHECK_DIR)/trk_top.%.reference: $(TOP_DIR)/8_final.odb \
  $(SDC_TOP_SLOW_SPEF) $(SDC_TOP_FAST_SPEF) $(SDC_PART_VIEWS) $(SDC_DIR)/trk_top.%.sdc \
  $(SDC_DIR)/trk_top.common.sdc scripts/check_sdc.tcl
	@mkdir -p $(@D)
	$(call sdc_session,$(@D)/trk_top.$*.reference.log) || (tail -5 $(@D)/trk_top.$*.reference.log; false)

$(SDC_PART_CHECKS) $(SDC_TOP_CHECKS) $(SDC_BAD_CHECKS): private export SDC_ROLE := delivered
$(SDC_PART_CHECKS) $(SDC_BAD_CHECKS): private export NETLIST = $(abspath $(PART_FINAL_DIR)/trk_part.v)
$(SDC_TOP_CHECKS): private export NETLIST = $(abspath $(TOP_FINAL_DIR)/trk_top.v)
$(SDC_PART_CHECKS): private export SDC_FILE = $(abspath $(PART_FINAL_DIR)/trk_part.$*.sdc)
$(SDC_PART_CHECKS): private export SLACK_FILE = $(abspath $(SDC_CHECK_DIR)/trk_part.$*.reference)
$(SDC_TOP_CHECKS): private export SDC_FILE = $(abspath $(TOP_FINAL_DIR)/trk_top.$*.sdc)
$(SDC_TOP_CHECKS): private export SLACK_FILE = $(abspath $(SDC_CHECK_DIR)/trk_top.$*.reference)

$(SDC_PART_CHECKS): check-sdc-part-%: $(PART_FINAL_DIR)/trk_part.%.sdc $(SDC_CHECK_DIR)/trk_part.%.reference \
  $(PART_FINAL_DIR)/trk_part.v
	$(call checked_run,$(SDC_SUMMARY),$(call sdc_session,$(SDC_CHECK_DIR)/trk_part.$*.log),\
	  $(SDC_CHECK_DIR)/trk_part.$*.log)

$(SDC_TOP_CHECKS): check-sdc-top-%: $(TOP_FINAL_DIR)/trk_top.%.sdc $(SDC_CHECK_DIR)/trk_top.%.reference \
  $(TOP_FINAL_DIR)/trk_top.v $(SDC_PART_VIEWS)
	$(call checked_run,$(SDC_SUMMARY),$(call sdc_session,$(SDC_CHECK_DIR)/trk_top.$*.log),\
	  $(SDC_CHECK_DIR)/trk_top.$*.log)

# bad inputs, made from the partition's functional file
SDC_BAD_DIR = $(SDC_CHECK_DIR)/bad
SDC_BAD_PORT := corr_valid
SDC_BAD_SOURCE = $(PART_FINAL_DIR)/trk_part.func.sdc
SDC_BAD_INPUTS = $(SDC_BAD_SOURCE) $(SDC_CHECK_DIR)/trk_part.func.reference $(PART_FINAL_DIR)/trk_part.v

check-sdc-bad: $(SDC_BAD_CHECKS)

$(SDC_BAD_CHECKS): private export SLACK_FILE = $(abspath $(SDC_CHECK_DIR)/trk_part.func.reference)
check-sdc-bad-port: private export SDC_FILE = $(abspath $(SDC_BAD_DIR)/port/trk_part.func.sdc)
check-sdc-bad-reference: private export SDC_FILE = $(abspath $(SDC_BAD_DIR)/reference/trk_part.func.sdc)
check-sdc-bad-source: private export SDC_FILE = $(abspath $(SDC_BAD_DIR)/source/trk_part.func.sdc)

# the port's first delay names a port that the netlist does not have
check-sdc-bad-port: $(SDC_BAD_INPUTS)
	@mkdir -p $(SDC_BAD_DIR)/port
	line=$$(grep -n -m 1 '\[get_ports {$(SDC_BAD_PORT)}\]$$' $(SDC_BAD_SOURCE) | cut -d: -f1); \
	  test -n "$$line" && echo $$line > $(SDC_BAD_DIR)/port/line && \
	  sed "$${line}s/\[get_ports {$(SDC_BAD_PORT)}\]\$$/[get_ports {$(SDC_BAD_PORT)_renamed}]/" \
	  $(SDC_BAD_SOURCE) > $(SDC_BAD_DIR)/port/trk_part.func.sdc
	@! cmp -s $(SDC_BAD_SOURCE) $(SDC_BAD_DIR)/port/trk_part.func.sdc \
	  || (echo "$(SDC_SUMMARY): the planted fault no longer applies"; false)
	$(call expect_failure,$(SDC_SUMMARY),$(call sdc_session,$(SDC_BAD_DIR)/port.log),$(SDC_BAD_DIR)/port.log)
	@grep -q "^$(SDC_SUMMARY): FAIL, trk_part.func.sdc line $$(cat $(SDC_BAD_DIR)/port/line): get_ports $(SDC_BAD_PORT)_renamed" \
	  $(SDC_BAD_DIR)/port.log || (echo "$(SDC_SUMMARY): the bad input failed for another reason"; false)

# the port's setup delay loses its reference pin, so it counts from the ideal clock edge
check-sdc-bad-reference: $(SDC_BAD_INPUTS)
	@mkdir -p $(SDC_BAD_DIR)/reference
	line=$$(grep -n -m 1 '^set_input_delay .* -max .*\[get_ports {$(SDC_BAD_PORT)}\]$$' $(SDC_BAD_SOURCE) | cut -d: -f1); \
	  test -n "$$line" && echo $$line > $(SDC_BAD_DIR)/reference/line && \
	  sed "$${line}s/ -reference_pin \[get_pins {[^}]*}\]//" \
	  $(SDC_BAD_SOURCE) > $(SDC_BAD_DIR)/reference/trk_part.func.sdc
	@! cmp -s $(SDC_BAD_SOURCE) $(SDC_BAD_DIR)/reference/trk_part.func.sdc \
	  || (echo "$(SDC_SUMMARY): the planted fault no longer applies"; false)
	$(call expect_failure,$(SDC_SUMMARY),$(call sdc_session,$(SDC_BAD_DIR)/reference.log),$(SDC_BAD_DIR)/reference.log)
	@grep -q "^$(SDC_SUMMARY): slow setup at input $(SDC_BAD_PORT) .*(trk_part.func.sdc line $$(cat $(SDC_BAD_DIR)/reference/line))" \
	  $(SDC_BAD_DIR)/reference.log || (echo "$(SDC_SUMMARY): the bad input failed for another reason"; false)

# the file sources the helper that the source constraints take their reference pins from
check-sdc-bad-source: $(SDC_BAD_INPUTS)
	@mkdir -p $(SDC_BAD_DIR)/source
	sed '/^current_design /a source $(SDC_HELPER_DIR)/sdc.tcl' $(SDC_BAD_SOURCE) > $(SDC_BAD_DIR)/source/trk_part.func.sdc
	@grep -n -m 1 '^source ' $(SDC_BAD_DIR)/source/trk_part.func.sdc | cut -d: -f1 > $(SDC_BAD_DIR)/source/line
	@test -s $(SDC_BAD_DIR)/source/line || (echo "$(SDC_SUMMARY): the planted fault no longer applies"; false)
	$(call expect_failure,$(SDC_SUMMARY),$(call sdc_session,$(SDC_BAD_DIR)/source.log),$(SDC_BAD_DIR)/source.log)
	@grep -q "^$(SDC_SUMMARY): FAIL, trk_part.func.sdc line $$(cat $(SDC_BAD_DIR)/source/line): source is not a plain constraint" \
	  $(SDC_BAD_DIR)/source.log || (echo "$(SDC_SUMMARY): the bad input failed for another reason"; false)

# one definition of each cell in the merged GDS
GDS_SUMMARY := gds structures
GDS_CHECK_DIR = $(CHECK_DIR)/gds

check-gds: $(PART_FINAL_DIR)/trk_part.gds $(TOP_FINAL_DIR)/trk_top.gds
	@mkdir -p $(GDS_CHECK_DIR)
	$(call checked_run,$(GDS_SUMMARY),klayout -b -zz -r flow/common/gds_merge.py -rd check_gds=$(PART_FINAL_DIR)/trk_part.gds \
	  > $(GDS_CHECK_DIR)/trk_part.log 2>&1,$(GDS_CHECK_DIR)/trk_part.log)
	$(call checked_run,$(GDS_SUMMARY),klayout -b -zz -r flow/common/gds_merge.py -rd check_gds=$(TOP_FINAL_DIR)/trk_top.gds \
	  > $(GDS_CHECK_DIR)/trk_top.log 2>&1,$(GDS_CHECK_DIR)/trk_top.log)

# The kit's cell library with sg13g2_buf_2 renamed to sg13g2_buf_4 holds two
# structures of that name. With sg13g2_buf_4 renamed away first, it holds one
# sg13g2_buf_4 with another layout, which the partition's merge must refuse
# when it reads that library after the kit's own.
GDS_TWICE = $(GDS_CHECK_DIR)/twice.gds
GDS_SWAPPED = $(GDS_CHECK_DIR)/swapped.gds

check-gds-bad: $(PART_FINAL_DIR)/trk_part.def
	@mkdir -p $(GDS_CHECK_DIR)
	LC_ALL=C sed 's/sg13g2_buf_2/sg13g2_buf_4/g' $(PART_CELL_GDS) > $(GDS_TWICE)
	$(call expect_failure,$(GDS_SUMMARY),klayout -b -zz -r flow/common/gds_merge.py -rd check_gds=$(GDS_TWICE) \
	  > $(GDS_CHECK_DIR)/bad.log 2>&1,$(GDS_CHECK_DIR)/bad.log)
	@grep -q "^$(GDS_SUMMARY): FAIL, .* defines sg13g2_buf_4 2 times" $(GDS_CHECK_DIR)/bad.log \
	  || (echo "$(GDS_SUMMARY): the bad input failed for another reason"; false)
	LC_ALL=C sed 's/sg13g2_buf_4/sg13g2_buf_9/g; s/sg13g2_buf_2/sg13g2_buf_4/g' $(PART_CELL_GDS) > $(GDS_SWAPPED)
	$(call expect_failure,gds merge,klayout -b -zz -r flow/common/gds_merge.py \
	  -rd def_file=$< -rd gds_file=$(GDS_CHECK_DIR)/bad_merge.gds -rd top_cell=trk_part \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	  -rd cell_gds="$(PART_CELL_GDS) $(GDS_SWAPPED) $(MACRO_GDS)" > $(GDS_CHECK_DIR)/bad_merge.log 2>&1,\
	  $(GDS_CHECK_DIR)/bad_merge.log)
	@grep -q "^gds merge: FAIL, .*swapped.gds holds another layout of sg13g2_buf_4" $(GDS_CHECK_DIR)/bad_merge.log \
	  || (echo "gds merge: the bad input failed for another reason"; false)

gds-merge-bad: check-gds-bad
