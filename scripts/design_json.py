#!/usr/bin/env python3
"""Writes design.json (mlse_top) and designs/mlse_tile.json from the RTL file lists."""
import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def file_list(name):
    lines = (ROOT / name).read_text().splitlines()
    return [line.strip() for line in lines if line.strip() and not line.strip().startswith("#")]


TOP_RUNS = ["workload", "adapt_p2", "adapt_pmax", "pos_change", "gap_busy", "range_ends",
            "core_reset", "apb_reset", "both_resets", "crossing_resets", "apb_collisions"]
TILE_RUNS = ["workload", "gap_busy", "spacing", "ties", "reset_mid_block"]


def plusargs(runs):
    return [f"+test={run}" for run in runs]


def lineage():
    return {"kind": "own", "documents": []}


tile_files = file_list("rtl/mlse_tile.f")
top_files = file_list("rtl/mlse_top.f")
for path in tile_files:
    if path not in top_files:
        raise SystemExit(f"rtl/mlse_top.f lacks {path} of rtl/mlse_tile.f")

core_clock = {"port": "clk", "period_ns": 0.931, "target_ns": 0.931}

top = {
    "top": "mlse_top",
    "files": top_files,
    "inc": [],
    "clocks": [core_clock, {"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0}],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "more_resets": [{"port": "apb_presetn", "active": "low", "sync": False}],
    "bench": {
        "top": "mlse_top_tb",
        "files": ["tb/mlse_bench_pkg.sv", "tb/mlse_bench_clocks.sv", "tb/mlse_top_tb.sv"],
        "inc": ["tb"],
        "data": ["tests/cases"],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": plusargs(TOP_RUNS),
    },
    "spec": "doc/spec.rst",
    "model": "model/mlse/core.py",
    "macros": ["mlse_tile"],
    "platform": "asap7",
    "flow": {"config": "flow/top.mk", "sdc": ["constraints/mlse_top_func.sdc"]},
    "goal": {"figure": "bench_llrs_per_cycle", "claimed": None},
    "lineage": lineage(),
}

tile = {
    "top": "mlse_tile",
    "files": tile_files,
    "inc": [],
    "clocks": [core_clock],
    "reset": {"port": "rst", "active": "high", "sync": True},
    "bench": {
        "top": "mlse_tile_tb",
        "files": ["tb/mlse_bench_pkg.sv", "tb/mlse_bench_clocks.sv", "tb/mlse_tile_tb.sv"],
        "inc": ["tb"],
        "data": ["tests/cases"],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": plusargs(TILE_RUNS),
    },
    "spec": "doc/spec.rst",
    "model": "model/mlse/tile.py",
    "macros": [],
    "platform": "asap7",
    "flow": {"config": "flow/flow.mk", "sdc": ["constraints/mlse_tile_func.sdc"]},
    "goal": {"figure": "cells", "claimed": None},
    "lineage": lineage(),
}

(ROOT / "design.json").write_text(json.dumps(top, indent=2) + "\n")
(ROOT / "designs").mkdir(exist_ok=True)
(ROOT / "designs/mlse_tile.json").write_text(json.dumps(tile, indent=2) + "\n")
