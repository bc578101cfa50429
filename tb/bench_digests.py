#!/usr/bin/env python3
"""Port digests of the bench's runs.

extract LOGDIR         prints the DIGEST lines of every run log in LOGDIR
compare FILE LOGDIR    compares each run of LOGDIR with the digests in FILE

A run compares equal when every DIGEST line matches. A run of FILE that is
missing from LOGDIR, a log without its final digest, or a run that differs
fails. A line 'changed RUN TEST REASON' of FILE lets RUN differ from the
digest after TEST on, and every digest before it must still match.
"""
import pathlib
import re
import sys

RUN_LOG = re.compile(r"^run\.(.+)\.log$")


def run_digests(log_dir):
    runs = {}
    for path in sorted(pathlib.Path(log_dir).glob("run.*.log")):
        match = RUN_LOG.match(path.name)
        lines = [line.strip() for line in path.read_text(errors="replace").splitlines()
                 if line.startswith("DIGEST ")]
        runs[match.group(1)] = lines
    return runs


def read_file(path):
    digests = {}
    changed = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        key, _, rest = line.partition(" ")
        if key == "changed":
            run, test, reason = rest.split(" ", 2)
            changed[run] = (test, reason.strip())
        else:
            digests.setdefault(key, []).append(rest.strip())
    return digests, changed


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "extract":
        runs = run_digests(sys.argv[2])
        if not runs:
            sys.exit(f"no run logs in {sys.argv[2]}")
        for run, lines in runs.items():
            if not any(line.startswith("DIGEST run ") for line in lines):
                sys.exit(f"run {run}: no final digest")
            for line in lines:
                print(f"{run} {line}")
        return
    if len(sys.argv) != 4 or sys.argv[1] != "compare":
        sys.exit(__doc__)
    expected, changed = read_file(sys.argv[2])
    runs = run_digests(sys.argv[3])
    if not expected:
        sys.exit(f"{sys.argv[2]}: no digests")
    failures = 0
    for run, lines in expected.items():
        seen = runs.get(run)
        if seen is None:
            outcome = "missing"
        elif not any(line.startswith("DIGEST run ") for line in seen):
            outcome = "no final digest"
        elif seen == lines:
            outcome = "same"
        else:
            first = next((index for index, (a, b) in enumerate(zip(lines, seen)) if a != b),
                         min(len(lines), len(seen)))
            label = lines[first].split()[1] if first < len(lines) else "the last"
            if label == "run":
                outcome = "differs at the final digest"
            else:
                outcome = f"differs from the digest after test {label} on"
        allowed = False
        if outcome.startswith("differs") and run in changed:
            test, reason = changed[run]
            labels = [line.split()[1] for line in lines]
            if test in labels:
                allowed = seen[:labels.index(test)] == lines[:labels.index(test)]
        if allowed:
            print(f"CHANGED {run}: {outcome} ({reason})")
        elif outcome != "same":
            print(f"FAIL {run}: {outcome}")
            failures += 1
        else:
            print(f"PASS {run}: same digests")
    for run in changed:
        if run not in expected:
            print(f"FAIL changed run {run} is not in the file")
            failures += 1
    if failures:
        sys.exit(f"{failures} of {len(expected)} runs differ")


if __name__ == "__main__":
    main()
