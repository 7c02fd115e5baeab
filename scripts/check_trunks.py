#!/usr/bin/env python3
# Trunk rule of the clk_l2 tree

import argparse
import sys
from collections import defaultdict

TRUNK_LAYERS = ("met3", "met4")
WIDTH_FACTOR = 2.0
SPACING_FACTOR = 2.0


class CheckError(Exception):
    pass


def read_lef(path, layers, masters):
    layer = None
    master = None
    pin = None
    in_table = False
    for line in open(path):
        words = line.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "END":
            name = words[1] if len(words) > 1 else None
            if pin is not None and name == pin["name"]:
                pin = None
            elif master is not None and name == master["name"]:
                master = None
            elif layer is not None and name == layer["name"]:
                layer = None
            continue
        if keyword == "MACRO":
            master = masters.setdefault(words[1], {"name": words[1], "class": None,
                                                   "size": (0.0, 0.0), "pins": {}})
            continue
        if master is not None:
            if keyword == "CLASS" and pin is None:
                master["class"] = words[1]
            elif keyword == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
                master["pins"][words[1]] = pin
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1]
            continue
        if keyword == "LAYER":
            layer = layers.setdefault(words[1], {"name": words[1], "width": None, "spacing": None})
            in_table = False
            continue
        if layer is None:
            continue
        if keyword == "SPACINGTABLE":
            in_table = True
        elif in_table and keyword == "WIDTH" and len(words) >= 3:
            # First row of the parallel run table: the spacing of the narrowest wires
            if layer["spacing"] is None:
                layer["spacing"] = float(words[2])
            if ";" in words:
                in_table = False
        elif keyword == "WIDTH" and layer["width"] is None:
            layer["width"] = float(words[1])
        elif keyword == "SPACING" and layer["spacing"] is None:
            layer["spacing"] = float(words[1])


def clock_cell(master):
    """A buffer, an inverter or a clock gate passes the clock on to the next net."""
    if master["class"] == "BLOCK":
        return False
    signals = [pin for pin in master["pins"].values() if pin["use"] in ("SIGNAL", "CLOCK")]
    inputs = [pin for pin in signals if pin["direction"] == "INPUT"]
    outputs = [pin for pin in signals if pin["direction"] == "OUTPUT"]
    if len(outputs) != 1:
        return False
    return len(inputs) == 1 or outputs[0]["name"] == "GCLK"


def def_statements(path):
    """Yield (section, words) for each statement of a DEF file."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0]
            if not line.strip():
                continue
            # Section ends carry no semicolon
            words = line.split()
            if words[0] == "END" and not buffer:
                if len(words) > 1 and words[1] == section:
                    section = None
                yield section, words
                continue
            for word in line.split():
                if word == ";":
                    if buffer:
                        yield section, buffer
                        if section is None and buffer[0] in (
                                "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "NONDEFAULTRULES", "VIAS"):
                            section = buffer[0]
                    buffer = []
                elif word.endswith(";") and not word.startswith("("):
                    buffer.append(word[:-1])
                    yield section, buffer
                    buffer = []
                else:
                    buffer.append(word)
    if buffer:
        yield section, buffer


def parse_rule(words):
    rule = {}
    name = words[1]
    at = 2
    while at < len(words):
        if words[at] == "+" and words[at + 1] == "LAYER":
            layer = words[at + 2]
            values = {}
            at += 3
            while at < len(words) and words[at] != "+":
                values[words[at]] = float(words[at + 1])
                at += 2
            rule[layer] = values
        else:
            at += 1
    return name, rule


def parse_net(words):
    """Name, connections, rule, use and the raw wiring words of one net."""
    name = words[1]
    connections = []
    at = 2
    while at < len(words) and words[at] == "(":
        connections.append((words[at + 1], words[at + 2]))
        at = words.index(")", at) + 1
    rule = None
    use = None
    wiring = []
    while at < len(words):
        if words[at] == "+" and at + 1 < len(words):
            key = words[at + 1]
            if key == "NONDEFAULTRULE":
                rule = words[at + 2]
                at += 3
                continue
            if key == "USE":
                use = words[at + 2]
                at += 3
                continue
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                end = at + 2
                while end < len(words) and not (words[end] == "+" and end + 1 < len(words)
                                                and words[end + 1] in ("NONDEFAULTRULE", "USE", "SOURCE",
                                                                      "WEIGHT", "PROPERTY", "SHIELDNET")):
                    end += 1
                wiring.extend(words[at + 1:end])
                at = end
                continue
        at += 1
    return name, connections, rule, use, wiring


def wire_paths(wiring):
    """Split wiring into paths of (layer, taper, points, patches)."""
    paths = []
    current = None
    at = 0
    while at < len(wiring):
        word = wiring[at]
        if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
            current = {"layer": wiring[at + 1], "taper": False, "points": [], "patches": []}
            paths.append(current)
            at += 2
            continue
        if word in ("TAPER",):
            current["taper"] = True
            at += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            if word == "TAPERRULE":
                current["taper"] = True
            at += 2
            continue
        if word == "RECT":
            # A patch is given relative to the last point
            x, y = current["points"][-1] if current["points"] else (0, 0)
            x0, y0, x1, y1 = (int(value) for value in wiring[at + 2:at + 6])
            current["patches"].append((x + x0, y + y0, x + x1, y + y1))
            at += 7
            continue
        if word == "VIRTUAL":
            at = wiring.index(")", at) + 1
            continue
        if word == "(":
            end = wiring.index(")", at)
            values = wiring[at + 1:end]
            previous = current["points"][-1] if current["points"] else (0, 0)
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            current["points"].append((x, y))
            at = end + 1
            continue
        at += 1
    return paths


def main():
    parser = argparse.ArgumentParser(description="Check the routing rule of the clock trunk nets.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--clock", default="clk_l2", help="clock port at the root of the tree")
    parser.add_argument("--access", type=float, default=2.72,
                        help="reach in um around a pin's cell within which a wire may leave the rule "
                             "to enter the pin (default one row)")
    parser.add_argument("--list", help="file that gets the names of the nets off the rule, one a line")
    arguments = parser.parse_args()

    try:
        layers = {}
        masters = {}
        for path in arguments.lef:
            read_lef(path, layers, masters)
        for name in TRUNK_LAYERS:
            if name not in layers or layers[name]["width"] is None or layers[name]["spacing"] is None:
                raise CheckError(f"layer {name} has no width or spacing in the LEF files")
            print(f"check_trunks: {name} default width {layers[name]['width']:g} um, "
                  f"spacing {layers[name]['spacing']:g} um")

        # Read the DEF
        dbu = 1000.0
        rules = {}
        components = {}
        pin_nets = {}
        pin_boxes = {}
        nets = {}
        pins_of_instance = defaultdict(dict)
        for section, words in def_statements(arguments.def_file):
            if section is None and words[0] == "UNITS":
                dbu = float(words[3])
            elif section == "NONDEFAULTRULES" and words[0] == "-":
                name, rule = parse_rule(words)
                rules[name] = rule
            elif section == "COMPONENTS" and words[0] == "-":
                if "(" not in words:
                    raise CheckError(f"component {words[1]} is not placed")
                at = words.index("(")
                components[words[1]] = (words[2], int(words[at + 1]), int(words[at + 2]), words[at + 4])
            elif section == "PINS" and words[0] == "-":
                pin_nets[words[1]] = words[words.index("NET") + 1]
                place = next((at for at, word in enumerate(words) if word in ("PLACED", "FIXED")), None)
                if "LAYER" in words and place is not None:
                    at = words.index("LAYER")
                    x0, y0, x1, y1 = (int(words[at + 3]), int(words[at + 4]),
                                      int(words[at + 7]), int(words[at + 8]))
                    if words[place + 5] in ("E", "W", "FE", "FW"):
                        x0, y0, x1, y1 = y0, x0, y1, x1
                    x, y = int(words[place + 2]), int(words[place + 3])
                    pin_boxes[words[1]] = (x + min(x0, x1), y + min(y0, y1), x + max(x0, x1), y + max(y0, y1))
            elif section == "NETS" and words[0] == "-":
                name, connections, rule, use, wiring = parse_net(words)
                nets[name] = {"connections": connections, "rule": rule, "use": use,
                              "wiring": wiring if use == "CLOCK" else []}
                for instance, pin in connections:
                    if instance != "PIN":
                        pins_of_instance[instance][pin] = name
        print(f"check_trunks: {arguments.def_file}: {len(components)} components, {len(nets)} nets")

        if arguments.clock not in pin_nets:
            raise CheckError(f"no pin {arguments.clock} in the DEF")

        # Walk the tree from the clock pin. A trunk net drives only buffers, inverters and clock
        # gates of the tree; a net that reaches the clock pin of a flop or a macro is a leaf net.
        frontier = [pin_nets[arguments.clock]]
        seen = set()
        trunk = []
        while frontier:
            name = frontier.pop()
            if name in seen or name not in nets:
                continue
            seen.add(name)
            drives_tree = False
            drives_sink = False
            for instance, pin in nets[name]["connections"]:
                if instance == "PIN" or instance not in components:
                    continue
                master = masters.get(components[instance][0])
                if master is None:
                    raise CheckError(f"master {components[instance][0]} of {instance} is in no LEF file")
                if master["pins"].get(pin, {}).get("direction") != "INPUT":
                    continue
                if not clock_cell(master):
                    drives_sink = True
                    continue
                drives_tree = True
                for other, net in pins_of_instance[instance].items():
                    if master["pins"].get(other, {}).get("direction") == "OUTPUT":
                        frontier.append(net)
            if drives_tree and not drives_sink:
                trunk.append(name)
        # Boxes of the cells and pins on each trunk net, where a wire may leave the rule to reach them
        reach = int(round(arguments.access * dbu))

        def access_boxes(net):
            boxes = []
            for instance, pin in nets[net]["connections"]:
                if instance == "PIN":
                    box = pin_boxes.get(pin)
                else:
                    master_name, x, y, orient = components[instance]
                    width, height = masters[master_name]["size"]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    box = (x, y, x + int(round(width * dbu)), y + int(round(height * dbu)))
                if box:
                    boxes.append((box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach))
            return boxes

        def inside(start, end, boxes):
            return any(box[0] <= min(start[0], end[0]) and max(start[0], end[0]) <= box[2]
                       and box[1] <= min(start[1], end[1]) and max(start[1], end[1]) <= box[3]
                       for box in boxes)

        # Check each trunk net's rule and wires
        failures = 0
        failed_nets = []
        segments = 0
        for net in sorted(trunk):
            problems = []
            rule_name = nets[net]["rule"]
            if rule_name is None:
                problems.append("no non-default rule")
            elif rule_name not in rules:
                problems.append(f"rule {rule_name} is not defined in the DEF")
            else:
                for layer in TRUNK_LAYERS:
                    values = rules[rule_name].get(layer, {})
                    width = values.get("WIDTH", 0) / dbu
                    spacing = values.get("SPACING", 0) / dbu
                    if width + 1e-6 < WIDTH_FACTOR * layers[layer]["width"]:
                        problems.append(f"rule {rule_name} gives {layer} a width of {width:g} um")
                    if spacing + 1e-6 < SPACING_FACTOR * layers[layer]["spacing"]:
                        problems.append(f"rule {rule_name} gives {layer} a spacing of {spacing:g} um")
            paths = wire_paths(nets[net]["wiring"])
            if not paths:
                problems.append("not routed")
            boxes = access_boxes(net)
            for path in paths:
                pieces = list(zip(path["points"], path["points"][1:]))
                pieces += [((patch[0], patch[1]), (patch[2], patch[3])) for patch in path["patches"]]
                for start, end in pieces:
                    if start == end:
                        continue
                    segments += 1
                    # The router writes a wire that could not keep the rule's width or spacing as
                    # tapered to the default width, so a taper also marks a spacing miss.
                    on_rule = path["layer"] in TRUNK_LAYERS and not path["taper"]
                    if on_rule or inside(start, end, boxes):
                        continue
                    kind = "tapered to the default width" if path["taper"] else "off met3 and met4"
                    problems.append(f"{path['layer']} segment ({start[0] / dbu:.3f}, {start[1] / dbu:.3f}) to "
                                    f"({end[0] / dbu:.3f}, {end[1] / dbu:.3f}) {kind}")
            if problems:
                failures += 1
                failed_nets.append(net.replace("\\", ""))
                for problem in problems:
                    print(f"check_trunks: fail  {net}: {problem}")

        print(f"check_trunks: {segments} segments on {len(trunk)} trunk nets, "
              f"{failures} nets off the rule")
        if arguments.list:
            with open(arguments.list, "w") as handle:
                handle.writelines(f"{net}\n" for net in failed_nets)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"check_trunks: error: {error}", file=sys.stderr)
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
