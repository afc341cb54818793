# Tool commands of the flow. flow/flow.mk names only these variables.

SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr

# $(call synthesize,TOP,FILE_LIST,SDC,OUT_DIR,BLOCK_LEN)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(FLOW_THREADS) $(5) > $(4)/synth.log 2>&1

# $(call place_and_route,SCRIPT,LOG)
place_and_route = $(PNR_TOOL) -exit $(1) > $(2) 2>&1

SYNTH_VERSION_COMMAND = $(SYNTH_TOOL) --version
PNR_VERSION_COMMAND = $(PNR_TOOL) -version

# $(call equivalence,TOP,FILE_LIST,NETLIST,STAGES,OUT_DIR)
equivalence = tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) $(FLOW_THREADS)

# $(call gate_log,LOG): fails on a constraint of the stage that matched nothing
gate_log = bash tools/log_gate.sh $(1)
