# lockstep run of release 1.6's partition against release 1.4's
# Both releases name their modules alike, so release 1.4's sources are copied
# with every module and package name prefixed (r14_trk_part and so on). The
# testbench drives both partitions with the same inputs and compares every
# output but scan_out in every cycle from reset.
LP_LOCKSTEP_DIR = $(BUILD)/checks/lp/lockstep
LOCKSTEP_SUMMARY := lockstep check
LP_LOCKSTEP_BENCH := tests/lp/trk_part_lockstep_tb.sv
LP_LOCKSTEP_CYCLES := 2000000
LP_LOCKSTEP_SEED := 1
LP_LOCKSTEP_OPTIONS = +cycles=$(LP_LOCKSTEP_CYCLES) +seed=$(LP_LOCKSTEP_SEED)
LP_LOCKSTEP_1_4_DIR = $(LP_LOCKSTEP_DIR)/release_1_4
LP_LOCKSTEP_1_4_FILES = $(addprefix $(LP_LOCKSTEP_1_4_DIR)/,$(notdir $(METAL_RTL_FILES)))

.PHONY: lp-lockstep lp-lockstep-bad

# The kit's SRAM and cell models keep their names, since neither starts with trk_.
$(LP_LOCKSTEP_1_4_DIR)/renamed: $(METAL_SRC)/applied
	rm -rf $(@D)
	@mkdir -p $(@D)
	for file in $(METAL_RTL_FILES); do \
	  sed 's/\btrk_/r14_trk_/g' $$file > $(@D)/$$(basename $$file) || exit 1; done
	@! grep -n "\btrk_" $(LP_LOCKSTEP_1_4_FILES) \
	  || (echo "$(LOCKSTEP_SUMMARY): a name of release 1.4 kept its trk_ prefix"; false)
	@[ $$(grep -h "^module r14_trk_\|^package r14_trk_" $(LP_LOCKSTEP_1_4_FILES) | wc -l) \
	  -eq $$(grep -h "^module trk_\|^package trk_" $(METAL_RTL_FILES) | wc -l) ] \
	  || (echo "$(LOCKSTEP_SUMMARY): the renamed copy lost a module or package"; false)
	@touch $@

# $(call lockstep_run,FILE_LIST,LOG)
lockstep_run = $(call simulate,$1,trk_part_lockstep_tb,$2,$(LP_LOCKSTEP_OPTIONS))

lp-lockstep: $(LP_SRC)/applied $(LP_LOCKSTEP_1_4_DIR)/renamed $(LP_LOCKSTEP_BENCH)
	$(call file_list,$(LP_LOCKSTEP_DIR)/run.f,$(LP_RTL_FILES) $(LP_LOCKSTEP_1_4_FILES) $(CELL_MODELS) \
	  $(MEMORY_MODELS) $(LP_LOCKSTEP_BENCH))
	$(call checked_run,$(LOCKSTEP_SUMMARY),$(call lockstep_run,$(LP_LOCKSTEP_DIR)/run.f,$(LP_LOCKSTEP_DIR)/run.log),\
	  $(LP_LOCKSTEP_DIR)/run.log)

# the idle gate closes while a command waits in its FIFO
# The filter's settle count is no use as a planted fault here: with two lanes
# the last operation of an update is done three cycles before busy falls, so
# settling one cycle instead of three changes nothing at the ports.
LP_LOCKSTEP_BAD_FILE = $(LP_SRC)/rtl/trk_part.sv
LP_LOCKSTEP_BAD_COPY = $(LP_LOCKSTEP_DIR)/bad/trk_part.sv

lp-lockstep-bad: $(LP_SRC)/applied $(LP_LOCKSTEP_1_4_DIR)/renamed $(LP_LOCKSTEP_BENCH)
	@mkdir -p $(dir $(LP_LOCKSTEP_BAD_COPY))
	sed "s/ | (cmd_count != '0)//" $(LP_LOCKSTEP_BAD_FILE) > $(LP_LOCKSTEP_BAD_COPY)
	@! cmp -s $(LP_LOCKSTEP_BAD_FILE) $(LP_LOCKSTEP_BAD_COPY) \
	  || (echo "$(LOCKSTEP_SUMMARY): the planted fault no longer applies to $(LP_LOCKSTEP_BAD_FILE)"; false)
	$(call file_list,$(LP_LOCKSTEP_DIR)/bad.f,$(filter-out $(LP_LOCKSTEP_BAD_FILE),$(LP_RTL_FILES)) \
	  $(LP_LOCKSTEP_BAD_COPY) $(LP_LOCKSTEP_1_4_FILES) $(CELL_MODELS) $(MEMORY_MODELS) $(LP_LOCKSTEP_BENCH))
	$(call expect_failure,$(LOCKSTEP_SUMMARY),$(call lockstep_run,$(LP_LOCKSTEP_DIR)/bad.f,$(LP_LOCKSTEP_DIR)/bad.log),\
	  $(LP_LOCKSTEP_DIR)/bad.log)
	@grep -q "^$(LOCKSTEP_SUMMARY): FAIL .* output differences" $(LP_LOCKSTEP_DIR)/bad.log \
	  || (echo "$(LOCKSTEP_SUMMARY): the bad input failed for another reason"; false)
