#!/usr/bin/env python3
# ==========================================================================
# summary.py : verdict, point counts and unproved points of a job
# ==========================================================================
"""eqcheck proves every compare point in one certificate, so a point counts
as proved only when the verdict is EQUIVALENT. After a difference, or without
an answer, the points that were not refuted count as undecided.
"""

import argparse
import json
import os
import re
import sys

LOG_PREFIX = re.compile(r"^\[[^]]*\] \[\w+\] \[eqcheck\] ")
LOG_KEPT   = ("Verdict:", "Found difference", "diagnosis:")
PINLESS    = re.compile(r"^\s*[\w$]+\s+(?:\\\S+|\S+)\s*\(\s*\)\s*;", re.M)


def log_lines(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            text = LOG_PREFIX.sub("", line.rstrip("\n"))
            if text.startswith(LOG_KEPT):
                lines.append(text)
    return lines


def pinless_instances(path):
    with open(path) as handle:
        return len(PINLESS.findall(handle.read()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--status", type=int, required=True)
    parser.add_argument("folder")
    arguments = parser.parse_args()

    name = os.path.basename(os.path.normpath(arguments.folder))
    log_path = os.path.join(arguments.folder, "eq.log")
    report_path = os.path.join(arguments.folder, "report.json")

    # Checker's own lines
    if os.path.exists(log_path):
        for line in log_lines(log_path):
            print(line)
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print("%s: no readable report (%s), exit %d" % (name, error, arguments.status))
        return 1

    # Counts
    golden = report["designs"][0]["compare_points"]
    comparison = report["comparison"]
    points = golden["common"] + golden["one_sided"]
    passed = report["exit_code"] == 0 and report["verdict"] == "EQUIVALENT"
    proved = comparison["compare_points_compared"] if passed else 0
    differences = comparison["differences"]
    failed = max(comparison["differences_found"], len(differences)) + golden["broken"]
    undecided = points - proved - failed
    print("%s: compare points %d, proved %d, undecided %d, failed %d"
          % (name, points, proved, undecided, failed))

    # Points not proved
    for difference in differences:
        print("  failed %s (netlist %s): %s in frame %s"
              % (difference["golden"], difference["candidate"],
                 comparison["difference_kind"] or "differs", difference["frames"]))
    if comparison["differences_truncated"]:
        print("  the search stops at the first differences, so more may exist")
    for reason in report["reasons"]:
        objects = ", ".join(str(item) for item in reason["objects"]) or "all %d points left" % undecided
        print("  undecided %s: %s, %s" % (objects, reason["code"], reason["detail"]))
    if report["why"]:
        print("  cause: %s" % report["why"])

    # Only fill, tap and decap cells, which have no pins, may be dropped
    dropped = report["counted"]["instances_dropped"]
    pinless = pinless_instances(os.path.join(arguments.folder, "in", "net.v"))
    if dropped[0] or dropped[1] > pinless:
        print("%s: instances dropped, %d in the reference and %d in the netlist, which has %d without pins"
              % (name, dropped[0], dropped[1], pinless))
        return 1

    # The report must agree with the status, and a pass must cover every point
    if report["exit_code"] != arguments.status:
        print("%s: report gives exit %s, the checker exited %d"
              % (name, report["exit_code"], arguments.status))
        return 1
    if passed and undecided:
        print("%s: %d compare points not proved by a passing job" % (name, undecided))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
