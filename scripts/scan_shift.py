#!/usr/bin/env python3
"""Scan shift simulation of a placed or routed database."""

import argparse
import glob
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/blanding_atr/base")


CheckError = gate_models.CheckError
run = gate_models.run


def read_chain_report(path):
    if not os.path.isfile(path):
        raise CheckError(f"There is no chain report {path}.")
    chains = {}
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines or lines[0].split() != ["chain", "clock", "flops", "first", "last"]:
        raise CheckError(f"{path} does not begin with the chain report's header.")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"Unparsed line in {path}: {line}")
        chains[int(fields[0])] = (fields[1], int(fields[2]))
    if not chains:
        raise CheckError(f"{path} lists no chain.")
    return chains


# Walking one, walking zero and alternating, each longer than the longest chain.
# The walking bit's place and the alternating phase differ from chain to chain.
def chain_pattern(chain, segment):
    walking_one = ["1" if bit == chain % segment else "0" for bit in range(segment)]
    walking_zero = ["0" if bit == segment - 1 - chain % segment else "1" for bit in range(segment)]
    alternating = [str((bit + chain) % 2) for bit in range(segment)]
    return "".join(walking_one + walking_zero + alternating)


def scan_ports(netlist):
    with open(netlist) as source:
        text = source.read()
    widths = {}
    for name in ("scan_in", "scan_out"):
        match = re.search(r"\b(?:input|output)\s+\[(\d+):0\]\s+" + name + r"\s*;", text)
        if not match:
            raise CheckError(f"The netlist has no vector port {name}.")
        widths[name] = int(match.group(1)) + 1
    if widths["scan_in"] != widths["scan_out"]:
        raise CheckError(f"The netlist has {widths['scan_in']} scan inputs and {widths['scan_out']} scan outputs.")
    return widths["scan_in"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_odb = os.path.join(RESULTS, "6_final.odb")
    if not os.path.isfile(default_odb):
        default_odb = os.path.join(RESULTS, "3_place.odb")
    parser.add_argument("odb", nargs="?", default=default_odb)
    parser.add_argument("--chains", help="chain report (default: scan_chains.txt beside the database's reports)")
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/scan_shift"))
    args = parser.parse_args()

    odb = os.path.abspath(args.odb)
    chain_file = args.chains or os.path.join(os.path.dirname(odb).replace("/results/", "/reports/"),
                                             "scan_chains.txt")
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    print(f"Scan shift on {odb}")

    if not os.path.isfile(odb):
        raise CheckError(f"There is no database {odb}.")
    report = read_chain_report(chain_file)

    # Netlist without physical cells
    netlist = os.path.join(work, "netlist.v")
    environment = dict(os.environ, CHECK_ODB=odb, CHECK_NETLIST=netlist)
    run("netlist", ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts/scan_netlist.tcl")],
        os.path.join(work, "netlist.log"), 300, environment)
    chain_count = scan_ports(netlist)

    # Cell models from the kit's Liberty, all three flavors
    models = gate_models.cell_models(work, run, CheckError)

    # Patterns
    segment = max(length for _, length in report.values()) + 16
    cycles = 4 * segment
    patterns = [chain_pattern(chain, segment) for chain in range(chain_count)]
    pattern_file = os.path.join(work, "pattern.txt")
    with open(pattern_file, "w") as output:
        for cycle in range(cycles):
            bits = [patterns[chain][cycle] if cycle < len(patterns[chain]) else "0" for chain in range(chain_count)]
            output.write("".join(reversed(bits)) + "\n")

    # Gate-level simulation
    sources = [os.path.join(ROOT, "tests/scan_shift_tb.sv"), netlist, models]
    sources += gate_models.clock_gate_models(netlist, work) + sorted(glob.glob(os.path.join(ROOT, "rtl/memories/*.sv")))
    build = os.path.join(work, "obj_dir")
    run("build", ["verilator", "--binary", "--timing", "-j", "4", "--Mdir", build, "--top-module", "scan_shift_tb",
                  f"-GCHAINS={chain_count}", f"-GCYCLES={cycles}", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                  "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"] + sources,
        os.path.join(work, "build.log"), 900)
    simulation_log = os.path.join(work, "simulation.log")
    run("simulation", [os.path.join(build, "Vscan_shift_tb"), f"+pattern={pattern_file}"], simulation_log, 300)

    responses = [[] for _ in range(chain_count)]
    ended = False
    with open(simulation_log) as log:
        for line in log:
            if line.startswith("SHIFT END"):
                ended = True
            elif line.startswith("SHIFT "):
                fields = line.split()
                if len(fields) != 3 or len(fields[2]) != chain_count:
                    raise CheckError(f"Unparsed line in {simulation_log}: {line.strip()}")
                for chain in range(chain_count):
                    responses[chain].append(fields[2][chain_count - 1 - chain])
    if not ended or len(responses[0]) != cycles:
        raise CheckError(f"The simulation ended after {len(responses[0])} of {cycles} cycles.")

    # Each scan_out must give back its chain's pattern, delayed by the chain's length
    # and inverted once per flop, since the scan flops have QN only
    failures = 0
    print(f"{'chain':>5} {'clock':<9} {'flops':>5} {'delay':>5} {'inverted':>8}  result")
    for chain in range(chain_count):
        clock, length = report.get(chain, ("-", None))
        response = "".join(responses[chain])
        pattern = patterns[chain]
        inverse = pattern.translate(str.maketrans("01", "10"))
        found = None
        for delay in range(1, cycles - len(pattern) + 1):
            window = response[delay:delay + len(pattern)]
            if window == pattern or window == inverse:
                found = (delay, window == inverse)
                break
        if length is None:
            verdict = "FAIL, no chain of the report ends here"
        elif found is None:
            settled = response[length:]
            stuck = f", stuck at {settled[0]}" if len(set(settled)) == 1 else ""
            verdict = f"FAIL, the pattern does not come back at any delay{stuck}"
        elif found[0] != length:
            verdict = f"FAIL, the pattern comes back after {found[0]} cycles, the chain has {length} flops"
        elif found[1] != bool(length % 2):
            verdict = f"FAIL, {length} inverting flops but the pattern comes back {'inverted' if found[1] else 'true'}"
        else:
            verdict = "pass"
        delay = str(found[0]) if found else "-"
        inverted = ("yes" if found[1] else "no") if found else "-"
        print(f"{chain:>5} {clock:<9} {length if length else '-':>5} {delay:>5} {inverted:>8}  {verdict}")
        failures += verdict != "pass"
    extra = sorted(set(report) - set(range(chain_count)))
    if extra:
        print(f"FAIL: the chain report lists chains {extra}, which have no scan port.")
        failures += len(extra)

    if failures:
        print(f"FAIL: {failures} of {chain_count} scan chains do not shift, on {odb}.")
        return 1
    print(f"PASS: all {chain_count} scan chains shift, the longest {max(length for _, length in report.values())} flops.")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
