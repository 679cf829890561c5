#!/usr/bin/env python3
"""Floorplan check"""

import argparse
import json
import os
import subprocess
import sys
import tempfile

# Dump the database from inside OpenROAD
DUMP = r'''
import json, os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
def box(b):
    return [b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu]
data = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
        "layers": [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"],
        "rows": [box(row.getBBox()) for row in block.getRows()],
        "instances": [], "pads": [], "scan": [], "buffers": []}
for inst in block.getInsts():
    master = inst.getMaster()
    record = {"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox()),
              "orient": inst.getOrient(), "status": inst.getPlacementStatus(),
              "block": master.isBlock(), "core": master.isCore()}
    data["instances"].append(record)
    if master.getName().startswith("sg13g2_IOPad"):
        port = None
        core_net = None
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName() == "pad" and iterm.getNet() is not None:
                port = iterm.getNet().getName()
            if iterm.getMTerm().getName() in ("p2c", "c2p") and iterm.getNet() is not None:
                core_net = iterm.getNet().getName()
        record["port"] = port
        record["core_net"] = core_net
        data["pads"].append(record)
    if master.getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        pins = {iterm.getMTerm().getName(): iterm.getNet().getName() for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getMTerm().getName() in ("A", "X")}
        if len(pins) == 2:
            data["buffers"].append([pins["A"], pins["X"]])
    if master.getName().startswith(("sg13g2_sdf", "sg13g2_dllrq")):
        links = {}
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                links[iterm.getMTerm().getName()] = iterm.getNet().getName()
        data["scan"].append({"name": inst.getName(), "master": master.getName(), "links": links})
with open(os.environ["CHECK_JSON"], "w") as handle:
    json.dump(data, handle)
'''

# Seal ring and bond pad, then the pad's depth
IO_DEPTH = 140 + 180

# Plan's pad order, each edge from its west or south corner
SUPPLIES = ("vdd", "iovdd", "vss", "iovss")


def lane_group(lane):
    names = [f"lane{lane}_data[{bit}]" for bit in range(4)] + [f"lane{lane}_clk"]
    return names + [f"lane{lane}_data[{bit}]" for bit in range(4, 8)] + [f"lane{lane}_marker"]


PAD_ORDER = {
    "west": ["supply_west_vdd", "supply_west_iovdd"] + lane_group(0) + ["supply_west_vss", "supply_west_iovss"],
    "north": ["spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "rst_n", "core_clk"] + lane_group(1)
             + [f"supply_north_{name}" for name in SUPPLIES],
    "east": ["scan_in[2]", "scan_in[1]", "scan_in[0]", "scan_en", "test_mode", "supply_east_vdd", "supply_east_iovdd"]
            + lane_group(3) + ["irq", "scan_out[2]", "scan_out[1]", "scan_out[0]", "supply_east_vss", "supply_east_iovss"],
    "south": ["supply_south_vdd", "supply_south_iovdd"] + lane_group(2) + ["supply_south_vss", "supply_south_iovss"],
}
LANE_EDGE = {"west": 0, "north": 1, "east": 3, "south": 2}

# Plan's macro table, offsets from the core's lower-left corner
BANK_WIDTH = 784.5


def macro_plan(side):
    return {
        "u_bank_p01": (0, side - 341.3, "R0", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
        "u_bank_p13": (side - BANK_WIDTH, side - 341.3, "R0", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
        "u_bank_p02": (0, 150, "MX", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
        "u_bank_p23": (side - BANK_WIDTH, 150, "MX", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
        "u_bank_p03": ((side - BANK_WIDTH) / 2, side / 2 + 150, "R0", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
        "u_bank_p12": ((side - BANK_WIDTH) / 2, side / 2 - 341.3, "MX", "RM_IHPSG13_1P_512x64_c2_bm_bist"),
        "u_delay_line1": (60, side - 780.8, "R0", "RM_IHPSG13_2P_512x16_c2_bm_bist"),
        "u_delay_line0": (60, 561, "MX", "RM_IHPSG13_2P_512x16_c2_bm_bist"),
        "u_delay_line3": (side - 462.6, side - 780.8, "R0", "RM_IHPSG13_2P_512x16_c2_bm_bist"),
        "u_delay_line2": (side - 462.6, 561, "MX", "RM_IHPSG13_2P_512x16_c2_bm_bist"),
    }


class Checker:
    def __init__(self):
        self.misses = 0
        self.missed = []

    def check(self, passed, label, detail=""):
        status = "ok  " if passed else "MISS"
        print(f"check_floorplan: {status} {label}" + (f" ({detail})" if detail else ""), flush=True)
        if not passed:
            self.misses += 1
            self.missed.append(label)


def load(odb_path):
    if not os.path.isfile(odb_path):
        sys.exit(f"check_floorplan: cannot read {odb_path}")
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.py")
        output = os.path.join(folder, "dump.json")
        with open(script, "w") as handle:
            handle.write(DUMP)
        environment = dict(os.environ, CHECK_ODB=odb_path, CHECK_JSON=output)
        print(f"check_floorplan: reading {odb_path}", flush=True)
        result = subprocess.run(["openroad", "-no_init", "-exit", "-python", script], env=environment,
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.isfile(output):
            sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
            sys.exit(f"check_floorplan: openroad could not dump {odb_path}")
        with open(output) as handle:
            return json.load(handle)


def gap(first, second):
    """Clear distance between two boxes, zero where they touch or overlap."""
    dx = max(second[0] - first[2], first[0] - second[2], 0.0)
    dy = max(second[1] - first[3], first[1] - second[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def check_outline(checker, data, settings):
    die, core = data["die"], data["core"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    side = core[2] - core[0]
    checker.check(abs(die_width - die_height) < 0.01, "die is square", f"{die_width:.2f} by {die_height:.2f} um")
    checker.check(abs(side - (core[3] - core[1])) < 0.01, "core is square", f"{side:.2f} by {core[3] - core[1]:.2f} um")
    checker.check(1880 <= side <= 2100, "core side within the macro table's range 1880 to 2100 um", f"{side:.2f} um")
    inset = core[0] - die[0] - IO_DEPTH
    checker.check(25 <= inset <= 35, "core starts about 30 um inside the IO row", f"{inset:.2f} um")

    macro_area = sum((i["box"][2] - i["box"][0]) * (i["box"][3] - i["box"][1]) for i in data["instances"] if i["block"])
    # Leave out fill and decap cells, which only occupy what logic left free
    cell_area = sum((i["box"][2] - i["box"][0]) * (i["box"][3] - i["box"][1]) for i in data["instances"]
                    if i["core"] and not i["master"].startswith(("sg13g2_fill", "sg13g2_decap")))
    utilization = (cell_area + macro_area) / (side * side)
    target = settings.utilization
    checker.check(abs(utilization - target) <= settings.utilization_tolerance,
                  f"utilization within {settings.utilization_tolerance:.0%} of {target:.0%}",
                  f"{utilization:.2%}, cells {cell_area:.0f} um2, macros {macro_area:.0f} um2")
    return side


def check_macros(checker, data, side, settings):
    core = data["core"]
    macros = [i for i in data["instances"] if i["block"]]
    checker.check(len(macros) == 10, "ten macros", f"{len(macros)} found")
    plan = macro_plan(side)
    for name, (x, y, orient, master) in plan.items():
        found = [m for m in macros if f"{name}." in m["name"]]
        if len(found) != 1:
            checker.check(False, f"{name} found once", f"{len(found)} matches")
            continue
        macro = found[0]
        dx = macro["box"][0] - core[0] - x
        dy = macro["box"][1] - core[1] - y
        checker.check(macro["master"] == master, f"{name} is {master}", macro["master"])
        checker.check(abs(dx) <= 0.5 and abs(dy) <= 0.5, f"{name} at its offset",
                      f"off by {dx:.2f}, {dy:.2f} um")
        checker.check(macro["orient"] == orient, f"{name} orientation {orient}", macro["orient"])
        checker.check(macro["status"] in ("FIRM", "LOCKED", "FIXED"), f"{name} is fixed", macro["status"])
        inside = core[0] <= macro["box"][0] and core[1] <= macro["box"][1] and macro["box"][2] <= core[2] and macro["box"][3] <= core[3]
        checker.check(inside, f"{name} inside the core")

    closest = min((gap(a["box"], b["box"]), a["name"], b["name"]) for index, a in enumerate(macros) for b in macros[index + 1:])
    checker.check(closest[0] >= settings.spacing, f"macros at least {settings.spacing:.0f} um apart",
                  f"closest {closest[0]:.1f} um, {closest[1]} and {closest[2]}")

    halo = settings.halo
    intruders = [(i["name"], m["name"]) for m in macros for i in data["instances"]
                 if i["core"] and overlaps(i["box"], [m["box"][0] - halo, m["box"][1] - halo, m["box"][2] + halo, m["box"][3] + halo])
                 and i["status"] != "NONE"]
    checker.check(not intruders, f"no cell inside a {halo:.0f} um macro halo",
                  f"{len(intruders)} cells, first {intruders[0]}" if intruders else "")
    rows_in_halo = [r for r in data["rows"] for m in macros
                    if overlaps(r, [m["box"][0] - halo + 0.01, m["box"][1] - halo + 0.01, m["box"][2] + halo - 0.01, m["box"][3] + halo - 0.01])]
    checker.check(not rows_in_halo, "no row inside a macro halo", f"{len(rows_in_halo)} rows" if rows_in_halo else "")


def io_edge(box, die):
    """Edge whose IO row, between the corners, holds the box."""
    low, high = [value + IO_DEPTH - 0.01 for value in die[:2]], [value - IO_DEPTH + 0.01 for value in die[2:]]
    between_x = box[0] >= low[0] and box[2] <= high[0]
    between_y = box[1] >= low[1] and box[3] <= high[1]
    if between_y and box[2] <= low[0] + 0.02:
        return "west"
    if between_y and box[0] >= high[0] - 0.02:
        return "east"
    if between_x and box[3] <= low[1] + 0.02:
        return "south"
    if between_x and box[1] >= high[1] - 0.02:
        return "north"
    return None


def pad_name(pad):
    if pad["port"]:
        return pad["port"]
    return pad["name"].split(".")[-1].removeprefix("u_")


def check_pads(checker, data):
    die = data["die"]
    edges = {"west": [], "north": [], "east": [], "south": []}
    outside = []
    for pad in data["pads"]:
        edge = io_edge(pad["box"], die)
        if edge:
            edges[edge].append(pad)
        else:
            outside.append(pad_name(pad))
    checker.check(not outside, "every pad in an IO row", ", ".join(outside))
    for edge, pads in edges.items():
        along = 0 if edge in ("north", "south") else 1
        pads.sort(key=lambda pad: pad["box"][along])
        names = [pad_name(pad) for pad in pads]
        expected = PAD_ORDER[edge]
        checker.check(names == expected, f"{edge} pads in the plan's order",
                      "" if names == expected else f"found {names}")
        for kind in SUPPLIES:
            checker.check(f"supply_{edge}_{kind}" in names, f"{edge} edge has pad {kind.upper()}")
        depths = [{"west": p["box"][0] - die[0], "east": die[2] - p["box"][2],
                   "south": p["box"][1] - die[1], "north": die[3] - p["box"][3]}[edge] for p in pads]
        checker.check(bool(depths) and all(abs(depth - 140) < 0.01 for depth in depths),
                      f"{edge} IO row 140 um inside the die edge", f"{min(depths, default=0):.2f} to {max(depths, default=0):.2f} um")

        lane = LANE_EDGE[edge]
        group = [pad for pad in pads if pad_name(pad).startswith(f"lane{lane}_")]
        if len(group) != 10:
            checker.check(False, f"lane {lane} has ten pads on the {edge} edge", f"{len(group)} found")
            continue
        starts = [pad["box"][along] for pad in group]
        contiguous = all(abs(b - a - 80) < 0.01 for a, b in zip(starts, starts[1:]))
        checker.check(contiguous, f"lane {lane} pads abut at 80 um")
        centre = (group[0]["box"][along] + group[-1]["box"][along + 2]) / 2
        middle = (die[along] + die[along + 2]) / 2
        checker.check(abs(centre - middle) <= 1.0, f"lane {lane} group centred on the {edge} edge", f"off by {centre - middle:.2f} um")
        checker.check(pad_name(group[4]) == f"lane{lane}_clk", f"lane {lane} clock pad fifth of ten")


def check_ring(checker, data):
    die = data["die"]
    corners = [i for i in data["instances"] if i["master"] == "sg13g2_Corner"]
    checker.check(len(corners) == 4, "four pad ring corners", f"{len(corners)} found")
    bond_pads = [i for i in data["instances"] if i["master"].startswith("bondpad")]
    checker.check(len(bond_pads) == len(data["pads"]), "a bond pad for every pad",
                  f"{len(bond_pads)} bond pads, {len(data['pads'])} pads")

    # Walk each IO row from corner to corner
    ring = [i for i in data["instances"] if i["master"].startswith(("sg13g2_IOPad", "sg13g2_Filler"))]
    edges = {"west": [], "north": [], "east": [], "south": []}
    outside = []
    for cell in ring:
        edge = io_edge(cell["box"], die)
        if edge:
            edges[edge].append(cell)
        else:
            outside.append(cell["name"])
    checker.check(not outside, "every pad and filler in an IO row", ", ".join(outside[:3]))
    for edge, cells in edges.items():
        along = 0 if edge in ("north", "south") else 1
        spans = sorted((cell["box"][along], cell["box"][along + 2]) for cell in cells)
        row_start, row_end = die[along] + IO_DEPTH, die[along + 2] - IO_DEPTH
        breaks = [f"{end:.2f} to {start:.2f}" for (_, end), (start, _) in zip(spans, spans[1:]) if abs(start - end) > 0.01]
        if spans and abs(spans[0][0] - row_start) > 0.01:
            breaks.insert(0, f"{row_start:.2f} to {spans[0][0]:.2f}")
        if spans and abs(spans[-1][1] - row_end) > 0.01:
            breaks.append(f"{spans[-1][1]:.2f} to {row_end:.2f}")
        checker.check(bool(spans) and not breaks, f"{edge} IO row closed from corner to corner",
                      f"gaps or overlaps at {', '.join(breaks[:3])}" if breaks else f"{len(spans)} cells")


def check_layers(checker, data, settings):
    layers = data["layers"]
    allowed = layers[layers.index("Metal1"):layers.index("TopMetal2") + 1] if "Metal1" in layers and "TopMetal2" in layers else []
    checker.check(bool(allowed), "technology has Metal1 to TopMetal2", ", ".join(layers))
    for setting in (settings.min_layer, settings.max_layer, settings.route_top_layer):
        checker.check(setting in allowed, f"routing layer {setting} within Metal1 to TopMetal2")
    order = [settings.min_layer, settings.max_layer, settings.route_top_layer]
    if all(setting in layers for setting in order):
        indices = [layers.index(setting) for setting in order]
        checker.check(indices == sorted(indices), "routing layers in order")
    checker.check(settings.route_top_layer != "TopMetal2", "TopMetal2 kept for supplies")


def check_scan(checker, data, settings):
    if not settings.scan:
        print("check_floorplan: SKIP scan chains, scan is not inserted at this stage", flush=True)
        return
    flops = {cell["name"]: cell for cell in data["scan"] if cell["master"].startswith("sg13g2_sdf")}
    latches = {cell["name"]: cell for cell in data["scan"] if cell["master"].startswith("sg13g2_dllrq")}
    checker.check(bool(flops), "scan flops present", f"{len(flops)} found")
    by_input = {}
    for flop in flops.values():
        scan_net = flop["links"].get("SCD")
        if scan_net:
            by_input.setdefault(scan_net, []).append(flop["name"])
    for latch in latches.values():
        data_net = latch["links"].get("D")
        if data_net:
            by_input.setdefault(data_net, []).append(latch["name"])
    # Repair buffers may stand between one scan cell and the next
    buffered = {}
    for input_net, output_net in data["buffers"]:
        buffered.setdefault(input_net, []).append(output_net)

    def reach(net):
        nets, frontier = {net}, [net]
        while frontier:
            for following in buffered.get(frontier.pop(), []):
                if following not in nets:
                    nets.add(following)
                    frontier.append(following)
        return nets

    lengths = []
    used_latches = 0
    for chain in range(3):
        net, length, seen = f"scan_in[{chain}]", 0, set()
        scan_in_pad = [p for p in data["pads"] if p["port"] == f"scan_in[{chain}]"]
        if scan_in_pad:
            net = scan_in_pad[0]["core_net"]
        while True:
            nexts = [name for reached in reach(net) for name in by_input.get(reached, []) if name not in seen]
            if len(nexts) != 1:
                break
            name = nexts[0]
            seen.add(name)
            if name in latches:
                used_latches += 1
                net = latches[name]["links"].get("Q")
                continue
            length += 1
            net = flops[name]["links"].get("Q")
        scan_out_pad = [p for p in data["pads"] if p["port"] == f"scan_out[{chain}]"]
        ends = bool(scan_out_pad) and net is not None and scan_out_pad[0]["core_net"] in reach(net)
        lengths.append(length)
        checker.check(length > 0, f"chain {chain} starts at scan_in[{chain}]", f"{length} flops")
        checker.check(ends, f"chain {chain} ends at scan_out[{chain}]")
    checker.check(sum(lengths) == len(flops), "chains cover every scan flop", f"{sum(lengths)} of {len(flops)}")
    checker.check(used_latches == len(latches), "every lockup latch lies on a chain", f"{used_latches} of {len(latches)}")
    if min(lengths) > 0:
        checker.check(max(lengths) - min(lengths) <= max(1, 0.05 * max(lengths)), "chains of about equal length", f"{lengths}")


def run_checks(data, settings):
    checker = Checker()
    side = check_outline(checker, data, settings)
    check_macros(checker, data, side, settings)
    check_pads(checker, data)
    check_ring(checker, data)
    check_layers(checker, data, settings)
    check_scan(checker, data, settings)
    return checker


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design to the floorplan and scan targets.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--utilization", type=float, default=float(os.environ.get("CORE_UTILIZATION", "0.52")))
    parser.add_argument("--utilization-tolerance", type=float, default=0.03)
    parser.add_argument("--halo", type=float, default=float(os.environ.get("MACRO_HALO", "20")))
    parser.add_argument("--spacing", type=float, default=40.0)
    parser.add_argument("--min-layer", default=os.environ.get("MIN_ROUTING_LAYER", ""))
    parser.add_argument("--max-layer", default=os.environ.get("MAX_ROUTING_LAYER", ""))
    parser.add_argument("--route-top-layer", default=os.environ.get("ROUTE_TOP_LAYER", ""))
    parser.add_argument("--scan", action="store_true", help="require three stitched chains")
    settings = parser.parse_args()
    if not settings.min_layer or not settings.max_layer or not settings.route_top_layer:
        sys.exit("check_floorplan: routing layers not given")
    if settings.halo < 20:
        sys.exit(f"check_floorplan: flow halo {settings.halo} um is below the plan's 20 um")

    data = load(settings.odb)
    checker = run_checks(data, settings)
    if checker.misses:
        sys.exit(f"check_floorplan: FAIL, {checker.misses} checks missed")
    print("check_floorplan: PASS", flush=True)


if __name__ == "__main__":
    main()
