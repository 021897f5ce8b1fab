#!/usr/bin/env python3
"""Clock latency and skew by region at each corner, from the tables of scripts/clock_regions.tcl,
with the core_clk limits judged at every corner."""
import argparse
import sys

CORE_REGIONS = ["trunk", "lane A gate", "lane B gate", "configuration gate", "ungated", "all sinks"]
CLOCKS = ["core_clk", "rxa_clk", "rxb_clk", "ring_clk"]


def fail(text):
    sys.exit(f"clock_regions.py: {text}")


def read_table(path):
    heading = {}
    rows = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("database", "parasitics", "corner") and len(fields) == 2:
                heading[fields[0]] = fields[1]
            elif fields[0] == "region" and len(fields) == 10:
                try:
                    count = int(fields[3])
                    earliest, latest = float(fields[4]), float(fields[5])
                    gate_input, gate_output = (None if field == "-" else float(field) for field in fields[6:8])
                except ValueError:
                    fail(f"{path}:{number}: unparsed figure")
                rows[(fields[1], fields[2])] = {
                    "count": count, "earliest": earliest, "latest": latest, "input": gate_input,
                    "output": gate_output, "earliest_pin": fields[8], "latest_pin": fields[9]}
            else:
                fail(f"{path}:{number}: unparsed line")
    for key in ("database", "parasitics", "corner"):
        if key not in heading:
            fail(f"{path}: no {key} line")
    for region in CORE_REGIONS:
        if ("core_clk", region) not in rows:
            fail(f"{path}: no core_clk region {region}")
    for clock in CLOCKS:
        if (clock, "all sinks") not in rows:
            fail(f"{path}: no sinks of {clock}")
    return heading, rows


def region_of(rows, clock, pin):
    for (row_clock, region), row in rows.items():
        if row_clock == clock and region not in ("trunk", "all sinks") and pin in (row["earliest_pin"], row["latest_pin"]):
            return region
    return "no region"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+", help="one table a corner, written by scripts/clock_regions.tcl")
    parser.add_argument("--corners", nargs="+", required=True, help="corners that must be present")
    parser.add_argument("--max-latency", type=float, required=True, help="core_clk latest sink, ps")
    parser.add_argument("--max-skew", type=float, required=True, help="core_clk skew over the domain, ps")
    arguments = parser.parse_args()

    corners = {}
    for path in arguments.tables:
        heading, rows = read_table(path)
        corners[heading["corner"]] = (heading, rows)
    missing = [corner for corner in arguments.corners if corner not in corners]
    if missing:
        fail(f"no table for {', '.join(missing)}")
    order = [corner for corner in arguments.corners]
    databases = {corners[corner][0]["database"] for corner in order}
    if len(databases) != 1:
        fail(f"the tables come from different databases: {', '.join(sorted(databases))}")

    lines = [
        "Clock latency and skew by region, blanding_atr",
        "",
        f"Database {databases.pop()}",
    ]
    for corner in order:
        lines.append(f"Parasitics at {corner}: {corners[corner][0]['parasitics']}")
    lines += [
        "",
        "A sink's latency is the late arrival of the rising clock edge at its clock pin, from the clock port, with",
        "the functional constraints' derates, in ps. Skew is the latest less the earliest latency in a row. The trunk",
        "row gives the clock inputs of the regional gates and taps, behind any balancing delay buffers. They are no",
        "sinks, and the row is not judged. Gate in and Gate out give the latency at a regional gate's clock input",
        f"and output. The core_clk limits apply at every corner: every sink at most {arguments.max_latency:.0f} ps, "
        f"and at most {arguments.max_skew:.0f} ps",
        "of skew over the whole domain, SRAM and register-file clock pins included.",
        "",
    ]
    layout = "{:<9} {:<20} {:<6} {:>6} {:>9} {:>9} {:>5} {:>7} {:>5} {:>8} {:>8}"
    lines.append(layout.format("Clock", "Region", "Corner", "Sinks", "Earliest", "Latest", "", "Skew", "",
                               "Gate in", "Gate out"))
    misses = []
    for clock in CLOCKS:
        regions = []
        for corner in order:
            for key in corners[corner][1]:
                if key[0] == clock and key[1] not in regions:
                    regions.append(key[1])
        if clock == "core_clk":
            regions = CORE_REGIONS + [region for region in regions if region not in CORE_REGIONS]
        else:
            gates = sorted(region for region in regions if region not in ("trunk", "ungated", "all sinks"))
            regions = [region for region in ["trunk"] + gates + ["ungated", "all sinks"] if region in regions]
        for region in regions:
            for corner in order:
                row = corners[corner][1].get((clock, region))
                if row is None:
                    fail(f"{clock} region {region} is missing at {corner}")
                skew = row["latest"] - row["earliest"]
                judged = clock == "core_clk" and region != "trunk"
                latency_mark = skew_mark = ""
                if judged:
                    latency_mark = "pass" if row["latest"] <= arguments.max_latency else "FAIL"
                    skew_mark = "pass" if skew <= arguments.max_skew else "FAIL"
                gate = ["-" if row[side] is None else f"{row[side]:.1f}" for side in ("input", "output")]
                lines.append(layout.format(clock, region, corner, row["count"], f"{row['earliest']:.1f}",
                                           f"{row['latest']:.1f}", latency_mark, f"{skew:.1f}", skew_mark, *gate))
                if judged and region == "all sinks":
                    rows = corners[corner][1]
                    early = f"{row['earliest_pin']} ({region_of(rows, clock, row['earliest_pin'])})"
                    late = f"{row['latest_pin']} ({region_of(rows, clock, row['latest_pin'])})"
                    if latency_mark == "FAIL":
                        misses.append(f"FAIL: core_clk latest sink at {corner} is {row['latest']:.1f} ps at {late}, "
                                      f"above {arguments.max_latency:.0f} ps")
                    if skew_mark == "FAIL":
                        misses.append(f"FAIL: core_clk skew at {corner} is {skew:.1f} ps, from {early} at "
                                      f"{row['earliest']:.1f} ps to {late} at {row['latest']:.1f} ps, "
                                      f"above {arguments.max_skew:.0f} ps")
        lines.append("")

    lines += misses
    if misses:
        lines.append(f"FAIL: {len(misses)} core_clk figures miss their limits")
    else:
        domain = [corners[corner][1][("core_clk", "all sinks")] for corner in order]
        lines.append(f"PASS: core_clk within {arguments.max_latency:.0f} ps and {arguments.max_skew:.0f} ps of skew at "
                     f"{', '.join(order)} (latest sink {max(row['latest'] for row in domain):.1f} ps, largest skew "
                     f"{max(row['latest'] - row['earliest'] for row in domain):.1f} ps)")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
