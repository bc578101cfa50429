#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

# physical-only cells, which carry no logic
NOT_COUNTED = ["*__fill_*", "*__tapvpwrvgnd_*", "*__decap_*"]


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif name and words[:1] == ["SIZE"]:
                    if len(words) < 4 or words[2] != "BY":
                        sys.exit(f"hold share: unreadable SIZE of {name} in {path}: {line.strip()}")
                    sizes[name] = float(words[1]) * float(words[3])
                elif name and words[:2] == ["END", name]:
                    name = None
    return sizes


def components(path):
    with open(path) as def_file:
        text = def_file.read()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"hold share: {path} has no COMPONENTS section")
    expected = int(section.group(1))
    found = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            sys.exit(f"hold share: unreadable component in {path}: {statement.strip()[:80]}")
        found.append((words[1], words[2]))
    if len(found) != expected:
        sys.exit(f"hold share: {path} declares {expected} components and lists {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pattern", default="hold*", help="instance names of hold buffers")
    parser.add_argument("--limit", type=float, required=True, help="percent of the standard-cell area")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    for name, master in components(args.def_file):
        if master not in sizes:
            sys.exit(f"hold share: no LEF size for {master} ({name})")
        if any(fnmatch.fnmatch(master, pattern) for pattern in NOT_COUNTED):
            continue
        if master.startswith("sky130_sram_"):
            continue
        cell_area += sizes[master]
        if fnmatch.fnmatchcase(name, args.pattern):
            hold_area += sizes[master]
            hold_count += 1
    if cell_area == 0:
        sys.exit("hold share: no standard cells counted")

    share = 100.0 * hold_area / cell_area
    verdict = "met" if share < args.limit else "over"
    print(f"hold buffers      {hold_count}")
    print(f"hold buffer area  {hold_area:.1f} um2")
    print(f"standard cells    {cell_area:.1f} um2 (no fill, tap or decap)")
    print(f"share             {share:.2f} % against a limit under {args.limit:g} %: {verdict}")
    return 0 if verdict == "met" else 1


if __name__ == "__main__":
    sys.exit(main())
