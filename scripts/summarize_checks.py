#!/usr/bin/env python3
"""Tables and verdicts of the flat timing and clock report sessions; a session that left no summary fails."""

import argparse
import os
import sys

INSERTION_LIMIT_PS = 600.0
SKEW_LIMIT_PS = {"flat": 100.0}
LEVEL_SKEW_LIMIT_PS = 80.0
HOLD_SHARE_LIMIT_PCT = 10.0


def read_summary(path):
    figures = {}
    misses = []
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition("\t")
            if key == "miss":
                misses.append(value)
            else:
                figures[key] = value
    return figures, misses


def number(figures, key):
    try:
        return float(figures[key])
    except (KeyError, ValueError):
        return None


def flat_timing(directory, sessions):
    failed = 0
    print("%-12s %9s %11s %9s %9s %9s %10s %10s  %s" % ("session", "setup WNS", "setup TNS", "hold WNS", "hold TNS",
                                                     "boundary", "bnd setup", "bnd hold", "verdict"))
    for session in sessions:
        path = os.path.join(directory, session, "summary.tsv")
        if not os.path.exists(path):
            print("%-12s did not run (no %s)  FAIL" % (session, path))
            failed += 1
            continue
        figures, misses = read_summary(path)
        if figures.get("verdict") not in ("PASS", "FAIL"):
            print("%-12s summary ends early  FAIL" % session)
            failed += 1
            continue
        paths = {check: sum(int(value) for key, value in figures.items()
                            if key.startswith("boundary_%s_" % check) and "_paths:" in key)
                 for check in ("setup", "hold")}
        worst = {}
        for check in ("setup", "hold"):
            values = [float(value) for key, value in figures.items()
                      if key.startswith("boundary_%s_" % check) and "_wns_ps:" in key and value != "none"]
            worst[check] = "%.1f" % min(values) if values else "none"
        print("%-12s %9s %11s %9s %9s %4d/%-4d %10s %10s  %s" % (
            session, figures.get("setup_wns_ps"), figures.get("setup_tns_ps"), figures.get("hold_wns_ps"),
            figures.get("hold_tns_ps"), paths["setup"], paths["hold"], worst["setup"], worst["hold"],
            figures["verdict"]))
        crossings = ["%s %s paths, worst %s ps" % (name, figures.get("crossing_%s_paths" % key),
                                                   figures.get("crossing_%s_wns_ps" % key))
                     for name, key in (("apb_clk to core_clk", "apb_clk_core_clk"),
                                       ("core_clk to apb_clk", "core_clk_apb_clk"))]
        print("    APB crossing setup: %s" % "; ".join(crossings))
        for miss in misses:
            print("    %s" % miss)
        failed += figures["verdict"] != "PASS"
    print("flat timing: %s" % ("PASS" if not failed else "FAIL"))
    print("%d passed, %d failed" % (len(sessions) - failed, failed))
    return 1 if failed else 0


def clock_report(directory, sessions):
    failed = 0
    print("%-20s %6s %11s %9s %7s %9s %7s  %s" % ("session", "pins", "insertion", "skew", "limit", "hold buf",
                                                 "of area", "verdict"))
    for session in sessions:
        level = session.rsplit("_", 1)[0]
        path = os.path.join(directory, session, "summary.tsv")
        if not os.path.exists(path):
            print("%-20s did not run (no %s)  FAIL" % (session, path))
            failed += 1
            continue
        figures, _ = read_summary(path)
        skew_limit = SKEW_LIMIT_PS.get(level, LEVEL_SKEW_LIMIT_PS)
        insertion = number(figures, "judged_insertion_ps")
        skew = number(figures, "judged_skew_ps")
        share = number(figures, "hold_share_pct")
        misses = []
        if number(figures, "parasitics_files") in (None, 0.0) or number(figures, "unannotated_drivers") != 0:
            misses.append("parasitics incomplete")
        if insertion is None or insertion > INSERTION_LIMIT_PS:
            misses.append("insertion %s ps over %.0f" % (figures.get("judged_insertion_ps"), INSERTION_LIMIT_PS))
        if skew is None or skew > skew_limit:
            misses.append("skew %s ps over %.0f" % (figures.get("judged_skew_ps"), skew_limit))
        if share is None or share >= HOLD_SHARE_LIMIT_PCT:
            misses.append("hold buffers %s%% of cell area" % figures.get("hold_share_pct"))
        print("%-20s %6s %11s %9s %7.0f %9s %6s%%  %s" % (
            session, figures.get("judged_pins"), figures.get("judged_insertion_ps"), figures.get("judged_skew_ps"),
            skew_limit, figures.get("hold_cells"), figures.get("hold_share_pct"), "FAIL" if misses else "PASS"))
        print("    port registers %s (insertion %s, skew %s ps), SRAM clock pins %s (insertion %s, skew %s ps)" % (
            figures.get("port_registers_pins"), figures.get("port_registers_insertion_ps"),
            figures.get("port_registers_skew_ps"), figures.get("sram_pins_pins"),
            figures.get("sram_pins_insertion_ps"), figures.get("sram_pins_skew_ps")))
        print("    spare cells %s (%s um2), outside the cell area of the hold share" % (
            figures.get("spare_cells", "none counted"), figures.get("spare_area_um2", "0")))
        for name in sorted(key for key in figures if key.startswith("band_ps:")):
            group = name.split(":", 1)[1]
            offset = figures.get("band_offset_ps:" + group)
            print("    band %-13s %s%s" % (group, figures[name], "" if offset is None else ", %s ps from the top's" % offset))
        for miss in misses:
            print("    %s" % miss)
        failed += bool(misses)
    print("clock report: %s" % ("PASS" if not failed else "FAIL"))
    print("%d passed, %d failed" % (len(sessions) - failed, failed))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=("flat-timing", "clock-report"))
    parser.add_argument("directory")
    parser.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()
    if arguments.check == "flat-timing":
        return flat_timing(arguments.directory, arguments.sessions)
    return clock_report(arguments.directory, arguments.sessions)


if __name__ == "__main__":
    sys.exit(main())
