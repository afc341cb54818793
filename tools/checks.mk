# Own sign-off checks, run by Poppy and laypnr (`make -k own-checks` for all)

SHELL := /bin/bash
CHECKS_DIR ?= build/checks
CHECKS_THREADS ?= 3
CHECKS_TIMEOUT ?= 3600
CHECKS_SIM ?= poppy
CHECKS_PNR ?= laypnr
CHECKS_TILE_OUT ?= build/mlse_tile
CHECKS_TOP_OUT ?= build/mlse_top
CHECKS_TILE_NETLIST ?= $(CHECKS_TILE_OUT)/6_final.v
CHECKS_TOP_NETLIST ?= $(CHECKS_TOP_OUT)/7_eco.v
CHECKS_TILE_DEF ?= $(CHECKS_TILE_OUT)/6_final.def
CHECKS_TOP_DEF ?= $(CHECKS_TOP_OUT)/7_eco.def
CHECKS_TILE_CHAINS ?= $(CHECKS_TILE_OUT)/scan_chains.txt
CHECKS_TOP_CHAINS ?= $(CHECKS_TOP_OUT)/scan_chains.txt
CHECKS_TILE_LEF ?= $(CHECKS_TILE_OUT)/mlse_tile.lef

CHECKS_SIM_RUN = $(CHECKS_SIM) sim --threads $(CHECKS_THREADS) --build-threads $(CHECKS_THREADS) \
    --cache $(CHECKS_DIR)/sim_cache -nospecify --timescale 1ns/1ps
CHECKS_CELLS = $(CHECKS_DIR)/cells/asap7_L.v $(CHECKS_DIR)/cells/asap7_SL.v
CHECKS_KIT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

# Shell functions of every recipe below: need FILES fails on a missing input,
# check LOG COMMAND runs a command under the time-out and prints the last
# CHECK line of its log, and models writes the kit's cell models for the L and
# SL flavours.
CHECKS_SHELL = \
    need() { for file in "$$@"; do [ -e "$$file" ] || { echo "$$name: FAIL missing $$file"; exit 1; }; done; }; \
    check() { \
        log=$$1; shift; mkdir -p $$(dirname $$log); \
        timeout $(CHECKS_TIMEOUT) "$$@" > $$log 2>&1; status=$$?; \
        verdict=$$(grep '^CHECK ' $$log | tail -n 1); \
        if [ $$status -eq 124 ]; then echo "$$name: FAIL timed out after $(CHECKS_TIMEOUT) s ($$log)"; return 1; fi; \
        if [ -z "$$verdict" ]; then echo "$$name: FAIL no verdict, exit status $$status ($$log)"; return 1; fi; \
        if [ $$status -eq 0 ] && [ "$${verdict\#CHECK PASS}" != "$$verdict" ]; then echo "$$name: $${verdict\#CHECK }"; return 0; fi; \
        echo "$$name: $${verdict\#CHECK } ($$log)"; return 1; \
    }; \
    models() { \
        need $(CHECKS_KIT_CELLS)/empty.v; mkdir -p $(CHECKS_DIR)/cells; \
        cat $(CHECKS_KIT_CELLS)/asap7sc7p5t_*_RVT_TT_*.v $(CHECKS_KIT_CELLS)/empty.v > $(CHECKS_DIR)/cells/kit_R.v; \
        sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $(CHECKS_DIR)/cells/kit_R.v > $(CHECKS_DIR)/cells/asap7_L.v; \
        sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
            $(CHECKS_DIR)/cells/kit_R.v > $(CHECKS_DIR)/cells/asap7_SL.v; \
    }

.PHONY: own-checks scan-flush-tile scan-flush-top xreset-netlist-tile xreset-netlist-top flat-timing slvt-share \
    boundary-skew tile-insertion scan-links

own-checks: scan-flush-tile scan-flush-top xreset-netlist-tile xreset-netlist-top flat-timing slvt-share boundary-skew \
    tile-insertion scan-links

# Scan flush
scan-flush-tile:
	@$(CHECKS_SHELL); name=$@; need $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_CHAINS); models; \
	mkdir -p $(CHECKS_DIR)/scan/tile; \
	check $(CHECKS_DIR)/scan/tile/run.log bash -c "python3 scripts/scan_flush.py --top mlse_tile \
	    --netlist $(CHECKS_TILE_NETLIST) --chains $(CHECKS_TILE_CHAINS) --out $(CHECKS_DIR)/scan/tile/scan_flush_dut.svh \
	    && $(CHECKS_SIM_RUN) -I $(CHECKS_DIR)/scan/tile $(CHECKS_CELLS) $(CHECKS_TILE_NETLIST) \
	    tb/scan/scan_flush_tb.sv --top scan_flush_tb"

scan-flush-top:
	@$(CHECKS_SHELL); name=$@; need $(CHECKS_TOP_NETLIST) $(CHECKS_TOP_CHAINS) $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_CHAINS); \
	models; mkdir -p $(CHECKS_DIR)/scan/top; \
	check $(CHECKS_DIR)/scan/top/run.log bash -c "python3 scripts/scan_flush.py --top mlse_top \
	    --netlist $(CHECKS_TILE_NETLIST) --netlist $(CHECKS_TOP_NETLIST) --chains $(CHECKS_TOP_CHAINS) \
	    --tile-chains $(CHECKS_TILE_CHAINS) --out $(CHECKS_DIR)/scan/top/scan_flush_dut.svh \
	    && $(CHECKS_SIM_RUN) -I $(CHECKS_DIR)/scan/top $(CHECKS_CELLS) $(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST) \
	    tb/scan/scan_flush_tb.sv --top scan_flush_tb"

# Four-state reset of the routed netlists
xreset-netlist-tile:
	@$(CHECKS_SHELL); name=$@; need $(CHECKS_TILE_NETLIST); models; \
	check $(CHECKS_DIR)/xreset/tile.log $(CHECKS_SIM_RUN) rtl/mlse_pkg.sv $(CHECKS_CELLS) $(CHECKS_TILE_NETLIST) \
	    tb/xnet/tile_xreset_tb.sv --top tile_xreset_tb

# The top runs the RTL's reset bench as it is, which ends with BENCH PASS.
xreset-netlist-top:
	@$(CHECKS_SHELL); name=$@; need $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_NETLIST); models; \
	check $(CHECKS_DIR)/xreset/top.log bash -c "$(CHECKS_SIM_RUN) -I tb $(CHECKS_CELLS) $(CHECKS_TILE_NETLIST) \
	    $(CHECKS_TOP_NETLIST) tb/mlse_bench_pkg.sv tb/mlse_bench_clocks.sv tb/mlse_xreset_tb.sv --top mlse_xreset_tb \
	    && tail -n 1 $(CHECKS_DIR)/xreset/top.log | grep -qx 'BENCH PASS' \
	    && echo \"CHECK PASS \$$(grep '^note:' $(CHECKS_DIR)/xreset/top.log | tail -n 1 | cut -c7-)\" \
	    || { echo 'CHECK FAIL the reset bench did not pass'; exit 1; }"

# SLVT share of each level
slvt-share:
	@$(CHECKS_SHELL); name=$@; failed=0; \
	check $(CHECKS_DIR)/slvt/tile.log tclsh scripts/slvt_share.tcl mlse_tile $(CHECKS_TILE_DEF) || failed=1; \
	check $(CHECKS_DIR)/slvt/top.log tclsh scripts/slvt_share.tcl mlse_top $(CHECKS_TOP_DEF) || failed=1; \
	exit $$failed

# Flat timing and boundary skew, both levels' netlists with sign-off's own
# parasitics of each (its folders parasitics/CORNER.spef), so that flat and
# hierarchical timing read the same wires. With OpenROAD's extraction run
# here the flat setup slack read 10 ps better than sign-off's on the same
# top-level path, and with laypnr's 57 ps worse. A SPEF older than its
# layout's DEF fails the check: sign-off of that layout comes first.
CHECKS_TILE_PARASITICS ?= build/signoff/mlse_tile/parasitics
CHECKS_TOP_PARASITICS ?= build/signoff/mlse_top/parasitics
CHECKS_FLAT_ENV = CHECK_THREADS=$(CHECKS_THREADS) CHECK_TILE_NETLIST=$(CHECKS_TILE_NETLIST) \
    CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_TILE_SPEF=$(CHECKS_TILE_PARASITICS)/$$corner.spef \
    CHECK_TOP_SPEF=$(CHECKS_TOP_PARASITICS)/$$corner.spef

# $(call CHECKS_FLAT_PREPARE,CORNERS): the corners whose parasitics the
# check reads
CHECKS_FLAT_PREPARE = need $(CHECKS_TILE_NETLIST) $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_DEF) $(CHECKS_TOP_DEF); \
    for corner in $(1); do \
        for pair in $(CHECKS_TILE_PARASITICS):$(CHECKS_TILE_DEF) $(CHECKS_TOP_PARASITICS):$(CHECKS_TOP_DEF); do \
            spef=$${pair%%:*}/$$corner.spef; def=$${pair\#*:}; \
            [ $$spef -nt $$def ] || { echo "$$name: FAIL no sign-off parasitics $$spef newer than $$def"; exit 1; }; \
        done; \
    done

# The top's reference registers of the port budgets for $$mode at $$corner,
# as sign-off picks them with the tiles by their views, into $$references.
# Flat timing counts its port budgets from them. The procedure runs in
# OpenROAD, as in sign-off.
CHECKS_OPENROAD ?= openroad
CHECKS_RESOLVE = need $(CHECKS_TILE_LEF) $(CHECKS_TILE_VIEWS)/mlse_tile_$$corner.lib; mkdir -p $$(dirname $$references); \
    HANDOFF_THREADS=$(CHECKS_THREADS) HANDOFF_DEF=$(CHECKS_TOP_DEF) HANDOFF_SPEF=$(CHECKS_TOP_PARASITICS)/$$corner.spef \
    HANDOFF_TILE_LEF=$(CHECKS_TILE_LEF) HANDOFF_TILE_LIBS=$(CHECKS_TILE_VIEWS) HANDOFF_CORNERS=$$corner \
    HANDOFF_SDC=constraints/mlse_top_$$mode.sdc HANDOFF_OUT=$$references timeout $(CHECKS_TIMEOUT) \
    $(CHECKS_OPENROAD) -no_splash -threads $(CHECKS_THREADS) -exit scripts/handoff_sdc_resolve.tcl \
    > $${references%.tsv}.log 2>&1 \
    || { echo "$$name: FAIL $$mode $$corner no reference registers ($${references%.tsv}.log)"; exit 1; }

flat-timing:
	@$(CHECKS_SHELL); name=$@; $(call CHECKS_FLAT_PREPARE,SS FF); \
	failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	    references=$(CHECKS_DIR)/flat/$$mode.$$corner/references.tsv; \
	    ( $(CHECKS_RESOLVE) ) || { failed=1; continue; }; \
	    $(CHECKS_FLAT_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS_DIR)/flat/$$mode.$$corner \
	        CHECK_REFERENCES=$$references \
	        check $(CHECKS_DIR)/flat/$$mode.$$corner/run.log $(CHECKS_PNR) -exit scripts/flat_timing.tcl || failed=1; \
	done; done; \
	exit $$failed

# Scan links between the clocks and the premise of the shift mode's hold
# exception, in the top with the tiles by their views, as sign-off times it
CHECKS_LINKS_ENV = CHECK_THREADS=$(CHECKS_THREADS) CHECK_TILE_LIB=$(CHECKS_TILE_OUT)/mlse_tile_$$corner.lib \
    CHECK_TOP_SPEF=$(CHECKS_TOP_PARASITICS)/$$corner.spef CHECK_MODE=shift CHECK_CORNER=$$corner

scan-links:
	@$(CHECKS_SHELL); name=$@; $(call CHECKS_FLAT_PREPARE,SS FF); need $(CHECKS_TOP_CHAINS); \
	failed=0; \
	for corner in SS FF; do \
	    $(CHECKS_LINKS_ENV) CHECK_TOP_NETLIST=$(CHECKS_TOP_NETLIST) CHECK_TOP_CHAINS=$(CHECKS_TOP_CHAINS) \
	        CHECK_OUT=$(CHECKS_DIR)/links/$$corner check $(CHECKS_DIR)/links/$$corner/run.log \
	        $(CHECKS_PNR) -exit scripts/scan_links.tcl || failed=1; \
	done; \
	exit $$failed

# The tiles' port-register insertion against the top's setting, at SS
tile-insertion:
	@$(CHECKS_SHELL); name=$@; $(call CHECKS_FLAT_PREPARE,SS); \
	$(CHECKS_FLAT_ENV) CHECK_MODE=func CHECK_CORNER=SS CHECK_OUT=$(CHECKS_DIR)/insertion \
	    check $(CHECKS_DIR)/insertion/run.log $(CHECKS_PNR) -exit scripts/tile_insertion.tcl

boundary-skew:
	@$(CHECKS_SHELL); name=$@; $(call CHECKS_FLAT_PREPARE,SS FF); \
	failed=0; \
	for corner in SS FF; do \
	    $(CHECKS_FLAT_ENV) CHECK_MODE=func CHECK_CORNER=$$corner CHECK_OUT=$(CHECKS_DIR)/skew/$$corner \
	        check $(CHECKS_DIR)/skew/$$corner/run.log $(CHECKS_PNR) -exit scripts/boundary_skew.tcl || failed=1; \
	done; \
	exit $$failed

# Cases of both views checks, as mode:corner:analysis:folder. The func
# cases at SS and FF keep the folders they had when each corner had one
# case, so that older run records still point at their logs.
CHECKS_VIEWS_CASES = func:SS:setup:SS func:FF:hold:FF func:TT:setup:TT_setup func:TT:hold:TT_hold \
    shift:SS:setup:shift_SS shift:FF:hold:shift_FF

# Tile views against flat timing: the worst path through each tile pin with
# the tiles by their Liberty view, as sign-off times the top in either mode,
# and flat, for each case above. Both runs count the port budgets from the
# registers that sign-off picks. Flat, the mean arrival would take a tile
# register, whose clock can differ from the top's by the boundary skew, and
# every path from a top port would read that difference as the view's. The
# TT setup and hold cases share one resolved table.
CHECKS_TILE_VIEWS ?= $(CHECKS_TILE_OUT)
CHECKS_VIEWS_RUN = CHECK_OUT=$$views/view CHECK_TILE_LIB=$$lib $(CHECKS_PNR) -exit scripts/tile_views_check.tcl \
    && CHECK_OUT=$$views/flat $(CHECKS_PNR) -exit scripts/tile_views_check.tcl \
    && tclsh scripts/tile_views_compare.tcl $$mode $$corner $$analysis $$views/view/pins.tsv $$views/flat/pins.tsv \
        $$views/pins.rpt

.PHONY: tile-views-check

tile-views-check:
	@$(CHECKS_SHELL); name=$@; $(call CHECKS_FLAT_PREPARE,SS TT FF); \
	failed=0; resolved=""; \
	for case in $(CHECKS_VIEWS_CASES); do \
	    IFS=: read -r mode corner analysis folder <<< "$$case"; \
	    views=$(CHECKS_DIR)/views/$$folder; lib=$(CHECKS_TILE_VIEWS)/mlse_tile_$$corner.lib; need $$lib; \
	    references=$(CHECKS_DIR)/views/references/$$mode.$$corner.tsv; \
	    case " $$resolved " in *" $$mode.$$corner "*) ;; \
	        *) ( $(CHECKS_RESOLVE) ) || { failed=1; continue; }; resolved="$$resolved $$mode.$$corner";; esac; \
	    $(CHECKS_FLAT_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_ANALYSIS=$$analysis CHECK_REFERENCES=$$references \
	        check $$views/run.log bash -c "$(CHECKS_VIEWS_RUN)" || failed=1; \
	done; \
	exit $$failed

# The top's Liberty models against flat timing: the worst path at each port
# of the top, timed by the model in a wrapper and flat, for each case of the
# tile's check, with every port delay from its clock port. The models are
# written from the functional constraints, and the shift cases read the same
# models, because that is how a chip team times the block's scan ports.
CHECKS_TOP_VIEWS ?= $(CHECKS_TOP_OUT)
CHECKS_TOP_VIEWS_RUN = CHECK_OUT=$$views/model CHECK_TOP_LIB=$$lib $(CHECKS_PNR) -exit scripts/top_views_check.tcl \
    && CHECK_OUT=$$views/flat $(CHECKS_PNR) -exit scripts/top_views_check.tcl \
    && tclsh scripts/top_views_compare.tcl $$mode $$corner $$analysis $$views/model/ports.tsv $$views/flat/ports.tsv \
        $$views/ports.rpt

.PHONY: top-views-check

top-views-check:
	@$(CHECKS_SHELL); name=$@; $(call CHECKS_FLAT_PREPARE,SS TT FF); \
	failed=0; \
	for case in $(CHECKS_VIEWS_CASES); do \
	    IFS=: read -r mode corner analysis folder <<< "$$case"; \
	    views=$(CHECKS_DIR)/top_views/$$folder; lib=$(CHECKS_TOP_VIEWS)/mlse_top_$$corner.lib; need $$lib; \
	    $(CHECKS_FLAT_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_ANALYSIS=$$analysis \
	        check $$views/run.log bash -c "$(CHECKS_TOP_VIEWS_RUN)" || failed=1; \
	done; \
	exit $$failed

# Each check on a bad input of its own, made from the current layouts. The
# target passes when every check fails, for the reason that the input
# carries. The flat cases take sign-off's SPEF files at SS, and the views
# cases at the corner they read.
CHECKS_BAD = $(CHECKS_DIR)/bad

.PHONY: own-checks-bad

own-checks-bad:
	@$(CHECKS_SHELL); name=$@; need $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_CHAINS) $(CHECKS_TILE_DEF); \
	mkdir -p $(CHECKS_BAD); failed=0; \
	expect() { \
	    what=$$1; pattern=$$2; shift 2; \
	    output=$$("$$@" 2>&1); status=$$?; \
	    line=$$(echo "$$output" | grep -m 1 -E ': (PASS|FAIL)'); \
	    if [ $$status -eq 0 ]; then echo "$$name: MISS $$what passed: $$line"; failed=1; \
	    elif echo "$$line" | grep -q "$$pattern"; then echo "$$name: seen to fail, $$what: $$line"; \
	    else echo "$$name: MISS $$what failed for another reason: $$output"; failed=1; fi; \
	}; \
	awk 'NR == 3 { held = $$0; next } NR == 4 { print; print held; next } { print }' $(CHECKS_TILE_CHAINS) \
	    > $(CHECKS_BAD)/swapped_chains.txt; \
	expect "two neighbours swapped in the chain order" "FAIL [0-9]* errors in" \
	    $(MAKE) --no-print-directory -f tools/checks.mk scan-flush-tile CHECKS_DIR=$(CHECKS_BAD) \
	    CHECKS_TILE_CHAINS=$(CHECKS_BAD)/swapped_chains.txt; \
	sed 's/\.A(rst)/.A(rst_lost)/' $(CHECKS_TILE_NETLIST) > $(CHECKS_BAD)/lost_reset.v; \
	grep -q rst_lost $(CHECKS_BAD)/lost_reset.v || { echo "$$name: FAIL rst has no buffer to cut"; exit 1; }; \
	expect "the buffer on rst left unconnected" "FAIL.*errors in" \
	    $(MAKE) --no-print-directory -f tools/checks.mk xreset-netlist-tile CHECKS_DIR=$(CHECKS_BAD) \
	    CHECKS_TILE_NETLIST=$(CHECKS_BAD)/lost_reset.v; \
	sed -E 's/ ((SDFH|INV)x[0-9]+)_ASAP7_75t_L / \1_ASAP7_75t_SL /' $(CHECKS_TILE_DEF) > $(CHECKS_BAD)/slvt.def; \
	slvt_share() { name=slvt-share check $(CHECKS_BAD)/slvt/tile.log tclsh scripts/slvt_share.tcl mlse_tile $$1; }; \
	expect "every scan flop and inverter swapped to SLVT" "FAIL mlse_tile SLVT" slvt_share $(CHECKS_BAD)/slvt.def; \
	need $(CHECKS_TOP_NETLIST) $(CHECKS_TILE_PARASITICS)/SS.spef $(CHECKS_TOP_PARASITICS)/SS.spef; \
	corner=SS; analysis=setup; mode=func; \
	flat() { \
	    name=$$1 $(CHECKS_FLAT_ENV) CHECK_MODE=$$mode CHECK_CORNER=SS CHECK_OUT=$(CHECKS_BAD)/$${case:-$$1} \
	        CHECK_TILE_NETLIST=$$2 CHECK_TILE_SPEF=$$3 CHECK_TOP_NETLIST=$${4:-$(CHECKS_TOP_NETLIST)} \
	        CHECK_REFERENCES=$${references:-} check $(CHECKS_BAD)/$${case:-$$1}/run.log $(CHECKS_PNR) \
	        -exit scripts/$${1//-/_}.tcl; \
	}; \
	references=$(CHECKS_BAD)/references/func.SS.tsv; ( $(CHECKS_RESOLVE) ) || exit 1; \
	awk '/^\*D_NET/ { count++; drop = count % 2 == 0 } !drop { print } /^\*END/ { drop = 0 }' \
	    $(CHECKS_TILE_PARASITICS)/SS.spef > $(CHECKS_BAD)/half.spef; \
	expect "every second net left out of the tile's SPEF" "[1-9][0-9]* of them in tiles" \
	    flat flat-timing $(CHECKS_TILE_NETLIST) $(CHECKS_BAD)/half.spef; \
	python3 scripts/scan_lockup_remove.py $(CHECKS_TOP_NETLIST) $(CHECKS_BAD)/no_lockup.v > $(CHECKS_BAD)/no_lockup.log 2>&1 \
	    || { echo "$$name: FAIL no top netlist without lock-up latches ($(CHECKS_BAD)/no_lockup.log)"; exit 1; }; \
	mode=shift; references=$(CHECKS_BAD)/references/shift.SS.tsv; ( $(CHECKS_RESOLVE) ) || exit 1; \
	case=flat-timing-lockup; \
	expect "the scan chains without lock-up latches ($$(cat $(CHECKS_BAD)/no_lockup.log))" \
	    "FAIL shift SS .*hold endpoints between the clocks miss" \
	    flat flat-timing $(CHECKS_TILE_NETLIST) $(CHECKS_TILE_PARASITICS)/SS.spef $(CHECKS_BAD)/no_lockup.v; \
	grep -v '^  scan_lockup_' $(CHECKS_TOP_CHAINS) > $(CHECKS_BAD)/no_lockup_chains.txt; \
	links() { \
	    corner=SS; name=scan-links $(CHECKS_LINKS_ENV) CHECK_TOP_NETLIST=$$1 CHECK_TOP_CHAINS=$$2 \
	        CHECK_OUT=$(CHECKS_BAD)/links_$$3 check $(CHECKS_BAD)/links_$$3/run.log \
	        $(CHECKS_PNR) -exit scripts/scan_links.tcl; \
	}; \
	expect "the scan chains without lock-up latches" "without a lock-up latch" \
	    links $(CHECKS_BAD)/no_lockup.v $(CHECKS_BAD)/no_lockup_chains.txt no_lockup; \
	awk '/\\u_adapt\.held\[57\]\$$_DFFE_PP_ / { hit = 1 } hit && /\.SE\(/ { sub(/\.SE\([^)]*\)/, ".SE(scan_en_cut)"); hit = 0; cut = 1 } \
	    { print } END { exit !cut }' $(CHECKS_TOP_NETLIST) > $(CHECKS_BAD)/enable_cut.v \
	    || { echo "$$name: FAIL no scan enable of u_adapt.held[57] to cut"; exit 1; }; \
	expect "the scan enable of one excepted flop cut" "is read in the shift mode" \
	    links $(CHECKS_BAD)/enable_cut.v $(CHECKS_TOP_CHAINS) enable_cut; \
	awk '/ scan_lockup_6 / { hit = 1 } hit && /\.CLK\(/ { sub(/\.CLK\([^)]*\)/, ".CLK(apb_pclk)"); hit = 0; moved = 1 } \
	    { print } END { exit !moved }' $(CHECKS_TOP_NETLIST) > $(CHECKS_BAD)/latch_on_pclk.v \
	    || { echo "$$name: FAIL no clock pin of scan_lockup_6 to move"; exit 1; }; \
	expect "the lock-up latch of chain 6 clocked by apb_pclk" "lock-up latch scan_lockup_6 on apb_pclk behind a flop of clk" \
	    links $(CHECKS_BAD)/latch_on_pclk.v $(CHECKS_TOP_CHAINS) latch_on_pclk; \
	awk '/^chain 6 / { print; print "  scan_lockup_6"; next } /^  scan_lockup_6$$/ { next } { print }' \
	    $(CHECKS_TOP_CHAINS) > $(CHECKS_BAD)/latch_first_chains.txt; \
	expect "a lock-up latch at the head of a chain" "does not stand between two scan flops" \
	    $(MAKE) --no-print-directory -f tools/checks.mk scan-flush-top CHECKS_DIR=$(CHECKS_BAD) \
	    CHECKS_TOP_CHAINS=$(CHECKS_BAD)/latch_first_chains.txt; \
	mode=func; references=; case=; \
	sed 's/BUFx24_ASAP7_75t_SL clkbuf_root_0 /HB4xp67_ASAP7_75t_L clkbuf_root_0 /' $(CHECKS_TILE_NETLIST) \
	    > $(CHECKS_BAD)/slow_clock.v; \
	grep -q "HB4xp67_ASAP7_75t_L clkbuf_root_0 " $(CHECKS_BAD)/slow_clock.v \
	    || { echo "$$name: FAIL no clock root buffer to slow down"; exit 1; }; \
	expect "a hold buffer as the root of each tile's clock tree" "FAIL func SS worst skew" \
	    flat boundary-skew $(CHECKS_BAD)/slow_clock.v $(CHECKS_TILE_PARASITICS)/SS.spef; \
	expect "the same root against the top's setting" "FAIL func SS mean" \
	    flat tile-insertion $(CHECKS_BAD)/slow_clock.v $(CHECKS_TILE_PARASITICS)/SS.spef; \
	need $(CHECKS_TILE_VIEWS)/mlse_tile_FF.lib; views=$(CHECKS_BAD)/views; lib=$(CHECKS_TILE_VIEWS)/mlse_tile_FF.lib; \
	mode=func; \
	views_check() { \
	    references=$$views/references.tsv; ( $(CHECKS_RESOLVE) ) || return 1; \
	    name=tile-views-check $(CHECKS_FLAT_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_ANALYSIS=$$analysis \
	        CHECK_REFERENCES=$$references check $$views/run.log bash -c "$(CHECKS_VIEWS_RUN)"; \
	}; \
	expect "the tile's FF view read at SS" "FAIL func SS setup [0-9]* pins over" views_check; \
	need $(CHECKS_TOP_VIEWS)/mlse_top_FF.lib; views=$(CHECKS_BAD)/top_views; lib=$(CHECKS_TOP_VIEWS)/mlse_top_FF.lib; \
	top_views_check() { \
	    name=top-views-check $(CHECKS_FLAT_ENV) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_ANALYSIS=$$analysis \
	        check $$views/run.log bash -c "$(CHECKS_TOP_VIEWS_RUN)"; \
	}; \
	expect "the top's FF model read at SS" "FAIL func SS setup [0-9]* ports over" top_views_check; \
	need $(CHECKS_TILE_PARASITICS)/TT.spef $(CHECKS_TOP_PARASITICS)/TT.spef $(CHECKS_TILE_VIEWS)/mlse_tile_SS.lib \
	    $(CHECKS_TOP_VIEWS)/mlse_top_SS.lib; \
	corner=TT; analysis=hold; \
	views=$(CHECKS_BAD)/views_TT_hold; lib=$(CHECKS_TILE_VIEWS)/mlse_tile_SS.lib; \
	expect "the tile's SS view read for hold at TT" "FAIL func TT hold [0-9]* pins over" views_check; \
	views=$(CHECKS_BAD)/top_views_TT_hold; lib=$(CHECKS_TOP_VIEWS)/mlse_top_SS.lib; \
	expect "the top's SS model read for hold at TT" "FAIL func TT hold [0-9]* ports over" top_views_check; \
	slower_arcs() { \
	    awk -v pins="$$1" -v type="$$2" ' \
	        /^ *pin\("/ { chosen = index($$0, "\"" pins "[") > 0; timed = 0; table = 0 } \
	        /^ *timing\(\)/ { timed = 0; table = 0 } \
	        /^ *timing_type :/ { timed = chosen && $$0 ~ type } \
	        /^ *[a-z_]+\(template/ { table = timed && $$0 ~ /^ *(cell_rise|cell_fall|rise_constraint|fall_constraint)\(/ } \
	        table && /^ *(values\()?"/ { \
	            rest = $$0; line = ""; \
	            while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
	                line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + 20); \
	                rest = substr(rest, RSTART + RLENGTH); \
	            } \
	            $$0 = line rest; changed++; \
	        } \
	        { print } \
	        END { exit !changed }' $$3 > $$4; \
	}; \
	need $(CHECKS_TILE_PARASITICS)/FF.spef $(CHECKS_TOP_PARASITICS)/FF.spef; \
	mode=shift; \
	for case in SS:setup:FF:scan_out:rising_edge FF:hold:SS:scan_in:hold_rising; do \
	    IFS=: read -r corner analysis other port arc <<< "$$case"; \
	    views=$(CHECKS_BAD)/views_shift_$$corner; lib=$(CHECKS_TILE_VIEWS)/mlse_tile_$$other.lib; \
	    expect "the tile's $$other view read in the shift mode for $$analysis at $$corner" \
	        "FAIL shift $$corner $$analysis [0-9]* pins over" views_check; \
	    views=$(CHECKS_BAD)/top_views_shift_$$corner; lib=$(CHECKS_BAD)/late_$${port}_$$corner.lib; \
	    slower_arcs $$port $$arc $(CHECKS_TOP_VIEWS)/mlse_top_$$corner.lib $$lib \
	        || { echo "$$name: FAIL no $$arc arc of $$port in the $$corner model"; exit 1; }; \
	    expect "the top's $$corner model with the $$arc arcs of $$port 20 ps longer, shift mode" \
	        "FAIL shift $$corner $$analysis [0-9]* ports over 10.0 ps, first $$port" top_views_check; \
	done; \
	exit $$failed
