import os
import re
import sys
from concurrent.futures import ThreadPoolExecutor

import klayout.db as kdb

from netlist_simulation import THREADS, CheckError, build_dir, finish, output_dir, run

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "mbist"]
# A model slack may differ from the block's by the rounding of its tables.
TOLERANCE_NS = 0.005
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}


def views_dir():
    return os.path.join(build_dir(), "views")


def expected_views():
    names = ["eqp.gds", "eqp.lef", "eqp.v", "eqp_supplies.v"]
    names += [f"eqp_{corner}.lib" for corner in CORNERS] + [f"eqp_{corner}.spef" for corner in CORNERS]
    names += [f"eqp_{mode}.sdc" for mode in MODES] + ["eqp_test.json"]
    return [os.path.join(views_dir(), name) for name in names]


# pins and obstructions of the abstract, in um
def read_lef(path):
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    pins = []
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                pins.append((name, layer, *map(float, words[1:5])))
    obstructions = {}
    block = re.search(r"^\s*OBS\n(.*?)^\s*END\s*$", text, re.M | re.S)
    layer = None
    for line in (block[1] if block else "").splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return (float(size[1]), float(size[2])), pins, obstructions


# the stream against the abstract: outline, a labelled pin shape under each
# LEF pin, nothing on TopMetal2, every metal shape inside its obstruction
def read_gds(gds, lef):
    (width, height), pins, obstructions = read_lef(lef)
    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    lines = []
    problems = []
    if len(tops) != 1 or tops[0].name != "eqp":
        return [], [f"the GDS has top cells {[cell.name for cell in tops]}, not eqp alone"]
    top = tops[0]
    dbu = layout.dbu
    box = top.dbbox()
    lines.append(f"gds: top cell eqp, {len(list(layout.each_cell()))} cells, bounding box {box.width():.2f} by "
                 f"{box.height():.2f} um at ({box.left:.2f}, {box.bottom:.2f})")
    if abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01 or box.left != 0 or box.bottom != 0:
        problems.append(f"the GDS spans {box}, the LEF outline is {width} by {height} um")

    # pins and labels are the top cell's own shapes, apart from the cells' pins
    def region(layer, datatype):
        index = layout.find_layer(layer, datatype)
        return kdb.Region() if index is None else kdb.Region(top.shapes(index))

    labels = {}
    for name, number in METALS.items():
        index = layout.find_layer(number, 25)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(name, []).append((shape.text.string, shape.text.x * dbu, shape.text.y * dbu))
    matched = 0
    pin_shapes = {layer: region(METALS[layer], 2) for layer in {pin[1] for pin in pins}}
    for name, layer, x1, y1, x2, y2 in pins:
        shapes = pin_shapes[layer]
        pin_box = kdb.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))
        covered = (kdb.Region(pin_box) - shapes).is_empty()
        labelled = any(label == name and x1 <= x <= x2 and y1 <= y <= y2 for label, x, y in labels.get(layer, []))
        if covered and labelled:
            matched += 1
        else:
            problems.append(f"LEF pin {name} on {layer} at ({x1}, {y1}) has "
                            f"{'no pin shape' if not covered else 'no label'} in the GDS")
    supplies = [pin for pin in pins if pin[0] in ("VDD", "VSS")]
    lines.append(f"gds: {matched} of {len(pins)} LEF pin shapes drawn and labelled, {len(supplies)} of them supply taps")
    if any(layout.find_layer(METALS["TopMetal2"], datatype) is not None
           and not top.begin_shapes_rec(layout.find_layer(METALS["TopMetal2"], datatype)).at_end() for datatype in (0, 2)):
        problems.append("the GDS draws on TopMetal2")
    else:
        lines.append("gds: nothing on TopMetal2")
    fill_cells = sum(1 for cell in layout.each_cell() if cell.name.startswith("sg13g2_fill_"))
    fill_shapes = sum(0 if layout.find_layer(number, 22) is None else
                      top.begin_shapes_rec(layout.find_layer(number, 22)).at_end() is False for number in METALS.values())
    lines.append(f"gds: {fill_cells} filler cell masters, {fill_shapes} metal fill shapes (datatype 22)")
    for name, number in METALS.items():
        index = layout.find_layer(number, 0)
        if index is None or top.bbox_per_layer(index).empty():
            continue
        drawn = top.dbbox_per_layer(index)
        if not any(a - 1e-6 <= drawn.left and b - 1e-6 <= drawn.bottom and drawn.right <= c + 1e-6
                   and drawn.top <= d + 1e-6 for a, b, c, d in obstructions.get(name, [])):
            problems.append(f"{name} shapes reach {drawn}, outside the LEF obstruction")
    lines.append(f"gds: metal shapes within the LEF obstructions on {', '.join(sorted(obstructions))}")
    return lines, problems


# model slack against the block's, port by port; the block with its on-chip
# variation is listed beside them and not held to the model
def compare(model_lines, block_lines, derated_lines):
    def figures(lines, kind):
        found = {}
        for line in lines:
            words = line.split()
            if words[0] != kind:
                continue
            corner, port = words[1], words[2]
            for check, value in zip(words[3::2], words[4::2]):
                found[(corner, port, check)] = None if value == "none" else float(value)
        return found

    model = figures(model_lines, "model")
    block = figures(block_lines, "block")
    derated = figures(derated_lines, "derated")
    rows = []
    problems = []
    for key in sorted(block, key=lambda key: (CORNERS.index(key[0]), key[1], key[2])):
        ours = block[key]
        theirs = model.get(key)
        if ours is None and theirs is None:
            continue
        if ours is None or theirs is None:
            problems.append(f"{' '.join(key)}: block {ours}, model {theirs}")
            rows.append(f"compare {' '.join(key)}: block {ours} model {theirs}")
            continue
        rows.append(f"compare {' '.join(key)}: block {ours:.3f} model {theirs:.3f} difference {theirs - ours:+.3f} ns, "
                    f"block with variation {derated.get(key) if derated.get(key) is None else format(derated[key], '.3f')}")
        if abs(theirs - ours) > TOLERANCE_NS:
            problems.append(f"{' '.join(key)} slack {theirs:.3f} ns in the model, {ours:.3f} ns in the block")
    return rows, problems


def main():
    folder = output_dir("views_readback")
    missing = [path for path in expected_views() if not os.path.isfile(path)]
    if missing:
        raise CheckError(f"{len(missing)} views are missing, {missing[0]} first: run make views")
    environment = {"READBACK_DIR": folder}
    lines = []
    problems = []

    # timing and netlists in OpenSTA, LEF and Liberty in OpenROAD
    sessions = [*MODES, *CORNERS, "supplies"]

    def session(name):
        log = os.path.join(folder, f"sta_{name}.log")
        return run(["sta", "-no_init", "-no_splash", "-exit", "scripts/read_views_sta.tcl"], log, 1800,
                   dict(environment, READBACK=name))

    with ThreadPoolExecutor(max_workers=max(1, int(THREADS))) as pool:
        openroad = pool.submit(run, ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/read_views.tcl"],
                               os.path.join(folder, "openroad.log"), 1800, environment)
        outputs = dict(zip(sessions, pool.map(session, sessions)))
        openroad_output = openroad.result()

    for mode in MODES:
        output = outputs[mode]
        read = output[output.index(f"sdc {mode}: reading"):output.index(f"sdc {mode}: read\n")]
        warnings = re.findall(r"^(?:Warning|Error)\b.*$", read, re.M)
        if warnings:
            problems.append(f"eqp_{mode}.sdc: {len(warnings)} warnings on reading, {warnings[0]}")
        lines += re.findall(r"^sdc .*$", output, re.M)
        checked = output[output.index(f"check {mode}: start"):output.index(f"check {mode}: end")]
        found = re.findall(r"^Warning.*$", checked, re.M)
        lines.append(f"check_setup {mode}: {'; '.join(found) if found else 'no unconstrained endpoint'}")
    lines += re.findall(r"^netlist supplies: .*$", outputs["supplies"], re.M)
    lines += re.findall(r"^(?:lef|liberty)\b.*$", openroad_output, re.M)
    model = re.findall(r"^model .*$", openroad_output, re.M)
    block = [line for corner in CORNERS for line in re.findall(r"^block .*$", outputs[corner], re.M)]
    derated = [line for corner in CORNERS for line in re.findall(r"^derated .*$", outputs[corner], re.M)]
    rows, mismatches = compare(model, block, derated)
    lines += rows
    problems += mismatches

    gds_lines, gds_problems = read_gds(os.path.join(views_dir(), "eqp.gds"), os.path.join(views_dir(), "eqp.lef"))
    lines += gds_lines
    problems += gds_problems

    with open(os.path.join(folder, "readback.txt"), "w") as handle:
        handle.write("\n".join(lines + [f"problem: {problem}" for problem in problems]) + "\n")
    for line in lines:
        print(line)
    for problem in problems:
        print(f"problem: {problem}")
    detail = f"{len(expected_views())} views read, {len(problems)} problems, lines in {folder}/readback.txt"
    return not problems, detail


if __name__ == "__main__":
    try:
        passed, detail = main()
    except CheckError as error:
        finish("views_readback", False, str(error))
    finish("views_readback", passed, detail)
