#!/usr/bin/env python3
"""Summarise a synthesis run: cells by type, flops, threshold mix, area and the slack estimate."""

import collections
import pathlib
import re
import sys

SLVT_LIMIT = 0.25


def main():
    folder = pathlib.Path(sys.argv[1])
    usage = (folder / "cells.txt").read_text()
    log = (folder / "synth.log").read_text()

    rows = re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_(?:L|R|SL)|fakeram_\w+)\s*$", usage, re.M)
    if not rows:
        sys.exit("synth_report: no cells in cells.txt")
    by_type = collections.Counter()
    by_vt = collections.Counter()
    area_by_type = collections.Counter()
    for count, area, cell in rows:
        count, area = int(count), float(area)
        base, _, vt = cell.partition("_ASAP7_75t_")
        kind = re.sub(r"x\d*(p\d+)?(DC)?$", "", base) if vt else cell
        by_type[kind] += count
        area_by_type[kind] += area
        by_vt[vt or "macro"] += count

    cells = sum(by_type.values())
    total = re.search(r"^\s+(\d+)\s+([\d.]+)\s+cells\s*$", usage, re.M)
    if not total or int(total.group(1)) != cells:
        sys.exit("synth_report: cell rows do not add up to the total in cells.txt")
    flops = sum(count for kind, count in by_type.items() if kind.startswith(("DFF", "SDF")))
    gates = sum(count for kind, count in by_type.items() if kind.startswith("ICG"))
    standard = cells - by_vt["macro"]
    slvt = by_vt["SL"] / standard if standard else 0.0
    estimate = re.search(r"\[FLOW-040\] (.*)", log)
    if not estimate:
        sys.exit("synth_report: the log has no FLOW-040 estimate")

    print(f"cells {cells} (standard cells {standard}, macros {by_vt['macro']})")
    print(f"flops {flops}, clock gates {gates}")
    print(f"area {float(total.group(2)):.1f} um2, standard cells "
          f"{float(total.group(2)) - area_by_type.get('fakeram_256x128', 0.0):.1f} um2")
    print("threshold mix: " + ", ".join(f"{vt}VT {by_vt[vt]}" for vt in ("L", "R", "SL")))
    print(f"SLVT share {100 * slvt:.1f}% of standard cells (limit {100 * SLVT_LIMIT:.0f}%)")
    print(f"estimate: {estimate.group(1)}")
    print("cells by type:")
    for kind, count in by_type.most_common():
        print(f"  {kind:<20} {count:>7} {area_by_type[kind]:>10.1f}")
    if slvt > SLVT_LIMIT:
        sys.exit("synth_report: SLVT share over the limit")


if __name__ == "__main__":
    main()
