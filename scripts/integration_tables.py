#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

import scan_chains
from scan_chains import PARTITION, ChainError

TOP = "sgw"
EDGES = ["north", "south", "west", "east"]
# north and south edges are read from west to east, west and east edges from north to south
DESCENDING = {"north": False, "south": False, "west": True, "east": True}
LATCH_KINDS = {"DLL": "negative-level latch", "DHL": "positive-level latch"}
SUPPLY_USES = {"POWER", "GROUND"}
WIDTH = 100

DEF_TOKEN = re.compile(r"[()]|[^\s()]+")
BIT = re.compile(r"^(.+)\[(\d+)\]$")
# DEF orientations as maps of a shape's corner relative to the pin's placement
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x), "FE": lambda x, y: (y, x),
}


class LayoutError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


# scan chains

def port_behind_buffers(module, net):
    seen = set()
    while net not in module.inputs:
        if net in seen or net in module.shorted:
            return None
        seen.add(net)
        source = module.driver.get(net)
        if source is None:
            return None
        if source[0] == "assign":
            net = source[1]
        elif source[1].master.startswith(("BUF", "HB")):
            net = source[1].net("A")
        else:
            return None
    return net


# the port that clocks a pin in the test modes: back through the clock tree, the clock gates and the
# scan side (B1, selected by scan_mode on B2) of the clock multiplexers
def test_clock(module, net, owner):
    inversions = 0
    seen = set()
    while net not in module.inputs:
        if net in seen:
            raise ChainError(f"clock of {owner}: loop at net {net}")
        seen.add(net)
        if net in module.shorted:
            raise ChainError(f"clock of {owner}: net {net} has more than one driver")
        source = module.driver.get(net)
        if source is None:
            raise ChainError(f"clock of {owner}: net {net} has no driver")
        if source[0] == "assign":
            net = source[1]
            continue
        _, instance, pin = source
        master = instance.master
        if master.startswith(("BUF", "HB")):
            net = instance.net("A")
        elif master.startswith("INV"):
            inversions += 1
            net = instance.net("A")
        elif master.startswith("ICG"):
            net = instance.net("CLK")
        elif master.startswith("AO22") and port_behind_buffers(module, instance.net("B2")) == "scan_mode":
            net = instance.net("B1")
        else:
            raise ChainError(f"clock of {owner}: broken at {plain(instance.name)} ({master}) pin {pin}")
    if inversions % 2:
        raise ChainError(f"clock of {owner}: {net} arrives inverted")
    if not net.startswith("scan_clk"):
        raise ChainError(f"clock of {owner}: {net} is no scan clock")
    return net


# runs of one kind and clock along the chain, from scan_in on
def chain_runs(top, route):
    runs = []
    for step in route:
        kind, instance = step[0], step[1]
        name = plain(instance.name)
        if kind == "segment":
            clock = test_clock(top, instance.net("clk"), name)
            runs.append({"text": f"{name} segment {step[2]}", "clock": clock, "flops": step[3]})
        elif kind == "latch":
            clock = test_clock(top, instance.net("CLK"), name)
            runs.append({"text": LATCH_KINDS[instance.master[:3]], "clock": clock, "flops": None})
        else:
            clock = test_clock(top, instance.net("CLK"), name)
            if runs and runs[-1]["text"] == "top" and runs[-1]["clock"] == clock:
                runs[-1]["flops"] += 1
            else:
                runs.append({"text": "top", "clock": clock, "flops": 1})
    return runs


def read_chains(top_path, partition_path):
    partition = read_module(partition_path, PARTITION)
    top = read_module(top_path, TOP)
    scan_chains.index_drivers(partition, partition)
    scan_chains.index_drivers(top, partition)

    segments = {}
    segment_flops = {}
    for segment in range(scan_chains.SEGMENTS):
        start, flops, inversions, _, _ = scan_chains.trace(partition, f"scan_out[{segment}]")
        if start != f"scan_in[{segment}]":
            raise ChainError(f"partition segment {segment} starts at {start}")
        segments[segment] = (start, len(flops), inversions)
        segment_flops[segment] = flops
    partition_flops = scan_chains.check_cover(partition, segment_flops, PARTITION)

    chains = []
    chain_flops = {}
    used = {}
    for chain in range(scan_chains.CHAINS):
        route = []
        start, flops, _, _, parts = scan_chains.trace(top, f"scan_out[{chain}]", segments, route)
        if start != f"scan_in[{chain}]":
            raise ChainError(f"chain {chain} ends at scan_out[{chain}] but starts at {start}")
        for name, segment, _ in parts:
            if (name, segment) in used:
                raise ChainError(f"segment {segment} of {plain(name)} is on chains {used[name, segment]} and {chain}")
            used[name, segment] = chain
        chain_flops[chain] = flops
        chains.append(chain_runs(top, route))
    top_flops = scan_chains.check_cover(top, chain_flops, TOP)

    partitions = len({name for name, _ in used})
    if len(used) != partitions * scan_chains.SEGMENTS:
        raise ChainError(f"{len(used)} partition segments on chains, {partitions * scan_chains.SEGMENTS} expected")
    total = sum(run["flops"] or 0 for runs in chains for run in runs)
    if total != partitions * partition_flops + top_flops:
        raise ChainError(f"the chains hold {total} flops, the netlists {partitions * partition_flops + top_flops}")
    return chains, partitions, partition_flops, top_flops


def read_module(path, name):
    try:
        modules = scan_chains.read_netlist(path)
    except (IndexError, ValueError) as error:
        raise ChainError(f"{path}: unparsed netlist ({type(error).__name__}: {error})")
    if name not in modules:
        raise ChainError(f"{path} has no module {name}")
    return modules[name]


# pins

def read_point(tokens, position, where):
    if tokens[position:position + 4:3] != ["(", ")"]:
        raise LayoutError(f"{where}: no point at '{' '.join(tokens[position:position + 4])}'")
    try:
        return (int(tokens[position + 1]), int(tokens[position + 2])), position + 4
    except ValueError:
        raise LayoutError(f"{where}: point '{' '.join(tokens[position:position + 4])}' is not numeric")


def parse_pin(statement, where):
    tokens = DEF_TOKEN.findall(statement)
    if len(tokens) < 2 or tokens[0] != "-":
        raise LayoutError(f"{where}: unparsed statement '{statement[:60]}'")
    pin = {"name": tokens[1], "use": "SIGNAL", "ports": []}
    where = f"{where}: pin {pin['name']}"
    position = 2
    while position < len(tokens):
        if tokens[position] != "+" or position + 1 >= len(tokens):
            raise LayoutError(f"{where}: unparsed at '{' '.join(tokens[position:position + 3])}'")
        keyword = tokens[position + 1]
        position += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = tokens[position]
            position += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            pin["ports"].append({"shapes": [], "place": None})
        elif keyword == "LAYER":
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "place": None})
            layer = tokens[position]
            position += 1
            while tokens[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            low, position = read_point(tokens, position, where)
            high, position = read_point(tokens, position, where)
            pin["ports"][-1]["shapes"].append((layer, low, high))
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if not pin["ports"]:
                pin["ports"].append({"shapes": [], "place": None})
            point, position = read_point(tokens, position, where)
            if position >= len(tokens) or tokens[position] not in ORIENTATIONS:
                raise LayoutError(f"{where}: no orientation after {keyword}")
            pin["ports"][-1]["place"] = (point, tokens[position])
            position += 1
        else:
            raise LayoutError(f"{where}: unparsed keyword {keyword}")
    for port in pin["ports"]:
        if not port["shapes"] or port["place"] is None:
            raise LayoutError(f"{where}: a port without shape or placement")
    if not pin["ports"]:
        raise LayoutError(f"{where}: no port")
    return pin


def read_pins(path):
    units = die = count = None
    body = []
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if not words:
                continue
            if count is None:
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [word for word in words[1:] if word not in ("(", ")", ";")]
                    if len(numbers) != 4 or words[-1] != ";":
                        raise LayoutError(f"{path}: the die area is not a rectangle: {line.strip()}")
                    die = [int(number) for number in numbers]
                elif words[0] == "PINS":
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise LayoutError(f"{path}: unparsed line {line.strip()}")
                    count = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            body.append(line)
        else:
            raise LayoutError(f"{path}: no complete PINS section")
    if units is None or die is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA ahead of the pins")

    statements = "".join(body).split(";")
    if statements[-1].strip():
        raise LayoutError(f"{path}: unparsed text at the end of PINS: {statements[-1].strip()[:60]}")
    pins = [parse_pin(statement.strip(), path) for statement in statements[:-1]]
    if len(pins) != count:
        raise LayoutError(f"{path}: PINS gives {count} pins, the section holds {len(pins)}")
    return units, die, pins


def pin_box(pin):
    xs = []
    ys = []
    for port in pin["ports"]:
        (x, y), orientation = port["place"]
        for _, low, high in port["shapes"]:
            for corner in ((low[0], low[1]), (high[0], high[1])):
                dx, dy = ORIENTATIONS[orientation](*corner)
                xs.append(x + dx)
                ys.append(y + dy)
    return min(xs), min(ys), max(xs), max(ys)


def edge_rows(path, design):
    units, die, pins = read_pins(path)
    left, bottom, right, top = die
    edges = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        if pin["use"] in SUPPLY_USES:
            supplies.append(pin["name"])
            continue
        box = pin_box(pin)
        touched = [edge for edge, touches in zip(EDGES, (box[3] == top, box[1] == bottom, box[0] == left,
                                                          box[2] == right)) if touches]
        if len(touched) != 1:
            where = "no edge" if not touched else " and ".join(touched)
            raise LayoutError(f"{path}: pin {pin['name']} of {design} lies on {where}")
        edge = touched[0]
        along = (box[0] + box[2]) / 2 if edge in ("north", "south") else (box[1] + box[3]) / 2
        layers = []
        for port in pin["ports"]:
            layers.extend(layer for layer, _, _ in port["shapes"] if layer not in layers)
        edges[edge].append((along, pin["name"], layers))

    rows = {}
    for edge, placed in edges.items():
        placed.sort(key=lambda item: (-item[0] if DESCENDING[edge] else item[0], item[1]))
        groups = []
        for along, name, layers in placed:
            bit = BIT.match(name)
            base = bit.group(1) if bit else None
            if groups and base is not None and groups[-1]["base"] == base:
                group = groups[-1]
            else:
                group = {"base": base, "name": name, "bits": [], "first": along, "layers": []}
                groups.append(group)
            if bit:
                group["bits"].append(int(bit.group(2)))
            group["last"] = along
            group["layers"].extend(layer for layer in layers if layer not in group["layers"])
        rows[edge] = [(f"{group['base']}[{bit_ranges(group['bits'])}]" if group["base"] else group["name"],
                       max(len(group["bits"]), 1), group["first"] / units, group["last"] / units,
                       ", ".join(sorted(group["layers"], key=layer_order))) for group in groups]
    return rows, len(pins) - len(supplies), supplies


def layer_order(layer):
    number = re.search(r"\d+$", layer)
    return (layer[:number.start()] if number else layer, int(number.group()) if number else 0)


# bits in the order along the edge, as runs of consecutive indices
def bit_ranges(bits):
    runs = [[bits[0], bits[0]]]
    for bit in bits[1:]:
        step = runs[-1][1] - runs[-1][0]
        if bit - runs[-1][1] in (1, -1) and (step == 0 or (bit - runs[-1][1]) * step > 0):
            runs[-1][1] = bit
        else:
            runs.append([bit, bit])
    return ",".join(str(low) if low == high else f"{low}..{high}" for low, high in runs)


# reStructuredText

def list_table(title, widths, header, rows):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1",
             f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        lines.extend(wrap(f"   * - {row[0]}", "       "))
        for cell in row[1:]:
            lines.extend(wrap(f"     - {cell}", "       "))
    return lines + [""]


def wrap(text, indent=""):
    return textwrap.wrap(text, WIDTH, subsequent_indent=indent, break_on_hyphens=False, break_long_words=False)


def chain_section(chains, partitions, partition_flops, top_flops):
    rows = []
    for chain, runs in enumerate(chains):
        order = " > ".join(f"{run['text']} ({run['clock']}, {run['flops']:,})" if run["flops"] is not None
                           else f"{run['text']} ({run['clock']})" for run in runs)
        rows.append([str(chain), f"``{runs[0]['clock']}``", order, f"{sum(run['flops'] or 0 for run in runs):,}"])
    lengths = [int(row[3].replace(",", "")) for row in rows]
    total = sum(lengths)
    lines = ["Scan chain order", "----------------", ""]
    lines += wrap("Each chain is listed from ``scan_in[k]`` to ``scan_out[k]``. A segment is given with the scan "
                  "clock that it shifts on and its number of flops, a lockup latch with the scan clock at its clock "
                  "pin, and top stands for the top's own scan registers.") + [""]
    lines += list_table("", [7, 13, 68, 12], ["Chain", "``scan_in`` timed on", "Order", "Flops"], rows)
    lines += wrap(f"The {len(chains)} chains hold {total:,} flops, {partitions} x {partition_flops:,} in the "
                  f"partitions and {top_flops:,} in the top, and each chain holds {min(lengths):,} to "
                  f"{max(lengths):,}.") + [""]
    return lines


def pin_section(levels):
    lines = ["Pin order", "---------", ""]
    lines += wrap("Coordinates are the centres of the pin shapes along the edge, in um from the level's origin. "
                  "A bus is one row where its bits lie next to each other, and the supply pins are left out.") + [""]
    for design, (rows, signals, supplies) in levels:
        for edge in EDGES:
            direction = "north to south" if DESCENDING[edge] else "west to east"
            if not rows[edge]:
                lines += [f"The {edge} edge of ``{design}`` has no pins.", ""]
                continue
            table = [[f"``{name}``", str(bits), f"{first:.3f}", f"{last:.3f}", layers]
                     for name, bits, first, last, layers in rows[edge]]
            lines += list_table(f"``{design}``, {edge} edge, from {direction}", [44, 8, 17, 17, 14],
                                ["Ports", "Pins", "First (um)", "Last (um)", "Layer"], table)
        names = [f"``{name}``" for name in supplies]
        listed = " and ".join([", ".join(names[:-1]), names[-1]] if len(names) > 1 else names) or "none"
        lines += wrap(f"``{design}`` has {signals:,} signal pins. Its supply pins are {listed}.") + [""]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--partition-def", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        chains, partitions, partition_flops, top_flops = read_chains(args.top, args.partition)
        levels = [(TOP, edge_rows(args.top_def, TOP)), (PARTITION, edge_rows(args.partition_def, PARTITION))]
    except OSError as error:
        print(f"integration tables: FAIL, cannot read {error.filename}: {error.strerror}")
        return 1
    except (ChainError, LayoutError) as error:
        print(f"integration tables: FAIL, {error}")
        return 1
    except (IndexError, KeyError, ValueError) as error:
        print(f"integration tables: FAIL, unparsed input ({type(error).__name__}: {error})")
        return 1

    lines = wrap(f".. generated by scripts/integration_tables.py from {args.top}, {args.partition}, "
                 f"{args.top_def} and {args.partition_def}. Write it again with make integration-tables, "
                 f"not by hand.", "   ") + [""]
    lines += chain_section(chains, partitions, partition_flops, top_flops)
    lines += pin_section(levels)
    with open(args.out, "w") as table:
        table.write("\n".join(lines).rstrip("\n") + "\n")
    rows = sum(len(rows[edge]) for _, (rows, _, _) in levels for edge in EDGES)
    print(f"integration tables: {len(chains)} chains, {rows} pin rows, written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
