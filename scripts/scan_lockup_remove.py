#!/usr/bin/env python3
"""Writes a copy of the top's netlist with every scan lock-up latch taken out."""

import argparse
import re
import sys

# The bad input of the flat timing check: each latch scan_lockup_* goes, and
# the net on its D takes over the loads of its Q, so that the chains run
# from clk flops straight into apb_pclk flops, as in release 1.2.
LATCH = re.compile(r"^[ \t]*DLLx1_ASAP7_75t_\w+\s+(\\scan_lockup_\S+|scan_lockup_\w+)\s*\((.*?)\)\s*;[ \t]*\n?",
                   re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[\w\[\]]+)\s*\)")
PORT = re.compile(r"^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", re.MULTILINE)


def fail(message):
    print(f"scan_lockup_remove: {message}", file=sys.stderr)
    sys.exit(1)


def reference(net):
    """A net as it stands inside a pin connection, escaped names with their space."""
    return re.compile(r"\(\s*" + re.escape(net) + (r" \)" if net.startswith("\\") else r"\s*\)"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    ports = set(PORT.findall(text))

    latches = []
    for match in LATCH.finditer(text):
        pins = dict(CONNECTION.findall(match.group(2)))
        if set(pins) != {"CLK", "D", "Q"}:
            fail(f"{match.group(1)} has pins {sorted(pins)}, not CLK, D and Q")
        if pins["Q"] in ports:
            fail(f"{match.group(1)} drives the port {pins['Q']}")
        latches.append((match.span(), match.group(1), pins["D"], pins["Q"]))

    # Latches last to first, so that earlier spans stay valid, then each Q
    # net's loads onto the D net
    for (start, end), _name, _data, _output in reversed(latches):
        text = text[:start] + text[end:]
    for _span, name, data, output in latches:
        text, count = reference(output).subn(f"({data})" if not data.startswith("\\") else f"({data} )", text)
        if count == 0:
            fail(f"nothing reads the Q of {name}")

    with open(arguments.output, "w") as target:
        target.write(text)
    print(f"{len(latches)} lock-up latches taken out of {arguments.netlist}")


if __name__ == "__main__":
    main()
