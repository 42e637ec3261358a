"""Cases of the gap check (flow/scripts/check_gaps.py): small layouts drawn here.

Each bad case holds one gap just under a rule of the ASAP7 design rule manual's
Table 3.12.1 and must fail the check with that rule; the good case holds each kind of
gap at its rule and must pass. An unreadable layout must fail too.

usage: python run_gap_cases.py CHECK_SCRIPT WORK_DIR
Prints one line per case and 'gap cases passed' last; exits 1 on any case that
does not behave.
"""

import os
import subprocess
import sys

import klayout.db as db

DBU = 0.00025  # um, as the flow's GDS


def nm(value):
    return int(round(value / 1000.0 / DBU))


def draw(path, layer, boxes):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("gaps")
    index = layout.layer(layer, 0)
    for x0, y0, x1, y1 in boxes:
        top.shapes(index).insert(db.Box(nm(x0), nm(y0), nm(x1), nm(y1)))
    # a lone wire far off on each layer the check reads, which must not count
    for other in (19, 20, 30):
        top.shapes(layout.layer(other, 0)).insert(db.Box(nm(0), nm(5000), nm(1000), nm(5018)))
    layout.write(path)


def wire(x, y, length):
    """A horizontal M2 wire of 18 nm, its left end at (x, y)."""
    return (x, y, x + length, y + 18)


def pad(x, y, width):
    """An 18 nm tall pad, its lower left corner at (x, y)."""
    return (x, y, x + width, y + 18)


# name: (layer, boxes, rule that must fail or None)
CASES = {
    # a wire's tip (18 nm) 24 nm from the side of a long wire: S.2 asks 25
    "tip_to_side_24": (20, [wire(0, 0, 400), (100, 42, 118, 200)], "M2.S.2"),
    # a 28 nm pad's side 18 nm over a long wire's side: S.2 asks 25 (M3 layer)
    "pad_to_side_18": (30, [wire(0, 0, 400), pad(100, 36, 28)], "M3.S.2"),
    # two 28 nm ends 26 nm apart: S.3 asks 27
    "mid_tips_26": (20, [(0, 0, 200, 28), (226, 0, 426, 28)], "M2.S.3"),
    # two 18 nm tips 30 nm apart: S.4 asks 31
    "tips_30": (20, [wire(0, 0, 200), wire(230, 0, 200)], "M2.S.4"),
    # a 28 nm end and an 18 nm tip 30 nm apart: S.5 asks 31
    "mixed_tips_30": (19, [(0, 0, 200, 28), (230, 5, 430, 23)], "M1.S.5"),
    # two long sides 17 nm apart: S.1 asks 18
    "sides_17": (20, [wire(0, 0, 400), wire(0, 35, 400)], "M2.S.1"),
    # every kind at its rule
    "good": (20, [wire(0, 0, 400), wire(0, 36, 400), (100, 79, 118, 300),
                  wire(500, 0, 200), wire(731, 0, 200), (1000, 0, 1200, 28), (1227, 0, 1427, 28)], None),
}


def main():
    check, work = sys.argv[1], sys.argv[2]
    os.makedirs(work, exist_ok=True)
    failures = 0
    for name, (layer, boxes, rule) in CASES.items():
        path = os.path.join(work, f"{name}.gds")
        draw(path, layer, boxes)
        run = subprocess.run([sys.executable, check, path, "gaps", "--places", "3"],
                             capture_output=True, text=True, timeout=120)
        lines = run.stdout.splitlines()
        if rule is None:
            good = run.returncode == 0 and lines and lines[-1] == "gap check passed"
        else:
            missed = [line for line in lines if line.startswith(f"{rule} gap") and " 1 misses" in line]
            others = [line for line in lines if " gap " in line and " 0 misses" not in line
                      and not line.startswith(f"{rule} gap")]
            good = run.returncode == 1 and lines and lines[-1] == "gap check failed" and missed and not others
        print(f"case {name}: {'as expected' if good else 'NOT as expected'} (exit {run.returncode}, rule {rule or 'none'})")
        if not good:
            failures += 1
            print(run.stdout + run.stderr)
    # a file that is no layout
    path = os.path.join(work, "broken.gds")
    with open(path, "w") as broken:
        broken.write("not a layout\n")
    run = subprocess.run([sys.executable, check, path, "gaps"], capture_output=True, text=True, timeout=120)
    good = run.returncode == 2 and run.stdout.splitlines()[-1:] == ["gap check failed"]
    print(f"case broken: {'as expected' if good else 'NOT as expected'} (exit {run.returncode})")
    failures += 0 if good else 1
    print("gap cases passed" if failures == 0 else f"gap cases failed: {failures}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
