"""Copy the worst path of each mode from a sign-off run's timing reports.

Usage: python3 scripts/worst_paths.py SIGNOFF_OUT/timing OUTPUT RUN_NAME

For each mode it takes the path with the least slack in setup.rpt at SS and
in hold.rpt at FF. A missing report or a path without a slack line fails.
"""
import re
import sys
from pathlib import Path


def worst(report):
    text = report.read_text()
    paths = [path for path in re.split(r"\n(?=Startpoint:)", text) if "Startpoint:" in path]
    if not paths:
        sys.exit(f"worst_paths: no path in {report}")
    slacks = []
    for path in paths:
        match = re.search(r"(-?\d+\.\d+)\s+slack", path)
        if match is None:
            sys.exit(f"worst_paths: a path without a slack line in {report}")
        slacks.append((float(match.group(1)), path.strip()))
    return min(slacks, key=lambda item: item[0])[1]


def main():
    timing, output, run = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    parts = [f"Worst path of each mode at its binding corner, from the sign-off run of {run}",
             f"(timing/MODE/CORNER/setup.rpt and hold.rpt). Written by scripts/worst_paths.py.", ""]
    for mode in ("func", "shift"):
        for corner, kind in (("SS", "setup"), ("FF", "hold")):
            report = timing / mode / corner / f"{kind}.rpt"
            if not report.is_file():
                sys.exit(f"worst_paths: {report} is missing")
            parts.append(f"==== mode {mode}, corner {corner}, {kind} ====\n{worst(report)}\n")
    output.write_text("\n".join(parts))


if __name__ == "__main__":
    main()
