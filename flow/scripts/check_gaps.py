"""Gap check of M1, M2 and M3 by edge length, over the whole layout.

The ASAP7 design rule manual (Table 3.12.1, M1-M3 design rules, which apply to M2
and M3 as well) sets the least gap between two edges of a metal layer by the
lengths of the two edges:

    S.1  both edges over 36 nm                              18 nm (side to side)
    S.2  one edge at most 36 nm, the other over 36 nm       25 nm (tip to side)
    S.3  both edges 24 to 36 nm                             27 nm (tip to tip)
    S.4  both edges under 24 nm                             31 nm (tip to tip)
    S.5  one edge 24 to 36 nm, the other under 24 nm        31 nm (tip to tip)

The flow's KLayout deck codes S.2 as a gap between two short edges and S.5 not at
all, so a tip that stands 18 to 25 nm from the side of another shape, or 25 to 31 nm
from a tip of the other class, passes it. This check measures every facing pair of
edges (projection metric, gaps within one polygon included) on the whole layout,
cell contents and routing alike, and holds each to its rule.

usage: python check_gaps.py LAYOUT.gds TOP_CELL [--threads N] [--places N] [--layers M1,M2,M3]
Prints one line per layer and rule, the worst places, and 'gap check passed' or
'gap check failed' last; exits 1 on a miss and 2 when the layout can't be read.
"""

import argparse
import sys

import klayout.db as db

# GDS layer numbers of the ASAP7 platform's layer map
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
LONG_NM = 36.0
MID_NM = 24.0
RULES = {"S.1": 18.0, "S.2": 25.0, "S.3": 27.0, "S.4": 31.0, "S.5": 31.0}
REACH_NM = max(RULES.values())


def rule_of(first_nm, second_nm):
    """The rule that holds a gap between edges of these lengths."""
    long_a = first_nm > LONG_NM
    long_b = second_nm > LONG_NM
    if long_a and long_b:
        return "S.1"
    if long_a != long_b:
        return "S.2"
    mid_a = first_nm >= MID_NM
    mid_b = second_nm >= MID_NM
    if mid_a and mid_b:
        return "S.3"
    if not mid_a and not mid_b:
        return "S.4"
    return "S.5"


def gap_nm(pair, dbu):
    """Perpendicular gap of two facing axis-parallel edges, in nm."""
    a, b = pair.first, pair.second
    if a.dx() == 0 and b.dx() == 0:
        return abs(a.p1.x - b.p1.x) * dbu * 1000.0
    if a.dy() == 0 and b.dy() == 0:
        return abs(a.p1.y - b.p1.y) * dbu * 1000.0
    return pair.distance() * dbu * 1000.0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("top")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--places", type=int, default=10)
    parser.add_argument("--layers", default="M1,M2,M3")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except Exception as error:  # an unreadable layout is a failure, never a pass
        print(f"gap check: cannot read {args.gds}: {error}")
        print("gap check failed")
        return 2
    top = layout.cell(args.top)
    if top is None:
        print(f"gap check: no cell {args.top} in {args.gds}")
        print("gap check failed")
        return 2
    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = args.threads

    misses = 0
    for name in args.layers.split(","):
        if name not in LAYERS:
            print(f"gap check: unknown layer {name}")
            print("gap check failed")
            return 2
        index = layout.find_layer(*LAYERS[name])
        if index is None:
            print(f"gap check: {name} {LAYERS[name]} is not in the layout")
            print("gap check failed")
            return 2
        region = db.Region(layout.begin_shapes(top, index), store)
        region.merged_semantics = True
        if region.is_empty():
            print(f"gap check: {name} is empty")
            print("gap check failed")
            return 2
        reach = int(round(REACH_NM / 1000.0 / dbu))
        pairs = region.space_check(reach, True, db.Region.Projection)
        found = {rule: [] for rule in RULES}
        seen = set()
        for pair in pairs.each():
            first_nm = pair.first.length() * dbu * 1000.0
            second_nm = pair.second.length() * dbu * 1000.0
            rule = rule_of(first_nm, second_nm)
            gap = gap_nm(pair, dbu)
            if gap >= RULES[rule] - 1e-6:
                continue
            key = pair.normalized().to_s()
            if key in seen:
                continue
            seen.add(key)
            box = pair.bbox()
            found[rule].append((gap, (box.center().x * dbu, box.center().y * dbu), first_nm, second_nm))
        for rule, limit in RULES.items():
            places = sorted(found[rule])
            worst = f"{places[0][0]:.1f} nm" if places else "-"
            print(f"{name}.{rule} gap {limit:.0f} nm: {len(places)} misses, least {worst}")
            for gap, (x, y), first_nm, second_nm in places[: args.places]:
                print(f"  {name}.{rule} {gap:.1f} nm at ({x:.3f}, {y:.3f}) um, edges {first_nm:.1f} and {second_nm:.1f} nm")
            misses += len(places)
    print(f"gap check {'passed' if misses == 0 else 'failed'}")
    return 0 if misses == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
