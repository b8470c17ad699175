#!/usr/bin/env python3
"""Horizontal routing demand against free tracks at each vertical cut of the floorplan."""
import argparse
import re
import sys

import numpy as np

STEP = 0.25
HORIZONTAL = ("M2", "M4", "M6")
OBSTRUCTED = ("M2", "M4")
CONTROL_NETS = 11


def setup_value(text, name):
    match = re.search(r"^set %s (\{[^}]*\}|\S+)" % name, text, re.M)
    if not match:
        sys.exit("setup.tcl has no %s" % name)
    return [float(v) for v in match.group(1).strip("{}").split()]


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET \S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S):
        pins[match.group(1).replace("\\", "")] = float(match.group(2)) / units
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    macros = []
    for match in re.finditer(r"- (\S+) fakeram_256x128 \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
        macros.append((float(match.group(2)) / units, float(match.group(3)) / units, match.group(4)))
    tracks = {layer: [] for layer in HORIZONTAL}
    for match in re.finditer(r"TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text):
        layer = match.group(4)
        if layer in tracks:
            start, step = float(match.group(1)) / units, float(match.group(3)) / units
            tracks[layer].extend(start + step * np.arange(int(match.group(2))))
    straps = []
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for match in re.finditer(r"(?:ROUTED|NEW) (M[246]) (\d+) [^()]*?\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", special):
        layer, width = match.group(1), float(match.group(2)) / units
        x1, y1 = float(match.group(3)) / units, float(match.group(4)) / units
        x2 = x1 if match.group(5) == "*" else float(match.group(5)) / units
        y2 = y1 if match.group(6) == "*" else float(match.group(6)) / units
        if y1 == y2:
            straps.append((layer, min(x1, x2), max(x1, x2), y1 - width / 2, y1 + width / 2))
    return pins, macros, {k: np.sort(np.array(v)) for k, v in tracks.items()}, straps


class Floorplan:
    def __init__(self, setup, pins, tracks, straps):
        self.x0, self.y0 = setup_value(setup, "core_origin")
        self.width = setup_value(setup, "core_width")[0]
        self.height = setup_value(setup, "core_height")[0]
        self.macro_width = setup_value(setup, "macro_width")[0]
        self.macro_height = setup_value(setup, "macro_height")[0]
        self.macro_y = self.y0 + self.height - self.macro_height
        self.cuts = np.arange(self.x0 + STEP / 2, self.x0 + self.width, STEP)
        self.pins = pins
        bus = lambda name: np.array([pins["%s[%d]" % (name, i)] for i in range(1024)])
        self.tl_tx, self.phy_tx = bus("tl_tx_data"), bus("phy_tx_data")
        self.phy_rx, self.tl_rx = bus("phy_rx_data"), bus("tl_rx_data")
        self.receive = self.span(self.phy_rx, self.tl_rx)
        self.street_free, self.macro_free = self.free_tracks(tracks, straps)

    def span(self, ends_a, ends_b):
        low, high = np.minimum(ends_a, ends_b), np.maximum(ends_a, ends_b)
        return np.searchsorted(np.sort(low), self.cuts) - np.searchsorted(np.sort(high), self.cuts)

    def free_tracks(self, tracks, straps):
        # Free tracks per cut with no macro there, and with one there (only the strip below it and M6 above)
        street = np.zeros(len(self.cuts))
        over_macro = np.zeros(len(self.cuts))
        spacing = 0.02
        for layer, ys in tracks.items():
            ys = np.unique(ys[(ys > self.y0) & (ys < self.y0 + self.height)])
            own = np.array([s[1:] for s in straps if s[0] == layer]).reshape(-1, 4)
            layer_street = np.zeros(len(self.cuts))
            layer_macro = np.zeros(len(self.cuts))
            breaks = np.unique(np.concatenate([own[:, 0], own[:, 1], [self.cuts[0], self.cuts[-1] + STEP]]))
            for left, right in zip(breaks[:-1], breaks[1:]):
                inside = (self.cuts >= left) & (self.cuts < right)
                if not inside.any():
                    continue
                x = (left + right) / 2
                here = own[(own[:, 0] <= x) & (own[:, 1] >= x)]
                lows = np.searchsorted(ys, here[:, 2] - spacing, side="right")
                highs = np.searchsorted(ys, here[:, 3] + spacing, side="left")
                blocked = np.zeros(len(ys), bool)
                for low, high in zip(lows, highs):
                    blocked[low:high] = True
                layer_street[inside] = np.count_nonzero(~blocked)
                if layer in OBSTRUCTED:
                    blocked |= ys > self.macro_y
                layer_macro[inside] = np.count_nonzero(~blocked)
            street += layer_street
            over_macro += layer_macro
        return street, over_macro

    def place(self, pair_x):
        """Macros west to east as (x, orientation), singles at the core edges."""
        w = self.macro_width
        macros = [(self.x0, "MY")]
        for x in pair_x:
            macros += [(self.x0 + x, "R0"), (self.x0 + x + w, "MY")]
        macros.append((self.x0 + self.width - w, "R0"))
        return macros

    def street_entry(self, xs, macros):
        """Where a port's wire enters a street: its own x, or the nearer side of the macro group above it."""
        w = self.macro_width
        groups = []
        for x, _ in sorted(macros):
            if groups and abs(groups[-1][1] - x) < 0.01:
                groups[-1][1] = x + w
            else:
                groups.append([x, x + w])
        entry = xs.copy()
        for left, right in groups:
            under = (xs >= left) & (xs < right)
            sides = [side for side in (left, right) if self.x0 + 0.01 < side < self.x0 + self.width - 0.01]
            nearest = np.array(sides)[np.argmin(np.abs(xs[under, None] - np.array(sides)[None, :]), axis=1)]
            entry[under] = nearest
        return entry

    def evaluate(self, macros):
        w = self.macro_width
        macros = sorted(macros)
        pin_edges = np.array([x + w if orient in ("MY", "FN") else x for x, orient in macros])
        # bits of a beat go to the macros in pin-edge order, 128 each
        edge_of_bit = np.repeat(np.sort(pin_edges), 128)
        path = lambda *points: sum(self.span(a, b) for a, b in zip(points[:-1], points[1:]))
        entry = lambda xs: self.street_entry(xs, macros)
        demand = path(self.tl_tx, entry(self.tl_tx), edge_of_bit, entry(self.phy_tx), self.phy_tx)
        demand = demand + path(self.phy_rx, entry(self.phy_rx), entry(self.tl_rx), self.tl_rx)
        centre = self.pins["clk"]
        demand = demand + CONTROL_NETS * self.span(np.full(len(pin_edges), centre), pin_edges)
        covered = np.zeros(len(self.cuts), bool)
        for x, _ in macros:
            covered |= (self.cuts >= x) & (self.cuts < x + w)
        free = np.where(covered, self.macro_free, self.street_free)
        return macros, demand, free

    def table(self, macros, demand, free):
        w = self.macro_width
        edges = [self.x0]
        for x, _ in macros:
            edges += [x, x + w]
        edges.append(self.x0 + self.width)
        rows = []
        for left, right in zip(edges[:-1], edges[1:]):
            if right - left < 0.01:
                continue
            inside = (self.cuts >= left) & (self.cuts < right)
            kind = "macro" if any(abs(x - left) < 0.01 for x, _ in macros) else "street"
            ratio = demand[inside] / free[inside]
            worst = np.argmax(ratio)
            rows.append((kind, left - self.x0, right - self.x0, int(demand[inside][worst]),
                         int(free[inside][worst]), ratio[worst]))
        return rows


def print_table(rows, out):
    out.write("%-7s %9s %9s %7s %7s %6s\n" % ("region", "from_um", "to_um", "demand", "tracks", "load"))
    for kind, left, right, demand, free, ratio in rows:
        out.write("%-7s %9.2f %9.2f %7d %7d %5.1f%%\n" % (kind, left, right, demand, free, 100 * ratio))
    out.write("worst %.1f%%\n" % (100 * max(r[5] for r in rows)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--setup", default="flow/setup.tcl")
    parser.add_argument("--choose", type=float, metavar="STREET_UM",
                        help="search pair positions with every street at least this wide")
    parser.add_argument("--pairs", type=float, nargs=3, metavar="X", help="evaluate these pair positions")
    parser.add_argument("--limit", type=float, default=0.70)
    args = parser.parse_args()

    setup = open(args.setup).read()
    pins, macros, tracks, straps = read_def(args.def_file)
    if len(macros) != 8 or len(pins) < 4117:
        sys.exit("expected 8 placed macros and every port placed, found %d and %d" % (len(macros), len(pins)))
    plan = Floorplan(setup, pins, tracks, straps)
    macros = [(x, {"N": "R0", "FN": "MY"}.get(orientation, orientation)) for x, _, orientation in macros]

    if args.choose:
        w, street, grid = plan.macro_width, args.choose, 0.054
        best = None
        for c1 in np.arange(w + street, plan.width, 1.0):
            for c2 in np.arange(c1 + 2 * w + street, plan.width, 1.0):
                for c3 in np.arange(c2 + 2 * w + street, plan.width - 3 * w - street + 0.01, 1.0):
                    _, demand, free = plan.evaluate(plan.place((c1, c2, c3)))
                    worst = np.max(demand / free)
                    if best is None or worst < best[0]:
                        best = (worst, (c1, c2, c3))
        pair_x = [round(round(c / grid) * grid, 3) for c in best[1]]
        print("pair_x {%s}" % " ".join("%.3f" % c for c in pair_x))
        macros = plan.place(pair_x)
    elif args.pairs:
        macros = plan.place(args.pairs)

    rows = plan.table(*plan.evaluate(macros))
    print_table(rows, sys.stdout)
    if max(r[5] for r in rows) > args.limit:
        sys.exit("worst cut over %.0f%%" % (100 * args.limit))


if __name__ == "__main__":
    main()
