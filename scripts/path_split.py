#!/usr/bin/env python3
"""Side by side: one setup path's launch reference, data path, capture clock and slack, from full path reports."""
import sys


def parts(path):
    lines = open(path).read().splitlines()
    times = []
    for line in lines:
        tokens = line.split()
        numbers = []
        for token in tokens:
            try:
                numbers.append(float(token))
            except ValueError:
                break
        if numbers and len(numbers) < len(tokens):
            delay = numbers[-2] if len(numbers) >= 2 else 0.0
            times.append((delay, numbers[-1], " ".join(tokens[len(numbers):])))
    if not times:
        sys.exit(f"{path}: no path lines")

    def find(text, after=0):
        for index in range(after, len(times)):
            if text in times[index][2]:
                return index
        sys.exit(f"{path}: no line with '{text}'")

    external = find("input external delay")
    reference = times[external][1] - times[external][0]
    arrival = times[find("data arrival time")][1]
    second_edge = find("clock core_clk (rise edge)", external)
    period = times[second_edge][1]
    capture_pin = find("/CLK", second_edge)
    capture = times[capture_pin][1] - period
    uncertainty = times[find("clock uncertainty", second_edge)][0]
    setup = times[find("library setup time", second_edge)][0]
    slack = times[find("slack (")][1]
    return {
        "launch reference clock (ps)": reference,
        "input delay (ps)": times[external][0],
        "data path from the port (ps)": arrival - times[external][1],
        "capture clock at the register (ps)": capture,
        "uncertainty and setup (ps)": uncertainty + setup,
        "slack (ps)": slack,
    }


def main():
    names = sys.argv[1::2]
    files = sys.argv[2::2]
    if len(names) != 2 or len(files) != 2:
        sys.exit("usage: path_split.py NAME REPORT NAME REPORT")
    first, second = parts(files[0]), parts(files[1])
    print("%-36s %10s %10s %10s" % ("part", names[0], names[1], "change"))
    for key in first:
        print("%-36s %10.1f %10.1f %+10.1f" % (key, first[key], second[key], second[key] - first[key]))


if __name__ == "__main__":
    main()
