ifndef PART_BACK_STAGES

PART_FINAL_DIR := $(PART_DIR)/final
PART_SHIFT_SDC := $(SDC_DIR)/trk_part.shift.sdc
PART_BACK_STAGES := 6_cts 7_route 8_final
PART_BACK_SHARED := $(OUTLINE_STAMP) flow/common/stage.tcl flow/common/corners.tcl flow/trk_part/settings.tcl \
  flow/trk_part/pin_order.txt \
  $(PART_SDC) $(PART_SHIFT_SDC) $(SDC_DIR)/trk_part.common.sdc $(TECH_DIR)/macros.mk
PART_SIGNOFF_OUT := $(BUILD)/signoff
PART_SIGNOFF_CONFIG ?= signoff/trk_part.toml

export STD_FAST_LIB STD_TYP_LIB MACRO_FAST_LIBS MACRO_TYP_LIBS

.PHONY: part-cts part-route part-final part-gds part-extract part-views part-handoff part-back-picture \
  part-final-check part-final-equivalence part-slack part-signoff clean-part-back

# stage inputs by content
$(PART_DIR)/stamps/6_cts.sum: $(PART_BACK_SHARED) flow/trk_part/cts.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(PART_DIR)/stamps/7_route.sum: $(PART_BACK_SHARED) flow/trk_part/route.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(PART_DIR)/stamps/8_final.sum: $(PART_BACK_SHARED) flow/trk_part/finish.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(PART_DIR)/stamps/views.sum: $(PART_BACK_SHARED) flow/trk_part/views.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

# stages
PART_FINAL_STAGE := $(addprefix $(PART_DIR)/8_final.,odb def v spef)
PART_BACK_FILES := $(PART_DIR)/6_cts.odb $(PART_DIR)/6_cts.def $(PART_DIR)/7_route.odb \
  $(PART_DIR)/7_route.def $(PART_FINAL_STAGE)
$(PART_BACK_FILES): export SDC_FILE := $(abspath $(PART_SDC))
$(PART_BACK_FILES): export SHIFT_SDC_FILE := $(abspath $(PART_SHIFT_SDC))
$(PART_BACK_FILES): export REPORT_DIR := $(abspath $(PART_DIR)/reports)

# On the ECO folders (ECO_MODE) the final database comes from the ECO stage,
# and a top built on a partition finished elsewhere (PART_FROZEN) takes it as
# it stands.
ifeq ($(ECO_MODE)$(PART_FROZEN),)
$(PART_DIR)/6_cts.odb $(PART_DIR)/6_cts.def &: $(PART_DIR)/5_place.odb $(PART_DIR)/stamps/6_cts.sum
	$(call layout_stage,flow/trk_part/cts.tcl,$(PART_DIR)/6_cts,$<)
	@cat $(PART_DIR)/reports/6_cts_summary.txt

$(PART_DIR)/7_route.odb $(PART_DIR)/7_route.def &: $(PART_DIR)/6_cts.odb $(PART_DIR)/stamps/7_route.sum
	$(call layout_stage,flow/trk_part/route.tcl,$(PART_DIR)/7_route,$<)
	@cat $(PART_DIR)/reports/7_route_summary.txt

$(PART_FINAL_STAGE) &: $(PART_DIR)/7_route.odb $(PART_DIR)/stamps/8_final.sum
	$(call layout_stage,flow/trk_part/finish.tcl,$(PART_DIR)/8_final,$<)
	@cat $(PART_DIR)/reports/8_final_summary.txt
endif

part-cts: $(PART_DIR)/6_cts.odb
part-route: $(PART_DIR)/7_route.odb
part-final: $(PART_DIR)/8_final.odb

# hand-off netlist and DEF, as written before extraction
$(PART_FINAL_DIR)/trk_part.def: $(PART_DIR)/8_final.def
	@mkdir -p $(@D)
	cp $< $@

$(PART_FINAL_DIR)/trk_part.v: $(PART_DIR)/8_final.v
	@mkdir -p $(@D)
	cp $< $@

# GDS: the routed DEF with the kit's cell and memory layouts
PART_CELL_GDS := $(STD_DIR)/gds/sg13g2_stdcell.gds
$(PART_FINAL_DIR)/trk_part.gds: $(PART_FINAL_DIR)/trk_part.def flow/common/gds_merge.py
	@mkdir -p $(PART_DIR)/logs
	klayout -b -zz -r flow/common/gds_merge.py \
	  -rd def_file=$< -rd gds_file=$@ -rd top_cell=trk_part \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" \
	  -rd cell_gds="$(PART_CELL_GDS) $(MACRO_GDS)" \
	  > $(PART_DIR)/logs/gds_merge.log 2>&1 || (tail -20 $(PART_DIR)/logs/gds_merge.log; false)
	@tail -3 $(PART_DIR)/logs/gds_merge.log

part-gds: $(PART_FINAL_DIR)/trk_part.gds

# parasitics of each corner, from the routed DEF
PART_CORNERS := slow typ fast
PART_SPEFS := $(PART_CORNERS:%=$(PART_DIR)/9_extract_%.spef)

$(PART_DIR)/stamps/9_extract.sum: flow/common/extract.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

# OpenROAD's own extraction, as sign-off runs it: the router's differs from it
# by up to 0.16 ns on a partition output path.
$(PART_SPEFS) &: $(PART_DIR)/8_final.def $(PART_DIR)/stamps/9_extract.sum
	@mkdir -p $(PART_DIR)/logs
	DEF_FILE=$< STAGE_OUTPUT=$(PART_DIR)/9_extract EXTRACT_LEFS="$(MACRO_LEFS)" \
	  timeout $(LAYOUT_WALL_S) openroad -exit -no_init -no_splash -threads $(TOOL_THREADS) \
	  -log $(PART_DIR)/logs/9_extract.log flow/common/extract.tcl > /dev/null \
	  || (tail -20 $(PART_DIR)/logs/9_extract.log; false)

part-extract: $(PART_SPEFS)

# abstract and timing views, one corner a session
PART_VIEWS := $(PART_FINAL_DIR)/trk_part.lef $(PART_CORNERS:%=$(PART_FINAL_DIR)/trk_part_%.lib)

$(PART_VIEWS): export SDC_FILE := $(abspath $(PART_SDC))
$(PART_VIEWS): export VIEW_DIR := $(abspath $(PART_FINAL_DIR))

$(PART_FINAL_DIR)/trk_part_%.lib: export VIEW_CORNER = $*
$(PART_FINAL_DIR)/trk_part_%.lib: export VIEW_KIND := liberty
$(PART_FINAL_DIR)/trk_part_%.lib: export VIEW_SPEF = $(abspath $(PART_DIR)/9_extract_$*.spef)
$(PART_FINAL_DIR)/trk_part_%.lib: $(PART_DIR)/8_final.odb $(PART_DIR)/9_extract_%.spef $(PART_DIR)/stamps/views.sum
	@mkdir -p $(@D)
	$(call layout_stage,flow/trk_part/views.tcl,$(PART_DIR)/9_views_$*,$<)

$(PART_FINAL_DIR)/trk_part.lef: export VIEW_KIND := abstract
$(PART_FINAL_DIR)/trk_part.lef: $(PART_DIR)/8_final.odb $(PART_DIR)/stamps/views.sum
	@mkdir -p $(@D)
	$(call layout_stage,flow/trk_part/views.tcl,$(PART_DIR)/9_views_abstract,$<)

part-views: $(PART_VIEWS)

part-handoff: $(PART_FINAL_DIR)/trk_part.def $(PART_FINAL_DIR)/trk_part.v \
  $(PART_FINAL_DIR)/trk_part.gds $(PART_VIEWS) $(PART_SPEFS) $(PART_DIR)/8_final.png

# picture of the routed partition
$(PART_DIR)/8_final.png: $(PART_DIR)/8_final.def flow/common/picture.tcl
	@mkdir -p $(PART_DIR)/logs
	DEF_FILE=$< IMAGE_FILE=$@ IMAGE_WIDTH=600 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -no_splash flow/common/picture.tcl > $(PART_DIR)/logs/final_picture.log 2>&1

part-back-picture: $(PART_DIR)/8_final.png

# floorplan and scan targets on the routed database
part-final-check: $(PART_DIR)/8_final.def
	DEF_FILE=$< SETTINGS=flow/trk_part/settings.tcl STAGE=routed \
	  openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

# routed netlist against the RTL
$(PART_DIR)/equivalence_final/proved: $(PART_DIR)/8_final.v $(SYNTH_DIR)/trk_part/trk_part.v \
  tools/equivalence.yaml.in tools/drop_port.tcl
	$(call prove_netlist,trk_part,$(PART_DIR)/8_final.v,$(PART_DIR)/equivalence_final,$(SYNTH_DIR)/trk_part/stages,clk)
	@touch $@

part-final-equivalence: $(PART_DIR)/equivalence_final/proved

# sign-off of the partition: slack and limits between layouts, then the whole run
part-slack: part-handoff
	signoff run $(PART_SIGNOFF_CONFIG) --only slack,electrical -j $(TOOL_THREADS) -D build=$(BUILD) \
	  --out $(PART_SIGNOFF_OUT)/part_slack

part-signoff: part-handoff
	signoff run $(PART_SIGNOFF_CONFIG) -j $(TOOL_THREADS) -D build=$(BUILD) --out $(SIGNOFF_DIR)/trk_part $(SIGNOFF_FLAGS)

clean-part-back:
	rm -rf $(PART_BACK_STAGES:%=$(PART_DIR)/%.*) $(PART_BACK_STAGES:%=$(PART_DIR)/stamps/%.sum) \
	  $(PART_DIR)/stamps/views.sum $(PART_DIR)/stamps/9_extract.sum $(PART_SPEFS) $(PART_FINAL_DIR)

endif
