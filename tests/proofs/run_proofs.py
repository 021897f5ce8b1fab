#!/usr/bin/env python3
# Equivalence proofs of header decoder mutants, each with a control mutant that the same proof must reject
import argparse
import re
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PROOFS = ROOT / "tests" / "proofs"

ADVANCE_LINE = "  assign advance = stage1_valid && (stage1_start || tlp_open);\n"
FIRST_PENDING_LINES = ("    if (advance) begin\n"
                       "      remaining <= stage1_start ? start_remaining : remaining - 11'd8;\n"
                       "      first_pending <= stage1_start && stage1_payload_start[3];\n")

ADVANCE_SOURCES = ["rtl/header_decoder.sv", "rtl/dword_rotator.sv", "rtl/entry_table.sv",
                   "tests/proofs/advance_miter.sv", "tests/proofs/advance.sby"]
FIRST_PENDING_SOURCES = ["tests/models/ICGx2_ASAP7_75t_R.v", "rtl/clock_gate.sv", "rtl/sync_cell.sv",
                         "tests/proofs/regfile_read_port.sv", "rtl/regfile_64x64_2c.sv", "rtl/beat_fifo.sv",
                         "rtl/header_decoder.sv", "tests/proofs/first_pending_miter.sv",
                         "tests/proofs/first_pending.sby"]

# Name: sources, sby file, tasks, mutation (old text, new text), expected status
CASES = {
    "advance": (ADVANCE_SOURCES, "advance.sby", ["proof"],
                (ADVANCE_LINE, "  assign advance = stage1_valid && 1'b1;\n"), "PASS"),
    "advance_control": (ADVANCE_SOURCES, "advance.sby", ["control"],
                        (ADVANCE_LINE, "  assign advance = stage1_valid && stage1_start;\n"), "FAIL"),
    "first_pending": (FIRST_PENDING_SOURCES, "first_pending.sby", ["reset", "zero"],
                      (FIRST_PENDING_LINES,
                       "    first_pending <= stage1_start && stage1_payload_start[3];\n"
                       "    if (advance) begin\n"
                       "      remaining <= stage1_start ? start_remaining : remaining - 11'd8;\n"), "PASS"),
    "first_pending_control": (FIRST_PENDING_SOURCES, "first_pending.sby", ["control"],
                              (FIRST_PENDING_LINES,
                               "    first_pending <= stage1_payload_start[3];\n"
                               "    if (advance) begin\n"
                               "      remaining <= stage1_start ? start_remaining : remaining - 11'd8;\n"),
                              "FAIL"),
}

SBY_STATUS = {0: "PASS", 2: "FAIL", 4: "UNKNOWN", 8: "TIMEOUT", 16: "ERROR"}
FAILED_ASSERTION = re.compile(r"failed assertion \S+ at (\w+\.sv):(\d+)\.")


def make_mutant(work, old, new):
    text = (ROOT / "rtl" / "header_decoder.sv").read_text()
    header = "module header_decoder ("
    if text.count(header) != 1 or text.count(old) != 1:
        sys.exit("header_decoder.sv no longer holds the mutated text once")
    text = text.replace(header, "module header_decoder_mutant (").replace(old, new)
    (work / "header_decoder_mutant.sv").write_text(text)


# Lines of the assertions on the miter's outputs, the block under the comment that starts with "Outputs"
def output_lines(miter):
    lines = miter.read_text().splitlines()
    start = next(i for i, line in enumerate(lines) if line.strip().startswith("// Outputs"))
    end = next(i for i in range(start, len(lines)) if not lines[i].strip())
    return set(range(start + 1, end + 1))


# A control counts as rejected only on a trace that reaches the outputs, not on a strengthening assertion alone
def fails_at_outputs(work, log):
    for miter_name, line in FAILED_ASSERTION.findall(log.read_text()):
        if int(line) in output_lines(work / miter_name):
            return True
    return False


def run_case(name, out, timeout):
    sources, sby_file, tasks, (old, new), expected = CASES[name]
    work = out / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    for source in sources:
        shutil.copy(ROOT / source, work)
    make_mutant(work, old, new)

    passed = True
    for task in tasks:
        command = ["sby", "-f", sby_file, task]
        label = f"{name} {task}"
        log = work / f"{task}.log"
        with open(log, "w") as stream:
            try:
                code = subprocess.run(command, cwd=work, stdout=stream, stderr=subprocess.STDOUT,
                                      timeout=timeout).returncode
                status = SBY_STATUS.get(code, f"rc={code}")
            except subprocess.TimeoutExpired:
                status = "TIMEOUT"
        if status == "FAIL" and not fails_at_outputs(work, log):
            status = "FAIL inside the miter only"
        verdict = "as expected" if status == expected else f"expected {expected}"
        print(f"{label}: {status}, {verdict} ({log})", flush=True)
        passed = passed and status == expected
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=pathlib.Path, help="work folder, outside the repository")
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sby task")
    arguments = parser.parse_intermixed_args()

    failures = 0
    for name in arguments.cases:
        failures += not run_case(name, arguments.out.resolve(), arguments.timeout)
    print(f"{len(arguments.cases) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
