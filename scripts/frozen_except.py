#!/usr/bin/env python3
"""Copy the cells that an ECO stage removed into a sign-off configuration's [frozen] except list."""
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, nargs="+", help="the ECO stages' change reports")
    parser.add_argument("--config", required=True)
    args = parser.parse_args()
    removed = []
    for path in args.changes:
        for line in open(path):
            words = line.split()
            if words and words[0] == "removed":
                removed.append(words[1])
    text = open(args.config).read()
    listed = ", ".join(f'"{name}"' for name in sorted(removed, key=lambda n: (len(n), n)))
    new, count = re.subn(r"^except = \[[^\]]*\]", f"except = [{listed}]", text, flags=re.M)
    if count != 1:
        raise SystemExit(f"{args.config}: no single except line")
    new, count = re.subn(r"gates of the old cones that lost their last load: \d+ cells",
                         f"gates of the old cones that lost their last load: {len(removed)} cells", new)
    open(args.config, "w").write(new)
    print(f"{len(removed)} removed cells listed in {args.config}")


if __name__ == "__main__":
    main()
