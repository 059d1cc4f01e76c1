#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import math
import re
import subprocess
import sys
import textwrap
from pathlib import Path

LOADS = ("func", "shift")
CORNERS = ("tt", "ss")
NETS = ("VDD", "VSS")
LEVELS = ("partition", "top", "sum")
LOAD_NAMES = {"func": "functional", "shift": "shift"}


def read_def(path, master=None):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        raise ValueError(f"{path} has no units or die area")
    scale = int(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    blocks = []
    if master:
        pattern = rf"^\s*- (\S+) {re.escape(master)} [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)"
        for match in re.finditer(pattern, text, re.M):
            name, x, y, orient = match.groups()
            blocks.append((name.replace("\\", ""), int(x) / scale, int(y) / scale, orient))
    return box, blocks


def read_power(path):
    with open(path) as stream:
        header = stream.readline()
        match = re.match(r"# volts ([0-9.]+)$", header.strip())
        if not match:
            raise ValueError(f"{path} does not begin with its supply voltage")
        rows = csv.DictReader(stream, delimiter="\t")
        watts = {row["instance"]: float(row["power_w"]) for row in rows}
    if not watts:
        raise ValueError(f"{path} holds no instance")
    return float(match.group(1)), watts


def read_nodes(path, reference):
    nodes = []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = [word.strip() for word in next(rows)]
        try:
            columns = [header.index(word) for word in ("Instance", "Layer", "X location", "Y location", "Voltage")]
        except ValueError:
            raise ValueError(f"unexpected columns in {path}: {header}") from None
        for row in rows:
            name, layer, x, y, volts = (row[column].strip() for column in columns)
            nodes.append((name.replace("\\", ""), layer, float(x), float(y), abs(float(volts) - reference)))
    if not nodes:
        raise ValueError(f"{path} holds no node")
    return nodes


def place(block, die):
    _, origin_x, origin_y, orient = block
    flips = {"N": (False, False), "S": (True, True), "FN": (True, False), "FS": (False, True)}
    if orient not in flips:
        raise ValueError(f"{block[0]}: orientation {orient} is not handled")
    flip_x, flip_y = flips[orient]
    return lambda x, y: (origin_x + (die[2] - x if flip_x else x - die[0]),
                         origin_y + (die[3] - y if flip_y else y - die[1]))


class Grid:
    def __init__(self, die, columns):
        self.die = die
        self.columns = columns
        self.step = (die[2] - die[0]) / columns
        self.rows = math.ceil((die[3] - die[1]) / self.step)
        self.values = [[None] * columns for _ in range(self.rows)]

    def add(self, x, y, drop):
        column = min(self.columns - 1, max(0, int((x - self.die[0]) / self.step)))
        row = min(self.rows - 1, max(0, int((y - self.die[1]) / self.step)))
        held = self.values[row][column]
        if held is None or drop > held:
            self.values[row][column] = drop

    def fill(self, passes):
        # bins without a node take the worst of their neighbours, so that a block's supply pins read as an area
        for _ in range(passes):
            filled = [list(row) for row in self.values]
            for row in range(self.rows):
                for column in range(self.columns):
                    if self.values[row][column] is not None:
                        continue
                    near = [self.values[r][c] for r in range(max(0, row - 1), min(self.rows, row + 2))
                            for c in range(max(0, column - 1), min(self.columns, column + 2))
                            if self.values[r][c] is not None]
                    if near:
                        filled[row][column] = max(near)
            self.values = filled


def worst(nodes, count):
    return sorted(nodes, key=lambda node: node[4], reverse=True)[:count]


def run_name():
    commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        raise RuntimeError("git gives no commit")
    # the records in runs/ are left out, so that results already written there do not count as a change
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".", ":!runs"],
                             capture_output=True, text=True)
    return f"commit {commit.stdout.strip()}" + (" with uncommitted changes" if changed.stdout.strip() else "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(chunk)
    return hasher.hexdigest()[:12]


def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(header), rule, *(line(row) for row in rows), rule]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", type=Path, required=True, help="folder of the partition's tables")
    parser.add_argument("--partition-def", type=Path, required=True)
    parser.add_argument("--top", type=Path, required=True, help="folder of the top's tables")
    parser.add_argument("--top-def", type=Path, required=True)
    parser.add_argument("--block", required=True, help="master of the partitions in the top")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--limits", required=True, help="partition, top and sum share in percent, as P,T,S")
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("--columns", type=int, default=200)
    parser.add_argument("--target", required=True, help="make target named in the output")
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--maps", type=Path, required=True)
    args = parser.parse_args()
    limits = dict(zip(LEVELS, (float(value) for value in args.limits.split(","))))

    partition_die, _ = read_def(args.partition_def)
    top_die, blocks = read_def(args.top_def, args.block)
    if not blocks:
        raise ValueError(f"{args.top_def} places no {args.block}")
    placements = {block[0]: place(block, partition_die) for block in blocks}
    outlines = []
    for name, transform in placements.items():
        corners = [transform(*partition_die[:2]), transform(*partition_die[2:])]
        outlines.append([min(x for x, _ in corners), min(y for _, y in corners),
                         max(x for x, _ in corners), max(y for _, y in corners)])

    # per load, corner and net: worst nodes of each level and a map of each level
    found = {}
    for load in LOADS:
        for corner in CORNERS:
            table = f"power_{load}_{corner}"
            partition_volts, partition_watts = read_power(args.partition / f"{table}.tsv")
            top_volts, top_watts = read_power(args.top / f"{table}.tsv")
            if partition_volts != top_volts:
                raise ValueError(f"{table}: the partition is at {partition_volts} V and the top at {top_volts} V")
            powers = {"partition": sum(partition_watts.values()), "top": sum(top_watts.values())}
            powers["sum"] = powers["top"]
            for net in NETS:
                reference = top_volts if net == "VDD" else 0.0
                partition_nodes = read_nodes(args.partition / f"{table}.{net}.voltage.csv", reference)
                top_nodes = read_nodes(args.top / f"{table}.{net}.voltage.csv", reference)

                # The top's analysis stands each partition in as pieces of its supply pins, named after it. A partition
                # node sees its own drop plus at most the worst of its instance's pieces, since the partition's grid
                # can only average the voltages at its pins.
                piece = re.compile(rf"^(\S+)\.{net}_\d+$")
                offsets = {}
                top_own, pieces = [], []
                for node in top_nodes:
                    match = piece.match(node[0])
                    if match and match.group(1) in placements:
                        offsets[match.group(1)] = max(offsets.get(match.group(1), 0.0), node[4])
                        pieces.append(node)
                    else:
                        top_own.append(node)
                missing = sorted(set(placements) - set(offsets))
                if missing:
                    raise ValueError(f"{table} {net}: the top's analysis holds no pieces of {', '.join(missing)}")

                partition_loaded = [node for node in partition_nodes if partition_watts.get(node[0], 0.0) > 0]
                top_loaded = pieces + [node for node in top_own if top_watts.get(node[0], 0.0) > 0]
                if not partition_loaded or not top_loaded:
                    raise ValueError(f"{table} {net}: no loaded node in a level")
                partition_worst = worst(partition_loaded, args.count)
                sum_candidates = [node for node in top_own if top_watts.get(node[0], 0.0) > 0]
                for name, transform in placements.items():
                    for node in partition_worst:
                        x, y = transform(node[2], node[3])
                        sum_candidates.append((f"{name}/{node[0]}", node[1], x, y, node[4] + offsets[name]))
                nodes = {"partition": partition_worst, "top": worst(top_loaded, args.count),
                         "sum": worst(sum_candidates, args.count)}

                grids = {"partition": Grid(partition_die, args.columns), "top": Grid(top_die, args.columns),
                         "sum": Grid(top_die, args.columns)}
                for node in partition_nodes:
                    grids["partition"].add(node[2], node[3], node[4])
                for node in top_nodes:
                    grids["top"].add(node[2], node[3], node[4])
                for node in top_own:
                    grids["sum"].add(node[2], node[3], node[4])
                for name, transform in placements.items():
                    for node in partition_nodes:
                        grids["sum"].add(*transform(node[2], node[3]), node[4] + offsets[name])
                for level in LEVELS:
                    found[load, corner, net, level] = {"volts": top_volts, "power": powers[level],
                                                       "nodes": nodes[level], "grid": grids[level]}
                print(f"{table} {net}: worst partition {partition_worst[0][4] * 1e3:.3f} mV, "
                      f"top {nodes['top'][0][4] * 1e3:.3f} mV, sum {nodes['sum'][0][4] * 1e3:.3f} mV")

    def percent(entry, drop):
        return 100.0 * args.scale * drop / entry["volts"]

    def worse_corner(load, net, level):
        return max(CORNERS, key=lambda corner: percent(found[load, corner, net, level],
                                                       found[load, corner, net, level]["nodes"][0][4]))

    run = run_name()
    partition_layout, top_layout = digest(args.partition_def), digest(args.top_def)
    layouts = f"partition layout {partition_layout}, top layout {top_layout} (sha256 of the DEF)"
    lines = ["IR drop, worst nodes", "====================", "", f"Generated by ``make {args.target}``.", "",
             f"Run: {run}, {layouts}.", ""]
    lines += textwrap.wrap(
        f"Static drop at {args.scale:g} times each load's power, with each SRAM at its fixed figure. A node is the "
        "supply terminal of an instance that draws current. The partition and the top are each solved on their own "
        "grid. A sum node is a partition node in place at the top, with the worst drop of its partition's supply pins "
        "at the top added, and the top's own cells count with their top drop. Each level and load is shown at the "
        "corner (TT or SS) of the larger drop in percent. Coordinates are those of the level, in um.", 100)
    lines += ["", "Summary", "-------", ""]
    summary = []
    for load in LOADS:
        for net in NETS:
            for level in LEVELS:
                corner = worse_corner(load, net, level)
                entry = found[load, corner, net, level]
                drop = entry["nodes"][0][4]
                summary.append((LOAD_NAMES[load], net, level, corner.upper(), f"{args.scale * entry['power'] * 1e3:.2f}",
                                f"{args.scale * drop * 1e3:.2f}", f"{percent(entry, drop):.3f}", f"{limits[level]:g}"))
    lines += simple_table(("load", "rail", "level", "corner", "power mW", "drop mV", "drop %", "share %"), summary)
    for load in LOADS:
        title = f"{LOAD_NAMES[load].capitalize()} load"
        lines += ["", title, "-" * len(title)]
        for net in NETS:
            rows = []
            for level in LEVELS:
                corner = worse_corner(load, net, level)
                entry = found[load, corner, net, level]
                for rank, (name, layer, x, y, drop) in enumerate(entry["nodes"], 1):
                    rows.append((level, corner.upper(), rank, f"``{name}``", layer, f"{x:.3f}", f"{y:.3f}",
                                 f"{args.scale * drop * 1e3:.3f}", f"{percent(entry, drop):.4f}"))
            lines += ["", f"{net}:", ""]
            lines += simple_table(("level", "corner", "rank", "instance", "layer", "x", "y", "drop mV", "drop %"), rows)
    args.table.parent.mkdir(parents=True, exist_ok=True)
    args.table.write_text("\n".join(lines) + "\n")

    # one map for each level and rail, at the load and corner of the larger drop
    maps = []
    for level in LEVELS:
        for net in NETS:
            load, corner = max(((load, corner) for load in LOADS for corner in CORNERS),
                               key=lambda key: percent(found[key[0], key[1], net, level],
                                                       found[key[0], key[1], net, level]["nodes"][0][4]))
            entry = found[load, corner, net, level]
            grid = entry["grid"]
            grid.fill(2 if level == "partition" else 6)
            name, _, x, y, drop = entry["nodes"][0]
            maps.append({
                "file": f"ir_{level}_{net}.png",
                "title": f"{'sgw_partition' if level == 'partition' else 'sgw'}, {net}, "
                         f"{'sum of the levels' if level == 'sum' else level + ' level'}",
                "load": f"{LOAD_NAMES[load]} load at {corner.upper()}, {args.scale:g} x "
                        f"{entry['power'] * 1e3:.2f} mW",
                "run": f"generated by make {args.target}, {run}, layouts {partition_layout} and {top_layout}",
                "volts": entry["volts"],
                "die": grid.die,
                "step": grid.step,
                "values": [[None if value is None else round(args.scale * value * 1e3, 4) for value in row]
                           for row in grid.values],
                "outlines": outlines if level != "partition" else [],
                "worst": {"x": x, "y": y, "drop_mv": args.scale * drop * 1e3, "instance": name,
                          "percent": percent(entry, drop)},
            })
    args.maps.parent.mkdir(parents=True, exist_ok=True)
    args.maps.write_text(json.dumps(maps))
    print(f"{args.target}: worst nodes in {args.table}, {len(maps)} maps in {args.maps}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, RuntimeError) as error:
        print(f"ir-results: FAIL, {error}")
        sys.exit(1)
