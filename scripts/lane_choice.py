#!/usr/bin/env python3
# ============================================================================
# lane_choice.py : gate and leaf cells of each crossing lane
# ============================================================================
"""Usage: lane_choice.py [--trim] LOW FF_LOW HIGH SLEW SKEW CAP EDITS SS_TABLE FF_TABLE TT_TABLE

Reads the offset, latency and slew tables that flow/lane_choice.tcl wrote in
one session per corner. Each lane has three bounds:
- its pairs lie inside the LOW to HIGH ps window at SS and the FF_LOW to
  HIGH ps window at FF;
- the worst clock pin slew of its registers at TT is at most SLEW ps;
- at SS and FF its ck_core registers, and in shift mode, where scan_clk
  clocks both sides, its divided registers too, lie in a span of SKEW ps
  centred on the band of the ck_core registers outside the lanes (the
  table's band row), so that the lanes keep each domain's skew within SKEW;
  its ck_core registers are at most CAP ps late.
For each lane it keeps the cell pair with the least sum of excesses over the
slew and span bounds, then the one with the least excess over the window,
then the one deepest inside the window, then the one whose mean offsets lie
nearest the middle. It writes the cell edits and prints the
chosen figures. With --trim, a lane whose present cells meet all three bounds
is left as it is."""

import sys


buffers = {}


COLUMNS = ["lane", "leaf_buffer", "gate", "leaf", "low", "high", "mean", "core_low", "core_high", "slew", "now"]


def read_table(path):
    """Returns the choices {(lane, gate, leaf): (low, high, mean, core_low,
    core_high, slew)}, the present cells {lane: (gate, leaf, figures)} and
    the band (low, high)."""
    rows = {}
    present = {}
    band = None
    with open(path) as table:
        if table.readline().split() != COLUMNS:
            sys.exit(f"lane_choice: {path} has no table header with latency and slew columns")
        for line in table:
            fields = line.split()
            if fields[:1] == ["band"] and len(fields) == 3:
                band = (float(fields[1]), float(fields[2]))
                continue
            if len(fields) != len(COLUMNS) or fields[-1] not in ("0", "1"):
                sys.exit(f"lane_choice: cannot read line of {path}: {line.strip()}")
            lane, leaf_buffer, gate, leaf = fields[:4]
            buffers[lane] = leaf_buffer
            figures = tuple(float(value) for value in fields[4:-1])
            if fields[-1] == "1":
                present[lane] = (gate, leaf, figures)
            else:
                rows[(lane, gate, leaf)] = figures
    if not rows:
        sys.exit(f"lane_choice: {path} holds no lanes")
    if band is None:
        sys.exit(f"lane_choice: {path} has no band row")
    return rows, present, band


def main():
    arguments = sys.argv[1:]
    trim = arguments[:1] == ["--trim"]
    if trim:
        arguments = arguments[1:]
    if len(arguments) != 10:
        sys.exit(__doc__)
    low, ff_low, high, slew_limit, skew_limit, cap = (float(value) for value in arguments[:6])
    edits = arguments[6]
    (ss, ss_now, ss_band), (ff, ff_now, ff_band), (tt, tt_now, _) = (read_table(path) for path in arguments[7:])
    if not set(ss) == set(ff) == set(tt):
        sys.exit("lane_choice: the SS, FF and TT tables must hold the same lanes and cells")
    bands = [ss_band, ff_band]

    middle = (low + high) / 2
    lanes = sorted({key[0] for key in ss})

    def excesses(corners, slew):
        """Window excess (negative inside), slew excess and band excess in ps"""
        window = max(max(floor - lowest, highest - high)
                     for floor, (lowest, highest, _, _, _, _) in zip((low, ff_low), corners))
        band = 0.0
        for (_, highest, _, core_low, core_high, _), (band_low, band_high) in zip(corners, bands):
            room = (skew_limit - (band_high - band_low)) / 2
            earliest = band_low - room
            latest = band_high + room
            divided_high = core_low + highest
            band = max(band, earliest - core_low, core_high - min(latest, cap), divided_high - latest)
        return window, max(slew - slew_limit, 0.0), band

    # The slew and band bounds stand for limits of the specification, and the
    # window is the plan's, so a pair that meets the first two is preferred to
    # any that misses them. Summed, the excesses let attempt 2 of release 2.1
    # trade the band for the window at five lanes, and scan_clk skew at SS
    # reached 84.7 ps against 80 ps.
    def score(corners, slew):
        window, slew_excess, band = excesses(corners, slew)
        off_middle = sum(abs(figures[2] - middle) for figures in corners)
        return (round(slew_excess + band, 1), round(max(window, 0.0), 1), round(window, 1), off_middle)

    kept = set()
    if trim:
        for lane in lanes:
            if not all(lane in now for now in (ss_now, ff_now, tt_now)):
                sys.exit(f"lane_choice: lane {lane} has no present cells at all three corners")
            window, slew_excess, band = excesses([ss_now[lane][2], ff_now[lane][2]], tt_now[lane][2][5])
            if window <= 0 and slew_excess <= 0 and band <= 0:
                kept.add(lane)

    chosen = {}
    for lane in lanes:
        best = None
        for key in sorted(k for k in ss if k[0] == lane):
            corners = [ss[key], ff[key]]
            this = score(corners, tt[key][5])
            if best is None or this < best[0]:
                best = (this, key, corners, tt[key][5])
        chosen[lane] = best

    with open(edits, "w") as out:
        out.write("# Generated by scripts/lane_choice.py. Do not edit.\n")
        for lane in lanes:
            if lane in kept:
                continue
            _, (_, gate, leaf), _, _ = chosen[lane]
            out.write(f"set_lane_cell {{{lane}}} {gate}\n")
            out.write(f"set_lane_cell {{{buffers[lane]}}} {leaf}\n")

    print(f"Band of ck_core outside the lanes: SS {ss_band[0]:.1f} to {ss_band[1]:.1f} ps,"
          f" FF {ff_band[0]:.1f} to {ff_band[1]:.1f} ps")
    print(f"{'Lane':<44} {'Gate':<22} {'Leaf':<20} {'SS low':>7} {'SS high':>7} {'FF low':>7} {'FF high':>7}"
          f" {'SS core':>15} {'FF core':>15} {'TT slew':>7}")
    outside = over = off_band = 0
    for lane in lanes:
        _, (_, gate, leaf), corners, slew = chosen[lane]
        if lane in kept:
            gate, leaf, _ = ss_now[lane]
            corners = [ss_now[lane][2], ff_now[lane][2]]
            slew = tt_now[lane][2][5]
        window, slew_excess, band = excesses(corners, slew)
        outside += window > 0
        over += slew_excess > 0
        off_band += band > 0
        (ss_low, ss_high, _, ss_core_low, ss_core_high, _), (ff_lowest, ff_high, _, ff_core_low, ff_core_high, _) = corners
        print(f"{lane:<44} {gate:<22} {leaf:<20} {ss_low:7.1f} {ss_high:7.1f} {ff_lowest:7.1f} {ff_high:7.1f}"
              f" {ss_core_low:7.1f}-{ss_core_high:<7.1f} {ff_core_low:7.1f}-{ff_core_high:<7.1f} {slew:7.1f}")
    print(f"Lanes: {len(lanes)} lanes, {outside} with a pair outside {low:g} ({ff_low:g} at FF) to {high:g} ps"
          f" at SS or FF,"
          f" {over} over {slew_limit:g} ps of clock pin slew at TT, {off_band} off the ck_core band"
          + (f", {len(lanes) - len(kept)} changed" if trim else ""))


if __name__ == "__main__":
    main()
