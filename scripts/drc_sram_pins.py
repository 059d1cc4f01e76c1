import argparse
import glob
import math
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db
import klayout.rdb as rdb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
RULE = "M4.W.3"
PLACES_SHOWN = 5
SUPPLY_PINS = ("VDD", "VSS")


class CheckFailure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailure(message)


def read_pins(lef_path, macro):
    text = open(lef_path).read()
    found = re.search(rf"^\s*MACRO {re.escape(macro)}\s*$(.*?)^\s*END {re.escape(macro)}\s*$", text, re.M | re.S)
    require(found, f"no MACRO {macro} in {lef_path}")
    body = found.group(1)
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    shift = db.DVector(float(origin[1]), float(origin[2])) if origin else db.DVector()

    pins = []
    for name, block in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
        for port in re.findall(r"\bPORT\b(.*?)\bEND\b", block, re.S):
            layer = None
            for keyword, operands in re.findall(r"\b(LAYER|RECT|POLYGON|VIA)\b([^;]*);", port):
                words = operands.split()
                if keyword == "LAYER":
                    layer = words[0]
                    continue
                require(keyword != "VIA", f"pin {name} of {macro} has a VIA in its port, which is not drawn")
                require(layer, f"pin {name} of {macro} has a shape before any LAYER")
                if words[0] == "MASK":
                    words = words[2:]
                points = [db.DPoint(float(x), float(y)) + shift for x, y in zip(words[0::2], words[1::2])]
                if keyword == "RECT":
                    pins.append((name, layer, db.DPolygon(db.DBox(points[0], points[1]))))
                else:
                    pins.append((name, layer, db.DPolygon(points)))
    require(pins, f"no pin shapes in MACRO {macro} of {lef_path}")
    return pins


# metal layers of the LEF/DEF reader map in the flow's technology file
def read_layer_map(tech_path):
    text = ElementTree.parse(tech_path).getroot().findtext("reader-options/lefdef/layer-map")
    require(text, f"no LEF/DEF layer map in {tech_path}")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text)}


# the rule and the definitions it uses, taken from the kit's deck at run time and never copied
def rule_lines(deck_path, rule):
    text = ElementTree.parse(deck_path).getroot().findtext("text")
    require(text, f"no deck text in {deck_path}")
    lines = text.splitlines()
    outputs = [number for number, line in enumerate(lines) if f'.output("{rule}"' in line]
    require(len(outputs) == 1, f"{len(outputs)} lines of {deck_path} output {rule}, one expected")

    taken = set(outputs)
    pending = list(outputs)
    while pending:
        number = pending.pop()
        code = re.sub(r'"[^"]*"', '""', lines[number])
        for name in set(re.findall(r"\b[a-z_]\w*\b", code)):
            definitions = [earlier for earlier in range(number) if re.match(rf"\s*{name}\s*=(?!=)", lines[earlier])]
            if definitions and definitions[-1] not in taken:
                taken.add(definitions[-1])
                pending.append(definitions[-1])
    taken_lines = [lines[number].strip() for number in sorted(taken)]
    require(any("input(" in line for line in taken_lines), f"no layer input found for {rule} in {deck_path}")
    return taken_lines


def sram_placements(layout, macro):
    top_cells = layout.top_cells()
    require(len(top_cells) == 1, f"{len(top_cells)} top cells, one expected")
    top = top_cells[0]
    sram = layout.cell(macro)
    require(sram, f"no cell {macro} in the layout")

    placements = []
    partitions = []
    for instance in top.each_inst():
        members = [member for member in instance.cell.each_inst() if member.cell_index == sram.cell_index()]
        if not members:
            continue
        for partition_trans in instance.cell_inst.each_cplx_trans():
            partition_name = instance.property(1) or instance.cell.name
            partitions.append((partition_name, instance.cell.bbox().transformed(partition_trans)))
            for member in members:
                for sram_trans in member.cell_inst.each_cplx_trans():
                    placements.append((partition_trans * sram_trans, partition_name, member.property(1) or sram.name))
    return top, sram, placements, partitions


# klayout takes a relative report path from the layout's folder and exits 0 on some errors
def run_rule(klayout, deck, layout_path, out, name):
    report_path = os.path.join(out, f"{name}_pins.lyrdb")
    log_path = os.path.join(out, f"{name}_pins.log")
    if os.path.exists(report_path):
        os.remove(report_path)
    with open(log_path, "w") as log:
        process = subprocess.Popen([klayout, "-b", "-r", os.path.abspath(deck), "-rd", f"input={os.path.abspath(layout_path)}",
                                    "-rd", f"report={os.path.abspath(report_path)}"], stdout=log, stderr=subprocess.STDOUT)
    return process, report_path, log_path


def finish_run(name, process, report_path, log_path, timeout):
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckFailure(f"the run {name} pins took over {timeout} s, log in {log_path}")
    require(status == 0, f"the run {name} pins exited with {status}, log in {log_path}")
    require("ERROR" not in open(log_path).read(), f"the run {name} pins reported an error, log in {log_path}")
    return read_markers(report_path, RULE)


def read_markers(report_path, rule):
    require(os.path.isfile(report_path), f"no report {report_path}")
    report = rdb.ReportDatabase()
    report.load(report_path)
    categories = [category for category in report.each_category() if category.name() == rule]
    require(len(categories) == 1, f"{len(categories)} {rule} categories in {report_path}, one expected")
    category = categories[0]
    markers = []
    for item in report.each_item_per_category(category.rdb_id()):
        for value in item.each_value():
            if value.is_edge():
                markers.append(value.edge())
            elif value.is_edge_pair():
                markers.append(value.edge_pair().first)
            else:
                markers.append(value.box() if value.is_box() else value.polygon().bbox())
    require(len(markers) == category.num_items(), f"{category.num_items()} {rule} items but {len(markers)} markers read in {report_path}")
    return markers


def place(marker, partitions, dbu):
    point = marker.p1
    inside = [name for name, box in partitions if box.to_dtype(dbu).contains(point)]
    return f"({point.x:.3f}, {point.y:.3f}){' in ' + inside[0] if inside else ''}"


def check(arguments):
    for path in (arguments.gds, arguments.lef, arguments.deck, arguments.tech):
        require(os.path.isfile(path), f"no {path}")
    klayout = shutil.which(arguments.klayout)
    require(klayout, f"no {arguments.klayout} on the path")
    os.makedirs(arguments.out, exist_ok=True)

    pins = read_pins(arguments.lef, arguments.macro)
    layer_map = read_layer_map(arguments.tech)
    for _, layer, _ in pins:
        require(layer in layer_map, f"LEF layer {layer} not in the layer map of {arguments.tech}")

    deck = os.path.join(arguments.out, "m4w3.drc")
    with open(deck, "w") as file:
        file.write("source($input)\n")
        file.write(f'report("{RULE} of {os.path.basename(arguments.deck)}", $report)\n')
        # flat, so that a marker counts once at each placement of the partition
        file.write("flat\n")
        file.write(f"threads({max(1, arguments.threads // 2)})\n")
        file.write("verbose(false)\n")
        file.write("\n".join(rule_lines(arguments.deck, RULE)) + "\n")

    # the run without pins starts at once; the two overlap, each with half the threads
    runs = {}
    try:
        runs["without"] = run_rule(klayout, deck, arguments.gds, arguments.out, "without")

        layout = db.Layout()
        layout.read(arguments.gds)
        top, sram, placements, partitions = sram_placements(layout, arguments.macro)
        require(len(placements) == arguments.srams,
                f"{len(placements)} {arguments.macro} placements under the partitions of {top.name}, {arguments.srams} expected")

        # pins go on the metal datatype, not the pin one: in silicon they are the SRAM's own M4, and the deck reads metal only
        for _, layer, shape in pins:
            sram.shapes(layout.layer(*layer_map[layer])).insert(shape)
        sram.ghost_cell = False
        with_pins = os.path.join(arguments.out, "with_pins.gds")
        layout.write(with_pins)
        runs["with"] = run_rule(klayout, deck, with_pins, arguments.out, "with")

        markers = {name: finish_run(name, *run, arguments.timeout) for name, run in runs.items()}
    finally:
        for process, _, _ in runs.values():
            if process.poll() is None:
                process.kill()
                process.wait()

    count = len(markers["with"])
    summary = (f"{count} {RULE} markers in the top with the {len(placements)} SRAMs' pins drawn "
               f"({len(markers['without'])} without them)")
    if count:
        first = sorted(markers["with"], key=lambda marker: (marker.p1.x, marker.p1.y))[:PLACES_SHOWN]
        places = ", ".join(place(marker, partitions, layout.dbu) for marker in first)
        raise CheckFailure(f"{summary}, first at {places}; report in {runs['with'][1]}")
    return summary


def number_order(path):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", os.path.basename(path))]


def signoff_reports(paths):
    windows = []
    listings = []
    for path in paths:
        if not os.path.isdir(path):
            require(os.path.isfile(path), f"no {path}")
            (windows if path.endswith(".lyrdb") else listings).append(path)
            continue
        reports = glob.glob(os.path.join(path, "window*.lyrdb"))
        require(reports, f"no window*.lyrdb in {path}")
        layouts = sorted(glob.glob(os.path.join(path, "window*.gds")), key=number_order)
        missing = [os.path.basename(layout_path) for layout_path in layouts if not os.path.isfile(layout_path[:-len(".gds")] + ".lyrdb")]
        require(not missing, f"{len(missing)} of {len(layouts)} windows in {path} have no report ({missing[0] if missing else ''} first), the run is not finished")
        listing = os.path.join(path, "violations.txt")
        require(os.path.isfile(listing), f"no violations.txt in {path}, the run is not finished")
        windows += reports
        listings.append(listing)
    require(windows, "no window report given")
    return sorted(set(windows), key=number_order), sorted(set(listings))


def value_box(value, report_path):
    if value.is_edge():
        return value.edge().bbox()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_box():
        return value.box()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_path():
        return value.path().bbox()
    raise CheckFailure(f"a {RULE} marker in {report_path} has no shape: {value}")


def read_window(report_path, rule, top_name):
    report = rdb.ReportDatabase()
    report.load(report_path)
    require(report.top_cell_name == top_name, f"{report_path} is a report on {report.top_cell_name}, not on {top_name}")
    categories = [category for category in report.each_category() if category.name() == rule]
    require(len(categories) == 1, f"{len(categories)} {rule} categories in {report_path}, one expected")
    category = categories[0]

    boxes = []
    for item in report.each_item_per_category(category.rdb_id()):
        # a marker in a child cell would need that cell's placements, which the report does not give
        cell = report.cell_by_id(item.cell_id()).name()
        require(cell == top_name, f"a {rule} marker of {report_path} lies in {cell}, not in {top_name}")
        box = db.DBox()
        for value in item.each_value():
            box += value_box(value, report_path)
        require(not box.empty(), f"a {rule} item of {report_path} has no value")
        boxes.append(box)
    require(len(boxes) == category.num_items(), f"{category.num_items()} {rule} items but {len(boxes)} markers read in {report_path}")
    return boxes


def read_listing(listing_path, rule):
    number = r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)"
    boxes = []
    with open(listing_path) as file:
        for line_number, line in enumerate(file, 1):
            if not line.strip():
                continue
            found = re.fullmatch(rf"(\S+) {number} {number} {number} {number}", line.strip())
            require(found, f"line {line_number} of {listing_path} not understood: {line.strip()[:80]}")
            if found[1] == rule:
                boxes.append(db.DBox(*(float(found[index]) for index in range(2, 6))))
    return boxes


def tiles(box, size=5.0):
    columns = range(math.floor(box.left / size), math.floor(box.right / size) + 1)
    rows = range(math.floor(box.bottom / size), math.floor(box.top / size) + 1)
    return [(column, row) for column in columns for row in rows]


def box_key(box, dbu):
    return tuple(round(value / dbu) for value in (box.left, box.bottom, box.right, box.top))


def check_signoff(arguments):
    for path in (arguments.gds, arguments.lef):
        require(os.path.isfile(path), f"no {path}")
    windows, listings = signoff_reports(arguments.signoff_markers)

    pins = read_pins(arguments.lef, arguments.macro)
    supply_pins = [(name, shape) for name, layer, shape in pins if name in SUPPLY_PINS and layer == "M4"]
    for name in SUPPLY_PINS:
        require(any(pin == name for pin, _ in supply_pins), f"no M4 shape of pin {name} in MACRO {arguments.macro}")

    layout = db.Layout()
    layout.read(arguments.gds)
    top, _, placements, partitions = sram_placements(layout, arguments.macro)
    require(len(placements) == arguments.srams,
            f"{len(placements)} {arguments.macro} placements under the partitions of {top.name}, {arguments.srams} expected")

    # stripes in top coordinates
    grid = {}
    for trans, partition_name, sram_name in placements:
        for name, shape in supply_pins:
            stripe = shape.to_itype(layout.dbu).transformed(trans).to_dtype(layout.dbu)
            for tile in tiles(stripe.bbox()):
                grid.setdefault(tile, []).append((stripe, stripe.bbox(), partition_name, sram_name, name))

    def classify(boxes):
        markers = {}
        for box in boxes:
            nearby = (stripe for tile in tiles(box) for stripe in grid.get(tile, ()))
            stripe = next((stripe for stripe in nearby if stripe[1].touches(box) and stripe[0].touches(box)), None)
            if stripe:
                markers[box_key(box, layout.dbu)] = (False, box, *stripe[2:])
            else:
                inside = [name for name, bounds in partitions if bounds.to_dtype(layout.dbu).touches(box)]
                markers[box_key(box, layout.dbu)] = (True, box, inside[0] if inside else top.name, "-", "-")
        return markers

    def counts(markers):
        off = sum(1 for marker in markers.values() if marker[0])
        return f"{len(markers) - off} on the stripes and {off} off", off

    # a marker in the overlap of two windows is reported by both
    window_markers = classify(box for report_path in windows for box in read_window(report_path, RULE, top.name))
    listed_markers = classify(box for listing_path in listings for box in read_listing(listing_path, RULE))
    if listings:
        require(bool(window_markers) == bool(listed_markers),
                f"{len(window_markers)} {RULE} markers in the windows but {len(listed_markers)} in {', '.join(listings)}")

    window_counts, window_off = counts(window_markers)
    summary = (f"{len(window_markers)} {RULE} markers in the windows ({len(windows)} reports read), {window_counts} "
               f"(M4 supply stripes of {len(placements)} SRAMs placed)")
    listed_counts, listed_off = counts(listed_markers)
    if listings:
        summary += f"; {len(listed_markers)} in {', '.join(listings)}, {listed_counts}"

    shown = sorted({**listed_markers, **window_markers}.values(), key=lambda marker: (not marker[0], marker[1].left, marker[1].bottom))
    for is_off, box, partition_name, sram_name, name in shown[:PLACES_SHOWN]:
        summary += f"\n  {'off' if is_off else 'on'} ({box.left:.3f}, {box.bottom:.3f}) {partition_name} {sram_name} {name}"
    require(not window_off and not listed_off, summary)
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", default="build/sgw/final/final.gds")
    parser.add_argument("--lef", default=os.path.join(PLATFORM, "lef", "fakeregfile_64x64.lef"))
    parser.add_argument("--macro", default="fakeregfile_64x64")
    parser.add_argument("--deck", default=os.path.join(PLATFORM, "drc", "asap7.lydrc"))
    parser.add_argument("--tech", default=os.path.join(PLATFORM, "KLayout", "asap7.lyt"))
    parser.add_argument("--srams", type=int, default=64)
    parser.add_argument("--out", default="build/drc_sram_pins/top")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--signoff-markers", nargs="+", metavar="PATH",
                        help="the sign-off run's drc folder, or its window reports and violations.txt")
    arguments = parser.parse_args()

    name, run = ("drc-signoff-markers", check_signoff) if arguments.signoff_markers else ("drc-sram-pins", check)
    try:
        summary = run(arguments)
    except CheckFailure as failure:
        print(f"{name}: FAIL, {failure}")
        return 1
    except Exception as error:
        print(f"{name}: FAIL, the check stopped: {type(error).__name__}: {error}")
        return 1
    print(f"{name}: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
