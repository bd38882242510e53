ifndef TOP_BACK_STAGES

TOP_FINAL_DIR := $(TOP_DIR)/final
TOP_SHIFT_SDC := $(SDC_DIR)/trk_top.shift.sdc
TOP_BACK_STAGES := 6_cts 7_route 8_final
TOP_PART_VIEW_DIR := $(PART_DIR)/final
TOP_BACK_SHARED := $(OUTLINE_STAMP) flow/common/stage.tcl flow/common/corners.tcl flow/trk_top/settings.tcl \
  $(TOP_SDC) $(TOP_SHIFT_SDC) $(SDC_DIR)/trk_top.common.sdc $(TECH_DIR)/macros.mk \
  $(TOP_PART_VIEW_DIR)/trk_part_slow.lib $(TOP_PART_VIEW_DIR)/trk_part_fast.lib
TOP_SIGNOFF_OUT := $(BUILD)/signoff
TOP_SIGNOFF_CONFIG ?= signoff/trk_top.toml

export STD_FAST_LIB STD_TYP_LIB MACRO_FAST_LIBS MACRO_TYP_LIBS

.PHONY: top-cts top-route top-final top-gds top-extract top-views top-handoff top-back-picture \
  top-slack top-signoff top-extra-drc top-final-equivalence clean-top-back

# stage inputs by content
$(TOP_DIR)/stamps/6_cts.sum: $(TOP_BACK_SHARED) flow/trk_top/cts.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/stamps/7_route.sum: $(TOP_BACK_SHARED) flow/trk_top/route.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_DIR)/stamps/8_final.sum: $(TOP_BACK_SHARED) flow/trk_top/finish.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

# stages
# The partitions are timed by their routed views, one per corner, which join
# the memories' views for these stages alone.
$(TOP_BACK_STAGES:%=$(TOP_DIR)/%.odb): export SDC_FILE := $(abspath $(TOP_SDC))
$(TOP_BACK_STAGES:%=$(TOP_DIR)/%.odb): export SHIFT_SDC_FILE := $(abspath $(TOP_SHIFT_SDC))
$(TOP_BACK_STAGES:%=$(TOP_DIR)/%.odb): export REPORT_DIR := $(abspath $(TOP_DIR)/reports)
$(TOP_BACK_STAGES:%=$(TOP_DIR)/%.odb): private export MACRO_SLOW_LIBS := $(MACRO_SLOW_LIBS) \
  $(abspath $(TOP_PART_VIEW_DIR)/trk_part_slow.lib)
$(TOP_BACK_STAGES:%=$(TOP_DIR)/%.odb): private export MACRO_FAST_LIBS := $(MACRO_FAST_LIBS) \
  $(abspath $(TOP_PART_VIEW_DIR)/trk_part_fast.lib)

# On the ECO folders (ECO_MODE) the final database comes from the ECO stage.
ifndef ECO_MODE
$(TOP_DIR)/6_cts.odb: $(TOP_DIR)/5_place.odb $(TOP_DIR)/stamps/6_cts.sum
	$(call layout_stage,flow/trk_top/cts.tcl,$(TOP_DIR)/6_cts,$<)
	@cat $(TOP_DIR)/reports/6_cts_summary.txt

$(TOP_DIR)/7_route.odb: $(TOP_DIR)/6_cts.odb $(TOP_DIR)/stamps/7_route.sum
	$(call layout_stage,flow/trk_top/route.tcl,$(TOP_DIR)/7_route,$<)
	@cat $(TOP_DIR)/reports/7_route_summary.txt

$(TOP_DIR)/8_final.odb: $(TOP_DIR)/7_route.odb $(TOP_DIR)/stamps/8_final.sum
	$(call layout_stage,flow/trk_top/finish.tcl,$(TOP_DIR)/8_final,$<)
	@cat $(TOP_DIR)/reports/8_final_summary.txt
endif

$(TOP_DIR)/6_cts.def: $(TOP_DIR)/6_cts.odb
$(TOP_DIR)/7_route.def: $(TOP_DIR)/7_route.odb
ifndef ECO_MODE
$(TOP_DIR)/8_final.def $(TOP_DIR)/8_final.v $(TOP_DIR)/8_final.spef: $(TOP_DIR)/8_final.odb
endif

top-cts: $(TOP_DIR)/6_cts.odb
top-route: $(TOP_DIR)/7_route.odb
top-final: $(TOP_DIR)/8_final.odb

# hand-off netlist and DEF, as written before extraction
# The copies follow the database, since make keeps the time stamp that it
# read of a file that comes out of another rule's recipe.
$(TOP_FINAL_DIR)/trk_top.def: $(TOP_DIR)/8_final.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/8_final.def $@

$(TOP_FINAL_DIR)/trk_top.v: $(TOP_DIR)/8_final.odb
	@mkdir -p $(@D)
	cp $(TOP_DIR)/8_final.v $@

# GDS: the routed DEF with the partition's GDS and the kit's cell and memory layouts
TOP_CELL_GDS := $(STD_DIR)/gds/sg13g2_stdcell.gds
$(TOP_FINAL_DIR)/trk_top.gds: $(TOP_FINAL_DIR)/trk_top.def $(TOP_PART_VIEW_DIR)/trk_part.gds \
  $(TOP_PART_VIEW_DIR)/trk_part.lef flow/common/gds_merge.py
	@mkdir -p $(TOP_DIR)/logs
	klayout -b -zz -r flow/common/gds_merge.py \
	  -rd def_file=$< -rd gds_file=$@ -rd top_cell=trk_top \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lef_files="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(TOP_PART_VIEW_DIR)/trk_part.lef" \
	  -rd cell_gds="$(TOP_CELL_GDS) $(MACRO_GDS) $(TOP_PART_VIEW_DIR)/trk_part.gds" \
	  > $(TOP_DIR)/logs/gds_merge.log 2>&1 || (tail -20 $(TOP_DIR)/logs/gds_merge.log; false)
	@tail -3 $(TOP_DIR)/logs/gds_merge.log

top-gds: $(TOP_FINAL_DIR)/trk_top.gds

# picture of the routed top
$(TOP_DIR)/8_final.png: $(TOP_DIR)/8_final.odb flow/common/picture.tcl
	@mkdir -p $(TOP_DIR)/logs
	DEF_FILE=$(TOP_DIR)/8_final.def IMAGE_FILE=$@ IMAGE_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  MACRO_LEFS="$(MACRO_LEFS) $(abspath $(TOP_PART_VIEW_DIR)/trk_part.lef)" \
	  openroad -exit -no_init -no_splash flow/common/picture.tcl > $(TOP_DIR)/logs/final_picture.log 2>&1

top-back-picture: $(TOP_DIR)/8_final.png

# parasitics of each corner, from the routed DEF
TOP_CORNERS := slow typ fast
TOP_SPEFS := $(TOP_CORNERS:%=$(TOP_DIR)/9_extract_%.spef)

$(TOP_DIR)/stamps/9_extract.sum: flow/common/extract.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

# OpenROAD's own extraction, as sign-off runs it: the router's differs from it
# by up to 0.16 ns on a partition output path.
$(TOP_SPEFS) &: $(TOP_DIR)/8_final.def $(TOP_PART_VIEW_DIR)/trk_part.lef $(TOP_DIR)/stamps/9_extract.sum
	@mkdir -p $(TOP_DIR)/logs
	DEF_FILE=$< STAGE_OUTPUT=$(TOP_DIR)/9_extract EXTRACT_LEFS="$(MACRO_LEFS) $(abspath $(TOP_PART_VIEW_DIR)/trk_part.lef)" \
	  timeout $(LAYOUT_WALL_S) openroad -exit -no_init -no_splash -threads $(TOOL_THREADS) \
	  -log $(TOP_DIR)/logs/9_extract.log flow/common/extract.tcl > /dev/null \
	  || (tail -20 $(TOP_DIR)/logs/9_extract.log; false)

top-extract: $(TOP_SPEFS)

# abstract and timing views, one corner a session
# Each corner's view times the partitions by their own view of that corner.
TOP_VIEW_SDC := $(TOP_SDC)
TOP_VIEWS := $(TOP_FINAL_DIR)/trk_top.lef $(TOP_CORNERS:%=$(TOP_FINAL_DIR)/trk_top_%.lib)

$(TOP_DIR)/stamps/views.sum: $(TOP_BACK_SHARED) $(TOP_VIEW_SDC) flow/trk_top/views.tcl FORCE
	$(call content_stamp,$(filter-out FORCE,$^))

$(TOP_VIEWS): export SDC_FILE := $(abspath $(TOP_VIEW_SDC))
$(TOP_VIEWS): export VIEW_DIR := $(abspath $(TOP_FINAL_DIR))

$(TOP_FINAL_DIR)/trk_top_%.lib: export VIEW_CORNER = $*
$(TOP_FINAL_DIR)/trk_top_%.lib: export VIEW_KIND := liberty
$(TOP_FINAL_DIR)/trk_top_%.lib: export VIEW_SPEF = $(abspath $(TOP_DIR)/9_extract_$*.spef)
$(TOP_FINAL_DIR)/trk_top_%.lib: export PART_LIB = $(abspath $(TOP_PART_VIEW_DIR)/trk_part_$*.lib)
$(TOP_FINAL_DIR)/trk_top_%.lib: $(TOP_DIR)/8_final.odb $(TOP_DIR)/9_extract_%.spef \
  $(TOP_PART_VIEW_DIR)/trk_part_%.lib $(TOP_DIR)/stamps/views.sum
	@mkdir -p $(@D)
	$(call layout_stage,flow/trk_top/views.tcl,$(TOP_DIR)/9_views_$*,$<)

$(TOP_FINAL_DIR)/trk_top.lef: export VIEW_KIND := abstract
$(TOP_FINAL_DIR)/trk_top.lef: $(TOP_DIR)/8_final.odb $(TOP_DIR)/stamps/views.sum
	@mkdir -p $(@D)
	$(call layout_stage,flow/trk_top/views.tcl,$(TOP_DIR)/9_views_abstract,$<)

top-views: $(TOP_VIEWS)

top-handoff: $(TOP_FINAL_DIR)/trk_top.def $(TOP_FINAL_DIR)/trk_top.v $(TOP_FINAL_DIR)/trk_top.gds \
  $(TOP_VIEWS) $(TOP_SPEFS) $(TOP_DIR)/8_final.png

# sign-off of the top: slack and limits between layouts, then the whole run
# routed netlist against the RTL, the partitions compared at their pins
$(TOP_DIR)/equivalence_final/proved: $(TOP_DIR)/8_final.v $(SYNTH_DIR)/trk_top/trk_top.v \
  tools/equivalence.yaml.in tools/drop_port.tcl
	$(call prove_netlist,trk_top,$(TOP_DIR)/8_final.v,$(TOP_DIR)/equivalence_final,$(SYNTH_DIR)/trk_top/stages,clk pclk,trk_part)
	@touch $@

top-final-equivalence: $(TOP_DIR)/equivalence_final/proved

top-slack: top-handoff
	signoff run $(TOP_SIGNOFF_CONFIG) --only slack,electrical -j $(TOOL_THREADS) -D build=$(BUILD) \
	  --out $(TOP_SIGNOFF_OUT)/top_slack

top-signoff: top-handoff
	signoff run $(TOP_SIGNOFF_CONFIG) -j $(TOOL_THREADS) -D build=$(BUILD) --out $(SIGNOFF_DIR)/trk_top $(SIGNOFF_FLAGS)

# the kit's extra DRC rules on the top's GDS
# The top's configuration runs the main rules only, so a copy of it with the
# extra rules on runs the DRC alone.
TOP_EXTRA_DRC_DIR = $(SIGNOFF_DIR)/trk_top_extra_drc

top-extra-drc: top-handoff
	@mkdir -p $(TOP_EXTRA_DRC_DIR)
	sed 's/^extra_rules = false$$/extra_rules = true/' $(TOP_SIGNOFF_CONFIG) > $(TOP_EXTRA_DRC_DIR).toml
	@grep -q '^extra_rules = true$$' $(TOP_EXTRA_DRC_DIR).toml || (echo "no extra_rules line in $(TOP_SIGNOFF_CONFIG)"; false)
	signoff run $(TOP_EXTRA_DRC_DIR).toml --only drc -j $(TOOL_THREADS) -D build=$(BUILD) --out $(TOP_EXTRA_DRC_DIR)

clean-top-back:
	rm -rf $(TOP_BACK_STAGES:%=$(TOP_DIR)/%.*) $(TOP_BACK_STAGES:%=$(TOP_DIR)/stamps/%.sum) \
	  $(TOP_DIR)/stamps/views.sum $(TOP_DIR)/stamps/9_extract.sum $(TOP_SPEFS) $(TOP_FINAL_DIR)

endif
