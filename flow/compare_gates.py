#!/usr/bin/env python3
"""Compare two lists of register clock pins written by flow/clock_gates.tcl.

Each line is 'PIN GATED', GATED 1 where a clock gate stands above the pin.
Fails where a pin of the first list is missing from the second, where one
changed between gated and ungated, or where a line can't be read.

usage: compare_gates.py BEFORE AFTER
"""
import sys


def read(path):
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            parts = line.split()
            if len(parts) != 2 or parts[1] not in ("0", "1"):
                raise SystemExit(f"FAIL {path}:{number}: unread line: {line.rstrip()}")
            pins[parts[0]] = parts[1] == "1"
    if not pins:
        raise SystemExit(f"FAIL {path}: no register clock pins")
    return pins


def main():
    before, after = read(sys.argv[1]), read(sys.argv[2])
    missing = sorted(set(before) - set(after))
    changed = sorted(pin for pin in before if pin in after and before[pin] != after[pin])
    for pin in missing[:10]:
        print(f"missing: {pin}")
    for pin in changed[:10]:
        print(f"{'lost' if before[pin] else 'gained'} a clock gate: {pin}")
    gated = sum(before.values())
    print(f"{len(before)} register clock pins, {gated} gated: {len(missing)} missing, {len(changed)} changed")
    if missing or changed:
        print("FAIL clock gates")
        return 1
    print("PASS clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
