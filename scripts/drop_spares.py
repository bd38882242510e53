#!/usr/bin/env python3
"""Copy of a routed netlist without its unused spare cells, for the equivalence check.

An unused spare drives nothing, so it has no function to prove, but its
registers have no partner in the RTL and slow the checker down. A spare goes
only when none of its outputs reaches a load, and a spare tie cell only when
every spare that it held has gone, so a spare that a fix uses stays, with
the tie cells that it still needs.
"""

import re
import sys

SPARE = re.compile(r"^spare_c\d+_\w+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    statements = re.finditer(r"^\s*(sg13g2_\w+)\s+(\\?\S+)\s*\((.*?)\);\s*$", text, flags=re.S | re.M)
    cells = {}
    for match in statements:
        name = match.group(2).lstrip("\\")
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        cells[name] = (match.span(), pins)
    loads = {}
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if net and pin not in OUTPUTS:
                loads.setdefault(net, set()).add(name)

    dropped = set()
    changed = True
    while changed:
        changed = False
        for name, (_, pins) in cells.items():
            if name in dropped or not SPARE.match(name):
                continue
            driven = [net for pin, net in pins.items() if pin in OUTPUTS and net]
            if all(not (loads.get(net, set()) - dropped) for net in driven):
                dropped.add(name)
                changed = True

    spans = sorted(cells[name][0] for name in dropped)
    pieces = []
    last = 0
    for start, end in spans:
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    open(target, "w").write("".join(pieces))
    kept = sorted(name for name in cells if SPARE.match(name) and name not in dropped)
    print(f"spares: {len(dropped)} unused dropped, {len(kept)} kept: {' '.join(kept)}")


if __name__ == "__main__":
    main()
