#!/usr/bin/env python3
"""Marks the cells that the ECO added on a picture of the whole die: prints
the drawing commands for the image converter, one small square for each
cell of the final DEF that the start DEF lacks, fill and taps aside.

usage: eco_picture.py START_DEF FINAL_DEF WIDTH HEIGHT
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    start_path, def_path, width, height = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4])
    start = set()
    in_components = False
    for line in open(start_path):
        if line.startswith('COMPONENTS'):
            in_components = True
        elif line.startswith('END COMPONENTS'):
            break
        elif in_components:
            match = re.match(r'\s*- (\S+) ', line)
            if match:
                start.add(match.group(1))
    die = None
    places = []
    in_components = False
    for line in open(def_path):
        if die is None:
            match = re.match(r'DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)', line)
            if match:
                die = [int(value) for value in match.groups()]
        if line.startswith('COMPONENTS'):
            in_components = True
            continue
        if line.startswith('END COMPONENTS'):
            break
        if in_components:
            match = re.match(r'\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (\d+) (\d+) \)', line)
            if match and match.group(1) not in start and not re.search(r'__(fill|tap|decap)', match.group(2)):
                places.append((int(match.group(3)), int(match.group(4))))
    if die is None or not places:
        raise SystemExit('eco_picture: no die area or no added cell found in ' + def_path)
    x0, y0, x1, y1 = die
    for x, y in places:
        px = (x - x0) * (width - 1) / (x1 - x0)
        py = (height - 1) - (y - y0) * (height - 1) / (y1 - y0)
        print('rectangle %d,%d %d,%d' % (px - 2, py - 2, px + 2, py + 2))
    print('eco_picture: %d added cells marked' % len(places), file=sys.stderr)


if __name__ == '__main__':
    main()
