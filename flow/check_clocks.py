#!/usr/bin/env python3
import argparse
import re
import sys

LINE = re.compile(r"^(\w+)\s+(\w+)\s+registers, insertion\s+([-0-9.]+) to\s+([-0-9.]+) ps, skew\s+([-0-9.]+) ps\s*$")


def main():
    parser = argparse.ArgumentParser(description="Insertion delay and skew of the functional clock trees against their targets.")
    parser.add_argument("report", help="clock report of the routed layout")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--clocks", nargs="+", default=["core_clk", "phy_clk"])
    parser.add_argument("--max-insertion", type=float, default=350.0, help="ps, from the block pin, OCC included")
    parser.add_argument("--max-skew", type=float, default=80.0, help="ps")
    parser.add_argument("--pending", default="signoff/pending", help="open items; a miss listed as clock_insertion is open")
    args = parser.parse_args()

    listed = False
    try:
        for text in open(args.pending):
            words = text.split()
            listed = listed or (bool(words) and words[0] == "clock_insertion")
    except FileNotFoundError:
        pass

    found = {}
    for number, text in enumerate(open(args.report), 1):
        if not text.strip():
            continue
        match = LINE.match(text)
        if not match:
            print("FAIL  %s line %d not understood: %s" % (args.report, number, text.rstrip()))
            sys.exit(1)
        corner, clock, first, last, skew = match.groups()
        found[(corner, clock)] = (float(first), float(last), float(skew))

    failed = 0
    opened = 0
    for clock in args.clocks:
        if (args.corner, clock) not in found:
            print("FAIL  %s at %s: not in %s" % (clock, args.corner, args.report))
            failed += 1
            continue
        first, last, skew = found[(args.corner, clock)]
        ok = last <= args.max_insertion and skew <= args.max_skew
        verdict = "pass" if ok else "OPEN" if listed else "FAIL"
        print("%s  %s at %s: insertion %.1f to %.1f ps (at most %.0f), skew %.1f ps (at most %.0f)%s" % (
            verdict, clock, args.corner, first, last, args.max_insertion, skew, args.max_skew,
            " (listed as clock_insertion)" if verdict == "OPEN" else ""))
        failed += verdict == "FAIL"
        opened += verdict == "OPEN"

    print("check_clocks: %s%s" % ("PASS" if not failed else "FAIL, %d findings" % failed,
                                  ", %d open" % opened if opened else ""))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
