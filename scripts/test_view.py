import json
import os
import re
import sys

from netlist_simulation import CheckError, build_dir, finish, run

CHAINS = 8


def period(mode):
    with open(f"constraints/{mode}.sdc") as handle:
        return float(re.search(r"^set core_period ([\d.]+)$", handle.read(), re.M)[1])


def levels(mode):
    with open(f"constraints/{mode}.sdc") as handle:
        text = handle.read()
    return {port: int(re.search(rf"^set {port}_level (\d)$", text, re.M)[1]) for port in ("test_mode", "scan_en")}


# instruction codes, IDCODE and the status layout as the TAP's RTL has them
def tap():
    with open("rtl/jtag_tap.sv") as handle:
        text = handle.read()
    codes = {name: code for name, code in re.findall(r"localparam logic \[3:0\] IR_(\w+)\s*=\s*4'b([01]{4});", text)}
    idcode = re.search(r"IDCODE_VALUE = 32'h([0-9A-Fa-f_]+);", text)[1].replace("_", "")
    width = int(re.search(r"logic \[(\d+):0\]\s+instruction;", text)[1]) + 1
    if set(codes) != {"IDCODE", "MBIST_START", "MBIST_STATUS"}:
        raise CheckError(f"rtl/jtag_tap.sv names instructions {sorted(codes)}")
    return width, codes, idcode


# Fail bit i of the status is macro_fail[i] of the top: banks 0 to 7 (queue
# Q0 to Q3, combining C0 to C3), then each engine's path memory, then the
# output buffer.
def macro_order(netlist):
    with open(netlist) as handle:
        names = re.findall(r"^\s*RM_IHPSG13_\S+\s+\\?(\S+)", handle.read(), re.M)

    def index(name):
        bank = re.match(r"u_xbar\.g_bank\[(\d)\]", name)
        engine = re.match(r"g_engine\[(\d)\]", name)
        if bank:
            return int(bank[1])
        if engine:
            return 8 + int(engine[1])
        if name.startswith("u_soft_out."):
            return 11
        raise CheckError(f"{netlist}: macro {name} has no place in the BIST status")

    ordered = sorted(names, key=index)
    if [index(name) for name in ordered] != list(range(12)):
        raise CheckError(f"{netlist} holds {len(names)} macros, not one for each of 12 status bits")
    return ordered


def main():
    design = os.path.join(build_dir(), "eco.odb")
    views = os.path.join(build_dir(), "views")
    if not os.path.isfile(design):
        raise CheckError(f"{design} does not exist")
    os.makedirs(views, exist_ok=True)
    lengths_file = os.path.join(views, "scan_lengths.txt")
    order_file = os.path.join(views, "scan_order.txt")
    run(["openroad", "-exit", "-no_init", "scripts/scan_shift.tcl"], os.path.join(views, "scan_order.log"), 900,
        {"DESIGN_DB": design, "SCAN_CHAINS": lengths_file, "SCAN_ORDER": order_file})
    chains = {chain: [] for chain in range(CHAINS)}
    with open(order_file) as handle:
        for line in handle:
            chain, instance, master = line.split()[1:]
            chains[int(chain)].append({"instance": instance, "cell": master})
    with open(lengths_file) as handle:
        lengths = {int(chain): int(length) for chain, length in re.findall(r"^chain (\d+) length (\d+)$", handle.read(), re.M)}
    if any(len(chains[chain]) != lengths.get(chain) for chain in chains):
        raise CheckError("the chain order and the chain lengths disagree")

    width, codes, idcode = tap()
    macros = macro_order(os.path.join(views, "eqp.v"))
    shift, capture = levels("shift"), levels("mbist")
    status = {"0": "done", "1": "pass on all macros"}
    status.update({str(2 + index): f"fail of {name}" for index, name in enumerate(macros)})

    view = {
        "design": "eqp",
        "database": design,
        "generator": "scripts/test_view.py",
        "modes": [
            {"mode": "functional", "test_mode": 0, "scan_en": 0, "clk_core_mhz": round(1e3 / period("func"), 1)},
            {"mode": "scan shift", **shift, "clk_core_mhz": round(1e3 / period("shift"), 1)},
            {"mode": "scan capture and memory BIST", **capture, "clk_core_mhz": round(1e3 / period("mbist"), 1)},
        ],
        "sequencing": [
            "test_mode changes only while rst_core_n and rst_reg_n are both low",
            "with test_mode at 1 clk_core clocks the clk_reg domain and the reset synchronizers are bypassed",
            "scan_en is 1 while the chains shift and 0 for capture; it has the scan inputs' budget against clk_core, and since each mode holds it constant its own paths are not timed",
            "after memory BIST or scan, rst_core_n and rst_reg_n are asserted and test_mode returned to 0 before traffic",
        ],
        "scan": {
            "clock": "clk_core",
            "edge": "rising",
            "enable": "scan_en",
            "inversion": "none, each chain shifts from Q to SCD",
            "chains": [
                {
                    "chain": chain,
                    "scan_in": f"scan_in[{chain}]",
                    "scan_out": f"scan_out[{chain}]",
                    "length": len(chains[chain]),
                    "first": chains[chain][0]["instance"],
                    "last": chains[chain][-1]["instance"],
                    "order_from_scan_in": chains[chain],
                }
                for chain in range(CHAINS)
            ],
        },
        "tap": {
            "standard": "IEEE 1149.1, least significant bit first, tdo on the falling edge of tck",
            "instruction_bits": width,
            "instruction_capture": "0001",
            "idcode": f"0x{idcode.upper()}",
            "instructions": {name: code for name, code in sorted(codes.items())},
            "other_codes": "BYPASS",
            "memory_bist": {
                "start": {"instruction": "MBIST_START", "code": codes["MBIST_START"], "data_bits": 1, "update_value": 1,
                          "accepted_when": "test_mode is 1 and no run is under way"},
                "status": {"instruction": "MBIST_STATUS", "code": codes["MBIST_STATUS"], "data_bits": 2 + len(macros),
                           "bits": status, "read_until": "bit 0 (done) is 1"},
                "clock_mhz": round(1e3 / period("mbist"), 1),
            },
        },
    }
    path = os.path.join(views, "eqp_test.json")
    with open(path, "w") as handle:
        json.dump(view, handle, indent=1)
        handle.write("\n")
    return f"{CHAINS} chains of {' '.join(str(len(chains[chain])) for chain in range(CHAINS))} flip-flops, " \
           f"{len(macros)} macros in the BIST status, in {path}"


if __name__ == "__main__":
    try:
        detail = main()
    except CheckError as error:
        finish("test_view", False, str(error))
    finish("test_view", True, detail)
