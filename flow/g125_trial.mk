# 125 MHz trial on release 1.4's finished layouts, paths by class
# The rules name no layout file as a prerequisite, so that a trial never rebuilds one. The script
# fails on a missing input instead.
G125_TRIAL_DIR = $(BUILD)/g125_trial
G125_TRIAL_SUMMARY := path classes
G125_TRIAL_TABLE_SUMMARY := path class summary
G125_TRIAL_LEVELS := trk_part trk_top
G125_TRIAL_MODES := func shift
G125_TRIAL_THREADS := 4

G125_TRIAL_LAYOUT_trk_part = $(METAL_PART_DIR)
G125_TRIAL_LAYOUT_trk_top = $(METAL_TOP_DIR)
G125_TRIAL_LIBS_slow = $(STD_SLOW_LIB) $(MACRO_SLOW_LIBS)
G125_TRIAL_LIBS_typ = $(STD_TYP_LIB) $(MACRO_TYP_LIBS)
G125_TRIAL_LIBS_fast = $(STD_FAST_LIB) $(MACRO_FAST_LIBS)

# $(call g125_trial_session,LEVEL,MODE,CORNER,SPEF,FOLDER)
g125_trial_session = LEVEL=$1 MODE=$2 CORNER=$3 \
  DEF_FILE=$(abspath $(G125_TRIAL_LAYOUT_$1)/8_final.def) SPEF_FILE=$(abspath $4) \
  SDC_FILE=$(abspath $(G125_SDC_DIR)/$1.$2.sdc) LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
  LIBS="$(G125_TRIAL_LIBS_$3)" REPORT_DIR=$(abspath $5) \
  $(if $(filter trk_top,$1),PART_LEF=$(abspath $(METAL_PART_DIR)/final/trk_part.lef) \
    PART_LIB=$(abspath $(METAL_PART_DIR)/final/trk_part_$3.lib)) \
  timeout $(LAYOUT_WALL_S) openroad -exit -no_init -no_splash -threads $(G125_TRIAL_THREADS) \
  scripts/path_classes.tcl > $5/run.log 2>&1

# one session for each level, mode and corner
# $(call g125_trial_run,LEVEL,MODE,CORNER)
define g125_trial_run
g125-trial-$1-$2-$3:
	$$(call checked_run,$$(G125_TRIAL_SUMMARY),$$(call g125_trial_session,$1,$2,$3,\
	  $$(G125_TRIAL_LAYOUT_$1)/9_extract_$3.spef,$$(G125_TRIAL_DIR)/$1/$2.$3),$$(G125_TRIAL_DIR)/$1/$2.$3/run.log)
endef
g125_trial_runs = $(foreach mode,$(G125_TRIAL_MODES),$(PART_CORNERS:%=g125-trial-$1-$(mode)-%))
G125_TRIAL_RUNS := $(foreach level,$(G125_TRIAL_LEVELS),$(call g125_trial_runs,$(level)))
.PHONY: g125-trial g125-trial-bad $(G125_TRIAL_RUNS)

$(foreach level,$(G125_TRIAL_LEVELS),$(foreach mode,$(G125_TRIAL_MODES),$(foreach corner,$(PART_CORNERS),\
  $(eval $(call g125_trial_run,$(level),$(mode),$(corner))))))

# The sessions of each level run one after the other, so that even under make -j at most two
# sessions run at once.
define g125_trial_chain
$(if $(word 2,$1),$(word 2,$1): | $(word 1,$1)
$(call g125_trial_chain,$(wordlist 2,$(words $1),$1)))
endef
$(foreach level,$(G125_TRIAL_LEVELS),$(eval $(call g125_trial_chain,$(call g125_trial_runs,$(level)))))

# summary table
# $(call g125_trial_table,FOLDER,OUTPUT,LOG)
g125_trial_table = $(PYTHON_EXE) scripts/path_classes_summary.py --folder $1 --levels $(G125_TRIAL_LEVELS) \
  --modes $(G125_TRIAL_MODES) --corners $(PART_CORNERS) --output $2 > $3 2>&1

g125-trial: $(G125_TRIAL_RUNS)
	$(call checked_run,$(G125_TRIAL_TABLE_SUMMARY),$(call g125_trial_table,$(G125_TRIAL_DIR),\
	  $(G125_TRIAL_DIR)/summary.txt,$(G125_TRIAL_DIR)/summary.log),$(G125_TRIAL_DIR)/summary.log)
	@cat $(G125_TRIAL_DIR)/summary.txt

# The partition's slow parasitics lose their first net, a port net with loads. The summary's bad
# input is the trial's own reports with one class's failing count raised by one, so g125-trial
# must have run first.
G125_TRIAL_BAD_DIR = $(G125_TRIAL_DIR)/bad
G125_TRIAL_BAD_SPEF = $(G125_TRIAL_BAD_DIR)/spef/9_extract_slow.spef
G125_TRIAL_BAD_TABLE = $(G125_TRIAL_BAD_DIR)/reports/trk_part/func.slow/classes.tsv

g125-trial-bad:
	@mkdir -p $(dir $(G125_TRIAL_BAD_SPEF))
	awk '!done && /^\*D_NET / { skip = 1 } skip { if (/^\*END/) { skip = 0; done = 1 } next } { print }' \
	  $(METAL_PART_DIR)/9_extract_slow.spef > $(G125_TRIAL_BAD_SPEF)
	@! cmp -s $(METAL_PART_DIR)/9_extract_slow.spef $(G125_TRIAL_BAD_SPEF) \
	  || (echo "$(G125_TRIAL_SUMMARY): the planted fault no longer applies"; false)
	$(call expect_failure,$(G125_TRIAL_SUMMARY),$(call g125_trial_session,trk_part,func,slow,\
	  $(G125_TRIAL_BAD_SPEF),$(dir $(G125_TRIAL_BAD_SPEF))),$(dir $(G125_TRIAL_BAD_SPEF))run.log)
	rm -rf $(G125_TRIAL_BAD_DIR)/reports
	@mkdir -p $(G125_TRIAL_BAD_DIR)/reports
	cp -r $(G125_TRIAL_LEVELS:%=$(G125_TRIAL_DIR)/%) $(G125_TRIAL_BAD_DIR)/reports/
	awk 'BEGIN { FS = OFS = "\t" } $$1 == "other" { $$3 += 1 } { print }' \
	  $(G125_TRIAL_DIR)/trk_part/func.slow/classes.tsv > $(G125_TRIAL_BAD_TABLE)
	@! cmp -s $(G125_TRIAL_DIR)/trk_part/func.slow/classes.tsv $(G125_TRIAL_BAD_TABLE) \
	  || (echo "$(G125_TRIAL_TABLE_SUMMARY): the planted fault no longer applies"; false)
	$(call expect_failure,$(G125_TRIAL_TABLE_SUMMARY),$(call g125_trial_table,$(G125_TRIAL_BAD_DIR)/reports,\
	  $(G125_TRIAL_BAD_DIR)/summary.txt,$(G125_TRIAL_BAD_DIR)/summary.log),$(G125_TRIAL_BAD_DIR)/summary.log)
