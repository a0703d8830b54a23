#!/usr/bin/env python3
"""Restrict a simulator's SAIF to the window in which it was dumped.

The simulator counts DURATION and T0 from time zero even when the dump starts later, so
every net would read as idle before the window. DURATION becomes the window's length and
T0 the part of it that is neither T1, TX nor TZ. The simulator also writes its packages as
further top instances, which the timer does not parse, so only the instance named by --keep
is left."""

import argparse
import re
import sys


def keep_instance(text, keep):
    """The text without the top-level instances other than KEEP."""
    pieces = []
    kept = 0
    last = 0
    depth = 0
    for match in re.finditer(r"\\.|[()]", text):
        if match.group(0) == "(":
            depth += 1
            if depth == 2:
                start = match.start()
        elif match.group(0) == ")":
            if depth == 2:
                name = re.match(r"\(INSTANCE\s+(\S+)", text[start:start + 200])
                if name and name.group(1) == keep:
                    kept += 1
                elif name:
                    pieces.append(text[last:start])
                    last = match.end()
            depth -= 1
    if kept != 1:
        sys.exit(f"saif window: {kept} top instances named {keep}")
    pieces.append(text[last:])
    return "".join(pieces)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("start_ns", type=float)
    parser.add_argument("end_ns", type=float)
    parser.add_argument("--keep", help="the one top instance to leave in the output")
    arguments = parser.parse_args()
    source, target, start_ns, end_ns = (arguments.source, arguments.target,
                                        arguments.start_ns, arguments.end_ns)
    text = open(source).read()
    if arguments.keep:
        text = keep_instance(text, arguments.keep)

    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        sys.exit(f"saif window: no TIMESCALE or DURATION in {source}")
    unit_ns = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    length = round((end_ns - start_ns) / unit_ns)
    total = int(duration.group(1))
    if length <= 0 or length > total:
        sys.exit(f"saif window: window of {length} steps against a dump of {total}")

    nets = 0

    def restrict(match):
        nonlocal nets
        nets += 1
        high, unknown, floating = int(match.group(2)), int(match.group(4)), int(match.group(3))
        low = length - high - unknown - floating
        if low < 0:
            sys.exit(f"saif window: a net is high for longer than the window: {match.group(0)}")
        return f"(T0 {low}) (T1 {high}) (TZ {floating}) (TX {unknown})"

    text = re.sub(r"\(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\)", restrict, text)
    text = text.replace(duration.group(0), f"(DURATION {length})", 1)
    if nets == 0:
        sys.exit(f"saif window: no nets in {source}")
    open(target, "w").write(text)
    print(f"saif window: {nets} nets over {length} steps of {scale.group(1)} {scale.group(2)}")


if __name__ == "__main__":
    main()
