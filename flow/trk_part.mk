PART_DIR := $(BUILD)/trk_part
PART_NETLIST := $(SYNTH_DIR)/trk_part/trk_part.v
PART_SDC := $(SDC_DIR)/trk_part.func.sdc
SCAN_SWAP_SCRIPT := flow/common/scan_swap.tcl
SCAN_STITCH_SCRIPT := flow/common/scan_stitch.tcl

PART_SHARED := $(OUTLINE_STAMP) flow/common/stage.tcl flow/trk_part/settings.tcl flow/trk_part/pin_order.txt $(PART_SDC) \
  $(SDC_DIR)/trk_part.common.sdc $(TECH_DIR)/macros.mk
PART_STAGES := 1_floorplan 2_macros 3_pins 4_grid 5_place

.PHONY: part-floorplan part-place part-equivalence part-inventory part-check part-picture clean-part

# stage inputs by content
$(PART_DIR)/stamps/1_floorplan.sum: $(PART_NETLIST) $(PART_SHARED) flow/trk_part/floorplan.tcl \
  flow/common/tracks.tcl $(SCAN_SWAP_SCRIPT) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(PART_DIR)/stamps/2_macros.sum: $(PART_SHARED) flow/trk_part/macros.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(PART_DIR)/stamps/3_pins.sum: $(PART_SHARED) flow/trk_part/pins.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(PART_DIR)/stamps/4_grid.sum: $(PART_SHARED) flow/trk_part/grid.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(PART_DIR)/stamps/5_place.sum: $(PART_SHARED) flow/trk_part/place.tcl $(SCAN_STITCH_SCRIPT) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

# stages
$(PART_STAGES:%=$(PART_DIR)/%.odb): export NETLIST := $(abspath $(PART_NETLIST))
$(PART_STAGES:%=$(PART_DIR)/%.odb): export SDC_FILE := $(abspath $(PART_SDC))
$(PART_STAGES:%=$(PART_DIR)/%.odb): export SCAN_SWAP_SCRIPT := $(abspath $(SCAN_SWAP_SCRIPT))
$(PART_STAGES:%=$(PART_DIR)/%.odb): export SCAN_STITCH_SCRIPT := $(abspath $(SCAN_STITCH_SCRIPT))
$(PART_STAGES:%=$(PART_DIR)/%.odb): export REPORT_DIR := $(abspath $(PART_DIR)/reports)

$(PART_DIR)/1_floorplan.odb: $(PART_DIR)/stamps/1_floorplan.sum
	$(call layout_stage,flow/trk_part/floorplan.tcl,$(PART_DIR)/1_floorplan,)

$(PART_DIR)/2_macros.odb: $(PART_DIR)/1_floorplan.odb $(PART_DIR)/stamps/2_macros.sum
	$(call layout_stage,flow/trk_part/macros.tcl,$(PART_DIR)/2_macros,$<)

$(PART_DIR)/3_pins.odb: $(PART_DIR)/2_macros.odb $(PART_DIR)/stamps/3_pins.sum
	$(call layout_stage,flow/trk_part/pins.tcl,$(PART_DIR)/3_pins,$<)

$(PART_DIR)/4_grid.odb: $(PART_DIR)/3_pins.odb $(PART_DIR)/stamps/4_grid.sum
	$(call layout_stage,flow/trk_part/grid.tcl,$(PART_DIR)/4_grid,$<)

$(PART_DIR)/5_place.odb: $(PART_DIR)/4_grid.odb $(PART_DIR)/stamps/5_place.sum
	$(call layout_stage,flow/trk_part/place.tcl,$(PART_DIR)/5_place,$<)
	@cat $(PART_DIR)/reports/5_place_summary.txt

$(PART_DIR)/5_place.def $(PART_DIR)/5_place.v: $(PART_DIR)/5_place.odb

part-floorplan: $(PART_DIR)/4_grid.odb
part-place: $(PART_DIR)/5_place.odb

# placed netlist against the RTL
$(PART_DIR)/equivalence/proved: $(PART_DIR)/5_place.v $(SYNTH_DIR)/trk_part/trk_part.v \
  tools/equivalence.yaml.in tools/drop_port.tcl
	$(call prove_netlist,trk_part,$(PART_DIR)/5_place.v,$(PART_DIR)/equivalence,$(SYNTH_DIR)/trk_part/stages,clk)
	@touch $@

part-equivalence: $(PART_DIR)/equivalence/proved

# memories of the placed netlist
part-inventory: $(PART_DIR)/5_place.v
	tclsh scripts/mem_inventory.tcl $<

# floorplan and scan targets on the placed database
part-check: $(PART_DIR)/5_place.def
	DEF_FILE=$< SETTINGS=flow/trk_part/settings.tcl STAGE=placed \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

clean-part:
	rm -rf $(PART_DIR)/stamps $(PART_STAGES:%=$(PART_DIR)/%.*) $(PART_DIR)/equivalence

# layout picture of the placed partition
$(PART_DIR)/5_place.png: $(PART_DIR)/5_place.def flow/common/picture.tcl
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/common/picture.tcl > $(PART_DIR)/logs/picture.log 2>&1

part-picture: $(PART_DIR)/5_place.png
