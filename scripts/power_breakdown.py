#!/usr/bin/env python3
"""Power by unit and by kind"""

import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys
import tempfile

# Rerun the sign-off's power setting in OpenSTA, then again with register data pins quiet.
# Duties are kept in the second pass, so the clock pin's state-dependent energy stays the same.
MEASURE = r'''
proc plain {object} { string map {\\ {}} [get_full_name $object] }
foreach lib $::env(BREAKDOWN_LIBS) { read_liberty $lib }
read_db $::env(BREAKDOWN_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(BREAKDOWN_SPEF)] 1]
read_spef $::env(BREAKDOWN_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(BREAKDOWN_PORTS)
namespace eval ::so {}
source $::env(BREAKDOWN_ACTIVITY)

# Read the register list
set registers [dict create]
set handle [open $::env(BREAKDOWN_REGISTERS)]
foreach name [split [string trim [read $handle]] \n] { dict set registers $name 1 }
close $handle

# Write each instance's power and the driver of its clock or A pin
set out [open $::env(BREAKDOWN_DUMP) w]
set found {}
foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    set register [expr {[dict exists $registers $name] && ![string match RM_* [get_property $inst ref_name]]}]
    set upstream -
    set quiet {}
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set port [get_property $pin lib_pin_name]
        set clock [get_property $pin is_register_clock]
        if {$clock || ($upstream eq "-" && $port in {A CLK})} {
            foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
                if {[get_property $other direction] eq "output"} { set upstream [plain [$other instance]] }
            }
        }
        if {$register && !$clock} { lappend quiet $pin [lindex [get_property $pin activity] 1] }
        if {$register && [get_property $pin direction] eq "output"} {
            puts $out [join [list Q $name {*}[lrange [get_property $pin activity] 0 1]] \t]
        }
    }
    puts $out [join [list I $name [get_property $inst ref_name] {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2] $upstream] \t]
    if {$register} { lappend found $inst $quiet }
}

# Quieten register data pins and measure again
# Duties are read before any pin is set, because each setting makes the next read propagate again.
foreach {inst quiet} $found {
    foreach {pin duty} $quiet { sta::set_power_pin_activity $pin 0 $duty }
}
foreach {inst quiet} $found {
    puts $out [join [list C [plain $inst] {*}[lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]] \t]
}
puts $out END
close $out
'''

KINDS = ["clock tree cells", "register clock pins", "register data", "combinational logic", "SRAMs", "pads"]

UNITS = [
    (r"u_core\.u_front\.u_lane_rx\d\.", "lane receivers"),
    (r"u_core\.u_front\.u_lane_align\.", "lane alignment"),
    (r"u_core\.u_front\.u_baseline\d\.", "baseline"),
    (r"u_core\.u_front\.u_delay_model\.", "delay model"),
    (r"u_core\.u_front\.u_delay_line\d\.", "delay lines"),
    (r"u_core\.u_front\.u_interp\d\.", "interpolators"),
    (r"u_core\.u_front\.", "front-end tags (xcorr_front)"),
    (r"u_core\.u_back\.u_pair_p\d\d\.", "correlator pairs"),
    (r"u_core\.u_back\.u_bank_p\d\d\.", "banks"),
    (r"u_core\.u_back\.u_normalizer\.", "normalizer"),
    (r"u_core\.u_back\.u_frame_ctrl\.", "frame control"),
    (r"u_core\.u_back\.", "host read mux (xcorr_back)"),
    (r"u_core\.u_spi\.", "SPI"),
    (r"u_core\.u_regs\.", "host registers"),
    (r"u_core\.u_core_reset\.", "core reset synchronizer"),
    (r"u_core\.", "core top level (xcorr_core)"),
    (r"(u_pad_|g_lane\d_data\[\d\]\.u_pad\.|g_scan\[\d\]\.u_pad_|u_supply_|IO_)", "pads"),
    (r"scan_lockup_", "scan lockup latches"),
    (r"(FILLER_|ANTENNA_)", "fill and antenna cells"),
]


def fail(message):
    sys.exit(f"power_breakdown: FAIL: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def tcl_setting(text, key):
    found = re.search(r"^set ::so::%s (.+)$" % key, text, re.M)
    if not found:
        fail(f"power.tcl sets no ::so::{key}")
    return re.findall(r'"([^"]*)"', found.group(1))


def named_unit(name):
    for pattern, unit in UNITS:
        if re.match(pattern, name):
            return unit
    return None


def table(title, header, rows, note=None):
    lines = [title, "=" * len(title), ""]
    if note:
        lines += [note, ""]
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for index, row in enumerate([header] + rows):
        cells = [str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i]) for i, cell in enumerate(row)]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    return "\n".join(lines) + "\n\n"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the sign-off command's folder, build/signoff/xcorr_chip")
    parser.add_argument("--build", required=True, help="the layout's folder, build/xcorr_chip")
    parser.add_argument("--run", required=True, help="name of the run, for the report")
    parser.add_argument("--out", required=True)
    parser.add_argument("--work", help="folder for OpenSTA's dump (default: a temporary one)")
    arguments = parser.parse_args()
    command = "python3 scripts/power_breakdown.py " + " ".join(sys.argv[1:])

    # Read the sign-off's report and its power setting
    print("power_breakdown: reading the sign-off's power setting", flush=True)
    signoff = arguments.signoff
    report = json.load(open(need(os.path.join(signoff, "report.json"))))
    figures = report.get("checks", {}).get("power", {}).get("figures", {})
    for key in ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                "macro_power_mw", "pad_power_mw", "workload_ns"]:
        if not isinstance(figures.get(key, {}).get("value"), (int, float)):
            fail(f"report.json has no power figure {key}")
    figure = {key: value["value"] for key, value in figures.items()}
    power_tcl = open(need(os.path.join(signoff, "power", "power.tcl"))).read()
    libraries = tcl_setting(power_tcl, "libs")
    odb, = tcl_setting(power_tcl, "odb")
    spef, = tcl_setting(power_tcl, "spef")
    activity, = tcl_setting(power_tcl, "annotate")
    ports = os.path.abspath(need(os.path.join(signoff, "power", "ports.sdc")))
    if "source ports.sdc" not in power_tcl or "source $::so::annotate" not in power_tcl:
        fail("power.tcl no longer sources ports.sdc and the activity as this script does")
    for path in libraries + [odb, spef, activity]:
        need(path)

    # Hold the sign-off's database to the build's final layout
    build_odb = need(os.path.join(arguments.build, "final.odb"))
    recorded = report.get("inputs", {}).get("build/xcorr_chip/final.odb")
    if not recorded:
        fail("report.json records no build/xcorr_chip/final.odb")
    if sha256(build_odb) != recorded or sha256(odb) != recorded:
        fail(f"{build_odb} or {odb} is not the layout that the sign-off recorded")

    # Read the sign-off's groups: registers and clock cells
    registers, clock_cells = set(), set()
    for line in open(need(os.path.join(signoff, "power", "clocks.log"))):
        if line.startswith("GROUP "):
            parts = line.rstrip("\n").split(" ", 2)
            if len(parts) != 3 or parts[1] not in ("sequential", "clock"):
                fail(f"clocks.log: unparsed line {line.strip()}")
            (registers if parts[1] == "sequential" else clock_cells).add(parts[2])
    if not registers or not clock_cells:
        fail("clocks.log lists no registers or no clock cells")

    # Read the workload's cycles
    cycles = {}
    run_log = open(need(os.path.join(signoff, "activity", "run.log"))).read()
    for clock, period, count in re.findall(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", run_log, re.M):
        cycles[clock] = int(count)
    if "core_clk" not in cycles or "BENCH PASS" not in run_log:
        fail("activity/run.log gives no core_clk cycle count or no BENCH PASS")
    run_command = open(need(os.path.join(signoff, "activity", "run.log.cmd"))).read()
    workload = re.search(r"\+test=(\S+)", run_command)
    if not workload or "so_from_ns" in run_command or "so_to_ns" in run_command:
        fail("activity/run.log.cmd: no workload name, or a window this script does not read")
    window_s = figure["workload_ns"] * 1e-9

    # Run OpenSTA
    temporary = None if arguments.work else tempfile.TemporaryDirectory(prefix="power_breakdown_")
    work = os.path.abspath(arguments.work or temporary.name)
    os.makedirs(work, exist_ok=True)
    script = os.path.join(work, "measure.tcl")
    dump = os.path.join(work, "dump.tsv")
    register_file = os.path.join(work, "registers.txt")
    with open(script, "w") as handle:
        handle.write(MEASURE)
    with open(register_file, "w") as handle:
        handle.write("\n".join(sorted(registers)) + "\n")
    environment = dict(os.environ, BREAKDOWN_LIBS=" ".join(libraries), BREAKDOWN_ODB=odb, BREAKDOWN_SPEF=spef,
                       BREAKDOWN_PORTS=ports, BREAKDOWN_ACTIVITY=activity, BREAKDOWN_REGISTERS=register_file,
                       BREAKDOWN_DUMP=dump)
    if os.path.exists(dump):
        os.remove(dump)
    print(f"power_breakdown: OpenSTA on {odb} (a few minutes)", flush=True)
    with open(os.path.join(work, "measure.log"), "w") as log:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", script],
                                cwd=os.path.join(signoff, "power"), env=environment, stdout=log,
                                stderr=subprocess.STDOUT, timeout=3600)
    if result.returncode != 0 or not os.path.isfile(dump):
        sys.stderr.write("".join(open(os.path.join(work, "measure.log")).readlines()[-10:]))
        fail(f"OpenSTA failed (exit {result.returncode})")

    # Read the dump
    print("power_breakdown: reading OpenSTA's figures", flush=True)
    cell, power, upstream, quiet, q_activity = {}, {}, {}, {}, {}
    ended = False
    for line in open(dump):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "I" and len(fields) == 7:
                cell[fields[1]] = fields[2]
                power[fields[1]] = [float(value) for value in fields[3:6]]
                upstream[fields[1]] = None if fields[6] == "-" else fields[6]
            elif fields[0] == "C" and len(fields) == 5:
                quiet[fields[1]] = [float(value) for value in fields[2:5]]
            elif fields[0] == "Q" and len(fields) == 4:
                q_activity[fields[1]] = float(fields[2])
            elif fields == ["END"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            fail(f"{dump}: unparsed line {line.strip()[:120]}")
    if not ended:
        fail(f"{dump} is incomplete")
    for name in registers | clock_cells:
        if name not in cell:
            fail(f"OpenSTA has no instance {name}")

    # Compare with the sign-off's own instance table
    sign_off_total, largest = 0.0, 0.0
    with open(need(os.path.join(signoff, "power", "instances.tsv"))) as handle:
        if next(handle).split("\t")[:2] != ["instance", "cell"]:
            fail("instances.tsv has no header")
        count = 0
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in power:
                fail(f"instances.tsv: unparsed or unknown instance {line.strip()[:120]}")
            sign_off_total += float(fields[5])
            largest = max(largest, abs(float(fields[5]) - sum(power[fields[0]])))
            count += 1
    if count != len(power):
        fail(f"instances.tsv has {count} instances, OpenSTA {len(power)}")

    # Classify each instance by kind, as the sign-off groups them
    def kind_of(name):
        if cell[name].startswith("RM_IHPSG13"):
            return "SRAMs"
        if cell[name].startswith("sg13g2_IOPad"):
            return "pads"
        if name in clock_cells:
            return "clock tree cells"
        if name in registers:
            return "registers"
        return "combinational logic"

    # Trace the clock root of a clock cell or register through the tree
    def clock_root(name):
        gate, step = None, name
        for _ in range(200):
            step = upstream.get(step)
            if step is None:
                return None, gate
            if cell[step] == "sg13g2_slgcp_1" and gate is None:
                gate = step
            found = re.match(r"u_pad_(core_clk|lane\d_clk)\.u_cell$", step)
            if found:
                return found.group(1), gate
        fail(f"no clock root within 200 cells of {name}")

    # Give each flow-inserted cell the unit of the cell that drives it
    def unit_of(name):
        step = name
        for _ in range(200):
            unit = named_unit(step)
            if unit:
                return unit
            step = upstream.get(step)
            if step is None:
                fail(f"no unit for {name}: its drivers end without a named cell")
        fail(f"no unit for {name} within 200 drivers")

    print("power_breakdown: grouping by unit and kind", flush=True)
    by = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    roots = collections.defaultdict(lambda: [0, 0.0])
    load = collections.defaultdict(list)
    groups = collections.defaultdict(lambda: [0, 0.0, 0.0, []])
    flow_cells = collections.Counter()
    over = [0, 0.0]
    for name, values in power.items():
        kind = kind_of(name)
        if kind == "clock tree cells":
            unit = "clock tree"
            root, gate = clock_root(name)
            if root is None:
                fail(f"clock cell {name} reaches no clock pad")
            label = f"{root}, gated in {named_unit(gate)}" if gate else f"{root}, ungated"
            if cell[name] == "sg13g2_slgcp_1":
                label = f"{root}, clock gates of {named_unit(name)}"
            roots[label][0] += 1
            roots[label][1] += sum(values)
        else:
            unit = unit_of(name)
            if not named_unit(name):
                flow_cells[unit] += 1
        if kind != "registers":
            for index in range(3):
                by[unit, kind][index] += values[index]
            continue
        if name not in quiet or name not in q_activity:
            fail(f"register {name} has no second pass or no Q activity")
        clock_part = quiet[name][0]
        data = [values[0] - clock_part, values[1], values[2]]
        # Registers that hardly ever load read a clock pin part a few parts in 10,000 over their internal power.
        if clock_part > values[0] * 1.001 + 1e-12:
            fail(f"register {name}: clock pin power {clock_part} over its internal power {values[0]}")
        if clock_part > values[0]:
            over[0] += 1
            over[1] += clock_part - values[0]
        by[unit, "register clock pins"][0] += clock_part
        for index in range(3):
            by[unit, "register data"][index] += data[index]
        root, gate = clock_root(name)
        if root not in cycles:
            fail(f"register {name} has clock root {root}, with no cycle count in run.log")
        share = q_activity[name] * window_s / cycles[root]
        load[unit, root].append((share, clock_part, sum(data)))
        group = re.sub(r"\[\d+\]", "[]", name)
        group = re.sub(r"(u_\w+?)\d+\.", r"\1*.", group) if unit in ("lane receivers", "baseline", "delay lines", "interpolators") else group
        group = re.sub(r"u_(pair|bank)_p\d\d\.", r"u_\1_p*.", group)
        entry = groups[group]
        entry[0] += 1
        entry[1] += clock_part
        entry[2] += sum(data)
        entry[3].append(share)

    # Check the parts against the sign-off's totals
    total = sum(sum(values) for values in by.values())
    difference = total * 1e3 - figure["power_mw"]
    checks = [f"sum of the parts {total * 1e3:.4f} mW, sign-off power_mw {figure['power_mw']:.4f} mW, "
              f"difference {difference:+.4f} mW ({difference / figure['power_mw'] * 100:+.3f}%)",
              f"largest difference of one instance from the sign-off's instances.tsv: {largest * 1e3:.6f} mW",
              f"{over[0]} registers read a clock pin part over their internal power, {over[1] * 1e3:.6f} mW "
              "in all, left as negative register data"]
    kind_total = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for (unit, kind), values in by.items():
        for index in range(3):
            kind_total[kind][index] += values[index]
    compare = [("clock tree cells", ["clock tree cells"], "clock_power_mw"),
               ("registers", ["register clock pins", "register data"], "sequential_power_mw"),
               ("combinational logic", ["combinational logic"], "combinational_power_mw"),
               ("SRAMs", ["SRAMs"], "macro_power_mw"), ("pads", ["pads"], "pad_power_mw")]
    bad = abs(difference) > 0.01 * figure["power_mw"]
    for label, kinds, key in compare:
        mine = sum(sum(kind_total[kind]) for kind in kinds) * 1e3
        checks.append(f"{label}: {mine:.4f} mW, sign-off {key} {figure[key]:.4f} mW, difference {mine - figure[key]:+.4f} mW")
        bad = bad or abs(mine - figure[key]) > 0.01 * figure["power_mw"]
    for line in checks:
        print("power_breakdown: " + line, flush=True)
    if bad:
        fail("the parts do not add up to the sign-off's figures within 1% of power_mw")

    # Write the report
    all_cycles = ", ".join(f"{clock} {count}" for clock, count in sorted(cycles.items()))
    text = (f"Power by unit and by kind, run {arguments.run}\n\n"
            f"Generated by scripts/power_breakdown.py, do not edit. Command:\n\n    {command}\n\n"
            f"Setting: the sign-off's power check (libraries, database, typical SPEF, ports.sdc and activity "
            f"read from {os.path.join(signoff, 'power', 'power.tcl')}), rerun in OpenSTA. Activity: the sign-off's "
            f"run test={workload.group(1)} over its whole length, {figure['workload_ns'] / 1e3:.3f} us "
            f"({all_cycles} cycles). Sign-off power_mw {figure['power_mw']:.3f} mW. Figures in mW.\n\n"
            "Register clock pins are each register's internal power in a second OpenSTA pass in which every "
            "register pin except its clock pin has zero transition density and its own duty. Register data is "
            "the rest of the registers' power, leakage included. Clock tree cells and registers are the "
            "sign-off's own groups from power/clocks.log, and the five clock input pads count as pads. Cells "
            "that the flow inserted (repair, hold and long-wire buffers) count in the unit of the cell that "
            "drives their input, traced back through other inserted cells; a buffer driven by a pad counts as "
            "pads. Every clock tree cell, the RTL's clock gates included, counts in the unit clock tree.\n\n"
            "Checks:\n\n" + "".join(f"    {line}\n" for line in checks) + "\n")

    rows = []
    for kind in KINDS:
        values = kind_total[kind]
        rows.append([kind, mw(values[0]), mw(values[1]), mw(values[2]), mw(sum(values)), f"{sum(values) / total * 100:.1f}"])
    rows.sort(key=lambda row: -float(row[4]))
    rows.append(["total", mw(sum(v[0] for v in kind_total.values())), mw(sum(v[1] for v in kind_total.values())),
                 mw(sum(v[2] for v in kind_total.values())), mw(total), "100.0"])
    text += table("Total by kind", ["kind", "internal", "switching", "leakage", "total", "%"], rows)

    units = collections.defaultdict(float)
    for (unit, kind), values in by.items():
        units[unit] += sum(values)
    short = {"clock tree cells": "clock tree", "register clock pins": "reg. clock", "register data": "reg. data",
             "combinational logic": "comb.", "SRAMs": "SRAMs", "pads": "pads"}
    rows = []
    for unit in sorted(units, key=lambda unit: -units[unit]):
        if units[unit] == 0 and not flow_cells[unit]:
            continue
        rows.append([unit, mw(units[unit])] + [mw(sum(by[unit, kind])) if (unit, kind) in by else "-" for kind in KINDS]
                    + [str(flow_cells[unit])])
    text += table("By unit", ["unit", "total"] + [short[kind] for kind in KINDS] + ["inserted cells"], rows,
                  "The last column counts the flow-inserted cells given to the unit.")

    rows = []
    for (unit, kind), values in sorted(by.items(), key=lambda item: -sum(item[1])):
        if sum(values) > 0:
            rows.append([unit, kind, mw(values[0]), mw(values[1]), mw(values[2]), mw(sum(values))])
    text += table("By unit and kind", ["unit", "kind", "internal", "switching", "leakage", "total"], rows)

    rows = [[label, str(count), mw(watts)] for label, (count, watts) in sorted(roots.items(), key=lambda item: -item[1][1])]
    text += table("Clock tree by root", ["clock and first gate above the cell", "cells", "total"], rows)

    rows = []
    for (unit, clock), entries in sorted(load.items(), key=lambda item: -sum(entry[1] for entry in item[1])):
        shares = [entry[0] for entry in entries]
        rows.append([unit, clock, str(len(entries)), mw(sum(entry[1] for entry in entries)),
                     mw(sum(entry[2] for entry in entries)), f"{sum(shares) / len(shares) * 100:.2f}",
                     f"{max(shares) * 100:.2f}", f"{sum(share == 0 for share in shares) / len(shares) * 100:.1f}"])
    text += table("Register load share by unit", ["unit", "clock", "registers", "clock pins", "data",
                                                  "mean % loads", "max % loads", "% never load"], rows,
                  "A register loads a new value in a cycle when its Q changes. The share is the Q pin's transitions "
                  "in the workload divided by the cycles of the register's own clock, so a counter's lowest bit "
                  "reads 100%. Rows are in order of clock pin power. Whether any register of a unit loads in a "
                  "cycle is not in the sign-off's files, which keep one transition count per pin.")

    rows = []
    for group, (count, clock_part, data, shares) in sorted(groups.items(), key=lambda item: -item[1][1])[:40]:
        rows.append([group, str(count), mw(clock_part), mw(data), f"{sum(shares) / len(shares) * 100:.2f}",
                     f"{max(shares) * 100:.2f}"])
    text += table("Register groups, the 40 largest by clock pin power", ["register group", "registers",
                  "clock pins", "data", "mean % loads", "max % loads"], rows,
                  "A group is one RTL register with its bits, summed over the instances of a unit (*).")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"power_breakdown: wrote {arguments.out}", flush=True)


if __name__ == "__main__":
    main()
