#!/usr/bin/env python3
import argparse
import collections
import math
import os
import re
import sys

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
LENGTH_BINS = [(0, 50), (50, 200), (200, 500), (500, 1000), (1000, 1e9)]
PLATFORM_WIRE = {"signal": (2.07259e-3, 1.73072e-4), "clock": (2.48603e-3, 1.44812e-4)}
SLOW_SCALE = 1.12
# kit sheet resistance of 0.135 ohm a square at 0.16 um, in kohm/um
METAL1_RESISTANCE = 0.135 / 0.16 * 1e-3
FAST_SCALE = 0.88


def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    nets = {}
    for line in open(path):
        name, kind, slack = line.split()
        nets[name] = (kind, None if slack == "NA" else float(slack))
    return nets


def read_spef(path, wanted):
    # header total and listed capacitance in pF, summed resistance in ohm
    names = {}
    result = {}
    r_scale = 1.0
    c_scale = 1.0
    net = None
    section = None
    cap = res = 0.0
    total = 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = plain(names.get(fields[1], fields[1]))
                net = name if name in wanted else None
                cap = res = 0.0
                total = float(fields[2]) * c_scale
                section = None
            elif net is None:
                if section == "map" and line.startswith("*") and not line.startswith("*PORTS"):
                    fields = line.split()
                    if len(fields) == 2:
                        names[fields[0]] = fields[1]
                continue
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                result[net] = (total, cap * c_scale, res * r_scale)
                net = None
                section = None
            elif section == "cap":
                fields = line.split()
                cap += float(fields[-1])
            elif section == "res":
                fields = line.split()
                res += float(fields[-1])
    return result


def read_def(path, wanted, dbu=1000.0):
    # length by layer in um and cuts by via layer
    result = {}
    via_cuts = {}
    in_nets = False
    net = None
    lengths = cuts = None
    with open(path) as def_file:
        for line in def_file:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                match = re.search(r"- (\S+) .*\+ LAYERS \S+ (\S+) \S+", line)
                if match:
                    rowcol = re.search(r"ROWCOL (\d+) (\d+)", line)
                    count = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
                    via_cuts[match.group(1)] = (match.group(2), count)
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                name = plain(stripped.split()[1])
                net = name if name in wanted else None
                if net:
                    lengths = collections.Counter()
                    cuts = collections.Counter()
            if net is None:
                continue
            match = re.search(r"(?:ROUTED|NEW) (\S+) (.*)", stripped)
            if match:
                layer, rest = match.groups()
                points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
                x = y = None
                for px, py in points:
                    nx = x if px == "*" else float(px)
                    ny = y if py == "*" else float(py)
                    if x is not None:
                        lengths[layer] += (abs(nx - x) + abs(ny - y)) / dbu
                    x, y = nx, ny
                tail = rest.split(")")[-1].split()
                if tail and tail[0] not in ("RECT", "VIRTUAL", ";"):
                    via = tail[0]
                    if via in via_cuts:
                        cut, count = via_cuts[via]
                    else:
                        cut, count = re.match(r"(TopVia\d|Via\d)", via, re.I).group(1), 1
                    cuts[cut] += count
            if stripped.endswith(";"):
                result[net] = (lengths, cuts)
                net = None
    return result


def read_delays(path):
    delays = {}
    for line in open(path):
        net, driver, load, delay = line.split()
        delays[(driver, load)] = (net, None if delay == "NA" else float(delay))
    return delays


def read_paths(path):
    paths = {}
    for line in open(path):
        fields = line.split()
        endpoint, startpoint = fields[0], fields[1]
        slack, arrival, required, launch, wire = map(float, fields[2:7])
        paths[endpoint] = dict(startpoint=startpoint, slack=slack, arrival=arrival,
                               required=required, launch=launch, wire=wire)
    return paths


def nnls(a, b):
    # Lawson and Hanson's non-negative least squares
    rows, cols = a.shape
    x = numpy.zeros(cols)
    passive = numpy.zeros(cols, dtype=bool)
    w = a.T @ (b - a @ x)
    for _ in range(3 * cols):
        if passive.all() or w[~passive].max() <= 1e-12 * abs(w).max():
            break
        candidate = numpy.where(~passive, w, -numpy.inf).argmax()
        passive[candidate] = True
        while True:
            z = numpy.zeros(cols)
            z[passive] = numpy.linalg.lstsq(a[:, passive], b, rcond=None)[0]
            if (z[passive] > 0).all():
                x = z
                break
            mask = passive & (z <= 0)
            alpha = numpy.min(x[mask] / (x[mask] - z[mask]))
            x = x + alpha * (z - x)
            passive &= x > 1e-15
        w = a.T @ (b - a @ x)
    return x


def stats(estimate, extracted):
    estimate = numpy.asarray(estimate)
    extracted = numpy.asarray(extracted)
    ok = extracted > 0
    ratio = estimate[ok] / extracted[ok]
    if not len(ratio):
        return "-", "-", "-"
    error = numpy.abs(ratio - 1)
    return (f"{estimate[ok].sum() / extracted[ok].sum():.2f}", f"{numpy.median(ratio):.2f}",
            f"{100 * numpy.sqrt(numpy.mean(error ** 2)):.0f}%")


def table(title, header, rows):
    print(f"\n{title}\n")
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = "  ".join("=" * width for width in widths)
    print(line)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)))
    print(line)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    print(line)


def unit_of(startpoint, endpoint):
    # Scan enable is left free in the flow's functional mode and held at 0 in
    # sign-off's, so its paths count here only.
    if startpoint == "scan_en":
        return "scan enable"
    # a register-level clock gate belongs to the registers that launch its enable
    if endpoint.endswith("/GATE"):
        endpoint = startpoint
    if "u_xbar.g_bank" in endpoint:
        return "hub to banks"
    if "u_combiner" in endpoint:
        return "combiner"
    if "g_engine" in endpoint:
        return "engine"
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/wire_rc")
    parser.add_argument("--build", default=os.environ.get("BUILD_DIR", "build/eqp"))
    parser.add_argument("--write", action="store_true")
    args = parser.parse_args()
    out = args.out

    nets = read_nets(f"{out}/nets.txt")
    wanted = set(nets)
    extracted = read_spef(f"{args.build}/final_slow.spef", wanted)
    extracted_fast = read_spef(f"{args.build}/final_fast.spef", wanted)
    routed = read_def(f"{args.build}/final.def", wanted)
    estimates = {}
    for tag in ("placement_platform", "global_platform", "placement_calibrated", "global_calibrated"):
        if os.path.exists(f"{out}/{tag}_slow.spef"):
            estimates[tag] = read_spef(f"{out}/{tag}_slow.spef", wanted)
    probes = {probe: read_spef(f"{out}/probe_{probe}_slow.spef", wanted) for probe in LAYERS + ["Metal1"] + VIAS}

    signal = [n for n in nets if nets[n][0] != "clock" and n in extracted and n in routed]
    clock = [n for n in nets if nets[n][0] == "clock" and n in extracted and n in routed]
    critical = [n for n in signal if nets[n][0] == "path"]
    print(f"nets: {len(critical)} on the worst paths, {len(signal) - len(critical)} long signal nets, {len(clock)} clock nets")

    fast_ratio = numpy.median([extracted_fast[n][0] / extracted[n][0] for n in signal if extracted[n][0] > 0])
    print(f"fast over slow extracted capacitance, median ratio {fast_ratio:.4f} (sign-off's factors give {FAST_SCALE / SLOW_SCALE:.4f})")
    header_check = numpy.median([extracted[n][1] / extracted[n][0] for n in signal if extracted[n][0] > 0])
    print(f"extracted capacitance, listed over header total, median {header_check:.4f}")

    def routed_length(n):
        return sum(routed[n][0][layer] for layer in LAYERS + ["Metal1"])

    def global_length(n):
        return sum(probes[layer][n][2] / 1e3 for layer in LAYERS + ["Metal1"] if n in probes[layer])

    def dominant(n):
        lengths = routed[n][0]
        layer, length = max(((layer, lengths[layer]) for layer in LAYERS), key=lambda item: item[1])
        total = routed_length(n)
        return layer if total and length > 0.5 * total else "mixed"

    def length_bin(n):
        length = routed_length(n)
        for low, high in LENGTH_BINS:
            if low <= length < high:
                return f"{low}-{high}" if high < 1e9 else f"{low} and up"

    # routed and estimated lengths
    rows = []
    for group, members in (("worst paths", critical), ("long nets", [n for n in signal if nets[n][0] == "long"]), ("clock", clock)):
        steiner = []
        for n in members:
            r_wire = PLATFORM_WIRE["clock" if group == "clock" else "signal"][0]
            steiner.append(estimates["placement_platform"][n][2] / 1e3 / r_wire if n in estimates["placement_platform"] else 0)
        route = [routed_length(n) for n in members]
        grl = [global_length(n) for n in members]
        rows.append([group, len(members), f"{sum(route) / len(members):.0f}", f"{sum(steiner) / len(members):.0f}",
                     f"{sum(grl) / len(members):.0f}", f"{sum(route) / sum(steiner):.2f}", f"{sum(route) / sum(grl):.2f}"])
    table("Lengths (um): routed, placement estimate (Steiner) and global route", ["nets", "count", "routed", "Steiner", "global route",
          "routed/Steiner", "routed/global"], rows)

    rows = []
    for low, high in LENGTH_BINS:
        members = [n for n in signal if low <= routed_length(n) < high]
        if not members:
            continue
        steiner = [estimates["placement_platform"][n][2] / 1e3 / PLATFORM_WIRE["signal"][0] for n in members]
        route = [routed_length(n) for n in members]
        grl = [global_length(n) for n in members]
        rows.append([length_bin(members[0]), len(members), f"{sum(route) / sum(steiner):.2f}",
                     f"{numpy.median(numpy.array(route) / numpy.maximum(steiner, 1e-3)):.2f}", f"{sum(route) / sum(grl):.2f}"])
    table("Detour by routed length (signal nets)", ["routed um", "nets", "routed/Steiner sum", "median", "routed/global sum"], rows)

    usage = collections.Counter()
    for n in signal:
        for layer in LAYERS + ["Metal1"]:
            usage[("routed", layer)] += routed[n][0][layer]
            usage[("global", layer)] += probes[layer][n][2] / 1e3 if n in probes[layer] else 0
    table("Layer use of the signal nets (um)", ["layer", "routed", "global route"],
          [[layer, f"{usage[('routed', layer)]:.0f}", f"{usage[('global', layer)]:.0f}"] for layer in ["Metal1"] + LAYERS])

    # fits
    # Capacitance is fitted on the slow extraction, which carries the 1.12
    # factor. Resistance is the extraction's nominal value at both corners.
    fit_nets = signal
    c_ext = numpy.array([extracted[n][0] for n in fit_nets])
    r_ext = numpy.array([extracted[n][2] for n in fit_nets])
    routed_matrix = numpy.array([[routed[n][0][layer] for layer in LAYERS] for n in fit_nets])
    routed_cuts = numpy.array([[routed[n][1][via] for via in VIAS] for n in fit_nets])
    global_matrix = numpy.array([[probes[layer][n][2] / 1e3 for layer in LAYERS] for n in fit_nets])
    global_cuts = numpy.array([[probes[via][n][2] / 1e3 for via in VIAS] for n in fit_nets])

    c_routed = nnls(routed_matrix, c_ext)
    c_global = nnls(global_matrix, c_ext)
    r_routed = nnls(numpy.hstack([routed_matrix, routed_cuts]), r_ext)
    r_global = nnls(numpy.hstack([global_matrix, global_cuts]), r_ext)

    platform_layer = {"Metal1": (8.54576e-03, 1e-10), "Metal2": (2.53519e-03, 1.69121e-04), "Metal3": (1.54329e-03, 1.82832e-04),
                      "Metal4": (6.31424e-04, 1.66454e-04), "Metal5": (6.84051e-04, 8.57431e-05), "TopMetal1": (0.0, 0.0)}
    platform_via = {"Via1": 2.0e-3, "Via2": 2.0e-3, "Via3": 2.0e-3, "Via4": 2.0e-3, "TopVia1": 0.4e-3}
    rows = []
    for i, layer in enumerate(LAYERS):
        rows.append([layer, f"{platform_layer[layer][1] * 1e3:.4f}", f"{c_routed[i] * 1e3:.4f}", f"{c_global[i] * 1e3:.4f}",
                     f"{platform_layer[layer][0] * 1e3:.3f}", f"{r_routed[i]:.3f}", f"{r_global[i]:.3f}"])
    for i, via in enumerate(VIAS):
        rows.append([via, "", "", "", f"{platform_via[via] * 1e3:.2f}", f"{r_routed[len(LAYERS) + i]:.2f}", f"{r_global[len(LAYERS) + i]:.2f}"])
    table("Fitted values at the slow corner: capacitance fF/um, resistance ohm/um or ohm a cut",
          ["layer", "C platform", "C on routed", "C on global", "R platform", "R on routed", "R on global"], rows)

    # residuals on fitted values
    def residual_rows(label, members, estimate_c, estimate_r):
        ratios_c = [estimate_c[n] / extracted[n][0] for n in members if extracted[n][0] > 0]
        ratios_r = [estimate_r[n] / extracted[n][2] for n in members if extracted[n][2] > 0]
        return [label, len(members), f"{sum(estimate_c[n] for n in members) / sum(extracted[n][0] for n in members):.2f}",
                f"{numpy.median(ratios_c):.2f}", f"{100 * numpy.sqrt(numpy.mean((numpy.array(ratios_c) - 1) ** 2)):.0f}%",
                f"{sum(estimate_r[n] for n in members) / sum(extracted[n][2] for n in members):.2f}", f"{numpy.median(ratios_r):.2f}"]

    fitted_c = {n: float(global_matrix[i] @ c_global) for i, n in enumerate(fit_nets)}
    fitted_r = {n: float(numpy.hstack([global_matrix[i], global_cuts[i]]) @ r_global) for i, n in enumerate(fit_nets)}
    results = {}
    for tag, values in estimates.items():
        results[tag] = ({n: values[n][0] for n in values}, {n: values[n][2] for n in values})
    results["global fit (computed)"] = (fitted_c, fitted_r)
    physical_c = {n: float(global_matrix[i] @ c_routed) for i, n in enumerate(fit_nets)}
    physical_r = {n: float(numpy.hstack([global_matrix[i], global_cuts[i]]) @ r_routed) for i, n in enumerate(fit_nets)}
    results["routed fit on global (computed)"] = (physical_c, physical_r)

    for title, grouping in (("by dominant routed layer", dominant), ("by routed length (um)", length_bin)):
        rows = []
        groups = collections.defaultdict(list)
        for n in fit_nets:
            groups[grouping(n)].append(n)
        order = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "mixed"] if grouping is dominant else \
            [f"{low}-{high}" if high < 1e9 else f"{low} and up" for low, high in LENGTH_BINS]
        for key in order:
            members = [n for n in groups.get(key, []) if all(n in results[tag][0] for tag in results)]
            if not members:
                continue
            for tag in results:
                rows.append(residual_rows(f"{key}, {tag}", members, *results[tag]))
        table(f"Estimated over extracted, {title}: capacitance (sum ratio, median ratio, rms error) and resistance (sum ratio, median)",
              ["group, estimate", "nets", "C sum", "C median", "C rms", "R sum", "R median"], rows)

    rows = []
    for label, members in (("worst paths", [n for n in critical]), ("long nets", [n for n in fit_nets if nets[n][0] == "long"]), ("all", fit_nets)):
        for tag in results:
            members_tag = [n for n in members if n in results[tag][0]]
            rows.append(residual_rows(f"{label}, {tag}", members_tag, *results[tag]))
    table("Estimated over extracted, by net set", ["set, estimate", "nets", "C sum", "C median", "C rms", "R sum", "R median"], rows)

    # placement-stage values
    steiner = {n: estimates["placement_platform"][n][2] / 1e3 / PLATFORM_WIRE["clock" if nets[n][0] == "clock" else "signal"][0]
               for n in signal + clock if n in estimates["placement_platform"]}
    wire_values = {}
    for kind, members in (("signal", signal), ("clock", clock)):
        length = numpy.array([steiner[n] for n in members])
        wire_values[kind] = (float(length @ numpy.array([extracted[n][2] for n in members]) / (length @ length)),
                             float(length @ numpy.array([extracted[n][0] for n in members]) / (length @ length)))
        print(f"\nplacement wire values, {kind}: {wire_values[kind][0]:.3f} ohm/um, {wire_values[kind][1] * 1e3:.4f} fF/um "
              f"(platform {PLATFORM_WIRE[kind][0] * 1e3:.3f} ohm/um, {PLATFORM_WIRE[kind][1] * 1e3:.4f} fF/um)")

    # wire delays
    extracted_delays = read_delays(f"{out}/extracted_delays.txt")
    rows = []
    for tag in ("placement_platform", "placement_calibrated", "global_platform", "global_calibrated"):
        if not os.path.exists(f"{out}/{tag}_delays.txt"):
            continue
        delays = read_delays(f"{out}/{tag}_delays.txt")
        for label, members in (("worst paths", set(critical)), ("long nets", {n for n in signal if nets[n][0] == "long"})):
            pairs = [k for k, (net, value) in extracted_delays.items() if net in members and value and delays.get(k, (0, None))[1] is not None]
            ext = numpy.array([extracted_delays[k][1] for k in pairs])
            est = numpy.array([delays[k][1] for k in pairs])
            big = ext > 0.02
            rows.append([label, tag, len(pairs), f"{1e3 * ext.sum() / len(pairs):.1f}", f"{1e3 * est.sum() / len(pairs):.1f}",
                         f"{est.sum() / ext.sum():.2f}", f"{numpy.median(est[big] / ext[big]):.2f}" if big.any() else "-",
                         f"{1e3 * numpy.max(ext - est):.0f}"])
    table("Driver-to-sink wire delay at the slow corner (ps)", ["nets", "estimate", "pairs", "extracted mean", "estimated mean",
          "sum ratio", "median ratio over 20 ps", "worst underestimate"], rows)

    # paths
    extracted_paths = read_paths(f"{out}/extracted_paths.txt")
    path_sets = {tag: read_paths(f"{out}/{tag}_paths.txt") for tag in
                 ("placement_platform", "placement_calibrated", "global_platform", "global_calibrated")
                 if os.path.exists(f"{out}/{tag}_paths.txt")}
    ordered = sorted(extracted_paths, key=lambda e: extracted_paths[e]["slack"])
    rows = []
    by_unit = collections.defaultdict(list)
    for endpoint in ordered:
        path = extracted_paths[endpoint]
        by_unit[unit_of(path["startpoint"], endpoint)].append(endpoint)
    for unit in ("combiner", "hub to banks", "engine", "scan enable", "other"):
        for endpoint in by_unit[unit][:10]:
            path = extracted_paths[endpoint]
            row = [unit, endpoint, path["startpoint"], f"{path['slack']:.3f}"]
            for tag in path_sets:
                other = path_sets[tag].get(endpoint)
                row.append(f"{other['slack']:.3f}" if other else "-")
            row.append(f"{path['wire']:.3f}")
            row.append(f"{path_sets['global_calibrated'][endpoint]['wire']:.3f}" if endpoint in path_sets.get("global_calibrated", {}) else "-")
            if "global_calibrated" in path_sets and endpoint in path_sets["global_calibrated"]:
                other = path_sets["global_calibrated"][endpoint]
                row.append(f"{path['launch'] - other['launch']:+.3f}")
                row.append(f"{path['required'] - other['required']:+.3f}")
            else:
                row += ["-", "-"]
            rows.append(row)
    table("Worst paths by unit: slack (ns) extracted and estimated, wire delay on the path", ["unit", "endpoint", "startpoint", "extracted"] +
          list(path_sets) + ["wire extracted", "wire global calibrated", "launch, extracted less global calibrated",
          "required, extracted less global calibrated"], rows)

    rows = []
    for tag in path_sets:
        gaps = numpy.array([path_sets[tag][e]["slack"] - extracted_paths[e]["slack"] for e in ordered if e in path_sets[tag]])
        worst = [path_sets[tag][e]["slack"] - extracted_paths[e]["slack"] for e in ordered[:50] if e in path_sets[tag]]
        rows.append([tag, len(gaps), f"{numpy.mean(gaps):+.3f}", f"{numpy.median(gaps):+.3f}", f"{numpy.percentile(gaps, 90):+.3f}",
                     f"{numpy.percentile(gaps, 95):+.3f}",
                     f"{numpy.max(gaps):+.3f}", f"{numpy.mean(worst):+.3f}"])
    table("Slack gap, estimated less extracted, on the worst endpoints (ns)", ["estimate", "endpoints", "mean", "median", "90th percentile", "95th percentile",
          "largest", "mean of worst 50"], rows)

    if "global_calibrated" in path_sets:
        calibrated = path_sets["global_calibrated"]
        optimistic = sorted((e for e in ordered if e in calibrated), key=lambda e: extracted_paths[e]["slack"] - calibrated[e]["slack"])[:10]
        table("Endpoints that the calibrated global-route estimate reads most optimistically (ns)",
              ["endpoint", "unit", "extracted", "global calibrated", "wire extracted", "wire estimated"],
              [[e, unit_of(extracted_paths[e]["startpoint"], e), f"{extracted_paths[e]['slack']:.3f}", f"{calibrated[e]['slack']:.3f}",
                f"{extracted_paths[e]['wire']:.3f}", f"{calibrated[e]['wire']:.3f}"] for e in optimistic])

    for tag in ["extracted"] + list(path_sets):
        path = f"{out}/{tag}_summary.txt"
        if os.path.exists(path):
            print(tag, open(path).read().replace("\n", ", "))

    if args.write:
        write_wire_rc(c_routed, r_routed, wire_values)


def write_wire_rc(c_layer, r_layer, wire_values):
    lines = [
        "# Wire parasitics for the estimates at every stage, written by scripts/wire_rc_fit.py",
        "# from the extracted routing of run R16 (commit dc6584b). Layer and via values are",
        "# fitted on the routed length of each layer and the cut count, and the wire values",
        "# of the placement estimate on the Steiner length. Capacitance carries the factor of",
        "# 1.12 at the slow corner and 0.88 at the fast one, as sign-off reads it, and",
        "# resistance is the extraction's nominal value at both.",
        "# Metal1 carries only pin access, so it takes the kit's sheet resistance and",
        "# the capacitance of Metal2.",
        "proc set_wire_parasitics {} {",
    ]
    for corner, scale in (("slow", 1.0), ("fast", FAST_SCALE / SLOW_SCALE)):
        lines.append(f"    set_layer_rc -corner {corner} -layer Metal1 -resistance {METAL1_RESISTANCE:.4e} -capacitance {c_layer[0] * scale:.4e}")
        for i, layer in enumerate(LAYERS):
            lines.append(f"    set_layer_rc -corner {corner} -layer {layer} -resistance {r_layer[i] * 1e-3:.4e} -capacitance {c_layer[i] * scale:.4e}")
        for i, via in enumerate(VIAS):
            lines.append(f"    set_layer_rc -corner {corner} -via {via} -resistance {r_layer[len(LAYERS) + i] * 1e-3:.4e}")
        for kind in ("signal", "clock"):
            r, c = wire_values[kind]
            lines.append(f"    set_wire_rc -corner {corner} -{kind} -resistance {r * 1e-3:.4e} -capacitance {c * scale:.4e}")
    lines.append("}")
    with open("flow/wire_rc.tcl", "w") as tcl:
        tcl.write("\n".join(lines) + "\n")
    print("wrote flow/wire_rc.tcl")


if __name__ == "__main__":
    main()
