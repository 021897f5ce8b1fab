#!/usr/bin/env python3
"""Port slacks of two chained instances of the block's timing model against the block's flat timing,
from the tables of flat_ports.tcl and model_ports.tcl, one pair a corner."""
import argparse
import fnmatch
import os
import re
import sys


def fail(text):
    sys.exit(f"compare.py: {text}")


def value(text, path, number):
    if text in ("none", "-"):
        return None
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{number}: unparsed figure {text}")


def read_flat(path):
    heading, derate, slack = {}, {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("database", "parasitics", "corner") and len(fields) == 2:
                heading[fields[0]] = fields[1]
            elif fields[0] == "derate" and len(fields) == 3:
                derate[fields[1]] = value(fields[2], path, number)
            elif fields[0] == "slack" and len(fields) == 7:
                slack[(fields[1], fields[2])] = {
                    "slack": value(fields[3], path, number), "other": fields[4],
                    "data": value(fields[5], path, number), "latency": value(fields[6], path, number)}
            elif fields[0] in ("clock", "uncertainty", "delay", "driver", "load", "case", "latency"):
                continue
            else:
                fail(f"{path}:{number}: unparsed line")
    for key in ("database", "parasitics", "corner"):
        if key not in heading:
            fail(f"{path}: no {key} line")
    if not slack:
        fail(f"{path}: no port slack")
    return heading, derate, slack


def read_model(path):
    heading, slack, hop = {}, {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("model", "corner") and len(fields) == 2:
                heading[fields[0]] = fields[1]
            elif fields[0] == "slack" and len(fields) == 5:
                slack[(fields[1], fields[2], fields[3])] = value(fields[4], path, number)
            elif fields[0] == "hop" and len(fields) == 4:
                hop[(fields[1], fields[2])] = value(fields[3], path, number)
            else:
                fail(f"{path}:{number}: unparsed line")
    for key in ("model", "corner"):
        if key not in heading:
            fail(f"{path}: no {key} line")
    if not slack or not hop:
        fail(f"{path}: no port slack or no ring hop")
    return heading, slack, hop


def read_waivers(path):
    waivers = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 3)
            if len(fields) != 4 or fields[1] not in ("setup", "hold"):
                fail(f"{path}:{number}: expected PORTS CHECK BOUND_PS REASON")
            waivers.append({"ports": fields[0], "check": fields[1], "bound": value(fields[2], path, number),
                            "reason": fields[3].strip(), "used": 0})
    return waivers


def waiver_of(waivers, name, check):
    for waiver in waivers:
        if waiver["check"] == check and fnmatch.fnmatchcase(name, waiver["ports"]):
            return waiver
    return None


def read_signoff(folder, corner):
    """Worst slack of each port in sign-off's functional timing: from an input, or to an output."""
    path = os.path.join(folder, "timing", "func", corner, "sta.tsv")
    if not os.path.exists(path):
        fail(f"{path} is missing")
    worst = {}
    with open(path) as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack":
                continue
            if len(fields) < 7 or fields[1] not in ("max", "min"):
                fail(f"{path}: unparsed slack line {line.strip()}")
            check = "setup" if fields[1] == "max" else "hold"
            slack = 1000 * float(fields[4])
            for port in (fields[5], fields[6]):
                if "/" not in port:
                    key = (port, check)
                    worst[key] = min(slack, worst.get(key, slack))
    if not worst:
        fail(f"{path}: no port in the slack lines")
    return worst


def expected_gap(check, row, derate):
    """The model's setup and hold values hold the data delay and the capture clock's latency without their
    derates, so it reads the flat timing's derate share better: data delay and latency at their nominal."""
    if row["data"] is None:
        return 0.0
    early, late = derate.get("early", 1.0), derate.get("late", 1.0)
    if check == "setup":
        return row["data"] * (1 - 1 / late) + row["latency"] * (1 / early - 1)
    return row["data"] * (1 / early - 1) + row["latency"] * (1 - 1 / late)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("CORNER", "FLAT", "MODEL"))
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    parser.add_argument("--waivers", required=True, help="ports allowed a larger gap, with the reason")
    parser.add_argument("--signoff", help="a sign-off run of the same database, whose port slacks are preferred")
    arguments = parser.parse_args()
    waivers = read_waivers(arguments.waivers)

    lines = ["Timing view of blanding_atr against its flat timing", ""]
    misses = []
    groups = []
    hops = []
    for corner, flat_path, model_path in arguments.corner:
        flat_heading, derate, flat = read_flat(flat_path)
        model_heading, model, hop = read_model(model_path)
        for heading, path in ((flat_heading, flat_path), (model_heading, model_path)):
            if heading["corner"] != corner:
                fail(f"{path} holds corner {heading['corner']}, not {corner}")
        lines.append(f"{corner}: model {model_heading['model']}")
        lines.append(f"{corner}: flat {flat_heading['database']}, parasitics {flat_heading['parasitics']}")
        if arguments.signoff:
            signoff = read_signoff(arguments.signoff, corner)
            taken = 0
            for key, row in flat.items():
                if key in signoff and row["slack"] is not None:
                    row["own"], row["slack"] = row["slack"], signoff[key]
                    taken += 1
            lines.append(f"{corner}: {taken} of {len(flat)} flat port slacks from the sign-off run in "
                         f"{arguments.signoff}, the others from the flat timing above")
        seen = set()
        by_group = {}
        for (instance, name, check), model_slack in model.items():
            if (name, check) not in flat:
                fail(f"{model_path}: {name} is not in {flat_path}")
            seen.add((name, check))
            row = flat[(name, check)]
            group = by_group.setdefault((re.sub(r"\[\d+\]$", "", name), check), {
                "ports": 0, "flat": None, "model": None, "expected": [], "residual": []})
            group["ports"] += 1
            where = f"{instance} {name} at {corner}"
            if row["slack"] is not None:
                group["flat"] = min(row["slack"], group["flat"] if group["flat"] is not None else row["slack"])
            if row["slack"] is None and model_slack is None:
                continue
            if model_slack is None:
                misses.append(f"FAIL: {where}: {check} slack {row['slack']:+.1f} ps flat ({row['other']}), "
                              f"none in the model")
                continue
            if row["slack"] is None:
                misses.append(f"FAIL: {where}: {check} slack {model_slack:+.1f} ps in the model, no path flat")
                continue
            expected = expected_gap(check, row, derate)
            residual = model_slack - row["slack"] - expected
            group["model"] = min(model_slack, group["model"] if group["model"] is not None else model_slack)
            group["expected"].append(expected)
            group["residual"].append(residual)
            waiver = waiver_of(waivers, name, check)
            bound = arguments.tolerance if waiver is None else waiver["bound"]
            if waiver is not None and abs(residual) > arguments.tolerance:
                waiver["used"] += 1
            if abs(residual) > bound:
                misses.append(f"FAIL: {where}: {check} slack {model_slack:+.1f} ps in the model, "
                              f"{row['slack']:+.1f} ps flat ({row['other']}), {expected:+.1f} ps expected from "
                              f"the derates, {residual:+.1f} ps beyond that, more than {bound:.0f} ps")
        unmodelled = sorted(key for key in flat if key not in seen)
        for name, check in unmodelled:
            misses.append(f"FAIL: {name} at {corner}: constrained flat, but no top port in the model's harness")
        for key in sorted(by_group):
            groups.append((corner, key, by_group[key]))
        bits = sorted({bit for bit, _ in hop}, key=lambda bit: int(re.search(r"(\d+)\]$", bit).group(1)))
        for check in ("setup", "hold"):
            values = [(hop[(bit, check)], bit) for bit in bits]
            missing = [bit for slack, bit in values if slack is None]
            if missing:
                misses.append(f"FAIL: ring hop to u_second {', '.join(missing)} at {corner}: no {check} path")
                continue
            worst = min(values)
            hops.append(f"{corner} {check}: worst {worst[0]:+.1f} ps at u_second/{worst[1]}, over {len(values)} bits")

    lines += [
        "",
        "Slack in ps, worst over the ports of a group and both instances. The model's setup and hold values hold",
        "the data delay inside the block and the capture clock's latency at their nominal, without the 5% derates",
        "that the flat timing puts on them, so the model is expected to read better by that share (Expected). The",
        "residual is the gap that is left, model less flat less expected, and may be at most "
        f"{arguments.tolerance:.0f} ps either way,",
        "or the bound of a port listed below.",
        "",
    ]
    layout = "{:<15} {:<6} {:<6} {:>5} {:>9} {:>9} {:>17} {:>17}"
    lines.append(layout.format("Ports", "Corner", "Check", "Count", "Flat", "Model", "Expected", "Residual"))
    for corner, (group, check), figures in groups:
        if not figures["residual"]:
            flat = "none" if figures["flat"] is None else f"{figures['flat']:+.1f}"
            lines.append(layout.format(group, corner, check, figures["ports"], flat, "none", "-", "-"))
            continue
        lines.append(layout.format(
            group, corner, check, figures["ports"], f"{figures['flat']:+.1f}", f"{figures['model']:+.1f}",
            f"{min(figures['expected']):+.1f} to {max(figures['expected']):+.1f}",
            f"{min(figures['residual']):+.1f} to {max(figures['residual']):+.1f}"))
    lines += ["", f"Ports allowed more than {arguments.tolerance:.0f} ps, with the number of port checks beyond it:"]
    for waiver in waivers:
        lines.append(f"  {waiver['ports']} {waiver['check']}, up to {waiver['bound']:.0f} ps, "
                     f"{waiver['used']} beyond {arguments.tolerance:.0f} ps: {waiver['reason']}")
    lines += ["", "Ring hop from u_first's ring_out to u_second's ring_in, one ring_clk at both instances:"]
    lines += [f"  {line}" for line in hops]
    lines.append("")
    for corner in dict.fromkeys(corner for corner, _, _ in groups):
        shares = [(max(figures["expected"]), group, check) for here, (group, check), figures in groups
                  if here == corner and figures["expected"]]
        if shares:
            share, group, check = max(shares)
            lines.append(f"At {corner} the model reads port checks up to {share:.1f} ps better than the flat timing "
                         f"({group} {check}), the derate share that it does not carry.")
    lines.append("")
    lines += misses
    if misses:
        lines.append(f"FAIL: {len(misses)} port checks of the model differ from the flat timing")
    else:
        compared = sum(len(figures["residual"]) for _, _, figures in groups)
        worst = max(abs(residual) for _, _, figures in groups for residual in figures["residual"])
        waived = sum(waiver["used"] for waiver in waivers)
        lines.append(f"PASS: {compared} port checks of the model match the flat timing after the derate share, "
                     f"{compared - waived} within {arguments.tolerance:.0f} ps and {waived} within the bounds listed "
                     f"(largest residual {worst:.1f} ps)")
    print("\n".join(lines))
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
