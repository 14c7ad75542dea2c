"""Puts the changed nets' new wiring into the edited DEF, whose other nets keep their wiring byte for byte.

Usage: splice_nets.py EDITED_DEF ROUTED_DEF NETS BASE_DEF OUT_DEF

ROUTED_DEF is the router's output, in which every other net was held as special wiring. The wire length of
each changed net in BASE_DEF and in OUT_DEF goes to standard output.
"""
import re
import sys


def net_entries(path):
    """The text of each entry of the NETS section, and the section's bounds."""
    text = open(path).read()
    start = text.index("\n", text.index("\nNETS ") + 1) + 1
    end = text.index("END NETS", start)
    entries = {}
    for match in re.finditer(r"^    - (\S+) .*?;\n", text[start:end], re.S | re.M):
        entries[match.group(1)] = match.group(0)
    return text, start, end, entries


def connections(entry):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+", 1)[0]))


def wire_length(entry, units):
    """Length of the routed paths of one entry in um, vias and patches aside."""
    total = 0
    for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        path = re.sub(r"RECT \([^)]*\)", "", path)
        x = y = None
        for point in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
            nx = x if point[0] == "*" else int(point[0])
            ny = y if point[1] == "*" else int(point[1])
            if x is not None:
                total += abs(nx - x) + abs(ny - y)
            x, y = nx, ny
    return total / units


def main():
    edited_path, routed_path, nets_path, base_path, out_path = sys.argv[1:6]
    names = [line.strip() for line in open(nets_path) if line.strip()]
    text, start, end, edited = net_entries(edited_path)
    _, _, _, routed = net_entries(routed_path)
    _, _, _, base = net_entries(base_path)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    failures = 0
    for name in names:
        if name not in edited or name not in routed:
            print(f"FAIL splice: net {name} is missing from the edited or the routed DEF")
            failures += 1
        elif connections(edited[name]) != connections(routed[name]):
            print(f"FAIL splice: net {name} has other connections in the routed DEF")
            failures += 1
        elif "ROUTED" not in routed[name] and len(connections(routed[name])) > 1:
            print(f"FAIL splice: net {name} is not routed")
            failures += 1
    if failures:
        sys.exit(1)

    spliced = dict(edited)
    for name in names:
        spliced[name] = routed[name]
    body = text[start:end]
    pieces = []
    position = 0
    for match in re.finditer(r"^    - (\S+) .*?;\n", body, re.S | re.M):
        pieces.append(body[position:match.start()])
        pieces.append(spliced[match.group(1)])
        position = match.end()
    pieces.append(body[position:])
    with open(out_path, "w") as handle:
        handle.write(text[:start] + "".join(pieces) + text[end:])

    before_total = after_total = 0
    for name in names:
        before = wire_length(base[name], units) if name in base else 0.0
        after = wire_length(spliced[name], units)
        before_total += before
        after_total += after
        print(f"net {name} {before:.2f} {after:.2f}")
    print(f"splice: {len(names)} nets routed again, {before_total:.2f} um before, {after_total:.2f} um after, "
          f"{after_total - before_total:+.2f} um")


if __name__ == "__main__":
    main()
