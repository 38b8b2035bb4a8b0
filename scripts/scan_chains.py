#!/usr/bin/env python3
"""Scan chains of one level traced through its final netlists, as a table of ports and lengths; the tracing and its
checks are those of check_targets.py chains."""

import argparse
import csv
import json
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_targets  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", help="top netlist; without it the partition alone")
    parser.add_argument("--limit", type=int, default=400)
    parser.add_argument("--csv", required=True)
    arguments = parser.parse_args()

    checker = check_targets.Checker()
    with tempfile.TemporaryDirectory() as work:
        arguments.json = os.path.join(work, "chains.json")
        try:
            check_targets.check_chains(checker, arguments)
        except (check_targets.netlist.NetlistError, ValueError, KeyError) as error:
            checker.report(False, "scan chains", "could not run: %s" % error)
        if checker.misses or not os.path.exists(arguments.json):
            return 1
        with open(arguments.json) as handle:
            traced = json.load(handle)

    with open(arguments.csv, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["chain", "scan_in", "scan_out", "flops", "inversions", "scan_out_polarity", "domain"])
        for chain in traced["chains"]:
            domain = chain["domain"] if chain["domain"] != "top" else traced["design"]
            writer.writerow([chain["index"], "scan_in[%d]" % chain["index"], chain["end"], chain["length"],
                             chain["inversions"], "inverted" if chain["inversions"] % 2 else "true", domain])
    return 0


if __name__ == "__main__":
    sys.exit(main())
