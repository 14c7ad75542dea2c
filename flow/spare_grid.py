#!/usr/bin/env python3
"""Centres of the spare groups over the global placement.

Usage: spare_grid.py CELLS CONTROL_REACH REACH

CELLS holds one record a line, in um: 'core X0 Y0 X1 Y1', 'block X0 Y0 X1 Y1' for each macro with its
halo and for the keep-out, and 'cell X Y KIND' for each logic cell, KIND being control for the
registers of the control units and logic for the rest. Centres lie on a 1 um lattice of the core
outside the blocks. A diagonal grid, whose points stand REACH apart along both diagonals, reaches every
point of the plane within REACH (Manhattan); its offset is the one that needs the fewest groups once
points on a block have moved off it, points that reach no cell have gone, and cells still out of reach
have a group of their own. Groups are then added until every control register lies within
CONTROL_REACH, so that they stand closer together near the control units.

Prints one line a group, 'X Y' in um.
"""
import sys

import numpy


def diamond(reach):
    span = numpy.arange(-reach, reach + 1)
    return (numpy.abs(span)[:, None] + numpy.abs(span)[None, :] <= reach).astype(float)


def reach_counts(image, kernel):
    """For each lattice point, the weight of the image within the kernel around it."""
    pad = kernel.shape[0] // 2
    size = [int(2 ** numpy.ceil(numpy.log2(n + 2 * kernel.shape[0]))) for n in image.shape]
    result = numpy.fft.irfft2(numpy.fft.rfft2(image, size) * numpy.fft.rfft2(kernel, size), size)
    return numpy.rint(result[pad:pad + image.shape[0], pad:pad + image.shape[1]])


def within(points, centres, reach):
    mask = numpy.zeros(len(points), bool)
    for x, y in centres:
        mask |= numpy.abs(points[:, 0] - x) + numpy.abs(points[:, 1] - y) <= reach
    return mask


def cover(points, reach, free, centres):
    """Adds centres, each where it reaches the most points still out of reach, until none is left."""
    kernel = diamond(reach)
    left = points[~within(points, centres, reach)]
    while len(left):
        image = numpy.zeros(free.shape)
        numpy.add.at(image, (left[:, 0], left[:, 1]), 1)
        counts = reach_counts(image, kernel) * free
        x, y = numpy.unravel_index(numpy.argmax(counts), counts.shape)
        if counts[x, y] < 1:
            sys.exit("spare_grid: %d cells lie beyond reach of every free lattice point" % len(left))
        centres.append((int(x), int(y)))
        left = left[numpy.abs(left[:, 0] - x) + numpy.abs(left[:, 1] - y) > reach]


def nearest_free(free, x, y, limit):
    for distance in range(limit + 1):
        for dx in range(-distance, distance + 1):
            for dy in {distance - abs(dx), abs(dx) - distance}:
                if 0 <= x + dx < free.shape[0] and 0 <= y + dy < free.shape[1] and free[x + dx, y + dy]:
                    return x + dx, y + dy
    return None


def grid(points, reach, free, x0, y0):
    centres = []
    for i in range(-1, free.shape[0] // reach + 2):
        for j in range(-1, free.shape[1] // reach + 2):
            if (i + j) % 2:
                continue
            x = min(max(x0 + i * reach, 0), free.shape[0] - 1)
            y = min(max(y0 + j * reach, 0), free.shape[1] - 1)
            point = nearest_free(free, x, y, reach // 3)
            if point and point not in centres and within(points, [point], reach).any():
                centres.append(point)
    cover(points, reach, free, centres)
    return centres


def main(argv):
    if len(argv) != 3:
        sys.exit(__doc__)
    core, blocks, cells = None, [], {"control": [], "logic": []}
    with open(argv[0]) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "core":
                core = [float(value) for value in fields[1:5]]
            elif fields[0] == "block":
                blocks.append([float(value) for value in fields[1:5]])
            elif fields[0] == "cell":
                cells[fields[3]].append((float(fields[1]), float(fields[2])))
    control_reach, reach = int(argv[1]), int(argv[2])
    origin = (int(numpy.ceil(core[0])), int(numpy.ceil(core[1])))
    width, height = int(core[2]) - origin[0] + 1, int(core[3]) - origin[1] + 1
    free = numpy.ones((width, height))
    for x0, y0, x1, y1 in blocks:
        free[max(0, int(numpy.floor(x0)) - origin[0]):max(0, int(numpy.ceil(x1)) - origin[0] + 1),
             max(0, int(numpy.floor(y0)) - origin[1]):max(0, int(numpy.ceil(y1)) - origin[1] + 1)] = 0

    def lattice(points):
        array = numpy.rint(numpy.array(points, float).reshape(-1, 2)).astype(int) - origin
        array[:, 0] = array[:, 0].clip(0, width - 1)
        array[:, 1] = array[:, 1].clip(0, height - 1)
        return numpy.unique(array, axis=0)

    control = lattice(cells["control"])
    logic = lattice(cells["control"] + cells["logic"])
    best = None
    for x0 in range(0, 2 * reach, 2):
        for y0 in range(0, reach, 2):
            centres = grid(logic, reach, free, x0, y0)
            if best is None or len(centres) < len(best):
                best = centres
    cover(control, control_reach, free, best)
    for x, y in best:
        print(x + origin[0], y + origin[1])


if __name__ == "__main__":
    main(sys.argv[1:])
