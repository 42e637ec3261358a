#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_lef.py")


def microns(value, dbu):
    return f"{value / dbu:.3f}"


def m7_section(text):
    start = text.index("\n  OBS\n")
    match = re.compile(r"^\s*LAYER M7 ;\n", re.M).search(text, start)
    if not match:
        raise ValueError("no M7 obstruction in the good LEF")
    end = re.compile(r"^\s*(LAYER|END)\b", re.M).search(text, match.end()).start()
    return match.end(), end


# bad inputs made from the good LEF, each with the line the check must print
def obstruct_reserved(text, facts):
    dbu, half = facts["dbu"], facts["m7"]["width"] // 2
    reserved = facts["m7"]["tracks"][0::3]
    x = reserved[len(reserved) // 2]
    height = facts["size"][1]
    span = min(dbu, height // 4)
    start, _ = m7_section(text)
    rect = (f"     RECT  {microns(x - half, dbu)} {microns((height - span) // 2, dbu)} "
            f"{microns(x + half, dbu)} {microns((height + span) // 2, dbu)} ;\n")
    return text[:start] + rect + text[start:], f"reserved M7 track at x={microns(x, dbu)} um is blocked"


def open_own(text, facts):
    dbu, half = facts["dbu"], facts["m7"]["width"] // 2
    tracks = facts["m7"]["tracks"]
    x = tracks[len(tracks) // 2 // 3 * 3 + 1]
    start, end = m7_section(text)
    section = text[start:end]
    pattern = re.compile(rf"^\s*RECT\s+{re.escape(microns(x - half, dbu))}\s+\S+\s+"
                         rf"{re.escape(microns(x + half, dbu))}\s+\S+\s*;\n", re.M)
    section, count = pattern.subn("", section)
    if not count:
        raise ValueError(f"no M7 rectangle on the own track at x={microns(x, dbu)} um")
    return text[:start] + section + text[end:], f"own M7 track at x={microns(x, dbu)} um is not obstructed"


def obstruct_all(text, facts):
    dbu = facts["dbu"]
    width, height = facts["size"]
    start, end = m7_section(text)
    rect = f"     RECT  0 0 {microns(width, dbu)} {microns(height, dbu)} ;\n"
    return text[:start] + rect + text[end:], "reserved M7 tracks are blocked in all"


def wrong_size(text, facts):
    dbu = facts["dbu"]
    width, height = facts["size"]
    wider = microns(width + facts["m7"]["tracks"][1] - facts["m7"]["tracks"][0], dbu)
    text, count = re.subn(r"^(\s*SIZE\s+)\S+", rf"\g<1>{wider}", text, count=1, flags=re.M)
    if not count:
        raise ValueError("no SIZE in the good LEF")
    return text, f"SIZE {wider} BY {microns(height, dbu)} differs"


def missing_pin(text, facts):
    match = re.search(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S)
    if not match:
        raise ValueError("no PIN in the good LEF")
    return text[:match.start()] + text[match.end():], f"pin {match.group(1)} missing from the LEF"


MUTATIONS = [
    ("reserved track obstructed in the middle of the block", obstruct_reserved),
    ("own track left open", open_own),
    ("M7 obstructed as one rectangle", obstruct_all),
    ("outline one pitch wider", wrong_size),
    ("first pin removed", missing_pin),
]


def run(lef, facts_path):
    result = subprocess.run([sys.executable, CHECK, "--examples", "0", lef, facts_path],
                            capture_output=True, text=True)
    return result.returncode, (result.stdout + result.stderr).splitlines()


def record(out, title, lef, status, lines, expected_status, expected_line):
    matched = [line for line in lines if expected_line in line]
    as_expected = status == expected_status and bool(matched)
    out.write(f"{title}\n")
    out.write(f"  input: {lef}\n")
    out.write(f"  expected: exit {expected_status} with a line containing '{expected_line}'\n")
    out.write(f"  result: exit {status}, {'as expected' if as_expected else 'NOT AS EXPECTED'}\n")
    if matched:
        out.write(f"  matched: {matched[0]}\n")
    out.write(f"  output ({len(lines)} lines):\n")
    for line in lines[:12]:
        out.write(f"    {line}\n")
    if len(lines) > 12:
        out.write(f"    ({len(lines) - 12} more lines)\n")
    out.write("\n")
    print(f"  {title}: exit {status}, {'as expected' if as_expected else 'not as expected'}")
    return as_expected


def main():
    parser = argparse.ArgumentParser(description="Runs the LEF check on a LEF and on bad inputs made from it.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--facts", required=True)
    parser.add_argument("--raw", help="tool abstract before the M7 rule, which must fail")
    parser.add_argument("--work", required=True, help="folder for the bad inputs")
    parser.add_argument("--evidence", required=True)
    parser.add_argument("--title", required=True)
    arguments = parser.parse_args()

    with open(arguments.lef) as handle:
        good = handle.read()
    with open(arguments.facts) as handle:
        facts = json.load(handle)
    os.makedirs(arguments.work, exist_ok=True)

    passed = True
    print(f"lef check on {arguments.title}")
    with open(arguments.evidence, "a") as out:
        out.write(f"LEF check on {arguments.title}\n\n")
        status, lines = run(arguments.lef, arguments.facts)
        passed &= record(out, "good LEF", arguments.lef, status, lines, 0, "lef check passed")
        if arguments.raw:
            status, lines = run(arguments.raw, arguments.facts)
            passed &= record(out, "tool abstract without the M7 rule", arguments.raw, status, lines, 1,
                             "reserved M7 tracks are blocked in all")
        for index, (title, mutate) in enumerate(MUTATIONS, 1):
            text, expected_line = mutate(good, facts)
            path = os.path.join(arguments.work, f"bad_{index}.lef")
            with open(path, "w") as handle:
                handle.write(text)
            status, lines = run(path, arguments.facts)
            passed &= record(out, title, path, status, lines, 1, expected_line)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
