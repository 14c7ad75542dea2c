import os
import re
import sys

abstract, folder = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "m_rpt_tready"
text = open(abstract).read()
os.makedirs(folder, exist_ok=True)

size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", text, re.M)
if not size:
    sys.exit(f"{abstract}: no SIZE")
width, height = float(size.group(1)), float(size.group(2))

# one signal pin moved 1 um into the die, on its layer
match = re.search(r"(  PIN %s\n.*?RECT +)([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+)( ;)" % re.escape(pin), text, re.S)
if not match:
    sys.exit(f"{abstract}: no rectangle of pin {pin}")
x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
side = min((x0, "west"), (width - x1, "east"), (y0, "south"), (height - y1, "north"))[1]
dx, dy = {"west": (1, 0), "east": (-1, 0), "south": (0, 1), "north": (0, -1)}[side]
moved = "%s%.3f %.3f %.3f %.3f%s" % (match.group(1), x0 + dx, y0 + dy, x1 + dx, y1 + dy, match.group(6))
with open(os.path.join(folder, "pin_inward.lef"), "w") as file:
    file.write(text[:match.start()] + moved + text[match.end():])

# the obstructions on M1 to M4 replaced by one rectangle over the whole die, as the first abstract had
covered, count = text, 0
for layer in ("M1", "M2", "M3", "M4"):
    covered, found = re.subn(r"(\n    LAYER %s ;\n)(?:     RECT [^\n]*;\n)+" % layer,
                             r"\g<1>     RECT  0 0 %g %g ;\n" % (width, height), covered)
    count += found
if count != 4:
    sys.exit(f"{abstract}: obstructions on M1 to M4 not found")
with open(os.path.join(folder, "square_covered.lef"), "w") as file:
    file.write(covered)
print(f"{folder}: pin_inward.lef ({pin} 1 um inward from the {side} edge), square_covered.lef")
