TOP_DIR := $(BUILD)/trk_top
TOP_NETLIST := $(SYNTH_DIR)/trk_top/trk_top.v
TOP_SDC := $(SDC_DIR)/trk_top.func.sdc

# partition views
# The routed partition's views serve once they exist. Until then views of the
# placed partition stand in for them.
PART_FINAL_LEF := $(PART_DIR)/final/trk_part.lef
PART_FINAL_LIB := $(PART_DIR)/final/trk_part_slow.lib
ifneq ($(wildcard $(PART_FINAL_LEF)),)
TOP_PART_LEF := $(PART_FINAL_LEF)
TOP_PART_LIB := $(PART_FINAL_LIB)
else
TOP_PART_LEF := $(TOP_DIR)/partition/trk_part.lef
TOP_PART_LIB := $(TOP_DIR)/partition/trk_part_slow.lib
endif

$(TOP_DIR)/partition/trk_part.lef $(TOP_DIR)/partition/trk_part_slow.lib: export SDC_FILE := $(abspath $(PART_SDC))
$(TOP_DIR)/partition/trk_part.lef $(TOP_DIR)/partition/trk_part_slow.lib &: $(PART_DIR)/5_place.odb \
  flow/trk_top/partition_views.tcl flow/common/stage.tcl $(PART_SDC) $(SDC_DIR)/trk_part.common.sdc
	$(call layout_stage,flow/trk_top/partition_views.tcl,$(TOP_DIR)/partition/trk_part,$(abspath $<))

TOP_COMMON_INPUTS := $(OUTLINE_STAMP) flow/common/stage.tcl flow/trk_top/settings.tcl $(TOP_SDC) \
  $(SDC_DIR)/trk_top.common.sdc $(TECH_DIR)/macros.mk $(TOP_PART_LEF) $(TOP_PART_LIB)
TOP_STAGES := 1_floorplan 2_macros 3_pins 4_grid 5_place

.PHONY: top-floorplan top-place top-early part-early clean-top

# stage inputs by content
$(TOP_DIR)/stamps/1_floorplan.sum: $(TOP_NETLIST) $(TOP_COMMON_INPUTS) flow/trk_top/floorplan.tcl \
  flow/common/tracks.tcl $(SCAN_SWAP_SCRIPT) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/stamps/2_macros.sum: $(TOP_COMMON_INPUTS) flow/trk_top/macros.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/stamps/3_pins.sum: $(TOP_COMMON_INPUTS) flow/trk_top/pins.tcl flow/trk_top/pin_order.txt FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/stamps/4_grid.sum: $(TOP_COMMON_INPUTS) flow/trk_top/grid.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/stamps/5_place.sum: $(TOP_COMMON_INPUTS) flow/trk_top/place.tcl $(SCAN_STITCH_SCRIPT) FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

# stages
$(TOP_STAGES:%=$(TOP_DIR)/%.odb): export NETLIST := $(abspath $(TOP_NETLIST))
$(TOP_STAGES:%=$(TOP_DIR)/%.odb): export SDC_FILE := $(abspath $(TOP_SDC))
$(TOP_STAGES:%=$(TOP_DIR)/%.odb): export PART_LEF := $(abspath $(TOP_PART_LEF))
$(TOP_STAGES:%=$(TOP_DIR)/%.odb): export PART_LIB := $(abspath $(TOP_PART_LIB))
$(TOP_STAGES:%=$(TOP_DIR)/%.odb): export SCAN_SWAP_SCRIPT := $(abspath $(SCAN_SWAP_SCRIPT))
$(TOP_STAGES:%=$(TOP_DIR)/%.odb): export SCAN_STITCH_SCRIPT := $(abspath $(SCAN_STITCH_SCRIPT))
$(TOP_STAGES:%=$(TOP_DIR)/%.odb): export REPORT_DIR := $(abspath $(TOP_DIR)/reports)

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/stamps/1_floorplan.sum
	$(call layout_stage,flow/trk_top/floorplan.tcl,$(TOP_DIR)/1_floorplan,)

$(TOP_DIR)/2_macros.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_DIR)/stamps/2_macros.sum
	$(call layout_stage,flow/trk_top/macros.tcl,$(TOP_DIR)/2_macros,$<)

$(TOP_DIR)/3_pins.odb: $(TOP_DIR)/2_macros.odb $(TOP_DIR)/stamps/3_pins.sum
	$(call layout_stage,flow/trk_top/pins.tcl,$(TOP_DIR)/3_pins,$<)

$(TOP_DIR)/4_grid.odb: $(TOP_DIR)/3_pins.odb $(TOP_DIR)/stamps/4_grid.sum
	$(call layout_stage,flow/trk_top/grid.tcl,$(TOP_DIR)/4_grid,$<)

$(TOP_DIR)/5_place.odb: $(TOP_DIR)/4_grid.odb $(TOP_DIR)/stamps/5_place.sum
	$(call layout_stage,flow/trk_top/place.tcl,$(TOP_DIR)/5_place,$<)
	@cat $(TOP_DIR)/reports/5_place_summary.txt

$(TOP_DIR)/5_place.def $(TOP_DIR)/5_place.v: $(TOP_DIR)/5_place.odb

top-floorplan: $(TOP_DIR)/4_grid.odb
top-place: $(TOP_DIR)/5_place.odb

# constraints and placement of each level before routing
top-early: $(TOP_DIR)/5_place.def
	signoff run signoff/trk_top.toml --early $< -D build=$(BUILD) --out $(BUILD)/signoff/trk_top.early

part-early: $(PART_DIR)/5_place.def
	signoff run signoff/trk_part.toml --early $< -D build=$(BUILD) --out $(BUILD)/signoff/trk_part.early

clean-top:
	rm -rf $(TOP_DIR)/stamps $(TOP_STAGES:%=$(TOP_DIR)/%.*) $(TOP_DIR)/partition
