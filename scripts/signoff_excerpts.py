#!/usr/bin/env python3
"""Excerpts of a sign-off run for the run records: the verdict, each check's
status with its failed items, and the figures per mode and corner, from the
run folder's report.json. A missing file or key stops it with an error."""
import argparse
import json
import os
import sys

FIGURES = [
    ("setup slack", "setup_slack_{mode}_{corner}_ns", 1000, "ps"),
    ("hold slack", "hold_slack_{mode}_{corner}_ns", 1000, "ps"),
    ("core_clk mean register arrival", "clock_arrival_core_clk_{mode}_{corner}_ns", 1000, "ps"),
]
SINGLE = [
    ("clock skew", "clock_skew_ns", 1000, "ps"),
    ("clock latency (latest mean arrival)", "clock_latency_ns", 1000, "ps"),
    ("clock-pin slew at TT", "clock_slew_ps", 1, "ps"),
    ("port skew", "port_skew_ns", 1000, "ps"),
    ("static IR drop", "ir_drop_pct", 1, "%"),
    ("power at TT", "power_mw", 1, "mW"),
    ("cells after synthesis", "synth_cells", 1, ""),
    ("placed cells", "placed_cells", 1, ""),
    ("utilisation", "utilisation_pct", 1, "%"),
    ("die area", "die_area_um2", 1, "um2"),
    ("wire length", "wire_length_um", 1, "um"),
    ("router markers", "router_violations", 1, ""),
    ("mutants caught", "mutants_percent", 1, "%"),
    ("lines covered", "lines_percent", 1, "%"),
    ("branches covered", "branches_percent", 1, "%"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", help="folder of a sign-off run")
    parser.add_argument("--title", required=True, help="first comment line: the run and its commit")
    arguments = parser.parse_args()
    path = os.path.join(arguments.signoff, "report.json")
    if not os.path.exists(path):
        sys.exit(f"signoff_excerpts.py: {path} is missing")
    with open(path) as stream:
        report = json.load(stream)
    figures = report["figures"]

    print(f"# {arguments.title}")
    print("# Written by scripts/signoff_excerpts.py from the run's report.json")
    print(f"\nverdict: {report['verdict']}")
    print("\n## checks")
    for name, check in report["checks"].items():
        print(f"{check['status'].upper():6} {name}")
        for item in check["items"]:
            if item["status"] not in ("pass", "n/a"):
                print(f"         {item['status']} {item['name']}: {item['text'][:300]}")

    print("\n## items of the timing checks")
    for name in ("slack", "electrical", "clocks"):
        if name not in report["checks"]:
            sys.exit(f"signoff_excerpts.py: check {name} is missing")
        for item in report["checks"][name]["items"]:
            print(f"{name} {item['status']} {item['name']}: {item['text'][:220]}")

    print("\n## figures by mode and corner")
    for label, key, scale, unit in FIGURES:
        for mode in ("func", "shift"):
            values = []
            for corner in ("SS", "TT", "FF"):
                name = key.format(mode=mode, corner=corner)
                if name not in figures:
                    sys.exit(f"signoff_excerpts.py: figure {name} is missing")
                values.append(f"{corner} {scale * figures[name]:+.1f} {unit}")
            print(f"{label}, {mode}: " + ", ".join(values))

    print("\n## other figures")
    for label, key, scale, unit in SINGLE:
        if key not in figures:
            sys.exit(f"signoff_excerpts.py: figure {key} is missing")
        value = scale * figures[key]
        text = f"{value:.1f}" if isinstance(value, float) and not value.is_integer() else f"{value:.0f}"
        print(f"{label}: {text} {unit}".rstrip())


if __name__ == "__main__":
    main()
