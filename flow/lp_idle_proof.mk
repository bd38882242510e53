# Release 1.6's idle assertions are proved on the partition's RTL for every
# input sequence after reset. The clock gates become clock enables, the
# state memory's read data are free inputs, and every reset of the partition
# lasts at least LP_IDLE_PROOF_RESET_CYCLES cycles.
LP_IDLE_PROOF_DIR = $(BUILD)/checks/lp/idle_proof
IDLE_PROOF_SUMMARY := idle proof
LP_IDLE_PROOF_SCRIPT := scripts/idle_proof.tcl
LP_IDLE_PROOF_ENV := tests/lp/trk_part_idle_env.sv
LP_IDLE_PROOF_DESIGN := designs/trk_part_lp.json
LP_IDLE_PROOF_GATE_MODEL := tb/models/sg13g2_slgcp_1.v
LP_IDLE_PROOF_MEMORY_MODEL = $(filter %/RM_IHPSG13_1P_512x64_c2_bm_bist.v,$(MACRO_MODELS))
LP_IDLE_PROOF_INPUTS = $(LP_SRC)/applied $(LP_IDLE_PROOF_SCRIPT) $(LP_IDLE_PROOF_ENV) $(LP_IDLE_PROOF_DESIGN) \
  $(LP_IDLE_PROOF_GATE_MODEL)

# The synchronizer at the top alone holds the partition's reset for two
# cycles after rst_n rises, so two covers every legal reset. One cycle
# leaves stale lane products behind, which the assertions catch.
LP_IDLE_PROOF_RESET_CYCLES := 2

# seconds for pdr, and for the whole run
LP_IDLE_PROOF_TIME := 600
LP_IDLE_PROOF_WALL := 900

.PHONY: lp-idle-proof lp-idle-proof-bad

# $(call idle_proof,RTL_DIR,OUT_DIR)
idle_proof = mkdir -p $2 && TMPDIR=/tmp YOSYS_MAX_THREADS=1 RTL_DIR=$(abspath $1) \
  DESIGN_FILE=$(LP_IDLE_PROOF_DESIGN) ENV_FILE=$(LP_IDLE_PROOF_ENV) GATE_MODEL=$(LP_IDLE_PROOF_GATE_MODEL) \
  MEMORY_MODEL=$(LP_IDLE_PROOF_MEMORY_MODEL) RESET_CYCLES=$(LP_IDLE_PROOF_RESET_CYCLES) \
  TIME_LIMIT=$(LP_IDLE_PROOF_TIME) OUT_DIR=$(abspath $2) \
  timeout $(LP_IDLE_PROOF_WALL) yosys -c $(LP_IDLE_PROOF_SCRIPT) > $2/proof.log 2>&1

lp-idle-proof: $(LP_IDLE_PROOF_INPUTS)
	$(call checked_run,$(IDLE_PROOF_SUMMARY),$(call idle_proof,$(LP_SRC)/rtl,$(LP_IDLE_PROOF_DIR)),\
	  $(LP_IDLE_PROOF_DIR)/proof.log)

# the filter active only in the cycle of an issue, as in lp-idle-bad
# Dropping the settle term alone is no use here: busy covers the fire bits and
# lane products, and the proof holds without it.
LP_IDLE_PROOF_BAD_DIR = $(LP_IDLE_PROOF_DIR)/bad

lp-idle-proof-bad: $(LP_IDLE_PROOF_INPUTS)
	rm -rf $(LP_IDLE_PROOF_BAD_DIR)/rtl
	@mkdir -p $(LP_IDLE_PROOF_BAD_DIR)
	cp -r $(LP_SRC)/rtl $(LP_IDLE_PROOF_BAD_DIR)/rtl
	sed -i "s/assign active = issue_valid | busy | (settle != '0);/assign active = issue_valid;/" \
	  $(LP_IDLE_PROOF_BAD_DIR)/rtl/trk_filter.sv
	@! cmp -s $(LP_SRC)/rtl/trk_filter.sv $(LP_IDLE_PROOF_BAD_DIR)/rtl/trk_filter.sv \
	  || (echo "$(IDLE_PROOF_SUMMARY): the planted fault no longer applies to $(LP_SRC)/rtl/trk_filter.sv"; false)
	$(call expect_failure,$(IDLE_PROOF_SUMMARY),$(call idle_proof,$(LP_IDLE_PROOF_BAD_DIR)/rtl,$(LP_IDLE_PROOF_BAD_DIR)),\
	  $(LP_IDLE_PROOF_BAD_DIR)/proof.log)
	@grep -q "^$(IDLE_PROOF_SUMMARY): FAIL, counterexample" $(LP_IDLE_PROOF_BAD_DIR)/proof.log \
	  || (echo "$(IDLE_PROOF_SUMMARY): the bad input failed without a counterexample"; false)
