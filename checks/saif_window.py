#!/usr/bin/env python3
"""Restrict a simulator's SAIF to the window in which it was dumped.

The simulator counts DURATION and T0 from time zero even when the dump starts later, so
every net would read as idle before the window. DURATION becomes the window's length and
T0 the part of it that is neither T1, TX nor TZ."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: saif_window.py IN.saif OUT.saif START_NS END_NS")
    source, target, start_ns, end_ns = sys.argv[1:]
    text = open(source).read()

    scale = re.search(r"\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if not scale or not duration:
        sys.exit(f"saif window: no TIMESCALE or DURATION in {source}")
    unit_ns = int(scale.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[scale.group(2)]
    length = round((float(end_ns) - float(start_ns)) / unit_ns)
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
