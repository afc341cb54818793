# Jackfish-MLSE build: model, benches, both levels through layout, hand-off views and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all

include model/model.mk
include tb/bench.mk
include tools/tools.mk
include tools/sim.mk
include tools/checks.mk
include flow/flow.mk
include flow/top.mk
include tests/capture_compare/capture_compare.mk
include scripts/clock_record.mk
include tests/formal/formal.mk

.PHONY: all check signoff signoff-tile signoff-top views views-collect top-power-sources readme-picture

all: views

# Hand-off views
# views builds both levels, then collects their views into one folder with a
# manifest. views-collect collects what the flow has already built and starts
# no flow stage.
VIEWS_DIR ?= build/views
VIEWS_CHECKS ?= $(VIEWS_DIR)-checks
VIEWS_TILE ?= $(TILE_OUT)
VIEWS_TOP ?= $(TOP_OUT)
VIEWS_STA ?= sta
VIEWS_HANDOFF_ENV = HANDOFF_THREADS=4 HANDOFF_DEF=$(VIEWS_TOP)/7_eco.def \
    HANDOFF_SPEF=$(VIEWS_DIR)/mlse_top.spef HANDOFF_TILE_LEF=$(VIEWS_DIR)/mlse_tile.lef HANDOFF_TILE_LIBS=$(VIEWS_DIR)

views: tile-final top-eco top-views
	$(MAKE) --no-print-directory views-collect

# Each view as file:stage:writer:source. Both SPEF files are extracted from
# the routed DEF as sign-off extracts its own, and one file serves SS, TT and
# FF, because ASAP7 has one set of extraction rules.
VIEWS_FILES = \
    mlse_tile.lef:tile-final:flow/mlse_tile/finish.tcl:$(VIEWS_TILE)/mlse_tile.lef \
    mlse_tile_SS.lib:tile-final:flow/mlse_tile/views.tcl:$(VIEWS_TILE)/mlse_tile_SS.lib \
    mlse_tile_TT.lib:tile-final:flow/mlse_tile/views.tcl:$(VIEWS_TILE)/mlse_tile_TT.lib \
    mlse_tile_FF.lib:tile-final:flow/mlse_tile/views.tcl:$(VIEWS_TILE)/mlse_tile_FF.lib \
    mlse_tile.gds:tile-final:flow/lib/stream_gds.py:$(VIEWS_TILE)/6_final.gds \
    mlse_tile.v:tile-final:flow/mlse_tile/finish.tcl:$(VIEWS_TILE)/6_final.v \
    mlse_tile.spef:tile-final:flow/lib/extract.tcl:$(VIEWS_TILE)/6_final.spef \
    mlse_top.lef:top-views:flow/mlse_top/abstract.tcl:$(VIEWS_TOP)/mlse_top.lef \
    mlse_top_SS.lib:top-views:flow/mlse_top/views.tcl:$(VIEWS_TOP)/mlse_top_SS.lib \
    mlse_top_TT.lib:top-views:flow/mlse_top/views.tcl:$(VIEWS_TOP)/mlse_top_TT.lib \
    mlse_top_FF.lib:top-views:flow/mlse_top/views.tcl:$(VIEWS_TOP)/mlse_top_FF.lib \
    mlse_top.gds:top-eco:flow/mlse_top/stream_gds.py:$(VIEWS_TOP)/7_eco.gds \
    mlse_top.v:top-eco:flow/mlse_top/eco.tcl:$(VIEWS_TOP)/7_eco.v \
    mlse_top.spef:top-eco:flow/lib/extract.tcl:$(VIEWS_TOP)/mlse_top.spef \
    mlse_top_with_tiles.v:views-collect:cat \
    mlse_top_func_SS.sdc:views-collect:scripts/handoff_sdc.tcl \
    mlse_top_func_TT.sdc:views-collect:scripts/handoff_sdc.tcl \
    mlse_top_func_FF.sdc:views-collect:scripts/handoff_sdc.tcl \
    mlse_top_shift_SS.sdc:views-collect:scripts/handoff_sdc.tcl \
    mlse_top_shift_TT.sdc:views-collect:scripts/handoff_sdc.tcl \
    mlse_top_shift_FF.sdc:views-collect:scripts/handoff_sdc.tcl

# Copies, then writes the SDC of each mode and corner as plain SDC, with the
# port budgets' reference registers that at_mean_arrival picks on the final
# layout at that corner, each corner in a session of its own. Checks that
# the top's GDS holds the tile's layout, that the abstract matches the final
# DEF, that the netlist with both module sets links, that OpenSTA reads each
# SDC alone with no warning, and that each port group's worst slack by the
# plain SDC is within 0.5 ps of the repository's constraints. The manifest
# is written last.
views-collect:
	rm -rf $(VIEWS_DIR) $(VIEWS_CHECKS)
	mkdir -p $(VIEWS_DIR) $(VIEWS_CHECKS)
	cp $(VIEWS_TILE)/mlse_tile.lef $(VIEWS_TILE)/mlse_tile_SS.lib $(VIEWS_TILE)/mlse_tile_TT.lib \
	    $(VIEWS_TILE)/mlse_tile_FF.lib $(VIEWS_DIR)/
	cp $(VIEWS_TILE)/6_final.gds $(VIEWS_DIR)/mlse_tile.gds
	cp $(VIEWS_TILE)/6_final.v $(VIEWS_DIR)/mlse_tile.v
	cp $(VIEWS_TILE)/6_final.spef $(VIEWS_DIR)/mlse_tile.spef
	cp $(VIEWS_TOP)/7_eco.gds $(VIEWS_DIR)/mlse_top.gds
	cp $(VIEWS_TOP)/7_eco.v $(VIEWS_DIR)/mlse_top.v
	cp $(VIEWS_TOP)/mlse_top.spef $(VIEWS_DIR)/mlse_top.spef
	cp $(VIEWS_TOP)/mlse_top.lef $(VIEWS_TOP)/mlse_top_SS.lib $(VIEWS_TOP)/mlse_top_TT.lib \
	    $(VIEWS_TOP)/mlse_top_FF.lib $(VIEWS_DIR)/
	cat $(VIEWS_DIR)/mlse_tile.v $(VIEWS_DIR)/mlse_top.v > $(VIEWS_DIR)/mlse_top_with_tiles.v
	for mode in func shift; do \
	    pids=; for corner in SS TT FF; do \
	        $(VIEWS_HANDOFF_ENV) HANDOFF_CORNERS=$$corner HANDOFF_SDC=constraints/mlse_top_$$mode.sdc \
	            HANDOFF_OUT=$(VIEWS_CHECKS)/references_$$mode.$$corner.tsv \
	            openroad -no_splash -threads 4 -exit scripts/handoff_sdc_resolve.tcl \
	            > $(VIEWS_CHECKS)/references_$$mode.$$corner.log 2>&1 & pids="$$pids $$!"; \
	    done; \
	    status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	    for corner in SS TT FF; do \
	        grep '^CHECK' $(VIEWS_CHECKS)/references_$$mode.$$corner.log; \
	        grep -q '^CHECK PASS' $(VIEWS_CHECKS)/references_$$mode.$$corner.log || status=1; \
	    done; \
	    [ $$status -eq 0 ] || exit 1; \
	    for corner in SS TT FF; do \
	        tclsh scripts/handoff_sdc.tcl constraints/mlse_top_$$mode.sdc $(VIEWS_CHECKS)/references_$$mode.$$corner.tsv \
	            > $(VIEWS_DIR)/mlse_top_$${mode}_$$corner.sdc || exit 1; \
	    done; \
	done
	$(PYTHON_EXE) scripts/views_gds_check.py $(VIEWS_DIR)/mlse_top.gds $(VIEWS_DIR)/mlse_tile.gds
	CHECK_LEF=$(VIEWS_DIR)/mlse_top.lef CHECK_DEF=$(VIEWS_TOP)/7_eco.def CHECK_BLOCK_LEFS=$(VIEWS_DIR)/mlse_tile.lef \
	    CHECK_OUT=$(VIEWS_CHECKS) openroad -no_splash -threads 1 -exit scripts/top_lef_check.tcl \
	    > $(VIEWS_CHECKS)/top_lef.log 2>&1; status=$$?; grep '^CHECK' $(VIEWS_CHECKS)/top_lef.log; \
	    [ $$status -eq 0 ] && grep -q '^CHECK PASS' $(VIEWS_CHECKS)/top_lef.log \
	    && ! grep -q '^CHECK FAIL' $(VIEWS_CHECKS)/top_lef.log
	VIEWS_NETLIST=$(VIEWS_DIR)/mlse_top_with_tiles.v $(VIEWS_STA) -no_init -exit scripts/views_read_check.tcl \
	    > $(VIEWS_CHECKS)/netlist.log 2>&1; status=$$?; grep '^CHECK' $(VIEWS_CHECKS)/netlist.log; \
	    [ $$status -eq 0 ] && grep -q '^CHECK PASS' $(VIEWS_CHECKS)/netlist.log
	for mode in func shift; do for corner in SS TT FF; do \
	    VIEWS_SDC=$(VIEWS_DIR)/mlse_top_$${mode}_$$corner.sdc VIEWS_NETLIST=$(VIEWS_DIR)/mlse_top.v \
	        VIEWS_TILE_LIB=$(VIEWS_DIR)/mlse_tile_$$corner.lib $(VIEWS_STA) -no_init -exit scripts/views_read_check.tcl \
	        > $(VIEWS_CHECKS)/sdc_$$mode.$$corner.log 2>&1; status=$$?; grep '^CHECK' $(VIEWS_CHECKS)/sdc_$$mode.$$corner.log; \
	    [ $$status -eq 0 ] && grep -q '^CHECK PASS' $(VIEWS_CHECKS)/sdc_$$mode.$$corner.log || exit 1; \
	done; done
	for mode in func shift; do for corner in SS TT FF; do \
	    for pair in repository:constraints/mlse_top_$$mode.sdc handoff:$(VIEWS_DIR)/mlse_top_$${mode}_$$corner.sdc; do \
	        kind=$${pair%%:*}; mkdir -p $(VIEWS_CHECKS)/sdc_slack/$$kind; \
	        $(VIEWS_HANDOFF_ENV) HANDOFF_CORNERS=$$corner HANDOFF_SDC=$${pair#*:} \
	            HANDOFF_OUT=$(VIEWS_CHECKS)/sdc_slack/$$kind/$$mode.$$corner.tsv \
	            openroad -no_splash -threads 4 -exit scripts/handoff_sdc_slack.tcl \
	            > $(VIEWS_CHECKS)/sdc_slack/$$kind/$$mode.$$corner.log 2>&1 \
	            || { grep '^CHECK' $(VIEWS_CHECKS)/sdc_slack/$$kind/$$mode.$$corner.log; exit 1; }; \
	    done; \
	done; done
	tclsh scripts/handoff_sdc_compare.tcl $(VIEWS_CHECKS)/sdc_slack $(VIEWS_CHECKS)/sdc_slack.rpt
	python3 scripts/views_manifest.py $(VIEWS_DIR) $(VIEWS_FILES)

# Landing checks (the README's test command)
check:
	bash scripts/check.sh

# Full sign-off of both levels, tile first, then the project's own checks
# on the same layouts (SIGNOFF_FLAGS=--record writes signoff.csv)
SIGNOFF_FLAGS ?=

signoff-tile: tile-final
	signoff run $(SIGNOFF_FLAGS) signoff/mlse_tile.toml

signoff-top: top-eco signoff-tile
	signoff run $(SIGNOFF_FLAGS) signoff/mlse_top.toml

signoff: signoff-tile signoff-top own-checks tile-views-check top-views top-views-check tile-check top-check \
    bench-latency

# Bump feed points for the top's sign-off, written by its floorplan
top-power-sources: top-floorplan
	{ echo "# Bump feed points of mlse_top (layer, x, y in um), generated by the top floorplan"; \
	  echo "# (make top-floorplan writes build/mlse_top/power_sources.toml; copied here by make top-power-sources)"; \
	  tail -n +2 build/mlse_top/power_sources.toml; } > signoff/mlse_top_power.toml

# The README's picture of the top, reduced from the flow's
readme-picture: top-picture
	mkdir -p doc/images
	convert build/mlse_top/mlse_top.png -resize 480x480 -colors 64 doc/images/mlse_top.png
