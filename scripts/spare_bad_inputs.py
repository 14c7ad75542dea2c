#!/usr/bin/env python3
"""Usage: spare_bad_inputs.py DEF OUT LEF...

Bad layouts for the spare check, written into OUT from a good layout with spares.
"""
import os
import re
import sys

import numpy

from spare_map import centre, group_centre, groups, read_components, read_sizes

MOVE_UM = 30.0
LIMIT_UM = 20.0


def read(path):
    with open(path) as handle:
        return handle.read()


def write(out, name, text, note):
    with open(os.path.join(out, name), "w") as handle:
        handle.write(text)
    print("%s: %s" % (name, note))


def count(text, section, change):
    """The item count in a section's header, changed by CHANGE."""
    pattern = re.compile(r"^%s (\d+) ;" % section, re.M)
    match = pattern.search(text)
    if not match:
        sys.exit("spare_bad_inputs: no %s section" % section)
    return text[:match.start()] + "%s %d ;" % (section, int(match.group(1)) + change) + text[match.end():]


def component_line(text, name):
    match = re.search(r"^\s*- %s \S+ .*\n" % re.escape(name), text, re.M)
    if not match:
        sys.exit("spare_bad_inputs: no component %s" % name)
    return match


def missing_kind(text, name):
    match = component_line(text, name)
    text = text[:match.start()] + text[match.end():]
    text = re.sub(r"\(\s*%s\s+\S+\s*\)\s*" % re.escape(name), "", text)
    return count(text, "COMPONENTS", -1)


def connected_output(text, name, pin):
    end = re.search(r"^END NETS", text, re.M)
    net = "    - %s_net ( %s %s ) + USE SIGNAL ;\n" % (name, name, pin)
    return count(text[:end.start()] + net + text[end.start():], "NETS", 1)


def renamed(text, name, new_name):
    return re.sub(r"(?<![\w/])%s(?!\w)" % re.escape(name), new_name, text)


def moved(text, members, dx, dy, units):
    for member in members:
        match = component_line(text, member[0])
        line = re.sub(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                      lambda xy: "( %d %d )" % (int(xy.group(1)) + round(dx * units),
                                                int(xy.group(2)) + round(dy * units)), match.group(0), count=1)
        text = text[:match.start()] + line + text[match.end():]
    return text


def far_move(components, units, sizes):
    """The group and move that leave a logic cell farthest from every group, and that distance."""
    spares = groups(components)
    names = list(spares)
    centres = numpy.array([group_centre(spares[name], units, sizes) for name in names])
    logic = numpy.array([centre(component, units, sizes) for component in components
                         if not component[0].startswith("spare_g") and sizes.get(component[1], (0, 0, ""))[2] == "CORE"])
    distances = numpy.abs(logic[:, None, :] - centres[None, :, :]).sum(axis=2)
    order = numpy.argsort(distances, axis=1)
    nearest = numpy.take_along_axis(distances, order[:, :2], axis=1)
    best = None
    for index, name in enumerate(names):
        others = numpy.where(order[:, 0] == index, nearest[:, 1], nearest[:, 0])
        for dx, dy in ((MOVE_UM, 0), (-MOVE_UM, 0), (0, MOVE_UM), (0, -MOVE_UM)):
            x, y = centres[index] + (dx, dy)
            reach = numpy.minimum(others, numpy.abs(logic[:, 0] - x) + numpy.abs(logic[:, 1] - y)).max()
            if best is None or reach > best[0]:
                best = (reach, name, dx, dy)
    return best[0], best[1], spares[best[1]], best[2], best[3]


def main(argv):
    if len(argv) < 3:
        sys.exit(__doc__)
    path, out = argv[0], argv[1]
    sizes = read_sizes(argv[2:])
    units, components = read_components(path)
    text = read(path)
    os.makedirs(out, exist_ok=True)

    write(out, "missing_kind.def", missing_kind(text, "spare_g01_xor2_0"), "spare_g01 without spare_g01_xor2_0")
    write(out, "connected_output.def", connected_output(text, "spare_g02_nand2_0", "Y"),
          "spare_g02_nand2_0 Y on a net of its own")

    reach, name, members, dx, dy = far_move(components, units, sizes)
    if reach <= LIMIT_UM + 1:
        sys.exit("spare_bad_inputs: no move of one group by %.0f um leaves a logic cell over %.0f um from every group"
                 % (MOVE_UM, LIMIT_UM + 1))
    write(out, "far_group.def", moved(text, members, dx, dy, units),
          "%s moved by %+.0f %+.0f um, a logic cell %.1f um from every group" % (name, dx, dy, reach))

    write(out, "renamed_flop.def", renamed(text, "spare_g00_dff_0", "renamed_g00_dff_0"),
          "spare_g00_dff_0 renamed renamed_g00_dff_0")


if __name__ == "__main__":
    main(sys.argv[1:])
