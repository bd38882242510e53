# power on the receiver's duty
# Each measurement is sign-off's power check alone, run on a configuration
# that names the epoch run of the testbench (signoff/trk_LEVEL_RELEASE_epoch.toml)
# and one window of it, with the routed layout's typical parasitics. The
# sustained workload's figures are those of the release's own sign-off run.
# Releases 1.4 and 1.6 are measured the same way.
POWER_DIR = $(BUILD)/power
POWER_SUMMARY := power breakdown
POWER_TARGETS_SUMMARY := power targets
POWER_WINDOWS := epochs busy idle
POWER_RELEASES := 1.4 1.6

# The windows of the epoch run are in signoff/epoch, one file each.
power_config_1.4 = signoff/trk_$1_metal_epoch.toml
power_config_1.6 = signoff/trk_$1_lp_epoch.toml
power_layouts_1.4 = $(METAL_PART_DIR)/final/trk_part.def $(METAL_TOP_DIR)/final/trk_top.def
power_layouts_1.6 = $(LP_PART_DIR)/final/trk_part.def $(LP_TOP_DIR)/final/trk_top.def
power_sustained_1.4 = $(METAL_SIGNOFF_DIR)/trk_$1
power_sustained_1.6 = $(LP_SIGNOFF_DIR)/trk_$1

.PHONY: power power-measure power-breakdown power-targets power-bad \
  $(POWER_RELEASES:%=power-measure-%)

# $(call power_run,RELEASE,WINDOW)
# The top counts each partition with the partition's power in the same window,
# which a generated include gives it as power.macro_mw.
define power_run
$(POWER_DIR)/$1/trk_part_$2/report.json: $(LP_SRC)/applied $(call power_config_$1,part) signoff/epoch/$2.toml
	@test -f $(word 1,$(power_layouts_$1)) || (echo "no layout of release $1: $(word 1,$(power_layouts_$1))"; false)
	@mkdir -p $$(@D)
	signoff run $(call power_config_$1,part) --only power -D build=$(BUILD) -D window=$2 \
	  --out $$(@D) > $$(@D).log 2>&1 || (tail -5 $$(@D).log; false)
	@tail -1 $$(@D).log

$(POWER_DIR)/$1/trk_part_$2.toml: $(POWER_DIR)/$1/trk_part_$2/report.json scripts/power_macro.py
	$(PYTHON_EXE) scripts/power_macro.py trk_part $$< > $$@.part && mv $$@.part $$@

$(POWER_DIR)/$1/trk_top_$2/report.json: $(POWER_DIR)/$1/trk_part_$2.toml $(call power_config_$1,top) signoff/epoch/$2.toml
	@test -f $(word 2,$(power_layouts_$1)) || (echo "no layout of release $1: $(word 2,$(power_layouts_$1))"; false)
	@mkdir -p $$(@D)
	signoff run $(call power_config_$1,top) --only power -D build=$(BUILD) -D window=$2 \
	  -D part_power=$$< --out $$(@D) > $$(@D).log 2>&1 || (tail -5 $$(@D).log; false)
	@tail -1 $$(@D).log
endef

$(foreach release,$(POWER_RELEASES),$(foreach window,$(POWER_WINDOWS),$(eval $(call power_run,$(release),$(window)))))

power_reports = $(foreach window,$(POWER_WINDOWS),$(POWER_DIR)/$1/trk_$2_$(window)/report.json)

$(foreach release,$(POWER_RELEASES),$(eval power-measure-$(release): \
  $(call power_reports,$(release),part) $(call power_reports,$(release),top)))

# The measurements run side by side, a partition's window with one core.
POWER_JOBS := 6

power-measure:
	$(MAKE) --no-print-directory -j $(POWER_JOBS) $(POWER_RELEASES:%=power-measure-%)

# $(call power_labels,LEVEL)
power_labels = $(foreach release,$(POWER_RELEASES),--run $(release):sustained=$(call power_sustained_$(release),$1) \
  $(foreach window,$(POWER_WINDOWS),--run $(release):$(window)=$(POWER_DIR)/$(release)/trk_$1_$(window)))

# $(call power_breakdown,LEVEL)
power_breakdown = $(PYTHON_EXE) scripts/power_breakdown.py $(call power_labels,$1) \
  --output $(POWER_DIR)/breakdown_trk_$1.txt > $(POWER_DIR)/breakdown_trk_$1.log 2>&1

power-breakdown: power-measure
	$(call checked_run,$(POWER_SUMMARY),$(call power_breakdown,part),$(POWER_DIR)/breakdown_trk_part.log)
	$(call checked_run,$(POWER_SUMMARY),$(call power_breakdown,top),$(POWER_DIR)/breakdown_trk_top.log)

# On the epoch run each level takes at least 30% less than release 1.4, the
# top with its partitions, and on the sustained workload no more.
power_target = --target trk_$1:$2=$(call power_$2_report,1.4,$1),$(call power_$2_report,1.6,$1),$3
power_epochs_report = $(POWER_DIR)/$1/trk_$2_epochs/report.json
power_sustained_report = $(call power_sustained_$1,$2)/report.json

power-targets: power-measure
	$(call checked_run,$(POWER_TARGETS_SUMMARY),$(PYTHON_EXE) scripts/power_targets.py \
	  $(call power_target,part,epochs,0.70) $(call power_target,top,epochs,0.70) \
	  $(call power_target,part,sustained,1.00) $(call power_target,top,sustained,1.00) \
	  > $(POWER_DIR)/targets.log 2>&1,$(POWER_DIR)/targets.log)

power: power-breakdown power-targets

# bad inputs: a table line cut short, and release 1.4's epoch power as its own target at 70%
POWER_BAD_DIR = $(POWER_DIR)/bad

power-bad: power-measure
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)
	cp -r $(POWER_DIR)/1.4/trk_part_epochs $(POWER_BAD_DIR)/trk_part_epochs
	sed -i '100s/\t[^\t]*$$//' $(POWER_BAD_DIR)/trk_part_epochs/power/instances.tsv
	$(call expect_failure,$(POWER_SUMMARY),$(PYTHON_EXE) scripts/power_breakdown.py \
	  --run bad=$(POWER_BAD_DIR)/trk_part_epochs > $(POWER_BAD_DIR)/breakdown.log 2>&1,$(POWER_BAD_DIR)/breakdown.log)
	$(call expect_failure,$(POWER_TARGETS_SUMMARY),$(PYTHON_EXE) scripts/power_targets.py \
	  --target trk_part:epochs=$(call power_epochs_report,1.4,part)$(comma)$(call power_epochs_report,1.4,part)$(comma)0.70 \
	  > $(POWER_BAD_DIR)/targets.log 2>&1,$(POWER_BAD_DIR)/targets.log)
