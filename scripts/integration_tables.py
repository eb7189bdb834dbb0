import csv
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from netlist_simulation import CheckError, build_dir, finish, output_dir, run
from read_views import read_lef

OUTPUTS = {"pins": "doc/integration_pins.inc", "clocks": "doc/integration_clocks.inc", "power": "doc/integration_power.inc",
           "limits": "doc/integration_limits.inc"}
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
        if name in ("VDD", "VSS"):
            continue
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
        name = f"``{base}``" if bits == 1 else f"``{base}[{bits - 1}:0]``"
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
        # counted from the clock edge that heads the section, which is the
        # period for a setup capture and half of it for a falling edge
        edge = next(i for i in range(index, -1, -1) if re.search(r"\bclock \S+ \((rise|fall) edge\)", lines[i]))
        latency = float(lines[index].split()[1]) - float(lines[edge].split()[1])
        found.setdefault(port, {})[kind] = (latency, register)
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

    heading = [f"The tables below are written by ``scripts/integration_tables.py`` from {source}.", ""]
    (width, height), pins = pin_rows(lef)
    lines = heading + [f"The block is {width:.2f} by {height:.2f} um. Positions are pin centres along the edge,",
                       "counted from the block's lower left corner.", ""]
    lines += table(["Port", "Direction", "Edge", "Layer", "Position (um)"], pins, [26, 10, 8, 12, 26])
    texts = {"pins": lines}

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
    lines = heading + ["Clock arrival at the registers and clock gates behind each interface's ports, in ns from the",
                       "block's clock pin, without on-chip variation:", ""]
    lines += table(["Ports", "Clock", "Slow", "Fast"], rows, [30, 16, 27, 27])

    # reference registers of the port delays, as the hand-off constraints name them
    with open(os.path.join(views, "eqp_func.sdc")) as handle:
        references = re.findall(r"^# (\w+): (\S+), mean arrival from the \w+ port slow ([\d.]+) ns, fast ([\d.]+) ns$",
                                handle.read(), re.M)
    if len(references) != 3:
        raise CheckError("the functional constraints name no reference register for each of the three clocks")
    rows = [[f"``{clock}``", f"``{pin}``", slow, fast] for clock, pin, slow, fast in references]
    lines += ["Port delays in the functional constraints count from the clock at these registers, the nearest to",
              "the mean arrival over all registers of each clock (mean in ns from the block's clock pin):", ""]
    lines += table(["Clock", "Reference pin", "Mean, slow", "Mean, fast"], rows, [12, 58, 15, 15])
    texts["clocks"] = lines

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
    lines = heading + ["Supply taps, TopMetal1 pins of 10 by 20 um, and the current of each at 1.25 times each",
                       "activity's power, in mA:", ""]
    lines += table(["Rail", "x (um)", "y (um)", "Workload", "Power virus", "Memory BIST"], rows, [10, 14, 14, 20, 20, 20])
    rows = []
    for name in runs:
        cells = [{"workload": "Workload", "power_virus": "Power virus", "mbist": "Memory BIST"}[name]]
        for net in ("VDD", "VSS"):
            row = next(row for row in drops if row["run"] == name and row["net"] == net)
            cells.append(f"{float(row['drop_mv']):.1f}")
        cells.insert(1, f"{float(next(row for row in drops if row['run'] == name)['power_mw']):.1f}")
        rows.append(cells)
    lines += ["Power at the typical corner and worst static drop at 1.25 times that power, from the taps to the",
              "cells, against the block's share of 24 mV a rail:", ""]
    lines += table(["Activity", "Power (mW)", "VDD drop (mV)", "VSS rise (mV)"], rows, [25, 25, 25, 25])

    texts["power"] = lines

    # the models against the block's own timing, from the views' read-back
    readback = os.path.join(checks, "views_readback", "readback.txt")
    if not os.path.isfile(readback):
        raise CheckError(f"{readback} does not exist: run make views_readback")
    with open(readback) as handle:
        compared = re.findall(r"^compare (\w+) (\S+) (setup|hold): block (\S+) model (\S+) difference \S+ ns, "
                              r"block with variation (\S+)$", handle.read(), re.M)
    if not compared:
        raise CheckError(f"{readback} compares no port")
    rows = []
    for corner in ("slow", "typ", "fast"):
        found = [(check, float(block), float(model), float(varied))
                 for name, port, check, block, model, varied in compared if name == corner]
        nominal = max(abs(model - block) for _, block, model, _ in found)
        setup = max(model - varied for check, _, model, varied in found if check == "setup")
        hold = max(model - varied for check, _, model, varied in found if check == "hold")
        rows.append([corner, f"{nominal:.3f}", f"{setup:.3f}", f"{hold:.3f}"])
    lines = heading + ["The Liberty models hold the block's timing without on-chip variation. Over the ports compared in",
                       "the read-back of the views, the table gives the largest difference of the models' slack from",
                       "the block's own timing on its netlist and parasitics without variation, and how much better",
                       "the models' setup and hold slack is than the block's own with the constraints' 5% derating,",
                       "in ns:", ""]
    lines += table(["Corner", "Without variation", "Setup, derated", "Hold, derated"], rows, [16, 28, 28, 28])
    texts["limits"] = lines
    for name, path in OUTPUTS.items():
        with open(path, "w") as handle:
            handle.write("\n".join(texts[name]).rstrip() + "\n")
    return f"{len(pins)} pin rows, {len(GROUPS)} interfaces, {len(currents) // 3} taps in {' '.join(OUTPUTS.values())}"


if __name__ == "__main__":
    try:
        detail = main()
    except CheckError as error:
        finish("integration_tables", False, str(error))
    finish("integration_tables", True, detail)
