#!/usr/bin/env python3
"""Compare two lists of register clock pins written by flow/clock_gates.tcl.

Each line is 'PIN GATED', GATED 1 where a clock gate stands above the pin.
Fails where a pin of the first list is missing from the second, where one
changed between gated and ungated, or where a line can't be read. After an
ECO, --eco LIST names the cells that it removed and added (one name first on
each line): a removed register's pin may be missing, and a pin that only the
second list has must belong to an added register and be ungated.

usage: compare_gates.py BEFORE AFTER [--eco REMOVED --eco ADDED]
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


def eco_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line:
                continue
            name = line[1:line.index("}")] if line.startswith("{") else line.split()[0]
            names.add(name.replace("\\", ""))
    return names


def main():
    arguments = sys.argv[1:]
    lists = []
    while "--eco" in arguments:
        index = arguments.index("--eco")
        lists.append(eco_names(arguments[index + 1]))
        del arguments[index:index + 2]
    if len(arguments) != 2:
        raise SystemExit(__doc__)
    before, after = read(arguments[0]), read(arguments[1])
    eco_cells = set().union(*lists) if lists else set()

    def owner(pin):
        return pin.rsplit("/", 1)[0].replace("\\", "")

    gone = sorted(pin for pin in set(before) - set(after) if owner(pin) in eco_cells)
    before = {pin: gated for pin, gated in before.items() if pin not in gone}
    new = sorted(set(after) - set(before) - set(gone))
    stray = [pin for pin in new if owner(pin) not in eco_cells or after[pin]] if lists else []
    for pin in gone[:10]:
        print(f"removed by the ECO: {pin}")
    for pin in stray[:10]:
        print(f"{'gated' if after[pin] else 'unlisted'} new register: {pin}")
    if lists:
        print(f"{len(new)} new register clock pins, {len(stray)} of them unlisted or gated; {len(gone)} removed by the ECO")
    missing = sorted(set(before) - set(after))
    changed = sorted(pin for pin in before if pin in after and before[pin] != after[pin])
    for pin in missing[:10]:
        print(f"missing: {pin}")
    for pin in changed[:10]:
        print(f"{'lost' if before[pin] else 'gained'} a clock gate: {pin}")
    gated = sum(before.values())
    print(f"{len(before)} register clock pins, {gated} gated: {len(missing)} missing, {len(changed)} changed")
    if missing or changed or stray:
        print("FAIL clock gates")
        return 1
    print("PASS clock gates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
