#!/usr/bin/env python3
"""SLVT share of a netlist"""

import argparse
import collections
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT instances in a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    # Count instances by flavour, physical cells aside
    counts = collections.Counter()
    with open(args.netlist) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            cell = match.group(1)
            if PHYSICAL.match(cell):
                continue
            flavour = FLAVOUR.search(cell)
            counts[flavour.group(1) if flavour else "other"] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"check_vt_share: FAIL no instances in {args.netlist}")
        return 1

    # Judge the share
    share = 100.0 * counts["SL"] / total
    print(f"check_vt_share: {total} instances, LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}, other {counts['other']}")
    if share > args.limit:
        print(f"check_vt_share: FAIL SLVT is {share:.1f}% of the instances, limit {args.limit:.0f}%")
        return 1
    print(f"check_vt_share: pass  SLVT is {share:.1f}% of the instances, limit {args.limit:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
