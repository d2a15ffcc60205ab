#!/usr/bin/env python3
# ==============================================================================
# hold_losses.py           Hold slack lost from each repair to sign-off
# ==============================================================================
"""Joins the endpoint slack tables of scripts/hold_slack.tcl: the loss of each
endpoint from a repair stage to the routed layout, the pessimism of the
two-corner session at FF, and the buffers that a lower margin would save."""

import argparse
import math
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_buffers import ECO, REPAIRS  # noqa: E402

NEAR = 10.0
CUTS = [0.0, 5.0, 10.0, 15.0]
ORDER = list(REPAIRS.values()) + [ECO]


class TableError(Exception):
    pass


def read_table(path):
    """{endpoint: {column: slack}} of one session, with a worst column."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise TableError(f"{path} is missing or empty")
    rows = {}
    with open(path) as table:
        header = table.readline().split()
        if header[:2] != ["endpoint", "worst"] or len(header) < 3:
            raise TableError(f"{path} has no endpoint table header")
        ended = None
        for number, line in enumerate(table, 2):
            fields = line.split()
            if fields[:1] == ["end"] and len(fields) == 2 and fields[1].isdigit():
                ended = int(fields[1])
                continue
            if ended is not None or len(fields) != len(header):
                raise TableError(f"{path}:{number}: cannot read {line.strip()!r}")
            try:
                values = [None if value == "-" else float(value) for value in fields[1:]]
            except ValueError:
                raise TableError(f"{path}:{number}: cannot read {line.strip()!r}")
            if values[0] is None:
                raise TableError(f"{path}:{number}: no worst slack")
            rows[fields[0]] = dict(zip(header[1:], values))
    if ended is None:
        raise TableError(f"{path} is truncated (no end line)")
    if ended != len(rows) or not rows:
        raise TableError(f"{path} holds {len(rows)} endpoints, its end line says {ended}")
    return rows


def read_buffers(path):
    """{repair: [(buffer, [endpoints])]} from the census list."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise TableError(f"{path} is missing or empty")
    repairs = defaultdict(list)
    count = None
    with open(path) as listing:
        if listing.readline().rstrip("\n").split("\t") != ["buffer", "repair", "class", "endpoints"]:
            raise TableError(f"{path} has no buffer list header")
        for number, line in enumerate(listing, 2):
            fields = line.rstrip("\n").split("\t")
            if fields[0].startswith("end ") and fields[0].split()[1:2] and fields[0].split()[1].isdigit():
                count = int(fields[0].split()[1])
                continue
            if len(fields) != 4:
                raise TableError(f"{path}:{number}: cannot read {line.strip()!r}")
            ends = [end.removeprefix("port/") for end in fields[3].split(",")]
            repairs[fields[1]].append((fields[0], fields[2], ends))
    if count is None or count != sum(len(entries) for entries in repairs.values()):
        raise TableError(f"{path} is truncated or its end line does not match")
    return repairs


def percentile(values, share):
    """Nearest-rank percentile, share in percent, of the largest values."""
    ordered = sorted(values)
    rank = max(1, math.ceil(share / 100.0 * len(ordered)))
    return ordered[rank - 1]


def figures(values):
    if not values:
        return ["-"] * 4
    return [f"{value:+.1f}" for value in (max(values), percentile(values, 99.9), percentile(values, 99),
                                          percentile(values, 95))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", nargs=7, action="append", required=True,
                        metavar=("MODE", "STAGE", "MARGIN", "AFTER", "BEFORE", "PAIR_TWO_CORNER", "PAIR_FF"),
                        help="a repair stage: its margin, its slack after and before it, and a pair of "
                             "sessions on the same wires with both corners and with FF alone")
    parser.add_argument("--routed", nargs=3, action="append", required=True, metavar=("MODE", "FF", "SS"),
                        help="the routed layout's slack, one corner a session")
    parser.add_argument("--buffers", required=True, help="hold buffer list of scripts/hold_buffers.py --list")
    args = parser.parse_args()

    try:
        routed = {}
        for mode, fast, slow in args.routed:
            fast_rows, slow_rows = read_table(fast), read_table(slow)
            routed[mode] = {pin: min(fast_rows[pin]["worst"], slow_rows[pin]["worst"])
                            for pin in fast_rows if pin in slow_rows}
        buffers = read_buffers(args.buffers)
        stages = []
        for mode, stage, margin, after, before, pair_two, pair_fast in args.stage:
            if mode not in routed:
                raise TableError(f"no routed tables for mode {mode}")
            stages.append((mode, stage, float(margin), read_table(after), read_table(before),
                           read_table(pair_two), read_table(pair_fast)))
    except (TableError, ValueError) as error:
        print(f"hold_losses: FAIL, {error}", file=sys.stderr)
        return 2

    # Endpoints that a later repair padded are left out of the loss, since
    # their routed slack no longer shows what the stage left.
    padded_after = {}
    for mode, stage, *_ in stages:
        label = REPAIRS.get(stage, stage)
        later = ORDER[ORDER.index(label) + 1:] if label in ORDER else []
        padded_after[stage] = {end for repair in later for _, _, ends in buffers.get(repair, []) for end in ends}

    # ----------------------------------------------------------------------------
    # Loss from stage to routed layout
    # ----------------------------------------------------------------------------

    print("hold slack loss from the stage to the routed layout (ps), stage slack less routed slack")
    print(f"  {'mode':<6}{'stage':<12}{'margin':>7}{'endpoints':>10}{'worst':>8}{'99.9%':>8}{'99%':>8}{'95%':>8}"
          f"{'near':>8}{'worst':>8}{'99.9%':>8}{'99%':>8}{'95%':>8}")
    derived = {}
    for mode, stage, margin, two, before, pair_two, pair_fast in stages:
        kept = [pin for pin in two if pin in routed[mode] and pin not in padded_after[stage]]
        losses = [two[pin]["worst"] - routed[mode][pin] for pin in kept]
        near = [two[pin]["worst"] - routed[mode][pin] for pin in kept if two[pin]["worst"] <= margin + NEAR]
        if not losses:
            print(f"hold_losses: FAIL, {stage} {mode} shares no endpoint with the routed layout", file=sys.stderr)
            return 1
        derived[(mode, stage)] = (max(near) if near else max(losses), percentile(near or losses, 99.9))
        print(f"  {mode:<6}{stage:<12}{margin:>7.1f}{len(losses):>10}" + "".join(f"{value:>8}" for value in figures(losses))
              + f"{len(near):>8}" + "".join(f"{value:>8}" for value in figures(near)))

    # ----------------------------------------------------------------------------
    # Two-corner pessimism
    # ----------------------------------------------------------------------------

    print()
    print("two-corner pessimism at FF (ps), FF alone less FF with SS loaded")
    print(f"  {'mode':<6}{'stage':<12}{'endpoints':>10}{'worst':>8}{'99.9%':>8}{'99%':>8}{'95%':>8}{'over 1 ps':>11}"
          f"{'FF binds':>10}")
    for mode, stage, margin, two, before, pair_two, pair_fast in stages:
        pessimism = [pair_fast[pin]["worst"] - pair_two[pin]["FF"] for pin in pair_two
                     if pin in pair_fast and pair_two[pin].get("FF") is not None]
        binds = sum(1 for pin in two if two[pin].get("FF") is not None and two[pin]["FF"] == two[pin]["worst"])
        print(f"  {mode:<6}{stage:<12}{len(pessimism):>10}" + "".join(f"{value:>8}" for value in figures(pessimism))
              + f"{sum(1 for value in pessimism if value > 1.0):>11}{binds:>10}")

    # ----------------------------------------------------------------------------
    # Stage slack near the margin
    # ----------------------------------------------------------------------------

    bands = [(None, 0.0, "below"), (0.0, 1.0, "+0-1"), (1.0, 2.0, "+1-2"), (2.0, 5.0, "+2-5"), (5.0, 10.0, "+5-10"),
             (10.0, None, "+10 up")]
    print()
    print("stage slack against the stage margin (endpoints)")
    print(f"  {'mode':<6}{'stage':<12}{'margin':>7}" + "".join(f"{label:>9}" for *_, label in bands))
    for mode, stage, margin, two, before, pair_two, pair_fast in stages:
        counts = []
        for low, high, _ in bands:
            counts.append(sum(1 for pin in two if (low is None or two[pin]["worst"] - margin >= low)
                              and (high is None or two[pin]["worst"] - margin < high)))
        print(f"  {mode:<6}{stage:<12}{margin:>7.1f}" + "".join(f"{count:>9}" for count in counts))

    # ----------------------------------------------------------------------------
    # Buffers that a lower margin saves
    # ----------------------------------------------------------------------------

    # Each endpoint's pad per buffer is the slack that the stage's buffers
    # added, over their count. A lower margin keeps the buffers that still
    # reach it. A buffer that feeds several endpoints goes only as far as the
    # endpoint that keeps most of its chain.
    print()
    print("buffers of each repair that a lower margin at that repair saves (estimate)")
    print(f"  {'mode':<6}{'stage':<12}{'margin':>7}{'buffers':>9}" + "".join(f"{'at ' + format(cut, '.0f'):>8}" for cut in CUTS)
          + f"{'at self':>9}{'derived':>9}{'saved':>8}")
    by_class = defaultdict(float)
    for mode, stage, margin, two, before, pair_two, pair_fast in stages:
        entries = buffers.get(REPAIRS.get(stage, stage), [])
        count = defaultdict(int)
        for _, _, ends in entries:
            for end in ends:
                count[end] += 1

        def saved(cut, classes=None):
            total = 0.0
            for _, kind, ends in entries:
                shares = []
                for end in ends:
                    if end not in two or end not in before:
                        continue
                    pad = two[end]["worst"] - before[end]["worst"]
                    if pad <= 0:
                        continue
                    need = max(0.0, cut - before[end]["worst"])
                    keep = min(count[end], math.ceil(need / (pad / count[end]) - 1e-9))
                    shares.append((count[end] - keep) / count[end])
                share = min(shares) if shares else 0.0
                total += share
                if classes is not None:
                    classes[kind] += share
            return total

        # The estimate at the present margin should be nil. What it reads there
        # is taken as its error and subtracted.
        cut = max(0, math.ceil(derived[(mode, stage)][0]))
        error = defaultdict(float)
        at_self = saved(margin, error)
        at_cut = saved(cut, by_class)
        for kind, value in error.items():
            by_class[kind] -= value
        print(f"  {mode:<6}{stage:<12}{margin:>7.1f}{len(entries):>9}" + "".join(f"{saved(value):>8.0f}" for value in CUTS)
              + f"{at_self:>9.0f}{cut:>9}{at_cut - at_self:>8.0f}")

    print()
    print("buffers saved at the derived margins less the error at the present ones, by class (estimate)")
    for kind, total in sorted(by_class.items(), key=lambda item: -item[1]):
        print(f"  {kind:<34}{total:>8.0f}")
    print(f"  {'total':<34}{sum(by_class.values()):>8.0f}")

    # ----------------------------------------------------------------------------
    # Margins
    # ----------------------------------------------------------------------------

    print()
    print("margin from the worst loss of the endpoints near the margin (ps)")
    print(f"  {'mode':<6}{'stage':<12}{'present':>8}{'worst':>8}{'99.9%':>8}{'derived':>9}")
    for mode, stage, margin, *_ in stages:
        worst, high = derived[(mode, stage)]
        print(f"  {mode:<6}{stage:<12}{margin:>8.1f}{worst:>+8.1f}{high:>+8.1f}{max(0, math.ceil(worst)):>9}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
