#!/usr/bin/env python3
"""Port budgets of one level, read from the SDC that the router writes for each mode: a table, and an SDC of the
budgets alone."""

import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PORT_DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks\s+\{(\S+)\}\]\s+(.*?)"
                        r"\s*\[get_ports\s+\{(\S+)\}\]$")
REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+\{(\S+)\}\]")
CLOCK = re.compile(r"^create_clock\s+-name\s+(\S+)\s+.*\[get_ports\s+\{(\S+)\}\]$")
CASE = re.compile(r"^set_case_analysis\s+(\S+)\s+\[get_ports\s+\{(\S+)\}\]$")
PORT_NAME = re.compile(r"\[get_ports\s+\{(\S+)\}\]")


class BudgetError(Exception):
    pass


def statements(path):
    """Commands of a written SDC, continuation lines joined."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.split("\n")
            if line.strip() and not line.startswith("#")]


def read_mode(path):
    """Per port bit: its delays as {(direction, side): (value, clock, reference)}, and notes for the others."""
    delays = {}
    notes = {}
    clocks = []
    for line in statements(path):
        match = PORT_DELAY.match(line)
        if match:
            direction, value, clock, options, port = match.groups()
            words = options.split()
            sides = [side for side in ("min", "max") if "-" + side in words] or ["min", "max"]
            edges = [edge for edge in ("-rise", "-fall") if edge in words]
            if edges:
                raise BudgetError("%s: %s has a delay for one edge only, which the table cannot show" % (path, port))
            reference = REFERENCE.search(options)
            for side in sides:
                delays.setdefault(port, {})[(direction, side)] = (float(value), clock,
                                                                  reference.group(1) if reference else "")
            continue
        match = CLOCK.match(line)
        if match:
            clocks.append(line)
            notes[match.group(2)] = "clock %s" % match.group(1)
            continue
        if line.startswith("set_propagated_clock"):
            clocks.append(line)
            continue
        match = CASE.match(line)
        if match:
            notes[match.group(2)] = "case analysis %s" % match.group(1)
            continue
        if line.startswith(("set_max_delay", "set_false_path")):
            ports = PORT_NAME.findall(line)
            if not ports:
                continue
            if line.startswith("set_max_delay"):
                limit = line.split()[-1]
                text = "max delay %g ps%s" % (float(limit), " without clock latency" if "-ignore_clock_latency" in line
                                              else "")
            else:
                text = "hold not timed" if "-hold" in line else "false path"
            for port in ports:
                notes[port] = "; ".join(filter(None, [notes.get(port), text]))
    return delays, notes, clocks


def budget_of(delays, direction):
    """(clock, reference, min, max) of one port bit, or None."""
    minimum = delays.get((direction, "min"))
    maximum = delays.get((direction, "max"))
    if not minimum and not maximum:
        return None
    if not minimum or not maximum or minimum[1:] != maximum[1:]:
        raise BudgetError("min and max delays of one port differ in clock or reference: %s %s" % (minimum, maximum))
    return (maximum[1], maximum[2], minimum[0], maximum[0])


def groups(ports, key_of):
    """Runs of a bus's bits that share a key, most significant first, as (label, bits, key)."""
    found = []
    for name, direction, bits in ports:
        run = []
        for bit in bits:
            key = key_of(bit, direction)
            if run and run[-1][1] != key:
                found.append((name, direction, [item[0] for item in run], run[-1][1]))
                run = []
            run.append((bit, key))
        if run:
            found.append((name, direction, [item[0] for item in run], run[-1][1]))
    rows = []
    for name, direction, bits, key in found:
        total = len([port for port in ports if port[0] == name][0][2])
        if len(bits) == 1:
            label = bits[0]
        else:
            label = "%s[%s:%s]" % (name, bits[0].split("[")[-1][:-1], bits[-1].split("[")[-1][:-1])
        rows.append((label, direction, bits, key, len(bits) == total and total > 1, name))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist, for the level's ports")
    parser.add_argument("--mode", action="append", required=True, metavar="NAME=SDC",
                        help="a mode and the SDC that the router wrote for it")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--sdc-dir", required=True, help="folder for LEVEL_MODE_budgets.sdc")
    arguments = parser.parse_args()

    try:
        ports = sorted(netlist.read_verilog(arguments.netlist)[arguments.level].ports)
        table = []
        for item in arguments.mode:
            mode, _, path = item.partition("=")
            delays, notes, clocks = read_mode(path)
            unknown = sorted(set(delays) - {bit for _, _, bits in ports for bit in bits})
            if unknown:
                raise BudgetError("%s names ports that the netlist lacks, such as %s" % (path, unknown[0]))

            def key_of(bit, direction):
                budget = budget_of(delays.get(bit, {}), direction)
                return budget if budget else notes.get(bit, "no delay")

            rows = groups(ports, key_of)
            table.extend((mode, row) for row in rows)
            write_sdc(arguments, mode, path, clocks, rows)
    except (OSError, KeyError, netlist.NetlistError, BudgetError) as error:
        print("budgets: could not run: %s" % error)
        return 1

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "ports", "direction", "clock", "min_ps", "max_ps", "reference_pin", "note"])
        for mode, (label, direction, bits, key, _, _) in table:
            if isinstance(key, tuple):
                clock, reference, minimum, maximum = key
                writer.writerow([mode, label, direction, clock, "%g" % minimum, "%g" % maximum, reference, ""])
            else:
                writer.writerow([mode, label, direction, "", "", "", "", key])
    budgeted = sum(len(bits) for _, (_, _, bits, key, _, _) in table if isinstance(key, tuple))
    print("budgets: %s, %d rows, %d port bits with a budget over %d modes" % (arguments.level, len(table), budgeted,
                                                                             len(arguments.mode)))
    return 0


def write_sdc(arguments, mode, source, clocks, rows):
    path = os.path.join(arguments.sdc_dir, "%s_%s_budgets.sdc" % (arguments.level, mode))
    with open(path, "w") as handle:
        handle.write("# %s, port budgets of the %s mode (ps)\n" % (arguments.level, mode))
        handle.write("# Written by make handoff from the constraints as the router read them on the final layout.\n")
        handle.write("# Clocks\n")
        for line in clocks:
            handle.write(line + "\n")
        handle.write("\n# Port delays\n")
        for label, direction, bits, key, whole, name in rows:
            if not isinstance(key, tuple):
                continue
            clock, reference, minimum, maximum = key
            ports = "%s[*]" % name if whole else " ".join(bits)
            where = "-clock %s%s" % (clock, " -reference_pin [get_pins {%s}]" % reference if reference else "")
            for side, value in (("max", maximum), ("min", minimum)):
                handle.write("set_%s_delay %s -%s %g [get_ports {%s}]\n" % (direction, where, side, value, ports))


if __name__ == "__main__":
    sys.exit(main())
