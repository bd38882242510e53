# Release 1.6's partition is proved equal to release 1.4's at its ports and
# state memory pins in every cycle from reset, in functional mode. Invariants
# of release 1.6 are proved by PDR, and one induction step then assumes them
# with every register shared between the releases. The clock gates become
# clock enables, the SRAM banks are cut at their pins, and every reset of the
# partition lasts at least LP_SEQ_EQUIVALENCE_RESET_CYCLES cycles.
LP_SEQ_EQUIVALENCE_DIR = $(BUILD)/checks/lp/seq_equivalence
SEQ_EQUIVALENCE_SUMMARY := sequential equivalence
LP_SEQ_EQUIVALENCE_SCRIPTS := scripts/seq_equivalence.py scripts/seq_equivalence_prepare.tcl \
  scripts/seq_equivalence_invariants.tcl scripts/seq_equivalence_step.tcl scripts/seq_equivalence_base.tcl
LP_SEQ_EQUIVALENCE_ENV := tests/lp/trk_part_seq_env.sv
LP_SEQ_EQUIVALENCE_INVARIANTS := tests/lp/trk_filter_idle_invariants.sv tests/lp/trk_fifo_count_invariants.sv
LP_SEQ_EQUIVALENCE_GATE_MODEL := tb/models/sg13g2_slgcp_1.v
LP_SEQ_EQUIVALENCE_MEMORY_MODEL = $(filter %/RM_IHPSG13_1P_512x64_c2_bm_bist.v,$(MACRO_MODELS))
LP_SEQ_EQUIVALENCE_INPUTS = $(METAL_SRC)/applied $(LP_SRC)/applied $(LP_SEQ_EQUIVALENCE_SCRIPTS) \
  $(LP_SEQ_EQUIVALENCE_ENV) $(LP_SEQ_EQUIVALENCE_INVARIANTS) designs/trk_part_metal.json designs/trk_part_lp.json

# Two cycles flush the lane products, which have no reset. The
# specification's minimum reset is longer, so the proof covers it.
LP_SEQ_EQUIVALENCE_RESET_CYCLES := 2

# the invariants in the bound checkers, and the filter's settle count, which
# release 1.4 lacks
LP_SEQ_EQUIVALENCE_INVARIANT_COUNT := 4
LP_SEQ_EQUIVALENCE_REVISED_ONLY := u_part.u_filter.settle.reg

# cycles of the bounded run from reset, and seconds for each engine call
LP_SEQ_EQUIVALENCE_FRAMES := 10
LP_SEQ_EQUIVALENCE_TIME := 900

.PHONY: lp-seq-equivalence lp-seq-equivalence-bad

# $(call seq_equivalence,OUT_DIR,EXTRA_OPTIONS)
seq_equivalence = mkdir -p $1 && $(PYTHON_EXE) scripts/seq_equivalence.py \
  --reference designs/trk_part_metal.json --revised designs/trk_part_lp.json \
  --env $(LP_SEQ_EQUIVALENCE_ENV) --invariants $(LP_SEQ_EQUIVALENCE_INVARIANTS) \
  --gate-model $(LP_SEQ_EQUIVALENCE_GATE_MODEL) --macro-model $(LP_SEQ_EQUIVALENCE_MEMORY_MODEL) \
  --scripts scripts --out $(abspath $1) --reset-cycles $(LP_SEQ_EQUIVALENCE_RESET_CYCLES) \
  --invariant-count $(LP_SEQ_EQUIVALENCE_INVARIANT_COUNT) --revised-only $(LP_SEQ_EQUIVALENCE_REVISED_ONLY) \
  --bmc-frames $(LP_SEQ_EQUIVALENCE_FRAMES) --timeout $(LP_SEQ_EQUIVALENCE_TIME) $2 > $1/run.log 2>&1

lp-seq-equivalence: $(LP_SEQ_EQUIVALENCE_INPUTS)
	$(call checked_run,$(SEQ_EQUIVALENCE_SUMMARY),$(call seq_equivalence,$(LP_SEQ_EQUIVALENCE_DIR)/good),\
	  $(LP_SEQ_EQUIVALENCE_DIR)/good/run.log)

# The register port's busy flag is dropped from the idle gate's enable, so a
# channel enable written while the partition idles is lost. The bad input
# must fail with a difference at the ports from reset, not a timeout.
LP_SEQ_EQUIVALENCE_BAD_FILE = $(LP_SRC)/rtl/trk_part.sv
LP_SEQ_EQUIVALENCE_BAD_COPY = $(LP_SEQ_EQUIVALENCE_DIR)/bad/rtl/trk_part.sv

lp-seq-equivalence-bad: $(LP_SEQ_EQUIVALENCE_INPUTS)
	@mkdir -p $(dir $(LP_SEQ_EQUIVALENCE_BAD_COPY))
	sed "s/ | cfg_busy | / | /" $(LP_SEQ_EQUIVALENCE_BAD_FILE) > $(LP_SEQ_EQUIVALENCE_BAD_COPY)
	@! cmp -s $(LP_SEQ_EQUIVALENCE_BAD_FILE) $(LP_SEQ_EQUIVALENCE_BAD_COPY) \
	  || (echo "$(SEQ_EQUIVALENCE_SUMMARY): the planted fault no longer applies to $(LP_SEQ_EQUIVALENCE_BAD_FILE)"; false)
	$(call expect_failure,$(SEQ_EQUIVALENCE_SUMMARY),$(call seq_equivalence,$(LP_SEQ_EQUIVALENCE_DIR)/bad,\
	  --substitute $(LP_SEQ_EQUIVALENCE_BAD_FILE)=$(LP_SEQ_EQUIVALENCE_BAD_COPY)),$(LP_SEQ_EQUIVALENCE_DIR)/bad/run.log)
	@grep -q "^$(SEQ_EQUIVALENCE_SUMMARY): FAIL, .*difference from reset in cycle" $(LP_SEQ_EQUIVALENCE_DIR)/bad/run.log \
	  || (echo "$(SEQ_EQUIVALENCE_SUMMARY): the bad input failed for another reason"; false)
