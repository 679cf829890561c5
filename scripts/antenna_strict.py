#!/usr/bin/env python3
# Strict antenna check

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from xml.etree import ElementTree

import klayout.db as db

DECK_DIR = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# Allow three hours, six times the half hour that run Q's layout took
DECK_TIMEOUT_S = 3 * 3600


def fail(message):
    print(f"antenna_strict: error: {message}", flush=True)
    sys.exit(1)


def substitute(text, pattern, replacement, expected, what):
    text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
    if count != expected:
        fail(f"the kit's antenna deck changed: {what} matched {count} times, not {expected}")
    return text


# Add an output of the highest ratios
# The kit's markers start at its limits, so alone they give no worst ratio for
# a clean layout. Each step adds a term of zero or more, so the cumulative
# ratio at TopMetal2 (and at TopVia2) is a gate's highest, and the gates at the
# top of it are written out too, with every ratio as a marker value. The floor
# starts at half the limit and halves until a gate shows.
HIGHEST = """
[['sum_m1_tm2', ant_b_ratio, 'Ratio.metal'], ['sum_v1_tv2', ant_d_ratio, 'Ratio.via']].each do |ratio, limit, name|
  floor = limit / 2.0
  highest = ar_all_layers.selected_if("value('#{ratio}') >= #{floor}")
  while highest.count == 0 && floor > 0.01
    highest.forget
    floor /= 2.0
    highest = ar_all_layers.selected_if("value('#{ratio}') >= #{floor}")
  end
  logger.info("#{name}: #{highest.count} gates at or above #{floor}")
  highest.output(name, "Cumulative #{ratio} at or above #{floor}")
  highest.forget
end

"""


def write_deck(pdk_root, path):
    deck_dir = os.path.join(pdk_root, DECK_DIR)
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck at {kit_deck}")
    with open(kit_deck) as stream:
        text = stream.read()

    # Count a diode only where it joins the gate at or below the layer
    # The kit's deck takes a driver that only a higher metal reaches as a
    # diode on every layer, and then judges the gate against the diode limit.
    text = substitute(text, re.escape("area(d) > 0.16 ? 1 : 0"), "0", 1, "the diode flag")
    text = substitute(text, re.escape("{ var =>"), '{ "d" => diode, var =>', 1, "the ratio layers")
    text = substitute(text, re.escape("area(#{var})"), "area(d) > 0.16 ? 0 : area(#{var})", 1, "the ratio expression")
    text = substitute(text, r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", 1, "script_dir")

    text = substitute(text, r"^ar_all_layers\.forget$", HIGHEST.strip("\n") + "\n\nar_all_layers.forget", 1,
                      "the end of the ratio rules")
    with open(path, "w") as stream:
        stream.write(text)


def run_deck(deck, gds, top, report, threads, log_path):
    for stale in (report, log_path):
        if os.path.exists(stale):
            os.remove(stale)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    print(f"antenna_strict: running {' '.join(command)}", flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=DECK_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            fail(f"klayout did not finish in {DECK_TIMEOUT_S} s, see {log_path}")
    elapsed = time.time() - start
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}, see {log_path}")
    with open(log_path) as log:
        text = log.read()
    for name in ("Ratio.metal", "Ratio.via"):
        if not re.search(rf"{re.escape(name)}: \d+ gates at or above", text):
            fail(f"the deck did not reach its {name} output, see {log_path}")
    if not os.path.isfile(report):
        fail(f"klayout wrote no report {report}")
    print(f"antenna_strict: deck finished in {elapsed:.0f} s", flush=True)
    return elapsed


# Read the report database
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \(([-\d.,;]+)\)$")


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read {path}: {error}")
    top = root.findtext("top-cell")
    categories = [element.findtext("name") for element in root.iter("category") if element.find("name") is not None]
    items = []
    for element in root.iter("item"):
        category = (element.findtext("category") or "").strip("'")
        cell = element.findtext("cell")
        marker = {"category": category, "cell": cell, "ratios": {}, "polygon": None}
        for value in element.iter("value"):
            text = (value.text or "").strip()
            match = VALUE.match(text)
            if match:
                marker["ratios"][match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match and marker["polygon"] is None:
                marker["polygon"] = [tuple(float(number) for number in point.split(","))
                                     for point in match.group(1).split(";")]
                continue
            fail(f"unparsed value in {path} ({category}): {text}")
        if marker["polygon"] is None:
            fail(f"a {category} marker in {path} has no polygon")
        items.append(marker)
    return top, categories, items


def centre(polygon):
    xs = [point[0] for point in polygon]
    ys = [point[1] for point in polygon]
    return ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)


# Trace each gate to its pin
# The final GDS holds the kit's cell layouts with their pin labels, so the
# polygon under a marker is traced to its instance in the top cell, and
# KLayout's net extraction of that cell names the pin that the gate hangs on.
CONDUCTORS = [(5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0), (66, 0),
              (67, 0), (125, 0), (126, 0), (133, 0), (134, 0)]
LABELS = {(8, 0): (8, 25), (10, 0): (10, 25), (30, 0): (30, 25), (50, 0): (50, 25), (67, 0): (67, 25),
          (126, 0): (126, 25), (134, 0): (134, 25)}


def load_layout(gds):
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    for number, (layer, datatype) in enumerate(CONDUCTORS + list(LABELS.values())):
        layer_map.map(db.LayerInfo(layer, datatype), number, db.LayerInfo(layer, datatype))
    options.layer_map = layer_map
    options.create_other_layers = False
    layout = db.Layout()
    layout.read(gds, options)
    return layout


def cell_nets(layout, cell):
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, cell, []))
    conductors = []
    for layer, datatype in CONDUCTORS:
        region = extractor.make_layer(layout.layer(layer, datatype), f"l{layer}")
        extractor.connect(region)
        if conductors:
            extractor.connect(conductors[-1], region)
        conductors.append(region)
        if (layer, datatype) in LABELS:
            label = extractor.make_text_layer(layout.layer(*LABELS[(layer, datatype)]), f"t{layer}")
            extractor.connect(region, label)
    extractor.extract_netlist()
    return extractor, conductors[0]


def gate_pins(gds, top, points):
    layout = load_layout(gds)
    if not layout.has_cell(top):
        fail(f"{gds} has no cell {top}")
    top_cell = layout.cell(top)
    poly = layout.layer(5, 0)
    cache = {}
    found = []
    for x, y in points:
        point = db.DPoint(x, y).to_itype(layout.dbu)
        search = db.Box(point, point).enlarged(1, 1)
        shapes = db.RecursiveShapeIterator(layout, top_cell, poly, search, False)
        hit = None
        while not shapes.at_end():
            polygon = shapes.shape().polygon.transformed(shapes.trans())
            if polygon.inside(point) and shapes.path():
                hit = shapes.path()[0]
                break
            shapes.next()
        if hit is None:
            found.append({"master": None, "pin": None})
            continue
        master = layout.cell(hit.inst().cell_index)
        if master.cell_index() not in cache:
            cache[master.cell_index()] = cell_nets(layout, master)
        extractor, gate_layer = cache[master.cell_index()]
        local = hit.specific_cplx_trans().inverted() * point
        net = extractor.probe_net(gate_layer, db.DPoint(local.x * layout.dbu, local.y * layout.dbu))
        found.append({"master": master.name.split("$")[0], "pin": net.name if net is not None and net.name else None})
    return found


# Name the instance and net of each gate
# The GDS has no instance names, so OpenROAD finds the instance of the same
# cell whose outline holds the gate, and the net on the traced pin.
LOOKUP = r'''
import json, os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ANTENNA_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
with open(os.environ["ANTENNA_QUERIES"]) as handle:
    queries = json.load(handle)
step = 20 * dbu
bins = {}
for inst in block.getInsts():
    box = inst.getBBox()
    for column in range(box.xMin() // step, box.xMax() // step + 1):
        for row in range(box.yMin() // step, box.yMax() // step + 1):
            bins.setdefault((column, row), []).append(inst)
answers = []
for query in queries:
    x = round(query["x"] * dbu)
    y = round(query["y"] * dbu)
    answer = {"instance": None, "master": None, "pin": None, "net": None}
    for inst in bins.get((x // step, y // step), []):
        box = inst.getBBox()
        if box.xMin() < x < box.xMax() and box.yMin() < y < box.yMax():
            answer["instance"] = inst.getName()
            answer["master"] = inst.getMaster().getName()
            # Try the GDS label and then the bus style of the LEF
            names = [query["pin"], query["pin"].replace("<", "[").replace(">", "]")] if query["pin"] else []
            pin = next((inst.findITerm(name) for name in names if inst.findITerm(name)), None)
            if pin and pin.getNet():
                answer["pin"] = pin.getMTerm().getName()
                answer["net"] = pin.getNet().getName()
            break
    answers.append(answer)
with open(os.environ["ANTENNA_ANSWERS"], "w") as handle:
    json.dump(answers, handle)
'''


def lookup(odb_path, work, queries):
    script = os.path.join(work, "lookup.py")
    query_path = os.path.join(work, "lookup_queries.json")
    answer_path = os.path.join(work, "lookup_answers.json")
    with open(script, "w") as handle:
        handle.write(LOOKUP)
    with open(query_path, "w") as handle:
        json.dump(queries, handle)
    if os.path.exists(answer_path):
        os.remove(answer_path)
    environment = dict(os.environ, ANTENNA_ODB=odb_path, ANTENNA_QUERIES=query_path, ANTENNA_ANSWERS=answer_path)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-python", script], env=environment,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0 or not os.path.isfile(answer_path):
        print(result.stdout[-2000:])
        fail(f"the instance look-up in {odb_path} failed (exit {result.returncode})")
    with open(answer_path) as handle:
        answers = json.load(handle)
    if len(answers) != len(queries):
        fail("the instance look-up gave the wrong number of answers")
    return answers


METAL_STEPS = [("Metal1", "m1_ratio", "m1_ratio"), ("Metal2", "sum_m1_m2", "m2_ratio"),
               ("Metal3", "sum_m1_m3", "m3_ratio"), ("Metal4", "sum_m1_m4", "m4_ratio"),
               ("Metal5", "sum_m1_m5", "m5_ratio"), ("TopMetal1", "sum_m1_tm1", "tm1_ratio"),
               ("TopMetal2", "sum_m1_tm2", "tm2_ratio")]
VIA_STEPS = [("Via1", "sum_v1", "v1_ratio"), ("Via2", "sum_v1_v2", "v2_ratio"), ("Via3", "sum_v1_v3", "v3_ratio"),
             ("Via4", "sum_v1_v4", "v4_ratio"), ("TopVia1", "sum_v1_tv1", "tv1_ratio"),
             ("TopVia2", "sum_v1_tv2", "tv2_ratio")]


def rule_limit(path, name):
    root = ElementTree.parse(path).getroot()
    for element in root.iter("category"):
        if element.findtext("name") == name:
            match = re.search(r"= ([\d.]+)\.$", element.findtext("description") or "")
            if match:
                return float(match.group(1))
    fail(f"{path} gives no limit for {name}")


def gates(items, category, steps, report):
    found = {}
    for item in items:
        if item["category"] != category:
            continue
        ratios = item["ratios"]
        missing = [cumulative for _, cumulative, _ in steps if cumulative not in ratios]
        missing += [single for _, _, single in steps if single not in ratios]
        if missing:
            fail(f"a {category} marker in {report} lacks {' '.join(missing)}")
        found[tuple(item["polygon"])] = item
    if not found:
        fail(f"{report} has no {category} markers")
    return found


def describe(item, steps, limit):
    ratios = item["ratios"]
    crossing = next((name for name, cumulative, _ in steps if ratios[cumulative] >= limit), "-")
    largest = max(steps, key=lambda step: ratios[step[2]])
    return crossing, f"{largest[0]} {ratios[largest[2]]:.1f}"


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios with diodes counted only below each layer")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--odb", required=True, help="layout database of the same build, for instance and net names")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--bound", type=float, default=220.0, help="highest metal ratio that may stand")
    parser.add_argument("--top", default="xcorr_chip")
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT"))
    parser.add_argument("--report", help="read this report of an earlier run of the same deck instead of running it")
    args = parser.parse_args()

    # Check the inputs and tools
    for path in (args.gds, args.odb):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    for tool in ("klayout", "openroad"):
        if shutil.which(tool) is None:
            fail(f"{tool} is not on PATH")
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Make the strict deck and run it
    if args.report:
        report = args.report
        print(f"antenna_strict: reading {report} of an earlier run", flush=True)
    else:
        if not args.pdk_root:
            fail("PDK_ROOT is not set")
        deck = os.path.join(work, "strict.drc")
        write_deck(args.pdk_root, deck)
        print(f"antenna_strict: wrote {deck}", flush=True)
        report = os.path.join(work, "antenna.lyrdb")
        run_deck(deck, os.path.abspath(args.gds), args.top, report, args.threads, os.path.join(work, "antenna.log"))

    # Read the markers
    top, categories, items = read_report(report)
    if top != args.top:
        fail(f"{report} is for cell {top}, not {args.top}")
    for name in ("Ratio.metal", "Ratio.via"):
        if name not in categories:
            fail(f"{report} has no {name} output, so it was not written by this check's deck")
    metal_limit = rule_limit(report, "Ant.b_Metal1")
    via_limit = rule_limit(report, "Ant.d_Via1")
    metal = gates(items, "Ratio.metal", METAL_STEPS, report)
    via = gates(items, "Ratio.via", VIA_STEPS, report)
    print(f"antenna_strict: {len(items)} markers, {len(metal)} gates in the metal list, {len(via)} in the via list",
          flush=True)

    # Check the kit's own markers against the ratio lists
    others = []
    for item in items:
        category = item["category"]
        if category.startswith("Ant.b_") and tuple(item["polygon"]) not in metal:
            fail(f"a {category} marker is missing from the metal list")
        if category.startswith("Ant.d_") and tuple(item["polygon"]) not in via:
            fail(f"a {category} marker is missing from the via list")
        if not category.startswith(("Ant.b_", "Ant.d_", "Ratio.")):
            others.append(item)

    # Pick the gates to name
    worst_metal = max(metal.values(), key=lambda item: item["ratios"]["sum_m1_tm2"])
    worst_via = max(via.values(), key=lambda item: item["ratios"]["sum_v1_tv2"])
    listed = [("metal", item, METAL_STEPS, "sum_m1_tm2", metal_limit) for item in metal.values()
              if item["ratios"]["sum_m1_tm2"] >= metal_limit or item is worst_metal]
    listed += [("via", item, VIA_STEPS, "sum_v1_tv2", via_limit) for item in via.values()
               if item["ratios"]["sum_v1_tv2"] >= via_limit or item is worst_via]
    points = [centre(item["polygon"]) for _, item, _, _, _ in listed]
    print(f"antenna_strict: tracing {len(points)} gates to their pins in {args.gds}", flush=True)
    pins = gate_pins(args.gds, args.top, points)
    print(f"antenna_strict: naming them from {args.odb}", flush=True)
    queries = [{"x": x, "y": y, "pin": pin["pin"]} for (x, y), pin in zip(points, pins)]
    names = lookup(os.path.abspath(args.odb), work, queries)

    # Merge the fingers of each gate
    rows = {}
    unnamed = 0
    for (kind, item, steps, total, limit), (x, y), pin, name in zip(listed, points, pins, names):
        if not name["net"] or not pin["master"] or name["master"] != pin["master"]:
            unnamed += 1
            print(f"antenna_strict: error: cannot name the {kind} gate at ({x:.3f}, {y:.3f}): "
                  f"GDS cell {pin['master']} pin {pin['pin']}, layout instance {name['instance']} "
                  f"({name['master']})", flush=True)
            continue
        key = (kind, name["instance"], pin["pin"])
        if key not in rows or item["ratios"][total] > rows[key]["ratio"]:
            crossing, largest = describe(item, steps, limit)
            rows[key] = {"kind": kind, "net": name["net"], "gate": f"{name['instance']}/{name['pin']}",
                         "master": name["master"], "ratio": item["ratios"][total], "limit": limit,
                         "step": crossing, "largest": largest, "at": f"({x:.2f}, {y:.2f})"}

    # Print the ratios
    print(f"antenna_strict: worst metal ratio {worst_metal['ratios']['sum_m1_tm2']:.1f} "
          f"(limit {metal_limit:g}, bound {args.bound:g})")
    print(f"antenna_strict: worst via ratio {worst_via['ratios']['sum_v1_tv2']:.2f} (limit {via_limit:g})")
    print(f"{'kind':5} {'ratio':>8} {'step':9} {'largest layer':18} {'net':40} {'gate':45} {'cell':24} at")
    for row in sorted(rows.values(), key=lambda row: (row["kind"], -row["ratio"])):
        print(f"{row['kind']:5} {row['ratio']:8.1f} {row['step']:9} {row['largest']:18} {row['net']:40} "
              f"{row['gate']:45} {row['master']:24} {row['at']}")
    for item in others:
        x, y = centre(item["polygon"])
        print(f"antenna_strict: {item['category']} marker at ({x:.2f}, {y:.2f}) in cell {item['cell']}")

    # Judge on the named gates and on the raw markers alike
    over_limit = [row for row in rows.values() if row["kind"] == "metal" and row["ratio"] >= row["limit"]]
    over_bound = [row for row in over_limit if row["ratio"] > args.bound]
    raw_over_bound = worst_metal["ratios"]["sum_m1_tm2"] > args.bound
    via_over = [row for row in rows.values() if row["kind"] == "via" and row["ratio"] >= row["limit"]]
    print(f"antenna_strict: {len(over_limit)} gates at or over {metal_limit:g}, {len(over_bound)} over {args.bound:g}, "
          f"{len(via_over)} at or over the via limit, {len(others)} other markers, {unnamed} gates unnamed")
    if over_bound or raw_over_bound or via_over or others or unnamed:
        print("ANTENNA STRICT FAIL")
        return 1
    print("ANTENNA STRICT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
