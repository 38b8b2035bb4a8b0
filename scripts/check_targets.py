#!/usr/bin/env python3
"""Targets that the sign-off command does not measure: SLVT share, partition aspect, channels, scan chains,
and the sign-off configuration's power sources against the floorplan's bumps."""

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PARTITION = "psb_partition"
TOP = "laumontite_psb"
MACROS = re.compile(r"^(fakeram|%s$)" % PARTITION)


class Checker:
    def __init__(self):
        self.misses = 0

    def report(self, passed, name, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.misses += 1


def require(checker, name, *paths):
    missing = [path for path in paths if not path or not os.path.exists(path)]
    for path in missing:
        checker.report(False, name, "missing input %s" % path)
    return not missing


def standard_cells(module):
    return [master for master, _, _ in module.instances
            if not MACROS.match(master) and not netlist.SKIPPED_CELLS.match(master)]


def check_slvt(checker, arguments):
    if not require(checker, "SLVT share, %s" % PARTITION, arguments.partition):
        return
    partition = netlist.read_verilog(arguments.partition)[PARTITION]
    levels = [(PARTITION, partition)]
    copies = 0
    if require(checker, "SLVT share, %s and flat" % TOP, arguments.top):
        top = netlist.read_verilog(arguments.top)[TOP]
        copies = sum(1 for master, _, _ in top.instances if master == PARTITION)
        levels.append((TOP, top))
    counts = {}
    for name, module in levels:
        cells = standard_cells(module)
        counts[name] = (sum(1 for master in cells if master.endswith("_SL")), len(cells))
    if copies:
        counts["flat (%d partitions)" % copies] = (counts[TOP][0] + copies * counts[PARTITION][0],
                                                   counts[TOP][1] + copies * counts[PARTITION][1])
    for name, (slvt, total) in counts.items():
        share = 100.0 * slvt / total if total else 100.0
        checker.report(total > 0 and share <= arguments.limit, "SLVT share, %s" % name,
                       "%d of %d cells, %.1f%% (limit %.0f%%)" % (slvt, total, share, arguments.limit))


def def_units(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def check_aspect(checker, arguments):
    if not require(checker, "partition aspect", arguments.partition_def):
        return
    with open(arguments.partition_def) as handle:
        text = handle.read()
    units = def_units(text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x0, y0, x1, y1 = (int(value) / units for value in die.groups())
    ratio = (x1 - x0) / (y1 - y0)
    low, high = arguments.aspect * (1 - arguments.tolerance), arguments.aspect * (1 + arguments.tolerance)
    checker.report(low <= ratio <= high, "partition aspect",
                   "%.1f x %.1f um, %.2f wide to 1 tall (target %.1f, %.2f to %.2f)"
                   % (x1 - x0, y1 - y0, ratio, arguments.aspect, low, high))


def read_block_size(lef_path, name):
    with open(lef_path) as handle:
        text = handle.read()
    block = re.search(r"MACRO\s+%s\b(.*?)END\s+%s" % (name, name), text, re.S)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1)) if block else None
    if not size:
        raise ValueError("no SIZE of %s in %s" % (name, lef_path))
    return float(size.group(1)), float(size.group(2))


def check_channels(checker, arguments):
    if not require(checker, "partition channels", arguments.top_def, arguments.partition_lef):
        return
    width, height = read_block_size(arguments.partition_lef, PARTITION)
    with open(arguments.top_def) as handle:
        text = handle.read()
    units = def_units(text)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    blocks = []
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        name, master, x, y, orient = match.groups()
        x, y = int(x) / units, int(y) / units
        if master == PARTITION:
            turned = orient in ("E", "W", "FE", "FW")
            blocks.append((y, x, name, x + (height if turned else width), y + (width if turned else height)))
        elif not netlist.SKIPPED_CELLS.match(master):
            cells.append((name, x, y))
    blocks.sort()
    if len(blocks) < 2:
        checker.report(False, "partition channels", "%d partitions placed in %s" % (len(blocks), arguments.top_def))
        return
    for lower, upper in zip(blocks, blocks[1:]):
        y_low, x_low, name_low, x_high_low, top_low = lower
        y_up, x_up, name_up, x_high_up, _ = upper
        gap = y_up - top_low
        shared_x = (max(x_low, x_up), min(x_high_low, x_high_up))
        inside = [name for name, x, y in cells if shared_x[0] <= x < shared_x[1] and top_low <= y < y_up]
        checker.report(0 <= gap <= arguments.limit + 0.0005 and shared_x[0] < shared_x[1],
                       "channel %s to %s" % (name_up, name_low),
                       "%.3f um wide (limit %.0f um)" % (gap, arguments.limit))
        checker.report(not inside, "channel %s to %s plain" % (name_up, name_low),
                       "no cell in it" if not inside
                       else "%d cells in it, such as %s" % (len(inside), inside[0]))


def check_chains(checker, arguments):
    paths = [arguments.partition] + ([arguments.top] if arguments.top else [])
    if not require(checker, "scan chains", *paths):
        return
    modules = netlist.read_verilog(arguments.partition)
    top_name = PARTITION
    if arguments.top:
        modules.update(netlist.read_verilog(arguments.top))
        top_name = TOP
    flat = netlist.Flat(modules, top_name)
    scan_inputs = sorted((bit for bit, (direction, _) in flat.ports.items()
                          if direction == "input" and bit.startswith("scan_in[")),
                         key=lambda bit: int(bit[8:-1]))
    seen = set()
    chains = []
    problems = []
    for port in scan_inputs:
        index = int(port[8:-1])
        flops, inversions, end_port, trouble = netlist.trace_chain(flat, port, arguments.limit)
        domains = sorted({flop.split("/")[0] if "/" in flop else "top" for flop in flops})
        expected = "scan_out[%d]" % index
        if end_port != expected:
            trouble.append("reaches %s, not %s" % (end_port, expected))
        if len(flops) > arguments.limit:
            trouble.append("%d flops" % len(flops))
        if len(domains) > 1:
            trouble.append("crosses %s" % " and ".join(domains))
        repeated = seen.intersection(flops)
        if repeated:
            trouble.append("shares %d flops with an earlier chain" % len(repeated))
        seen.update(flops)
        problems.extend("chain %d %s" % (index, text) for text in trouble)
        chains.append({"index": index, "length": len(flops), "inversions": inversions,
                       "domain": domains[0] if len(domains) == 1 else "+".join(domains),
                       "end": end_port, "problems": trouble})
    scan_flops = {name for name, (master, _) in flat.cells.items() if netlist.SCAN_FLOP.match(master)}
    outside = sorted(scan_flops - seen)

    # Spare flops stay off the chains until a change uses them, with clock, data,
    # scan enable and scan input tied low
    tie_nets = {pins.get("L") for master, pins in flat.cells.values() if master.startswith("TIELO")}
    spares = [name for name in outside if name.split("/")[-1].startswith("spare_")]
    untied = [name for name in spares
              if any(flat.cells[name][1].get(pin) not in tie_nets for pin in ("CLK", "D", "SE", "SI"))]
    if untied:
        problems.append("%d spare flops not tied off, such as %s" % (len(untied), untied[0]))
    outside = [name for name in outside if name not in spares]
    if outside:
        problems.append("%d scan flops on no chain, such as %s" % (len(outside), outside[0]))
    lengths = [chain["length"] for chain in chains]
    checker.report(bool(chains) and not problems, "scan chains, %s" % top_name,
                   "%d chains of %d to %d flops, %d flops, none crossing a partition boundary; %d spare flops tied off"
                   % (len(chains), min(lengths), max(lengths), len(seen), len(spares)) if chains and not problems
                   else "%d problems: %s" % (len(problems), "; ".join(problems[:6])))
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"design": top_name, "chains": chains, "problems": problems}, handle, indent=1)


def power_sources(path):
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    sources = data.get("power", {}).get("sources", {})
    return {net: sorted(tuple(point) for point in points) for net, points in sources.items()}


def check_sources(checker, arguments):
    """The configuration's feed points are a copy of those that the floorplan writes from the bump list."""
    if not require(checker, "sources", arguments.config, arguments.floorplan):
        return
    config, floorplan = power_sources(arguments.config), power_sources(arguments.floorplan)
    if not floorplan:
        checker.report(False, "sources", "%s holds no power sources" % arguments.floorplan)
        return
    for net in sorted(set(config) | set(floorplan)):
        theirs, ours = floorplan.get(net, []), config.get(net, [])
        missing, extra = len(set(theirs) - set(ours)), len(set(ours) - set(theirs))
        checker.report(not missing and not extra and len(ours) == len(theirs), "sources %s" % net,
                       "%d feed points in the configuration, %d from the floorplan, %d missing, %d extra"
                       % (len(ours), len(theirs), missing, extra))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    slvt = commands.add_parser("slvt", help="SLVT share of the cells of each level and of the flat design")
    slvt.add_argument("--partition", required=True)
    slvt.add_argument("--top", required=True)
    slvt.add_argument("--limit", type=float, default=28.0)
    aspect = commands.add_parser("aspect", help="width over height of the partition")
    aspect.add_argument("--partition-def", required=True)
    aspect.add_argument("--aspect", type=float, default=2.0)
    aspect.add_argument("--tolerance", type=float, default=0.1)
    channels = commands.add_parser("channels", help="plain channels between the partitions at the top")
    channels.add_argument("--top-def", required=True)
    channels.add_argument("--partition-lef", required=True)
    channels.add_argument("--limit", type=float, default=12.0)
    chains = commands.add_parser("chains", help="scan chains traced from scan_in to scan_out")
    chains.add_argument("--partition", required=True)
    chains.add_argument("--top", help="top netlist; without it the partition alone")
    chains.add_argument("--limit", type=int, default=400)
    chains.add_argument("--json", help="file for the chains' lengths and inversions")
    sources = commands.add_parser("sources", help="the configuration's power sources against the floorplan's")
    sources.add_argument("--config", required=True)
    sources.add_argument("--floorplan", required=True)
    arguments = parser.parse_args()

    checker = Checker()
    try:
        {"slvt": check_slvt, "aspect": check_aspect, "channels": check_channels, "chains": check_chains,
         "sources": check_sources}[
            arguments.command](checker, arguments)
    except (netlist.NetlistError, ValueError, AttributeError, KeyError, tomllib.TOMLDecodeError) as error:
        checker.report(False, arguments.command, "could not run: %s" % error)
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main())
