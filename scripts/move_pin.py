import re
import sys

path, name = sys.argv[1], sys.argv[2]
lines = open(path).read().split("\n")

die = next(re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line) for line in lines
           if line.startswith("DIEAREA"))
die_bottom, die_top = int(die.group(2)), int(die.group(4))
tracks = {}
for line in lines:
    track = re.match(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+) LAYER (\S+) ;", line)
    if track:
        tracks.setdefault((track.group(3), track.group(1)), int(track.group(2)))

# the pin's statement in PINS, up to its placement
start = next(number for number, line in enumerate(lines) if line.startswith("PINS "))
head = next(number for number in range(start, len(lines))
            if lines[number].strip().startswith(f"- {name} + NET "))
layer = box = None
for number in range(head, len(lines)):
    shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", lines[number])
    if shape and layer is None:
        layer, box = shape.group(1), [int(value) for value in shape.group(2, 3, 4, 5)]
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", lines[number])
    if place:
        break
x, y = int(place.group(2)), int(place.group(3))

# one track along the edge that the pin sits on
if y + box[1] <= die_bottom or y + box[3] >= die_top:
    x += tracks[layer, "X"]
else:
    y += tracks[layer, "Y"]
lines[number] = lines[number][:place.start(2)] + f"{x} {y}" + lines[number][place.end(3):]
print(f"{name} on {layer} moved from ({place.group(2)} {place.group(3)}) to ({x} {y})", file=sys.stderr)
sys.stdout.write("\n".join(lines))
