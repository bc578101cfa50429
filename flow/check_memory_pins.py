#!/usr/bin/env python3
"""Memory input pins must change only at a clock edge.

Every data, address, mask and control pin of every SRAM macro is traced back
through buffers and inverters. It must end on a flip-flop without an
asynchronous clear or set, or on a tie cell. A flip-flop with an asynchronous
clear would let a core reset change the pin inside the macro's setup window.
"""
import re
import sys

MACRO = re.compile(r"^sky130_sram_")
CLOCK_PINS = {"clk0", "clk1", "vccd1", "vssd1"}
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
PASS_CELL = re.compile(r"__(buf|inv|clkbuf|clkinv|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds|dlyb)")
CLEAN_FLOP = re.compile(r"__(s?e?dfxtp|s?e?dfxbp)_")
RESET_FLOP = re.compile(r"__s?e?df[rsb]")
TIE_CELL = re.compile(r"__conb_")


def tokens_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    parts = []
    for part in re.findall(r"\\\S+|[^,\s]+", expression):
        parts.append(part.strip())
    return [part for part in parts if part]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    drivers = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        match = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(.+)$", statement, re.S)
        if match:
            aliases[match.group(1).strip()] = match.group(2).strip()
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body, re.S):
            pins[pin] = tokens_of(expression)
        instances[name] = (cell, pins)
        for pin, nets in pins.items():
            if pin in OUTPUT_PINS and not MACRO.match(cell):
                for net in nets:
                    drivers[net] = (cell, name, pin)
    return instances, drivers, aliases


def trace(net, instances, drivers, aliases):
    seen = set()
    while True:
        if net in seen:
            return "loop"
        seen.add(net)
        if re.match(r"\d+'[bh]", net):
            return None
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            return f"net {net} has no cell driver"
        cell, name, _ = drivers[net]
        if TIE_CELL.search(cell) or CLEAN_FLOP.search(cell):
            return None
        if RESET_FLOP.search(cell):
            return f"{name} ({cell}) has an asynchronous clear or set"
        if PASS_CELL.search(cell):
            net = instances[name][1]["A"][0]
            continue
        return f"{name} ({cell}) is logic, not a flip-flop"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_memory_pins.py NETLIST")
    instances, drivers, aliases = read_netlist(sys.argv[1])
    macros = [name for name, (cell, _) in instances.items() if MACRO.match(cell)]
    failures = 0
    checked = 0
    for name in sorted(macros):
        for pin, nets in sorted(instances[name][1].items()):
            if pin in CLOCK_PINS or pin in OUTPUT_PINS:
                continue
            for net in nets:
                checked += 1
                problem = trace(net, instances, drivers, aliases)
                if problem:
                    failures += 1
                    print(f"FAIL {name}/{pin} {net}: {problem}")
    if not macros:
        print("FAIL no memory macro in the netlist")
        failures += 1
    print(f"memory input pins: {checked} checked on {len(macros)} macros, {failures} failing")
    sys.exit(1 if failures else 0)


main()
