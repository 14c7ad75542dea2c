#!/usr/bin/env python3
"""Usage: spare_map.py DEF LEF...

Each spare group of a layout with its centre, the mean of its cells' centres, and its cells, in um.
"""
import collections
import hashlib
import os
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
SPARE = re.compile(r"^spare_g(\d{2})_")


def read_sizes(paths):
    """Size in um and class of every macro of the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    name, kind = fields[1], ""
                elif name and fields[:1] == ["CLASS"]:
                    kind = " ".join(fields[1:]).rstrip(" ;")
                elif name and fields[:1] == ["SIZE"]:
                    sizes[name] = (float(fields[1]), float(fields[3]), kind)
                elif fields[:2] == ["END", name]:
                    name = None
    return sizes


def read_components(path):
    """DEF units per um and the placed components: name, master, x, y (dbu), orientation."""
    units, components = None, []
    with open(path) as handle:
        inside = False
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orientation = match.groups()
                    components.append((name, master, int(x), int(y), orientation))
    if units is None or not components:
        sys.exit("spare_map: %s holds no placed components" % path)
    return units, components


def centre(component, units, sizes):
    name, master, x, y, orientation = component
    if master not in sizes:
        sys.exit("spare_map: no LEF given holds %s, the master of %s" % (master, name))
    width, height = sizes[master][:2]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def groups(components):
    """Spare components by group name, in name order."""
    found = collections.defaultdict(list)
    for component in components:
        match = SPARE.match(component[0])
        if match:
            found["spare_g" + match.group(1)].append(component)
    return {name: sorted(found[name]) for name in sorted(found)}


def group_centre(members, units, sizes):
    points = [centre(member, units, sizes) for member in members]
    return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    path = argv[0]
    sizes = read_sizes(argv[1:])
    units, components = read_components(path)
    spares = groups(components)
    if not spares:
        sys.exit("spare_map: %s holds no spare cell" % path)
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()[:16]
    # SPARES_TAKEN names a file of the spares that a metal-only change uses, one a line
    taken = set()
    if os.environ.get("SPARES_TAKEN"):
        taken = set(open(os.environ["SPARES_TAKEN"]).read().split())
        unknown = taken - {member for members in spares.values() for member, *_ in members}
        if unknown:
            sys.exit("spare_map: no spare cell %s in %s" % (", ".join(sorted(unknown)), path))
    print("# spare groups of csi_engine in %s (sha256 %s), written by scripts/spare_map.py: group, centre x y, "
          "then each cell's instance, master, origin x y and orientation, in um%s" %
          (os.path.relpath(path), digest, ", and 'taken' on a cell that a metal-only change uses" if taken else ""))
    for name, members in spares.items():
        x, y = group_centre(members, units, sizes)
        print("%s %.3f %.3f" % (name, x, y))
        for member, master, cell_x, cell_y, orientation in members:
            print("    %s %s %.3f %.3f %s%s" % (member, master, cell_x / units, cell_y / units, orientation,
                                            " taken" if member in taken else ""))


if __name__ == "__main__":
    main(sys.argv[1:])
