#!/usr/bin/env python3
"""Copy of a Liberty file with one timing group of one pin left out."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True)
    arguments = parser.parse_args()

    lines = open(arguments.source).read().split("\n")
    output = []
    index = 0
    dropped = 0
    in_pin = False
    pin_depth = 0
    depth = 0
    while index < len(lines):
        line = lines[index]
        if re.match(rf'\s*pin\("{re.escape(arguments.pin)}"\)\s*\{{', line):
            in_pin = True
            pin_depth = depth
        if in_pin and re.match(r"\s*timing\(\)\s*\{", line):
            # The group up to its closing brace
            group = [line]
            level = line.count("{") - line.count("}")
            while level > 0:
                index += 1
                group.append(lines[index])
                level += lines[index].count("{") - lines[index].count("}")
            if any(re.match(rf"\s*timing_type\s*:\s*{re.escape(arguments.timing_type)}\s*;", item) for item in group):
                dropped += 1
            else:
                output.extend(group)
            index += 1
            continue
        depth += line.count("{") - line.count("}")
        if in_pin and depth <= pin_depth:
            in_pin = False
        output.append(line)
        index += 1
    if dropped != 1:
        sys.exit(f"drop_arc.py: {dropped} {arguments.timing_type} groups of pin {arguments.pin} in {arguments.source}, expected 1")
    open(arguments.target, "w").write("\n".join(output))
    print(f"{arguments.target}: {arguments.source} without the {arguments.timing_type} arc of {arguments.pin}")


if __name__ == "__main__":
    main()
