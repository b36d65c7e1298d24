#!/usr/bin/env python3
"""Run-time copy of a sequential Liberty file whose clock gates pass the clock
in timing with a constant enable.

The kit's ICG cells condition their CLK to GCLK arc with
when : "(ENA) + (!ENA * SE)". With SE held at 1, as in shift mode, the
timer then passes no clock edge through the gate, and every register behind
it goes untimed. The copy drops that condition from each ICG cell's
combinational CLK to GCLK arc and nothing else. It stops unless it drops
exactly one per ICG cell.

Usage: icg_liberty.py INPUT OUTPUT
"""
import gzip
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main(source, target):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        lines = handle.read().split("\n")
    cells = sum(1 for line in lines if re.match(r"\s*cell \(ICG\w+\) \{", line))
    kept = []
    dropped = 0
    related = None
    kind = None
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("timing ()"):
            related = None
            kind = None
        match = re.match(r'related_pin : "(\w+)";', stripped)
        if match:
            related = match.group(1)
        match = re.match(r"timing_type : (\w+);", stripped)
        if match:
            kind = match.group(1)
        if stripped == CONDITION and related == "CLK" and kind and kind.startswith("combinational"):
            dropped += 1
            continue
        kept.append(line)
    if cells == 0 or dropped != cells:
        sys.exit(f"{source}: {cells} ICG cells, {dropped} CLK to GCLK conditions dropped; expected one each")
    with open(target, "w") as handle:
        handle.write("\n".join(kept))
    print(f"{target}: condition dropped on {dropped} ICG cells")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
