#!/usr/bin/env python3
"""Worst endpoints of a sign-off run by class: the 20 worst setup endpoints at SS
and the 20 worst hold endpoints at FF in each mode, from timing/MODE/CORNER/sta.tsv.
A missing file, a slack line that does not parse or an endpoint that no class
takes stops it with an error."""
import argparse
import os
import re
import sys

# Class of a path by its startpoint and endpoint, first match wins
CLASSES = [
    ("configuration fields to a lane", r"^u_bridge/lane_cfg_", r"^u_lane_"),
    ("configuration fields in the bridge", r"^u_bridge/", r"^u_bridge/"),
    ("lane access data to the bridge", r"^u_lane_.*/access_read_data", r"^u_bridge/"),
    ("scan input port", r"^scan_in", r""),
    ("scan enable port", r"^scan_en$", r""),
    ("reset pin (bounded delay)", r"^(core|rxa|rxb|ring)_rst_n$", r""),
    ("scan output port", r"", r"^scan_out"),
    ("scan shift between registers", r"", r"/SI$"),
    ("tap input port", r"^tap[ab]_", r""),
    ("trigger output port", r"", r"^trig_"),
    ("ring port", r"^ring_in", r""),
    ("ring output port", r"", r"^ring_out"),
    ("ring request to bridge (bounded delay)", r"^u_ring/", r"^u_bridge/"),
    ("bridge response to ring (bounded delay)", r"^u_bridge/", r"^u_ring/"),
    ("FIFO crossing (bounded delay)", r"^u_fifo_[ab]/(sideband|write_gray|read_gray|slot)", r"^u_fifo_[ab]/"),
    ("beat FIFO to header decoder", r"^u_fifo_[ab]/", r"^u_lane_[ab]/u_header_decoder/"),
    ("FIFO read side", r"^u_fifo_[ab]/", r"^u_fifo_[ab]/"),
    ("clock gate enable", r"", r"^u_gate_.*/ENA$"),
    ("tap capture to FIFO", r"^u_tap_[ab]/", r"^u_fifo_[ab]/"),
    ("tap capture", r"", r"^u_tap_[ab]/"),
    ("entry table", r"^u_lane_[ab]/", r"^u_lane_[ab]/u_entry_table/"),
    ("pattern store and SRAM inputs", r"^u_lane_[ab]/", r"^u_lane_[ab]/u_pattern_store/"),
    ("match state", r"^u_lane_[ab]/", r"^u_lane_[ab]/u_match_state/"),
    ("lane pipeline", r"^u_lane_[ab]/", r"^u_lane_[ab]/"),
    ("bridge to lanes and sequencer", r"^u_bridge/", r""),
    ("sequencer", r"", r"^u_sequencer/"),
    ("reset synchronizers", r"^u_reset_", r""),
    ("ring node", r"", r"^u_ring/"),
    ("lane to bridge", r"^u_lane_[ab]/", r"^u_bridge/"),
]


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    sys.exit(f"worst_paths.py: no class for {start} -> {end}")


def worst(folder, mode, corner, side, count):
    path = os.path.join(folder, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"worst_paths.py: {path} is missing")
    ends = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != side:
                continue
            if len(fields) < 7:
                sys.exit(f"worst_paths.py: {path}: unparsed slack line {line.strip()}")
            slack, end, start = float(fields[4]), fields[5], fields[6]
            if end not in ends or slack < ends[end][0]:
                ends[end] = (slack, start)
    if not ends:
        sys.exit(f"worst_paths.py: {path}: no {side} slack lines")
    return sorted((slack, end, start) for end, (slack, start) in ends.items())[:count]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", help="folder of a sign-off run")
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()
    print(f"# Written by scripts/worst_paths.py from {arguments.signoff}")
    for mode in ("func", "shift"):
        for corner, side, label in (("SS", "max", "setup"), ("FF", "min", "hold")):
            rows = worst(arguments.signoff, mode, corner, side, arguments.count)
            print(f"\n{label} at {corner}, mode {mode}, {len(rows)} worst endpoints by class")
            classes = {}
            for slack, end, start in rows:
                classes.setdefault(classify(start, end), []).append((slack, end, start))
            for name, members in sorted(classes.items(), key=lambda item: item[1][0][0]):
                slack, end, start = members[0]
                print(f"  {name}: {len(members)}, worst {1000 * slack:+.1f} ps ({start} -> {end})")
            further = {}
            for slack, end, start in worst(arguments.signoff, mode, corner, side, 5000):
                name = classify(start, end)
                if name not in classes and name not in further:
                    further[name] = (slack, end, start)
            print(f"  the next classes, by their worst endpoint among the 5000 worst:")
            for name, (slack, end, start) in list(further.items())[:6]:
                print(f"    {name}: {1000 * slack:+.1f} ps ({start} -> {end})")


if __name__ == "__main__":
    main()
