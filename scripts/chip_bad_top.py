import re
import sys

routed, output = sys.argv[1], sys.argv[2]
text = open(routed).read()

# the VDD ring's two M8 sides, in database units
net = re.search(r"\n    - VDD \+ USE POWER\n(.*?) ;\n", text, re.S)
if not net:
    sys.exit(f"{routed}: no special net VDD")
sides = re.findall(r"M8 (\d+) \+ SHAPE RING \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", net.group(1))
if len(sides) != 2 or any(side[2] != side[4] for side in sides):
    sys.exit(f"{routed}: the VDD ring has not two horizontal sides on M8")
width = sides[0][0]
x0, x1 = sides[0][1], sides[0][3]
middle = (int(sides[0][2]) + int(sides[1][2])) // 2

# one M8 strap from the ring's west side to its east side, across the block, as a chip grid would run
strap = f"\n      NEW M8 {width} + SHAPE STRIPE ( {x0} {middle} ) ( {x1} {middle} )"
with open(output, "w") as file:
    file.write(text[:net.end(1)] + strap + text[net.end(1):])
print(f"{output}: VDD strap on M8 from x {x0} to {x1} at y {middle} (database units)")
