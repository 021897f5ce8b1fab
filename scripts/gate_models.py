"""Verilog models of the kit's cells, and the step runner, for the gate-level simulations of the own checks."""

import glob
import os
import re
import subprocess
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
GATE_MODEL = os.path.join(ROOT, "tests/models/ICGx2_ASAP7_75t_R.v")


class CheckError(Exception):
    pass


def run(step, command, log, timeout, env=None):
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{step} did not finish within {timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{step} could not start: {error}")
    if result.returncode != 0:
        with open(log) as output:
            tail = "".join(output.readlines()[-15:])
        raise CheckError(f"{step} failed with exit code {result.returncode}, see {log}:\n{tail}")
    print(f"{step}: {time.time() - started:.0f} s")


def cell_models(work, run=None, error=None):
    """Models of every cell of the three flavors, from the kit's typical Liberty, written by Yosys."""
    run = run or globals()["run"]
    error = error or CheckError
    libraries = sorted(path for path in glob.glob(os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/*_TT_nldm_*.lib*"))
                       if re.search(r"_(L|R|SL)VT_", path) and "FAKE" not in path)
    if len(libraries) != 15:
        raise error(f"Found {len(libraries)} Liberty files of the kit's typical corner, expected 15.")
    models = os.path.join(work, "cells.v")
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    run("cell models", ["yosys", "-q", "-p", f"{reads} write_verilog -noattr {models}"],
        os.path.join(work, "models.log"), 120)
    return models


def clock_gate_models(netlist, work):
    """Liberty gives no model of a clock gate. Every size and flavor in the netlist behaves as the one in
    tests/models, so each other one gets a wrapper of it. Returns the model files."""
    with open(netlist) as source:
        gates = set(re.findall(r"^\s*(ICG\w+_ASAP7_75t_(?:R|L|SL))\s", source.read(), re.M))
    gates.discard("ICGx2_ASAP7_75t_R")
    wrappers = os.path.join(work, "clock_gates.v")
    with open(wrappers, "w") as output:
        for gate in sorted(gates):
            output.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                         f"  ICGx2_ASAP7_75t_R model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                         f"endmodule\n")
    return [GATE_MODEL, wrappers]
