#!/usr/bin/env python3
"""Hand-off view read-back"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

import klayout.db as db

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_views.tcl")
CORNERS = ("slow", "typical", "fast")

# Liberty operating points of the three corners
OPERATING = {"slow": (1.08, 125.0), "typical": (1.20, 25.0), "fast": (1.32, -40.0)}

# Layers the finished GDS must hold, by the kit's layer and datatype
GDS_LAYERS = {
    "Activ": (1, 0), "Activ fill": (1, 22), "GatPoly": (5, 0), "GatPoly fill": (5, 22), "Cont": (6, 0),
    "Metal1": (8, 0), "Metal1 fill": (8, 22), "Passiv": (9, 0), "Metal2": (10, 0), "Metal2 fill": (10, 22),
    "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0), "Metal3 fill": (30, 22), "EdgeSeal": (39, 0),
    "Via3": (49, 0), "Metal4": (50, 0), "Metal4 fill": (50, 22), "Via4": (66, 0), "Metal5": (67, 0),
    "Metal5 fill": (67, 22), "TopVia1": (125, 0), "TopMetal1": (126, 0), "TopMetal1 fill": (126, 22),
    "TopVia2": (133, 0), "TopMetal2": (134, 0), "TopMetal2 fill": (134, 22),
}

# Tool messages that stop the read-back
PROBLEM = re.compile(r"^(Error|Warning)\b|\[(ERROR|WARNING|CRITICAL)\b", re.IGNORECASE)


class Verdict:
    def __init__(self):
        self.misses = 0

    def check(self, passed, label, detail=""):
        status = "ok  " if passed else "MISS"
        print(f"read_views: {status} {label}" + (f" ({detail})" if detail else ""), flush=True)
        if not passed:
            self.misses += 1


def run_session(session, settings):
    tool = ["openroad", "-exit", "-no_init", "-threads", "1"] if session == "abstract" else ["sta", "-no_init", "-exit"]
    log_path = os.path.join(settings.work, f"{session}.log")
    environment = dict(os.environ, VIEWS=settings.views, READ_SESSION=session)
    if session == "func_slow":
        environment["SCAN_CHAINS"] = settings.scan_chains
    print(f"read_views: {session} session started, log in {log_path}", flush=True)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(tool + [SCRIPT], env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=settings.timeout).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    except OSError as error:
        status = str(error)
    with open(log_path, errors="replace") as log:
        text = log.read()
    print(f"read_views: {session} session ended ({status})", flush=True)
    return session, status, text


def ports(text, label):
    match = re.search(rf"^read_views: {label} ports \d+: (.*)$", text, re.MULTILINE)
    return set(match.group(1).split()) if match else None


def judge_session(verdict, session, status, text):
    verdict.check(status == 0, f"{session}: tool exit status 0", str(status))
    verdict.check("read_views: done" in text, f"{session}: ran to its end")
    problems = [line for line in text.splitlines() if PROBLEM.search(line)]
    verdict.check(not problems, f"{session}: no error or warning",
                  f"{len(problems)} lines, first: {problems[0].strip()}" if problems else "")


def judge_liberty(verdict, views):
    """Each corner's operating point, and clock-to-output falling from slow to fast."""
    delays = {}
    for corner in CORNERS:
        path = os.path.join(views, f"xcorr_chip_{corner}.lib")
        with open(path) as handle:
            text = handle.read()
        voltage = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
        temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        point = (float(voltage.group(1)), float(temperature.group(1))) if voltage and temperature else None
        verdict.check(point == OPERATING[corner], f"{corner} Liberty at {OPERATING[corner][0]} V, {OPERATING[corner][1]:g} C",
                      f"{point}")
        # Read irq's clock-to-output at the smallest load
        block = re.search(r'pin\("irq"\)\s*\{.*?related_pin\s*:\s*"core_clk".*?cell_rise\(\w+\)\s*\{.*?values\("([-\d.]+)',
                          text, re.DOTALL)
        delays[corner] = float(block.group(1)) if block else None
    found = all(value is not None for value in delays.values())
    verdict.check(found and delays["slow"] > delays["typical"] > delays["fast"],
                  "irq clock-to-output falls from slow to typical to fast",
                  ", ".join(f"{corner} {value} ns" for corner, value in delays.items()))


def read_gds(verdict, gds_path, die):
    print(f"read_views: reading {gds_path}", flush=True)
    layout = db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        verdict.check(False, "GDS read by KLayout", str(error).splitlines()[0])
        return
    verdict.check(True, "GDS read by KLayout", f"{layout.cells()} cells")
    tops = [cell.name for cell in layout.top_cells()]
    verdict.check(tops == ["xcorr_chip"], "one top cell xcorr_chip", ", ".join(tops))
    if not layout.has_cell("xcorr_chip"):
        return
    top = layout.cell("xcorr_chip")
    empty = []
    for name, (number, datatype) in GDS_LAYERS.items():
        index = layout.find_layer(number, datatype)
        if index is None or top.bbox_per_layer(index).empty():
            empty.append(f"{name} {number}/{datatype}")
    verdict.check(not empty, f"GDS holds all {len(GDS_LAYERS)} layers", "missing " + ", ".join(empty) if empty else "")
    box = top.dbbox()
    outline = (box.left, box.bottom, box.right, box.top)
    same = die is not None and all(abs(a - b) < 0.0015 for a, b in zip(outline, die))
    verdict.check(same, "GDS extent equals the die", f"GDS {outline}, die {die}")


def read_die(def_path):
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(word) / unit for word in re.findall(r"-?\d+", line)]
                return tuple(numbers[:4])
            elif line.startswith("COMPONENTS"):
                break
    return None


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back with the tool integration uses.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--scan-chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    settings = parser.parse_args()
    settings.views = os.path.abspath(settings.views)
    settings.scan_chains = os.path.abspath(settings.scan_chains)
    os.makedirs(settings.work, exist_ok=True)
    verdict = Verdict()

    # Find every view
    names = ["xcorr_chip.lef", "xcorr_chip.def", "xcorr_chip.v", "xcorr_chip_func.sdc", "xcorr_chip_shift.sdc",
             "lane_report.txt"] + [f"xcorr_chip_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    paths = [os.path.join(settings.views, name) for name in names] + [settings.gds, settings.scan_chains]
    absent = [path for path in paths if not os.path.isfile(path) or os.path.getsize(path) == 0]
    verdict.check(not absent, f"all {len(paths)} views present", "missing or empty: " + ", ".join(absent) if absent else "")
    if absent:
        print("READ VIEWS FAIL", flush=True)
        return 1

    # Read the abstract, models, netlist, constraints and parasitics
    sessions = ["abstract"] + [f"func_{corner}" for corner in CORNERS] + ["shift_slow"]
    with concurrent.futures.ThreadPoolExecutor(max_workers=settings.jobs) as pool:
        results = list(pool.map(lambda session: run_session(session, settings), sessions))
        gds_die = read_die(os.path.join(settings.views, "xcorr_chip.def"))
        read_gds(verdict, settings.gds, gds_die)
    texts = {}
    for session, status, text in results:
        judge_session(verdict, session, status, text)
        texts[session] = text

    # Compare the ports of every view
    # The netlist has no supply ports, and the timing models list the supplies
    # as plain inputs
    pins = ports(texts["abstract"], "lef") or set()
    supplies = ports(texts["abstract"], "lef_supply") or set()
    verdict.check(bool(pins) and bool(supplies), "LEF pins listed", f"{len(pins)} pins, supplies {' '.join(sorted(supplies))}")
    for session, label in [("abstract", f"liberty_{corner}") for corner in CORNERS] + [(session, "netlist") for session in sessions[1:]]:
        reference = pins - supplies if label == "netlist" else pins
        found = ports(texts[session], label)
        difference = sorted((found or set()) ^ reference)
        verdict.check(found is not None and not difference,
                      f"{session} {label} ports equal the LEF {'signal ' if label == 'netlist' else ''}pins",
                      "differ in " + ", ".join(difference[:6]) if difference else f"{len(found or ())} ports")
    lef_size = re.search(r"^read_views: lef macro xcorr_chip class (\S+) size ([\d.]+) by ([\d.]+) um", texts["abstract"], re.MULTILINE)
    die_size = (gds_die[2] - gds_die[0], gds_die[3] - gds_die[1]) if gds_die else None
    verdict.check(bool(lef_size) and lef_size.group(1) == "BLOCK" and die_size == (float(lef_size.group(2)), float(lef_size.group(3))),
                  "LEF macro is a block of the die's size", lef_size.group(0).split(": ")[1] if lef_size else "no macro line")
    judge_liberty(verdict, settings.views)

    # Judge the timing sessions
    for session in sessions[1:]:
        text = texts[session]
        clocks = re.search(r"^read_views: clocks (.*)$", text, re.MULTILINE)
        expected = "core_clk lane0_clk lane1_clk lane2_clk lane3_clk"
        verdict.check(bool(clocks) and clocks.group(1) == expected, f"{session}: five clocks", clocks.group(1) if clocks else "none")
        drivers = re.search(r"^read_views: unannotated drivers (\d+) on port nets, (\d+) without load, (\d+) unexplained", text, re.MULTILINE)
        partial = re.search(r"^Found (\d+) partially unannotated drivers", text, re.MULTILINE)
        verdict.check(bool(drivers) and drivers.group(3) == "0" and bool(partial) and partial.group(1) == "0",
                      f"{session}: every wired net annotated from the SPEF",
                      drivers.group(0).split(": ")[1] + f", {partial.group(1)} partly" if drivers and partial else "no annotation report")
        slacks = re.findall(r"^worst slack (max|min) (-?[\d.]+)", text, re.MULTILINE)
        verdict.check(len(slacks) == 2, f"{session}: report_checks timed the design",
                      ", ".join(f"worst {'setup' if kind == 'max' else 'hold'} slack {value} ns" for kind, value in slacks))
    scan = re.search(r"^read_views: scan cells (\d+) listed, (\d+) missing", texts["func_slow"], re.MULTILINE)
    verdict.check(bool(scan) and int(scan.group(1)) > 0 and scan.group(2) == "0", "every scan chain cell in the netlist",
                  scan.group(0).split(": ")[1] if scan else "no scan line")

    if verdict.misses:
        print(f"READ VIEWS FAIL: {verdict.misses} checks missed, logs in {settings.work}", flush=True)
        return 1
    print("READ VIEWS PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
