#!/usr/bin/env python3
# ==============================================================================
# power_breakdown.py      Power by unit, clock kind and SRAM access
# ==============================================================================

import argparse
import functools
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIB = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIB = KIT / "sg13g2_sram" / "lib" / "{}_typ_1p20V_25C.lib"
COEF_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
DELAY_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Accesses per macro and pixel clock cycle at full rate, every 264-cycle slot
# holding a row: 256 coefficient reads in each slot, and in each delay macro
# one row of 256 writes and one of 256 reads every four slots.
ROW_CYCLES = 264
FULL_RATE = {
    COEF_MACRO:  {"reads": 256 / ROW_CYCLES, "writes": 0.0},
    DELAY_MACRO: {"reads": 256 / (4 * ROW_CYCLES), "writes": 256 / (4 * ROW_CYCLES)},
}

UNIT_ORDER = ["lane 0", "lane 1", "lane 2", "lane 3", "lane 4", "lane 5", "lane 6", "lane 7",
              "estimator", "coefficient store logic", "coefficient SRAMs", "delay store logic", "delay SRAMs",
              "APB and pixel control", "capture and stage control", "spares", "clock network",
              "port buffers", "repair buffers", "other"]
HIERARCHY = [
    (re.compile(r"g_lane\[(\d)\]\.u_lane$"), lambda match: f"lane {match[1]}"),
    (re.compile(r"u_estimator$"), lambda match: "estimator"),
    (re.compile(r"u_coef_store$"), lambda match: "coefficient store logic"),
    (re.compile(r"u_delay_store$"), lambda match: "delay store logic"),
    (re.compile(r"u_(apb|pix_ctrl)$"), lambda match: "APB and pixel control"),
    (re.compile(r"u_(capture|stage_control)$"), lambda match: "capture and stage control"),
]
PORT_BUFFER = re.compile(r"^(input|output)\d+$|_port_buffer$")
REPAIR_BUFFER = re.compile(r"^(place|fanout|hold|rebuffer|split|wire|max_cap|max_length|load_slew|gate_clone|clone)\d+$"
                           r"|^eco_(drive|wire)_\d+_\d+$")
SPARE = re.compile(r"^spare_\d+_")
DUMMY_LOAD = re.compile(r"^clkload\d+$")


def fail(message):
    print(f"POWER BREAKDOWN FAIL: {message}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_instances(path):
    lines = Path(path).read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in INSTANCE_COLUMNS if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    index = {column: header.index(column) for column in INSTANCE_COLUMNS}
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(header)}: {line[:120]}")
        try:
            watts = {column: float(fields[index[column]]) for column in INSTANCE_COLUMNS[2:]}
        except ValueError:
            fail(f"{path} line {number} holds a power that is no number: {line[:120]}")
        rows[fields[index["instance"]]] = dict(cell=fields[index["cell"]], **watts)
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def read_nets(path):
    cells, sinks, routes = {}, [], []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "cell" and len(fields) == 8:
            cells[fields[1]] = dict(cell=fields[2], depth=int(fields[3]), gated=fields[4] == "1", root=fields[5],
                                    sinks=int(fields[6]), cells=int(fields[7]))
        elif fields[0] == "sink" and len(fields) == 8:
            sinks.append(dict(name=fields[1], cell=fields[2], pin=fields[3], driver=fields[4], depth=int(fields[5]),
                              gated=fields[6] == "1", root=fields[7]))
        elif fields[0] == "route" and len(fields) == 5:
            try:
                span = float(fields[4])
            except ValueError:
                fail(f"{path} line {number} has no span in um: {line[:120]}")
            routes.append(dict(driver=fields[1], buffers=[name for name in fields[2].split(",") if name],
                               loads=[name for name in fields[3].split(",") if name], span=span))
        else:
            fail(f"{path} line {number} is no cell, sink or route row: {line[:120]}")
    return cells, sinks, routes


def nets_of_database(database, folder):
    output = Path(folder) / "power_nets.tsv"
    environment = dict(os.environ, POWER_NETS_DB=str(database), POWER_NETS_OUT=str(output))
    done = subprocess.run(["openroad", "-exit", "-no_splash", str(ROOT / "scripts" / "power_nets.tcl")],
                          env=environment, capture_output=True, text=True)
    if done.returncode or not output.is_file():
        fail(f"power_nets.tcl failed on {database}: {(done.stdout + done.stderr).strip()[-300:]}")
    return output


# The sign-off's activity script sets one array element per pin and ends with
# the procedure that applies them. Pin names there use dots for slashes.
ACTIVITY_LINE = re.compile(r"^set [\"{]?::so::activity\((.+)\)[\"}]? \{(\S+) (\S+)\}$")


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def read_activity(path):
    activity = {}
    lines = Path(path).read_text().splitlines()
    if lines and lines[0] == "pin\trate_per_s\tduty":
        for number, line in enumerate(lines[1:], 2):
            fields = line.split("\t")
            if len(fields) != 3:
                fail(f"{path} line {number} is no pin, rate and duty: {line[:120]}")
            try:
                activity[plain(fields[0])] = (float(fields[1]), float(fields[2]))
            except ValueError:
                fail(f"{path} line {number} holds no numbers: {line[:120]}")
        return activity
    for number, line in enumerate(lines, 1):
        if line.startswith("foreach {objects setter}"):
            break
        if not line.strip():
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"{path} line {number} is no pin activity: {line[:120]}")
        try:
            activity[plain(match[1])] = (float(match[2]), float(match[3]))
        except ValueError:
            fail(f"{path} line {number} holds no numbers: {line[:120]}")
    if not activity:
        fail(f"{path} gives no pin activity")
    return activity


def braced(text, start):
    """The text inside the braces that open at or after start."""
    opening = text.index("{", start)
    depth = 0
    for at in range(opening, len(text)):
        depth += {"{": 1, "}": -1}.get(text[at], 0)
        if depth == 0:
            return text[opening + 1:at]
    fail(f"unbalanced braces in Liberty near: {text[start:start + 80]}")


@functools.lru_cache(maxsize=None)
def liberty_text(path):
    return Path(path).read_text(errors="replace")


@functools.lru_cache(maxsize=None)
def liberty_cell(path, cell):
    text = liberty_text(str(path))
    start = re.search(r'\bcell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
    if not start:
        fail(f"{path} has no cell {cell}")
    return braced(text, start.start())


def pin_block(cell_text, pin):
    start = re.search(r'\bpin\s*\(\s*"?' + re.escape(pin) + r'"?\s*\)\s*\{', cell_text)
    return braced(cell_text, start.start()) if start else None


def power_table(body, kind):
    match = re.search(r"\b" + kind + r"\s*\([^)]*\)\s*\{", body)
    if not match:
        return [0.0], [0.0]
    text = braced(body, match.start())
    index = re.search(r'index_1\s*\(\s*"([^"]*)"', text)
    numbers = re.search(r"values\s*\((.*?)\)\s*;", text, re.S)
    if not numbers:
        fail(f"a {kind} table has no values: {text[:80]}")
    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", numbers[1])]
    points = [float(value) for value in index[1].split(",")] if index else [0.0]
    return points, values


def power_groups(pin_text):
    """(when, rise table, fall table) of each internal_power group of a pin."""
    groups = []
    for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", pin_text):
        body = braced(pin_text, match.start())
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        groups.append((when[1] if when else "", power_table(body, "rise_power"), power_table(body, "fall_power")))
    return groups


def at_slew(table, slew):
    points, values = table
    nearest = min(range(len(points)), key=lambda position: abs(points[position] - slew))
    return values[min(nearest, len(values) - 1)]


def clock_pin_energy(cell, slew):
    """Mean rise plus fall energy of a register's clock pin over its states, in J per cycle."""
    block = pin_block(liberty_cell(CELL_LIB, cell), "CLK")
    if block is None:
        fail(f"{cell} has no CLK pin in {CELL_LIB}")
    groups = power_groups(block)
    if not groups:
        fail(f"{cell} pin CLK has no internal power in {CELL_LIB}")
    return sum(at_slew(rise, slew) + at_slew(fall, slew) for _, rise, fall in groups) / len(groups) * 1e-12


def sram_energies(macro):
    """Read and write energy of the macro's clock pin, in J."""
    block = pin_block(liberty_cell(str(SRAM_LIB).format(macro), macro), "A_CLK")
    if block is None:
        fail(f"{macro} has no A_CLK pin")
    energy = {}
    for when, rise, _ in power_groups(block):
        terms = set(when.replace(" ", "").split("&"))
        if terms == {"A_MEN", "!A_WEN", "A_REN"}:
            energy["read"] = rise[1][0] * 1e-12
        if terms == {"A_MEN", "A_WEN", "!A_REN"}:
            energy["write"] = rise[1][0] * 1e-12
    if set(energy) != {"read", "write"}:
        fail(f"{macro}'s Liberty gives no read or no write energy on A_CLK")
    return energy


# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------

def unit_of(name, cell, clock_cells):
    leaf = name.rsplit("/", 1)[-1]
    if name in clock_cells or DUMMY_LOAD.match(leaf):
        return "clock network"
    if SPARE.match(leaf):
        return "spares"
    if cell == COEF_MACRO:
        return "coefficient SRAMs"
    if cell == DELAY_MACRO:
        return "delay SRAMs"
    if PORT_BUFFER.search(leaf):
        return "port buffers"
    if REPAIR_BUFFER.match(leaf):
        return "repair buffers"
    top = name.split("/", 1)[0] if "/" in name else ""
    for pattern, label in HIERARCHY:
        match = pattern.match(top)
        if match:
            return label(match)
    return "other"


def clock_kind(name, row):
    # Tree builder names hold the net's name, slashes included.
    leaf = name if re.match(r"(clkbuf|delaybuf|clkload)_?", name) else name.rsplit("/", 1)[-1]
    if row["cell"].startswith("sg13g2_slgcp"):
        return "clock gates" + (", cloned" if leaf.endswith("_south") else "")
    if leaf.startswith("sram_clock_tap_"):
        return "SRAM clock taps"
    if leaf.startswith("clock_leaf_"):
        return "leaf buffers, slew"
    if leaf.startswith("delaybuf_"):
        return "balancing buffers"
    if DUMMY_LOAD.match(leaf):
        return "dummy loads"
    if leaf.startswith("clkbuf_"):
        if row["sinks"]:
            return "leaf buffers" + (", gated" if row["gated"] else "")
        return "trunk buffers" + (", gated" if row["gated"] else "")
    return "other clock cells"


def is_register(cell):
    return re.match(r"sg13g2_(s?df|dl[hl])", cell) is not None


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def milliwatts(watts):
    return f"{watts * 1e3:10.3f}"


def table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(str(text).ljust(width) if column == 0 else str(text).rjust(width)
                    for column, (text, width) in enumerate(zip(header, widths))))
    print(line)
    for row in rows:
        print("  ".join(str(text).ljust(width) if column == 0 else str(text).rjust(width)
                        for column, (text, width) in enumerate(zip(row, widths))))
    print(line)


def sums(instances, names):
    total = defaultdict(float)
    for name in names:
        for column in ("internal_w", "switching_w", "leakage_w", "total_w"):
            total[column] += instances[name][column]
    return total


def part_rows(instances, names):
    total = sums(instances, names)
    return [milliwatts(total["internal_w"]), milliwatts(total["switching_w"]),
            f"{total['leakage_w'] * 1e6:9.1f}", milliwatts(total["total_w"])]


# ------------------------------------------------------------------------------
# Levers
# ------------------------------------------------------------------------------

SUPPLY_V = 1.2


def input_capacitance(cell, pin):
    block = pin_block(liberty_cell(CELL_LIB, cell), pin)
    match = re.search(r"\bcapacitance\s*:\s*([\d.eE-]+)", block or "")
    if not match:
        fail(f"{cell} pin {pin} has no capacitance in {CELL_LIB}")
    return float(match[1]) * 1e-12


def output_energy(cell):
    """Mean rise plus fall internal energy of a cell's output over its tables, in pJ."""
    text = liberty_cell(CELL_LIB, cell)
    for pin in ("X", "Y", "GCLK"):
        block = pin_block(text, pin)
        if block:
            groups = power_groups(block)
            if groups:
                _, rise, fall = groups[0]
                return sum(rise[1]) / len(rise[1]) + sum(fall[1]) / len(fall[1])
    fail(f"{cell} has no output internal power in {CELL_LIB}")


def input_part(instances, activity, name, pin):
    """Switching power that the pin's own capacitance adds to the net that drives it."""
    rate = activity.get(plain(f"{name}/{pin}"))
    if rate is None:
        return 0.0
    return 0.5 * input_capacitance(instances[name]["cell"], pin) * SUPPLY_V ** 2 * rate[0]


def kinds_of_clock(instances, units, clock_cells):
    kinds = defaultdict(list)
    for name in units["clock network"]:
        row = clock_cells.get(name) or dict(cell=instances[name]["cell"], sinks=0, gated=False, depth=0)
        kinds[clock_kind(name, row)].append(name)
    return kinds


def buses_names(routes, instances, clock_cells):
    repeaters = []
    for route in routes:
        driver = route["driver"]
        if driver.startswith("port:"):
            continue
        source = unit_of(driver, instances[driver]["cell"], clock_cells)
        targets = {unit_of(load, instances[load]["cell"], clock_cells) for load in route["loads"]}
        coefficient = re.match(r"u_coef_store/(capture|lane_coef)\[", driver) and is_register(instances[driver]["cell"])
        bank = (source.startswith("lane ") and "delay store logic" in targets) or \
               (source == "delay store logic" and ("delay SRAMs" in targets or any(target.startswith("lane ") for target in targets)))
        if coefficient or bank:
            repeaters += route["buffers"]
    return sorted(set(repeaters))


def print_levers(instances, units, kinds, bus_repeaters, activity):
    """Power that each lever could remove, from the measured parts and Liberty ratios."""
    def resized(names, small):
        saved = 0.0
        for name in names:
            big = instances[name]["cell"]
            saved += instances[name]["internal_w"] * (1 - output_energy(small) / output_energy(big))
            pin = "CLK" if big.startswith("sg13g2_slgcp") else "A"
            rate = activity.get(plain(f"{name}/{pin}"))
            if rate:
                saved += 0.5 * (input_capacitance(big, pin) - input_capacitance(small, pin)) * SUPPLY_V ** 2 * rate[0]
        return saved

    def removed(names, share=1.0):
        return share * sum(instances[name]["internal_w"] + input_part(instances, activity, name, "A") for name in names)

    leaves = [name for kind in ("leaf buffers", "leaf buffers, gated") for name in kinds[kind]
              if instances[name]["cell"] == "sg13g2_buf_16"]
    trunk = [name for name in kinds["trunk buffers"] if instances[name]["cell"] == "sg13g2_buf_16"]
    gated_trunk = [name for name in kinds["trunk buffers, gated"] if instances[name]["cell"] == "sg13g2_buf_16"]
    repair = defaultdict(list)
    for name in units["repair buffers"]:
        leaf = name.rsplit("/", 1)[-1]
        repair["hold" if leaf.startswith("hold") else "other"].append(name)
    upsized = [name for unit in UNIT_ORDER[:15] if unit not in ("coefficient SRAMs", "delay SRAMs")
               for name in units[unit] if re.search(r"_([2-9]|1[0-9])$", instances[name]["cell"])
               and not is_register(instances[name]["cell"])]
    sizing = sum(instances[name]["internal_w"] * (1 - 1 / int(instances[name]["cell"].rsplit("_", 1)[1])) for name in upsized)
    coefficient = sum(instances[name]["internal_w"] for name in units["coefficient SRAMs"])
    rows = [
        ["leaf clock buffers buf_16 to buf_4", len(leaves), milliwatts(resized(leaves, "sg13g2_buf_4"))],
        ["ungated trunk buffers buf_16 to buf_8", len(trunk), milliwatts(resized(trunk, "sg13g2_buf_8"))],
        ["gated trunk buffers buf_16 to buf_8", len(gated_trunk), milliwatts(resized(gated_trunk, "sg13g2_buf_8"))],
        ["half the ungated trunk buffers (fewer levels)", len(trunk) // 2, milliwatts(removed(trunk, 0.5))],
        ["balancing buffers removed", len(kinds["balancing buffers"]), milliwatts(removed(kinds["balancing buffers"]))],
        ["balancing buffers buf_16 to buf_4", len(kinds["balancing buffers"]),
         milliwatts(resized([name for name in kinds["balancing buffers"] if instances[name]["cell"] == "sg13g2_buf_16"], "sg13g2_buf_4"))],
        ["dummy loads removed", len(kinds["dummy loads"]), milliwatts(removed(kinds["dummy loads"]))],
        ["cloned clock gates merged", len(kinds["clock gates, cloned"]),
         milliwatts(sum(instances[name]["total_w"] for name in kinds["clock gates, cloned"]))],
        ["cells above drive 1 sized down (setup margin)", len(upsized), milliwatts(sizing)],
        ["hold buffers removed", len(repair["hold"]), milliwatts(removed(repair["hold"]))],
        ["other repair buffers removed", len(repair["other"]), milliwatts(removed(repair["other"]))],
        ["coefficient and bank bus repeaters removed", len(bus_repeaters), milliwatts(removed(bus_repeaters))],
        ["coefficient SRAM reads (their internal power here)", len(units["coefficient SRAMs"]), milliwatts(coefficient)],
    ]
    table("Lever bases (mW): internal power of the cells changed, and the switching of their own input capacitance; "
          "the nets they drive stay", ["Lever", "Cells", "Saving"], rows)


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off or stage power run by unit, clock kind and SRAM")
    parser.add_argument("power", help="folder with instances.tsv: a sign-off power folder or a stage power output")
    parser.add_argument("--database", help="the database that was measured, for the clock tree and buffered nets")
    parser.add_argument("--nets", help="power_nets.tcl output, instead of --database")
    parser.add_argument("--activity", help="pin activity: the sign-off's activity.tcl or a stage power pins.tsv")
    parser.add_argument("--report", help="the sign-off's report.json, to compare its parts")
    parser.add_argument("--period-ns", type=float, default=7.142)
    parser.add_argument("--long-um", type=float, default=500.0, help="span from which a net counts as long")
    parser.add_argument("--clock-slew-ns", type=float, default=0.1, help="slew at which the clock pin energy is read")
    arguments = parser.parse_args()

    folder = Path(arguments.power)
    instances = read_instances(folder / "instances.tsv")
    if arguments.nets:
        clock_cells, sinks, routes = read_nets(arguments.nets)
    elif arguments.database:
        with tempfile.TemporaryDirectory(prefix="power_nets.") as scratch:
            clock_cells, sinks, routes = read_nets(nets_of_database(arguments.database, scratch))
    else:
        fail("give --database or --nets")
    unknown = [name for name in clock_cells if name not in instances]
    if unknown:
        fail(f"{len(unknown)} clock cells of the database are not in instances.tsv, e.g. {unknown[0]}")
    activity = read_activity(arguments.activity) if arguments.activity else {}
    total = sums(instances, instances)["total_w"]
    print(f"Instances {len(instances)}, total {total * 1e3:.3f} mW, from {folder / 'instances.tsv'}")

    # Parts
    groups = defaultdict(list)
    for name, row in instances.items():
        if row["cell"] in (COEF_MACRO, DELAY_MACRO):
            groups["macro"].append(name)
        elif name in clock_cells or DUMMY_LOAD.match(name):
            groups["clock"].append(name)
        elif is_register(row["cell"]):
            groups["sequential"].append(name)
        else:
            groups["combinational"].append(name)
    reported = {}
    if arguments.report:
        figures = json.loads(Path(arguments.report).read_text()).get("figures", {})
        reported = {part: figures.get(f"{part}_power_mw") for part in ("clock", "sequential", "combinational", "macro")}
    rows = []
    for part in ("clock", "sequential", "combinational", "macro"):
        rows.append([part, len(groups[part]), *part_rows(instances, groups[part]),
                     f"{reported[part]:.3f}" if reported.get(part) is not None else "-"])
    rows.append(["total", len(instances), *part_rows(instances, instances),
                 f"{json.loads(Path(arguments.report).read_text())['figures']['power_mw']:.3f}" if arguments.report else "-"])
    table("Power by part (mW; leakage in uW)",
          ["Part", "Cells", "Internal", "Switching", "Leakage", "Total", "Report"], rows)

    # Units
    units = defaultdict(list)
    for name, row in instances.items():
        units[unit_of(name, row["cell"], clock_cells)].append(name)
    rows = [[unit, len(units[unit]), *part_rows(instances, units[unit]),
             f"{100 * sums(instances, units[unit])['total_w'] / total:5.1f}"] for unit in UNIT_ORDER if units[unit]]
    table("Power by unit (mW; leakage in uW)", ["Unit", "Cells", "Internal", "Switching", "Leakage", "Total", "Share %"], rows)

    # Clock network
    kinds = defaultdict(list)
    for name in units["clock network"]:
        row = clock_cells.get(name) or dict(cell=instances[name]["cell"], sinks=0, gated=False, depth=0)
        kinds[clock_kind(name, row)].append(name)
    rows = []
    for kind in sorted(kinds, key=lambda kind: -sums(instances, kinds[kind])["total_w"]):
        masters = defaultdict(int)
        for name in kinds[kind]:
            masters[instances[name]["cell"].replace("sg13g2_", "")] += 1
        mix = " ".join(f"{master}x{count}" for master, count in sorted(masters.items(), key=lambda item: -item[1])[:3])
        rows.append([kind, len(kinds[kind]), *part_rows(instances, kinds[kind]), mix])
    if activity:
        register_sinks = [sink for sink in sinks if sink["pin"] == "CLK" and is_register(sink["cell"])]
        energy = {cell: clock_pin_energy(cell, arguments.clock_slew_ns) for cell in {sink["cell"] for sink in register_sinks}}
        pins_power, found = 0.0, 0
        for sink in register_sinks:
            rate = activity.get(plain(f"{sink['name']}/CLK"))
            if rate is None:
                continue
            found += 1
            pins_power += rate[0] / 2 * energy[sink["cell"]]
        rows.append(["register clock pins (estimate)", found, milliwatts(pins_power), "-", "-", milliwatts(pins_power),
                     f"of {len(register_sinks)} sinks, inside sequential"])
    table("Clock network by kind (mW; leakage in uW; switching is the nets that each kind drives)",
          ["Kind", "Cells", "Internal", "Switching", "Leakage", "Total", "Masters"], rows)

    rows = []
    for root in sorted({row["root"] for row in clock_cells.values()}):
        levels = defaultdict(list)
        for name, row in clock_cells.items():
            if row["root"] == root:
                levels[row["depth"]].append(name)
        for depth in sorted(levels):
            gated = sum(clock_cells[name]["gated"] for name in levels[depth])
            rows.append([f"{root} {depth}", len(levels[depth]), gated, *part_rows(instances, levels[depth])])
    table("Clock cells by depth from the port (mW; leakage in uW)",
          ["Clock, depth", "Cells", "Gated", "Internal", "Switching", "Leakage", "Total"], rows)
    depths = defaultdict(list)
    for sink in sinks:
        depths[(sink["root"], sink["cell"].startswith("RM_"))].append(sink["depth"])
    rows = [[f"{root} {'SRAMs' if macro else 'registers'}", len(values), min(values), f"{sum(values) / len(values):.1f}", max(values)]
            for (root, macro), values in sorted(depths.items())]
    table("Clock cells between port and sink", ["Sinks", "Count", "Fewest", "Mean", "Most"], rows)

    # SRAMs
    frequency = 1e9 / arguments.period_ns
    rows = []
    measured_sum = simulated_sum = 0.0
    for name in sorted(units["coefficient SRAMs"] + units["delay SRAMs"]):
        macro = instances[name]["cell"]
        energy = sram_energies(macro)
        expected = FULL_RATE[macro]
        full_rate = frequency * (expected["reads"] * energy["read"] + expected["writes"] * energy["write"])
        row = [name.replace("/u_macro", "").replace(".u_ram", ""), macro.split("_")[3],
               f"{expected['reads']:.3f}", f"{expected['writes']:.3f}", milliwatts(full_rate)]
        if activity:
            reads = activity.get(plain(f"{name}/A_REN"), (0.0, None))[1]
            writes = activity.get(plain(f"{name}/A_WEN"), (0.0, None))[1]
            if reads is None or writes is None:
                fail(f"the activity has no A_REN or A_WEN of {name}")
            simulated = frequency * (reads * energy["read"] + writes * energy["write"])
            simulated_sum += simulated
            row += [f"{reads:.3f}", f"{writes:.3f}", milliwatts(simulated)]
        else:
            row += ["-", "-", "-"]
        row.append(milliwatts(instances[name]["total_w"]))
        measured_sum += instances[name]["total_w"]
        rows.append(row)
    table("SRAMs: accesses per cycle and power (mW); full rate is the specification's pattern, simulated is the enables' duty",
          ["SRAM", "Size", "Reads", "Writes", "Full rate", "Reads", "Writes", "Simulated", "Measured"], rows)
    for macro in (COEF_MACRO, DELAY_MACRO):
        energy = sram_energies(macro)
        print(f"  {macro}: read {energy['read'] * 1e12:.3f} pJ, write {energy['write'] * 1e12:.3f} pJ (Liberty, typical)")
    # The timer weighs a macro's clock-pin states by the product of its enables'
    # duties; the access count takes each macro at its simulated reads and
    # writes times the Liberty energies instead, all else as measured.
    if activity:
        print(f"  SRAMs {measured_sum * 1e3:.3f} mW as measured, {simulated_sum * 1e3:.3f} mW from the simulated accesses;"
              f" total {total * 1e3:.3f} mW as measured, {(total - measured_sum + simulated_sum) * 1e3:.3f} mW"
              " with the SRAMs counted from their accesses")

    # Buses and long nets
    def route_units(route):
        if route["driver"].startswith("port:"):
            source = "ports"
        elif route["driver"] in instances:
            source = unit_of(route["driver"], instances[route["driver"]]["cell"], clock_cells)
        else:
            fail(f"route driver {route['driver']} is not in instances.tsv")
        targets = set()
        for load in route["loads"]:
            if load not in instances:
                fail(f"route load {load} is not in instances.tsv")
            targets.add(unit_of(load, instances[load]["cell"], clock_cells))
        return source, targets - {"spares", "clock network"}

    def bus_of(route, source, targets):
        driver = route["driver"]
        register = not driver.startswith("port:") and is_register(instances[driver]["cell"])
        if register and re.match(r"u_coef_store/capture\[", driver):
            return "coefficient bus, capture to lane registers"
        if register and re.match(r"u_coef_store/lane_coef\[", driver):
            return "coefficient bus, lane registers to lanes"
        if source == "coefficient SRAMs":
            return "coefficient SRAM outputs"
        if source.startswith("lane ") and "delay store logic" in targets:
            return "bank write bus, lanes to delay store"
        if source == "delay store logic" and "delay SRAMs" in targets:
            return "bank write bus, delay store to SRAMs"
        if source == "delay SRAMs":
            return "bank read bus, SRAM outputs"
        if source == "delay store logic" and any(target.startswith("lane ") for target in targets):
            return "bank read bus, delay store to lanes"
        return None

    # A driver's switching covers all of its outputs, so it counts once.
    def add(entry, route):
        entry["drivers"] += 1
        entry["buffers"] += len(route["buffers"])
        entry["span"] += route["span"]
        if not route["driver"].startswith("port:") and route["driver"] not in entry["seen"]:
            entry["seen"].add(route["driver"])
            entry["net"] += instances[route["driver"]]["switching_w"]
        entry["repeaters"] += sum(instances[name]["total_w"] for name in route["buffers"])

    def route_table(title, first, entries):
        rows = [[*key, entry["drivers"], entry["buffers"], f"{entry['span'] / entry['drivers']:.0f}",
                 milliwatts(entry["net"]), milliwatts(entry["repeaters"]), milliwatts(entry["net"] + entry["repeaters"])]
                for key, entry in entries]
        table(title, [*first, "Nets", "Repeaters", "Mean um", "First net", "Repeaters", "Total"], rows)

    fresh = lambda: dict(drivers=0, buffers=0, span=0.0, net=0.0, repeaters=0.0, seen=set())
    buses, long_nets = defaultdict(fresh), defaultdict(fresh)
    for route in routes:
        source, targets = route_units(route)
        bus = bus_of(route, source, targets)
        if bus:
            add(buses[bus], route)
        if route["span"] >= arguments.long_um:
            lanes = {target for target in targets if target.startswith("lane ")}
            target = ", ".join(sorted((targets - lanes) | ({"lanes"} if lanes else set()))) or "none"
            add(long_nets[("lanes" if source.startswith("lane ") else source, target)], route)
    route_table("Coefficient and bank buses (mW): the first net's switching and every repeater behind it", ["Bus"],
                [((bus,), buses[bus]) for bus in sorted(buses)])
    route_table(f"Signal nets of {arguments.long_um:.0f} um or more, buffers included, over 0.05 mW (mW)", ["From", "To"],
                [(key, entry) for key, entry in sorted(long_nets.items(), key=lambda item: -(item[1]["net"] + item[1]["repeaters"]))
                 if entry["net"] + entry["repeaters"] >= 0.05e-3])

    # Repair and port buffers
    kinds = defaultdict(list)
    for name in units["repair buffers"] + units["port buffers"]:
        leaf = name.rsplit("/", 1)[-1]
        kinds[re.sub(r"(_\d+)*\d*$", "", leaf) if not leaf.endswith("_port_buffer") else "west port buffer"].append(name)
    rows = [[kind, len(names), *part_rows(instances, names)]
            for kind, names in sorted(kinds.items(), key=lambda item: -sums(instances, item[1])["total_w"])]
    table("Repair and port buffers by name (mW; leakage in uW)", ["Kind", "Cells", "Internal", "Switching", "Leakage", "Total"], rows)

    # Lever bases
    if activity:
        print_levers(instances, units, kinds_of_clock(instances, units, clock_cells), buses_names(routes, instances, clock_cells),
                     activity)

    other = sorted(units["other"], key=lambda name: -instances[name]["total_w"])[:5]
    if other:
        print()
        print("Largest of other: " + ", ".join(f"{name} ({instances[name]['cell']}, {instances[name]['total_w'] * 1e3:.3f} mW)"
                                             for name in other))


if __name__ == "__main__":
    main()
