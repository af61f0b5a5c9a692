#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

try:
    import pya as db
except ImportError:
    import klayout.db as db

LABEL = "lef-check"
METALS = [f"M{n}" for n in range(1, 10)]


class LefError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = defaultdict(list)


class Pin:
    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.shapes = []


# the writer puts one statement on a line; any line that is not read here fails the check
def read_lef(path):
    number = r"(-?\d+(?:\.\d+)?)"
    rect = re.compile(rf"RECT\s+{number}\s+{number}\s+{number}\s+{number}\s*;$")
    macro = pin = layer = None
    context = ["library"]
    units = None
    with open(path) as lines:
        for count, raw in enumerate(lines, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split()
            try:
                where = context[-1]
                if where == "library":
                    if words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                        continue
                    if line == "UNITS":
                        context.append("units")
                    elif words[0] == "MACRO" and len(words) == 2 and macro is None:
                        macro = Macro(words[1])
                        context.append("macro")
                    elif line == "END LIBRARY":
                        context.pop()
                    else:
                        raise LefError
                elif where == "units":
                    if words[:2] == ["DATABASE", "MICRONS"]:
                        units = int(words[2])
                    elif line == "END UNITS":
                        context.pop()
                    else:
                        raise LefError
                elif where == "macro":
                    if words[0] in ("FOREIGN", "CLASS", "SYMMETRY", "SITE"):
                        continue
                    if words[0] == "SIZE" and words[2] == "BY":
                        macro.size = (float(words[1]), float(words[3].rstrip(";")))
                    elif words[0] == "ORIGIN":
                        macro.origin = (float(words[1]), float(words[2].rstrip(";")))
                    elif words[0] == "PIN" and len(words) == 2:
                        pin = Pin(words[1])
                        macro.pins[pin.name] = pin
                        context.append("pin")
                    elif line == "OBS":
                        layer = None
                        context.append("obs")
                    elif line == f"END {macro.name}":
                        context.pop()
                    else:
                        raise LefError
                elif where == "pin":
                    if words[0] in ("DIRECTION", "SHAPE"):
                        continue
                    if words[0] == "USE":
                        pin.use = words[1].rstrip(";")
                    elif line == "PORT":
                        layer = None
                        context.append("port")
                    elif line == f"END {pin.name}":
                        context.pop()
                    else:
                        raise LefError
                elif where in ("port", "obs"):
                    match = rect.match(line)
                    if words[0] == "LAYER":
                        layer = words[1].rstrip(";")
                    elif match and layer:
                        box = tuple(float(value) for value in match.groups())
                        if where == "port":
                            pin.shapes.append((layer, box))
                        else:
                            macro.obstructions[layer].append(box)
                    elif line == "END":
                        context.pop()
                    else:
                        raise LefError
            except (LefError, IndexError, ValueError):
                sys.exit(f"{LABEL}: {path} line {count} not read: {raw.rstrip()}")
    if macro is None or macro.size is None or units is None or context:
        sys.exit(f"{LABEL}: {path} has no complete macro with its size and units")
    return macro


# pin, label and outline layers as the technology's def reader writes them
def read_layer_map(tech):
    with open(tech) as source:
        text = source.read()
    lefdef = re.search(r"<lefdef>.*?<layer-map>(.*?)</layer-map>", text, re.S)
    if not lefdef:
        sys.exit(f"{LABEL}: no def layer map in {tech}")
    entries = dict((name, (int(layer), int(datatype)))
                   for name, layer, datatype in re.findall(r"'([\w.]+)\s*:\s*(\d+)/(\d+)'", lefdef.group(1)))
    needed = [name for metal in METALS for name in (metal, f"{metal}.PIN", f"{metal}.LABEL")] + ["DIEAREA"]
    missing = [name for name in needed if name not in entries]
    if missing:
        sys.exit(f"{LABEL}: the layer map of {tech} lacks " + " ".join(missing))
    return entries


def to_dbu(value, dbu, what):
    units = value / dbu
    if abs(units - round(units)) > 1e-6:
        raise LefError(f"{what}: {value} is off the {dbu} um grid")
    return int(round(units))


def box_tuple(box):
    return (box.left, box.bottom, box.right, box.top)


def microns(box, dbu):
    return " ".join(f"{value * dbu:g}" for value in box)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("gds")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                       "platforms", "asap7", "KLayout", "asap7.lyt"))
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--map", action="store_true", help="print the pin map by bus, edge and layer")
    args = parser.parse_args()

    for path in (args.lef, args.gds, args.tech):
        if not os.path.isfile(path):
            sys.exit(f"{LABEL}: no file {path}")
    macro = read_lef(args.lef)
    layers = read_layer_map(args.tech)

    layout = db.Layout()
    layout.read(args.gds)
    dbu = layout.dbu
    top = layout.cell(macro.name)
    if top is None:
        sys.exit(f"{LABEL}: no cell {macro.name} in {args.gds}")
    misses = []

    def index(name):
        layer, datatype = layers[name]
        return layout.find_layer(layer, datatype)

    # outline
    width, height = (to_dbu(value, dbu, "SIZE") for value in macro.size)
    left, bottom = (to_dbu(value, dbu, "ORIGIN") for value in macro.origin)
    outline = db.Box(-left, -bottom, width - left, height - bottom)
    die_layer = index("DIEAREA")
    dies = [shape.bbox() for shape in top.shapes(die_layer).each()] if die_layer is not None else []
    if len(dies) != 1:
        misses.append(f"outline: {len(dies)} die areas in the GDS, expected one")
    elif dies[0] != outline:
        misses.append(f"outline: LEF {microns(box_tuple(outline), dbu)}, GDS {microns(box_tuple(dies[0]), dbu)}")
    if not top.bbox().inside(outline):
        misses.append(f"outline: the GDS reaches {microns(box_tuple(top.bbox()), dbu)} beyond the LEF's outline")

    # pin shapes of the gds, named by the label they carry or else by the net of a labelled shape
    # (the def reader gives a shape the net's name, which can differ from the pin's)
    found = []
    for metal in METALS:
        pin_layer, label_layer = index(f"{metal}.PIN"), index(f"{metal}.LABEL")
        labels = []
        if label_layer is not None:
            labels = [(shape.text.string, shape.text.trans.disp) for shape in top.shapes(label_layer).each()
                      if shape.is_text()]
        if pin_layer is None:
            continue
        for shape in top.shapes(pin_layer).each():
            if not shape.is_box():
                misses.append(f"GDS pin shape on {metal} is not a box: {shape}")
                continue
            box = shape.box
            names = {text for text, point in labels if box.contains(point)}
            if len(names) > 1:
                misses.append(f"GDS pin shape on {metal} at {microns(box_tuple(box), dbu)} carries the labels "
                              + " ".join(sorted(names)))
            found.append((metal, box_tuple(box), shape.property(1), names.pop() if len(names) == 1 else None))
    pin_of_net = defaultdict(set)
    for metal, box, net, name in found:
        if name is not None and net is not None:
            pin_of_net[net].add(name)
    gds_shapes = defaultdict(set)
    for metal, box, net, name in found:
        if name is None:
            if len(pin_of_net.get(net, ())) != 1:
                misses.append(f"GDS pin shape on {metal} at {microns(box, dbu)} has no label to name it")
                continue
            name = next(iter(pin_of_net[net]))
        gds_shapes[name].add((metal, box))

    # each pin against its shapes
    for name in sorted(set(macro.pins) - set(gds_shapes)):
        misses.append(f"{name}: in the LEF, no pin shape in the GDS")
    for name in sorted(set(gds_shapes) - set(macro.pins)):
        misses.append(f"{name}: in the GDS, not in the LEF")
    for name, pin in sorted(macro.pins.items()):
        try:
            lef_shapes = {(layer, tuple(to_dbu(value, dbu, name) for value in box)) for layer, box in pin.shapes}
        except LefError as error:
            misses.append(str(error))
            continue
        if not lef_shapes:
            misses.append(f"{name}: no shape in the LEF")
            continue
        if name in gds_shapes and lef_shapes != gds_shapes[name]:
            for layer, box in sorted(lef_shapes - gds_shapes[name]):
                misses.append(f"{name}: LEF {layer} {microns(box, dbu)} has no equal in the GDS")
            for layer, box in sorted(gds_shapes[name] - lef_shapes):
                misses.append(f"{name}: GDS {layer} {microns(box, dbu)} has no equal in the LEF")
        if pin.use in ("POWER", "GROUND"):
            for layer, box in lef_shapes:
                if layer != args.supply_layer:
                    misses.append(f"{name}: supply pin on {layer}, not {args.supply_layer}")
        else:
            for layer, box in lef_shapes:
                if not (box[0] == outline.left or box[2] == outline.right
                        or box[1] == outline.bottom or box[3] == outline.top):
                    misses.append(f"{name}: {layer} {microns(box, dbu)} does not reach the outline")

    # every metal drawn in the gds lies under the lef's obstructions or its pins
    shapes = db.DeepShapeStore()
    for metal in METALS:
        layer, datatype = layers[metal]
        drawn_layer = layout.find_layer(layer, datatype)
        if drawn_layer is None or top.bbox_per_layer(drawn_layer).empty():
            continue
        drawn = db.Region(top.begin_shapes_rec(drawn_layer), shapes)
        cover = db.Region()
        for box in macro.obstructions.get(metal, []):
            cover.insert(db.Box(*(to_dbu(value, dbu, "OBS") for value in box)))
        for pin in macro.pins.values():
            for pin_layer, box in pin.shapes:
                if pin_layer == metal:
                    cover.insert(db.Box(*(to_dbu(value, dbu, pin.name) for value in box)))
        outside = drawn - cover
        if not outside.is_empty():
            misses.append(f"obstructions: {metal} of the GDS reaches {microns(box_tuple(outside.bbox()), dbu)} "
                          "outside the LEF's obstructions and pins")

    signal = [pin for pin in macro.pins.values() if pin.use not in ("POWER", "GROUND")]
    supply = [pin for pin in macro.pins.values() if pin.use in ("POWER", "GROUND")]
    print(f"{LABEL}: {args.lef} against {args.gds}")
    print(f"{LABEL}: outline {macro.size[0]:g} x {macro.size[1]:g} um, {len(signal)} signal pins, "
          f"{len(supply)} supply pins with {sum(len(pin.shapes) for pin in supply)} shapes, "
          f"obstructions on {' '.join(sorted(macro.obstructions))}")
    if args.map:
        print_map(macro)
    for miss in misses:
        print(f"{LABEL}: mismatch: {miss}")
    if misses:
        print(f"{LABEL}: FAIL, {len(misses)} mismatch" + ("es" if len(misses) > 1 else ""))
        sys.exit(1)
    print(f"{LABEL}: PASS")


# bus, edge, layers and the span along the edge in um
def print_map(macro):
    width, height = macro.size
    groups = defaultdict(list)
    for pin in macro.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        bus = re.sub(r"\[\d+\]$", "", pin.name)
        for layer, (left, bottom, right, top) in pin.shapes:
            if bottom == 0:
                edge, along = "south", (left + right) / 2
            elif top == height:
                edge, along = "north", (left + right) / 2
            elif left == 0:
                edge, along = "west", (bottom + top) / 2
            else:
                edge, along = "east", (bottom + top) / 2
            groups[(bus, edge)].append((layer, along, pin.name))
    for (bus, edge), entries in sorted(groups.items()):
        metals = "/".join(sorted({layer for layer, along, name in entries}))
        pins = len({name for layer, along, name in entries})
        spans = [along for layer, along, name in entries]
        print(f"{LABEL}: map {bus} {edge} {metals} {pins} pins {min(spans):.3f} to {max(spans):.3f} um")


if __name__ == "__main__":
    try:
        main()
    except LefError as error:
        sys.exit(f"{LABEL}: {error}")
