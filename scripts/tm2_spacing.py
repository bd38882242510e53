#!/usr/bin/env python3
import sys

import klayout.db as db

TOP_METAL2 = (134, 0)
WIDE_LINE_UM = 5.0
SPACING_UM = 5.0
PARALLEL_RUN_UM = 50.0
REPORT_LIMIT = 10
USAGE = "usage: tm2_spacing.py GDS [TOP_CELL]"


def fail(text):
    print(f"tm2 spacing: FAIL, {text}")
    sys.exit(1)


def widest_line(region, dbu):
    """Largest width in um that some part of the region has, to two database units."""
    low, high = 0, 1
    while not region.sized(-high).is_empty():
        low, high = high, 2 * high
    while high - low > 1:
        middle = (low + high) // 2
        if region.sized(-middle).is_empty():
            high = middle
        else:
            low = middle
    return 2 * low * dbu


def main(arguments):
    if len(arguments) not in (1, 2):
        print(USAGE, file=sys.stderr)
        return 1
    layout = db.Layout()
    try:
        layout.read(arguments[0])
    except Exception as error:
        fail(f"cannot read {arguments[0]}: {error}")
    if len(arguments) == 2:
        top = layout.cell(arguments[1])
        if top is None:
            fail(f"{arguments[0]} has no cell {arguments[1]}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{arguments[0]} has {len(tops)} top cells; name the one to check")
        top = tops[0]
    layer = layout.find_layer(*TOP_METAL2)
    if layer is None:
        fail(f"{arguments[0]} has no TopMetal2 layer {TOP_METAL2[0]}/{TOP_METAL2[1]}")
    dbu = layout.dbu

    # Every TopMetal2 shape of the flattened top cell counts, power straps and rings included.
    metal = db.Region(top.begin_shapes_rec(layer))
    metal.merge()
    if metal.is_empty():
        fail(f"{top.name} holds no TopMetal2 shape")

    # wide parts
    # Shrinking by half the width and growing back keeps exactly the parts wider than 5 um.
    half_width = round(WIDE_LINE_UM / 2 / dbu)
    wide = metal.sized(-half_width).sized(half_width)

    # spacing to every shape beside a wide part
    pairs = metal.separation_check(
        wide,
        round(SPACING_UM / dbu),
        False,
        db.Metrics.Euclidian,
        None,
        round(PARALLEL_RUN_UM / dbu) + 1,
        None,
    )

    widest = widest_line(metal, dbu)
    print(
        f"tm2 spacing: {top.name}: {metal.count()} TopMetal2 shapes, widest line {widest:.2f} um, "
        f"{wide.count()} parts wider than {WIDE_LINE_UM:g} um"
    )
    violations = sorted(pairs.each(), key=lambda pair: pair.distance())
    for pair in violations[:REPORT_LIMIT]:
        box = pair.bbox()
        print(
            f"tm2 spacing: {pair.distance() * dbu:.2f} um beside a wide line at "
            f"({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f})"
        )
    if violations:
        print(
            f"tm2 spacing: FAIL, {len(violations)} {'place' if len(violations) == 1 else 'places'} under {SPACING_UM:g} um beside a line wider than "
            f"{WIDE_LINE_UM:g} um over more than {PARALLEL_RUN_UM:g} um, closest "
            f"{violations[0].distance() * dbu:.2f} um"
        )
        return 1
    print(
        f"tm2 spacing: PASS, no TopMetal2 shape within {SPACING_UM:g} um of a line wider than "
        f"{WIDE_LINE_UM:g} um over more than {PARALLEL_RUN_UM:g} um (widest line {widest:.2f} um)"
    )
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
