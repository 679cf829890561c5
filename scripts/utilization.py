#!/usr/bin/env python3
"""Core utilization of the final layout"""

import argparse
import json
import os
import subprocess
import sys
import tempfile

# Sum areas inside OpenROAD
# Fill and decap cells are left out, as they only occupy what logic left free.
MEASURE = r'''
import json, os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["UTILIZATION_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
result = {"core": [core.xMin() / dbu, core.yMin() / dbu, core.xMax() / dbu, core.yMax() / dbu],
          "cell_area": 0.0, "cells": 0, "macro_area": 0.0, "macros": 0, "unplaced": 0, "left_out": 0}
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / (dbu * dbu)
    if master.isBlock():
        result["macro_area"] += area
        result["macros"] += 1
    elif master.isCore():
        if master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            result["left_out"] += 1
            continue
        result["cell_area"] += area
        result["cells"] += 1
    else:
        continue
    if not inst.isPlaced():
        result["unplaced"] += 1
with open(os.environ["UTILIZATION_JSON"], "w") as handle:
    json.dump(result, handle)
'''


def measure(odb_path):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "measure.py")
        output = os.path.join(folder, "measure.json")
        with open(script, "w") as handle:
            handle.write(MEASURE)
        environment = dict(os.environ, UTILIZATION_ODB=odb_path, UTILIZATION_JSON=output)
        result = subprocess.run(["openroad", "-no_init", "-exit", "-python", script], env=environment,
                                capture_output=True, text=True, timeout=600)
        if result.returncode != 0 or not os.path.isfile(output):
            sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
            raise RuntimeError(f"openroad could not read {odb_path}")
        with open(output) as handle:
            return json.load(handle)


def main():
    parser = argparse.ArgumentParser(description="Hold a layout's core utilization to its target.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--target", type=float, default=0.52)
    parser.add_argument("--tolerance", type=float, default=0.03, help="allowed distance from the target, as a fraction")
    parser.add_argument("--floorplan", action="store_true",
                        help="measure a floorplan, whose cells are not placed yet")
    settings = parser.parse_args()

    # Read the database
    if not os.path.isfile(settings.odb):
        print(f"utilization: no database at {settings.odb}")
        print("UTILIZATION FAIL")
        return 1
    print(f"utilization: reading {settings.odb}", flush=True)
    try:
        data = measure(settings.odb)
    except (RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"utilization: {error}")
        print("UTILIZATION FAIL")
        return 1

    # Compare with the target
    left, bottom, right, top = data["core"]
    core_area = (right - left) * (top - bottom)
    if core_area <= 0 or data["cells"] == 0 or data["macros"] == 0:
        print(f"utilization: nothing to measure (core {core_area:.0f} um2, {data['cells']} cells, {data['macros']} macros)")
        print("UTILIZATION FAIL")
        return 1
    utilization = (data["cell_area"] + data["macro_area"]) / core_area
    print(f"utilization: core {right - left:.2f} by {top - bottom:.2f} um at ({left:.2f}, {bottom:.2f})")
    print(f"utilization: {data['cells']} cells of {data['cell_area']:.0f} um2, {data['macros']} macros of "
          f"{data['macro_area']:.0f} um2, {data['left_out']} fill and decap cells left out")
    print(f"utilization: {100 * utilization:.2f}% against {100 * settings.target:.0f}% +/- {100 * settings.tolerance:.0f} points")
    misses = []
    if data["unplaced"] and not settings.floorplan:
        misses.append(f"{data['unplaced']} instances are not placed")
    if abs(utilization - settings.target) > settings.tolerance:
        misses.append(f"utilization {100 * utilization:.2f}% is outside {100 * (settings.target - settings.tolerance):.0f}% "
                      f"to {100 * (settings.target + settings.tolerance):.0f}%")
    for miss in misses:
        print(f"utilization: {miss}")
    if misses:
        print("UTILIZATION FAIL")
        return 1
    print("UTILIZATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
