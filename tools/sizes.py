#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def standard_cells(folder):
    report = (folder / "cells_flat.rpt").read_text()
    total = re.search(r"^\s*(\d+)\s+[\d.]+\s+cells$", report, re.M)
    if not total:
        sys.exit(f"sizes.py: no cell total in {folder / 'cells_flat.rpt'}")
    macros = sum(int(count) for count in re.findall(r"^\s*(\d+)\s+[\d.]+\s+sky130_sram_\S+$", report, re.M))
    return int(total[1]) - macros


def main():
    parser = argparse.ArgumentParser(description="Standard cells of synthesis against ROW_WINDOWS.")
    parser.add_argument("--target", type=int, required=True)
    parser.add_argument("folder", type=Path)
    parser.add_argument("windows", type=int, nargs="+")
    arguments = parser.parse_args()

    counts = {windows: standard_cells(arguments.folder / str(windows)) for windows in arguments.windows}
    print("ROW_WINDOWS  cells")
    for windows, cells in counts.items():
        print(f"{windows:11d}  {cells}")

    # cells grow linearly with the comparators, so interpolate between sweep points
    points = sorted(counts.items())
    best = min(range(points[0][0], points[-1][0] + 1), key=lambda windows: abs(estimate(points, windows) - arguments.target))
    print(f"nearest {arguments.target}: ROW_WINDOWS {best}, about {estimate(points, best):.0f} cells")


def estimate(points, windows):
    for (low, low_cells), (high, high_cells) in zip(points, points[1:]):
        if low <= windows <= high:
            return low_cells + (high_cells - low_cells) * (windows - low) / (high - low)
    return dict(points)[windows]


if __name__ == "__main__":
    main()
