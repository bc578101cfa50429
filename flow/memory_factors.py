#!/usr/bin/env python3
"""Corner factors for the memories, from the kit's standard cells.

The memories have a typical view only. Their periphery (decoders, word-line
drivers, input registers and output drivers) is built from the same devices
as the standard cells, so the ratios of standard-cell delays and checks
between the corners stand in for the memory's own. Each delay is read at one
load, with the input slew that a like stage gives at that corner and load, as
in a chain of such stages. Checks are read with the slew of a buffer chain.
"""
import argparse
import bisect
import re
import sys

LOAD_PF = 0.013
SLEW_CELL = ("sky130_fd_sc_hd__buf_4", "A", "X")
DELAY_ARCS = [
    ("sky130_fd_sc_hd__inv_2", "A", "Y"),
    ("sky130_fd_sc_hd__inv_4", "A", "Y"),
    ("sky130_fd_sc_hd__nand2_2", "A", "Y"),
    ("sky130_fd_sc_hd__nand2_2", "B", "Y"),
    ("sky130_fd_sc_hd__nand3_2", "A", "Y"),
    ("sky130_fd_sc_hd__nor2_2", "A", "Y"),
    ("sky130_fd_sc_hd__buf_4", "A", "X"),
    ("sky130_fd_sc_hd__buf_8", "A", "X"),
    ("sky130_fd_sc_hd__dfxtp_1", "CLK", "Q"),
]
CHECK_ARCS = [
    ("sky130_fd_sc_hd__dfxtp_1", "CLK", "D", "setup"),
    ("sky130_fd_sc_hd__dfxtp_1", "CLK", "D", "hold"),
]
CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")


def block_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced braces")


def find_block(text, kind, name, start=0, end=None):
    pattern = re.compile(r'\b%s\s*\(\s*"?%s"?\s*\)\s*\{' % (kind, name))
    match = pattern.search(text, start, len(text) if end is None else end)
    if not match:
        return None
    return match.end() - 1, block_end(text, match.end() - 1)


class Table:
    def __init__(self, text):
        indexes = re.findall(r'index_([12])\s*\(\s*"([^"]*)"', text)
        self.axes = {axis: [float(value) for value in values.split(",")] for axis, values in indexes}
        rows = re.search(r'values\s*\(([^)]*)\)', text, re.S).group(1)
        self.rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', rows)]
        self.template = re.match(r'\s*\w+\s*\(\s*"?(\w+)', text).group(1)

    def at(self, first, second):
        # bilinear, extended linearly beyond the table's edges
        def locate(axis, value):
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])
        row, row_weight = locate(self.axes["1"], first)
        if "2" not in self.axes:
            values = self.rows[0]
            return values[row] + row_weight * (values[row + 1] - values[row])
        column, column_weight = locate(self.axes["2"], second)
        top = self.rows[row][column] + column_weight * (self.rows[row][column + 1] - self.rows[row][column])
        bottom = self.rows[row + 1][column] + column_weight * (self.rows[row + 1][column + 1] - self.rows[row + 1][column])
        return top + row_weight * (bottom - top)


def timing_tables(library, cell, related, pin, timing_types):
    cell_block = find_block(library, "cell", '"%s"' % cell)
    if not cell_block:
        sys.exit("memory factors: no cell %s" % cell)
    pin_block = find_block(library, "pin", '"?%s"?' % pin, *cell_block)
    if not pin_block:
        sys.exit("memory factors: no pin %s/%s" % (cell, pin))
    tables = {}
    position = pin_block[0]
    while True:
        timing = find_block(library, "timing", "", position, pin_block[1])
        if not timing:
            break
        body = library[timing[0]:timing[1]]
        position = timing[1]
        if not re.search(r'related_pin\s*:\s*"%s"' % related, body):
            continue
        timing_type = re.search(r'timing_type\s*:\s*"?(\w+)"?', body)
        if (timing_type.group(1) if timing_type else "combinational") not in timing_types:
            continue
        for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"):
            block = find_block(body, name, '[^)]*')
            if block:
                tables[name] = Table(body[body.rfind(name, 0, block[0]):block[1]])
    if not tables:
        sys.exit("memory factors: no table for %s %s>%s" % (cell, related, pin))
    return tables


def template_axes(library, table):
    # which index is the input slew, for tables whose template puts it second
    block = find_block(library, "lu_table_template", table.template)
    variables = dict(re.findall(r'variable_([12])\s*:\s*"?(\w+)', library[block[0]:block[1]])) if block else {}
    return variables


def lookup(library, table, slew, load):
    variables = template_axes(library, table)
    if variables.get("1") in ("input_net_transition", "related_pin_transition", "constrained_pin_transition"):
        if variables.get("2") == "total_output_net_capacitance":
            return table.at(slew, load)
        return table.at(slew, slew)
    return table.at(load, slew)


def chain_delay(library, cell, related, pin):
    tables = timing_tables(library, cell, related, pin, ("combinational", "rising_edge"))
    slew = 0.1
    for _ in range(50):
        slew = (lookup(library, tables["rise_transition"], slew, LOAD_PF)
                + lookup(library, tables["fall_transition"], slew, LOAD_PF)) / 2
    return (lookup(library, tables["cell_rise"], slew, LOAD_PF)
            + lookup(library, tables["cell_fall"], slew, LOAD_PF)), slew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--margin", type=float, default=0.10,
                        help="the derate that an instance with a typical view only takes at the typical corner")
    arguments = parser.parse_args()

    libraries = {}
    for corner in CORNERS:
        with open("%s/sky130_fd_sc_hd__%s.lib" % (arguments.lib_dir, corner)) as handle:
            libraries[corner] = handle.read()

    ratios = {"delay": {}, "setup": {}, "hold": {}}
    print("delays at %.3f pF, as rise plus fall, with the slew of a chain of like stages (ns)" % LOAD_PF)
    print("%-10s %-7s %8s %8s %8s %7s %7s" % ("cell", "arc", "ss", "tt", "ff", "ss/tt", "ff/tt"))
    chain_slews = {}
    for cell, related, pin in DELAY_ARCS:
        if related == "CLK":
            # a register's clock comes from a buffer chain
            delays = {}
            for corner in CORNERS:
                tables = timing_tables(libraries[corner], cell, related, pin, ("rising_edge",))
                slew = chain_slews[corner]
                delays[corner] = (lookup(libraries[corner], tables["cell_rise"], slew, LOAD_PF)
                                  + lookup(libraries[corner], tables["cell_fall"], slew, LOAD_PF))
        else:
            delays = {}
            for corner in CORNERS:
                delays[corner], slew = chain_delay(libraries[corner], cell, related, pin)
                if (cell, related, pin) == SLEW_CELL:
                    chain_slews[corner] = slew
        slow, typical, fast = (delays[corner] for corner in CORNERS)
        name = "%s %s>%s" % (cell.split("__")[1], related, pin)
        ratios["delay"][name] = (slow / typical, fast / typical)
        print("%-10s %-7s %8.4f %8.4f %8.4f %7.3f %7.3f" % (cell.split("__")[1], related + ">" + pin,
                                                          slow, typical, fast, slow / typical, fast / typical))
    print("buffer chain slew (ns): " + ", ".join("%s %.3f" % (corner, chain_slews[corner]) for corner in CORNERS))

    print()
    print("checks with data and clock at the buffer chain's slew (ns)")
    for cell, related, pin, kind in CHECK_ARCS:
        for table in ("rise_constraint", "fall_constraint"):
            values = {}
            for corner in CORNERS:
                tables = timing_tables(libraries[corner], cell, related, pin, (kind + "_rising",))
                values[corner] = lookup(libraries[corner], tables[table], chain_slews[corner], chain_slews[corner])
            slow, typical, fast = (values[corner] for corner in CORNERS)
            ratios[kind]["%s %s" % (cell.split("__")[1], table)] = (slow / typical, fast / typical)
            print("%-10s %-7s %-16s %8.4f %8.4f %8.4f %7.3f %7.3f" % (cell.split("__")[1], kind, table,
                                                                     slow, typical, fast, slow / typical, fast / typical))

    # The slow corner takes the largest ratio, and the fast corner the smallest,
    # each with the margin of a typical-only view on top.
    print()
    factors = {}
    for kind in ("delay", "setup", "hold"):
        slow = [pair[0] for pair in ratios[kind].values()]
        fast = [pair[1] for pair in ratios[kind].values()]
        if not slow:
            sys.exit("memory factors: no %s ratio was read" % kind)
        factors[kind] = (max(slow) * (1 + arguments.margin), min(fast) * (1 - arguments.margin))
        print("%-5s ss/tt %.3f to %.3f, ff/tt %.3f to %.3f" % (kind, min(slow), max(slow), min(fast), max(fast)))
    print("late factor at ss_100C_1v60:  delay %.2f, setup check %.2f" % (factors["delay"][0], factors["setup"][0]))
    print("early factor at ff_n40C_1v95: delay %.2f, hold check %.2f" % (factors["delay"][1], factors["hold"][1]))


if __name__ == "__main__":
    main()
