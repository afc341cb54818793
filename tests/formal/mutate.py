#!/usr/bin/env python3
"""Write a copy of one RTL unit with one drawn mutation made by hand, under a new module name."""

import sys

# name: (source, module, [(text, replacement)]); each text must occur exactly once
MUTANTS = {
    # current_base loaded in every cycle (top draw 92)
    "base_always": ("rtl/tile_capture.sv", "tile_capture", [
        ("    if (block_start) begin\n      current_base <= next_base;",
         "    if (1'b1) begin\n      current_base <= next_base;"),
    ]),
    # current_base never loaded (top draw 108)
    "base_never": ("rtl/tile_capture.sv", "tile_capture", [
        ("    if (block_start) begin\n      current_base <= next_base;",
         "    if (1'b0) begin\n      current_base <= next_base;"),
    ]),
    # seen-to-fail input: a block's first octet written one ring octet late
    "base_octet_late": ("rtl/tile_capture.sv", "tile_capture", [
        ("RING_OCTETS - int'(word_lane));", "RING_OCTETS + 1 - int'(word_lane));"),
    ]),
    # seen-to-fail input: base_never with the first octet one late
    "never_octet_late": ("rtl/tile_capture.sv", "tile_capture", [
        ("    if (block_start) begin\n      current_base <= next_base;",
         "    if (1'b0) begin\n      current_base <= next_base;"),
        ("RING_OCTETS - int'(word_lane));", "RING_OCTETS + 1 - int'(word_lane));"),
    ]),
    # front levels loaded in every cycle (tile draw 113)
    "level_always": ("rtl/tile_ctrl.sv", "tile_ctrl", [
        ("    if (front_level_load) begin", "    if (1'b1) begin"),
    ]),
    # front level load inverted (top draw 93)
    "level_inverted": ("rtl/tile_ctrl.sv", "tile_ctrl", [
        ("    if (front_level_load) begin", "    if (!front_level_load) begin"),
    ]),
    # back_tag loaded in every cycle (top draw 106)
    "tag_always": ("rtl/tile_ctrl.sv", "tile_ctrl", [
        ("      back_tag <= pending_tag;\n", ""),
        ("\nendmodule", "\n  always_ff @(posedge clk) begin\n    back_tag <= pending_tag;\n  end\n\nendmodule"),
    ]),
    # reset value of the front pipe's acquisition bit inverted (tile draw 18)
    "pipe_reset": ("rtl/tile_ctrl.sv", "tile_ctrl", [
        ("        front_pipe[stage].acquisition <= 1'b0;", "        front_pipe[stage].acquisition <= 1'b1;"),
    ]),
}


def main():
    if len(sys.argv) != 3 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: mutate.py {{{','.join(MUTANTS)}}} OUTPUT")
    source, module, edits = MUTANTS[sys.argv[1]]
    with open(source) as handle:
        text = handle.read()
    edits = [(f"module {module}\n", f"module {module}_mutant\n")] + edits
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: {source} holds {count} copies of {old!r}, expected one")
        text = text.replace(old, new)
    with open(sys.argv[2], "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
