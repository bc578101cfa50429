#!/usr/bin/env python3
import re
import sys


def strip(text, names):
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit("strip_ports.py: no module header in the netlist")
    ports = [port.strip() for port in header[1].split(",")]
    missing = [name for name in names if name not in ports]
    if missing:
        sys.exit(f"strip_ports.py: the netlist has no port {', '.join(missing)}")
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # the removed outputs stay as wires, so that their drivers remain connected
    for name in names:
        pattern = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.M)
        text, count = pattern.subn(rf"\1wire\2{name};", text)
        if count != 1:
            sys.exit(f"strip_ports.py: found {count} output declarations of {name}, not one")
    return text


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: strip_ports.py PORT.. < NETLIST > NETLIST")
    sys.stdout.write(strip(sys.stdin.read(), sys.argv[1:]))
