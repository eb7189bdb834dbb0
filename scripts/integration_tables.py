import csv
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from netlist_simulation import CheckError, build_dir, finish, output_dir, run
from read_views import read_lef

OUTPUT = "doc/integration_tables.inc"
GROUPS = [
    ("intake inputs", "clk_core", r"s_axis_(tdata\[\d+\]|tvalid|tlast)$"),
    ("intake ready", "clk_core", r"s_axis_tready$"),
    ("soft output", "clk_core", r"m_axis_(tdata\[\d+\]|tuser\[\d+\]|tvalid|tlast)$"),
    ("soft output ready", "clk_core", r"m_axis_tready$"),
    ("register inputs", "clk_reg", r"reg_(req|we|addr\[\d+\]|wdata\[\d+\])$"),
    ("register outputs", "clk_reg", r"reg_(ack|irq|rdata\[\d+\])$"),
    ("TAP inputs", "tck", r"(tms|tdi)$"),
    ("TAP output", "tck", r"tdo$"),
]


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


# ports by bus, with the edge and layer of their pins and their span along it
def pin_rows(lef):
    (width, height), pins, _ = read_lef(lef)
    with open(lef) as handle:
        directions = dict(re.findall(r"^\s*PIN\s+(\S+)\n\s*DIRECTION\s+(\w+)", handle.read(), re.M))
    groups = {}
    for name, layer, x1, y1, x2, y2 in pins:
        edges = {"west": x1, "east": width - x2, "south": y1, "north": height - y2}
        side = min(edges, key=edges.get)
        position = (x1 + x2) / 2 if side in ("north", "south") else (y1 + y2) / 2
        base = re.sub(r"\[\d+\]$", "", name)
        key = (base, side, layer)
        groups.setdefault(key, {"positions": [], "bits": set(), "direction": directions[name].lower()})
        groups[key]["positions"].append(position)
        groups[key]["bits"].add(name)
    rows = []
    for (base, side, layer), group in sorted(groups.items(), key=lambda item: (item[0][1], min(item[1]["positions"]))):
        bits = len(group["bits"])
        name = f"``{base}``" if bits == 1 or base in ("VDD", "VSS") else f"``{base}[{bits - 1}:0]``"
        axis = "x" if side in ("north", "south") else "y"
        low, high = min(group["positions"]), max(group["positions"])
        span = f"{axis} {low:.2f}" if low == high else f"{axis} {low:.2f} to {high:.2f}"
        rows.append([name, group["direction"], side, layer, span])
    return (width, height), rows


# clock arrival at the register or clock gate behind each port
def port_latencies(report):
    found = {}
    with open(report) as handle:
        text = handle.read()
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)[1]
        kind = re.search(r"^Path Type: (\w+)", block, re.M)[1]
        lines = block.splitlines()
        if "(input port" in lines[0]:
            port = start
            index = next(i for i, line in enumerate(lines) if "clock uncertainty" in line or "library setup" in line
                         or "library hold" in line) - 1
            while "clock reconvergence" in lines[index] or "clock uncertainty" in lines[index]:
                index -= 1
            register = end
        else:
            port = end
            index = next(i for i, line in enumerate(lines) if f" {start}/" in line)
            register = start
        found.setdefault(port, {})[kind] = (float(lines[index].split()[1]), register)
    return found


def main():
    source = " ".join(sys.argv[1:])
    if not source:
        raise CheckError("name the run and database that the figures come from")
    views = os.path.join(build_dir(), "views")
    checks = os.path.join(build_dir(), "checks")
    folder = output_dir("integration_tables")
    lef = os.path.join(views, "eqp.lef")
    if not os.path.isfile(lef):
        raise CheckError(f"{lef} does not exist: run make views")

    def session(corner):
        run(["sta", "-no_init", "-no_splash", "-exit", "scripts/port_clocks.tcl"], os.path.join(folder, f"{corner}.log"),
            1800, {"READBACK_DIR": folder, "CORNER": corner})
        return port_latencies(os.path.join(folder, f"port_clocks_{corner}.txt"))

    with ThreadPoolExecutor(max_workers=2) as pool:
        latencies = dict(zip(["slow", "fast"], pool.map(session, ["slow", "fast"])))

    (width, height), pins = pin_rows(lef)
    lines = [f"These tables are written by ``scripts/integration_tables.py`` from the hand-off views and the IR",
             f"check of {source}.", ""]
    lines += [f"The block is {width:.2f} by {height:.2f} um. Positions are pin centres along the edge, from the",
              "block's lower left corner.", ""]
    lines += table(["Port", "Direction", "Edge", "Layer", "Position (um)"], pins, [26, 10, 8, 12, 26])

    rows = []
    for label, clock, pattern in GROUPS:
        cells = [label, f"``{clock}``"]
        for corner in ("slow", "fast"):
            values = [time for port, kinds in latencies[corner].items() if re.match(pattern, port)
                      for time, _ in kinds.values()]
            if not values:
                raise CheckError(f"no timed path at the {label} ports at the {corner} corner")
            cells.append(f"{min(values):.3f} to {max(values):.3f}")
        rows.append(cells)
    lines += ["Clock arrival at the registers and clock gates behind each interface's ports, in ns from the",
              "block's clock pin, without on-chip variation:", ""]
    lines += table(["Ports", "Clock", "Slow", "Fast"], rows, [30, 16, 27, 27])

    taps = os.path.join(checks, "ir_drop", "taps.csv")
    results = os.path.join(checks, "ir_drop", "results.csv")
    for path in (taps, results):
        if not os.path.isfile(path):
            raise CheckError(f"{path} does not exist: run make ir_drop")
    with open(taps) as handle:
        currents = list(csv.DictReader(handle))
    with open(results) as handle:
        drops = list(csv.DictReader(handle))
    runs = ["workload", "power_virus", "mbist"]
    rows = []
    for net in ("VDD", "VSS"):
        for tap in [row for row in currents if row["run"] == "power_virus" and row["net"] == net]:
            cells = [net, f"{float(tap['x_um']):.2f}", f"{float(tap['y_um']):.2f}"]
            for name in runs:
                match = next(row for row in currents if row["run"] == name and row["net"] == net
                             and row["x_um"] == tap["x_um"])
                cells.append(f"{1.25 * float(match['current_ma']):.1f}")
            rows.append(cells)
    lines += ["Supply taps, TopMetal1 pins of 10 by 20 um, and the current of each at 1.25 times each activity's",
              "power, in mA:", ""]
    lines += table(["Rail", "x (um)", "y (um)", "Workload", "Power virus", "Memory BIST"], rows, [10, 14, 14, 20, 20, 20])
    rows = []
    for name in runs:
        cells = [name.replace("_", " ")]
        for net in ("VDD", "VSS"):
            row = next(row for row in drops if row["run"] == name and row["net"] == net)
            cells.append(f"{float(row['drop_mv']):.1f}")
        cells.insert(1, f"{float(next(row for row in drops if row['run'] == name)['power_mw']):.1f}")
        rows.append(cells)
    lines += ["Power at the typical corner and worst static drop at 1.25 times that power, from the taps to the",
              "cells, against the block's share of 24 mV a rail:", ""]
    lines += table(["Activity", "Power (mW)", "VDD drop (mV)", "VSS rise (mV)"], rows, [25, 25, 25, 25])

    with open(OUTPUT, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    return f"{len(pins)} pin rows, {len(GROUPS)} interfaces, {len(currents) // 3} taps in {OUTPUT}"


if __name__ == "__main__":
    try:
        detail = main()
    except CheckError as error:
        finish("integration_tables", False, str(error))
    finish("integration_tables", True, detail)
