#!/usr/bin/env python3
"""The block's LEF abstract against the final DEF and the pin plan in flow/pins.tcl."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_layers import LAYER_NAME, POINT, above, read_tech_lef  # noqa: E402

SUPPLY_USES = ("POWER", "GROUND")


def parse_lef(path):
    """Macros with their size, pins (direction, use, shapes by layer, vias) and obstruction layers."""
    macros = {}
    macro = None
    pin = None
    layer = None
    in_obs = False
    problems = []
    with open(path, encoding="utf-8") as lef:
        for number, raw in enumerate(lef, 1):
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            if macro is None:
                if head == "MACRO":
                    macro = {"name": words[1], "size": None, "class": None, "pins": [], "obs": set(), "obs_vias": []}
                    macros.setdefault(words[1], []).append(macro)
                continue
            if head == "END" and len(words) > 1 and words[1] == macro["name"] and pin is None and not in_obs:
                macro = None
                continue
            if pin is not None:
                if head == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
                elif head == "DIRECTION":
                    pin["direction"] = words[1]
                elif head == "USE":
                    pin["use"] = words[1]
                elif head == "LAYER":
                    layer = words[1]
                    pin["layers"].add(layer)
                elif head == "RECT":
                    values = [float(word) for word in words[1:5]]
                    pin["rects"].append((layer, tuple(values)))
                elif head == "VIA":
                    pin["vias"].append(words[-2] if words[-1] == ";" else words[-1])
                elif head in ("PORT", "END", "SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                    pass
                elif head in ("POLYGON", "PATH"):
                    problems.append(f"{path}:{number}: pin {pin['name']} has a {head}, which this check does not read")
                continue
            if in_obs:
                if head == "END":
                    in_obs = False
                elif head == "LAYER":
                    macro["obs"].add(words[1])
                elif head == "VIA":
                    macro["obs_vias"].append(words[-2] if words[-1] == ";" else words[-1])
                continue
            if head == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif head == "CLASS":
                macro["class"] = words[1]
            elif head == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "layers": set(), "rects": [], "vias": []}
                macro["pins"].append(pin)
            elif head == "OBS":
                in_obs = True
    return macros, problems


def parse_def(path):
    """Die area, pins (net, direction, use, shapes in microns) and the special nets' stripes."""
    units = None
    die = None
    section = None
    statement = []
    pins = {}
    stripes = {}

    def points(text):
        found = []
        last = [None, None]
        for x, y in POINT.findall(text):
            last = [last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)]
            found.append(tuple(last))
        return found

    def finish(words):
        if not words:
            return
        text = " ".join(words)
        if section == "PINS" and words[0] == "-":
            name = words[1]
            direction = re.search(r"\+\s*DIRECTION\s+(\w+)", text)
            use = re.search(r"\+\s*USE\s+(\w+)", text)
            shapes = []
            for port in re.split(r"\+\s*PORT\b", text)[1:] or [text]:
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
                if place is None:
                    raise ValueError(f"{path}: pin {name} has a port with no placement")
                x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
                if orient != "N":
                    raise ValueError(f"{path}: pin {name} is placed {orient}; only N is read")
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+\s*LAYER\s+(\S+)(?:\s+\+\s*\w+\s+\S+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                    box = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
                    shapes.append((layer, tuple(value / units for value in box)))
            if name in pins:
                raise ValueError(f"{path}: pin {name} is listed twice")
            pins[name] = {"direction": direction.group(1) if direction else None,
                          "use": use.group(1) if use else "SIGNAL", "rects": shapes}
        elif section == "SPECIALNETS" and words[0] == "-":
            net = words[1]
            for chunk in re.split(r"\+\s*ROUTED|\+\s*FIXED|\+\s*COVER|\bNEW\b", text)[1:]:
                parts = chunk.split()
                if len(parts) < 2 or not parts[1].isdigit():
                    continue
                layer, width = parts[0], int(parts[1])
                path_points = points(chunk)
                if "STRIPE" not in chunk or len(path_points) != 2:
                    continue
                (x1, y1), (x2, y2) = path_points
                half = width / 2
                if x1 == x2:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                elif y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    continue
                stripes.setdefault((net, layer), []).append(tuple(value / units for value in box))

    with open(path, encoding="utf-8") as handle:
        for raw in handle:
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.split()
            if section is None:
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] == "DIEAREA":
                    corners = points(line)
                    if len(corners) != 2:
                        raise ValueError(f"{path}: DIEAREA is not a rectangle")
                    die = corners
                elif words[0] in ("PINS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                finish(statement)
                statement = []
                section = None
                continue
            statement.extend(words)
            if line.endswith(";"):
                finish(statement)
                statement = []
    if units is None or die is None or not pins:
        raise ValueError(f"{path} has no UNITS, DIEAREA or PINS")
    (x1, y1), (x2, y2) = die
    return (x1 / units, y1 / units, x2 / units, y2 / units), pins, stripes


def parse_pin_plan(path):
    """Edge, layer and span of each port group in the pin script."""
    text = Path(path).read_text().replace("\\\n", " ")
    layers = re.search(r"place_pins\s+-hor_layers\s+(\S+)\s+-ver_layers\s+(\S+)", text)
    if layers is None:
        raise ValueError(f"{path}: no place_pins -hor_layers ... -ver_layers ... line")
    horizontal, vertical = layers.groups()
    rules = []
    for line in text.splitlines():
        if "set_io_pin_constraint" in line.split("#")[0]:
            region = re.search(r"-region\s+(left|right|top|bottom):\[span\s+([0-9.]+)\s+([0-9.]+)\s+\$\w+\]", line)
            names = re.search(r"-pin_names\s+\[concat\s+(.*)\]\s*$", line.strip())
            if region is None or names is None:
                raise ValueError(f"{path}: unread pin constraint: {line.strip()}")
            side, low, high = region.group(1), float(region.group(2)), float(region.group(3))
            patterns = re.findall(r"\[port_names\s+(\S+)\]|(\S+)", names.group(1))
            rules.append({"side": side, "span": (low, high),
                          "layer": horizontal if side in ("left", "right") else vertical,
                          "patterns": [pattern or name for pattern, name in patterns]})
        elif re.match(r"\s*place_pin\s", line):
            name = re.search(r"-pin_name\s+(\S+)", line)
            layer = re.search(r"-layer\s+(\S+)", line)
            location = re.search(r"-location\s+\[list\s+(\S+)\s+(\S+)\]", line)
            if not (name and layer and location):
                raise ValueError(f"{path}: unread place_pin: {line.strip()}")
            rules.append({"side": None, "span": None, "layer": layer.group(1), "patterns": [name.group(1)],
                          "location": location.groups()})
    if not rules:
        raise ValueError(f"{path}: no pin constraints found")
    return rules


def touching_side(box, die):
    """The die edge or edges that a shape lies on."""
    x1, y1, x2, y2 = box
    sides = []
    if abs(x1 - die[0]) < 1e-6:
        sides.append("left")
    if abs(x2 - die[2]) < 1e-6:
        sides.append("right")
    if abs(y1 - die[1]) < 1e-6:
        sides.append("bottom")
    if abs(y2 - die[3]) < 1e-6:
        sides.append("top")
    return sides


def inside(box, outer, slack=1e-6):
    return (box[0] >= outer[0] - slack and box[1] >= outer[1] - slack
            and box[2] <= outer[2] + slack and box[3] <= outer[3] + slack)


def same_box(first, second):
    return all(abs(a - b) < 1e-6 for a, b in zip(first, second))


def check(args):
    problems = []
    tech_layers, tech_vias = read_tech_lef(args.tech_lef)
    macros, lef_problems = parse_lef(args.lef)
    problems += lef_problems
    die, def_pins, stripes = parse_def(args.def_file)
    rules = parse_pin_plan(args.pins)

    if list(macros) != [args.macro] or len(macros[args.macro]) != 1:
        problems.append(f"the abstract should hold exactly one MACRO {args.macro}, found {sorted(macros)}")
        if args.macro not in macros:
            return problems, {}
    macro = macros[args.macro][0]
    if macro["class"] != "BLOCK":
        problems.append(f"CLASS is {macro['class']}, not BLOCK")

    # Size against the die
    width, height = die[2] - die[0], die[3] - die[1]
    if macro["size"] is None or not same_box(macro["size"], (width, height)):
        problems.append(f"SIZE {macro['size']} differs from the die {width:g} x {height:g} um")

    # Layers
    def layer_problem(where, layer):
        if layer not in tech_layers and not LAYER_NAME.match(layer):
            return f"{where} on {layer}, which the technology LEF does not define"
        if above(layer, args.top_metal):
            return f"{where} on {layer}, above M{args.top_metal}"
        return None

    for pin in macro["pins"]:
        for layer in sorted(pin["layers"]):
            found = layer_problem(f"pin {pin['name']}", layer)
            if found:
                problems.append(found)
        for via in pin["vias"]:
            for layer in sorted(tech_vias.get(via, {f"unknown via {via}"})):
                found = layer_problem(f"pin {pin['name']} via {via}", layer)
                if found:
                    problems.append(found)
    for layer in sorted(macro["obs"]):
        found = layer_problem("obstruction", layer)
        if found:
            problems.append(found)
    for via in macro["obs_vias"]:
        for layer in sorted(tech_vias.get(via, {f"unknown via {via}"})):
            found = layer_problem(f"obstruction via {via}", layer)
            if found:
                problems.append(found)

    # Every port exactly once
    counts = {}
    for pin in macro["pins"]:
        counts[pin["name"]] = counts.get(pin["name"], 0) + 1
    for name, count in sorted(counts.items()):
        if count > 1:
            problems.append(f"pin {name} appears {count} times")
    lef_pins = {pin["name"]: pin for pin in macro["pins"]}
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"port {name} of the DEF is missing from the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"pin {name} of the abstract is no port of the DEF")

    # Signal pins: shapes, edge, layer and span of the pin plan
    placed = {"signal": 0, "supply": 0}
    for name in sorted(set(lef_pins) & set(def_pins)):
        pin, port = lef_pins[name], def_pins[name]
        if pin["direction"] != port["direction"]:
            problems.append(f"pin {name} is {pin['direction']} in the abstract and {port['direction']} in the DEF")
        if pin["use"] != port["use"]:
            problems.append(f"pin {name} has USE {pin['use']} in the abstract and {port['use']} in the DEF")
        if port["use"] in SUPPLY_USES:
            continue
        lef_shapes = sorted(pin["rects"])
        def_shapes = sorted(port["rects"])
        if len(lef_shapes) != len(def_shapes) or not all(
                a[0] == b[0] and same_box(a[1], b[1]) for a, b in zip(lef_shapes, def_shapes)):
            problems.append(f"pin {name}: abstract shapes {lef_shapes} differ from the DEF's {def_shapes}")
        matching = [rule for rule in rules if any(fnmatch.fnmatchcase(name, pattern) for pattern in rule["patterns"])]
        if len(matching) != 1:
            problems.append(f"pin {name} matches {len(matching)} rules of the pin plan")
            continue
        rule = matching[0]
        if not lef_shapes:
            problems.append(f"pin {name} has no shape")
            continue
        for layer, box in lef_shapes:
            if layer != rule["layer"]:
                problems.append(f"pin {name} is on {layer}, and the pin plan puts it on {rule['layer']}")
            sides = touching_side(box, die)
            side = rule["side"]
            if side is None:
                # A pin placed by location goes on the edge nearest that location.
                x, y = rule["location"]
                if re.fullmatch(r"-?[0-9.]+", y):
                    y = float(y)
                    side = "bottom" if y - die[1] <= die[3] - y else "top"
                elif re.fullmatch(r"-?[0-9.]+", x):
                    x = float(x)
                    side = "left" if x - die[0] <= die[2] - x else "right"
                else:
                    problems.append(f"pin {name}: the pin plan's location {rule['location']} gives no edge")
                    continue
            if side not in sides:
                problems.append(f"pin {name} lies on {sides or 'no edge'}, and the pin plan puts it on the {side} edge")
                continue
            if rule["span"]:
                low, high = rule["span"]
                if side in ("left", "right"):
                    centre, length, start = (box[1] + box[3]) / 2, height, die[1]
                else:
                    centre, length, start = (box[0] + box[2]) / 2, width, die[0]
                position = (centre - start) / length
                if not low - 1e-9 <= position <= high + 1e-9:
                    problems.append(f"pin {name} sits at {position:.3f} of the {side} edge, outside the pin plan's {low} to {high}")
        placed["signal"] += 1

    # Supply pins on the M7 straps
    strap_layer = f"M{args.top_metal}"
    for name in sorted(set(lef_pins) & set(def_pins)):
        pin, port = lef_pins[name], def_pins[name]
        if port["use"] not in SUPPLY_USES:
            continue
        straps = stripes.get((name, strap_layer), [])
        if not straps:
            problems.append(f"supply {name} has no {strap_layer} stripe in the DEF's special nets")
            continue
        for layer, box in pin["rects"]:
            if layer != strap_layer:
                problems.append(f"supply pin {name} has a shape on {layer}, not {strap_layer}")
            elif not any(inside(box, strap) for strap in straps):
                problems.append(f"supply pin {name} shape {box} lies on no {strap_layer} strap of {name}")
        for strap in straps:
            if not any(layer == strap_layer and same_box(box, strap) for layer, box in pin["rects"]):
                problems.append(f"{strap_layer} strap {strap} of {name} is not a pin shape of the abstract")
        def_shapes = sorted(port["rects"])
        lef_shapes = sorted(pin["rects"])
        if len(lef_shapes) != len(def_shapes) or not all(
                a[0] == b[0] and same_box(a[1], b[1]) for a, b in zip(lef_shapes, def_shapes)):
            problems.append(f"supply pin {name}: abstract shapes differ from the DEF's pin shapes")
        placed["supply"] += 1
        print(f"supply {name}: {len(pin['rects'])} shapes on {len(straps)} {strap_layer} straps")

    summary = {"pins": len(macro["pins"]), "ports": len(def_pins), "size": macro["size"], "die": (width, height),
               "signal": placed["signal"], "supply": placed["supply"], "obs": sorted(macro["obs"]), "rules": len(rules)}
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pins", required=True, help="the floorplan's pin script (flow/pins.tcl)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--macro", default="elara_adi")
    parser.add_argument("--top-metal", type=int, default=7)
    args = parser.parse_args()
    try:
        problems, summary = check(args)
    except (OSError, ValueError) as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1
    if summary:
        print(f"abstract {args.lef}: {summary['pins']} pins, DEF {summary['ports']} ports, "
              f"SIZE {summary['size']}, die {summary['die'][0]:g} x {summary['die'][1]:g} um, "
              f"{summary['rules']} pin-plan rules")
        print(f"compared: {summary['signal']} signal pins with the DEF and the pin plan, "
              f"{summary['supply']} supply pins on M{args.top_metal} straps, obstruction layers {summary['obs']}")
    for problem in problems[:60]:
        print(problem)
    if len(problems) > 60:
        print(f"... {len(problems) - 60} more")
    if problems:
        print(f"ABSTRACT FAIL: {len(problems)} problems")
        return 1
    print("ABSTRACT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
