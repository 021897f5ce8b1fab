#!/usr/bin/env python3
"""Correlation of the flow's timing with sign-off's on one database.

Reads the tables that flow/correlate.tcl writes (one per parasitics variant,
given as NAME=FILE) and sign-off's timing facts of the same database
(timing/MODE/CORNER/sta.tsv and max_slew.rpt under --signoff), and prints per
corner, for setup, hold, clock latency and transition, the worst figure of
each side, the per-endpoint gap (flow less sign-off) and the ten worst
endpoints of each side. Sign-off times each mode in a session of its own; the
flow leaves scan enable free, so its slack at an endpoint is compared with the
worse of sign-off's two modes. Any missing file, section or unparsed line
stops it with an error.
"""
import argparse
import os
import re
import statistics
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")


def fail(text):
    sys.exit(f"correlate.py: {text}")


def read_flow(path):
    slack = {}  # (corner, side) -> {endpoint: ns}
    sink = {}  # corner -> {pin: ns}
    slew = {}  # corner -> [(pin, ns, limit)]
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and len(fields) == 5:
                table = slack.setdefault((fields[1], fields[2]), {})
                value = float(fields[4])
                table[fields[3]] = min(value, table.get(fields[3], value))
            elif fields[0] == "sink" and len(fields) == 5:
                sink.setdefault(fields[1], {})[fields[2]] = (float(fields[3]), float(fields[4]))
            elif fields[0] == "slew" and len(fields) == 5:
                slew.setdefault(fields[1], []).append((fields[2], float(fields[3]), float(fields[4])))
            else:
                fail(f"{path}:{number}: unparsed line")
    for corner in CORNERS:
        for side in ("max", "min"):
            if not slack.get((corner, side)):
                fail(f"{path}: no {side} slack at {corner}")
        if not sink.get(corner) or not slew.get(corner):
            fail(f"{path}: no clock sinks or transitions at {corner}")
    return slack, sink, slew


def read_signoff(folder, corner):
    """Worst slack per endpoint over both modes, latest sink arrival, worst transition."""
    slack = {"max": {}, "min": {}}
    sink = {}
    slews = []
    for mode in MODES:
        here = os.path.join(folder, "timing", mode, corner)
        path = os.path.join(here, "sta.tsv")
        if not os.path.exists(path):
            fail(f"{path} is missing")
        rows = 0
        with open(path) as stream:
            for line in stream:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "slack":
                    if len(fields) < 6 or fields[1] not in slack:
                        fail(f"{path}: unparsed slack line {line.strip()}")
                    table = slack[fields[1]]
                    value = float(fields[4])
                    table[fields[5]] = min(value, table.get(fields[5], value))
                    rows += 1
                elif fields[0] == "sink" and mode == "func":
                    if len(fields) != 4:
                        fail(f"{path}: unparsed sink line {line.strip()}")
                    sink[fields[2]] = max(float(fields[3]), sink.get(fields[2], 0.0))
        if rows == 0:
            fail(f"{path}: no slack lines")
        path = os.path.join(here, "max_slew.rpt")
        if not os.path.exists(path):
            fail(f"{path} is missing")
        with open(path) as stream:
            for line in stream:
                match = re.match(r"^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)", line)
                if match:
                    slews.append((match.group(1), float(match.group(3)), float(match.group(2)), mode))
    if not sink:
        fail(f"{folder}: no clock sinks at {corner}")
    if not slews:
        fail(f"{folder}: no transition line at {corner}")
    return slack, sink, slews


def ps(value):
    return f"{1000 * value:+8.1f}"


def gap_line(label, flow, signoff, apart=None):
    """Gap statistics over the names in both; gaps beyond apart (ns) are counted, not averaged."""
    common = sorted(set(flow) & set(signoff))
    if not common:
        fail(f"no common {label} between the flow and sign-off")
    gaps = [(flow[name] - signoff[name], name) for name in common]
    near = [gap for gap, _ in gaps if apart is None or abs(gap) <= apart]
    far = sorted((gap, name) for gap, name in gaps if apart is not None and abs(gap) > apart)
    text = (f"  {label}: {len(common)} in both (flow {len(flow)}, sign-off {len(signoff)}); "
            f"flow less sign-off: mean {1000 * statistics.mean(near):+.1f} ps, "
            f"min {1000 * min(near):+.1f} ps, max {1000 * max(near):+.1f} ps")
    exact = sum(1 for gap in near if abs(gap) < 0.0005)
    text += f"; {exact} within 0.5 ps"
    if far:
        text += (f"\n    {len(far)} more differ by over {1000 * apart:.0f} ps, where the flow's one SDC and "
                 f"sign-off's modes constrain them differently, for example:")
        for gap, name in far[:3] + far[-2:]:
            text += f"\n      {1000 * gap:+9.1f}  {name}"
    return text


def worst_lines(title, flow, signoff, count=10):
    lines = [f"  {title}, ten worst at sign-off (sign-off, flow, gap in ps):"]
    for name in sorted(signoff, key=signoff.get)[:count]:
        there = flow.get(name)
        lines.append(f"    {ps(signoff[name])} {ps(there) if there is not None else '    none'} "
                     f"{ps(there - signoff[name]) if there is not None else '    none'}  {name}")
    lines.append(f"  {title}, ten worst in the flow (flow, sign-off, gap in ps):")
    for name in sorted(flow, key=flow.get)[:count]:
        there = signoff.get(name)
        lines.append(f"    {ps(flow[name])} {ps(there) if there is not None else '    none'} "
                     f"{ps(flow[name] - there) if there is not None else '    none'}  {name}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, help="folder of a sign-off run of the database")
    parser.add_argument("variants", nargs="+", help="NAME=FILE written by flow/correlate.tcl")
    arguments = parser.parse_args()
    variants = []
    for item in arguments.variants:
        name, _, path = item.partition("=")
        if not path:
            fail(f"{item}: give NAME=FILE")
        variants.append((name, path, read_flow(path)))
    print(f"# Written by scripts/correlate.py from sign-off's timing in {arguments.signoff}")
    print(f"# and the flow's in {', '.join(f'{name}={path}' for name, path, _ in variants)}")
    for corner, signoff_corner in CORNERS.items():
        signoff_slack, signoff_sink, signoff_slews = read_signoff(arguments.signoff, signoff_corner)
        print()
        print(f"== {signoff_corner} (the flow's {corner} corner) ==")
        for side, label in (("max", "setup"), ("min", "hold")):
            print(f"sign-off {label} WNS {ps(min(signoff_slack[side].values()))} ps (worse of func and shift)")
        worst = max(signoff_slews, key=lambda item: item[1])
        print(f"sign-off worst transition {1000 * worst[1]:.1f} ps at {worst[0]} ({worst[3]}), limit {1000 * worst[2]:.0f} ps")
        print(f"sign-off register clock arrival from {1000 * min(signoff_sink.values()):.1f} to "
              f"{1000 * max(signoff_sink.values()):.1f} ps (func)")
        for name, path, (slack, sink, slew) in variants:
            print()
            print(f"-- variant {name} --")
            for side, label in (("max", "setup"), ("min", "hold")):
                flow = slack[(corner, side)]
                print(f"  {label} WNS {ps(min(flow.values()))} ps, sign-off {ps(min(signoff_slack[side].values()))} ps")
                print(gap_line(f"{label} slack per endpoint", flow, signoff_slack[side], 0.05))
            early = {pin: times[0] for pin, times in sink[corner].items()}
            late = {pin: times[1] for pin, times in sink[corner].items()}
            print(gap_line("early clock arrival per register", early, signoff_sink))
            print(gap_line("late clock arrival per register", late, signoff_sink))
            print(f"  latest register clock arrival {1000 * max(late.values()):.1f} ps, "
                  f"earliest {1000 * min(early.values()):.1f} ps")
            print("  ten worst transitions (ps, limit):")
            for pin, value, limit in sorted(slew[corner], key=lambda item: -item[1])[:10]:
                print(f"    {1000 * value:7.1f} {1000 * limit:5.0f}  {pin}")
            for side, label in (("max", "setup"), ("min", "hold")):
                print("\n".join(worst_lines(f"{label} endpoints", slack[(corner, side)], signoff_slack[side])))


if __name__ == "__main__":
    main()
