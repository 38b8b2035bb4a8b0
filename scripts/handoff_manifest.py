#!/usr/bin/env python3
"""Manifest and checksums of the hand-off folder; each file is rewritten only when its content changes."""

import argparse
import hashlib
import os
import subprocess
import sys

LEVELS = ("laumontite_psb", "psb_partition")

CONTENTS = [
    ("LEVEL.odb", "routed database"),
    ("LEVEL.gds", "layout; the SRAM cells are empty, since the kit has no SRAM layout"),
    ("LEVEL.lef", "abstract: outline, pins, obstructions"),
    ("LEVEL.v", "final netlist, scan chains stitched, fill and tap cells left out"),
    ("LEVEL_CORNER.lib", "timing model of one corner (slow, typical, fast)"),
    ("LEVEL_CORNER.spef", "parasitics of one corner, extracted by OpenROAD as sign-off extracts; the kit has one set of extraction rules, so the three are equal"),
    ("LEVEL_MODE.sdc", "constraints of one mode (func, shift), read by the timer alone"),
    ("LEVEL_MODE_budgets.sdc", "port delays of one mode with their clocks, a subset of the mode's constraints"),
    ("budgets.csv", "port budgets of both modes, by bus"),
    ("scan_chains.csv", "scan chains: scan-in and scan-out ports, flops, polarity"),
    ("sdc_check.txt", "the constraint files read by the timer alone against this folder's netlist and Liberty"),
]

MADE = """\
How the files were made
-----------------------

The database, GDS, LEF, netlist, Liberty and SPEF are the layout's own, copied
from the final stage of each level. Each corner's Liberty was written in a
session of its own, from the functional constraints without the driving cells.

The committed constraints count the port budgets from the mean clock arrival
at the registers, through a procedure of the sign-off installation. For the
hand-off, the router read each level's final database with the parasitics of
slow, typical and fast loaded and the committed SDC of each mode, and found
for each clock the register whose arrival stays nearest the mean at all three
corners. The hand-off SDC is the committed file with that procedure replaced
by the register's clock pin as -reference_pin, and with every clock
propagated. Everything else in it, comments included, is as committed.

The budgets table and the budgets SDC come from the constraints as the router
wrote them back (write_sdc) in the same session, one line for each port, so
they show exactly what the timer applied. Each SDC here was then read by
OpenSTA alone against this folder's netlist and Liberty (the slow corner; the
top with the partition's own Liberty), and a single message while reading
fails the hand-off. Its check_setup findings are listed for the record. In
shift mode OpenSTA passes no clock through a clock gate whose test enable is
held at 1, so the registers behind the gates show as unconstrained there,
while the sign-off command times them.

The scan table is traced from the final netlists (at the top, with the
partitions' netlists) by the same code as the project's scan chain check.
The reports are the flat timing and clock report of the run, from its own
check sessions.
"""

ESTIMATES = """\
Estimates
---------

The SRAMs (fakeram_256x128 in the partitions, fakeram_256x64 at the top) have
an abstract model with a typical view only, used at every corner with 10% of
derate either way. Every figure that rests on it is an estimate: timing into
and out of the macros (their setup, hold and clock-to-output at slow and fast,
and so the paths through them in the Liberty models), the power of the macros
(2.0 mW for each 256x128 and 1.2 mW for each 256x64), and the static IR drop
that follows from it.
"""


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def write_if_changed(path, text):
    if os.path.exists(path):
        with open(path) as handle:
            if handle.read() == text:
                return
    with open(path + ".new", "w") as handle:
        handle.write(text)
    os.replace(path + ".new", path)


def git(*arguments):
    return subprocess.run(["git"] + list(arguments), check=True, capture_output=True, text=True).stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--versions", required=True, help="file of 'role: version' lines")
    parser.add_argument("--release", default="", help="lines on the release and how its layouts were made")
    arguments = parser.parse_args()

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    with open(arguments.versions) as handle:
        versions = [line.rstrip() for line in handle if line.strip()]

    files = []
    for level in LEVELS:
        for name in sorted(os.listdir(os.path.join(arguments.handoff, level))):
            files.append(os.path.join(level, name))
    for root, _, names in sorted(os.walk(os.path.join(arguments.handoff, "reports"))):
        for name in sorted(names):
            files.append(os.path.relpath(os.path.join(root, name), arguments.handoff))

    lines = ["Laumontite-PSB hand-off", "=======================", ""]
    lines.append("laumontite_psb is the block, holding four copies of the hardened partition psb_partition.")
    lines.append("")
    for line in arguments.release.split("|"):
        if line.strip():
            lines.append(line.strip())
    lines.append("")
    lines.append("Run: %s" % arguments.run)
    lines.append("Commit: %s, %s" % (commit, "working tree clean" if not changes else
                                     "working tree dirty (%d files changed or untracked)" % len(changes)))
    lines.append("")
    lines.append("Tools")
    lines.append("-----")
    lines.append("")
    lines.extend(versions)
    lines.append("")
    lines.append("Files")
    lines.append("-----")
    lines.append("")
    lines.append("Each level's folder holds (LEVEL, CORNER and MODE stand for the names):")
    lines.append("")
    for pattern, meaning in CONTENTS:
        lines.append("  %-24s %s" % (pattern, meaning))
    lines.append("")
    lines.append("reports/ holds the run's flat timing and clock report, as tables (*.txt) and")
    lines.append("by session (the clock report's *_arrivals.tsv give every register and SRAM clock pin).")
    lines.append("SHA256SUMS lists the checksum of every file.")
    lines.append("")
    width = max(len(name) for name in files)
    for name in files:
        lines.append("  %-*s %12d" % (width, name, os.path.getsize(os.path.join(arguments.handoff, name))))
    lines.append("")
    lines.extend(MADE.splitlines())
    lines.append("")
    lines.append("Constraint checks")
    lines.append("-----------------")
    lines.append("")
    for level in LEVELS:
        with open(os.path.join(arguments.handoff, level, "sdc_check.txt")) as handle:
            lines.extend(line.rstrip() for line in handle)
    lines.append("")
    lines.append("Checks of the run")
    lines.append("-----------------")
    for report in ("flat_timing.txt", "clock_report.txt"):
        lines.append("")
        with open(os.path.join(arguments.handoff, "reports", report)) as handle:
            lines.extend(line.rstrip() for line in handle)
    lines.append("")
    lines.extend(ESTIMATES.splitlines())

    write_if_changed(os.path.join(arguments.handoff, "MANIFEST.txt"), "\n".join(lines) + "\n")
    sums = "".join("%s  %s\n" % (digest(os.path.join(arguments.handoff, name)), name) for name in files)
    write_if_changed(os.path.join(arguments.handoff, "SHA256SUMS"), sums)
    print("manifest: %d files, run %s, commit %s%s" % (len(files), arguments.run, commit[:12],
                                                       " (dirty)" if changes else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
