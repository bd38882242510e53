# resets across apb reads and from random start states
RESET_SWEEP_DIR = $(CHECK_DIR)/reset_sweeps
RESET_SWEEP_BENCH := tests/reset/trk_reset_sweep_tb.sv
RESET_SWEEP_SUMMARY := reset sweeps
RESET_SWEEP_SEED := 20517
# a speed grade sets its clk half period here
RESET_SIM_OPTIONS ?=

.PHONY: check-reset-sweeps check-reset-sweeps-bad

# RTL only, since the sweeps would take too long on the top's netlist
check-reset-sweeps: $(RTL_FILES) $(RESET_SWEEP_BENCH)
	$(call file_list,$(RESET_SWEEP_DIR)/rtl.f,$(RTL_FILES) $(CELL_MODELS) $(MEMORY_MODELS) $(RESET_SWEEP_BENCH))
	$(call checked_run,$(RESET_SWEEP_SUMMARY),$(call simulate,$(RESET_SWEEP_DIR)/rtl.f,trk_reset_sweep_tb,\
	  $(RESET_SWEEP_DIR)/rtl.log,+seed=$(RESET_SWEEP_SEED) $(RESET_SIM_OPTIONS)),$(RESET_SWEEP_DIR)/rtl.log)

# partition 0 also reset by presetn, which clears its drop counter
# the copy in RTL_FILES, which is the patched one in a later release's checks
RESET_SWEEP_BAD_FILE = $(filter %rtl/trk_top.sv,$(RTL_FILES))
RESET_SWEEP_BAD_COPY = $(RESET_SWEEP_DIR)/bad/$(notdir $(RESET_SWEEP_BAD_FILE))

check-reset-sweeps-bad: $(RTL_FILES) $(RESET_SWEEP_BENCH)
	@mkdir -p $(dir $(RESET_SWEEP_BAD_COPY))
	sed '/^  trk_part u_part0 (/,/\.rst_n/ s/(rst_n_sync)/(rst_n_sync \& presetn_sync)/' $(RESET_SWEEP_BAD_FILE) \
	  > $(RESET_SWEEP_BAD_COPY)
	@! cmp -s $(RESET_SWEEP_BAD_FILE) $(RESET_SWEEP_BAD_COPY) \
	  || (echo "$(RESET_SWEEP_SUMMARY): the planted fault no longer applies to $(RESET_SWEEP_BAD_FILE)"; false)
	$(call file_list,$(RESET_SWEEP_DIR)/bad.f,$(filter-out $(RESET_SWEEP_BAD_FILE),$(RTL_FILES)) \
	  $(RESET_SWEEP_BAD_COPY) $(CELL_MODELS) $(MEMORY_MODELS) $(RESET_SWEEP_BENCH))
	$(call expect_failure,$(RESET_SWEEP_SUMMARY),$(call simulate,$(RESET_SWEEP_DIR)/bad.f,trk_reset_sweep_tb,\
	  $(RESET_SWEEP_DIR)/bad.log,+seed=$(RESET_SWEEP_SEED) $(RESET_SIM_OPTIONS)),$(RESET_SWEEP_DIR)/bad.log)
	@grep -q "^$(RESET_SWEEP_SUMMARY): FAIL, drops across presetn: DROPS reads [0-9a-f]* after presetn alone, expected 0000000c" \
	  $(RESET_SWEEP_DIR)/bad.log || (echo "$(RESET_SWEEP_SUMMARY): the bad input failed for another reason"; false)
