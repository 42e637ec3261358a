#!/usr/bin/env python3
import argparse
import json
import re
import sys

COVERED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]


class Unreadable(Exception):
    pass


def parse_lef(path, dbu):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")

    def coordinate(text):
        return round(float(text) * dbu)

    macros = []
    macro = None
    pin = None
    section = None
    layer = None
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        try:
            if keyword == "MACRO" and macro is None:
                macro = {"name": words[1], "size": None, "pins": {}, "obs": {}, "polygons": []}
                macros.append(macro)
            elif macro is None:
                continue
            elif keyword == "END" and len(words) > 1 and words[1] == macro["name"]:
                macro = None
            elif keyword == "SIZE" and pin is None and section is None:
                macro["size"] = (coordinate(words[1]), coordinate(words[3]))
            elif keyword == "PIN" and section is None:
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "OBS" and section is None:
                section = "obs"
            elif keyword == "END" and section == "pin" and len(words) > 1:
                pin = None
                section = None
                layer = None
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section = None
                layer = None
            elif keyword == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif keyword == "USE" and section == "pin":
                pin["use"] = words[1]
            elif keyword == "LAYER" and section is not None:
                layer = words[1]
            elif keyword == "RECT" and section is not None:
                values = [word for word in words[1:] if word != ";"]
                if values[0] == "MASK":
                    values = values[2:]
                rect = tuple(coordinate(value) for value in values[:4])
                rect = (min(rect[0], rect[2]), min(rect[1], rect[3]), max(rect[0], rect[2]), max(rect[1], rect[3]))
                if section == "pin":
                    pin["shapes"].append((layer, *rect))
                else:
                    macro["obs"].setdefault(layer, []).append(rect)
            elif keyword == "POLYGON" and section is not None:
                macro["polygons"].append((layer, number))
        except (IndexError, ValueError):
            raise Unreadable(f"{path}:{number}: cannot parse '{raw.strip()}'")
    return macros


def merged_cover(intervals, low, high):
    reach = low
    for start, end in sorted(intervals):
        if start > reach:
            return False
        reach = max(reach, end)
        if reach >= high:
            return True
    return reach >= high


def covers(rects, width, height):
    edges = sorted({0, width} | {x for rect in rects for x in (rect[0], rect[2]) if 0 < x < width})
    for left, right in zip(edges, edges[1:]):
        spans = [(rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right]
        if not merged_cover(spans, 0, height):
            return False
    return True


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def check(lef_path, facts_path, examples):
    try:
        with open(facts_path) as handle:
            facts = json.load(handle)
    except OSError as error:
        raise Unreadable(f"cannot read {facts_path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise Unreadable(f"{facts_path}: {error}")
    dbu = facts["dbu"]
    macros = parse_lef(lef_path, dbu)
    failures = []
    fail = failures.append

    # macro and outline
    if len(macros) != 1:
        raise Unreadable(f"{lef_path} holds {len(macros)} macros, not one")
    macro = macros[0]
    if macro["name"] != facts["design"]:
        fail(f"macro {macro['name']} is not the design {facts['design']}")
    width, height = facts["size"]
    if macro["size"] != (width, height):
        lef_size = " BY ".join(microns(value, dbu) for value in macro["size"] or (0, 0))
        fail(f"SIZE {lef_size} differs from the database outline "
             f"{microns(width, dbu)} BY {microns(height, dbu)}")

    # pins
    database_pins = facts["pins"]
    for name in sorted(set(database_pins) - set(macro["pins"])):
        fail(f"pin {name} missing from the LEF")
    for name in sorted(set(macro["pins"]) - set(database_pins)):
        fail(f"pin {name} is not in the database")
    for name in sorted(set(macro["pins"]) & set(database_pins)):
        lef_pin = macro["pins"][name]
        database_pin = database_pins[name]
        if lef_pin["direction"] != database_pin["direction"]:
            fail(f"pin {name} is {lef_pin['direction']} in the LEF, {database_pin['direction']} in the database")
        if lef_pin["use"] != database_pin["use"]:
            fail(f"pin {name} has USE {lef_pin['use']}, the database says {database_pin['use']}")
        if sorted(lef_pin["shapes"]) != sorted(tuple(shape) for shape in database_pin["shapes"]):
            fail(f"pin {name} shapes differ from the database")

    # lower layers over the outline
    for layer in COVERED_LAYERS:
        if not covers(macro["obs"].get(layer, []), width, height):
            fail(f"{layer} is not obstructed over the whole outline")

    # M7 tracks
    m7 = facts["m7"]
    tracks = m7["tracks"]
    half = m7["width"] // 2
    spacing = m7["spacing"]
    if len(tracks) < 3:
        raise Unreadable(f"{facts_path} lists {len(tracks)} M7 tracks")
    pitch = tracks[1] - tracks[0]
    if any(b - a != pitch for a, b in zip(tracks, tracks[1:])):
        raise Unreadable(f"{facts_path}: the M7 tracks are not evenly spaced")
    reserved = tracks[0::3]
    own = [x for index, x in enumerate(tracks) if index % 3]
    routing_obstructions = [tuple(shape[1:]) for shape in m7["obstructions"]]
    expected = sorted((x - half, 0, x + half, height) for x in reserved)
    if sorted(routing_obstructions) != expected:
        fail(f"the database has {len(routing_obstructions)} M7 routing obstructions, "
             f"not one over each of the {len(reserved)} tracks of every third")
    for layer, number in macro["polygons"]:
        if layer == "M7":
            fail(f"M7 POLYGON at line {number} is not judged")
    m7_rects = macro["obs"].get("M7", []) + [shape[1:] for pin in macro["pins"].values()
                                               for shape in pin["shapes"] if shape[0] == "M7"]

    # A reserved track is open only if no M7 shape comes within the spacing of a
    # wire drawn on it, from the bottom of the block to the top.
    blocked = {}
    for rect in m7_rects:
        if rect[3] <= 0 or rect[1] >= height:
            continue
        first = max(0, (rect[0] - half - spacing - reserved[0]) // (3 * pitch))
        for index in range(first, len(reserved)):
            x = reserved[index]
            if x - half - spacing >= rect[2]:
                break
            if x + half + spacing > rect[0]:
                blocked.setdefault(x, rect)
    for x in sorted(blocked)[:examples or None]:
        rect = blocked[x]
        fail(f"reserved M7 track at x={microns(x, dbu)} um is blocked by OBS "
             f"{' '.join(microns(value, dbu) for value in rect)}")
    if blocked:
        fail(f"{len(blocked)} of {len(reserved)} reserved M7 tracks are blocked in all")

    # every own track obstructed from the bottom to the top
    spans = {x: [] for x in own}
    for rect in m7_rects:
        first = max(0, (rect[0] + half - tracks[0]) // pitch)
        for index in range(first, len(tracks)):
            x = tracks[index]
            if x + half > rect[2]:
                break
            if x in spans and rect[0] <= x - half:
                spans[x].append((rect[1], rect[3]))
    open_own = [x for x in own if not merged_cover(spans[x], 0, height)]
    for x in open_own[:examples or None]:
        fail(f"own M7 track at x={microns(x, dbu)} um is not obstructed over the block")
    if open_own:
        fail(f"{len(open_own)} of {len(own)} own M7 tracks are not obstructed in all")

    return failures, len(reserved), len(own), len(database_pins)


def main():
    parser = argparse.ArgumentParser(description="Checks a hand-off LEF against facts taken from the database.")
    parser.add_argument("lef")
    parser.add_argument("facts")
    parser.add_argument("--examples", type=int, default=5, help="tracks listed of each kind, 0 for all")
    arguments = parser.parse_args()
    try:
        failures, reserved, own, pins = check(arguments.lef, arguments.facts, arguments.examples)
    except (Unreadable, KeyError, TypeError) as error:
        print(f"lef check: cannot run: {error}")
        print("lef check failed")
        return 2
    for message in failures:
        print(f"lef check: {message}")
    if failures:
        print("lef check failed")
        return 1
    print(f"lef check: {pins} pins match, {reserved} reserved M7 tracks open, {own} own tracks obstructed")
    print("lef check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
