#!/usr/bin/env python3
"""Hold the placed partition and the layout settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys

HOST_PREFIXES = ("core_", "wr_", "prog_", "free_", "done_", "cfg_", "scan_", "test_mode")
CHANNEL_PREFIXES = ("ch0_", "ch1_")
BANK_MACRO = "fakeram_256x128"
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# LEF pins of the bank macro are on its west edge; these orientations keep them there
PINS_WEST = {"N", "FS"}
PINS_EAST = {"S", "FN"}
UTILIZATION_TOLERANCE = 2.0
PIN_GAP_TOLERANCE = 0.06


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_cell_sizes(kit):
    sizes = {}
    for path in glob.glob(os.path.join(kit, "lef", "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    return sizes


class Def:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(value) / self.units for value in die.groups()]
        self.rows = self._rows(text)
        self.components = self._components(self._section(text, "COMPONENTS"))
        self.pins = self._pins(self._section(text, "PINS"))
        self.blockages = self._blockages(self._section(text, "BLOCKAGES"))
        self.nets = self._nets(self._section(text, "NETS"))
        self.special_layers = set(re.findall(r"\b(M\d|Pad)\b", self._section(text, "SPECIALNETS")))

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def _rows(self, text):
        rows = []
        pattern = r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)"
        for match in re.finditer(pattern, text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            rows.append((x, y, x + count_x * step_x, y))
        heights = sorted({row[1] for row in rows})
        height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
        return [(x0, y0, x1, y1 + height) for x0, y0, x1, y1 in rows]

    def _components(self, section):
        components = {}
        pattern = r"-\s+(\S+)\s+(\S+)(.*?);"
        for match in re.finditer(pattern, section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                components[name] = (master, status, int(x) / self.units, int(y) / self.units, orient)
            else:
                components[name] = (master, "UNPLACED", None, None, None)
        return components

    def _pins(self, section):
        pins = {}
        for block in re.split(r"\n\s*-\s+", "\n" + section)[1:]:
            name = block.split()[0]
            use = re.search(r"\+\s+USE\s+(\S+)", block)
            layers = re.findall(r"\+\s+LAYER\s+(\S+)", block)
            places = re.findall(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", block)
            pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layers": layers,
                "places": [(int(x) / self.units, int(y) / self.units) for x, y in places],
            }
        return pins

    def _blockages(self, section):
        boxes = []
        for match in re.finditer(r"-\s+PLACEMENT(.*?);", section, re.S):
            if "PARTIAL" in match.group(1) or "SOFT" in match.group(1):
                continue
            for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(1)):
                boxes.append([int(value) / self.units for value in rect.groups()])
        return boxes

    def _nets(self, section):
        nets = {}
        for match in re.finditer(r"-\s+(\S+)(.*?);", section, re.S):
            name, body = match.groups()
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\b", body))
            nets[name] = {"connections": connections, "layers": layers}
        return nets


class Checker:
    def __init__(self):
        self.misses = 0

    def report(self, passed, name, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.misses += 1


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def covers(outer, inner):
    slack = 0.002
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def layer_index(layer):
    return LAYER_ORDER.index(layer) if layer in LAYER_ORDER else len(LAYER_ORDER)


def component_box(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_utilization(checker, floorplan, settings, sizes):
    target = float(settings["CORE_UTILIZATION"])
    core = (min(row[0] for row in floorplan.rows), min(row[1] for row in floorplan.rows),
            max(row[2] for row in floorplan.rows), max(row[3] for row in floorplan.rows))
    core = [value / floorplan.units for value in core]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for master, *_ in floorplan.components.values():
        if master.startswith("TAPCELL") or master.startswith("FILLER") or master.startswith("DECAP"):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    checker.report(abs(utilization - target) <= UTILIZATION_TOLERANCE, "utilization",
                   "%.1f%% at the floorplan (core %.1f x %.1f um), target %.0f%%"
                   % (utilization, core[2] - core[0], core[3] - core[1], target))


def check_macros(checker, placed, settings, sizes):
    halo_x, halo_y = (float(value) for value in settings["MACRO_HALO"].split())
    pin_gap = float(settings["PIN_GAP"])
    macros = sorted(((component[3], component[2], name, component)
                     for name, component in placed.components.items() if component[0] == BANK_MACRO))
    unfixed = [name for _, _, name, component in macros if component[1] != "FIXED"]
    checker.report(not macros == [] and not unfixed, "macros fixed",
                   "%d bank macros, %d not fixed" % (len(macros), len(unfixed)))

    # Pairs: each row of macros from west to east, pin sides facing across the gap
    rows = {}
    for y, x, name, component in macros:
        rows.setdefault(round(y, 3), []).append((x, name, component))
    orientation_misses = []
    gap_misses = []
    abutment_misses = []
    pair_boxes = []
    # With the cell block in the middle, each row is two halves of abutting pairs
    split_rows = settings.get("LOGIC_BLOCK", "east") == "middle"
    for y in sorted(rows):
        row = sorted(rows[y])
        if len(row) % 2:
            orientation_misses.append("row at y %.2f has %d macros" % (y, len(row)))
            continue
        split_index = 2 * (len(row) // 4) - 2 if split_rows else None
        for index in range(0, len(row), 2):
            west, east = row[index], row[index + 1]
            west_box = component_box(west[2], sizes)
            east_box = component_box(east[2], sizes)
            if west[2][4] not in PINS_EAST or east[2][4] not in PINS_WEST:
                orientation_misses.append("%s %s / %s %s" % (west[1], west[2][4], east[1], east[2][4]))
            gap = east_box[0] - west_box[2]
            if abs(gap - pin_gap) > PIN_GAP_TOLERANCE:
                gap_misses.append("%s: %.3f um" % (west[1], gap))
            if index + 2 < len(row):
                following = component_box(row[index + 2][2], sizes)
                if index == split_index:
                    if following[0] < east_box[2]:
                        abutment_misses.append("%s overlaps %s" % (east[1], row[index + 2][1]))
                elif abs(following[0] - east_box[2]) > 0.002:
                    abutment_misses.append("%s to %s: %.3f um" % (east[1], row[index + 2][1], following[0] - east_box[2]))
            pair_boxes.append((west_box[0], west_box[1], east_box[2], east_box[3]))
    checker.report(not orientation_misses, "macro orientation",
                   "%d pairs with pin sides facing" % len(pair_boxes) if not orientation_misses
                   else "; ".join(orientation_misses[:4]))
    checker.report(not gap_misses, "pin gap", "%.2f um in every pair" % pin_gap if not gap_misses
                   else "; ".join(gap_misses[:4]))
    checker.report(not abutment_misses, "pairs back to back",
                   ("abutting in two halves of each row" if split_rows else "abutting") if not abutment_misses
                   else "; ".join(abutment_misses[:4]))

    # Keep-outs: a hard blockage over each pair and its halo, and no cell inside one
    halo_boxes = [(box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y) for box in pair_boxes]
    uncovered = [box for box in halo_boxes if not any(covers(blockage, box) for blockage in placed.blockages)]
    checker.report(pair_boxes and not uncovered, "macro keep-outs",
                   "%d pairs covered with halo %.2f x %.2f um" % (len(pair_boxes), halo_x, halo_y) if not uncovered
                   else "%d pairs without a blockage over their halo" % len(uncovered))
    intruders = []
    for name, component in placed.components.items():
        if component[0] in sizes and component[0] != BANK_MACRO and component[2] is not None:
            box = component_box(component, sizes)
            if any(overlaps(box, halo) for halo in halo_boxes):
                intruders.append(name)
    checker.report(not intruders, "cells outside keep-outs",
                   "none inside a pair or its halo" if not intruders
                   else "%d cells inside, such as %s" % (len(intruders), ", ".join(intruders[:3])))


def check_pins(checker, placed, settings):
    west_edge, east_edge = placed.die[0], placed.die[2]
    allowed_layers = set(settings["PIN_LAYERS"].split())
    supply_layer = settings["SUPPLY_PIN_LAYER"]
    misplaced = []
    wrong_layer = []
    for name, pin in placed.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["places"]:
            misplaced.append(name + " (unplaced)")
            continue
        x = pin["places"][0][0]
        if name.startswith(HOST_PREFIXES) and abs(x - west_edge) > 0.5:
            misplaced.append("%s at x %.2f" % (name, x))
        elif name.startswith(CHANNEL_PREFIXES) and abs(x - east_edge) > 0.5:
            misplaced.append("%s at x %.2f" % (name, x))
        elif not name.startswith(HOST_PREFIXES + CHANNEL_PREFIXES):
            misplaced.append(name + " (no side assigned)")
        if not set(pin["layers"]) <= allowed_layers:
            wrong_layer.append("%s on %s" % (name, ",".join(pin["layers"])))
    signal_count = sum(1 for pin in placed.pins.values() if pin["use"] not in ("POWER", "GROUND"))
    checker.report(signal_count > 0 and not misplaced, "pin sides",
                   "%d signal pins, host side west, ch0_/ch1_ east" % signal_count if not misplaced
                   else "%d misplaced, such as %s" % (len(misplaced), "; ".join(misplaced[:4])))
    checker.report(not wrong_layer, "pin layers", "all on %s" % " or ".join(sorted(allowed_layers)) if not wrong_layer
                   else "; ".join(wrong_layer[:4]))
    supply = {name: pin for name, pin in placed.pins.items() if pin["use"] in ("POWER", "GROUND")}
    off_layer = [name for name, pin in supply.items() if not pin["layers"] or set(pin["layers"]) != {supply_layer}]
    checker.report(supply and not off_layer, "supply pins",
                   "%s on %s" % (", ".join(sorted(supply)), supply_layer) if supply and not off_layer
                   else "supply pins %s not all on %s" % (", ".join(sorted(supply)) or "missing", supply_layer))


def check_layers(checker, placed, settings):
    top = settings["MAX_ROUTING_LAYER"]
    settings_ok = layer_index(top) <= layer_index("M6") and settings["SUPPLY_PIN_LAYER"] == "M6"
    checker.report(settings_ok, "routing layer settings",
                   "signals up to %s, supply pins on %s" % (top, settings["SUPPLY_PIN_LAYER"]))
    high = sorted(name for name, net in placed.nets.items() if any(layer_index(layer) > layer_index(top) for layer in net["layers"]))
    special_high = sorted(layer for layer in placed.special_layers if layer_index(layer) > layer_index("M6"))
    checker.report(not high and not special_high, "layers used",
                   "no wire above %s, no supply wire above M6" % top if not high and not special_high
                   else "signal nets above %s: %d; supply layers above M6: %s" % (top, len(high), special_high))


def check_scan(checker, placed, settings, package):
    chain_count = int(settings["SCAN_CHAINS"])
    limit = int(settings["SCAN_CHAIN_MAX"])
    with open(package) as handle:
        declared = re.search(r"PART_CHAINS\s*=\s*(\d+)", handle.read())
    declared = int(declared.group(1)) if declared else None
    checker.report(limit <= 400 and declared == chain_count, "chain settings",
                   "%d chains of %d flops at most, %s in the RTL package" % (chain_count, limit, declared))

    loads = {}
    drivers = {}
    port_nets = {}
    for net_name, net in placed.nets.items():
        for instance, pin in net["connections"]:
            if instance == "PIN":
                port_nets.setdefault(pin, []).append(net_name)
            elif pin in ("SI", "SE", "A"):
                loads.setdefault(net_name, []).append((instance, pin))
            elif pin in ("QN", "Y"):
                drivers[(instance, pin)] = net_name

    def master(instance):
        return placed.components[instance][0] if instance in placed.components else ""

    def output_net(instance):
        pin = "QN" if master(instance).startswith("SDF") else "Y"
        return drivers.get((instance, pin))

    # Scan pins and ports seen from a net through buffers and inverters
    def reach(net):
        shift = []
        ports = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            ports.extend(pin for instance, pin in placed.nets[current]["connections"] if instance == "PIN")
            for instance, pin in loads.get(current, []):
                if pin == "SI":
                    shift.append(instance)
                elif pin == "A" and re.match(r"^(BUF|HB|INV)", master(instance)):
                    following = output_net(instance)
                    if following:
                        frontier.append(following)
        return shift, ports

    scan_flops = {name for name, component in placed.components.items() if component[0].startswith("SDF")}

    # Spare flops stay off the chains and the enable tree until a change uses
    # them, with clock, data, scan enable and scan input tied low
    tie_nets = {net_name for net_name, net in placed.nets.items()
                if any(master(instance).startswith("TIELO") for instance, pin in net["connections"] if pin == "L")}
    spare_pins = {}
    for net_name, net in placed.nets.items():
        for instance, pin in net["connections"]:
            if instance.startswith("spare_") and instance in scan_flops:
                spare_pins.setdefault(instance, {})[pin] = net_name
    spares = {name for name in scan_flops if name.startswith("spare_")}
    untied = sorted(name for name in spares
                    if any(spare_pins.get(name, {}).get(pin) not in tie_nets for pin in ("CLK", "D", "SE", "SI")))
    scan_flops -= spares
    seen = set()
    problems = []
    if untied:
        problems.append("%d spare flops not tied off, such as %s" % (len(untied), untied[0]))
    lengths = []
    for chain in range(chain_count):
        start = port_nets.get("scan_in[%d]" % chain, [None])[0]
        end_port = "scan_out[%d]" % chain
        net = start
        flops = []
        ended = False
        while net is not None and len(flops) <= limit + 1:
            shift, ports = reach(net)
            if end_port in ports and not shift:
                ended = True
                break
            if len(shift) != 1:
                problems.append("chain %d has %d next flops after %d" % (chain, len(shift), len(flops)))
                break
            flops.append(shift[0])
            net = output_net(shift[0])
        if not ended:
            problems.append("chain %d does not reach %s" % (chain, end_port))
        if len(flops) > limit:
            problems.append("chain %d has %d flops" % (chain, len(flops)))
        if flops and "first_stage" in flops[-1]:
            problems.append("chain %d ends on synchronizer stage %s" % (chain, flops[-1]))
        repeated = seen.intersection(flops)
        if repeated:
            problems.append("chain %d repeats %d flops" % (chain, len(repeated)))
        seen.update(flops)
        lengths.append(len(flops))
    outside = scan_flops - seen
    if outside:
        problems.append("%d scan flops on no chain, such as %s" % (len(outside), sorted(outside)[0]))
    plain = [name for name, component in placed.components.items()
             if re.match(r"^DFF[HL]Q", component[0])]
    if plain:
        problems.append("%d flops without scan, such as %s" % (len(plain), plain[0]))
    checker.report(not problems, "scan chains",
                   "%d chains from scan_in to scan_out, %d to %d flops; %d spare flops tied off"
                   % (chain_count, min(lengths), max(lengths), len(spares))
                   if not problems and lengths else "; ".join(problems[:5]))

    # Scan enable reaches every SE through buffers, or an even number of inverters
    polarity = {net: 0 for net in port_nets.get("scan_en", [])}
    frontier = list(polarity)
    while frontier:
        net = frontier.pop()
        for instance, pin in loads.get(net, []):
            if pin == "A" and re.match(r"^(BUF|HB|INV)", master(instance)):
                following = output_net(instance)
                inverted = polarity[net] ^ master(instance).startswith("INV")
                if following and following not in polarity:
                    polarity[following] = inverted
                    frontier.append(following)
    enabled = {instance for net, inverted in polarity.items() if not inverted
               for instance, pin in loads.get(net, []) if pin == "SE"}
    inverted_pins = {instance for net, inverted in polarity.items() if inverted
                     for instance, pin in loads.get(net, []) if pin == "SE"}
    direct = {instance for net in port_nets.get("scan_en", []) for instance, pin in loads.get(net, []) if pin == "SE"}
    missing = scan_flops - enabled
    checker.report(not missing and not direct and not inverted_pins, "scan enable tree",
                   "%d SE pins behind %d buffered nets" % (len(enabled), len(polarity) - 1)
                   if not missing and not direct and not inverted_pins
                   else "%d SE pins not reached, %d inverted, %d on the port net itself"
                   % (len(missing), len(inverted_pins), len(direct)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF of the placed partition")
    parser.add_argument("--package", default="rtl/psb_pkg.sv", help="RTL package with PART_CHAINS")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_cell_sizes(arguments.kit)
    floorplan = Def(arguments.floorplan)
    placed = Def(arguments.placed)
    checker = Checker()
    check_utilization(checker, floorplan, settings, sizes)
    check_macros(checker, placed, settings, sizes)
    check_pins(checker, placed, settings)
    check_layers(checker, placed, settings)
    check_scan(checker, placed, settings, arguments.package)
    print("%d misses" % checker.misses)
    return 1 if checker.misses else 0


if __name__ == "__main__":
    sys.exit(main())
