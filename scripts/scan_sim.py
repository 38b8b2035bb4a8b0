#!/usr/bin/env python3
"""Scan shift simulation of every chain on the final netlists, with cell models from the kit's Liberty."""

import argparse
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PERIOD_NS = 10
EXTRA_CYCLES = 64

# Latch open while the clock is low, as the kit's integrated clock gate
CLOCK_GATE_MODEL = """module {name} (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK)
      enable_latched <= ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def cell_models(kit, work):
    """Behavioural models of the kit's cells at the typical corner, made by Yosys from Liberty."""
    models = os.path.join(work, "cells.v")
    if os.path.exists(models):
        return models
    liberty_dir = os.path.join(work, "liberty")
    os.makedirs(liberty_dir, exist_ok=True)
    commands = []
    for path in sorted(glob.glob(os.path.join(kit, "lib", "NLDM", "asap7sc7p5t_*_*VT_TT_nldm_*.lib*"))):
        plain = os.path.join(liberty_dir, os.path.basename(path).replace(".gz", ""))
        if path.endswith(".gz"):
            with gzip.open(path, "rb") as source, open(plain, "wb") as target:
                shutil.copyfileobj(source, target)
        else:
            shutil.copyfile(path, plain)
        commands.append("read_liberty -ignore_miss_func -ignore_miss_dir %s" % plain)
    if not commands:
        raise SystemExit("no Liberty files under %s" % kit)
    commands.append("write_verilog -noattr %s.partial" % models)
    subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)
    os.rename(models + ".partial", models)
    return models


def bench(design, module, chains, cycles, pattern_file, output_file):
    """Testbench: shift mode, every clock at the shift period, pattern in at the falling edge."""
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    connections = []
    clocks = []
    for name, direction, bits in module.ports:
        width = len(bits)
        declaration = "logic [%d:0] %s;" % (width - 1, name) if name in module.vectors else "logic %s;" % name
        lines.append("  " + declaration)
        connections.append(".%s(%s)" % (name, name))
        if direction == "input" and name.endswith("_clk"):
            clocks.append(name)
    count = len(chains)
    lines += [
        "  logic [%d:0] pattern [0:%d];" % (count - 1, cycles - 1),
        "  integer cycle;",
        "  integer file;",
        "  %s dut (%s);" % (design, ", ".join(connections)),
        "  initial begin",
        '    $readmemb("%s", pattern);' % pattern_file,
        '    file = $fopen("%s", "w");' % output_file,
    ]
    for name, direction, bits in module.ports:
        if direction != "input":
            continue
        if name in clocks:
            lines.append("    %s = 1'b0;" % name)
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            lines.append("    %s = '1;" % name)
        elif name != "scan_in":
            lines.append("    %s = '0;" % name)
    lines += [
        "    scan_in = '0;",
        "    for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles,
        "      #%d;" % (PERIOD_NS // 2),
        '      $fdisplay(file, "%%b", scan_out[%d:0]);' % (count - 1),
        "      scan_in = pattern[cycle];",
        "      #%d;" % (PERIOD_NS // 2),
        "    end",
        "    $fclose(file);",
        "    $finish;",
        "  end",
    ]
    for clock in clocks:
        lines.append("  always #%d %s = ~%s;" % (PERIOD_NS // 2, clock, clock))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def observed_shift(sent, received, longest):
    """Delay and inversion under which the output repeats the input, or None."""
    for delay in range(1, longest + 1):
        for inverted in (0, 1):
            if all(received[cycle] == (sent[cycle - delay] ^ inverted) for cycle in range(delay, len(received))):
                return delay, inverted
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="final netlist of the partition")
    parser.add_argument("--top", help="final netlist of the top; without it the partition alone")
    parser.add_argument("--models", nargs="*", default=[], help="bench models of the SRAMs")
    parser.add_argument("--kit", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--limit", type=int, default=400)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    inputs = [arguments.partition] + ([arguments.top] if arguments.top else [])
    missing = [path for path in inputs + arguments.models if not os.path.exists(path)]
    if missing:
        print("FAIL scan shift: missing %s" % ", ".join(missing))
        print("0 passed, 1 failed")
        return 1
    os.makedirs(arguments.work, exist_ok=True)

    # Expected length and inversion of each chain, traced in the netlist
    modules = netlist.read_verilog(arguments.partition)
    design = "psb_partition"
    if arguments.top:
        modules.update(netlist.read_verilog(arguments.top))
        design = "laumontite_psb"
    flat = netlist.Flat(modules, design)
    module = modules[design]
    chains = sorted((bit for bit, (direction, _) in flat.ports.items()
                     if direction == "input" and bit.startswith("scan_in[")), key=lambda bit: int(bit[8:-1]))
    expected = {}
    for port in chains:
        flops, inversions, end_port, problems = netlist.trace_chain(flat, port, arguments.limit)
        expected[int(port[8:-1])] = (len(flops), inversions % 2, end_port, problems)
    longest = max(length for length, _, _, _ in expected.values())
    cycles = 2 * longest + EXTRA_CYCLES

    # Random pattern per chain, a different stream each
    generator = random.Random(7)
    pattern = [[generator.randint(0, 1) for _ in chains] for _ in range(cycles)]
    pattern_file = os.path.abspath(os.path.join(arguments.work, "pattern.mem"))
    with open(pattern_file, "w") as handle:
        for row in pattern:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    output_file = os.path.abspath(os.path.join(arguments.work, "scan_out.txt"))
    if os.path.exists(output_file):
        os.remove(output_file)

    # Clock gates, which Liberty gives no function
    gates = sorted({master for master, _ in flat.cells.values() if master.startswith("ICG")})
    gate_file = os.path.join(arguments.work, "clock_gates.sv")
    with open(gate_file, "w") as handle:
        handle.write("".join(CLOCK_GATE_MODEL.format(name=name) for name in gates))
    bench_file = os.path.join(arguments.work, "scan_tb.sv")
    with open(bench_file, "w") as handle:
        handle.write(bench(design, module, chains, cycles, pattern_file, output_file))

    models = cell_models(arguments.kit, os.path.dirname(os.path.abspath(arguments.work)))
    build = os.path.join(arguments.work, "obj")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique", "-j", str(arguments.jobs),
               "--top-module", "scan_tb", "-Mdir", build, "-o", "scan_tb",
               models, gate_file] + arguments.models + inputs + [bench_file]
    with open(os.path.join(arguments.work, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    if result.returncode:
        print("FAIL scan shift: the simulator could not build the bench, see %s/build.log" % arguments.work)
        print("0 passed, %d failed" % len(chains))
        return 1
    with open(os.path.join(arguments.work, "run.log"), "w") as log:
        result = subprocess.run([os.path.join(build, "scan_tb"), "+verilator+rand+reset+2"],
                                stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout)
    received = []
    if result.returncode == 0 and os.path.exists(output_file):
        with open(output_file) as handle:
            for line in handle:
                bits = line.strip()
                if not re.match(r"^[01]{%d}$" % len(chains), bits):
                    bits = "x" * len(chains)
                received.append(bits[::-1])
    if len(received) != cycles:
        print("FAIL scan shift: the simulation gave %d of %d cycles, see %s/run.log"
              % (len(received), cycles, arguments.work))
        print("0 passed, %d failed" % len(chains))
        return 1

    # Each chain must repeat its pattern after its traced length, with its traced inversion
    passed = failed = 0
    print("%-6s %-8s %-9s %-9s %s" % ("chain", "flops", "inverts", "result", "detail"))
    for position, port in enumerate(chains):
        index = int(port[8:-1])
        length, inversion, end_port, problems = expected[index]
        sent = [row[position] for row in pattern]
        got = [int(row[position]) if row[position] in "01" else -1 for row in received]
        found = observed_shift(sent, got, longest + 2)
        good = not problems and found == (length, inversion) and length <= arguments.limit
        if found is None:
            detail = "pattern never seen at scan_out[%d]" % index
        else:
            detail = "seen after %d cycles, %s" % (found[0], "inverted" if found[1] else "as sent")
        if problems:
            detail += "; trace: %s" % "; ".join(problems)
        print("%-6d %-8d %-9s %-9s %s" % (index, length, "yes" if inversion else "no",
                                        "PASS" if good else "FAIL", detail))
        passed += good
        failed += not good
    print("scan shift %s: %d chains" % (design, len(chains)))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
