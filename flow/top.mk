# Top flow, one database a stage, as the tile's

TOP_OUT := build/mlse_top
TOP_FLOW := flow/mlse_top
TOP_SDC := constraints/mlse_top_func.sdc
TOP_SDC_FILES := $(TOP_SDC) constraints/mlse_top.sdc constraints/ocv.sdc
TOP_COMMON := $(TOP_FLOW)/setup.tcl flow/lib/platform.tcl flow/lib/scan.tcl tools/layout_hooks.tcl $(TOP_SDC_FILES)

# The tile's abstract and timing views, slow and fast
TOP_TILE_LEF ?= $(TILE_OUT)/mlse_tile.lef
TOP_TILE_SS ?= $(TILE_OUT)/mlse_tile_SS.lib
TOP_TILE_FF ?= $(TILE_OUT)/mlse_tile_FF.lib
TOP_ENV = FLOW_OUT=$(TOP_OUT) FLOW_NETLIST=$(TOP_OUT)/synth.v FLOW_SDC=$(TOP_SDC) FLOW_THREADS=$(FLOW_THREADS) \
    TILE_LEF=$(TOP_TILE_LEF) TILE_LIBS="ss $(TOP_TILE_SS) ff $(TOP_TILE_FF)"

.PHONY: top-synth top-floorplan top-place top-cts top-route top-final top-eco top-views top-picture top-check top-early \
    top-ir

top-synth: $(TOP_OUT)/1_synth.v
top-floorplan: $(TOP_OUT)/2_floorplan.odb
top-place: $(TOP_OUT)/3_place.odb
top-cts: $(TOP_OUT)/4_cts.odb
top-route: $(TOP_OUT)/5_route.odb
top-final: $(TOP_OUT)/6_final.gds $(TOP_OUT)/6_final.v
top-eco: $(TOP_OUT)/7_eco.gds $(TOP_OUT)/7_eco.v $(TOP_OUT)/mlse_top.spef
top-views: $(TOP_OUT)/mlse_top.lef $(TOP_OUT)/mlse_top_SS.lib $(TOP_OUT)/mlse_top_TT.lib $(TOP_OUT)/mlse_top_FF.lib
top-picture: $(TOP_OUT)/mlse_top.png

# Input sets
top_synth_inputs = rtl/mlse_top.f $(shell cat rtl/mlse_top.f 2>/dev/null) tools/synth.tcl tools/tools.mk $(TOP_SDC_FILES)
top_floorplan_inputs = $(TOP_OUT)/synth.v $(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/pdn.tcl \
    $(TOP_TILE_LEF) $(TOP_TILE_SS) $(TOP_TILE_FF)
top_place_inputs = $(TOP_OUT)/2_floorplan.odb $(TOP_COMMON) $(TOP_FLOW)/place.tcl
top_cts_inputs = $(TOP_OUT)/3_place.odb $(TOP_COMMON) $(TOP_FLOW)/clock.tcl
top_route_inputs = $(TOP_OUT)/4_cts.odb $(TOP_COMMON) $(TOP_FLOW)/route.tcl
top_final_inputs = $(TOP_OUT)/5_route.odb $(TOP_COMMON) $(TOP_FLOW)/finish.tcl
top_eco_inputs = $(TOP_OUT)/6_final.odb $(TOP_COMMON) $(TOP_FLOW)/eco.tcl flow/lib/extract.tcl
top_views_inputs = $(TOP_OUT)/7_eco.odb $(TOP_OUT)/mlse_top.spef $(TOP_COMMON) $(TOP_FLOW)/views.tcl \
    $(TILE_OUT)/mlse_tile_SS.lib $(TILE_OUT)/mlse_tile_TT.lib $(TILE_OUT)/mlse_tile_FF.lib

$(TOP_OUT)/%.sum: flow-force
	@mkdir -p $(@D)/logs
	@sha256sum $(top_$*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The tile's views are hashed but never made from here: a change in the tile's
# RTL must not start the tile's flow from the top's targets.
$(TOP_OUT)/floorplan.sum: $(TOP_OUT)/synth.v
$(TOP_OUT)/place.sum: $(TOP_OUT)/2_floorplan.odb
$(TOP_OUT)/cts.sum: $(TOP_OUT)/3_place.odb
$(TOP_OUT)/route.sum: $(TOP_OUT)/4_cts.odb
$(TOP_OUT)/final.sum: $(TOP_OUT)/5_route.odb
$(TOP_OUT)/eco.sum: $(TOP_OUT)/6_final.odb
$(TOP_OUT)/views.sum: $(TOP_OUT)/mlse_top.spef

# The tiles stay black boxes in synthesis. 1_synth.v is the netlist under the
# name that the early sign-off check reads.
$(TOP_OUT)/synth.v: $(TOP_OUT)/synth.sum
	SYNTH_BLACKBOXES=mlse_tile $(call synthesize,mlse_top,rtl/mlse_top.f,$(TOP_SDC),$(TOP_OUT),)

$(TOP_OUT)/1_synth.v: $(TOP_OUT)/synth.v
	cp $< $@

$(TOP_OUT)/2_floorplan.odb: $(TOP_OUT)/floorplan.sum
	$(TOP_ENV) $(call place_and_route,$(TOP_FLOW)/floorplan.tcl,$(TOP_OUT)/logs/2_floorplan.log)

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/place.sum
	$(TOP_ENV) $(call place_and_route,$(TOP_FLOW)/place.tcl,$(TOP_OUT)/logs/3_place.log)

$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/cts.sum
	$(TOP_ENV) $(call place_and_route,$(TOP_FLOW)/clock.tcl,$(TOP_OUT)/logs/4_cts.log)

$(TOP_OUT)/5_route.odb: $(TOP_OUT)/route.sum
	$(TOP_ENV) $(call place_and_route,$(TOP_FLOW)/route.tcl,$(TOP_OUT)/logs/5_route.log)

$(TOP_OUT)/6_final.odb: $(TOP_OUT)/final.sum
	$(TOP_ENV) $(call place_and_route,$(TOP_FLOW)/finish.tcl,$(TOP_OUT)/logs/6_final.log)

$(TOP_OUT)/6_final.v: $(TOP_OUT)/6_final.odb

# The top's GDS holds the tile's GDS under the abstract's name.
$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.odb $(TOP_FLOW)/stream_gds.py
	$(PYTHON_EXE) $(TOP_FLOW)/stream_gds.py $(TOP_OUT)/6_final.def $(TILE_OUT)/6_final.gds $@ \
	    > $(TOP_OUT)/logs/6_gds.log 2>&1

# ECO rounds on the final database: clock balance on extracted wires, slow
# wires split, timing repair, and the nets that the router's check names
# routed again.
$(TOP_OUT)/7_eco.odb: $(TOP_OUT)/eco.sum
	$(TOP_ENV) $(call place_and_route,$(TOP_FLOW)/eco.tcl,$(TOP_OUT)/logs/7_eco.log); \
	    status=$$?; grep '^eco:' $(TOP_OUT)/logs/7_eco.log; exit $$status

$(TOP_OUT)/7_eco.v: $(TOP_OUT)/7_eco.odb

$(TOP_OUT)/7_eco.gds: $(TOP_OUT)/7_eco.odb $(TOP_FLOW)/stream_gds.py
	$(PYTHON_EXE) $(TOP_FLOW)/stream_gds.py $(TOP_OUT)/7_eco.def $(TILE_OUT)/6_final.gds $@ \
	    > $(TOP_OUT)/logs/7_gds.log 2>&1

# The ECO's last extraction is the hand-off SPEF, the tiles by their abstract.
$(TOP_OUT)/mlse_top.spef: $(TOP_OUT)/7_eco.odb

# Abstract for chip integration, from the final layout
$(TOP_OUT)/mlse_top.lef: $(TOP_OUT)/7_eco.odb $(TOP_FLOW)/abstract.tcl $(TOP_TILE_LEF)
	ABSTRACT_DEF=$(TOP_OUT)/7_eco.def ABSTRACT_BLOCK_LEFS=$(TOP_TILE_LEF) ABSTRACT_LEF=$@ \
	    openroad -no_splash -threads 1 -exit $(TOP_FLOW)/abstract.tcl > $(TOP_OUT)/logs/7_abstract.log 2>&1 \
	    || (rm -f $@; exit 1)
	@grep '^abstract:' $(TOP_OUT)/logs/7_abstract.log

# Timing models, one corner a session, the tiles by their views of that corner
$(TOP_OUT)/mlse_top_%.lib: $(TOP_OUT)/views.sum
	FLOW_CORNER=$* TILE_VIEW=$(TILE_OUT)/mlse_tile_$*.lib $(TOP_ENV) \
	    $(call place_and_route,$(TOP_FLOW)/views.tcl,$(TOP_OUT)/logs/views_$*.log)

$(TOP_OUT)/mlse_top.png: $(TOP_OUT)/7_eco.odb $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_OUT)/7_eco.def PICTURE=$@ TILE_LEF=$(TOP_TILE_LEF) \
	    openroad -exit $(TOP_FLOW)/picture.tcl > $(TOP_OUT)/logs/picture.log 2>&1

# Floorplan targets of the placed top
top-check: $(TOP_OUT)/3_place.odb
	@$(TOP_ENV) $(call place_and_route,scripts/check_top_floorplan.tcl,$(TOP_OUT)/logs/check_top_floorplan.log); \
	    status=$$?; grep -E '^check' $(TOP_OUT)/logs/check_top_floorplan.log; exit $$status

# Constraints and taps of the placed top in every mode and corner
top-early: $(TOP_OUT)/3_place.odb
	signoff run signoff/mlse_top.toml --early $(TOP_OUT)/3_place.def

# Static drop of the placed grid, the tiles at an assumed power each
TILE_POWER_MW ?= 11.6
top-ir: $(TOP_OUT)/3_place.odb
	TILE_POWER_MW=$(TILE_POWER_MW) $(TOP_ENV) $(call place_and_route,$(TOP_FLOW)/ir.tcl,$(TOP_OUT)/logs/ir.log)
	@grep -E 'Worstcase IR drop|Percentage drop' $(TOP_OUT)/logs/ir.log
