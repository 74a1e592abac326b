#!/usr/bin/env python3
# ==============================================================================
# check_views.py : timing views' clock tree paths against measured insertion
# ==============================================================================
import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
FIGURES = [(side, edge) for side in ("min", "max") for edge in ("rise", "fall")]
TOLERANCE = 5.0

failures = []


def fail(message):
    failures.append(message)
    print(f"views: FAIL {message}")


# ------------------------------------------------------------------ liberty
def clock_tree_paths(path):
    text = path.read_text()
    paths = {}
    for side in ("min", "max"):
        groups = re.findall(
            r"timing_type\s*:\s*" + side + r"_clock_tree_path\s*;(.*?\}.*?\})", text, re.S)
        if len(groups) != 1:
            raise ValueError(f"{len(groups)} {side}_clock_tree_path groups, expected one")
        for edge in ("rise", "fall"):
            match = re.search(r"cell_" + edge + r"\([^)]*\)\s*\{\s*values\(\"([-0-9.eE+]+)\"\)", groups[0])
            if not match:
                raise ValueError(f"no {side}_clock_tree_path {edge} value")
            paths[side, edge] = float(match.group(1))
    return paths


def header_run(path):
    match = re.search(r"\brun (\S+), commit", path.read_text()[:2000])
    return match.group(1) if match else "unnamed"


# ------------------------------------------------------------------ references
# Figures the views session wrote beside the model: "min rise 433.382 PIN"
def session_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) >= 3 and words[0] in ("min", "max"):
            figures[words[0], words[1]] = float(words[2])
    missing = [f"{side} {edge}" for side, edge in FIGURES if (side, edge) not in figures]
    if missing:
        raise ValueError("no " + ", ".join(missing))
    return figures


def table_rows(text, heading):
    """Rows of the first simple table after a section heading"""
    start = text.find("\n" + heading + "\n")
    if start < 0:
        return []
    lines = text[start:].splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        return []
    return [line.split("  ") for line in lines[rules[1] + 1:rules[2]]]


# Section 2.3 of the clock report gives both edges. A report without it
# still gives the rising edge in the "All" rows of sections 2.1 and 2.2.
def report_figures(path):
    text = path.read_text()
    figures = {}
    for row in table_rows(text, "2.3 Both edges"):
        cells = [cell.strip() for cell in row if cell.strip()]
        if len(cells) == 4:
            corner, edge = cells[0].lower(), cells[1].lower()
            figures[corner, "min", edge] = float(cells[2])
            figures[corner, "max", edge] = float(cells[3])
    for number, corner in (("2.1", "slow"), ("2.2", "fast")):
        for row in table_rows(text, f"{number} {corner.title()} corner"):
            cells = [cell.strip() for cell in row if cell.strip()]
            if cells and cells[0] == "All" and len(cells) >= 5:
                figures.setdefault((corner, "min", "rise"), float(cells[2]))
                figures.setdefault((corner, "max", "rise"), float(cells[4]))
    match = re.search(r"\brun (\S+), commit", text)
    return figures, match.group(1) if match else "unnamed"


# ------------------------------------------------------------------ comparison
def compare(level, corner, paths, reference, source):
    for side, edge in FIGURES:
        value = reference.get((side, edge))
        if value is None:
            fail(f"{level} {corner} {side} {edge}: no figure in {source}")
        elif abs(paths[side, edge] - value) > TOLERANCE:
            fail(f"{level} {corner} {side} {edge} {paths[side, edge]:.1f} ps, {source} "
                 f"{value:.1f} ps ({paths[side, edge] - value:+.1f} ps, tolerance {TOLERANCE:g} ps)")


def main():
    parser = argparse.ArgumentParser(description="clock tree paths of a level's timing views")
    parser.add_argument("level")
    parser.add_argument("views", type=Path, help="folder of LEVEL_CORNER.lib")
    parser.add_argument("--figures", type=Path, help="folder of the sessions' LEVEL_CORNER.insertion")
    parser.add_argument("--report", type=Path, help="clock report of the same run (top)")
    arguments = parser.parse_args()
    level = arguments.level
    if not arguments.figures and not arguments.report:
        parser.error("give --figures, --report or both")

    report = {}
    if arguments.report:
        if not arguments.report.is_file():
            fail(f"{level}: clock report {arguments.report} is missing (make clock-report)")
        else:
            report, report_run = report_figures(arguments.report)
            print(f"views: {level} against the clock report of run {report_run} ({arguments.report})")

    checked = 0
    for corner in CORNERS:
        model = arguments.views / f"{level}_{corner}.lib"
        if not model.is_file():
            fail(f"{level} {corner}: {model} is missing")
            continue
        try:
            paths = clock_tree_paths(model)
        except ValueError as error:
            fail(f"{level} {corner}: {model} {error}")
            continue
        print(f"views: {level} {corner:<7} run {header_run(model)}: clock tree path min rise "
              f"{paths['min', 'rise']:.1f} fall {paths['min', 'fall']:.1f}, max rise "
              f"{paths['max', 'rise']:.1f} fall {paths['max', 'fall']:.1f} ps")
        for edge in ("rise", "fall"):
            if paths["min", edge] > paths["max", edge]:
                fail(f"{level} {corner} min {edge} {paths['min', edge]:.1f} ps exceeds max "
                     f"{paths['max', edge]:.1f} ps")

        if arguments.figures:
            measured = arguments.figures / f"{level}_{corner}.insertion"
            try:
                compare(level, corner, paths, session_figures(measured), "views session")
            except (OSError, ValueError) as error:
                fail(f"{level} {corner}: {measured}: {error}")
        if arguments.report and arguments.report.is_file():
            if corner in ("slow", "fast"):
                compare(level, corner, paths, {(side, edge): value for (name, side, edge), value in
                                               report.items() if name == corner}, "clock report")
            elif not arguments.figures:
                print(f"views: {level} {corner} has no clock report figures and is not compared")
        checked += 1

    if failures:
        print(f"views: FAIL {level}, {len(failures)} failures")
        return 1
    print(f"views: PASS {level}, clock tree paths of {checked} corners within {TOLERANCE:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
