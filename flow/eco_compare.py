#!/usr/bin/env python3
"""Compares two netlists by simulation, with the same random values on every
register output, input port and memory output: each register input, memory
input and output port must have the same signature in both. Ports that the
layout adds (--inserted) are left out. Not a proof: sign-off's equivalence
check is that.

usage: eco_compare.py --liberty LIB --reference NETLIST --netlist NETLIST [--inserted PATTERN]
"""
import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--reference', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--inserted', action='append', default=[])
    arguments = parser.parse_args()
    cells = eco_cones.read_liberty(arguments.liberty)
    reference = eco_cones.Netlist(arguments.reference, cells)
    netlist = eco_cones.Netlist(arguments.netlist, cells)
    netlist.take_names(reference)
    evaluate_reference, _, _ = eco_cones.simulate(reference)
    evaluate_netlist, _, _ = eco_cones.simulate(netlist)
    points_reference = eco_cones.endpoints(reference)
    points_netlist = eco_cones.endpoints(netlist)
    compared = differ = 0
    missing = []
    for point, net in sorted(points_reference.items()):
        if any(fnmatch.fnmatch(point, 'port:' + pattern) for pattern in arguments.inserted):
            continue
        if point not in points_netlist:
            missing.append(point)
            continue
        compared += 1
        if evaluate_reference(net) != evaluate_netlist(points_netlist[point]):
            differ += 1
            if differ <= 20:
                print(f'differs: {point}')
    for point in missing[:20]:
        print(f'missing: {point}')
    print(f'{compared} inputs compared, {differ} differ, {len(missing)} missing')
    if differ or missing or not compared:
        print('FAIL netlists differ')
        return 1
    print('PASS netlists agree on every compared input')
    return 0


if __name__ == '__main__':
    sys.exit(main())
