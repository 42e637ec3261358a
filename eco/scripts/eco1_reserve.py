"""Empty tracks beside clock wires, to be held by obstructions while the ECO routes.

Reads a DEF written after the ECO has unrouted its touched nets. For every
wire of the named clock nets on the measured layers, it takes the tracks one
to N pitches away on each side, over the wire's length, and keeps the stretches
that no shape of any net or special net comes near: none within the layer's
spacing across the track, none within the end margin along it, and no end of
a shape on the next track within a pitch of the stretch's ends. Each stretch is
printed as 'LAYER XLO YLO XHI YHI' in DEF units, the width of one wire on the
track's centre line, for the apply stage to create as an obstruction. Such an
obstruction stands where a wire of the same width could stand, so it breaks no
spacing with the wires that are already there.
"""
import argparse
import re
import sys
from collections import defaultdict


def read_names(path):
    with open(path) as f:
        return {line.strip() for line in f if line.strip()}


def unescape(name):
    return name.replace('\\', '')


POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)')
RECT = re.compile(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)')


def path_shapes(part, layers, special):
    """(layer, rect, is_segment) of one routed path, rect = (xlo, ylo, xhi, yhi) of its centre line
    for segments and of the shape for patches and vias; width of a special path in the result"""
    tokens = part.replace('(', ' ( ').replace(')', ' ) ').split()
    if not tokens:
        return [], None
    layer = tokens[0]
    width = None
    pos = 1
    if special and pos < len(tokens) and re.fullmatch(r'\d+', tokens[pos]):
        width = int(tokens[pos])
        pos += 1
    text = ' '.join(tokens[pos:])
    shapes = []
    last = None
    # walk points, vias and patches in order
    index = 0
    items = []
    for match in re.finditer(r'RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|'
                             r'VIRTUAL\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)|'
                             r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)|'
                             r'(MASK\s+\d+|SHAPE\s+\S+|STYLE\s+\d+|TAPER(?:RULE\s+\S+)?|\+|\S+)', text):
        items.append(match)
    for match in items:
        if match.group(1) is not None:
            if last is None:
                raise ValueError('RECT before a point: ' + part)
            dx1, dy1, dx2, dy2 = (int(match.group(k)) for k in range(1, 5))
            shapes.append((layer, (last[0] + min(dx1, dx2), last[1] + min(dy1, dy2),
                                   last[0] + max(dx1, dx2), last[1] + max(dy1, dy2)), 'patch'))
        elif match.group(5) is not None:
            x, y = match.group(5), match.group(6)
            last = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
        elif match.group(7) is not None:
            x, y = match.group(7), match.group(8)
            point = (last[0] if x == '*' and last else int(x), last[1] if y == '*' and last else int(y))
            if last is not None and point != last:
                shapes.append((layer, (min(last[0], point[0]), min(last[1], point[1]),
                                       max(last[0], point[0]), max(last[1], point[1])), 'segment'))
            last = point
        else:
            word = match.group(10)
            if word is None or word == '+' or re.match(r'(MASK|SHAPE|STYLE|TAPER)', word):
                continue
            if last is None:
                raise ValueError('via before a point: ' + part)
            shapes.append((layer, (last[0], last[1], last[0], last[1]), 'via:' + word))
    return shapes, width


def read_def(def_path, clocks):
    """every shape on the measured layers, and the clock nets' segments"""
    shapes = []
    clock_segments = defaultdict(list)
    tracks = {}
    vias = {}
    section = None
    net = None
    text = []

    def finish():
        if net is None:
            return
        joined = ' '.join(text)
        special = section == 'SPECIALNETS'
        for part in re.split(r'\b(?:ROUTED|FIXED|COVER|NEW|SHIELD\s+\S+)\b', joined)[1:]:
            part = part.split(';')[0]
            part = re.split(r'\+\s*(?:USE|SOURCE|WEIGHT|PROPERTY|NONDEFAULTRULE|ORIGINAL|PATTERN)\b', part)[0]
            found, width = path_shapes(part, None, special)
            for layer, rect, kind in found:
                shapes.append((layer, rect, kind, width))
                if kind.startswith('via:'):
                    # a via joins its path's layer to the one above or below
                    match = re.fullmatch(r'M(\d+)', layer)
                    if match:
                        level = int(match.group(1))
                        shapes.append(('M%d' % (level - 1), rect, kind, width))
                        shapes.append(('M%d' % (level + 1), rect, kind, width))
                if not special and net in clocks and kind == 'segment':
                    clock_segments[net].append((layer, rect))

    with open(def_path) as f:
        for line in f:
            stripped = line.strip()
            if section is None:
                if re.match(r'^VIAS\s+\d+\s*;', stripped):
                    section = 'VIAS'
                    continue
                match = re.match(r'^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(.+?)\s*;', stripped)
                if match:
                    for layer in match.group(5).split():
                        tracks.setdefault(layer, {})[match.group(1)] = (int(match.group(2)), int(match.group(4)))
                    continue
                match = re.match(r'^(SPECIALNETS|NETS)\s+\d+\s*;', stripped)
                if match:
                    section = match.group(1)
                    net = None
                    text = []
                continue
            if section == 'VIAS':
                if stripped.startswith('END VIAS'):
                    section = None
                elif stripped.startswith('- '):
                    vias[stripped.split()[1]] = via_rects(stripped)
                continue
            if stripped.startswith('END ' + section):
                finish()
                section = None
                net = None
                continue
            if stripped.startswith('- '):
                finish()
                net = unescape(stripped.split()[1])
                text = [stripped[2 + len(stripped.split()[1]):]]
            else:
                text.append(stripped)
    return shapes, clock_segments, tracks, vias


def via_rects(line):
    """{layer: (xlo, ylo, xhi, yhi)} of a via of the DEF's VIAS section, about its origin"""
    rects = {}
    for layer, x1, y1, x2, y2 in re.findall(
            r'RECT\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)', line):
        x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
        box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
        old = rects.get(layer, box)
        rects[layer] = (min(old[0], box[0]), min(old[1], box[1]), max(old[2], box[2]), max(old[3], box[3]))
    rule = re.search(r'CUTSIZE\s+(\d+)\s+(\d+).*LAYERS\s+(\S+)\s+\S+\s+(\S+).*CUTSPACING\s+(\d+)\s+(\d+)'
                     r'.*ENCLOSURE\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)', line)
    if rule:
        if re.search(r'\b(ORIGIN|OFFSET|PATTERN)\b', line):
            raise ValueError('via with an origin, offset or pattern: ' + line)
        rowcol = re.search(r'ROWCOL\s+(\d+)\s+(\d+)', line)
        rows, cols = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        cut_x, cut_y = int(rule.group(1)), int(rule.group(2))
        space_x, space_y = int(rule.group(5)), int(rule.group(6))
        width = cols * cut_x + (cols - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for layer, ex, ey in ((rule.group(3), int(rule.group(7)), int(rule.group(8))),
                              (rule.group(4), int(rule.group(9)), int(rule.group(10)))):
            rects[layer] = (-(width // 2) - ex, -(height // 2) - ey, width - width // 2 + ex, height - height // 2 + ey)
    if not rects:
        raise ValueError('via of no known form: ' + line)
    return rects


def subtract(interval, blocked):
    lo, hi = interval
    pieces = []
    for b_lo, b_hi in sorted(blocked):
        if b_hi <= lo or b_lo >= hi:
            continue
        if b_lo > lo:
            pieces.append((lo, b_lo))
        lo = max(lo, b_hi)
        if lo >= hi:
            break
    if lo < hi:
        pieces.append((lo, hi))
    return pieces


def union(intervals):
    merged = []
    for lo, hi in sorted(intervals):
        if merged and lo <= merged[-1][1]:
            merged[-1] = (merged[-1][0], max(merged[-1][1], hi))
        else:
            merged.append((lo, hi))
    return merged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--clocks', required=True, help='file of the clock net names to keep tracks beside')
    parser.add_argument('--layer', required=True, nargs='+',
                        help='LAYER:DIRECTION:PITCH:WIDTH:SPACING of each layer measured, DEF units, DIRECTION H or V')
    parser.add_argument('--tracks', type=int, required=True, help='tracks kept on each side')
    parser.add_argument('--end-margin', type=int, required=True, help='DEF units kept free along a track from other shapes')
    parser.add_argument('--min-length', type=int, required=True, help='shortest obstruction in DEF units')
    args = parser.parse_args()

    layers = {}
    for item in args.layer:
        name, direction, pitch, width, spacing = item.split(':')
        if direction not in ('H', 'V'):
            sys.exit('eco1_reserve: direction of %s is %s, not H or V' % (name, direction))
        layers[name] = (direction, int(pitch), int(width), int(spacing))
    clocks = read_names(args.clocks)
    shapes, clock_segments, tracks, vias = read_def(args.def_path, clocks)
    for name in clocks:
        if not clock_segments.get(name):
            sys.exit('eco1_reserve: clock net %s has no wire in %s' % (name, args.def_path))

    # every shape on a measured layer as a rectangle (x across the track, y along it),
    # in buckets of the tracks that it reaches across
    buckets = defaultdict(list)
    for layer, rect, kind, width in shapes:
        if layer not in layers:
            continue
        direction, pitch, wire, spacing = layers[layer]
        half = (width if width is not None else wire) // 2
        xlo, ylo, xhi, yhi = rect
        if kind == 'segment':
            xlo, ylo, xhi, yhi = xlo - half, ylo - half, xhi + half, yhi + half
        elif kind.startswith('via:'):
            name = kind[4:]
            if name in vias:
                # a via of the DEF: its own shape on this layer, if it has one here
                if layer not in vias[name]:
                    continue
                dx1, dy1, dx2, dy2 = vias[name][layer]
                xlo, ylo, xhi, yhi = xlo + dx1, ylo + dy1, xhi + dx2, yhi + dy2
            else:
                # a via of the kit (their enclosures on M4 to M7 reach at most
                # half a wire across and 27 nm along): half a wire across, a pitch along
                if direction == 'V':
                    xlo, ylo, xhi, yhi = xlo - wire // 2, ylo - pitch, xhi + wire // 2, yhi + pitch
                else:
                    xlo, ylo, xhi, yhi = xlo - pitch, ylo - wire // 2, xhi + pitch, yhi + wire // 2
        if direction == 'H':
            xlo, ylo, xhi, yhi = ylo, xlo, yhi, xhi
        for bucket in range(xlo // pitch - 1, xhi // pitch + 2):
            buckets[(layer, bucket)].append((xlo, xhi, ylo, yhi))

    wanted = defaultdict(list)
    for name in sorted(clock_segments):
        for layer, rect in clock_segments[name]:
            if layer not in layers:
                continue
            direction, pitch, wire, spacing = layers[layer]
            xlo, ylo, xhi, yhi = rect
            if direction == 'H':
                xlo, ylo, xhi, yhi = ylo, xlo, yhi, xhi
            if xlo != xhi or ylo == yhi:
                continue  # across the layer's direction: a jog
            for side in (-1, 1):
                for k in range(1, args.tracks + 1):
                    wanted[(layer, xlo + side * k * pitch)].append((ylo, yhi))

    out = []
    for (layer, centre), spans in sorted(wanted.items()):
        direction, pitch, wire, spacing = layers[layer]
        lo_edge, hi_edge = centre - wire // 2, centre + wire - wire // 2
        blocked = []
        for bucket in range(centre // pitch - 1, centre // pitch + 2):
            for s_xlo, s_xhi, s_ylo, s_yhi in buckets.get((layer, bucket), ()):
                if s_xhi + spacing > lo_edge and s_xlo - spacing < hi_edge:
                    blocked.append((s_ylo - args.end_margin, s_yhi + args.end_margin))
                elif s_xhi + spacing + pitch > lo_edge and s_xlo - spacing - pitch < hi_edge:
                    # on a track beside: no end of the obstruction within a
                    # pitch of that shape's ends (corner spacing)
                    blocked.append((s_ylo - pitch, s_ylo + pitch))
                    blocked.append((s_yhi - pitch, s_yhi + pitch))
        for lo, hi in union(spans):
            for piece_lo, piece_hi in subtract((lo, hi), blocked):
                if piece_hi - piece_lo >= args.min_length:
                    if direction == 'V':
                        out.append((layer, lo_edge, piece_lo, hi_edge, piece_hi))
                    else:
                        out.append((layer, piece_lo, lo_edge, piece_hi, hi_edge))
    for item in sorted(set(out)):
        print(*item)


if __name__ == '__main__':
    main()
