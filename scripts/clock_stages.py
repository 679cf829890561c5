#!/usr/bin/env python3
"""Compare two clock_stages.tcl files of one clock tree, stage by stage.

Each tree edge is the delay from a driver's input to the input of a driver
that it feeds (one buffer or gate stage and its net). The report gives, for
core_clk's drivers, the sink drivers' latest arrivals in both files, the
change of each edge by the cell that drives it, and the path of the latest
sink drivers in the second file with each edge before and after. The lane
clocks' drivers are left out. Any unreadable line, a driver missing from
either file or a file without core_clk drivers is an error.
"""
import argparse
import statistics
import sys


def load(path):
    drivers = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 10:
                sys.exit(f"clock_stages: {path}:{number}: {len(fields)} fields, 10 expected")
            master, name, in_net, out_net = fields[:4]
            try:
                arrival, low, high = (float(x) for x in fields[4:7])
                loads = int(fields[7])
                span, slew = float(fields[8]), float(fields[9])
            except ValueError:
                sys.exit(f"clock_stages: {path}:{number}: unreadable figure")
            if "lane" in name or "lane" in out_net:
                continue
            drivers[name] = dict(master=master, in_net=in_net, out_net=out_net, arrival=arrival,
                                 low=low, high=high, loads=loads, span=span, slew=slew)
    if not drivers:
        sys.exit(f"clock_stages: {path}: no core_clk drivers")
    return drivers


def quantile(values, share):
    values = sorted(values)
    return values[min(len(values) - 1, int(len(values) * share))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--paths", type=int, default=3, help="latest sink drivers to trace")
    args = parser.parse_args()
    before, after = load(args.before), load(args.after)
    if set(before) != set(after):
        sys.exit(f"clock_stages: the files hold different drivers "
                 f"({len(set(before) - set(after))} only before, {len(set(after) - set(before))} only after)")
    by_net = {d["out_net"]: name for name, d in after.items()}
    fed = {d["in_net"] for d in after.values()}
    sinks = [name for name, d in after.items() if d["out_net"] not in fed]

    print(f"{len(after)} drivers, {len(sinks)} drive no other driver (sink drivers)")
    for label, tree in (("before", before), ("after", after)):
        lows = [tree[s]["low"] for s in sinks]
        highs = [tree[s]["high"] for s in sinks]
        middle = statistics.median(highs)
        print(f"{label:6s}: sink pins {min(lows):.3f} to {max(highs):.3f} ns (spread {max(highs) - min(lows):.3f}); "
              f"sink drivers' latest pin: median {middle:.3f}, 95% {quantile(highs, 0.95):.3f}, "
              f"99% {quantile(highs, 0.99):.3f}; earliest pin: 1% {quantile(lows, 0.01):.3f}, "
              f"5% {quantile(lows, 0.05):.3f}; {sum(h > middle + 0.3 for h in highs)} sink drivers "
              f"over median + 0.3 ns, {sum(l < middle - 0.3 for l in lows)} under median - 0.3 ns")

    edges = {}
    for name, d in after.items():
        parent = by_net.get(d["in_net"])
        if parent is None:
            continue
        edge_after = d["arrival"] - after[parent]["arrival"]
        edge_before = before[name]["arrival"] - before[parent]["arrival"]
        edges.setdefault(after[parent]["master"], []).append(edge_after - edge_before)
    print("edge change (after - before) by driving cell, ns:")
    for master, changes in sorted(edges.items()):
        print(f"  {master:16s} {len(changes):5d} edges: median {statistics.median(changes):+.3f}, "
              f"10% {quantile(changes, 0.1):+.3f}, 90% {quantile(changes, 0.9):+.3f}, "
              f"largest {max(changes):+.3f}, smallest {min(changes):+.3f}")

    for sink in sorted(sinks, key=lambda s: -after[s]["high"])[:args.paths]:
        path = [sink]
        while after[path[-1]]["in_net"] in by_net:
            path.append(by_net[after[path[-1]]["in_net"]])
        path.reverse()
        print(f"path to {sink}: latest pin {before[sink]['high']:.3f} -> {after[sink]['high']:.3f} ns")
        previous = None
        for name in path:
            d, b = after[name], before[name]
            edge_after = d["arrival"] - (after[previous]["arrival"] if previous else 0.0)
            edge_before = b["arrival"] - (before[previous]["arrival"] if previous else 0.0)
            print(f"  {name:48s} {d['master']:15s} input {b['arrival']:.3f} -> {d['arrival']:.3f}, "
                  f"edge {edge_before:.3f} -> {edge_after:.3f} ({edge_after - edge_before:+.3f}), "
                  f"net {d['span']:.0f} um, {d['loads']} loads")
            previous = name
        last_before = before[sink]["high"] - before[sink]["arrival"]
        last_after = after[sink]["high"] - after[sink]["arrival"]
        print(f"  last stage {last_before:.3f} -> {last_after:.3f} ({last_after - last_before:+.3f})")


if __name__ == "__main__":
    main()
