#!/usr/bin/env python3
"""Writes the design-dependent part of the scan flush bench (tb/scan/scan_flush_tb.sv)."""

import argparse
import re
import sys

TILE_MODULE = "mlse_tile"
CLOCK_PORTS = {"clk", "apb_pclk"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\w+)")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;")


def fail(message):
    print(f"CHECK FAIL {message}")
    sys.exit(1)


def read_netlist(path):
    """Masters of every instance and the ports, by module."""
    masters = {}
    ports = {}
    module = None
    with open(path) as netlist:
        for line in netlist:
            match = MODULE.match(line)
            if match:
                module = match.group(1)
                masters[module] = {}
                ports[module] = []
                continue
            if module is None:
                continue
            match = PORT.match(line)
            if match:
                width = int(match.group(3)) + 1 if match.group(3) else 1
                ports[module].append((match.group(1), match.group(5), width))
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "wire", "input", "output", "assign"):
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:]
                masters[module][name] = match.group(1)
    return masters, ports


def read_chains(path):
    """Chains as written by the layout scripts. A top chain's header names the
    tile whose four chains, joined in series by the RTL, come first."""
    chains = []
    with open(path) as order:
        for number, line in enumerate(order, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) == 3:
                    tile = None
                elif len(words) == 6 and words[2] == "tile" and words[4] == "top":
                    tile = words[3]
                else:
                    fail(f"{path}:{number}: unparsed chain header '{line.strip()}'")
                if int(words[1]) != len(chains):
                    fail(f"{path}:{number}: chain {words[1]} out of order")
                chains.append({"tile": tile, "declared": int(words[-1]), "entries": []})
            elif chains and line[0].isspace() and len(words) == 1:
                chains[-1]["entries"].append(words[0])
            else:
                fail(f"{path}:{number}: unparsed line '{line.strip()}'")
    for index, chain in enumerate(chains):
        if chain["declared"] != len(chain["entries"]):
            fail(f"{path}: chain {index} declares {chain['declared']} entries and lists {len(chain['entries'])}")
    if not chains:
        fail(f"{path}: no chains")
    return chains


def escaped(name):
    # The order file writes the database's names, with brackets escaped.
    return name.replace("\\", "")


def flop_reference(scope, name, masters):
    master = masters.get(name)
    if master is None:
        fail(f"{scope or 'top'}: chain entry {name} is not an instance of the netlist")
    if not master.startswith("SDF"):
        fail(f"{scope or 'top'}: chain entry {name} is a {master}, not a scan flop")
    path = f"\\{name} " if re.search(r"[^\w]", name) else name
    return f"dut.{scope + '.' if scope else ''}{path}.QN"


def expand(chains, top, masters, tile_chains):
    """Every chain as a list of QN references, tile chains first."""
    expanded = []
    for chain in chains:
        references = []
        if chain["tile"] is not None:
            instance = chain["tile"]
            if masters[top].get(instance) != TILE_MODULE:
                fail(f"{instance} is not an instance of {TILE_MODULE}")
            if tile_chains is None or TILE_MODULE not in masters:
                fail(f"{instance}: a tile's chains need the tile's netlist and chain order")
            for tile_chain in tile_chains:
                for name in tile_chain["entries"]:
                    references.append(flop_reference(instance, escaped(name), masters[TILE_MODULE]))
        entries = [escaped(name) for name in chain["entries"]]
        for position, name in enumerate(entries):
            # A lock-up latch passes the bit on within the cycle and holds no
            # position of its own. It stands only between two of the top's
            # scan flops.
            if masters[top].get(name, "").startswith("DLL"):
                neighbours = entries[position - 1:position + 2:2] if position > 0 else []
                if len(neighbours) != 2 or not all(masters[top].get(other, "").startswith("SDF")
                                                   for other in neighbours):
                    fail(f"lock-up latch {name} does not stand between two scan flops")
                continue
            references.append(flop_reference("", name, masters[top]))
        expanded.append(references)
    return expanded


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-chains")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    masters = {}
    ports = {}
    for path in arguments.netlist:
        more_masters, more_ports = read_netlist(path)
        masters.update(more_masters)
        ports.update(more_ports)
    if arguments.top not in masters:
        fail(f"no module {arguments.top} in {' '.join(arguments.netlist)}")

    tile_chains = read_chains(arguments.tile_chains) if arguments.tile_chains else None
    chains = expand(read_chains(arguments.chains), arguments.top, masters, tile_chains)
    lengths = [len(chain) for chain in chains]
    longest = max(lengths)
    if min(lengths) == 0:
        fail("a chain is empty")
    flops = sum(lengths)
    index_bits = max(1, (flops - 1).bit_length())

    scan_widths = {name: width for direction, name, width in ports[arguments.top] if name.startswith("scan_")}
    if scan_widths.get("scan_in") != len(chains) or scan_widths.get("scan_out") != len(chains):
        fail(f"{arguments.top} has scan_in/scan_out of {scan_widths.get('scan_in')}/{scan_widths.get('scan_out')} "
             f"bits for {len(chains)} chains")

    lines = [
        f"// Written by scripts/scan_flush.py from {arguments.chains}",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LONGEST = {longest};",
        f"localparam int FLOPS = {flops};",
        f"localparam int INDEX_BITS = {index_bits};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};",
        "localparam int FIRST [CHAINS] = '{"
        + ", ".join(str(sum(lengths[:chain])) for chain in range(len(chains))) + "};",
        "",
    ]

    lines.append("logic [CHAINS-1:0] scan_in;")
    lines.append("wire [CHAINS-1:0] scan_out;")
    lines.append("")

    # Every input but the clocks and scan ports is left unknown, so that
    # nothing but the scan path can reach the chains unseen.
    connections = []
    for direction, name, width in ports[arguments.top]:
        if name in CLOCK_PORTS:
            connections.append(f".{name}(shift_clock)")
        elif name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({width}'bx)")
        else:
            connections.append(f".{name}()")
    lines.append(f"{arguments.top} dut (")
    lines.append(",\n".join(f"  {connection}" for connection in connections))
    lines.append(");")
    lines.append("")

    lines.append("logic [LONGEST-1:0] flop_qn [CHAINS];")
    for chain, references in enumerate(chains):
        for position, reference in enumerate(references):
            lines.append(f"assign flop_qn[{chain}][{position}] = {reference};")
        for position in range(len(references), longest):
            lines.append(f"assign flop_qn[{chain}][{position}] = 1'b0;")

    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan_flush.py: {len(chains)} chains, {flops} flops, lengths {min(lengths)} to {longest}")


if __name__ == "__main__":
    main()
