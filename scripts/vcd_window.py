#!/usr/bin/env python3
"""Cut time windows out of a value-change dump, each a dump of its own that starts at time 0."""

import argparse
import mmap
import re
import sys

import numpy

CHUNK = 32 << 20
CODE_LENGTH = 4
UNITS_NS = {b"s": 1e9, b"ms": 1e6, b"us": 1e3, b"ns": 1.0, b"ps": 1e-3, b"fs": 1e-6}


class DumpError(Exception):
    pass


def read_header(body):
    end = body.find(b"$enddefinitions")
    if end < 0:
        raise DumpError("The dump ends inside its declarations.")
    end = body.find(b"\n", end) + 1
    header = body[:end]
    match = re.search(rb"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", header)
    if not match:
        raise DumpError("The dump gives no timescale.")
    timescale = int(match.group(1)) * UNITS_NS[match.group(2)]
    codes = {}
    for declaration in re.finditer(rb"\$var\s+\S+\s+(\d+)\s+(\S+)\s", header):
        codes[declaration.group(2)] = int(declaration.group(1))
    if not codes:
        raise DumpError("The dump declares no signal.")
    if max(len(code) for code in codes) > CODE_LENGTH:
        raise DumpError(f"The dump has identifier codes longer than {CODE_LENGTH} characters.")
    return header, codes, timescale


# Identifier codes as numbers, one digit of base 95 per character, 0 after the code's end
def pack(code):
    number = 0
    for place in range(CODE_LENGTH):
        number = number * 95 + (code[place] - 32 if place < len(code) else 0)
    return number


# Times with the offsets of their lines, which alone begin with #
def timestamps(body, begin):
    offsets = []
    for start in range(begin, len(body), CHUNK):
        stop = min(start + CHUNK, len(body))
        data = numpy.frombuffer(body, numpy.uint8, stop - start, start)
        hashes = numpy.flatnonzero(data == 35) + start
        hashes = hashes[hashes > 0]
        previous = numpy.frombuffer(body, numpy.uint8, len(body))[hashes - 1]
        offsets.extend(hashes[previous == 10].tolist())
    stamps = []
    for offset in offsets:
        line_end = body.find(b"\n", offset)
        if line_end < 0:
            line_end = len(body)
        text = body[offset + 1:line_end]
        if not text.isdigit():
            raise DumpError(f"Unparsed time at byte {offset}: {text[:40].decode(errors='replace')}")
        stamps.append((int(text), offset, line_end + 1))
    return stamps


class ValueTracker:
    """Latest value of every code, from the changes in byte ranges of the dump."""

    def __init__(self, body, codes):
        self.body = body
        self.names = list(codes)
        for code in self.names:
            if min(code) < 33 or max(code) > 126:
                raise DumpError(f"The identifier code {code!r} has characters outside ! to ~.")
        self.index_of = numpy.full(95 ** CODE_LENGTH, -1, dtype=numpy.int32)
        self.index_of[[pack(code) for code in self.names]] = numpy.arange(len(self.names), dtype=numpy.int32)
        self.line = numpy.full(len(self.names), -1, dtype=numpy.int64)
        self.value_length = numpy.zeros(len(self.names), dtype=numpy.int64)

    def update(self, begin, end):
        while begin < end:
            stop = min(begin + CHUNK, end)
            if stop < end:
                stop = self.body.rfind(b"\n", begin, stop) + 1
                if stop <= begin:
                    raise DumpError(f"A line longer than {CHUNK} bytes at byte {begin}.")
            self.update_chunk(begin, stop)
            begin = stop

    def update_chunk(self, begin, stop):
        data = numpy.frombuffer(self.body, numpy.uint8, stop - begin, begin)
        ends = numpy.flatnonzero(data == 10)
        if len(ends) == 0:
            return
        starts = numpy.empty_like(ends)
        starts[0] = 0
        starts[1:] = ends[:-1] + 1
        lead = data[starts]
        change = (lead != 35) & (lead != 36) & (lead != 10)
        starts, ends, lead = starts[change], ends[change], lead[change]
        code_start = starts + 1
        vector = numpy.isin(lead, numpy.frombuffer(b"bBrR", numpy.uint8))
        if vector.any():
            spaces = numpy.flatnonzero(data == 32)
            found = numpy.searchsorted(spaces, starts[vector])
            beyond = spaces[numpy.minimum(found, len(spaces) - 1)] >= ends[vector]
            if found.max(initial=0) >= len(spaces) or beyond.any():
                raise DumpError(f"A vector change without its code, in bytes {begin} to {stop}.")
            code_start[vector] = spaces[found] + 1
        length = ends - code_start
        if len(length) and (length.min() < 1 or length.max() > CODE_LENGTH):
            raise DumpError(f"A change without a known code, in bytes {begin} to {stop}.")
        key = numpy.zeros(len(starts), dtype=numpy.int64)
        for place in range(CODE_LENGTH):
            digit = data[numpy.minimum(code_start + place, len(data) - 1)].astype(numpy.int64) - 32
            key = key * 95 + numpy.where(place < length, digit, 0)
        if len(key) and (key.min() < 0 or key.max() >= len(self.index_of)):
            raise DumpError(f"A change of an undeclared code, in bytes {begin} to {stop}.")
        index = self.index_of[key]
        if (index < 0).any():
            raise DumpError(f"A change of an undeclared code, in bytes {begin} to {stop}.")
        latest = numpy.full(len(self.names), -1, dtype=numpy.int64)
        numpy.maximum.at(latest, index, numpy.arange(len(index)))
        changed = numpy.flatnonzero(latest >= 0)
        last = latest[changed]
        self.line[changed] = starts[last] + begin
        self.value_length[changed] = code_start[last] - starts[last]

    def initial_values(self):
        lines = [b"#0\n", b"$dumpvars\n"]
        for index, name in enumerate(self.names):
            offset = self.line[index]
            if offset < 0:
                raise DumpError(f"The code {name.decode(errors='replace')} has no value before the window.")
            lines.append(self.body[offset:offset + self.value_length[index]] + name + b"\n")
        lines.append(b"$end\n")
        return b"".join(lines)


# Values up to and including a window's start time make its initial state; changes after the start and up to
# the end make its body, with times shifted so that the window starts at 0
def cut(source, windows):
    if any(start >= end for start, end, _ in windows) or \
            any(windows[i][0] < windows[i - 1][0] for i in range(1, len(windows))):
        raise DumpError("Windows must be given in order of their start, each with its start before its end.")
    with open(source, "rb") as dump:
        body = mmap.mmap(dump.fileno(), 0, access=mmap.ACCESS_READ)
        header, codes, timescale = read_header(body)
        stamps = timestamps(body, len(header))
        if not stamps:
            raise DumpError("The dump has no time.")
        for index in range(1, len(stamps)):
            if stamps[index][0] < stamps[index - 1][0]:
                raise DumpError(f"Time goes back from {stamps[index - 1][0]} to {stamps[index][0]}.")
        last_time = stamps[-1][0]
        tracker = ValueTracker(body, codes)
        tracked_to = len(header)

        for start_ns, end_ns, path in windows:
            start = round(start_ns / timescale)
            end = round(end_ns / timescale)
            if last_time < end:
                raise DumpError(f"The dump ends at {last_time * timescale:.1f} ns, before the window "
                                f"{start_ns:.1f} to {end_ns:.1f} ns ends.")
            inside = [index for index, stamp in enumerate(stamps) if start < stamp[0] <= end]
            following = [stamp for stamp in stamps if stamp[0] > start]
            state_end = following[0][1] if following else len(body)
            tracker.update(tracked_to, state_end)
            tracked_to = state_end

            with open(path, "wb") as output:
                output.write(header)
                output.write(tracker.initial_values())
                for index in inside:
                    time, _, line_end = stamps[index]
                    segment_end = stamps[index + 1][1] if index + 1 < len(stamps) else len(body)
                    output.write(b"#%d\n" % (time - start))
                    output.write(body[line_end:segment_end])
                if not inside or stamps[inside[-1]][0] < end:
                    output.write(b"#%d\n" % (end - start))
        body.close()
    return len(codes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("--window", nargs=3, action="append", required=True, metavar=("START_NS", "END_NS", "OUTPUT"),
                        help="a window in ns and the file to write, in order of their start")
    args = parser.parse_args()
    windows = [(float(start), float(end), path) for start, end, path in args.window]
    count = cut(args.dump, windows)
    for start, end, path in windows:
        print(f"{path}: {start:.1f} to {end:.1f} ns, {count} signals")


if __name__ == "__main__":
    try:
        main()
    except (DumpError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
