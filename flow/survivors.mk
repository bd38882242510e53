# surviving partition mutants, each run in lockstep beside the unmutated partition
SURVIVOR_DIR = $(BUILD)/survivors
SURVIVOR_SUMMARY := lockstep
SURVIVOR_DESIGN := designs/trk_part.json
SURVIVOR_SCRIPT := tests/survivors/lockstep.py
SURVIVOR_BENCH := tests/survivors/trk_part_lockstep.sv tb/trk_tb.sv
SURVIVOR_THREADS := 4

# each survivor, and beside it changes to the same logic that the ports show
SURVIVORS := filter-t-q-saturation-bit15 obs-fifo-entry4-clock-inverted
SURVIVOR_CONTROLS := filter-t-q-write-bit15 recip-seed-zero-bit15 \
  obs-fifo-entry4-enable-stuck0 obs-fifo-out-clock-inverted

SURVIVOR_TARGETS := $(SURVIVORS:%=survivor-%)
SURVIVOR_CONTROL_TARGETS := $(SURVIVOR_CONTROLS:%=survivor-control-%)
.PHONY: survivors $(SURVIVOR_TARGETS) $(SURVIVOR_CONTROL_TARGETS)

# the bench's runs, named as sign-off names them (test=backpressure,seed=2)
SURVIVOR_RUNS = $(shell $(PYTHON_EXE) $(SURVIVOR_SCRIPT) runs $(SURVIVOR_DESIGN))
SURVIVOR_PERIOD = $(shell $(PYTHON_EXE) $(SURVIVOR_SCRIPT) period $(SURVIVOR_DESIGN))

# One simulation runs at a time on all of the threads.
survivors: $(SURVIVOR_TARGETS) $(SURVIVOR_CONTROL_TARGETS)
.NOTPARALLEL: survivors
survivors $(SURVIVOR_TARGETS) $(SURVIVOR_CONTROL_TARGETS): SIMULATION_THREADS = $(SURVIVOR_THREADS)

# $(call survivor_copy,MUTATION)
define survivor_copy
	@$(PYTHON_EXE) $(SURVIVOR_SCRIPT) copy $(SURVIVOR_DESIGN) tests/survivors/$1.patch $(SURVIVOR_DIR)/$1
	$(call file_list,$(SURVIVOR_DIR)/$1/bench.f,$(RTL_FILES) $(CELL_MODELS) $(MEMORY_MODELS) $(SURVIVOR_BENCH))
	@cat $(SURVIVOR_DIR)/$1/mutant.f >> $(SURVIVOR_DIR)/$1/bench.f
endef

# every run of the bench, then one verdict for them all
# $(call survivor_runs,MUTATION,ROLE)
survivor_runs = $(foreach run,$(SURVIVOR_RUNS),\
  $(call simulate,$(SURVIVOR_DIR)/$1/bench.f,trk_tb,$(SURVIVOR_DIR)/$1/$(run).log,\
  +$(subst $(comma), +,$(run)) +period_ns=$(SURVIVOR_PERIOD)); \
  printf "\nexit %s\n" $$? >> $(SURVIVOR_DIR)/$1/$(run).log;) \
  $(PYTHON_EXE) $(SURVIVOR_SCRIPT) verdict $2 tests/survivors/$1.patch $(SURVIVOR_DIR)/$1 $(SURVIVOR_RUNS) \
  > $(SURVIVOR_DIR)/$1/verdict.log 2>&1

$(SURVIVOR_TARGETS): survivor-%: tests/survivors/%.patch $(SURVIVOR_SCRIPT) $(SURVIVOR_BENCH) $(RTL_FILES)
	$(call survivor_copy,$*)
	$(call checked_run,$(SURVIVOR_SUMMARY),$(call survivor_runs,$*,survivor),$(SURVIVOR_DIR)/$*/verdict.log)

$(SURVIVOR_CONTROL_TARGETS): survivor-control-%: tests/survivors/%.patch $(SURVIVOR_SCRIPT) $(SURVIVOR_BENCH) $(RTL_FILES)
	$(call survivor_copy,$*)
	$(call expect_failure,$(SURVIVOR_SUMMARY),$(call survivor_runs,$*,control),$(SURVIVOR_DIR)/$*/verdict.log)
