import argparse
import re
import sys
from collections import defaultdict


def read_names(path):
    with open(path) as f:
        return {line.strip() for line in f if line.strip()}


def unescape(name):
    return name.replace('\\', '')


def segments(def_path, wanted):
    """{net: [(layer, x1, y1, x2, y2)]} of the wires of the wanted nets, in DEF units"""
    found = {}
    in_nets = False
    net = None
    text = []

    def finish():
        if net is None or net not in wanted:
            return
        segs = []
        layer = None
        for part in re.split(r'\b(?:ROUTED|FIXED|COVER|NEW)\b', ' '.join(text))[1:]:
            tokens = part.split()
            if not tokens:
                continue
            layer = tokens[0]
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', part)
            if 'RECT' in part or 'VIRTUAL' in part:
                continue
            last = None
            for x, y in points:
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
                segs.append((layer, last[0], last[1], point[0], point[1]))
                last = point
        found[net] = segs

    with open(def_path) as f:
        for line in f:
            stripped = line.strip()
            if not in_nets:
                if re.match(r'^NETS \d+ ;', stripped):
                    in_nets = True
                continue
            if stripped.startswith('END NETS'):
                finish()
                break
            if stripped.startswith('- '):
                finish()
                net = unescape(stripped.split()[1])
                text = []
            else:
                text.append(stripped)
    if not in_nets:
        sys.exit('eco1_adjacent: no NETS section in ' + def_path)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--clocks', required=True, help='file of untouched clock net names')
    parser.add_argument('--nets', required=True, help='file of touched signal net names')
    parser.add_argument('--pitch', required=True, nargs='+', help='LAYER:PITCH in DEF units of the layers measured')
    parser.add_argument('--min-length', type=int, required=True, help='weighed DEF units of run beside clock wires')
    args = parser.parse_args()

    pitch = {}
    for item in args.pitch:
        layer, value = item.split(':')
        pitch[layer] = int(value)
    clocks = read_names(args.clocks)
    nets = read_names(args.nets)
    wires = segments(args.def_path, clocks | nets)
    for name in clocks | nets:
        if name not in wires:
            sys.exit('eco1_adjacent: net %s has no wire in %s' % (name, args.def_path))

    # clock wires by layer and direction, each in buckets of its track
    buckets = defaultdict(list)
    for name in clocks:
        for layer, x1, y1, x2, y2 in wires[name]:
            if layer not in pitch:
                continue
            if x1 == x2 and y1 != y2:
                buckets[(layer, 'v', x1 // pitch[layer])].append((x1, min(y1, y2), max(y1, y2)))
            elif y1 == y2 and x1 != x2:
                buckets[(layer, 'h', y1 // pitch[layer])].append((y1, min(x1, x2), max(x1, x2)))

    # run of each touched net beside a clock wire, parallel to it, weighed by
    # the tracks between them as the extracted coupling fell in run eco1-t20
    weight = {1: 1.0, 2: 0.4, 3: 0.2}
    for name in sorted(nets):
        run = 0.0
        for layer, x1, y1, x2, y2 in wires[name]:
            if layer not in pitch:
                continue
            if x1 == x2 and y1 != y2:
                key, at, low, high = 'v', x1, min(y1, y2), max(y1, y2)
            elif y1 == y2 and x1 != x2:
                key, at, low, high = 'h', y1, min(x1, x2), max(x1, x2)
            else:
                continue
            step = pitch[layer]
            for track in range(at // step - 4, at // step + 5):
                for where, start, end in buckets.get((layer, key, track), ()):
                    tracks = round(abs(where - at) / step)
                    if tracks in weight:
                        run += weight[tracks] * max(0, min(high, end) - max(low, start))
        if run >= args.min_length:
            print(name, round(run))


if __name__ == '__main__':
    main()
