#!/usr/bin/env python3
"""Fail on negative setup or hold slack that signoff/pending does not list"""

import fnmatch
import math
import os
import re
import sys

USAGE = "usage: slack_gate.py DESIGN PENDING MODES CORNERS REPORT..."
CHECKS = ("setup", "hold")


def read_reports(paths):
    results = {}
    for path in paths:
        with open(path) as report:
            for number, line in enumerate(report, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                fields = text.split()
                if len(fields) != 6 or fields[0] not in CHECKS:
                    raise ValueError(f"{path}:{number}: unparsed line: {text}")
                check, mode, corner, slack, tns, endpoint = fields
                key = (check, mode, corner)
                if key in results:
                    raise ValueError(f"{path}:{number}: {'/'.join(key)} given twice")
                try:
                    figures = (float(slack), float(tns))
                except ValueError:
                    figures = (math.nan, math.nan)
                if not all(math.isfinite(figure) for figure in figures):
                    raise ValueError(f"{path}:{number}: no finite slack: {text}")
                results[key] = (*figures, endpoint)
    return results


def read_pending(path):
    rows = []
    if not os.path.exists(path):
        return rows
    with open(path) as pending:
        for line in pending:
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key, _, reason = text.partition(" ")
            rows.append((key, reason.strip()))
    return rows


# Keys as sign-off reads them, DESIGN:slack or DESIGN:slack:ITEM with * allowed in the
# design and the item. A row lists a miss only if its reason gives the figure as the
# report rounds it, such as '-4.6 ps'.
def listed(rows, design, item):
    found = []
    for key, reason in rows:
        parts = key.split(":")
        if len(parts) < 2 or parts[1] != "slack" or len(parts) > 3:
            continue
        if not fnmatch.fnmatchcase(design, parts[0]):
            continue
        if len(parts) == 3 and not fnmatch.fnmatchcase(item, parts[2]):
            continue
        found.append((key, reason))
    return found


def main(argv):
    if len(argv) < 6:
        print(USAGE)
        return 2
    design, pending, modes, corners = argv[1:5]
    try:
        results = read_reports(argv[5:])
    except (OSError, ValueError) as error:
        print(f"FAIL slack: {error}")
        return 1
    rows = read_pending(pending)

    failures = []
    for mode in modes.split():
        for corner in corners.split():
            for check in CHECKS:
                item = f"{check}/{mode}/{corner}"
                if (check, mode, corner) not in results:
                    failures.append(f"{item} not timed")
                    continue
                slack, tns, endpoint = results[(check, mode, corner)]
                print(f"{item:24} {slack:8.1f} ps  TNS {tns:9.1f} ps  {endpoint}")
                if slack >= 0:
                    continue
                figure = f"{slack:.1f} ps"
                matches = listed(rows, design, item)
                if not matches:
                    failures.append(f"{item} {figure} at {endpoint}, not in {pending}")
                elif not any(re.search(rf"(?<![\d.]){re.escape(figure)}", reason) for _, reason in matches):
                    failures.append(f"{item} {figure}: {pending} lists {matches[0][0]} without that figure")
                else:
                    print(f"  listed in {pending} under {matches[0][0]}")
    extra = sorted(set(results) - {(c, m, k) for m in modes.split() for k in corners.split() for c in CHECKS})
    for key in extra:
        failures.append(f"{'/'.join(key)} timed, but not a mode and corner of the gate")

    if failures:
        for failure in failures:
            print(f"FAIL slack: {failure}")
        return 1
    print(f"PASS slack: {len(results)} checks, no negative slack outside {pending}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
