#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
SHIFT_PERIOD_PS = 5000.0
INSTANCE = "u_engine"
BUDGET = re.compile(r"(\d{1,3}(?:,\d{3})*)(?: at (\d{1,3}(?:,\d{3})*\.\d\d) MHz| in (shift))?")


class TableError(Exception):
    pass


def read_ports(path):
    lines = Path(path).read_text().splitlines()
    try:
        start = lines.index(".. table:: Ports")
    except ValueError:
        raise TableError(f"{path} has no Ports table")

    # column spans from the border line
    borders = [number for number in range(start + 1, len(lines)) if re.fullmatch(r"\s*=+(\s+=+)*\s*", lines[number])]
    if len(borders) < 3 or borders[1] - borders[0] != 2:
        raise TableError(f"{path}: the Ports table has no header between its borders")
    border = lines[borders[0]]
    spans = [match.span() for match in re.finditer(r"=+", border)]
    header = [cut(lines[borders[0] + 1], spans, index) for index in range(len(spans))]
    wanted = ["port", "dir", "width", "clock", "edge", "budget (ps)", "function"]
    if header != wanted:
        raise TableError(f"{path}: the Ports table has the columns {header}, not {wanted}")
    column = {name: index for index, name in enumerate(wanted)}

    # rows, with continuation lines of the budget cell
    ports = []
    for number in range(borders[1] + 1, borders[2]):
        line = lines[number]
        if not line.strip():
            continue
        for gap in range(len(spans) - 1):
            if line[spans[gap][1]:spans[gap + 1][0]].strip():
                raise TableError(f"{path}:{number + 1}: text outside the columns: {line.strip()}")
        cells = [cut(line, spans, index) for index in range(len(spans))]
        budget = cells[column["budget (ps)"]]
        if not cells[column["port"]]:
            if not ports:
                raise TableError(f"{path}:{number + 1}: continuation line before the first port")
            if budget:
                ports[-1]["budgets"].append(budget)
            continue
        direction = cells[column["dir"]]
        width = cells[column["width"]]
        if direction not in ("in", "out") or not width.isdigit():
            raise TableError(f"{path}:{number + 1}: unparsed port row: {line.strip()}")
        ports.append({"name": cells[column["port"]], "direction": direction, "width": int(width),
                      "clock": cells[column["clock"]], "budgets": [budget] if budget else [], "line": number + 1})
    if not ports:
        raise TableError(f"{path}: the Ports table has no rows")
    return ports


def cut(line, spans, index):
    begin = spans[index][0]
    end = spans[index + 1][0] if index + 1 < len(spans) else len(line)
    return line[begin:end].strip()


def budget_of(port, mode, period, path):
    if not port["clock"]:
        if port["budgets"] not in ([], ["not timed"]):
            raise TableError(f"{path}:{port['line']}: {port['name']} has no clock but a budget")
        return None
    general, specific = [], []
    for text in port["budgets"]:
        match = BUDGET.fullmatch(text)
        if not match:
            raise TableError(f"{path}:{port['line']}: unparsed budget of {port['name']}: {text}")
        value = float(match.group(1).replace(",", ""))
        if match.group(3):
            if mode == "shift":
                specific.append(value)
        elif match.group(2):
            # the table gives the frequency, whose period the releases round to 10 fs
            if mode == "func" and abs(1e6 / float(match.group(2).replace(",", "")) - period) < 0.01:
                specific.append(value)
        else:
            general.append(value)
    found = specific or general
    if len(found) != 1:
        raise TableError(f"{path}:{port['line']}: {port['name']} has {len(found)} budgets in {mode} at {period} ps")
    return found[0]


def read_releases(path):
    releases = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            continue
        if len(fields) != len(header):
            raise TableError(f"{path}:{number}: {len(fields)} fields where the header has {len(header)}")
        row = dict(zip(header, fields))
        try:
            row["clk_period_ps"] = float(row["clk_period_ps"])
            for clock in ("clk", "axil_clk"):
                for corner in ("SS", "TT", "FF"):
                    row[f"{clock}_{corner}"] = float(row[f"{clock}_{corner}"])
        except (KeyError, ValueError) as error:
            raise TableError(f"{path}:{number}: unparsed release row ({error})")
        releases[row["release"]] = row
    return releases


def write_sdc(ports, release, mode, corner, table_path, output):
    period = release["clk_period_ps"] if mode == "func" else SHIFT_PERIOD_PS
    register_period = 2 * period if mode == "func" else SHIFT_PERIOD_PS
    lines = [
        f"# top of csi_engine release {release['release']}, {mode} mode at {corner}, in ps and fF",
        "# written by scripts/chip_constraints.py from the Ports table of the interface manual",
        "",
        "# clocks",
        f"create_clock -name clk -period {period:.2f} [get_ports clk]",
        f"create_clock -name axil_clk -period {register_period:.2f} [get_ports axil_clk]",
        "set_propagated_clock [all_clocks]",
        "set_clock_uncertainty -setup 27 [get_clocks {clk axil_clk}]",
        "set_clock_uncertainty -hold 8 [get_clocks {clk axil_clk}]",
        "set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -setup 37",
        "set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -setup 37",
        "set_clock_uncertainty -from [get_clocks clk] -to [get_clocks axil_clk] -hold 18",
        "set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks clk] -hold 18",
        "",
        "# The views carry no on-chip variation in their delay arcs, so the instance takes the block's 5% here.",
        f"set_timing_derate -early -cell_delay 0.95 [get_cells {INSTANCE}]",
        f"set_timing_derate -late -cell_delay 1.05 [get_cells {INSTANCE}]",
        "",
        f"set_case_analysis {1 if mode == 'shift' else 0} [get_ports scan_en]",
        "set_load 4.0 [all_outputs]",
        "",
        "# The budgets count from the reference arrival at the block's registers, midway between early and late,",
        "# and the chip's own register is taken at that arrival too, so an input's delay adds it and an output's",
        "# takes it off.",
        f"# reference arrival: {release['source']}",
    ]
    for port in ports:
        budget = budget_of(port, mode, release["clk_period_ps"], table_path)
        if budget is None:
            continue
        arrival = release[f"{port['clock']}_{corner}"]
        target = f"{{{port['name']}[*]}}" if port["width"] > 1 else port["name"]
        if port["direction"] == "in":
            late, early, command = arrival + budget, arrival, "set_input_delay"
        else:
            late, early, command = budget - arrival, -arrival, "set_output_delay"
        lines.append(f"{command} -clock {port['clock']} -max {late:.1f} [get_ports {target}]")
        lines.append(f"{command} -clock {port['clock']} -min {early:.1f} [get_ports {target}]")
    Path(output).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the SDC of a top that holds one csi_engine.")
    parser.add_argument("release")
    parser.add_argument("mode", choices=("func", "shift"))
    parser.add_argument("corner", choices=("SS", "TT", "FF"))
    parser.add_argument("output")
    parser.add_argument("--ports", default=REPOSITORY / "doc" / "interface.rst",
                        help="a file with the Ports table (default: the interface manual)")
    parser.add_argument("--releases", default=REPOSITORY / "scripts" / "chip_releases.tsv")
    arguments = parser.parse_args()
    try:
        releases = read_releases(arguments.releases)
        if arguments.release not in releases:
            raise TableError(f"{arguments.releases} has no release {arguments.release}")
        ports = read_ports(arguments.ports)
        write_sdc(ports, releases[arguments.release], arguments.mode, arguments.corner, arguments.ports,
                  arguments.output)
    except (OSError, TableError) as error:
        print(f"FAIL chip_constraints: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
