#!/usr/bin/env python3
"""Before-and-after table of the hand-off's view check, for a run record.

    scripts/view_compare.py BEFORE/view_check.txt AFTER/view_check.txt BEFORE_NAME AFTER_NAME

Each file is the view_check.txt that make handoff writes in its edt_top folder. The table gives, for each port
group, check and corner, the view's slack less flat timing's in ns (the column that the 50 ps tolerance judges)
before and after. A group that only one file has, an unreadable line or a file without a corner stops it with
exit status 1. The reset ports, which the check does not judge, are left out as the check leaves them out.
"""
import sys


def fail(message):
    print(f"view_compare: {message}", file=sys.stderr)
    sys.exit(1)


def load(path):
    table = {}
    corner = None
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        for line in stream:
            fields = line.split()
            if not fields or fields[0] == "ports":
                continue
            if fields[0] == "corner":
                corner = fields[1]
                continue
            if corner is None or len(fields) < 9:
                fail(f"unreadable line in {path}: {line.rstrip()}")
            if "(not" in fields:
                continue
            try:
                table[(fields[0], fields[1], corner)] = float(fields[6])
            except ValueError:
                fail(f"unreadable line in {path}: {line.rstrip()}")
    if not table:
        fail(f"no port group in {path}")
    return table


def main():
    if len(sys.argv) != 5:
        fail("usage: view_compare.py BEFORE AFTER BEFORE_NAME AFTER_NAME")
    before, after = load(sys.argv[1]), load(sys.argv[2])
    if set(before) != set(after):
        fail("the two files have different port groups")
    corners = ["slow", "typ", "fast"]
    groups = sorted({(group, check) for group, check, _ in before})
    print(".. list-table:: View less flat timing in ns, by port group, "
          f"{sys.argv[3]} / {sys.argv[4]} (tolerance 0.050)")
    print("   :header-rows: 1")
    print()
    print("   * - ports")
    print("     - check")
    for corner in corners:
        print(f"     - {corner}")
    for group, check in groups:
        print(f"   * - ``{group}``")
        print(f"     - {check}")
        for corner in corners:
            key = (group, check, corner)
            if key not in before:
                fail(f"{group} {check} has no {corner} row")
            print(f"     - {before[key]:+.3f} / {after[key]:+.3f}")


main()
