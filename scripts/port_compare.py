import re
import sys

ARRIVAL = re.compile(r"arrival (\S+) (\S+) port_registers (\d+) mean (\S+) min (\S+) max (\S+) "
                     r"all_registers (\d+) all_mean (\S+)")
PIN = re.compile(r"pin (\S+) (input|output|inout) ((?:\S+ \S+ \S+ \S+ \S+ ?)+)")


def read_table(path):
    failures = []
    arrivals = {}
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        return None, None, [f"FAIL {path} can't be read: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        arrival = ARRIVAL.fullmatch(line)
        pin = PIN.fullmatch(line)
        if arrival:
            try:
                values = [float(value) for value in arrival.group(4, 5, 6, 8)]
            except ValueError:
                failures.append(f"FAIL {path}:{number}: unparsed number in: {line}")
                continue
            key, record = arrival.group(1, 2), (int(arrival.group(3)), *values[:3], int(arrival.group(7)), values[3])
            table = arrivals
        elif pin:
            key, record = pin.group(1), (pin.group(2), pin.group(3).strip())
            table = pins
        else:
            failures.append(f"FAIL {path}:{number}: unparsed line: {line}")
            continue
        if key in table and table[key] != record:
            failures.append(f"FAIL {path}:{number}: {' '.join(key) if table is arrivals else key} appears twice, differently")
        table[key] = record
    if not arrivals:
        failures.append(f"FAIL {path} holds no arrival")
    if not pins:
        failures.append(f"FAIL {path} holds no pin")
    return arrivals, pins, failures


reference_path, layout_path, limit, corners = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4].split()
reference_arrivals, reference_pins, failures = read_table(reference_path)
layout_arrivals, layout_pins, layout_failures = read_table(layout_path)
failures += layout_failures
for line in failures:
    print(line)
if reference_arrivals is None or layout_arrivals is None:
    print("FAIL port_arrival")
    sys.exit(1)

# pins
mismatched = 0
for name in sorted(reference_pins.keys() | layout_pins.keys()):
    if name not in layout_pins:
        failures.append(f"FAIL pin {name} missing from the layout")
    elif name not in reference_pins:
        failures.append(f"FAIL pin {name} extra, not in the reference")
    elif layout_pins[name] != reference_pins[name]:
        failures.append(f"FAIL pin {name} differs: {' '.join(layout_pins[name])}, "
                        f"reference {' '.join(reference_pins[name])}")
    else:
        continue
    mismatched += 1
    print(failures[-1])
if mismatched == 0 and reference_pins:
    print(f"PASS pins: {len(reference_pins)} pins equal in name, direction, layer and rectangles")

# arrival at the port registers, in ps
for corner in corners:
    clocks = sorted({clock for (at, clock) in reference_arrivals.keys() | layout_arrivals.keys() if at == corner})
    if not clocks:
        failures.append(f"FAIL arrival at {corner}: no clock in either table")
        print(failures[-1])
    for clock in clocks:
        if (corner, clock) not in reference_arrivals:
            failures.append(f"FAIL arrival {corner} {clock} missing from the reference")
            print(failures[-1])
            continue
        if (corner, clock) not in layout_arrivals:
            failures.append(f"FAIL arrival {corner} {clock} missing from the layout")
            print(failures[-1])
            continue
        count, mean, _, _, all_count, all_mean = layout_arrivals[corner, clock]
        reference_count, reference_mean, _, _, reference_all_count, reference_all_mean = reference_arrivals[corner, clock]
        difference = round(mean - reference_mean, 1) + 0.0
        verdict = "PASS" if abs(mean - reference_mean) <= limit else "FAIL"
        print(f"{verdict} arrival {corner} {clock}: port registers mean {mean:.1f} ps ({count}), "
              f"reference {reference_mean:.1f} ps ({reference_count}), difference {difference:+.1f} ps, limit {limit:.1f} ps")
        print(f"  all registers mean {all_mean:.1f} ps ({all_count}), reference {reference_all_mean:.1f} ps "
              f"({reference_all_count}), not held")
        if verdict == "FAIL":
            failures.append(verdict)

others = sorted({corner for corner, _ in layout_arrivals.keys() | reference_arrivals.keys()} - set(corners))
if others:
    print(f"arrival at {' '.join(others)} not compared")

print("FAIL port_arrival" if failures else "PASS port_arrival")
sys.exit(1 if failures else 0)
