#!/usr/bin/env python3
"""Trace the scan chains of a flat gate-level netlist of the SPU.

Each chain runs from scan_in[i] through the scan input (SCD) and output (Q)
of its flip-flops, through lockup latches (D to Q) and through the buffers,
delay cells and inverters that repair may have put on the way, to
scan_out[i]. The script fails where a chain does not reach its output,
branches, loops, or leaves a scan flip-flop out of every chain.

With --include it writes the chain lengths and polarities for the scan shift
bench. With --cut CHAIN it writes a copy of the netlist in which the scan
input of the flip-flop in the middle of that chain is tied low: the failing
input of the scan shift check.

usage: scan_chains.py NETLIST [--include FILE] [--cut CHAIN --out FILE]
"""
import argparse
import re
import sys

CHAINS = 8
# cells that pass the scan data on, with their input and output pins
PASS_CELLS = [
    (re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$"), "A", "X", False),
    (re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$"), "A", "Y", True),
    (re.compile(r"^sky130_fd_sc_hd__dlxtn_[0-9]+$"), "D", "Q", False),
]
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def name(token):
    return token[1:] if token.startswith("\\") else token


def parse(path):
    """Instances as (cell, name, {pin: net}) and assigns as (left, right)."""
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    instances = []
    assigns = []
    i = 0
    keywords = {"module", "input", "output", "inout", "wire", "endmodule", "supply0", "supply1"}
    while i < len(stream):
        word = stream[i]
        if word in keywords or word == ";":
            while i < len(stream) and stream[i] != ";" and word != "endmodule":
                i += 1
            i += 1
            continue
        if word == "assign":
            end = stream.index(";", i)
            equal = stream.index("=", i)
            left = net_of(stream[i + 1:equal])
            right = net_of(stream[equal + 1:end])
            assigns.append((left, right))
            i = end + 1
            continue
        # cell instance: CELL NAME ( .PIN ( NET ) , ... ) ;
        cell = word
        inst = name(stream[i + 1])
        if stream[i + 2] != "(":
            raise SystemExit(f"scan chains: unparsed statement at {cell} {inst}")
        end = stream.index(";", i)
        pins = {}
        j = i + 3
        while j < end:
            if stream[j] == ".":
                pin = stream[j + 1]
                depth = 0
                k = j + 2
                start = k + 1
                while True:
                    if stream[k] == "(":
                        depth += 1
                    elif stream[k] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    k += 1
                pins[pin] = net_of(stream[start:k])
                j = k + 1
            else:
                j += 1
        instances.append((cell, inst, pins))
        i = end + 1
    return instances, assigns


def net_of(parts):
    if not parts:
        return None
    text = "".join(name(part) if part.startswith("\\") else part for part in parts)
    return text


def trace(instances, assigns):
    loads = {}
    driver_of = {}
    for index, (cell, inst, pins) in enumerate(instances):
        for pin, net in pins.items():
            if net is not None:
                loads.setdefault(net, []).append((index, pin))
    alias = {}
    for left, right in assigns:
        alias.setdefault(right, []).append(left)

    scan_flops = {index for index, (cell, _, _) in enumerate(instances) if SCAN_FLOP.match(cell)}
    chains = []
    seen = set()
    failures = []
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        target = f"scan_out[{chain}]"
        net = start
        inverted = False
        flops = []
        latches = 0
        steps = 0
        while True:
            steps += 1
            if steps > 100000:
                failures.append(f"chain {chain}: no end after {len(flops)} flip-flops")
                break
            # follow the net through buffers and inverters to the next chain element
            frontier = [(net, inverted)]
            found = []
            reached_out = []
            visited = set()
            while frontier:
                current, polarity = frontier.pop()
                if current in visited:
                    continue
                visited.add(current)
                for other in alias.get(current, []):
                    frontier.append((other, polarity))
                if current == target:
                    reached_out.append(polarity)
                for index, pin in loads.get(current, []):
                    cell, inst, pins = instances[index]
                    if index in scan_flops and pin == "SCD":
                        found.append((index, polarity, "flop"))
                        continue
                    for pattern, input_pin, output_pin, inverts in PASS_CELLS:
                        if pattern.match(cell) and pin == input_pin:
                            if "dlxtn" in cell:
                                found.append((index, polarity, "latch"))
                            elif pins.get(output_pin):
                                frontier.append((pins[output_pin], polarity ^ inverts))
                            break
            if len(found) + len(reached_out) == 0:
                failures.append(f"chain {chain}: ends after {len(flops)} flip-flops on net {net}")
                break
            if len(found) + len(reached_out) > 1:
                failures.append(f"chain {chain}: branches after {len(flops)} flip-flops on net {net}")
                break
            if reached_out:
                inverted = reached_out[0]
                break
            index, inverted, kind = found[0]
            if index in seen:
                failures.append(f"chain {chain}: {instances[index][1]} is met twice")
                break
            seen.add(index)
            cell, inst, pins = instances[index]
            if kind == "flop":
                flops.append(inst)
            else:
                latches += 1
            net = pins.get("Q")
            if net is None:
                failures.append(f"chain {chain}: {inst} drives nothing")
                break
        chains.append((chain, flops, latches, inverted))
    missing = scan_flops - seen
    if missing:
        example = instances[min(missing)][1]
        failures.append(f"{len(missing)} scan flip-flops are in no chain, such as {example}")
    return chains, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--include")
    parser.add_argument("--cut", type=int)
    parser.add_argument("--out")
    args = parser.parse_args()

    instances, assigns = parse(args.netlist)
    chains, failures = trace(instances, assigns)
    for chain, flops, latches, inverted in chains:
        print(f"chain {chain}: {len(flops)} flip-flops, {latches} lockup latches, "
              f"{'inverting' if inverted else 'not inverting'}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    if args.include:
        with open(args.include, "w") as handle:
            handle.write(f"// generated by flow/scan_chains.py from {args.netlist}\n")
            lengths = ", ".join(str(len(flops)) for _, flops, _, _ in chains)
            inverts = ", ".join(str(int(inverted)) for *_, inverted in chains)
            handle.write(f"localparam int CHAIN_LENGTH [{CHAINS}] = '{{{lengths}}};\n")
            handle.write(f"localparam bit CHAIN_INVERTS [{CHAINS}] = '{{{inverts}}};\n")

    if args.cut is not None:
        flops = chains[args.cut][1]
        victim = flops[len(flops) // 2]
        with open(args.netlist) as handle:
            text = handle.read()
        plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", victim)
        written = victim if plain else "\\" + victim
        found = re.search(r"\s" + re.escape(written) + r"\s+\(", text)
        if not found:
            print(f"FAIL cut: instance {victim} not found in the text")
            return 1
        position = found.start()
        end = text.index(";", position)
        statement = text[position:end]
        cut = re.sub(r"\.SCD\([^()]*\)", ".SCD(1'b0)", statement)
        if cut == statement:
            print(f"FAIL cut: {victim} has no SCD connection")
            return 1
        with open(args.out, "w") as handle:
            handle.write(text[:position] + cut + text[end:])
        print(f"cut: chain {args.cut} at {victim}, flip-flop {len(flops) // 2} of {len(flops)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
