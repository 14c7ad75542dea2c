"""Congestion map of a global route, for the run records.

Reads the route guides and the placed DEF, counts for each gcell and signal layer the nets whose guides
cross it against the layer's tracks through the gcell, and writes a picture (PPM, for ImageMagick) with
the macros and the keep-out drawn in, and a table of the fullest gcells and of each region's mean.

    python3 scripts/congestion_map.py ROUTE_GUIDE DEF OUT_PPM KEEPOUT_UM > table.txt

A guide counts a net once in every gcell that it covers, pins' access boxes too, so the figures run above
the router's own demand; they show where the wires crowd, not the router's overflow.
"""
import re
import sys
from collections import defaultdict

# preferred direction and pitch in um of the signal layers
LAYERS = {"M2": ("H", 0.036), "M3": ("V", 0.036), "M4": ("H", 0.048),
          "M5": ("V", 0.048), "M6": ("H", 0.064), "M7": ("V", 0.064)}


def read_def(path):
    die = None
    dbu = 1000
    macros = []
    with open(path) as f:
        in_components = False
        pending = ""
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                nums = [int(v) for v in re.findall(r"-?\d+", line)]
                die = (nums[0], nums[1], nums[2], nums[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += line
                if line.rstrip().endswith(";"):
                    m = re.match(r"\s*-\s+(\S+)\s+(fakeram7_\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                 pending, re.S)
                    if m:
                        macros.append((m.group(1), m.group(2), int(m.group(3)), int(m.group(4)), m.group(5)))
                    pending = ""
    if die is None:
        sys.exit("FAIL %s has no DIEAREA" % path)
    return dbu, die, macros


MACRO_SIZE = {"fakeram7_256x32": None, "fakeram7_128x64": None}


def macro_sizes(lef_dir):
    for name in MACRO_SIZE:
        with open("%s/%s.lef" % (lef_dir, name)) as f:
            m = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", f.read())
            MACRO_SIZE[name] = (float(m.group(1)), float(m.group(2)))


def main():
    guide_path, def_path, out_path, keepout_um, lef_dir = sys.argv[1:6]
    dbu, die, macros = read_def(def_path)
    macro_sizes(lef_dir)
    usage = {layer: defaultdict(set) for layer in LAYERS}
    gcell = None
    boxes = []
    net = None
    count = 0
    with open(guide_path) as f:
        for line in f:
            line = line.strip()
            if not line or line == "(":
                continue
            if line == ")":
                net = None
                continue
            parts = line.split()
            if len(parts) == 1:
                net = parts[0]
                count += 1
                continue
            if len(parts) != 5 or net is None:
                sys.exit("FAIL unparsed guide line: %s" % line)
            x0, y0, x1, y1 = (int(v) for v in parts[:4])
            layer = parts[4]
            if gcell is None and x1 - x0 == y1 - y0:
                gcell = x1 - x0
            boxes.append((net, x0, y0, x1, y1, layer))
    if gcell is None or not boxes:
        sys.exit("FAIL no guides in %s" % guide_path)
    nx = (die[2] - die[0] + gcell - 1) // gcell
    ny = (die[3] - die[1] + gcell - 1) // gcell
    for net_name, x0, y0, x1, y1, layer in boxes:
        if layer not in usage:
            continue
        cells = usage[layer]
        for gx in range((x0 - die[0]) // gcell, min(nx, (x1 - die[0] + gcell - 1) // gcell)):
            for gy in range((y0 - die[1]) // gcell, min(ny, (y1 - die[1] + gcell - 1) // gcell)):
                cells[(gx, gy)].add(net_name)

    size = gcell / dbu
    ratio = [[0.0] * ny for _ in range(nx)]
    for gx in range(nx):
        for gy in range(ny):
            demand = 0.0
            capacity = 0.0
            for layer, (direction, pitch) in LAYERS.items():
                demand += len(usage[layer].get((gx, gy), ()))
                capacity += size / pitch
            ratio[gx][gy] = demand / capacity

    # picture: one gcell is 3 x 3 pixels, north up
    scale = 3
    width, height = nx * scale, ny * scale
    pixels = bytearray(width * height * 3)

    def colour(value):
        v = max(0.0, min(1.0, value))
        if v < 0.5:
            t = v / 0.5
            return (int(20 + 20 * t), int(30 + 170 * t), int(120 + 60 * (1 - t)))
        t = (v - 0.5) / 0.5
        return (int(40 + 215 * t), int(200 - 170 * t), int(120 - 100 * t))

    def put(px, py, rgb):
        if 0 <= px < width and 0 <= py < height:
            i = ((height - 1 - py) * width + px) * 3
            pixels[i:i + 3] = bytes(rgb)

    for gx in range(nx):
        for gy in range(ny):
            rgb = colour(ratio[gx][gy])
            for dx in range(scale):
                for dy in range(scale):
                    put(gx * scale + dx, gy * scale + dy, rgb)

    def outline(x0, y0, x1, y1, rgb):
        px0, py0 = int((x0 - die[0]) / gcell * scale), int((y0 - die[1]) / gcell * scale)
        px1, py1 = int((x1 - die[0]) / gcell * scale), int((y1 - die[1]) / gcell * scale)
        for px in range(px0, px1 + 1):
            put(px, py0, rgb)
            put(px, py1, rgb)
        for py in range(py0, py1 + 1):
            put(px0, py, rgb)
            put(px1, py, rgb)

    macro_boxes = []
    for name, master, x, y, orient in macros:
        w, h = MACRO_SIZE[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            w, h = h, w
        box = (x, y, x + int(w * dbu), y + int(h * dbu))
        macro_boxes.append((name, master, box))
        outline(*box, (255, 255, 255))
    keepout = int(float(keepout_um) * dbu)
    core_margin = 2160
    outline(die[2] - core_margin - keepout, die[3] - core_margin - keepout, die[2] - core_margin,
            die[3] - core_margin, (255, 255, 0))
    with open(out_path, "wb") as f:
        f.write(b"P6\n%d %d\n255\n" % (width, height))
        f.write(pixels)

    # regions from the channel macros: the array and the rest
    channel = [b for _, m, b in macro_boxes if m == "fakeram7_256x32"]
    array_east = max(b[2] for b in channel)
    regions = {"array": lambda x, y: x < array_east, "east": lambda x, y: x >= array_east}
    print("guides of %d nets, gcell %.3f um, grid %d x %d" % (count, size, nx, ny))
    for region, inside in regions.items():
        values = [ratio[gx][gy] for gx in range(nx) for gy in range(ny)
                  if inside(die[0] + (gx + 0.5) * gcell, die[1] + (gy + 0.5) * gcell)]
        values.sort()
        print("region %-6s mean %.3f, top 1%% from %.3f, top 5%% from %.3f, fullest %.3f" % (
            region, sum(values) / len(values), values[int(0.99 * len(values))],
            values[int(0.95 * len(values))], values[-1]))
    ranked = sorted(((ratio[gx][gy], gx, gy) for gx in range(nx) for gy in range(ny)), reverse=True)
    print("fullest gcells (guide nets over tracks, M2 to M7):")
    for value, gx, gy in ranked[:10]:
        print("  %.3f at %.2f %.2f um" % (value, (die[0] + gx * gcell) / dbu, (die[1] + gy * gcell) / dbu))


if __name__ == "__main__":
    main()
