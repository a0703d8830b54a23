#!/usr/bin/env python3
"""Fail on negative setup or hold slack that signoff/pending does not list, and on pins over
a slew or capacitance limit that the known issues do not list"""

import fnmatch
import math
import os
import re
import sys

USAGE = "usage: slack_gate.py DESIGN PENDING KNOWN_ISSUES MODES CORNERS REPORT..."
CHECKS = ("setup", "hold")
# Electrical limits and the unit of their figures
LIMITS = {"slew": "ps", "capacitance": "fF"}


def finite(text):
    try:
        value = float(text)
    except ValueError:
        return math.nan
    return value if math.isfinite(value) else math.nan


def read_reports(paths):
    """Slack rows (check mode corner slack tns endpoint) and limit rows
    (limit mode corner pins_over worst_slack limit worst_pin)"""
    results = {}
    for path in paths:
        with open(path) as report:
            for number, line in enumerate(report, 1):
                text = line.strip()
                if not text or text.startswith("#"):
                    continue
                fields = text.split()
                if fields[0] in CHECKS and len(fields) == 6:
                    check, mode, corner, slack, tns, endpoint = fields
                    figures = (finite(slack), finite(tns))
                    entry = (*figures, endpoint)
                elif fields[0] in LIMITS and len(fields) == 7 and fields[3].isdigit():
                    check, mode, corner, count, slack, limit, pin = fields
                    figures = (finite(slack), finite(limit))
                    entry = (int(count), *figures, pin)
                    if (entry[0] > 0) != (figures[0] < 0) or (entry[0] > 0) == (pin == "-"):
                        raise ValueError(f"{path}:{number}: pins over, worst slack and pin disagree: {text}")
                else:
                    raise ValueError(f"{path}:{number}: unparsed line: {text}")
                key = (check, mode, corner)
                if key in results:
                    raise ValueError(f"{path}:{number}: {'/'.join(key)} given twice")
                if not all(math.isfinite(figure) for figure in figures):
                    raise ValueError(f"{path}:{number}: no finite figure: {text}")
                results[key] = entry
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


# Keys as sign-off reads them, DESIGN:CHECK or DESIGN:CHECK:ITEM with * allowed in the design
# and the item: slack in signoff/pending, electrical in the known issues. A row lists a miss
# only if its reason gives the figure as the report rounds it, such as '-4.6 ps'.
def listed(rows, design, check, item):
    found = []
    for key, reason in rows:
        parts = key.split(":")
        if len(parts) < 2 or parts[1] != check or len(parts) > 3:
            continue
        if not fnmatch.fnmatchcase(design, parts[0]):
            continue
        if len(parts) == 3 and not fnmatch.fnmatchcase(item, parts[2]):
            continue
        found.append((key, reason))
    return found


def judge(rows, source, design, check, item, figure, where):
    """A failure, or None with the listing printed"""
    matches = listed(rows, design, check, item)
    if not matches:
        return f"{item} {figure} at {where}, not in {source}"
    if not any(re.search(rf"(?<![\d.]){re.escape(figure)}", reason) for _, reason in matches):
        return f"{item} {figure}: {source} lists {matches[0][0]} without that figure"
    print(f"  listed in {source} under {matches[0][0]}")
    return None


def main(argv):
    if len(argv) < 7:
        print(USAGE)
        return 2
    design, pending, known, modes, corners = argv[1:6]
    try:
        results = read_reports(argv[6:])
    except (OSError, ValueError) as error:
        print(f"FAIL slack: {error}")
        return 1
    rows = read_pending(pending)
    known_rows = read_pending(known)

    failures = []
    expected = set()
    over = set()
    for mode in modes.split():
        for corner in corners.split():
            for check in CHECKS:
                item = f"{check}/{mode}/{corner}"
                expected.add((check, mode, corner))
                if (check, mode, corner) not in results:
                    failures.append(f"{item} not timed")
                    continue
                slack, tns, endpoint = results[(check, mode, corner)]
                print(f"{item:28} {slack:8.1f} ps  TNS {tns:9.1f} ps  {endpoint}")
                if slack < 0:
                    failures.append(judge(rows, pending, design, "slack", item, f"{slack:.1f} ps", endpoint))
            for check, unit in LIMITS.items():
                item = f"{check}/{mode}/{corner}"
                expected.add((check, mode, corner))
                if (check, mode, corner) not in results:
                    failures.append(f"{item} not read")
                    continue
                count, slack, limit, pin = results[(check, mode, corner)]
                worst = limit - slack
                print(f"{item:28} {count:5d} pins over  worst {worst:7.1f} {unit} (at most {limit:.1f})  {pin}")
                if count:
                    over.add(item)
                    failures.append(judge(known_rows, known, design, "electrical", item, f"{worst:.1f} {unit}", pin))
    for key in sorted(set(results) - expected):
        failures.append(f"{'/'.join(key)} read, but not a mode and corner of the gate")
    # A known issue under which nothing is over is stale
    for key, _ in known_rows:
        parts = key.split(":")
        if 2 <= len(parts) <= 3 and parts[1] == "electrical" and fnmatch.fnmatchcase(design, parts[0]) \
                and not any(len(parts) == 2 or fnmatch.fnmatchcase(item, parts[2]) for item in over):
            failures.append(f"{key} in {known}, but no pin is over that limit")
    failures = [failure for failure in failures if failure]

    if failures:
        for failure in failures:
            print(f"FAIL slack: {failure}")
        return 1
    print(f"PASS slack: {len(results)} checks, no negative slack outside {pending}, "
          f"no pin over a limit outside {known}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
