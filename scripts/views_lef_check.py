import argparse
import re
import sys

import klayout.db as db

# GDS layer numbers of the ASAP7 metals; pins are drawn on datatype 251 and labelled on 2
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
OUTLINE = (235, 0)
PIN_DATATYPE = 251
LABEL_DATATYPE = 2

failures = []


def fail(text):
    failures.append(text)
    print(f"LEF CHECK FAIL: {text}")


def read_lef(path, dbu):
    """The one macro of an abstract LEF: name, size, origin, pins and obstructions, in database units."""
    macro = None
    size = None
    origin = (0, 0)
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstruction = False
    units = lambda value: int(round(float(value) / dbu))
    with open(path) as lef:
        for number, raw in enumerate(lef, 1):
            line = raw.strip()
            words = line.rstrip(";").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                if macro is not None:
                    raise ValueError(f"{path}:{number}: a second MACRO {words[1]}")
                macro = words[1]
            elif keyword == "SIZE":
                size = (units(words[1]), units(words[3]))
            elif keyword == "ORIGIN":
                origin = (units(words[1]), units(words[2]))
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": "SIGNAL", "rects": []}
                pins[words[1]] = pin
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "OBS":
                in_obstruction = True
                pin = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                numbers = [units(value) for value in words[1:5]]
                box = db.Box(numbers[0] + origin[0], numbers[1] + origin[1], numbers[2] + origin[0], numbers[3] + origin[1])
                if in_obstruction:
                    obstructions.setdefault(layer, []).append(box)
                elif pin is not None:
                    pin["rects"].append((layer, box))
                else:
                    raise ValueError(f"{path}:{number}: RECT outside a pin or OBS")
            elif keyword == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
                pin = None
            elif keyword == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
            elif keyword in ("POLYGON", "VIA"):
                raise ValueError(f"{path}:{number}: {keyword} is not read by this check")
    if macro is None or size is None:
        raise ValueError(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions


def read_ports(path, module):
    """{bit name: direction} of the module's ports in a flat Verilog netlist."""
    with open(path) as netlist:
        text = netlist.read()
    found = re.search(rf"\bmodule\s+{re.escape(module)}\s*\((.*?)\bendmodule\b", text, re.S)
    if not found:
        raise ValueError(f"{path}: no module {module}")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", found.group(1)):
        for name in (name.strip() for name in names.split(",")):
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        raise ValueError(f"{path}: module {module} has no port declarations")
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    dbu = layout.dbu
    macro, size, pins, obstructions = read_lef(arguments.lef, dbu)
    print(f"LEF {arguments.lef}: macro {macro}, {size[0] * dbu:.3f} by {size[1] * dbu:.3f} um, {len(pins)} pins")

    # top cell and outline
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"the GDS has {len(tops)} top cells ({', '.join(cell.name for cell in tops)})")
    top = layout.cell(macro)
    if top is None:
        fail(f"the GDS has no cell {macro}")
        return
    outline_layer = layout.find_layer(*OUTLINE)
    outline = db.Box(0, 0, size[0], size[1])
    if outline_layer is None or top.shapes(outline_layer).is_empty():
        fail(f"the GDS has no outline on {OUTLINE[0]}/{OUTLINE[1]}")
    else:
        boxes = [shape.bbox() for shape in top.shapes(outline_layer).each()]
        if len(boxes) != 1 or boxes[0] != outline:
            fail(f"GDS outline {', '.join(str(box.to_dtype(dbu)) for box in boxes)} differs from the LEF's {outline.to_dtype(dbu)}")
        else:
            print(f"outline: GDS {boxes[0].to_dtype(dbu)} equals the LEF's SIZE")
    drawn = db.Box()
    for name, number in METALS.items():
        index = layout.find_layer(number, 0)
        if index is not None:
            drawn += top.bbox_per_layer(index)
    if not drawn.empty() and not drawn.inside(outline):
        fail(f"metal in the GDS reaches {drawn.to_dtype(dbu)}, outside the LEF's outline {outline.to_dtype(dbu)}")

    # pin shapes and labels of the GDS, top cell only
    gds_shapes = {}
    labels = []
    for name, number in METALS.items():
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                if not shape.is_box():
                    fail(f"pin shape on {name} at {shape.bbox().to_dtype(dbu)} is not a rectangle")
                gds_shapes[(name, shape.bbox())] = None
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is not None:
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.append((name, shape.text.string, db.Point(shape.text.x, shape.text.y)))
    lef_rects = {}
    for pin in pins.values():
        for layer, box in pin["rects"]:
            lef_rects[(layer, box)] = pin["name"]

    # every LEF pin rectangle is a GDS pin shape, and the other way round
    missing = [(lef_rects[key], key) for key in lef_rects if key not in gds_shapes]
    extra = [key for key in gds_shapes if key not in lef_rects]
    for name, (layer, box) in missing[:20]:
        fail(f"LEF pin {name} has a rectangle on {layer} at {box.to_dtype(dbu)} that is no pin shape in the GDS")
    for layer, box in extra[:20]:
        fail(f"GDS pin shape on {layer} at {box.to_dtype(dbu)} is in no LEF pin")
    if len(missing) > 20 or len(extra) > 20:
        fail(f"{len(missing)} LEF rectangles and {len(extra)} GDS pin shapes unmatched in all")
    print(f"pin shapes: {len(lef_rects)} LEF rectangles, {len(gds_shapes)} GDS pin shapes, "
          f"{len(missing)} and {len(extra)} unmatched")

    # every label lies on a rectangle of its own pin, and every pin has a label
    labelled = set()
    misplaced = 0
    for layer, name, point in labels:
        if name not in pins:
            fail(f"GDS label {name} on {layer} at {point.to_dtype(dbu)} names no LEF pin")
            continue
        if any(rect_layer == layer and box.contains(point) for rect_layer, box in pins[name]["rects"]):
            labelled.add(name)
        else:
            misplaced += 1
            if misplaced <= 20:
                fail(f"GDS label {name} on {layer} at {point.to_dtype(dbu)} lies on no LEF rectangle of {name} on that layer")
    unlabelled = sorted(set(pins) - labelled)
    for name in unlabelled[:20]:
        fail(f"LEF pin {name} has no label in the GDS on one of its rectangles")
    if len(unlabelled) > 20:
        fail(f"{len(unlabelled)} LEF pins without a GDS label in all")
    print(f"labels: {len(labels)} in the GDS, {len(labelled)} of {len(pins)} LEF pins labelled on their own rectangles")

    # every metal that the layout draws is obstructed or pin in the LEF
    covered = 0
    for name, number in METALS.items():
        index = layout.find_layer(number, 0)
        if index is None or top.bbox_per_layer(index).empty():
            continue
        extent = db.Region(top.bbox_per_layer(index))
        blocked = db.Region()
        for box in obstructions.get(name, []):
            blocked.insert(box)
        for (layer, box) in lef_rects:
            if layer == name:
                blocked.insert(box)
        left = extent - blocked
        if not left.is_empty():
            fail(f"{name} is drawn over {left.bbox().to_dtype(dbu)} in the GDS where the LEF has neither obstruction nor pin")
        else:
            covered += 1
    print(f"obstructions: {covered} metal layers drawn in the GDS, each covered by the LEF")

    # the LEF's signal pins are the netlist's ports, with their directions
    if arguments.netlist:
        ports = read_ports(arguments.netlist, macro)
        signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
        for name in sorted(set(ports) - set(signals))[:20]:
            fail(f"netlist port {name} has no LEF pin")
        for name in sorted(set(signals) - set(ports))[:20]:
            fail(f"LEF pin {name} is no port of {macro} in the netlist")
        wrong = [name for name in signals if name in ports and signals[name]["direction"] != ports[name].upper()]
        for name in wrong[:20]:
            fail(f"LEF pin {name} is {signals[name]['direction']}, the netlist's port is {ports[name]}")
        print(f"ports: {len(ports)} in the netlist, {len(signals)} LEF signal pins, {len(wrong)} with another direction")


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        fail(f"the check stopped: {error!r}")
    if failures:
        print(f"LEF CHECK FAIL: {len(failures)} failures")
        sys.exit(1)
    print("LEF CHECK PASS")
