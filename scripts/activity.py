import hashlib
import json
import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

from netlist_simulation import (CheckError, cell_models, export_netlist, finish, latest_database, macro_models,
                                output_dir, run, verilate)

AT = 0x01
POWER = 0x1A
RUNS = ["workload", "power_virus", "mbist"]

# The Liberty power of the macros and flip-flops depends on the level of these
# pins, so the simulation counts the cycles in which their nets are high. A net
# from a tie cell keeps the cell's level.
LEVEL_PINS = {"A_MEN", "A_WEN", "A_REN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "RESET_B", "SET_B", "SCE"}
TIE_PINS = {"L_HI": 1.0, "L_LO": 0.0}


def step_cycles(test, code):
    cycles = []
    with open(f"tests/cases/{test}/steps.hex") as handle:
        steps = [int(line, 16) for line in handle if re.fullmatch(r"[0-9a-fA-F]{32}", line.strip())]
    for step in steps:
        if step >> 120 == code:
            cycles.append((step >> 64) & 0xFFFF_FFFF)
    return steps, cycles


# windows in clock cycles, from the cases
# the power virus marks its stretch with two POWER steps, each after an AT step;
# the workload window is one whole timeslot between its third and fourth AT
# steps, so that the engines' idle time counts as in service
def windows(period):
    steps, _ = step_cycles("power_virus", AT)
    marks = []
    cycle = None
    for step in steps:
        if step >> 120 == AT:
            cycle = (step >> 64) & 0xFFFF_FFFF
        elif step >> 120 == POWER:
            marks.append(cycle)
    if len(marks) != 2 or None in marks:
        raise CheckError("the power_virus case has no two POWER steps after AT steps")
    _, arrivals = step_cycles("workload", AT)
    arrivals = sorted(set(arrivals))
    if len(arrivals) < 4:
        raise CheckError("the workload case has fewer than four AT steps")
    return {
        "workload": ["+window=fixed", f"+from_ns={arrivals[2] * period:.1f}", f"+to_ns={(arrivals[3] - 1) * period:.1f}"],
        "power_virus": ["+window=fixed", f"+from_ns={marks[0] * period:.1f}", f"+to_ns={(marks[1] - 1) * period:.1f}"],
        "mbist": ["+window=mbist"],
    }


# nets to count, by name with their reference in the netlist, and tied nets with their level
def level_nets(netlist):
    with open(netlist) as handle:
        text = handle.read()
    counted = {}
    tied = {}
    for instance in re.finditer(r"^\s*[\w$]+\s+(?:\\\S+|[\w$]+)\s*\((.*?)\);$", text, re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\((\\\S+ |[\w$]+)\)", instance[1]):
            name = net.strip().lstrip("\\")
            if pin in TIE_PINS:
                tied[name] = TIE_PINS[pin]
            elif pin in LEVEL_PINS:
                counted[name] = net
    counted = {name: net for name, net in counted.items() if name not in tied}
    if not counted:
        raise CheckError(f"{netlist} connects no net to a pin of {' '.join(sorted(LEVEL_PINS))}")
    return counted, tied


# Escaped names end at a space, so each reference keeps the netlist's own
# spelling. The include is named by its content, so that a new list rebuilds.
def write_levels(counted, folder):
    lines = [f"localparam int LEVEL_NETS = {len(counted)};", "", "wire [LEVEL_NETS-1:0] level;"]
    for index, net in enumerate(counted.values()):
        lines.append(f"assign level[{index}] = eqp_tb.dut.{net.rstrip()} ;")
    lines += ["", "string level_names [LEVEL_NETS] = '{"]
    lines.append(",\n".join(f'  "{name}"' for name in counted))
    lines.append("};")
    text = "\n".join(lines) + "\n"
    include = os.path.join(folder, f"levels_{hashlib.sha256(text.encode()).hexdigest()[:16]}.svh")
    if not os.path.isfile(include):
        with open(include, "w") as handle:
            handle.write(text)
    return include


def read_levels(path, names):
    duties = {}
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle]
    if not lines or lines[0][0] != "cycles" or int(lines[0][1]) <= 0:
        raise CheckError(f"{path} counts no clock cycles")
    cycles = int(lines[0][1])
    for name, high in lines[1:]:
        duties[name] = int(high) / cycles
    if set(duties) != set(names):
        raise CheckError(f"{path} does not hold the levels of the netlist's nets")
    return duties


# Verilator stops with an internal error when it traces this bench, so the
# activity comes from its toggle coverage of the netlist's nets instead, zeroed
# when the window opens and written when it closes
def write_toggles(coverage, path, duration_ns, duties):
    counts = {}
    with open(coverage, errors="replace") as handle:
        for line in handle:
            if not line.startswith("C '"):
                continue
            key, count = line[3:].rstrip("\n").rsplit("' ", 1)
            fields = dict(part.split("\x02", 1) for part in key.split("\x01") if "\x02" in part)
            if fields.get("t") != "toggle" or fields.get("h") != "eqp_tb.dut":
                continue
            match = re.fullmatch(r"(.+):(0->1|1->0)", fields.get("o", ""))
            if not match:
                raise CheckError(f"unreadable toggle point in {coverage}: {fields.get('o')}")
            name = re.sub(r"__0([0-9a-fA-F]{2})", lambda code: chr(int(code[1], 16)), match[1])
            counts[name] = counts.get(name, 0) + int(count)
    if not counts:
        raise CheckError(f"{coverage} counts no toggles of the design's nets")
    missing = [name for name in duties if name not in counts]
    if missing:
        raise CheckError(f"{coverage} has no toggles of {len(missing)} nets of the netlist, {missing[0]} first")
    with open(path, "w") as handle:
        handle.write(f"window_ns\t{duration_ns:.3f}\n")
        for name, toggles in sorted(counts.items()):
            if name in duties:
                handle.write(f"{name}\t{toggles}\t{duties[name]:.6f}\n")
            else:
                handle.write(f"{name}\t{toggles}\n")
    return len(counts)


# a run is simulated again only when its build or window changed
def simulate(binary, folder, design, test, arguments, period, counted, tied):
    toggles = os.path.join(folder, f"{test}.toggles")
    coverage = os.path.join(folder, f"{test}.coverage")
    levels = os.path.join(folder, f"{test}.levels")
    summary = os.path.join(folder, f"{test}.txt")
    with open(os.path.join(folder, "verilate.stamp")) as handle:
        build = f"build {handle.read()} {' '.join(arguments)}"
    if os.path.isfile(toggles) and os.path.isfile(summary):
        with open(summary) as handle:
            lines = handle.read().splitlines()
        if len(lines) == 4 and lines[0] == f"design {design}" and lines[3] == build:
            return f"{test}: activity from {lines[2].split()[1]} to {lines[2].split()[2]} ns in {toggles}, simulated before"
    for stale in (toggles, coverage, f"{coverage}.end", levels, summary):
        if os.path.exists(stale):
            os.remove(stale)
    # the whole run must pass, so that the counts come from a working netlist
    output = run([binary, f"+test={test}", *arguments, f"+counts={coverage}", f"+levels={levels}",
                  f"+verilator+coverage+file+{coverage}.end", f"+period_ns={period}"],
                 os.path.join(folder, f"{test}.log"), 7200)
    start = re.search(r"^ACTIVITY from ([\d.]+) ns$", output, re.M)
    end = re.search(r"^ACTIVITY to ([\d.]+) ns$", output, re.M)
    if not start or not end:
        raise CheckError(f"the {test} run ended before its window did, log in {folder}/{test}.log")
    if re.search(r"^(ERROR .*|BENCH FAIL)$", output, re.M) or not re.search(r"^BENCH PASS$", output, re.M):
        raise CheckError(f"the {test} run does not pass on the netlist, log in {folder}/{test}.log")
    duties = dict(tied, **read_levels(levels, counted))
    nets = write_toggles(coverage, toggles, float(end[1]) - float(start[1]), duties)
    with open(summary, "w") as handle:
        handle.write(f"design {design}\ntoggles {toggles}\nwindow {float(start[1]):.3f} {float(end[1]):.3f}\n{build}\n")
    return (f"{test}: {nets} nets from {float(start[1]):.1f} to {float(end[1]):.1f} ns, {len(counted)} levels counted "
            f"and {len(tied)} tied, in {toggles}")


def main():
    tests = sys.argv[1:]
    if not tests or any(test not in RUNS for test in tests):
        raise CheckError(f"name the runs to simulate, from {' '.join(RUNS)}")
    design = os.environ.get("ACTIVITY_DB") or latest_database()
    if not os.path.isfile(design):
        raise CheckError(f"{design} does not exist")
    folder = output_dir("activity")
    with open(os.environ.get("DESIGN_JSON", "design.json")) as handle:
        description = json.load(handle)
    period = description["clocks"][0]["period_ns"]
    ranges = windows(period)

    netlist = export_netlist(design, folder)
    counted, tied = level_nets(netlist)
    include = write_levels(counted, folder)
    # bench and counting module as two tops, counting the netlist's nets only
    bench = description["bench"]["files"]
    libraries = [*cell_models(folder), *macro_models()]
    control = os.path.join(folder, "coverage.vlt")
    with open(control, "w") as handle:
        handle.write("`verilator_config\n")
        for name in [*bench, *libraries, "tests/activity_top.sv", include]:
            handle.write(f'coverage_off -file "{name}"\n')
    options = ["--coverage-toggle", "--coverage-underscore", "-Wno-MULTITOP", f'-DACTIVITY_LEVELS="{include}"']
    binary = verilate("activity", [control, netlist, *bench, "tests/activity_top.sv"], folder, options, libraries)
    with ThreadPoolExecutor(len(tests)) as pool:
        results = list(pool.map(lambda test: simulate(binary, folder, design, test, ranges[test], period, counted,
                                                      tied), tests))
    for line in results:
        print(line)
    finish("activity", True, f"{len(results)} runs of {os.path.basename(design)} counted")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        finish("activity", False, str(error))
