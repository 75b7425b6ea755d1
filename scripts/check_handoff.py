#!/usr/bin/env python3
"""Checks the hand-off views: the merged GDS, the LEF abstracts, the Liberty pins and the file list."""

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def passed(text):
    print(f"ok:   {text}")


def apply_case(case, scope):
    """Runs a bad-input case on the loaded data before the checks."""
    if case:
        print(f"Applying {case}")
        scope["re"] = re
        exec(compile(Path(case).read_text(), case, "exec"), scope)
    return scope


# GDS
def check_gds(arguments):
    import klayout.db as db

    layout = db.Layout()
    layout.read(arguments.gds)
    block = db.Layout()
    block.read(arguments.slice_gds)
    apply_case(arguments.case, {"layout": layout, "db": db})

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.design]:
        fail(f"top cells are {tops}, expected {arguments.design} alone")
        return
    top = layout.cell(arguments.design)

    def placements(name):
        cell = layout.cell(name)
        return 0 if cell is None else sum(1 for inst in top.each_inst() if inst.cell_index == cell.cell_index())

    # Slices
    slice_cell = layout.cell("depth_slice")
    if slice_cell is None:
        fail("no depth_slice cell in the top GDS")
    else:
        if slice_cell.bbox().empty():
            fail("depth_slice is empty in the top GDS")
        else:
            shapes = sum(slice_cell.shapes(layer).size() for layer in layout.layer_indexes())
            passed(f"depth_slice holds {shapes} shapes and {slice_cell.child_instances()} cell instances, "
                   f"bbox {slice_cell.dbbox()} um")
        if placements("depth_slice") != 4:
            fail(f"depth_slice is placed {placements('depth_slice')} times in the top, expected 4")
        lacking, duplicated, widened = compare_cells(slice_cell, block.top_cells()[0])
        if lacking:
            fail(f"depth_slice in the top GDS lacks content of {Path(arguments.slice_gds).name} in {len(lacking)} cells: "
                 f"{', '.join(lacking[:5])}")
        else:
            passed(f"depth_slice in the top GDS holds all of {Path(arguments.slice_gds).name}")
        if duplicated:
            print(f"note: {len(duplicated)} library cells that both levels use hold their shapes twice in the top GDS")
        if widened:
            print(f"note: cells that both levels define differently under one name, merged: {', '.join(widened)}")

    # Sensor
    sensor = layout.cell("thermal_droop_sensor")
    if sensor is None:
        fail("no thermal_droop_sensor cell in the top GDS")
    else:
        if not sensor.bbox().empty():
            fail("thermal_droop_sensor has content, expected a black box")
        else:
            passed("thermal_droop_sensor is an empty cell, a black box with its LEF alone")
        if placements("thermal_droop_sensor") != 1:
            fail(f"thermal_droop_sensor is placed {placements('thermal_droop_sensor')} times in the top, expected 1")

    # Only the sensor and the kit's SRAM abstracts may be empty.
    empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
    allowed = [name for name in empty if name == "thermal_droop_sensor" or name.startswith("fakeregfile_")]
    for name in sorted(set(empty) - set(allowed) - {"depth_slice"}):
        fail(f"{name} is empty in the top GDS")
    print(f"note: empty cells {', '.join(allowed)}")


def cell_content(cell):
    """Counts of the cell's own shapes by layer and of its placements by child name."""
    layout = cell.layout()
    content = Counter()
    for layer in layout.layer_indexes():
        info = str(layout.get_info(layer))
        for shape in cell.shapes(layer).each():
            content[f"{info} {shape}"] += 1
    for inst in cell.each_inst():
        content[f"{inst.cell.name} {inst.cplx_trans} {inst.na} {inst.nb} {inst.a} {inst.b}"] += 1
    return content


def compare_cells(cell, other):
    """Cells of the slice tree whose content the top GDS lacks, and the cells that the merge changed.

    The slice cell itself must match exactly. Its child cells are merged by name
    with the top's own, so a library cell may hold its shapes twice, and a via
    cell that both levels generated under one name holds both shapes.
    """
    lacking = []
    if cell_content(cell) != cell_content(other):
        lacking.append(cell.name)
    layout, other_layout = cell.layout(), other.layout()
    duplicated, widened = [], []
    for index in other.called_cells():
        child = other_layout.cell(index)
        mine = layout.cell(child.name)
        if mine is None:
            lacking.append(child.name)
            continue
        theirs, ours = cell_content(child), cell_content(mine)
        if set(theirs) - set(ours):
            lacking.append(child.name)
        elif set(ours) - set(theirs):
            widened.append(child.name)
        elif theirs != ours:
            duplicated.append(child.name)
    return lacking, duplicated, widened


# NETLIST PORTS
def netlist_ports(path, design):
    text = Path(path).read_text()
    match = re.search(rf"^module\s+{re.escape(design)}\b(.*?)^endmodule", text, re.S | re.M)
    if not match:
        sys.exit(f"check_handoff: no module {design} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", match.group(1), re.M):
        for name in (word.strip() for word in names.split(",")):
            if msb == "":
                ports[name] = direction
                continue
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# LEF
def check_lef(arguments):
    scope = apply_case(arguments.case, {"text": Path(arguments.lef).read_text()})
    text = scope["text"]
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M)
    if not macro or macro.group(1) != arguments.design:
        fail(f"{arguments.lef} has no MACRO {arguments.design}")
        return
    body = macro.group(2)
    if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M) or not re.search(r"^\s*SIZE\s+[\d.]+\s+BY\s+[\d.]+\s*;", body, re.M):
        fail("the macro has no CLASS BLOCK or no SIZE")

    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        use = re.search(r"\bUSE\s+(\w+)\s*;", pin_body)
        layers = set(re.findall(r"\bLAYER\s+(\S+)\s*;", pin_body))
        rects = len(re.findall(r"\bRECT\b", pin_body))
        pins[name] = (use.group(1) if use else "SIGNAL", layers, rects)
    obstructions = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", body, re.S | re.M)
    obstructed = sorted(set(re.findall(r"\bLAYER\s+(\S+)\s*;", obstructions.group(1)))) if obstructions else []
    if not obstructed:
        fail("the macro has no obstructions")

    for supply in arguments.supplies:
        use, layers, rects = pins.get(supply, (None, set(), 0))
        if use not in ("POWER", "GROUND") or rects == 0:
            fail(f"supply pin {supply} is missing or has no shape")
        else:
            passed(f"supply pin {supply}, USE {use}, {rects} shapes on {' '.join(sorted(layers))}")
    extra = [name for name, (use, layers, rects) in pins.items() if use in ("POWER", "GROUND") and name not in arguments.supplies]
    if extra:
        fail(f"supply pins {extra} are not expected")

    ports = netlist_ports(arguments.netlist, arguments.design)
    signals = {name for name, (use, layers, rects) in pins.items() if use not in ("POWER", "GROUND")}
    missing = sorted(set(ports) - signals)
    unknown = sorted(signals - set(ports))
    shapeless = sorted(name for name in signals if pins[name][2] == 0)
    if missing or unknown or shapeless:
        fail(f"LEF pins against the netlist: {len(missing)} missing {missing[:3]}, {len(unknown)} unknown {unknown[:3]}, "
             f"{len(shapeless)} without a shape {shapeless[:3]}")
    else:
        layers = sorted({layer for name in signals for layer in pins[name][1]})
        passed(f"{len(signals)} signal pins match the netlist ports, on {' '.join(layers)}")
    print(f"note: obstructions on {' '.join(obstructed)}")


# LIBERTY
def check_lib(arguments):
    ports = netlist_ports(arguments.netlist, arguments.design)
    texts = apply_case(arguments.case, {"texts": {path: Path(path).read_text() for path in arguments.libs}})["texts"]
    clock_to_output = {}
    for path, text in texts.items():
        name = Path(path).name
        cell = re.search(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
        if not cell or cell.group(1) != arguments.design:
            fail(f"{name} has no cell {arguments.design}")
            continue
        pins = {}
        for pin, pin_body in re.findall(r'^\s*pin\("([^"]+)"\)\s*\{(.*?)(?=^\s*(?:pin|bus)\(|\Z)', text, re.S | re.M):
            pins[pin] = set(re.findall(r"timing_type\s*:\s*(\w+)", pin_body))
        missing = sorted(set(ports) - set(pins))
        supplies = sorted(set(pins) - set(ports))
        if missing or supplies != sorted(arguments.supplies.split(",")):
            fail(f"{name}: pins against the netlist: {len(missing)} missing {missing[:3]}, supplies {supplies}")
            continue
        passed(f"{name}: {len(pins)} pins match the netlist and the supplies")

        inputs = [pin for pin in ports if ports[pin] == "input" and "max_clock_tree_path" not in pins[pin]]
        outputs = [pin for pin in ports if ports[pin] == "output"]
        unchecked = sorted(pin for pin in inputs if not pins[pin] & {"setup_rising", "setup_falling", "recovery_rising"})
        unlaunched = sorted(pin for pin in outputs if not pins[pin] & {"rising_edge", "falling_edge", "combinational"})
        print(f"note: {name}: {len(unchecked)} of {len(inputs)} data inputs without a setup check "
              f"({', '.join(compact(unchecked))}), {len(unlaunched)} of {len(outputs)} outputs without an arc "
              f"({', '.join(compact(unlaunched))})")

        corner = re.search(r"_(ss|tt|ff)\.lib$", name)
        delays = [float(value) for value in re.findall(
            r'timing_type\s*:\s*rising_edge\s*;\s*cell_rise\(\w+\)\s*\{\s*index_1\([^)]*\);\s*values\("([-\d.]+)', text)]
        if corner and delays:
            clock_to_output[corner.group(1)] = sum(delays) / len(delays)

    # A view written in a session with several corners loaded gets the slow
    # clock-to-output, so the three views must fall from SS to FF.
    if len(clock_to_output) == 3:
        figures = ", ".join(f"{corner.upper()} {clock_to_output[corner]:.1f} ps" for corner in ("ss", "tt", "ff"))
        if clock_to_output["ss"] > clock_to_output["tt"] > clock_to_output["ff"]:
            passed(f"mean clock-to-output falls from SS to FF: {figures}")
        else:
            fail(f"mean clock-to-output does not fall from SS to FF: {figures}")
    elif len(arguments.libs) == 3:
        fail(f"clock-to-output not found at every corner: {sorted(clock_to_output)}")


def compact(names):
    """Bus bits folded into NAME[*] with their count."""
    groups = {}
    for name in names:
        groups.setdefault(re.sub(r"\[\d+\]$", "[*]", name), []).append(name)
    return [key if len(bits) == 1 else f"{key} x{len(bits)}" for key, bits in sorted(groups.items())]


# FILES AND MANIFEST
def check_files(arguments):
    rows = [line.split("\t") for line in Path(arguments.list).read_text().splitlines() if line.strip()]
    scope = apply_case(arguments.case, {"rows": rows})
    folder = Path(arguments.folder)
    written = []
    for row in scope["rows"]:
        if len(row) != 4:
            fail(f"file list row not understood: {row}")
            continue
        name, level, kind, condition = row
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{name} is missing or empty")
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        written.append([name, level, kind, condition, str(path.stat().st_size), digest, arguments.run, arguments.commit])
    if failures:
        return
    with open(folder / "MANIFEST.tsv", "w") as output:
        output.write("\t".join(["file", "level", "view", "corner_or_mode", "bytes", "sha256", "run", "commit"]) + "\n")
        for row in written:
            output.write("\t".join(row) + "\n")
    passed(f"{len(written)} files present and not empty, listed in {folder / 'MANIFEST.tsv'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--case", help="bad input applied before the checks; its '# expect:' line names the failure")
    commands = parser.add_subparsers(dest="command", required=True)
    gds = commands.add_parser("gds")
    gds.add_argument("gds")
    gds.add_argument("slice_gds")
    gds.add_argument("--design", default="depth_arbiter")
    lef = commands.add_parser("lef")
    lef.add_argument("lef")
    lef.add_argument("netlist")
    lef.add_argument("design")
    lef.add_argument("supplies", nargs="+")
    lib = commands.add_parser("lib")
    lib.add_argument("netlist")
    lib.add_argument("design")
    lib.add_argument("--supplies", required=True, help="comma separated")
    lib.add_argument("libs", nargs="+")
    files = commands.add_parser("files")
    files.add_argument("folder")
    files.add_argument("list", help="expected files, one a line: name, level, view, corner or mode, tab separated")
    files.add_argument("--run", required=True)
    files.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    {"gds": check_gds, "lef": check_lef, "lib": check_lib, "files": check_files}[arguments.command](arguments)
    print(f"{len(failures)} failures")

    if arguments.case:
        expect = re.search(r"^# expect: (.*)$", Path(arguments.case).read_text(), re.M)
        name = Path(arguments.case).name
        if expect and any(text.startswith(expect.group(1)) for text in failures):
            print(f"{name}: the check failed as expected")
            sys.exit(0)
        print(f"{name}: the check did not fail with '{expect.group(1) if expect else ''}'")
        sys.exit(1)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
