#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def quoted(text):
    return "'" + text.replace("'", "''") + "'"


def listing(items):
    return "[" + ", ".join(quoted(item) for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Write the equivalence job of a netlist against the RTL reference.")
    parser.add_argument("--reference", required=True, help="reference written by synthesis, relative to the job folder")
    parser.add_argument("--netlist", required=True, help="netlist to prove, relative to the job folder")
    parser.add_argument("--top", default="spu")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1, an input held in the candidate and the reference")
    parser.add_argument("--hints", action="append", default=[])
    parser.add_argument("--wall", type=int, default=3600, help="seconds before the job gives up, which is a failure")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", default="report.json")
    parser.add_argument("--log", default="eqcheck.log")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    if not arguments.clock:
        sys.exit("job.py: name every clock of the design with --clock")
    boxes = arguments.reference + ".boxes"
    lines = [
        "input_paths:",
        f"  - {listing([arguments.reference, boxes])}",
        f"  - {listing([arguments.netlist, boxes])}",
        f"verilog_design1_top: {quoted(arguments.top)}",
        f"verilog_design2_top: {quoted(arguments.top)}",
        f"liberty_files: {listing(arguments.liberty)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {listing(arguments.clock)}",
    ]

    # several unrelated clocks: the pulse rule would refuse every crossing
    if len(arguments.clock) > 1:
        lines.append("control_rule: off")

    if arguments.constant:
        pairs = []
        for item in arguments.constant:
            name, _, value = item.partition("=")
            if value not in ("0", "1"):
                sys.exit(f"job.py: constant {item} is not NAME=0 or NAME=1")
            pairs.append(f"{quoted(name)}: {value}")
        lines.append("constants: {" + ", ".join(pairs) + "}")

    if arguments.hints:
        lines.append(f"hints: {listing(arguments.hints)}")
    lines += [
        f"budget_wall_s: {arguments.wall}",
        f"threads: {arguments.threads}",
        f"report_json: {quoted(arguments.report)}",
        f"log_file: {quoted(arguments.log)}",
    ]
    Path(arguments.output).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
