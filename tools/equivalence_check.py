#!/usr/bin/env python3
"""Equivalence report reader"""

import json
import sys

# reason codes under which points are left without an answer
UNDECIDED = {"obligation-undecided", "budget-exhausted", "not-finished", "cannot-run"}


class Unread(Exception):
    pass


def field(data, *path, kind=None):
    value = data
    for key in path:
        if not isinstance(value, dict) or key not in value:
            raise Unread("no field " + ".".join(map(str, path)))
        value = value[key]
    if kind is not None and (not isinstance(value, kind) or isinstance(value, bool) and kind is not bool):
        raise Unread(f"field {'.'.join(map(str, path))} is {value!r}, not {kind.__name__}")
    return value


def count_points(report):
    designs = field(report, "designs", kind=list)
    if len(designs) != 2:
        raise Unread(f"{len(designs)} designs in the report, not 2")
    golden = designs[0]
    if field(golden, "role", kind=str) != "golden":
        raise Unread("the first design is not the golden")

    # points that either design leaves out of the comparison
    left_out = []
    for design in designs:
        role = field(design, "role", kind=str)
        points = field(design, "compare_points", kind=dict)
        for key in ("one_sided", "open", "agreed_open", "broken", "pass_through", "cell_mismatch"):
            number = field(points, key, kind=int)
            if number:
                left_out.append(f"{role} {key} {number}")
        for key, number in field(points, "skipped", kind=dict).items():
            if not isinstance(number, int) or isinstance(number, bool):
                raise Unread(f"field skipped.{key} is {number!r}")
            if number:
                left_out.append(f"{role} skipped {key} {number}")

    total = field(golden, "compare_points", "collected", kind=int)
    comparable = field(report, "comparison", "compare_points_comparable", kind=int)
    compared = field(report, "comparison", "compare_points_compared", kind=int)
    disproved = field(report, "comparison", "differences_found", kind=int)
    sat = field(report, "comparison", "sat_result", kind=str)

    listed = 0
    for reason in field(report, "reasons", kind=list):
        if field(reason, "code", kind=str) in UNDECIDED:
            listed += field(reason, "objects_count", kind=int)

    # A point counts as proved only if the solver closed every obligation it was given.
    if sat == "UNSAT" and disproved == 0 and compared == comparable == total:
        proved = compared
    else:
        proved = max(0, compared - disproved - listed) if sat == "UNSAT" else 0
    undecided = max(0, total - proved - disproved)
    return total, proved, disproved, undecided, left_out, sat


def main(argv):
    if len(argv) != 3:
        print("usage: equivalence_check.py REPORT EXIT_STATUS")
        return 2
    path, status = argv[1], argv[2]

    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        print(f"equivalence: FAIL, no readable report ({error})")
        return 1

    try:
        status = int(status)
        verdict = field(report, "verdict", kind=str)
        end = field(report, "end", kind=str)
        code = field(report, "exit_code")
        total, proved, disproved, undecided, left_out, sat = count_points(report)
        claim = field(report, "claim", kind=str)
        wall = field(report, "resources", "wall_s")
        rss = field(report, "resources", "peak_rss_mb")
    except (Unread, ValueError) as error:
        print(f"equivalence: FAIL, report not understood: {error}")
        return 1

    print(f"equivalence: checker exit {status}, verdict {verdict}, end {end}, solver {sat}")
    if total:
        print(f"equivalence: {total} compare points, {proved} proved, {disproved} disproved, {undecided} undecided")
    else:
        print("equivalence: no compare points were collected")
    if isinstance(wall, (int, float)) and isinstance(rss, (int, float)):
        print(f"equivalence: {wall:.0f} s wall, {rss / 1024:.1f} GB peak")
    for reason in report.get("reasons") or []:
        print(f"equivalence: reason {reason.get('code')}: {reason.get('detail')}")
        for name in (reason.get("objects") or [])[:20]:
            print(f"equivalence:   {name}")
    for item in left_out:
        print(f"equivalence: left out, {item}")
    for difference in (report["comparison"].get("differences") or [])[:20]:
        print(f"equivalence: differs at {difference.get('golden')} (candidate {difference.get('candidate')}), "
              f"frame {difference.get('frames')}")
    if report.get("why"):
        print(f"equivalence: {report['why']}")

    # Only a clean exit, a full count and a matching report pass.
    failures = []
    if status != 0:
        failures.append(f"checker exit {status}")
    if code != status:
        failures.append(f"report says exit {code}")
    if verdict != "EQUIVALENT" or end != "pass":
        failures.append(f"verdict {verdict}, end {end}")
    if total == 0:
        failures.append("no compare points")
    elif proved != total or disproved or undecided:
        failures.append(f"{total - proved} of {total} points not proved")
    if left_out:
        failures.append("points left out")
    if not claim:
        failures.append("no claim")

    if failures:
        print("equivalence: FAIL, " + "; ".join(failures))
        return 1
    print(f"equivalence: PASS, all {total} compare points proved")
    print(f"equivalence: claim: {claim}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
