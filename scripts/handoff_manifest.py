"""Manifest of the hand-off folder: each file with its SHA-256, the commit and the command that made it"""

import argparse
import hashlib
import os
import sys

NAME = "MANIFEST.tsv"
HEADER = ["file", "sha256", "commit", "command"]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write(arguments):
    commands = {}
    with open(arguments.commands) as file:
        for line in file:
            name, _, command = line.rstrip("\n").partition("\t")
            commands[name] = command
    files = sorted(name for name in os.listdir(arguments.folder) if name != NAME)
    unrecorded = [name for name in files if name not in commands]
    missing = [name for name in commands if name not in files]
    if unrecorded or missing:
        sys.exit(f"FAIL: files without a command: {unrecorded}, commands without a file: {missing}")
    with open(os.path.join(arguments.folder, NAME), "w") as out:
        out.write("# Blanding-ATR hand-off, written by scripts/handoff_manifest.py\n")
        out.write(f"# database\t{arguments.database}\t{sha256(arguments.database)}\n")
        out.write("\t".join(HEADER) + "\n")
        for name in files:
            out.write(f"{name}\t{sha256(os.path.join(arguments.folder, name))}\t{arguments.commit}\t{commands[name]}\n")
    print(f"{os.path.join(arguments.folder, NAME)}: {len(files)} files at {arguments.commit}")


def check(arguments):
    path = os.path.join(arguments.folder, NAME)
    if not os.path.exists(path):
        sys.exit(f"FAIL: {path} does not exist")
    listed = {}
    with open(path) as file:
        rows = [line.rstrip("\n").split("\t") for line in file if not line.startswith("#")]
    if not rows or rows[0] != HEADER:
        sys.exit(f"FAIL: {path} has no header {' '.join(HEADER)}")
    for row in rows[1:]:
        if len(row) != len(HEADER) or not all(row):
            sys.exit(f"FAIL: {path}: unparsed row {row}")
        listed[row[0]] = row[1]
    problems = []
    files = sorted(name for name in os.listdir(arguments.folder) if name != NAME)
    for name in files:
        if name not in listed:
            problems.append(f"{name} is not in the manifest")
        elif sha256(os.path.join(arguments.folder, name)) != listed[name]:
            problems.append(f"{name} differs from its SHA-256 in the manifest")
    problems += [f"{name} is listed but missing" for name in listed if name not in files]
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"{path}: {len(files)} files, each as listed")


parser = argparse.ArgumentParser()
actions = parser.add_subparsers(dest="action", required=True)
writer = actions.add_parser("write")
writer.add_argument("folder")
writer.add_argument("--commands", required=True)
writer.add_argument("--commit", required=True)
writer.add_argument("--database", required=True)
checker = actions.add_parser("check")
checker.add_argument("folder")
arguments = parser.parse_args()
if arguments.action == "write":
    write(arguments)
else:
    check(arguments)
