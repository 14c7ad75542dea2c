#!/usr/bin/env python3
"""The input levels at which each spare cell leaks least, from the kit's typical Liberty.

Usage: spare_levels.py LIBERTY... -- CELL...

For each cell named, the Liberty's state-dependent leakage (every supply pin summed) is read, and the
state of least leakage is printed as one line: the cell, then PIN=LEVEL for each of its inputs. A clock
pin (CLK) is held low, since a spare is no sink of a clock tree, so only states with CLK low count for
cells that have one. A cell that the files do not hold, or that has no state-dependent leakage, stops the
script with an error, so that the spare step never ties a spare at a guessed level.
"""
import gzip
import re
import sys


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_body(text, cell):
    start = re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)\s*\{" % re.escape(cell), text)
    if not start:
        return None
    depth, index = 1, start.end()
    while depth:
        brace = re.compile(r"[{}]").search(text, index)
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return text[start.end():index]


def levels(body, cell):
    inputs = []
    for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
        if re.search(r"direction\s*:\s*\"?input", pin_body):
            inputs.append(pin)
    states = {}
    for value, when in re.findall(r"leakage_power\s*\(\s*\)\s*\{\s*value\s*:\s*([-0-9.eE+]+)\s*;\s*when\s*:\s*\"([^\"]+)\"", body):
        states[when] = states.get(when, 0.0) + float(value)
    chosen = None
    for when, leakage in sorted(states.items(), key=lambda item: (item[1], item[0])):
        terms = {}
        for literal in re.findall(r"!?\w+", when):
            terms[literal.lstrip("!")] = 0 if literal.startswith("!") else 1
        if terms.get("CLK", 0) != 0:
            continue
        if all(pin in terms for pin in inputs if pin != "CLK"):
            chosen = terms
            break
    if chosen is None:
        sys.exit("spare_levels: %s has no state-dependent leakage over all its inputs" % cell)
    return " ".join("%s=%d" % (pin, 0 if pin == "CLK" else chosen[pin]) for pin in inputs)


def main(argv):
    if "--" not in argv:
        sys.exit(__doc__)
    split = argv.index("--")
    texts = [read(path) for path in argv[:split]]
    for cell in argv[split + 1:]:
        body = next((found for found in (cell_body(text, cell) for text in texts) if found), None)
        if body is None:
            sys.exit("spare_levels: no Liberty given holds %s" % cell)
        print(cell, levels(body, cell))


if __name__ == "__main__":
    main(sys.argv[1:])
