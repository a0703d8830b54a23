#!/usr/bin/env python3
"""Print the named FIGURE values of a log, one a line, and fail if any is missing."""

import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: figures.py LOG NAME...")
    found = {}
    for line in open(sys.argv[1], errors="replace"):
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            found[words[1]] = words[2]
    missing = [name for name in sys.argv[2:] if name not in found]
    if missing:
        sys.exit(f"figures: {' '.join(missing)} not in {sys.argv[1]}")
    for name in sys.argv[2:]:
        float(found[name])
        print(found[name])


if __name__ == "__main__":
    main()
