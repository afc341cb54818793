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

.PHONY: all check signoff signoff-tile signoff-top views

all: views

# Landing checks (the README's test command)
check:
	bash scripts/check.sh

# Full sign-off of both levels, tile first
signoff-tile: tile-final
	signoff run signoff/mlse_tile.toml

signoff-top: top-final signoff-tile
	signoff run signoff/mlse_top.toml

signoff: signoff-tile signoff-top own-checks
