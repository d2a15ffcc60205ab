#!/usr/bin/env python3
# ==============================================================================
# slvt_share.py            SLVT share of the cells in a netlist
# ==============================================================================

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*(\w+?_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.MULTILINE)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        with open(args.netlist) as netlist:
            text = netlist.read()
    except OSError as error:
        sys.exit(f"slvt_share: cannot read {args.netlist}: {error}")

    # Taps, fillers and decaps carry no logic and are left out.
    flavors = Counter(match.group(2) for match in INSTANCE.finditer(text)
                      if not match.group(1).startswith(("TAPCELL", "FILLER", "DECAP")))
    total = sum(flavors.values())
    if total == 0:
        sys.exit(f"slvt_share: no ASAP7 cell found in {args.netlist}")

    share = 100.0 * flavors["SL"] / total
    print(f"cells {total}  RVT {flavors['R']}  LVT {flavors['L']}  SLVT {flavors['SL']}")
    print(f"SLVT share {share:.1f}% (limit {args.limit:.0f}%)")
    if share > args.limit:
        print("slvt_share: FAIL")
        return 1
    print("slvt_share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
