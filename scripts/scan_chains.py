#!/usr/bin/env python3
"""Scan chain count and chain table of the documents and the RTL, against the chains stitched in a database."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models  # noqa: E402
from scan_shift import read_chain_report  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/blanding_atr/base")

CheckError = gate_models.CheckError

COUNT = re.compile(r"``SCAN_CHAINS``\s+is\s+(\d+)\b")
PARAMETER = re.compile(r"\blocalparam\s+(?:int\s+)?SCAN_CHAINS\s*=\s*(\d+)\s*(?:[;,)]|$)", re.M)
TABLE_HEADER = ["Chain", "Clock", "Flops", "Scan input", "Scan output"]


def read(path):
    if not os.path.isfile(path):
        raise CheckError(f"There is no file {path}.")
    with open(path) as source:
        return source.read()


def stated_counts(text, pattern, where):
    """The count that a file states, the same wherever it states one."""
    values = pattern.findall(text)
    if not values:
        raise CheckError(f"No SCAN_CHAINS count found in {where}.")
    if len(set(values)) > 1:
        raise CheckError(f"SCAN_CHAINS is given as {' and '.join(values)} in {where}.")
    return int(values[0])


def chain_table(text, where):
    """Rows of the simple table whose header is TABLE_HEADER: chain, clock, flops, ports."""
    lines = text.splitlines()
    for start, line in enumerate(lines):
        if line.split() == ["Chain", "Clock", "Flops", "Scan", "input", "Scan", "output"]:
            break
    else:
        raise CheckError(f"There is no chain table in {where}.")
    border = lines[start - 1] if start > 0 else ""
    if not re.fullmatch(r"=+( +=+){4}", border) or start + 1 >= len(lines) or lines[start + 1] != border:
        raise CheckError(f"The chain table of {where} is not a simple table of five columns.")
    rows = {}
    for line in lines[start + 2:]:
        if line == border:
            break
        match = re.fullmatch(r"(\d+) +``(\w+)`` +(\d+) +``scan_in\[(\d+)\]`` +``scan_out\[(\d+)\]``", line.strip())
        if not match or not match.group(1) == match.group(4) == match.group(5):
            raise CheckError(f"Unparsed line in the chain table of {where}: {line}")
        if int(match.group(1)) in rows:
            raise CheckError(f"The chain table of {where} lists chain {match.group(1)} twice.")
        rows[int(match.group(1))] = (match.group(2), int(match.group(3)))
    else:
        raise CheckError(f"The chain table of {where} has no closing border.")
    if not rows:
        raise CheckError(f"The chain table of {where} has no rows.")
    return rows


def table_text(chains):
    """The chain table, from a chain report or list."""
    widths = [5, max(len(f"``{clock}``") for clock, _ in chains.values()), 5,
              len(f"``scan_in[{max(chains)}]``"), len(f"``scan_out[{max(chains)}]``")]
    widths = [max(width, len(header)) for width, header in zip(widths, TABLE_HEADER)]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(header.ljust(width) for header, width in zip(TABLE_HEADER, widths)).rstrip(), border]
    for chain in sorted(chains):
        clock, flops = chains[chain]
        fields = [str(chain), f"``{clock}``", str(flops), f"``scan_in[{chain}]``", f"``scan_out[{chain}]``"]
        lines.append("  ".join(field.ljust(width) for field, width in zip(fields, widths)).rstrip())
    lines.append(border)
    return "\n".join(lines)


def stitched_chains(odb, work):
    """Ports and chains of the database, traced by scan_chain_list.tcl."""
    chain_list = os.path.join(work, "chains.txt")
    environment = dict(os.environ, CHECK_ODB=odb, CHECK_CHAINS=chain_list)
    gate_models.run("trace", ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2",
                              os.path.join(ROOT, "scripts/scan_chain_list.tcl")],
                    os.path.join(work, "trace.log"), 300, environment)
    lines = read(chain_list).splitlines()
    fields = lines[0].split() if lines else []
    if len(fields) != 4 or fields[0::2] != ["scan_in", "scan_out"] or not fields[1].isdigit() \
            or not fields[3].isdigit() or lines[1].split() != ["chain", "clock", "flops", "scan_out"]:
        raise CheckError(f"{chain_list} does not begin with the port widths and the list's header.")
    chains = {}
    for line in lines[2:]:
        row = line.split()
        if len(row) != 4 or not row[0].isdigit() or not row[2].isdigit() or row[3] not in ("yes", "no"):
            raise CheckError(f"Unparsed line in {chain_list}: {line}")
        chains[int(row[0])] = (row[1], int(row[2]), row[3] == "yes")
    return int(fields[1]), int(fields[3]), chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_odb = os.path.join(RESULTS, "6_final.odb")
    if not os.path.isfile(default_odb):
        default_odb = os.path.join(RESULTS, "3_place.odb")
    parser.add_argument("odb", nargs="?", default=default_odb)
    parser.add_argument("--integration", default=os.path.join(ROOT, "doc/integration.rst"))
    parser.add_argument("--interface", default=os.path.join(ROOT, "doc/interface.rst"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl/blanding_atr.sv"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan_chains"))
    parser.add_argument("--table", metavar="REPORT", help="print the chain table of a scan_chains.txt and stop")
    args = parser.parse_args()

    if args.table:
        print(table_text(read_chain_report(args.table)))
        return 0

    odb = os.path.abspath(args.odb)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    print(f"Scan chains on {odb}")
    if not os.path.isfile(odb):
        raise CheckError(f"There is no database {odb}.")

    # Statements
    integration = read(args.integration)
    sources = [(f"the integration notes ({args.integration})", integration, COUNT),
               (f"the interface description ({args.interface})", read(args.interface), COUNT),
               (f"the RTL ({args.rtl})", read(args.rtl), PARAMETER)]
    stated = [(where, stated_counts(text, pattern, where)) for where, text, pattern in sources]
    table = chain_table(integration, f"the integration notes ({args.integration})")

    # Netlist
    inputs, outputs, chains = stitched_chains(odb, work)
    stitched = [chain for chain, (_, flops, reaches) in chains.items() if flops > 0 and reaches]
    print(f"The netlist has {inputs} scan inputs, {outputs} scan outputs and {len(stitched)} chains "
          f"from scan_in[i] to scan_out[i].")

    failures = []
    if inputs != outputs or len(stitched) != inputs:
        failures.append(f"the netlist has {inputs} scan inputs, {outputs} scan outputs and {len(stitched)} "
                        f"complete chains.")
    for where, count in stated:
        print(f"SCAN_CHAINS = {count} in {where}.")
        if count != len(stitched):
            failures.append(f"SCAN_CHAINS is {count} in {where}, and the stitched netlist has {len(stitched)} chains.")
    print(f"The chain table of the integration notes lists {len(table)} chains.")
    for chain in sorted(set(table) | set(chains)):
        if chain not in table:
            failures.append(f"chain {chain} of the netlist is missing from the chain table.")
        elif chain not in chains:
            failures.append(f"the chain table lists chain {chain}, which the netlist does not have.")
        elif table[chain] != chains[chain][:2]:
            failures.append(f"the chain table gives chain {chain} as {table[chain][1]} flops on {table[chain][0]}, "
                            f"the netlist {chains[chain][1]} flops on {chains[chain][0]}.")

    for failure in failures:
        print(f"FAIL: {failure[0].upper()}{failure[1:]}")
    if failures:
        print(f"FAIL: {len(failures)} disagreement{'s' if len(failures) > 1 else ''} with the scan chains of {odb}.")
        return 1
    print(f"PASS: the documents, the RTL and the netlist agree on {len(stitched)} scan chains.")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
