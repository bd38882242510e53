# Release 1.2 is a functional ECO on release 1.1's routed databases. The
# patches in eco/ apply to a copy of the frozen sources, and the design files
# of the ECO sign-off configurations name that copy, so it stands at one
# place whatever BUILD is.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests
ECO_RTL_FILES := $(RTL_FILES:%=$(ECO_SRC)/%)

.PHONY: eco-src

$(ECO_SRC)/applied: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv tb/models/* model/*.py tests/*.py tests/cases/*)
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

eco-src: $(ECO_SRC)/applied
