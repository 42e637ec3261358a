#!/usr/bin/env python3
import argparse
import re
import sys

LANE_ROW = re.compile(r"^((?:rx|tx)[01]_\w+(?:\[\d+\])?) +(\S+) +(-?\d+\.\d) +(-?\d+\.\d) +(-?\d+\.\d) +(-?\d+\.\d)$")
LANE_SUMMARY = re.compile(r"^((?:rx|tx)[01]) ([a-z ]+?) +(-?\d+(?:\.\d)?)( ps)? +(\S+ ?\S*)$")
IFACE_SLEW = re.compile(r"^((?:lop[01]|ring_in|ring_out)) slew at pins +(-?\d+\.\d) ps$")

# summary figures of the lane report and the direction in which they get worse
WORSE_IF_LOWER = {"capture setup slack", "capture hold slack", "setup slack", "hold slack", "earliest pin after fclk"}
WORSE_IF_HIGHER = {"insertion skew", "latest pin after fclk", "pin spread"}


class Unread(Exception):
    pass


def read_lanes(path):
    rows, summary = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")
    if not lines or not lines[-1].startswith("lane report passed"):
        raise Unread(f"{path}: not a passed lane report")
    for line in lines:
        match = LANE_ROW.match(line)
        if match:
            rows[match[1]] = tuple(float(match[k]) for k in (3, 4, 5, 6))
            continue
        match = LANE_SUMMARY.match(line)
        if match and match[2] in WORSE_IF_LOWER | WORSE_IF_HIGHER:
            summary[(match[1], match[2])] = float(match[3])
    if len(rows) != 4 * 142:
        raise Unread(f"{path}: {len(rows)} pin rows, 568 expected")
    return rows, summary


def read_slews(path):
    slews = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unread(f"{path}: {error.strerror}")
    for line in lines:
        match = IFACE_SLEW.match(line)
        if match:
            slews[match[1]] = float(match[2])
    if sorted(slews) != ["lop0", "lop1", "ring_in", "ring_out"]:
        raise Unread(f"{path}: slews of {sorted(slews)}")
    return slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base-lanes", required=True, help="lane report pattern with %%s for ss or ff")
    parser.add_argument("--new-lanes", required=True)
    parser.add_argument("--base-interface", required=True, help="interface report of mode func, pattern with %%s for ss or ff")
    parser.add_argument("--new-interface", required=True)
    parser.add_argument("--tolerance-ps", type=float, default=2.0)
    args = parser.parse_args()

    misses = []
    try:
        for corner in ("ss", "ff"):
            base_rows, base_summary = read_lanes(args.base_lanes % corner)
            new_rows, new_summary = read_lanes(args.new_lanes % corner)
            if sorted(base_rows) != sorted(new_rows):
                misses.append(f"{corner}: the lane reports list different pins")
            worst = {}
            for pin, base in base_rows.items():
                new = new_rows.get(pin)
                if new is None:
                    continue
                for k, name in ((2, "setup"), (3, "hold")):
                    loss = base[k] - new[k]
                    key = (pin[:3], name)
                    if key not in worst or loss > worst[key][0]:
                        worst[key] = (loss, pin, base[k], new[k])
                    if loss > args.tolerance_ps + 1e-9:
                        misses.append(f"{corner} {pin} {name} {base[k]:.1f} -> {new[k]:.1f} ps")
                if pin.startswith("tx") and new[2] <= 0:
                    misses.append(f"{corner} {pin} setup {new[2]:.1f} ps, not above zero")
            for (lane, name), (loss, pin, base, new) in sorted(worst.items()):
                print(f"{corner} {lane} {name:5} per pin: worst change {-loss:+.1f} ps ({pin}, {base:.1f} -> {new:.1f})")
            if sorted(base_summary) != sorted(new_summary) or not base_summary:
                raise Unread(f"{corner}: the lane reports' summaries differ or are empty")
            for (lane, name), base in sorted(base_summary.items()):
                new = new_summary[(lane, name)]
                loss = base - new if name in WORSE_IF_LOWER else new - base
                print(f"{corner} {lane} {name:26} {base:7.1f} -> {new:7.1f} ps")
                if loss > args.tolerance_ps + 1e-9:
                    misses.append(f"{corner} {lane} {name} {base:.1f} -> {new:.1f} ps")
        for corner in ("ss", "ff"):
            base = read_slews(args.base_interface % corner)
            new = read_slews(args.new_interface % corner)
            for port in sorted(base):
                print(f"{corner} {port:8} slew {base[port]:6.1f} -> {new[port]:6.1f} ps")
                if new[port] > base[port]:
                    misses.append(f"{corner} {port} slew {base[port]:.1f} -> {new[port]:.1f} ps")
    except Unread as error:
        print(f"interface comparison: cannot read {error}")
        print("interface comparison failed")
        return 1
    for miss in misses:
        print(f"worse: {miss}")
    print(f"interface comparison {'failed' if misses else 'passed'}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
