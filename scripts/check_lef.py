#!/usr/bin/env python3
"""Holds a macro LEF to the ASAP7 technology LEF: layers, widths, pitches, grids and obstructions."""

import argparse
import os
import re
import sys
from decimal import Decimal
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"


def tokens(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def blocks(words, openers):
    """(kind, name, body) of each block at the top level of words, and the words outside them."""
    found, rest, index = [], [], 0
    while index < len(words):
        word = words[index]
        if word in openers:
            bare = word in ("UNITS", "PROPERTYDEFINITIONS")
            name = word if bare else words[index + 1]
            end = next((at for at in range(index + 1, len(words) - 1) if words[at] == "END" and words[at + 1] == name), None)
            if end is None:
                sys.exit(f"check_lef: {word} {name} has no END")
            found.append((word, name, words[index + (1 if bare else 2):end]))
            index = end + 2
        else:
            rest.append(word)
            index += 1
    return found, rest


def statements(words):
    found, current = [], []
    for word in words:
        if word == ";":
            found.append(current)
            current = []
        else:
            current.append(word)
    return [words for words in found + [current] if words]


def numbers(words):
    return [Decimal(word) for word in words if re.fullmatch(r"-?[\d.]+", word)]


def read_tech(path):
    layers, grid, units = {}, None, None
    found, rest = blocks(tokens(path), {"LAYER", "VIA", "VIARULE", "SITE", "UNITS", "PROPERTYDEFINITIONS", "NONDEFAULTRULE", "MACRO"})
    for kind, name, body in found:
        if kind == "UNITS":
            for words in statements(body):
                if words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(words[2])
        if kind != "LAYER":
            continue
        layer = layers[name] = {}
        for words in statements(body):
            key = words[0].lower()
            if key in ("type", "direction"):
                layer[key] = words[1]
            elif key in ("pitch", "width", "spacing", "area") and key not in layer:
                layer[key] = numbers(words[1:])
            elif words[:2] == ["PROPERTY", "LEF58_WIDTHTABLE"]:
                layer["widths"] = numbers(" ".join(words[2:]).strip('"').split())
    for words in statements(rest):
        if words[0] == "MANUFACTURINGGRID":
            grid = Decimal(words[1])
    if grid is None or units is None:
        sys.exit(f"check_lef: {path} gives no MANUFACTURINGGRID or DATABASE MICRONS")
    return layers, grid, units


def read_site(path):
    for kind, name, body in blocks(tokens(path), {"SITE", "MACRO", "UNITS", "PROPERTYDEFINITIONS"})[0]:
        for words in statements(body) if kind == "SITE" else ():
            if words[0] == "SIZE":
                return Decimal(words[1]), Decimal(words[3])
    sys.exit(f"check_lef: {path} holds no SITE")


def shapes_of(words):
    """[(layer, x0, y0, x1, y1)] of PORT or OBS statements."""
    found, layer = [], None
    for words in statements(words):
        while words and words[0] in ("PORT", "END", "OBS"):
            words = words[1:]
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, *words[1:5]))
        elif words:
            sys.exit(f"check_lef: cannot read {' '.join(words)}")
    return found


def read_macro(path):
    found, _ = blocks(tokens(path), {"MACRO", "UNITS", "PROPERTYDEFINITIONS"})
    macros = [(name, body) for kind, name, body in found if kind == "MACRO"]
    if len(macros) != 1:
        sys.exit(f"check_lef: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    macro = {"name": name, "pins": {}, "obs": [], "size": None, "class": None}
    pins, rest = blocks(body, {"PIN"})
    for _, pin_name, pin_body in pins:
        pin = macro["pins"][pin_name] = {"direction": None, "use": "SIGNAL", "rects": []}
        ports = []
        for words in statements(pin_body):
            if words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] in ("PORT", "END", "LAYER", "RECT"):
                ports += words + [";"]
            elif words[0] not in ("SHAPE", "ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                sys.exit(f"check_lef: pin {pin_name}: cannot read {' '.join(words)}")
        pin["rects"] = shapes_of(ports)
    if "OBS" in rest:
        start = rest.index("OBS")
        end = rest.index("END", start)
        macro["obs"] = shapes_of(rest[start + 1:end])
        rest = rest[:start] + rest[end + 1:]
    for words in statements(rest):
        if words[0] == "CLASS":
            macro["class"] = words[1]
        elif words[0] == "SIZE":
            macro["size"] = (words[1], words[3])
    return macro


def uncovered(outline, rects):
    """Cells of the compressed grid inside the outline that no rectangle covers."""
    width, height = outline
    xs = sorted({0, width, *[x for rect in rects for x in (rect[0], rect[2]) if 0 <= x <= width]})
    ys = sorted({0, height, *[y for rect in rects for y in (rect[1], rect[3]) if 0 <= y <= height]})
    holes = []
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            if not any(r[0] <= x0 and x1 <= r[2] and r[1] <= y0 and y1 <= r[3] for r in rects):
                holes.append((x0, y0, x1, y1))
    return holes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--tech", default=str(PLATFORM / "asap7_tech_1x_201209.lef"))
    parser.add_argument("--site-lef", default=str(PLATFORM / "asap7sc7p5t_28_R_1x_220121a.lef"))
    parser.add_argument("--pin-layers", default="M4,M5")
    parser.add_argument("--pin-edge", default="east", choices=["north", "south", "east", "west"])
    parser.add_argument("--supply-layers", default="M6")
    parser.add_argument("--closed-layers", default="M1,M2,M3,M4,M5")
    parser.add_argument("--access-strip", default="0.25", help="um beside the pins on the pin edge that may stay open")
    args = parser.parse_args()

    layers, grid, units = read_tech(args.tech)
    site_width, site_height = read_site(args.site_lef)
    macro = read_macro(args.lef)
    faults = []

    def fault(text):
        faults.append(text)

    # GRID
    def dbu(word, where):
        value = Decimal(word)
        if value % grid:
            fault(f"{where}: {word} is off the {grid} um manufacturing grid")
        return int((value * units).to_integral_value())

    if macro["class"] != "BLOCK":
        fault(f"CLASS is {macro['class']}, not BLOCK")
    if macro["size"] is None:
        sys.exit("check_lef: the macro has no SIZE")
    width, height = (dbu(word, "SIZE") for word in macro["size"])
    if Decimal(macro["size"][0]) % site_width or Decimal(macro["size"][1]) % site_height:
        fault(f"SIZE {macro['size'][0]} x {macro['size'][1]} is off the {site_width} x {site_height} um placement grid")

    def shapes(rects, where):
        found = []
        for layer, *words in rects:
            rect = tuple(dbu(word, where) for word in words)
            x0, y0, x1, y1 = rect
            if layer not in layers:
                fault(f"{where}: layer {layer} is not in the technology LEF")
            elif layers[layer].get("type") != "ROUTING":
                fault(f"{where}: layer {layer} is not a routing layer")
            if not (0 <= x0 < x1 <= width and 0 <= y0 < y1 <= height):
                fault(f"{where}: {' '.join(words)} is not inside the outline")
            found.append((layer, rect))
        return found

    # SIGNAL PINS
    pin_layers = args.pin_layers.split(",")
    horizontal_edge = args.pin_edge in ("north", "south")
    by_layer = {}
    for name, pin in macro["pins"].items():
        rects = shapes(pin["rects"], f"pin {name}")
        if not rects:
            fault(f"pin {name} has no shape")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
            fault(f"pin {name} has no direction")
        for layer, (x0, y0, x1, y1) in rects:
            if layer not in pin_layers:
                fault(f"pin {name} is on {layer}, not on {args.pin_layers}")
                continue
            touches = {"east": x1 == width, "west": x0 == 0, "north": y1 == height, "south": y0 == 0}[args.pin_edge]
            if not touches:
                fault(f"pin {name} does not reach the {args.pin_edge} edge")
            info = layers[layer]
            thin = min(x1 - x0, y1 - y0)
            if info.get("width") and thin < info["width"][0] * units:
                fault(f"pin {name} is {thin / units} um wide, under the {layer} minimum of {info['width'][0]}")
            if info.get("area") and (x1 - x0) * (y1 - y0) < info["area"][0] * units * units:
                fault(f"pin {name} has {(x1 - x0) * (y1 - y0) / units / units} um2, under the {layer} minimum area of {info['area'][0]}")
            centre = x0 + x1 if horizontal_edge else y0 + y1  # twice the centre, in database units
            by_layer.setdefault(layer, []).append((centre, name, (x0, y0, x1, y1)))
    for layer, pins in by_layer.items():
        pitch = int(layers[layer]["pitch"][-1 if horizontal_edge else 0] * units)
        if (layers[layer].get("direction") == "HORIZONTAL") == horizontal_edge:
            fault(f"{layer} runs along the {args.pin_edge} edge, so its pins can't be reached end-on")
        first = min(pins)[0]
        for centre, name, _ in pins:
            if (centre - first) % (2 * pitch):
                fault(f"pin {name} is off the {pitch / units} um {layer} track pitch")
        spacing = layers[layer]["spacing"][0] * units if layers[layer].get("spacing") else 0
        ordered = sorted(pins)
        for (_, low_name, low), (_, high_name, high) in zip(ordered, ordered[1:]):
            gap = high[0] - low[2] if horizontal_edge else high[1] - low[3]
            if gap < spacing:
                fault(f"pins {low_name} and {high_name} are {gap / units} um apart, under the {layer} spacing")

    # SUPPLY PINS
    supplies = [name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if not any(macro["pins"][name]["use"] == "POWER" for name in supplies) or not any(macro["pins"][name]["use"] == "GROUND" for name in supplies):
        fault("the macro needs a POWER and a GROUND pin")
    for name in supplies:
        for layer, (x0, y0, x1, y1) in shapes(macro["pins"][name]["rects"], f"pin {name}"):
            if layer not in args.supply_layers.split(","):
                fault(f"supply pin {name} is on {layer}, not on {args.supply_layers}")
                continue
            thin = min(x1 - x0, y1 - y0)
            legal = layers[layer].get("widths") or []
            if legal and thin not in [width_um * units for width_um in legal]:
                fault(f"supply pin {name} is {thin / units} um wide, which is not in the {layer} width table")

    # OBSTRUCTIONS
    strip = Decimal(args.access_strip) * units
    obstructions = shapes(macro["obs"], "OBS")
    for layer in args.closed_layers.split(","):
        rects = [rect for name, rect in obstructions if name == layer]
        pins = [rect for _, _, rect in by_layer.get(layer, [])]
        low = min((rect[0] if horizontal_edge else rect[1] for rect in pins), default=0) - strip
        high = max((rect[2] if horizontal_edge else rect[3] for rect in pins), default=0) + strip
        for x0, y0, x1, y1 in uncovered((width, height), rects):
            near = {"east": x0 >= width - strip, "west": x1 <= strip, "north": y0 >= height - strip, "south": y1 <= strip}[args.pin_edge]
            along = low <= (x0 if horizontal_edge else y0) and (x1 if horizontal_edge else y1) <= high
            if not (pins and near and along):
                fault(f"OBS leaves {layer} open at {x0 / units} {y0 / units} {x1 / units} {y1 / units}")

    for text in faults:
        print(f"FAIL {text}")
    print(f"{macro['name']}: {len(macro['pins'])} pins, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
