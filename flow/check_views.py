#!/usr/bin/env python3
"""The block's LEF abstract against the routed DEF: die, pins and obstruction layers."""
import argparse
import re
import sys

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

WIRE_KEYWORDS = {"TAPER": 0, "TAPERRULE": 1, "RECT": 0, "VIRTUAL": 0, "MASK": 1}
NET_OPTIONS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP"}


class Unparsed(Exception):
    pass


def lines_of(path):
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                yield number, line.strip()
    except OSError as error:
        raise Unparsed(f"cannot read {path}: {error.strerror}")


def fail(path, number, text):
    raise Unparsed(f"unparsed line {number} of {path}: {text[:100]}")


def read_tech(path):
    layers = {}
    vias = {}
    block = None
    name = None
    for number, text in lines_of(path):
        words = text.split()
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0].upper()
        if block is None and keyword in ("LAYER", "VIA", "VIARULE", "SITE", "SPACING", "PROPERTYDEFINITIONS", "UNITS"):
            block = keyword
            name = words[1] if len(words) > 1 and keyword != "UNITS" else keyword
            if block == "VIA":
                vias[name] = set()
            continue
        if block is None:
            continue
        if keyword == "END" and (len(words) == 1 and block in ("SPACING", "PROPERTYDEFINITIONS", "UNITS")
                                 or len(words) > 1 and words[1] == name):
            block = None
            continue
        if block == "LAYER" and keyword == "TYPE":
            layers[name] = words[1].rstrip(";").upper()
        if block == "VIA" and keyword == "LAYER":
            vias[name].add(words[1])
    routing = [layer for layer, kind in layers.items() if kind == "ROUTING"]
    if not routing or not vias:
        raise Unparsed(f"no routing layers or vias in {path}")
    return routing, vias


def read_lef(path, scale):
    macro = {"pins": {}, "obstructions": set(), "size": None, "origin": (0, 0)}
    state = "top"
    pin = None
    layer = None
    for number, text in lines_of(path):
        if not text or text.startswith("#"):
            continue
        words = text.rstrip(";").split()
        keyword = words[0]
        if state == "top":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "DATABASE") or text in ("UNITS", "END UNITS"):
                continue
            if keyword == "MACRO":
                macro["name"] = words[1]
                state = "macro"
                continue
            if text == "END LIBRARY":
                state = "end"
                continue
        elif state == "macro":
            if keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                macro["size"] = (round(float(words[1]) * scale), round(float(words[3]) * scale))
                continue
            if keyword == "ORIGIN":
                macro["origin"] = (round(float(words[1]) * scale), round(float(words[2]) * scale))
                continue
            if keyword == "PIN":
                pin = {"direction": None, "use": None, "shapes": set()}
                macro["pins"][words[1]] = pin
                state = "pin"
                continue
            if text == "OBS":
                state = "obs"
                continue
            if keyword == "END" and words[1:] == [macro["name"]]:
                state = "top"
                continue
        elif state in ("pin", "port"):
            if state == "pin":
                if keyword in ("DIRECTION", "USE"):
                    pin[keyword.lower()] = words[1]
                    continue
                if keyword.startswith("ANTENNA") or keyword == "SHAPE":
                    continue
                if text == "PORT":
                    state = "port"
                    continue
                if keyword == "END":
                    state = "macro"
                    continue
            else:
                if keyword == "LAYER":
                    layer = words[1]
                    continue
                if keyword == "RECT" and len(words) == 5:
                    x0, y0, x1, y1 = (round(float(value) * scale) for value in words[1:])
                    pin["shapes"].add((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                    continue
                if text == "END":
                    state = "pin"
                    continue
        elif state == "obs":
            if keyword == "LAYER":
                macro["obstructions"].add(words[1])
                continue
            if keyword in ("RECT", "POLYGON"):
                continue
            if text == "END":
                state = "macro"
                continue
        fail(path, number, text)
    if state != "end" or macro["size"] is None:
        raise Unparsed(f"{path} ends without a whole macro")
    return macro


def strip_groups(text):
    return re.sub(r"\([^()]*\)", " ", text).split()


def wire_layers(words, vias, path, number, text):
    found = set()
    index = 0
    while index < len(words):
        word = words[index]
        if word == ";":
            index += 1
        elif word == "+" and index + 2 <= len(words) and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
            index += 3
        elif word in WIRE_KEYWORDS:
            index += 1 + WIRE_KEYWORDS[word]
        elif word in vias:
            found |= vias[word]
            index += 1
        elif re.fullmatch(r"\d+", word) and index == 0:
            index += 1
        else:
            fail(path, number, text)
    return found


def read_def(path, tech_vias):
    layout = {"pins": {}, "layers": set(), "die": None, "units": None}
    vias = dict(tech_vias)
    section = None
    pin = None
    port = None
    for number, text in lines_of(path):
        if not text or text.startswith("#"):
            continue
        match = re.match(r"^(VIAS|PINS|SPECIALNETS|NETS) \d+ ;$", text)
        if match:
            section = match.group(1)
            continue
        if section and text == f"END {section}":
            section = None
            continue
        if section is None:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", text)
            if match:
                layout["units"] = int(match.group(1))
            match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", text)
            if match:
                layout["die"] = tuple(int(value) for value in match.groups())
            continue
        if section == "VIAS":
            match = re.match(r"^- (\S+)", text)
            if match:
                via = match.group(1)
                vias[via] = set()
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            if match:
                vias[via] |= {match.group(1), match.group(3)}
            for layer in re.findall(r"\+ RECT (\S+)", text):
                vias[via].add(layer)
            continue
        if section == "PINS":
            match = re.match(r"^- (\S+) \+ NET \S+( \+ SPECIAL)? \+ DIRECTION (\w+)( \+ USE (\w+))?( ;)?$", text)
            if match:
                pin = {"direction": match.group(3), "use": match.group(5), "ports": []}
                port = None
                layout["pins"][match.group(1)] = pin
                continue
            if text == "+ PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
                continue
            match = re.match(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$", text)
            if match:
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                port["shapes"].append((match.group(1), *(int(value) for value in match.groups()[1:])))
                continue
            match = re.match(r"^\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)( ;)?$", text)
            if match and port is not None and match.group(4) in ORIENTATIONS:
                port["place"] = (int(match.group(2)), int(match.group(3)), match.group(4))
                continue
            if text == ";":
                continue
            fail(path, number, text)
        match = re.match(r"^(\+ (ROUTED|FIXED|COVER|NOSHIELD)|NEW) (\S+)(.*)$", text)
        if match:
            layout["layers"].add(match.group(3))
            layout["layers"] |= wire_layers(strip_groups(match.group(4)), vias, path, number, text)
            continue
        match = re.match(r"^\+ (RECT|POLYGON) (\S+) ", text)
        if match:
            layout["layers"].add(match.group(2))
            continue
        words = strip_groups(text)
        if words[:1] == ["-"]:
            words = words[2:]
        while words[:1] == ["+"] and len(words) >= 3 and words[1] in NET_OPTIONS:
            words = words[3:]
        if words not in ([], [";"]):
            fail(path, number, text)
    if layout["units"] is None or layout["die"] is None or not layout["pins"]:
        raise Unparsed(f"{path} has no units, die area or pins")
    return layout


def placed_shapes(pin):
    shapes = set()
    for port in pin["ports"]:
        if port["place"] is None:
            raise Unparsed("pin port without a placement")
        x, y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x0, y0, x1, y1 in port["shapes"]:
            ax, ay = turn(x0, y0)
            bx, by = turn(x1, y1)
            shapes.add((layer, x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by)))
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    arguments = parser.parse_args()

    try:
        routing, tech_vias = read_tech(arguments.tech_lef)
        layout = read_def(arguments.def_file, tech_vias)
        scale = layout["units"]
        macro = read_lef(arguments.lef, scale)
        def_pins = {name: dict(pin, shapes=placed_shapes(pin)) for name, pin in layout["pins"].items()}
    except Unparsed as error:
        print(f"view check: FAIL lef: {error}")
        return 1

    def um(value):
        return f"{value / scale:.3f}"

    faults = []
    x0, y0, x1, y1 = layout["die"]
    if macro["size"] != (x1 - x0, y1 - y0) or macro["origin"] != (-x0, -y0):
        faults.append(f"die: LEF {um(macro['size'][0])} x {um(macro['size'][1])} um, "
                      f"DEF {um(x1 - x0)} x {um(y1 - y0)} um")

    for name in sorted(set(def_pins) | set(macro["pins"])):
        if name not in macro["pins"]:
            faults.append(f"pin {name} is in the DEF but not in the LEF")
            continue
        if name not in def_pins:
            faults.append(f"pin {name} is in the LEF but not in the DEF")
            continue
        lef_pin = macro["pins"][name]
        def_pin = def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"pin {name} direction: LEF {lef_pin['direction']}, DEF {def_pin['direction']}")
        if def_pin["use"] and lef_pin["use"] != def_pin["use"]:
            faults.append(f"pin {name} use: LEF {lef_pin['use']}, DEF {def_pin['use']}")
        for shape in sorted(def_pin["shapes"] - lef_pin["shapes"]):
            faults.append(f"pin {name}: DEF shape {shape[0]} ({um(shape[1])}, {um(shape[2])}) "
                          f"({um(shape[3])}, {um(shape[4])}) is not in the LEF")
        for shape in sorted(lef_pin["shapes"] - def_pin["shapes"]):
            faults.append(f"pin {name}: LEF shape {shape[0]} ({um(shape[1])}, {um(shape[2])}) "
                          f"({um(shape[3])}, {um(shape[4])}) is not in the DEF")

    used = {layer for layer in layout["layers"] | {shape[0] for pin in def_pins.values() for shape in pin["shapes"]}
            if layer in routing}
    pin_layers = {shape[0] for pin in macro["pins"].values() for shape in pin["shapes"]}
    for layer in sorted(used - macro["obstructions"] - pin_layers, key=routing.index):
        faults.append(f"routing layer {layer} is used in the DEF but neither obstructed nor pin metal in the LEF")
    for layer in sorted(macro["obstructions"] - used, key=lambda name: routing.index(name) if name in routing else -1):
        faults.append(f"obstruction on {layer}, which the DEF leaves empty")

    for fault in faults:
        print(f"view check: FAIL lef {fault}")
    shapes = sum(len(pin["shapes"]) for pin in def_pins.values())
    print(f"view check: lef, die {um(x1 - x0)} x {um(y1 - y0)} um, {len(def_pins)} pins with {shapes} shapes, "
          f"DEF layers {' '.join(sorted(used, key=routing.index))}, "
          f"obstructed {' '.join(sorted(macro['obstructions'], key=lambda name: routing.index(name) if name in routing else -1))}, "
          f"{len(faults)} failing")
    if faults:
        print("view check: lef FAIL")
        return 1
    print("view check: lef PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
