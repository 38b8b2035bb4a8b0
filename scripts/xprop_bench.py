#!/usr/bin/env python3
"""Testbench for a four-state reset run: from an unknown start, no control output may be unknown after reset."""

import argparse
import glob
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CONTROL = re.compile(r"(_valid|_ready|_credit|^apb_pready|^apb_pslverr)$")
HELD_LOW = re.compile(r"(_valid|_ready|_credit|^apb_psel|^apb_penable|^apb_pwrite|^scan_en|^test_mode)$")
PERIODS_NS = {"core_clk": 0.941, "apb_clk": 10.0}
RESET_CYCLES = 12
CHECKED_CYCLES = 40


def rtl_ports(path, top):
    """Ports of an ANSI module header: (direction, range text, name)."""
    with open(path) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    header = re.search(r"module\s+%s\b.*?\((.*?)\);" % top, text, re.S)
    if not header:
        raise SystemExit("no module %s in %s" % (top, path))
    ports = []
    for match in re.finditer(r"\b(input|output)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)", header.group(1)):
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    return ports


def netlist_ports(path, top):
    module = netlist.read_verilog(path)[top]
    ports = []
    for name, direction, bits in module.ports:
        vector = module.vectors.get(name)
        ports.append((direction, "[%d:%d]" % vector if vector else "", name))
    return ports


def bench(top, ports, package):
    lines = ["`timescale 1ns/1ps", "module xprop_tb;"]
    if package:
        lines.append("  import %s::*;" % package)
    for direction, width, name in ports:
        lines.append("  logic %s %s;" % (width, name))
    lines.append("  integer unknown = 0;")
    lines.append("  integer samples = 0;")
    lines.append("  logic checking = 1'b0;")
    lines.append("  %s dut (.*);" % top)
    clocks = [name for direction, _, name in ports if direction == "input" and name in PERIODS_NS]
    resets = [name for direction, _, name in ports if direction == "input" and name.endswith("rst_n")]
    for clock in clocks:
        lines.append("  initial %s = 1'b0;" % clock)
        lines.append("  always #%.4f %s = ~%s;" % (PERIODS_NS[clock] / 2, clock, clock))

    # Known inputs, reset asserted from time zero and released at the falling edge
    lines.append("  initial begin")
    for direction, _, name in ports:
        if direction != "input" or name in clocks:
            continue
        if name in resets:
            lines.append("    %s = 1'b0;" % name)
        else:
            lines.append("    %s = '0;" % name)
    slowest = max(PERIODS_NS[clock] for clock in clocks)
    lines.append("    #%.4f;" % (RESET_CYCLES * slowest))
    for name in resets:
        lines.append("    %s = 1'b1;" % name)
    lines.append("    checking = 1'b1;")
    lines.append("    #%.4f;" % (CHECKED_CYCLES * PERIODS_NS["core_clk"] + 3 * slowest))
    lines.append('    $display("XPROP %s: %%0d samples after reset, %%0d unknown", samples, unknown);' % top)
    lines.append('    if (unknown != 0) $error("control outputs unknown after reset");')
    lines.append("    $finish;")
    lines.append("  end")

    # Every control output sampled at each falling edge of the core clock
    controls = [name for direction, _, name in ports if direction == "output" and CONTROL.search(name)]
    lines.append("  always @(negedge core_clk) begin")
    lines.append("    if (checking) begin")
    lines.append("      samples = samples + 1;")
    for name in controls:
        lines.append("      if ($isunknown(%s)) begin" % name)
        lines.append('        $display("XPROP unknown %s = %%b at %%0t", %s, $time);' % (name, name))
        lines.append("        unknown = unknown + 1;")
        lines.append("      end")
    lines.append("    end")
    lines.append("  end")
    lines.append("endmodule")
    return "\n".join(lines) + "\n", controls


def cell_models(source_dir, output, flavors):
    """The kit's cell models, which come for one threshold voltage, renamed for each flavor used."""
    text = []
    for path in sorted(glob.glob(os.path.join(source_dir, "asap7sc7p5t_*_RVT_TT_*.v"))):
        with open(path) as handle:
            text.append(handle.read())
    text = "\n".join(text)
    if not text:
        raise SystemExit("no cell models in %s" % source_dir)
    with open(output, "w") as handle:
        for flavor in flavors:
            handle.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_%s" % flavor, text) if flavor != "R" else text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="RTL file with the top's ANSI header")
    source.add_argument("--netlist", help="gate-level netlist of the top")
    parser.add_argument("--package", default="psb_pkg")
    parser.add_argument("--output", required=True)
    parser.add_argument("--cell-models", nargs=2, metavar=("KIT_MODELS_DIR", "OUTPUT"))
    arguments = parser.parse_args()

    if arguments.rtl:
        ports = rtl_ports(arguments.rtl, arguments.top)
        package = arguments.package
    else:
        ports = netlist_ports(arguments.netlist, arguments.top)
        package = None
    text, controls = bench(arguments.top, ports, package)
    if not controls:
        raise SystemExit("no control outputs among the ports of %s" % arguments.top)
    with open(arguments.output, "w") as handle:
        handle.write(text)
    if arguments.cell_models:
        cell_models(arguments.cell_models[0], arguments.cell_models[1], ["R", "L", "SL"])
    print("%s: %d control outputs checked" % (arguments.top, len(controls)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
