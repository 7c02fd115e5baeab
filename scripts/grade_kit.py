#!/usr/bin/env python3
# Graded kit views

import argparse
import os
import re
import sys
from pathlib import Path

DATA_SLEW_NS = 0.75
CLOCK_SLEW_NS = 0.5
SRAM_PIN_SLEW_NS = 0.04
SRAM_ANTENNA_GATE_AREA = "0.06"

CELL_CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
SRAM_MACROS = [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8",
]

GROUP_OPEN = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
SIMPLE_ATTRIBUTE = re.compile(r'^(\s*)(\w+)\s*:\s*"?([^";]*?)"?\s*;\s*$')


class KitError(Exception):
    pass


class Group:
    def __init__(self, kind, name, parent):
        self.kind = kind
        self.name = name
        self.parent = parent
        self.children = []
        self.attributes = {}


def strip_comments(line, in_comment):
    text = ""
    position = 0
    while position < len(line):
        if in_comment:
            end = line.find("*/", position)
            if end < 0:
                return text, True
            position = end + 2
            in_comment = False
        else:
            start = line.find("/*", position)
            if start < 0:
                text += line[position:]
                break
            text += line[position:start]
            position = start + 2
            in_comment = True
    return text, in_comment


def brace_count(text):
    opened = closed = 0
    quoted = False
    for character in text:
        if character == '"':
            quoted = not quoted
        elif not quoted and character == "{":
            opened += 1
        elif not quoted and character == "}":
            closed += 1
    return opened, closed


def parse_liberty(lines, path):
    root = Group("file", "", None)
    current = root
    in_comment = False
    for number, line in enumerate(lines):
        text, in_comment = strip_comments(line, in_comment)
        opened, closed = brace_count(text)
        match = GROUP_OPEN.match(text)
        if opened and match:
            group = Group(match.group(1), match.group(2), current)
            current.children.append(group)
            current = group
            opened -= 1
        elif opened:
            group = Group("?", "", current)
            current.children.append(group)
            current = group
            opened -= 1
        attribute = SIMPLE_ATTRIBUTE.match(text)
        if attribute and not match:
            current.attributes.setdefault(attribute.group(2), []).append(
                (number, attribute.group(3)))
        if opened:
            raise KitError(f"{path}:{number + 1}: more than one group opens on a line")
        for _ in range(closed):
            if current is root:
                raise KitError(f"{path}:{number + 1}: unbalanced brace")
            current = current.parent
    if current is not root:
        raise KitError(f"{path}: group '{current.kind}' is not closed")
    libraries = [group for group in root.children if group.kind == "library"]
    if len(libraries) != 1:
        raise KitError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


def walk(group):
    yield group
    for child in group.children:
        yield from walk(child)


def require_attribute(group, name, path):
    if name not in group.attributes:
        raise KitError(f"{path}: {group.kind} {group.name} has no {name}")
    return group.attributes[name][0]


def set_value(lines, number, name, value):
    indent = re.match(r"^(\s*)", lines[number]).group(1)
    lines[number] = f"{indent}{name} : {value:.10f};"


def is_clock_pin(pin):
    for flag in ("clock", "clock_gate_clock_pin", "clock_gate_out_pin"):
        values = [value for _, value in pin.attributes.get(flag, [])]
        if "true" in values:
            return True
    return False


def read_lines(path):
    if not path.is_file():
        raise KitError(f"{path}: not found")
    return path.read_text().split("\n")


def write_lines(path, lines):
    partial = path.with_suffix(path.suffix + ".partial")
    partial.write_text("\n".join(lines))
    os.replace(partial, path)


def check_time_unit(library, path):
    _, unit = require_attribute(library, "time_unit", path)
    if unit.replace(" ", "") != "1ns":
        raise KitError(f"{path}: time unit is {unit}, the limits are in ns")


def grade_cells(source, target):
    lines = read_lines(source)
    library = parse_liberty(lines, source)
    check_time_unit(library, source)

    # Cap the library default used by output pins without their own limit
    number, value = require_attribute(library, "default_max_transition", source)
    default_before = float(value)
    if default_before > DATA_SLEW_NS:
        set_value(lines, number, "default_max_transition", DATA_SLEW_NS)

    # Cap every pin limit, tighter on clock pins
    capped = {"data": 0, "clock": 0}
    kept = 0
    limited_pins = 0
    cells = [group for group in library.children if group.kind == "cell"]
    if not cells:
        raise KitError(f"{source}: no cell groups")
    for cell in cells:
        for pin in walk(cell):
            if pin.kind != "pin" or "max_transition" not in pin.attributes:
                continue
            limited_pins += 1
            kind = "clock" if is_clock_pin(pin) else "data"
            cap = CLOCK_SLEW_NS if kind == "clock" else DATA_SLEW_NS
            for number, value in pin.attributes["max_transition"]:
                if float(value) > cap:
                    set_value(lines, number, "max_transition", cap)
                    capped[kind] += 1
                else:
                    kept += 1
    if limited_pins == 0:
        raise KitError(f"{source}: no pin carries max_transition")

    write_lines(target, lines)
    print(f"  {target.name}: default_max_transition {default_before:g} -> "
          f"{min(default_before, DATA_SLEW_NS):g} ns, {capped['data']} data pins capped at "
          f"{DATA_SLEW_NS:g} ns, {capped['clock']} clock pins capped at {CLOCK_SLEW_NS:g} ns, "
          f"{kept} already within, {len(cells)} cells")


def grade_sram_liberty(source, target):
    lines = read_lines(source)
    library = parse_liberty(lines, source)
    check_time_unit(library, source)

    # Drop the pin slew limit that no driver meets, keeping every other limit
    removed = []
    for group in walk(library):
        if group.kind not in ("pin", "bus"):
            continue
        for number, value in group.attributes.get("max_transition", []):
            if abs(float(value) - SRAM_PIN_SLEW_NS) < 1e-9:
                lines[number] = None
                removed.append(group.name)
    if not removed:
        raise KitError(f"{source}: no {SRAM_PIN_SLEW_NS} ns pin limit found")

    write_lines(target, [line for line in lines if line is not None])
    print(f"  {target.name}: removed the {SRAM_PIN_SLEW_NS:g} ns limit on "
          f"{', '.join(removed)}")
    return removed


def grade_sram_lef(source, target, macro):
    lines = read_lines(source)
    if not any(re.match(rf"^\s*MACRO\s+{macro}\s*$", line) for line in lines):
        raise KitError(f"{source}: MACRO {macro} not found")

    # Give each input pin the gate area that the antenna repair needs
    graded = []
    already = 0
    output = []
    pin = None
    for line in lines:
        output.append(line)
        match = re.match(r"^\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
            continue
        if pin and re.match(r"^\s*ANTENNAGATEAREA\b", line):
            already += 1
        if pin and re.match(r"^\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"^(\s*)", line).group(1)
            output.append(f"{indent}ANTENNAGATEAREA {SRAM_ANTENNA_GATE_AREA} ;")
            graded.append(pin)
        if pin and re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
            pin = None
    if already:
        raise KitError(f"{source}: {already} pins already carry ANTENNAGATEAREA")
    if not graded:
        raise KitError(f"{source}: no input pins found")

    write_lines(target, output)
    print(f"  {target.name}: ANTENNAGATEAREA {SRAM_ANTENNA_GATE_AREA} on {len(graded)} input pins")


def main():
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser(description="Apply the grade rules to a run-time copy of the kit.")
    parser.add_argument("--out", required=True, type=Path, help="folder for the graded copies")
    parser.add_argument("--pdk-root", type=Path, default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")))
    parser.add_argument("--pdk", default=os.environ.get("PDK", "sky130A"))
    arguments = parser.parse_args()

    reference = arguments.pdk_root / arguments.pdk / "libs.ref"
    cell_libraries = reference / "sky130_fd_sc_hd" / "lib"
    sram_views = reference / "sky130_sram_macros"
    lib_folder = arguments.out / "lib"
    lef_folder = arguments.out / "lef"
    lib_folder.mkdir(parents=True, exist_ok=True)
    lef_folder.mkdir(parents=True, exist_ok=True)

    try:
        # Grade the standard cells at the three sign-off corners
        print(f"grade_kit: standard cells from {cell_libraries}")
        for corner in CELL_CORNERS:
            name = f"sky130_fd_sc_hd__{corner}.lib"
            grade_cells(cell_libraries / name, lib_folder / name)

        # Grade the SRAM views, whose timing exists at the typical corner only
        print(f"grade_kit: SRAM macros from {sram_views}")
        for macro in SRAM_MACROS:
            name = f"{macro}_TT_1p8V_25C.lib"
            grade_sram_liberty(sram_views / "lib" / name, lib_folder / name)
            grade_sram_lef(sram_views / "lef" / f"{macro}.lef", lef_folder / f"{macro}.lef", macro)
    except (KitError, ValueError) as error:
        print(f"grade_kit: error: {error}", file=sys.stderr)
        return 1

    print(f"grade_kit: graded views written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
