# Tile flow, one database a stage

FLOW_THREADS ?= 6
STREAM = klayout -zz -r flow/lib/stream_gds.py
ASAP7 = $(FLOW_HOME)/platforms/asap7

TILE_OUT ?= build/mlse_tile
TILE_FLOW := flow/mlse_tile
TILE_SDC := constraints/mlse_tile_func.sdc
TILE_SDC_FILES := $(TILE_SDC) constraints/mlse_tile.sdc constraints/ocv.sdc
TILE_COMMON := $(TILE_FLOW)/setup.tcl flow/lib/platform.tcl flow/lib/scan.tcl $(TILE_SDC_FILES)
TILE_ENV = FLOW_OUT=$(TILE_OUT) FLOW_NETLIST=$(TILE_OUT)/synth.v FLOW_SDC=$(TILE_SDC) FLOW_THREADS=$(FLOW_THREADS)

.PHONY: tile-synth-trial top-synth-trial tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-check tile-early \
    tile-eco tile-equivalence tile-picture tile-area tile-recursion-depth flow-force

tile-synth: $(TILE_OUT)/synth.v
tile-floorplan: $(TILE_OUT)/2_floorplan.odb
tile-place: $(TILE_OUT)/3_place.odb
tile-cts: $(TILE_OUT)/4_cts.odb
tile-route: $(TILE_OUT)/5_route.odb
tile-final: $(TILE_OUT)/6_final.gds $(TILE_OUT)/6_final.spef $(TILE_OUT)/mlse_tile_SS.lib $(TILE_OUT)/mlse_tile_TT.lib $(TILE_OUT)/mlse_tile_FF.lib
tile-eco: $(TILE_OUT)/7_eco.gds

flow-force:

# Input sets
tile_synth_inputs = rtl/mlse_tile.f $(shell cat rtl/mlse_tile.f 2>/dev/null) tools/synth.tcl tools/tools.mk $(TILE_SDC_FILES)
tile_floorplan_inputs = $(TILE_OUT)/synth.v $(TILE_COMMON) $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pdn.tcl
tile_place_inputs = $(TILE_OUT)/2_floorplan.odb $(TILE_COMMON) $(TILE_FLOW)/place.tcl
tile_cts_inputs = $(TILE_OUT)/3_place.odb $(TILE_COMMON) $(TILE_FLOW)/clock.tcl
tile_route_inputs = $(TILE_OUT)/4_cts.odb $(TILE_COMMON) $(TILE_FLOW)/route.tcl tools/layout_hooks.tcl
tile_final_inputs = $(TILE_OUT)/5_route.odb $(TILE_COMMON) $(TILE_FLOW)/finish.tcl flow/lib/stream_gds.py
tile_views_inputs = $(TILE_OUT)/6_final.odb $(TILE_OUT)/6_final.spef $(TILE_COMMON) $(TILE_FLOW)/views.tcl
tile_eco_inputs = $(TILE_OUT)/6_final.odb $(TILE_COMMON) $(TILE_FLOW)/eco.tcl tools/layout_hooks.tcl $(wildcard $(TILE_ECO_SPEF)/*.spef)

# $(call stream_tile,STAGE): STAGE.def to STAGE.gds with the kit's cell layouts
stream_tile = $(STREAM) -rd def_file=$(TILE_OUT)/$(1).def -rd gds=$(TILE_OUT)/$(1).gds -rd lyt=$(ASAP7)/KLayout/asap7.lyt \
    -rd lefs="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
    -rd cells="$(ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds $(ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds" \
    > $(TILE_OUT)/logs/$(1)_gds.log 2>&1

# A stage reruns when the content of an input changes. Its .sum file of input
# hashes is written again only when a hash changes, so touching a file does not
# start it.
$(TILE_OUT)/%.sum: flow-force
	@mkdir -p $(@D)/logs
	@sha256sum $(tile_$*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each stage's hashes are taken once the stage before it is built.
$(TILE_OUT)/floorplan.sum: $(TILE_OUT)/synth.v
$(TILE_OUT)/place.sum: $(TILE_OUT)/2_floorplan.odb
$(TILE_OUT)/cts.sum: $(TILE_OUT)/3_place.odb
$(TILE_OUT)/route.sum: $(TILE_OUT)/4_cts.odb
$(TILE_OUT)/final.sum: $(TILE_OUT)/5_route.odb
$(TILE_OUT)/views.sum: $(TILE_OUT)/6_final.spef
$(TILE_OUT)/eco.sum: $(TILE_OUT)/6_final.odb

$(TILE_OUT)/synth.v: $(TILE_OUT)/synth.sum
	$(call synthesize,mlse_tile,rtl/mlse_tile.f,$(TILE_SDC),$(TILE_OUT),)

$(TILE_OUT)/2_floorplan.odb: $(TILE_OUT)/floorplan.sum
	$(TILE_ENV) $(call place_and_route,$(TILE_FLOW)/floorplan.tcl,$(TILE_OUT)/logs/2_floorplan.log)

$(TILE_OUT)/3_place.odb: $(TILE_OUT)/place.sum
	$(TILE_ENV) $(call place_and_route,$(TILE_FLOW)/place.tcl,$(TILE_OUT)/logs/3_place.log)
	$(call gate_log,$(TILE_OUT)/logs/3_place.log) || (rm -f $@; exit 1)

$(TILE_OUT)/3_place.v: $(TILE_OUT)/3_place.odb

$(TILE_OUT)/4_cts.odb: $(TILE_OUT)/cts.sum
	$(TILE_ENV) $(call place_and_route,$(TILE_FLOW)/clock.tcl,$(TILE_OUT)/logs/4_cts.log)

$(TILE_OUT)/5_route.odb: $(TILE_OUT)/route.sum
	$(TILE_ENV) $(call place_and_route,$(TILE_FLOW)/route.tcl,$(TILE_OUT)/logs/5_route.log)

$(TILE_OUT)/6_final.odb: $(TILE_OUT)/final.sum
	$(TILE_ENV) $(call place_and_route,$(TILE_FLOW)/finish.tcl,$(TILE_OUT)/logs/6_final.log)

$(TILE_OUT)/6_final.gds: $(TILE_OUT)/6_final.odb
	$(call stream_tile,6_final)

# Parasitics for the timing views and the hand-off
$(TILE_OUT)/6_final.spef: $(TILE_OUT)/6_final.odb flow/lib/extract.tcl
	EXTRACT_DEF=$(TILE_OUT)/6_final.def EXTRACT_BLOCK_LEFS= EXTRACT_SPEF=$@ \
	    openroad -no_splash -threads 1 -exit flow/lib/extract.tcl > $(TILE_OUT)/logs/6_final_spef.log 2>&1 \
	    || (rm -f $@; exit 1)

# ECO round on the final database, with sign-off's SPEF where TILE_ECO_SPEF
# names its folder (build/signoff/mlse_tile/parasitics after a sign-off run
# of the same layout)
TILE_ECO_SPEF ?=
$(TILE_OUT)/7_eco.odb: $(TILE_OUT)/eco.sum
	ECO_SPEF_DIR=$(TILE_ECO_SPEF) $(TILE_ENV) $(call place_and_route,$(TILE_FLOW)/eco.tcl,$(TILE_OUT)/logs/7_eco.log); \
	    status=$$?; grep '^eco:' $(TILE_OUT)/logs/7_eco.log; exit $$status

$(TILE_OUT)/7_eco.gds: $(TILE_OUT)/7_eco.odb
	$(call stream_tile,7_eco)

$(TILE_OUT)/mlse_tile_%.lib: $(TILE_OUT)/views.sum
	FLOW_CORNER=$* $(TILE_ENV) $(call place_and_route,$(TILE_FLOW)/views.tcl,$(TILE_OUT)/logs/views_$*.log)

# Trial synthesis at another block length, beside the flow's netlist
tile-synth-trial:
	@test -n "$(BLOCK_LEN)" || { echo "tile-synth-trial: give BLOCK_LEN"; exit 1; }
	@mkdir -p $(TILE_OUT)/trial_L$(BLOCK_LEN)
	$(call synthesize,mlse_tile,rtl/mlse_tile.f,$(TILE_SDC),$(TILE_OUT)/trial_L$(BLOCK_LEN),$(BLOCK_LEN))
	@grep -E '^(cells|registers|area|worst)' $(TILE_OUT)/trial_L$(BLOCK_LEN)/results.txt

# Trial synthesis of the top's own logic, the tiles left as black boxes
TOP_TRIAL := build/synth_top
top-synth-trial:
	@mkdir -p $(TOP_TRIAL)
	SYNTH_BLACKBOXES=mlse_tile $(call synthesize,mlse_top,rtl/mlse_top.f,constraints/mlse_top_func.sdc,$(TOP_TRIAL),)
	@grep -E '^(cells|registers|area|worst)' $(TOP_TRIAL)/results.txt

# Floorplan and scan targets of the placed tile
tile-check: $(TILE_OUT)/3_place.odb
	@FLOW_OUT=$(TILE_OUT) $(call place_and_route,scripts/check_floorplan.tcl,$(TILE_OUT)/logs/check_floorplan.log); \
	    status=$$?; grep -E '^(check|CHECK)' $(TILE_OUT)/logs/check_floorplan.log; exit $$status

# Cell area by class and unit at synthesis, floorplan and final, and the depth
# of the recursions' worst paths at placement. Both read the stages that
# TILE_OUT holds and build nothing, so they also serve an older build.
tile-area:
	AREA_NETLIST=$(TILE_OUT)/synth.v AREA_DEFS="$(TILE_OUT)/2_floorplan.def $(TILE_OUT)/6_final.def" \
	    AREA_OUT=$(TILE_OUT)/reports/tile_area.txt \
	    openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/tile_area.tcl

tile-recursion-depth:
	FLOW_THREADS=$(FLOW_THREADS) DEPTH_DEF=$(TILE_OUT)/3_place.def DEPTH_SDC=$(TILE_SDC) \
	    DEPTH_OUT=$(TILE_OUT)/reports/recursion_depth.txt \
	    openroad -no_splash -threads $(FLOW_THREADS) -exit scripts/recursion_depth.tcl

# Constraints and taps of the placed tile in every mode and corner
tile-early: $(TILE_OUT)/3_place.odb
	signoff run signoff/mlse_tile.toml --early $(TILE_OUT)/3_place.def

# Equivalence of the placed netlist, scan stitched, with the RTL
TILE_EQ_NETLIST ?= $(TILE_OUT)/3_place.v
tile-equivalence: $(TILE_OUT)/3_place.v
	$(call equivalence,mlse_tile,rtl/mlse_tile.f,$(TILE_EQ_NETLIST),$(TILE_OUT)/stages,build/tile_eq)

# Picture of the final tile, kept in the documents
tile-picture: $(TILE_OUT)/mlse_tile.png
	mkdir -p doc/images
	convert $< -resize 400x400 -colors 64 doc/images/mlse_tile.png

$(TILE_OUT)/mlse_tile.png: $(TILE_OUT)/6_final.odb $(TILE_FLOW)/picture.tcl
	PICTURE_DEF=$(TILE_OUT)/6_final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -exit $(TILE_FLOW)/picture.tcl > $(TILE_OUT)/logs/picture.log 2>&1
