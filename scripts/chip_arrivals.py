import re
import sys
from pathlib import Path

views = Path(sys.argv[1])
LINE = re.compile(r"^# port budgets count from the mean clock arrival at the registers at (SS|TT|FF): (.*)$", re.M)
CLOCKS = ("clk", "axil_clk")
CORNERS = ("SS", "TT", "FF")

# each corner's arrivals from the hand-off constraints of both modes, which must agree
arrivals = {}
for corner in CORNERS:
    for mode in ("func", "shift"):
        path = views / f"csi_engine_{mode}_{corner}.sdc"
        if not path.exists():
            sys.exit(f"FAIL chip_arrivals: {path} does not exist")
        found = LINE.search(path.read_text())
        if not found or found.group(1) != corner:
            sys.exit(f"FAIL chip_arrivals: {path} does not count from the mean arrival")
        values = dict(re.findall(r"(\w+) (-?[0-9.]+) ps", found.group(2)))
        for clock in CLOCKS:
            if clock not in values:
                sys.exit(f"FAIL chip_arrivals: {path} gives no arrival of {clock}")
            value = float(values[clock])
            previous = arrivals.setdefault((clock, corner), value)
            if abs(previous - value) > 0.001:
                sys.exit(f"FAIL chip_arrivals: {clock} at {corner} arrives at {previous} and {value} ps in the two modes")

columns = [f"{clock}_{corner}" for clock in CLOCKS for corner in CORNERS]
print("\t".join(columns))
print("\t".join(f"{arrivals[(clock, corner)]:.1f}" for clock in CLOCKS for corner in CORNERS))
