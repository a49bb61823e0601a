#!/usr/bin/env python3
"""View less flat timing per port group, check and corner, from the view_check.txt of several hand-off runs.

    scripts/view_compare.py FILE NAME FILE NAME [FILE NAME ...]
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
    arguments = sys.argv[1:]
    if len(arguments) < 4 or len(arguments) % 2:
        fail("usage: view_compare.py FILE NAME FILE NAME [FILE NAME ...]")
    tables = [load(path) for path in arguments[0::2]]
    names = arguments[1::2]
    for table in tables[1:]:
        if set(table) != set(tables[0]):
            fail("the files have different port groups")
    corners = ["slow", "typ", "fast"]
    groups = sorted({(group, check) for group, check, _ in tables[0]})
    print(".. list-table:: View less flat timing in ns, by port group, "
          f"{' / '.join(names)} (tolerance 0.050)")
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
            if key not in tables[0]:
                fail(f"{group} {check} has no {corner} row")
            print("     - " + " / ".join(f"{table[key]:+.3f}" for table in tables))


main()
