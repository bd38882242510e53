# antenna ratios with each diode counted only from the metal that joins it
# The kit's antenna deck credits a diode to every layer of its net, also to the
# lower metals that were etched before a higher metal joined the diode. The
# partitions' input diodes and the gates that their outputs drive are joined at
# the top, often only by a higher metal, so the deck and the sign-off antenna
# check pass such nets. This check runs the kit's deck, rewritten at run time
# so that a diode excuses only the layers from the one that joins it, on the
# top's merged GDS, and passes only on a whole report without markers.
ANTENNA_DIR = $(CHECK_DIR)/antenna
ANTENNA_SUMMARY := strict antennas
ANTENNA_KIT_DECK = $(PDK_DIR)/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
ANTENNA_DECK = $(ANTENNA_DIR)/antenna_strict.drc
ANTENNA_GDS = $(TOP_DIR)/final/trk_top.gds
ANTENNA_BAD_GDS = $(ANTENNA_DIR)/bad/antenna_bad.gds

.PHONY: check-antennas check-antennas-bad

# $(call antenna_run,GDS,TOP_CELL,FOLDER)
antenna_run = klayout -b -r $(abspath $(ANTENNA_DECK)) -rd input=$(abspath $1) -rd topcell=$2 \
  -rd report=$(abspath $3/report.lyrdb) > $3/deck.log 2>&1 \
  && $(PYTHON_EXE) scripts/antenna_markers.py $3/report.lyrdb $2 > $3/check.log 2>&1; \
  status=$$?; cat $3/check.log 2>/dev/null >> $3/antenna.log; exit $$status

# The three rewrites must each apply once, or the deck has changed.
$(ANTENNA_DECK): $(ANTENNA_KIT_DECK)
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/' \
	  -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(dir $<)'|" $< > $@.part
	@test "$$(grep -c "put('has_diode', 0)" $@.part)" = 1 \
	  && test "$$(grep -c '{ "d" => diode, var =>' $@.part)" = 1 \
	  && test "$$(grep -c "area(d) > 0.16 ? 0 : area(#{var})" $@.part)" = 1 \
	  && test "$$(grep -c "^script_dir = '$(dir $<)'" $@.part)" = 1 \
	  || (echo "$(ANTENNA_SUMMARY): FAIL, the kit's antenna deck no longer takes the rewrite"; rm -f $@.part; false)
	@mv $@.part $@

check-antennas: $(ANTENNA_DECK) $(ANTENNA_GDS)
	@rm -rf $(ANTENNA_DIR)/trk_top && mkdir -p $(ANTENNA_DIR)/trk_top
	$(call checked_run,$(ANTENNA_SUMMARY),($(call antenna_run,$(ANTENNA_GDS),trk_top,$(ANTENNA_DIR)/trk_top)),\
	  $(ANTENNA_DIR)/trk_top/antenna.log)

# an inverter's input on a long Metal2 wire, with a diode joined only by
# Metal3: the kit's deck as it stands passes it
check-antennas-bad: $(ANTENNA_DECK) scripts/antenna_bad_gds.py
	@rm -rf $(ANTENNA_DIR)/bad && mkdir -p $(ANTENNA_DIR)/bad
	klayout -b -zz -r scripts/antenna_bad_gds.py -rd cell_gds=$(PART_CELL_GDS) -rd output=$(ANTENNA_BAD_GDS) \
	  > $(ANTENNA_DIR)/bad/layout.log 2>&1 || (cat $(ANTENNA_DIR)/bad/layout.log; false)
	$(call expect_failure,$(ANTENNA_SUMMARY),($(call antenna_run,$(ANTENNA_BAD_GDS),antenna_bad,$(ANTENNA_DIR)/bad)),\
	  $(ANTENNA_DIR)/bad/antenna.log)
	@grep -q "^$(ANTENNA_SUMMARY): FAIL, .* markers in antenna_bad: .*Ant.b_Metal2" $(ANTENNA_DIR)/bad/antenna.log \
	  || (echo "$(ANTENNA_SUMMARY): the bad input failed for another reason"; false)
