#!/usr/bin/env python3
"""Writes the measured-results section (doc/results.rst) from one run's sign-off reports and check outputs.

Usage: scripts/results.py RUN COMMIT [BUILD [SIGNOFF]] > doc/results.rst

It reads SIGNOFF/edt_sector/report.json and SIGNOFF/edt_top/report.json (sign-off verdicts and slack figures;
SIGNOFF defaults to BUILD/signoff) and, under BUILD (default build):
  checks/run_hold-area.log                                       hold-buffer area of each level
  checks/typ_hold/{sector,top}_{func,shift}.rpt                  typical-corner hold of each level and mode
  checks/flat/timing_typical_{func,shift}.rpt                    typical-corner hold flat across the hierarchy
A missing file, a report without hold endpoints or a line that cannot be read stops it with exit status 1.
"""
import json
import re
import sys
from pathlib import Path

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
MODES = ["func", "shift"]
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")


def fail(message):
    print(f"results: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text()


def hold_endpoints(path):
    """Endpoint lines of every min_delay/hold group in a report of endpoints, as (slack, line)."""
    found = []
    in_hold = False
    for line in read(path).splitlines():
        if line.startswith("min_delay/hold group"):
            in_hold = True
            continue
        if line.startswith("max_delay/setup group"):
            in_hold = False
            continue
        if not in_hold or not line.strip() or line.startswith(("-", " ", "Endpoint")):
            continue
        match = ENDPOINT.match(line.strip())
        if not match:
            if "(MET)" in line or "(VIOLATED)" in line:
                fail(f"unreadable endpoint line in {path}: {line}")
            continue
        found.append((float(match.group(5)), line.strip()))
    if not found:
        fail(f"no hold endpoint in {path}")
    return sorted(found)


def hold_area(path, names=("edt_sector", "edt_top")):
    """Per design: hold cells, their area, the standard-cell area, the share and the cells left out."""
    levels = {}
    current = None
    for line in read(path).splitlines():
        match = re.match(r"^design (\S+), database (\S+)", line)
        if match:
            current = levels.setdefault(match.group(1), {"left_out": []})
            continue
        if current is None:
            continue
        match = re.match(r"^hold cells (\d+), area ([0-9.]+) um2", line)
        if match:
            current["cells"], current["area"] = int(match.group(1)), float(match.group(2))
        match = re.match(r"^standard-cell area ([0-9.]+) um2", line)
        if match:
            current["base"] = float(match.group(1))
        match = re.match(r"^hold-buffer share with the spares counted in the cell area: ([0-9.]+)%", line)
        if match:
            current["share_with_spares"] = float(match.group(1))
        match = re.match(r"^hold-buffer share ([0-9.]+)% against a limit of ([0-9.]+)%", line)
        if match:
            current["share"], current["limit"] = float(match.group(1)), float(match.group(2))
        match = re.match(r"^  (\S.*?)\s+([0-9.]+) um2$", line)
        if match:
            current["left_out"].append((match.group(1), float(match.group(2))))
        match = re.match(r"^hold cells by name: (.*)$", line)
        if match:
            current["names"] = match.group(1)
        if line.startswith("HOLD-AREA"):
            current["verdict"] = line.strip()
    for name in names:
        level = levels.get(name)
        if not level or not all(key in level for key in ("cells", "area", "base", "share", "share_with_spares", "limit",
                                                    "verdict", "names")):
            fail(f"{path} lacks the hold-area figures of {name}")
    return levels


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule])


def worst_ten(title, source, endpoints):
    out = [title, "^" * len(title), "",
           f"From ``{source}``, worst hold slack {endpoints[0][0]:.3f} ns over {len(endpoints)} listed endpoints.", "",
           "::", ""]
    out += ["  " + line for _, line in endpoints[:10]]
    return out + [""]


def main():
    if len(sys.argv) not in (3, 4, 5):
        fail("usage: scripts/results.py RUN COMMIT [BUILD [SIGNOFF]]")
    run, commit = sys.argv[1], sys.argv[2]
    build = Path(sys.argv[3] if len(sys.argv) >= 4 else "build")
    signoff = Path(sys.argv[4]) if len(sys.argv) == 5 else build / "signoff"

    # Each level: sign-off name, checks folder, name in the checks' logs and reports, and the hold-area log
    levels_read = [("edt_sector", "checks", "sector", "run_hold-area.log"), ("edt_top", "checks", "top", "run_hold-area.log")]

    out = ["Measured results", "================", "",
           f"Generated by ``scripts/results.py`` from run {run} at commit {commit}; edit the generator, not this file.",
           "The requirements' two measured results are the hold-buffer area of each level and hold at the typical",
           "corner in both modes, at each level and flat across the hierarchy, with sign-off's 5% OCV and 50 ps",
           "uncertainty.", ""]

    out += ["Sign-off", "--------", ""]
    rows = []
    for level, _, _, _ in levels_read:
        path = signoff / level / "report.json"
        report = json.loads(read(path))
        figures = report.get("figures", {})
        if "verdict" not in report:
            fail(f"{path} has no verdict")
        failed = [name for name, check in report.get("checks", {}).items() if check.get("status") == "fail"]
        for mode in MODES:
            cells = []
            for corner in CORNERS:
                setup = figures.get(f"setup_slack_{mode}_{corner}_ns")
                hold = figures.get(f"hold_slack_{mode}_{corner}_ns")
                if setup is None or hold is None:
                    fail(f"{path} has no {mode} slack at {corner}")
                cells.append(f"{setup:+.3f} / {hold:+.3f}")
            rows.append([level, mode, report["verdict"]] + cells + [", ".join(failed) or "none"])
    try:
        shown = signoff.resolve().relative_to(build.resolve().parent)
    except ValueError:
        shown = signoff
    out += [f"Setup and hold WNS in ns from each level's sign-off run ({shown}/LEVEL/report.json).", "",
            table(["level", "mode", "verdict", "slow", "typical", "fast", "failed checks"], rows), ""]

    out += ["Hold-buffer area", "----------------", ""]
    levels = hold_area(build / "checks" / "run_hold-area.log")
    rows = []
    for name, _, _, _ in levels_read:
        level = levels[name]
        rows.append([name, level["cells"], f"{level['area']:.1f}", f"{level['base']:.1f}", f"{level['share']:.2f}%",
                     f"{level['share_with_spares']:.2f}%", f"{level['limit']:.1f}%",
                     level["verdict"]])
    out += ["``make hold-area`` counts every delay cell and every cell that hold repair inserted, at any stage and",
            "in the ECO, by name and master; the area it divides by is the standard-cell area, with the macros",
            "(BLOCK), fill (CORE_SPACER), antenna cells and spare cells left out, as its log lists. The next",
            "column gives the share with the spares counted in the cell area.", "",
            table(["level", "hold cells", "area (um2)", "cell area (um2)", "share", "with spares", "limit", "verdict"],
                  rows), ""]
    for name, _, _, _ in levels_read:
        level = levels[name]
        left = ", ".join(f"{cls} {area:.1f} um2" for cls, area in level["left_out"]) or "nothing"
        out += [f"- {name}: {level['names']}; left out: {left}."]
    out += [""]

    out += ["Typical-corner hold", "-------------------", ""]
    rows = []
    sections = []
    # Each report: level in the table, title of its section, mode, the target that writes it and its path
    reports = [(name, name, mode, "make typ-hold", f"{folder}/typ_hold/{level}_{mode}.rpt")
               for name, folder, level, _ in levels_read for mode in MODES]
    reports += [("flat", "Flat", mode, "make flat-timing", f"checks/flat/timing_typical_{mode}.rpt") for mode in MODES]
    for name, title, mode, target, report in reports:
        endpoints = hold_endpoints(build / report)
        rows.append([name, mode, f"{endpoints[0][0]:+.3f}", "MET" if endpoints[0][0] >= 0 else "VIOLATED"])
        sections += worst_ten(f"{title}, {mode}", f"{target}: {report}", endpoints)
    out += ["Worst hold slack in ns at the typical corner.", "",
            table(["level", "mode", "hold WNS", "result"], rows), "",
            "The ten worst hold endpoints of each report follow as the report prints them (required, actual,",
            "slack in ns).", ""]
    out += sections
    print("\n".join(out).rstrip() + "\n", end="")


if __name__ == "__main__":
    main()
