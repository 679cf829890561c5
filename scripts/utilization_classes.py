#!/usr/bin/env python3
"""Cell area of a layout by the step that made the cells

Prints, for each database given, the core utilization of cells and macros
(as scripts/utilization.py counts it, fill and decap cells left out) and the
standard-cell area split into classes by master and by the instance name
prefix that each flow step gives the cells it makes. A diagnostic, not a
check: it fails only when a database cannot be read.
"""

import argparse
import json
import os
import subprocess
import sys
import tempfile

# Classify inside OpenROAD
# Name prefixes: the resizer's repair_design (fanout, wire, max_length, ...),
# its timing repair (rebuffer, split), hold repair (hold), the clock tree
# builder and flow/clock_balance.tcl (clkbuf, clkleaf, clkfeed, clktail, ...),
# the ECO's mending steps (mend_*) and antenna repair (diodes by master).
MEASURE = r'''
import json, os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CLASSES_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / (dbu * dbu)
classes = {}
macro_area = 0.0
clock_prefixes = ("clkbuf", "clkleaf", "clkfeed", "clktail", "clkdelay", "clksplit", "clkload", "clkhub", "mend_clock", "mend_skew")
repair_prefixes = ("fanout", "wire", "max_length", "max_cap", "max_slew", "load_slew", "rebuffer", "split", "input", "output", "mend_electrical")
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / (dbu * dbu)
    if master.isBlock():
        macro_area += area
        continue
    name = master.getName()
    if not master.isCore() or name.startswith(("sg13g2_fill", "sg13g2_decap")):
        continue
    leaf = inst.getName().split("/")[-1]
    if name.startswith("sg13g2_antenna"):
        key = "antenna diodes"
    elif leaf.startswith(("hold", "mend_hold")):
        key = "hold repair"
    elif leaf.startswith(clock_prefixes) or name == "sg13g2_slgcp_1":
        key = "clock tree"
    elif leaf.startswith(repair_prefixes):
        key = "repair: " + leaf.rstrip("0123456789_").split("_")[0]
    elif leaf.startswith("place"):
        key = "placement repair (place*)"
    elif name.startswith("sg13g2_dlygate"):
        key = "other delay cells"
    elif name.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dl")):
        key = "flops and latches"
    else:
        key = "other logic"
    entry = classes.setdefault(key, [0, 0.0])
    entry[0] += 1
    entry[1] += area
result = {"core_area": core_area, "macro_area": macro_area, "classes": classes}
with open(os.environ["CLASSES_JSON"], "w") as handle:
    json.dump(result, handle)
'''


def measure(path):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "classes.py")
        output = os.path.join(folder, "classes.json")
        with open(script, "w") as handle:
            handle.write(MEASURE)
        environment = dict(os.environ, CLASSES_ODB=path, CLASSES_JSON=output)
        result = subprocess.run(["openroad", "-no_init", "-exit", "-python", script], env=environment,
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.isfile(output):
            sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
            raise RuntimeError(f"openroad could not read {path}")
        with open(output) as handle:
            return json.load(handle)


def main():
    parser = argparse.ArgumentParser(description="Split a layout's cell area by the step that made the cells.")
    parser.add_argument("odb", nargs="+")
    parser.add_argument("--growth", action="store_true",
                        help="also print each class's growth from the first database to the last")
    settings = parser.parse_args()
    results = []
    for path in settings.odb:
        if not os.path.isfile(path):
            print(f"utilization_classes: no database at {path}")
            return 1
        data = measure(path)
        core = data["core_area"]
        cells = sum(area for _, area in data["classes"].values())
        if core <= 0 or cells <= 0:
            print(f"utilization_classes: nothing to measure in {path}")
            return 1
        print(f"{path}: utilization {100 * (cells + data['macro_area']) / core:.2f}% "
              f"(cells {cells:.0f} um2, macros {data['macro_area']:.0f} um2, core {core:.0f} um2)")
        for key, (count, area) in sorted(data["classes"].items(), key=lambda item: -item[1][1]):
            print(f"  {key:28s} {count:7d} cells {area:10.0f} um2 {100 * area / core:6.2f} points")
        results.append((path, data))

    # Print the growth by class
    if settings.growth and len(results) > 1:
        (first_path, first), (last_path, last) = results[0], results[-1]
        if abs(first["core_area"] - last["core_area"]) > 1e-3 * last["core_area"]:
            print(f"utilization_classes: {first_path} and {last_path} have different cores")
            return 1
        core = last["core_area"]
        keys = set(first["classes"]) | set(last["classes"])
        growth = {key: (last["classes"].get(key, [0, 0.0])[0] - first["classes"].get(key, [0, 0.0])[0],
                        last["classes"].get(key, [0, 0.0])[1] - first["classes"].get(key, [0, 0.0])[1])
                  for key in keys}
        total = sum(area for _, area in growth.values())
        print(f"growth from {first_path} to {last_path}: {100 * total / core:+.2f} points")
        for key, (count, area) in sorted(growth.items(), key=lambda item: -item[1][1]):
            print(f"  {key:28s} {count:+7d} cells {area:+10.0f} um2 {100 * area / core:+6.2f} points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
