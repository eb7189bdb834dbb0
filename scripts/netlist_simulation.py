import hashlib
import os
import re
import subprocess
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
SRAM_MODELS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
STAGES = ["eco.odb", "final.odb", "route.odb", "cts.odb", "place.odb"]
THREADS = os.environ.get("THREADS", "4")


class CheckError(Exception):
    pass


def build_dir():
    return os.environ.get("BUILD_DIR", "build/eqp")


def output_dir(name):
    folder = os.path.join(os.environ.get("CHECKS_DIR", os.path.join(build_dir(), "checks")), name)
    os.makedirs(folder, exist_ok=True)
    return folder


def latest_database():
    for stage in STAGES:
        path = os.path.join(build_dir(), stage)
        if os.path.isfile(path):
            return path
    raise CheckError(f"no placed database in {build_dir()} ({', '.join(STAGES)}): run make place first")


def run(command, log, timeout, env=None):
    merged = dict(os.environ, **(env or {}))
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, env=merged)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, log in {log}")
    if result.returncode != 0:
        with open(log, errors="replace") as handle:
            tail = handle.readlines()[-15:]
        sys.stdout.write("".join(tail))
        raise CheckError(f"{command[0]} failed with exit code {result.returncode}, log in {log}")
    with open(log, errors="replace") as handle:
        return handle.read()


# netlist of the database
def export_netlist(design, folder):
    netlist = os.path.join(folder, "eqp.v")
    run(["openroad", "-exit", "-no_init", "scripts/write_netlist.tcl"], os.path.join(folder, "write_netlist.log"), 900,
        {"DESIGN_DB": design, "NETLIST": netlist})
    return netlist


# the typical Liberty gives every cell but the clock gate a function, and the
# clock gate has a model of our own
def cell_models(folder):
    models = os.path.join(folder, "cells.v")
    liberty = os.path.join(PLATFORM, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
        os.path.join(folder, "cells.log"), 300)
    with open(models) as handle:
        text = handle.read()
    with open(models, "w") as handle:
        handle.write(power_on(text))
    return [models, "tests/models/clock_gate_cells.v"]


# a reset that is low from time 0 makes no edge, and a flip-flop behind a clock
# gate that stays closed through reset would keep its random start, so every
# flip-flop with a clear or preset is also evaluated once at time 0
def power_on(text):
    events = re.compile(r"always @\(((?:posedge|negedge) \w+(?:, (?:posedge|negedge) \w+)+)\)")
    modules = re.split(r"(?=^module )", text, flags=re.M)
    for index, module in enumerate(modules):
        if events.search(module):
            module = events.sub(r"always @(\1, posedge power_on)", module)
            modules[index] = module.replace(");\n", ");\n  bit power_on = 1'b0;\n  initial power_on = 1'b1;\n", 1)
    return "".join(modules)


def macro_models():
    files = [os.path.join(SRAM_MODELS, f"{name}.v") for name in MACROS]
    files.append(os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"))
    return files


# a build is kept while its sources and command are unchanged, since a netlist
# takes minutes to compile
def verilate(name, files, folder, options=(), libraries=()):
    objects = os.path.join(folder, "obj")
    binary = os.path.join(objects, name)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
               "--x-assign", "unique", "--x-initial", "unique", "-O1", "-j", THREADS, "--output-split", "20000",
               "--Mdir", objects, "-o", name, *options]
    for library in libraries:
        command += ["-v", library]
    command += files
    digest = hashlib.sha256(" ".join(command).encode())
    for path in [*libraries, *files]:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(folder, "verilate.stamp")
    if os.path.isfile(binary) and os.path.isfile(stamp):
        with open(stamp) as handle:
            if handle.read() == digest.hexdigest():
                return binary
    if os.path.exists(stamp):
        os.remove(stamp)
    run(command, os.path.join(folder, "verilate.log"), 3600)
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return binary


def finish(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    sys.exit(0 if passed else 1)
