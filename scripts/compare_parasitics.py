#!/usr/bin/env python3
"""Parasitic estimates against extraction."""

import argparse
import re
import sys
from pathlib import Path

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UNITS = {"F": 1e15, "PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}


def progress(message):
    print(f"compare_parasitics: {message}", file=sys.stderr, flush=True)


def plain(name):
    return name.replace("\\", "")


# Sum every capacitor and resistor of each net
def read_spef(path):
    nets = {}
    names = {}
    c_scale = r_scale = None
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                c_scale = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*R_UNIT":
                r_scale = float(words[1]) * UNITS[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif section == "map" and head.startswith("*") and len(words) == 2 and head[1:].isdigit():
                names[head] = plain(words[1])
            elif head == "*D_NET":
                net = [0.0, 0.0]
                nets[names.get(words[1], plain(words[1]))] = net
                section = None
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head in ("*CONN", "*END"):
                section = None
            elif section == "cap" and net is not None:
                net[0] += float(words[-1])
            elif section == "res" and net is not None:
                net[1] += float(words[-1])
    if c_scale is None or r_scale is None:
        sys.exit(f"compare_parasitics: no C_UNIT or R_UNIT in {path}")
    return {name: (c * c_scale, r * r_scale) for name, (c, r) in nets.items()}


# Read per-layer route lengths
def read_lengths(path, tool):
    lengths = {tool: {}}
    with open(path) as report:
        header = report.readline().split()
        layers = [word[:-3] for word in header[5:]]
        if layers != LAYERS:
            sys.exit(f"compare_parasitics: unexpected layers {layers} in {path}")
        for line in report:
            words = line.split()
            if len(words) != 5 + len(LAYERS) or words[0] not in lengths:
                sys.exit(f"compare_parasitics: unparsed line in {path}: {line.strip()}")
            lengths[words[0]][plain(words[1])] = (int(words[4]), numpy.array([float(word) for word in words[5:]]))
    return lengths[tool]


# Read the platform's layer and wire RC in ohm and fF per um
def read_platform(path):
    layer_rc = {}
    wire_rc = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            layer_rc[match[1]] = (float(match[2]) * 1e3, float(match[3]) * 1e3)
        match = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            wire_rc[match[1]] = (float(match[2]) * 1e3, float(match[3]) * 1e3)
    return layer_rc, wire_rc


# Fit non-negative values per column by dropping negative ones
def fit(matrix, target):
    active = list(range(matrix.shape[1]))
    active = [column for column in active if matrix[:, column].any()]
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        if (solution >= 0).all():
            values = numpy.zeros(matrix.shape[1])
            values[active] = solution
            residual = target - matrix @ values
            return values, numpy.sqrt((residual ** 2).mean()) / max(target.mean(), 1e-30)
        active = [column for column, value in zip(active, solution) if value >= 0]


def read_tsv(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        pin, value = line.split("\t")
        rows[pin] = float(value)
    return rows


def read_skew(path):
    text = Path(path).read_text()
    values = re.findall(r"^Clock core_clk\n(?:.*\n)*?\s*(-?\d+\.\d+) setup skew", text, re.M)
    if not values:
        sys.exit(f"compare_parasitics: no setup skew in {path}")
    return float(values[-1])


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("set_rc")
    args = parser.parse_args()
    work = Path(args.work)

    # Read the sources
    layer_rc, wire_rc = read_platform(args.set_rc)
    extracted = read_spef(work / "extracted.spef")
    progress(f"read {len(extracted)} extracted nets")
    placement = read_spef(work / "placement_slow.spef")
    global_route = read_spef(work / "global_route_slow.spef")
    progress(f"read {len(placement)} placement and {len(global_route)} global route nets")
    grt = read_lengths(work / "global_length.txt", "grt:")
    drt = read_lengths(work / "routed_length.txt", "drt:")
    clocks = {plain(name) for name in (work / "clock_nets.txt").read_text().split()}
    units = {layer: read_spef(work / f"unit_{layer}_slow.spef") for layer in LAYERS[:5] + ["vias"]}
    progress("read the estimator's lengths")
    proposed = {}
    if (work / "proposed_global_route_slow.spef").exists():
        proposed = {"global_route": read_spef(work / "proposed_global_route_slow.spef"),
                    "placement": read_spef(work / "proposed_placement_slow.spef")}
        extracted_slow = read_spef(work / "extracted_slow.spef")

    # Gather nets found in every source
    nets = []
    missing = 0
    for name, (c_ext, r_ext) in extracted.items():
        if name not in grt or name not in drt or name not in global_route or name not in placement:
            missing += 1
            continue
        kind = "clock" if name in clocks else "signal"
        steiner = placement[name][1] / wire_rc[kind][0]
        vias, routed = drt[name]
        effective = numpy.array([units[layer][name][0] for layer in LAYERS[:5]])
        nets.append(dict(name=name, kind=kind, c_ext=c_ext, r_ext=r_ext, vias=vias, routed=routed,
                         effective=effective, effective_vias=units["vias"][name][1],
                         global_length=grt[name][1], steiner=steiner,
                         c_gr=global_route[name][0], r_gr=global_route[name][1],
                         c_pl=placement[name][0], r_pl=placement[name][1],
                         layer=LAYERS[int(numpy.argmax(routed))]))
        if proposed:
            nets[-1].update(c_slow=extracted_slow[name][0], c_gr_new=proposed["global_route"][name][0],
                            r_gr_new=proposed["global_route"][name][1], c_pl_new=proposed["placement"][name][0],
                            r_pl_new=proposed["placement"][name][1])
    progress(f"compared {len(nets)} nets, {missing} not in every source")
    out = []

    # Compare totals by class and dominant layer
    rows = []
    groups = [("clock", None), ("signal", None)] + [("signal", layer) for layer in LAYERS[:5]] \
        + [("clock", layer) for layer in LAYERS[1:5]]
    for kind, layer in groups:
        group = [net for net in nets if net["kind"] == kind and (layer is None or net["layer"] == layer)]
        if not group:
            continue
        total = lambda key: sum(net[key] if not hasattr(net[key], "sum") else net[key].sum() for net in group)
        rows.append([kind, layer or "all", len(group),
                     f"{total('c_ext') / total('routed'):.3f}",
                     f"{total('c_gr') / total('c_ext'):.3f}", f"{total('c_pl') / total('c_ext'):.3f}",
                     f"{total('r_ext') / total('routed'):.2f}",
                     f"{total('r_gr') / total('r_ext'):.3f}", f"{total('r_pl') / total('r_ext'):.3f}",
                     f"{total('routed') / total('global_length'):.3f}", f"{total('routed') / total('effective'):.3f}",
                     f"{total('routed') / total('steiner'):.3f}"])
        if proposed:
            rows[-1] += [f"{total('c_gr_new') / total('c_slow'):.3f}", f"{total('r_gr_new') / total('r_ext'):.3f}",
                         f"{total('c_pl_new') / total('c_slow'):.3f}", f"{total('r_pl_new') / total('r_ext'):.3f}"]
    out.append(("Totals by net class and dominant layer", table(
        ["nets", "layer", "count", "C/um ext (fF)", "C GR/ext", "C place/ext", "R/um ext (ohm)",
         "R GR/ext", "R place/ext", "routed/GR", "routed/est", "routed/Steiner"]
        + (["C new GR/ext slow", "R new GR/ext", "C new place/ext slow", "R new place/ext"] if proposed else []), rows)))

    # Compare lengths per layer
    routed = sum(net["routed"] for net in nets)
    global_length = sum(net["global_length"] for net in nets)
    effective = sum(net["effective"] for net in nets)
    rows = [[layer, f"{routed[index]:.0f}", f"{global_length[index]:.0f}", f"{effective[index]:.0f}",
             f"{routed[index] / global_length[index]:.3f}" if global_length[index] else "-",
             f"{routed[index] / effective[index]:.3f}" if effective[index] > 1 else "-"]
            for index, layer in enumerate(LAYERS[:5])]
    out.append(("Length per layer", table(["layer", "routed (um)", "global route (um)", "estimator (um)",
                                           "routed/GR", "routed/est"], rows)))

    # Check that the estimator's lengths reproduce its own estimate
    kit_c = numpy.array([layer_rc[layer][1] for layer in LAYERS[:5]])
    rebuilt = sum((kit_c * net["effective"]).sum() for net in nets) / sum(net["c_gr"] for net in nets)
    progress(f"kit values times the estimator's lengths give {rebuilt:.4f} of its capacitance")

    # Fit per-layer values against routed and global route lengths
    fits = {}
    for kind in ("signal", "clock", "all"):
        group = [net for net in nets if kind == "all" or net["kind"] == kind]
        c_ext = numpy.array([net["c_ext"] for net in group])
        r_ext = numpy.array([net["r_ext"] for net in group])
        for basis, via_key in (("routed", "vias"), ("effective", "effective_vias")):
            lengths = numpy.array([net[basis][:5] for net in group])
            vias = numpy.array([[net[via_key]] for net in group])
            c_values, c_error = fit(lengths, c_ext)
            r_values, r_error = fit(numpy.hstack([lengths, vias]), r_ext)
            fits[kind, basis] = (c_values, c_error, r_values, r_error)
        steiner = numpy.array([[net["steiner"]] for net in group])
        fits[kind, "steiner"] = (fit(steiner, c_ext)[0], fit(steiner, c_ext)[1], fit(steiner, r_ext)[0], fit(steiner, r_ext)[1])
    rows = []
    for index, layer in enumerate(LAYERS[:5]):
        row = [layer, f"{layer_rc[layer][0]:.3f}", f"{layer_rc[layer][1]:.4f}"]
        for key in (("signal", "routed"), ("clock", "routed"), ("signal", "effective"), ("clock", "effective"), ("all", "effective")):
            c_values, _, r_values, _ = fits[key]
            row += [f"{r_values[index]:.3f}", f"{c_values[index]:.4f}"]
        rows.append(row)
    out.append(("Per-layer fit (R in ohm/um, C in fF/um)", table(
        ["layer", "R kit", "C kit", "R sig routed", "C sig routed", "R clk routed", "C clk routed",
         "R sig est", "C sig est", "R clk est", "C clk est", "R all est", "C all est"], rows)))
    rows = [[f"{kind} {basis}", f"{fits[kind, basis][2][5]:.2f}"] for kind in ("signal", "clock", "all")
            for basis in ("routed", "effective")]
    out.append(("Fitted resistance per via (ohm)", table(["fit", "R"], rows)))
    rows = []
    for key, (c_values, c_error, r_values, r_error) in sorted(fits.items()):
        rows.append([key[0], key[1], f"{c_error:.3f}", f"{r_error:.3f}"])
    out.append(("Fit error (RMS residual over mean)", table(["nets", "length", "C", "R"], rows)))
    via = fits["all", "routed"][2][5]
    rows = [[kind, f"{wire_rc[kind][0]:.3f}", f"{wire_rc[kind][1]:.4f}",
             f"{fits[kind, 'steiner'][2][0]:.3f}", f"{fits[kind, 'steiner'][0][0]:.4f}"] for kind in ("signal", "clock")]
    out.append((f"Wire fit against Steiner length (fitted via resistance {via:.2f} ohm)", table(
        ["nets", "R kit", "C kit", "R fit", "C fit"], rows)))

    # Compare slack and clock arrivals
    reference = read_tsv(work / "endpoints_extracted.tsv")
    reference_arrivals = read_tsv(work / "arrivals_extracted.tsv")
    rows = []
    for label in ("extracted", "placement", "global_route", "proposed_global_route", "proposed_placement"):
        if not (work / f"endpoints_{label}.tsv").exists():
            continue
        slack = read_tsv(work / f"endpoints_{label}.tsv")
        arrivals = read_tsv(work / f"arrivals_{label}.tsv")
        differences = numpy.array([slack[pin] - reference[pin] for pin in reference])
        arrival_differences = numpy.array([arrivals[pin] - reference_arrivals[pin] for pin in reference_arrivals])
        values = numpy.array(list(arrivals.values()))
        worst = work / f"worst_{label}.txt"
        worst = float(worst.read_text()) if worst.exists() else min(slack.values())
        rows.append([label, f"{worst:.3f}", f"{min(slack.values()):.3f}", f"{differences.mean():+.3f}",
                     f"{numpy.abs(differences).max():.3f}", f"{values.min():.3f}", f"{values.max():.3f}",
                     f"{arrival_differences.mean():+.3f}", f"{numpy.abs(arrival_differences).max():.3f}",
                     f"{read_skew(work / f'skew_{label}.rpt'):.3f}"])
    out.append(("Slack of the 20 worst core_clk endpoints and clock arrivals at slow (ns)", table(
        ["source", "worst", "worst of 20", "mean diff", "max |diff|", "earliest", "latest", "arrival mean diff",
         "arrival max |diff|", "setup skew"], rows)))

    text = "".join(f"{title}\n\n{body}\n" for title, body in out)
    (work / "tables.rst").write_text(text)
    print(text)


if __name__ == "__main__":
    main()
