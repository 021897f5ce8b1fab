#!/usr/bin/env python3
"""Standard-cell power with both links idle against full load, from a gate-level run of the workload."""

import argparse
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models  # noqa: E402
import vcd_window  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
RESULTS = os.path.join(ROOT, "build/flow/results/asap7/blanding_atr/base")
MAXIMUM_PERCENT = 18.0
MINIMUM_ANNOTATED_PERCENT = 90.0
SCOPE = "idle_power_tb/bench/dut"
IDLE_FIGURES = ("idle_start_ns", "idle_end_ns")


CheckError = gate_models.CheckError
run = gate_models.run


def workload_run():
    with open(os.path.join(ROOT, "signoff/blanding_atr.toml"), "rb") as source:
        power = tomllib.load(source).get("power", {})
    with open(os.path.join(ROOT, "design.json")) as source:
        design = json.load(source)
    for key in ("workload", "from_ns", "to_ns"):
        if not isinstance(power.get(key), str):
            raise CheckError(f"The sign-off power table gives no {key} by name.")
    plusargs = [entry for entry in design["bench"]["plusargs"]
                if entry.replace("+", "").replace(" ", ",") == power["workload"]]
    if len(plusargs) != 1:
        raise CheckError(f"The bench has no run named {power['workload']}.")
    period = design["clocks"][0]["period_ns"]
    return design, plusargs[0].split() + [f"+period_ns={period}"], (power["from_ns"], power["to_ns"])


def digest(paths, command):
    hasher = hashlib.sha256(" ".join(command).encode())
    for path in paths:
        with open(path, "rb") as source:
            hasher.update(source.read())
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    default_odb = os.path.join(RESULTS, "6_final.odb")
    if not os.path.isfile(default_odb):
        default_odb = os.path.join(RESULTS, "3_place.odb")
    parser.add_argument("odb", nargs="?", default=default_odb)
    parser.add_argument("--work", default=os.path.join(ROOT, "build/checks/idle_power"))
    args = parser.parse_args()

    odb = os.path.abspath(args.odb)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    summary = os.path.join(work, "idle_power.txt")
    if os.path.isfile(summary):
        os.remove(summary)
    print(f"Idle power on {odb}")
    if not os.path.isfile(odb):
        raise CheckError(f"There is no database {odb}.")
    design, plusargs, full_load_figures = workload_run()

    # Netlist without physical cells
    netlist = os.path.join(work, "netlist.v")
    environment = dict(os.environ, CHECK_ODB=odb, CHECK_NETLIST=netlist)
    run("netlist", ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts/idle_power_netlist.tcl")],
        os.path.join(work, "netlist.log"), 300, environment)

    # Cell models from the kit's Liberty, all three flavors
    models = gate_models.cell_models(work, run, CheckError)

    clock_gates = gate_models.clock_gate_models(netlist, work)

    # Gate-level build of the bench, kept while its inputs stay the same
    sources = [os.path.join(ROOT, path) for path in design["bench"]["files"]]
    sources += [os.path.join(ROOT, "tests/idle_power_tb.sv"), netlist, models] + clock_gates
    sources += sorted(glob.glob(os.path.join(ROOT, "rtl/memories/*.sv")))
    build = os.path.join(work, "obj_dir")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4", "--Mdir", build,
               "--top-module", "idle_power_tb", "--trace", "--trace-underscore", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
               "-I" + os.path.join(ROOT, "tb"), "-I" + os.path.join(ROOT, "model")] + sources
    inputs = digest(sources, command)
    stamp = os.path.join(build, "inputs.sha256")
    executable = os.path.join(build, "Vidle_power_tb")
    if os.path.isfile(executable) and os.path.isfile(stamp) and open(stamp).read() == inputs:
        print("build: kept from an earlier run with the same inputs")
    else:
        if os.path.isfile(stamp):
            os.remove(stamp)
        run("build", command, os.path.join(work, "build.log"), 1800)
        with open(stamp, "w") as output:
            output.write(inputs)

    # Workload run with a dump of the design
    dump = os.path.join(work, "workload.vcd")
    simulation_log = os.path.join(work, "simulation.log")
    run("simulation", [executable] + plusargs + [f"+dump={dump}"], simulation_log, 1200)
    figures = {}
    with open(simulation_log) as log:
        lines = log.read().splitlines()
    for line in lines:
        if line.startswith("FIGURE "):
            fields = line.split()
            if len(fields) != 3 or not re.fullmatch(r"-?[0-9.]+", fields[2]):
                raise CheckError(f"Unparsed line in {simulation_log}: {line}")
            figures[fields[1]] = float(fields[2])
    if "BENCH PASS" not in lines or any("BENCH FAIL" in line for line in lines):
        raise CheckError(f"The gate-level workload run did not pass, see {simulation_log}")
    windows = []
    for name, (first, last) in (("full_load", full_load_figures), ("idle", IDLE_FIGURES)):
        for figure in (first, last):
            if figure not in figures:
                raise CheckError(f"The workload run printed no FIGURE {figure}, see {simulation_log}")
        if figures[last] <= figures[first]:
            raise CheckError(f"The {name} window ends at {figures[last]} ns, not after its start at {figures[first]} ns.")
        windows.append((name, figures[first], figures[last], os.path.join(work, f"{name}.vcd")))

    # One dump for each window, each with the values at its start
    started = time.time()
    try:
        vcd_window.cut(dump, sorted([(first, last, path) for _, first, last, path in windows]))
    except (vcd_window.DumpError, OSError, ValueError) as error:
        raise CheckError(f"Cutting {dump}: {error}")
    os.remove(dump)
    print(f"windows: {time.time() - started:.0f} s")

    # Power of both windows on the database's parasitics
    power_log = os.path.join(work, "power.log")
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, CHECK_ODB=odb, POWER_WORK=work, POWER_SCOPE=SCOPE,
                       POWER_WINDOWS=" ".join(f"{name} {path}" for name, _, _, path in windows))
    run("power", ["openroad", "-no_init", "-no_splash", "-exit", os.path.join(ROOT, "scripts/idle_power.tcl")],
        power_log, 1800, environment)
    parasitics = None
    results = {}
    with open(power_log) as log:
        for line in log:
            if line.startswith("PARASITICS "):
                parasitics = line.split(" ", 1)[1].strip()
            elif line.startswith("POWER "):
                match = re.fullmatch(r"POWER (\S+) total_w (\S+) macro_w (\S+) annotated (\d+) pins (\d+)\s*", line)
                if not match:
                    raise CheckError(f"Unparsed line in {power_log}: {line.strip()}")
                total, macro = float(match.group(2)), float(match.group(3))
                results[match.group(1)] = {"total": 1e3 * total, "macro": 1e3 * macro, "cells": 1e3 * (total - macro),
                                           "annotated": 100.0 * int(match.group(4)) / max(int(match.group(5)), 1)}
    if parasitics is None or set(results) != {name for name, _, _, _ in windows}:
        raise CheckError(f"The power report lacks the parasitics or a window, see {power_log}")

    full_load = results["full_load"]["cells"]
    idle = results["idle"]["cells"]
    if full_load <= 0:
        raise CheckError(f"Standard-cell power at full load is {full_load:.3f} mW.")
    share = 100.0 * idle / full_load
    report = [f"Database: {odb}",
              f"Parasitics: {parasitics}",
              f"Workload run: {' '.join(plusargs)}, gate level, BENCH PASS",
              "",
              f"{'window':<10} {'from_ns':>9} {'to_ns':>9} {'total_mw':>9} {'macros_mw':>9} {'cells_mw':>9} "
              f"{'annotated':>9}"]
    for name, first, last, _ in windows:
        result = results[name]
        report.append(f"{name:<10} {first:>9.1f} {last:>9.1f} {result['total']:>9.3f} {result['macro']:>9.3f} "
                      f"{result['cells']:>9.3f} {result['annotated']:>8.1f}%")
    report.append("")
    report.append(f"Standard-cell power idle {idle:.3f} mW, full load {full_load:.3f} mW, "
                  f"ratio {share:.1f}% (at most {MAXIMUM_PERCENT:.0f}%).")
    failures = []
    for name, _, _, _ in windows:
        if results[name]["annotated"] < MINIMUM_ANNOTATED_PERCENT:
            failures.append(f"the {name} dump annotates {results[name]['annotated']:.1f}% of the pins, "
                            f"at least {MINIMUM_ANNOTATED_PERCENT:.0f}% are required")
    if share > MAXIMUM_PERCENT:
        failures.append(f"idle standard-cell power is {share:.1f}% of full load, at most {MAXIMUM_PERCENT:.0f}% "
                        f"is allowed")
    if failures:
        report.append(f"FAIL: {'; '.join(failures)}, on {odb}.")
    else:
        report.append(f"PASS: idle standard-cell power is {share:.1f}% of full load, at most "
                      f"{MAXIMUM_PERCENT:.0f}% allowed.")
    with open(summary, "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
