#!/usr/bin/env python3
"""Folds the internal wires of yosys-written cell models into one expression per output."""

import re
import sys

ASSIGN = re.compile(r"^\s*assign (\S+) = (.*);$")
INTERNAL = re.compile(r"\b_[0-9]+_\b")
WIRE = re.compile(r"^\s*wire (_[0-9]+_);$")
EVENT = re.compile(r"^\s*always @(\*|\([^)]*\))")


def fold(module):
    lines = module.splitlines()
    assigns = {}
    for line in lines:
        match = ASSIGN.match(line)
        if match:
            if match.group(1) in assigns:
                raise ValueError(f"{match.group(1)} is assigned twice")
            assigns[match.group(1)] = match.group(2)

    expanded = {}

    def expand(name, depth=0):
        if depth > 100:
            raise ValueError(f"{name} is part of a combinational loop")
        if name not in expanded:
            expanded[name] = INTERNAL.sub(
                lambda match: f"({expand(match.group(), depth + 1)})" if match.group() in assigns else match.group(),
                assigns[name])
        return expanded[name]

    # Flop inputs are folded into the always block too, so a change of D costs
    # nothing between clock edges. Blocks with an asynchronous set or reset keep
    # their wires, because yosys matches the reset condition to the event list.
    kept = set()
    folding = False
    for line in lines:
        event = EVENT.match(line)
        if event:
            folding = not INTERNAL.search(event.group())
        elif ASSIGN.match(line) or WIRE.match(line):
            folding = False
        elif not folding:
            kept.update(INTERNAL.findall(line))
        if event:
            kept.update(INTERNAL.findall(event.group()))

    result = []
    folding = False
    for line in lines:
        match = ASSIGN.match(line)
        wire = WIRE.match(line)
        event = EVENT.match(line)
        if match:
            folding = False
            name = match.group(1)
            if INTERNAL.fullmatch(name) and name not in kept:
                continue
            line = f"  assign {name} = {expand(name)};"
        elif wire:
            if wire.group(1) in assigns and wire.group(1) not in kept:
                continue
        elif event:
            folding = not INTERNAL.search(event.group())
        elif folding:
            line = INTERNAL.sub(
                lambda match: f"({expand(match.group())})" if match.group() in assigns else match.group(), line)
        result.append(line)
    return "\n".join(result) + "\n"


def main():
    source, target = sys.argv[1:3]
    with open(source) as handle:
        text = handle.read()
    modules = re.split(r"(?<=^endmodule\n)", text, flags=re.MULTILINE)
    try:
        folded = "".join(fold(module) if "module" in module else module for module in modules)
    except ValueError as error:
        print(f"fold models: {error}")
        return 1
    with open(target, "w") as handle:
        handle.write(folded)
    return 0


if __name__ == "__main__":
    sys.exit(main())
