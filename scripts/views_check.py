#!/usr/bin/env python3
"""Read-back checks of the top's hand-off views."""

import argparse
import re
import sys
from pathlib import Path

# GDS layers of the kit (layer, datatype)
PIN_DATATYPE = 16
LABEL_DATATYPE = 5
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWN_LAYERS = {
    "nwell": [(64, 20)],
    "pwell": [(64, 44)],
    "li1": [(67, 20), (67, 16)],
    "met1": [(68, 20), (68, 16)],
    "met2": [(69, 20), (69, 16)],
    "met3": [(70, 20), (70, 16)],
    "met4": [(71, 20), (71, 16)],
    "met5": [(72, 20), (72, 16)],
}
# Layers from the wells to via4, every datatype, which the keep-out must not hold
# The DEF's routing blockages come into the GDS as markers on datatype 10, which no mask takes.
KEEPOUT_GDS_LAYERS = range(64, 72)
BLOCKAGE_DATATYPE = 10
# Layers that the abstract must leave open over the keep-out
KEEPOUT_LEF_LAYERS = ["li1", "met1", "met2", "met3", "met4"]

# Plain SDC commands and the commands that may stand in brackets
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_load", "set_driving_cell", "set_input_transition", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_case_analysis", "set_timing_derate", "set_false_path", "set_multicycle_path",
    "set_max_delay", "set_min_delay", "set_disable_timing", "set_units", "set_operating_conditions",
    "set_wire_load_model", "set_ideal_network", "set_logic_zero", "set_logic_one", "set_sense",
}
SDC_QUERIES = {
    "get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins", "list",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design",
}
# Words of the sign-off command's SDC procedures and of this machine's paths
SDC_FORBIDDEN = re.compile(r"/opt/|\bsource\b|at_mean_arrival|mean_clock_arrival|clock_arrival|signoff")

# Warnings that the timer may give, one regular expression a line, with comments
def allowed_warnings(path):
    patterns = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            patterns.append(re.compile(line.strip()))
    if not patterns:
        raise CheckError(f"{path} lists no warning")
    return patterns


# Minimum width and spacing of met5 in nm, from the technology LEF
MET5_WIDTH = 1600
MET5_SPACING = 1600


class CheckError(Exception):
    pass


def report(message):
    print(f"views check: {message}", flush=True)


# LEF

def lef_tokens(path):
    tokens = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0]
        tokens.extend(line.replace(";", " ; ").split())
    return tokens


def read_lef(path):
    """Return the macro's name, size, pins and obstructions, in database units of 1 nm."""
    tokens = lef_tokens(path)
    position = 0

    def statement():
        nonlocal position
        end = tokens.index(";", position)
        words = tokens[position:end]
        position = end + 1
        return words

    def to_dbu(value):
        return round(float(value) * 1000)

    def read_rect(words, where):
        if len(words) != 5:
            raise CheckError(f"{path}: unparsed rectangle in {where}: {' '.join(words)}")
        x1, y1, x2, y2 = (to_dbu(value) for value in words[1:])
        return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))

    def read_geometry(where):
        nonlocal position
        shapes = []
        layer = None
        while tokens[position] != "END":
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None:
                    raise CheckError(f"{path}: rectangle without a layer in {where}")
                shapes.append((layer, read_rect(words, where)))
            else:
                raise CheckError(f"{path}: unparsed statement in {where}: {' '.join(words)}")
        position += 1
        return shapes

    macro = None
    size = None
    origin = (0, 0)
    pins = {}
    obstructions = []
    while position < len(tokens):
        word = tokens[position]
        if word == "UNITS":
            position = tokens.index("END", position) + 2
        elif word == "MACRO":
            if macro is not None:
                raise CheckError(f"{path}: more than one macro")
            macro = tokens[position + 1]
            position += 2
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "FOREIGN", "CLASS", "SYMMETRY", "SITE"):
            statement()
        elif word == "SIZE":
            words = statement()
            size = (to_dbu(words[1]), to_dbu(words[3]))
        elif word == "ORIGIN":
            words = statement()
            origin = (to_dbu(words[1]), to_dbu(words[2]))
        elif word == "PIN":
            name = tokens[position + 1]
            position += 2
            pin = {"use": "SIGNAL", "shapes": []}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                if tokens[position] == "PORT":
                    position += 1
                    pin["shapes"].extend(read_geometry(f"pin {name}"))
                else:
                    words = statement()
                    if words[0] == "USE":
                        pin["use"] = words[1]
            position += 2
            pins[name] = pin
        elif word == "OBS":
            position += 1
            obstructions.extend(read_geometry("the obstructions"))
        elif word == "END" and tokens[position + 1] in (macro, "LIBRARY"):
            position += 2
        else:
            raise CheckError(f"{path}: unparsed statement {' '.join(tokens[position:position + 4])}")
    if macro is None or size is None:
        raise CheckError(f"{path}: no macro with a size")
    if origin != (0, 0):
        raise CheckError(f"{path}: origin {origin} is not 0 0")
    return macro, size, pins, obstructions


def keepout_box(size, keepout_size, centre):
    """The keep-out of the floorplan: a square at a fraction of the width and height."""
    half = round(keepout_size * 1000 / 2)
    x = round(size[0] * centre[0])
    y = round(size[1] * centre[1])
    return (x - half, y - half, x + half, y + half)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def microns(box):
    return "(" + " ".join(f"{value / 1000:g}" for value in box) + ")"


# LEF against GDS

def check_lef_gds(args):
    import klayout.db as db

    failures = []
    macro, size, pins, obstructions = read_lef(args.lef)
    report(f"LEF {args.lef}: macro {macro}, {size[0] / 1000:g} x {size[1] / 1000:g} um, {len(pins)} pins, "
           f"{len(obstructions)} obstruction rectangles")

    layout = db.Layout()
    layout.read(args.gds)
    if abs(layout.dbu - 0.001) > 1e-9:
        raise CheckError(f"{args.gds}: database unit {layout.dbu} um, not 0.001")
    top_cells = [cell for cell in layout.top_cells() if not cell.is_empty()]
    if len(top_cells) != 1:
        raise CheckError(f"{args.gds}: {len(top_cells)} top cells")
    top = top_cells[0]
    report(f"GDS {args.gds}: top cell {top.name}")
    if top.name != macro:
        failures.append(f"the GDS top cell is {top.name}, the LEF macro {macro}")

    # Compare the outline
    die = (0, 0, size[0], size[1])
    boundary_index = layout.find_layer(235, 4)
    if boundary_index is None or top.shapes(boundary_index).is_empty():
        failures.append("the GDS has no placement boundary (235/4)")
    else:
        boundary = top.bbox_per_layer(boundary_index)
        gds_die = (boundary.left, boundary.bottom, boundary.right, boundary.top)
        if gds_die != die:
            failures.append(f"the GDS boundary {microns(gds_die)} differs from the LEF size {microns(die)}")
        else:
            report(f"size: the GDS boundary equals the LEF size {microns(die)}")
    extent = top.bbox()
    if extent.left < 0 or extent.bottom < 0 or extent.right > size[0] or extent.top > size[1]:
        failures.append(f"GDS shapes reach beyond the outline, to {extent}")

    # Compare the pin shapes on each metal layer
    lef_pin_boxes = {}
    for name, pin in pins.items():
        for layer, box in pin["shapes"]:
            if layer not in METAL_LAYERS:
                failures.append(f"pin {name} is on {layer}, which is not a metal layer")
                continue
            lef_pin_boxes.setdefault(layer, []).append(box)
    for layer, number in METAL_LAYERS.items():
        lef_region = db.Region()
        for box in lef_pin_boxes.get(layer, []):
            lef_region.insert(db.Box(*box))
        gds_region = db.Region()
        index = layout.find_layer(number, PIN_DATATYPE)
        if index is not None:
            gds_region.insert(top.shapes(index))
        lef_region.merge()
        gds_region.merge()
        difference = lef_region ^ gds_region
        if not difference.is_empty():
            boxes = [polygon.bbox() for polygon in difference.each()][:3]
            failures.append(f"{layer}: LEF and GDS pin shapes differ by {difference.count()} pieces, "
                            f"first at {', '.join(str(box) for box in boxes)}")
        elif not lef_region.is_empty():
            report(f"pins: {layer} pin shapes agree ({lef_region.count()} merged shapes)")

    # Match every GDS label to a LEF pin at the same place
    labelled = set()
    label_count = 0
    for layer, number in METAL_LAYERS.items():
        index = layout.find_layer(number, LABEL_DATATYPE)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if not shape.is_text():
                continue
            label_count += 1
            text = shape.text
            point = (text.x, text.y)
            pin = pins.get(text.string)
            inside = pin is not None and any(
                pin_layer == layer and box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]
                for pin_layer, box in pin["shapes"])
            if inside:
                labelled.add(text.string)
            else:
                failures.append(f"GDS label {text.string} on {layer} at {point[0] / 1000:g} {point[1] / 1000:g} "
                                f"lies on no LEF shape of that pin")
    unlabelled = sorted(set(pins) - labelled)
    if unlabelled:
        failures.append(f"{len(unlabelled)} LEF pins have no GDS label, first {unlabelled[:5]}")
    report(f"labels: {label_count} GDS labels, {len(labelled)} of {len(pins)} LEF pins labelled at their shapes")

    # Check that every signal pin reaches the edge
    off_edge = []
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, box in pin["shapes"]:
            if not (box[0] == 0 or box[1] == 0 or box[2] == size[0] or box[3] == size[1]):
                off_edge.append(f"{name} {layer} {microns(box)}")
    if off_edge:
        failures.append(f"{len(off_edge)} signal pin shapes do not reach the edge, first {off_edge[:3]}")
    else:
        report("pins: every signal pin shape reaches the edge")

    # Check that the keep-out is open in the LEF
    keepout = keepout_box(size, args.keepout_size, args.keepout_centre)
    report(f"keep-out: {microns(keepout)}")
    closing = [(layer, box) for layer, box in obstructions if layer in KEEPOUT_LEF_LAYERS and overlaps(box, keepout)]
    closing += [(layer, box) for pin in pins.values() for layer, box in pin["shapes"]
                if layer in KEEPOUT_LEF_LAYERS and overlaps(box, keepout)]
    if closing:
        failures.append(f"{len(closing)} LEF shapes on li1 to met4 overlap the keep-out, first "
                        f"{closing[0][0]} {microns(closing[0][1])}")
    else:
        report("keep-out: no LEF obstruction or pin on li1 to met4 overlaps it")
    open_layers = sorted({layer for layer, _ in obstructions} - {layer for layer, box in obstructions
                                                                  if overlaps(box, keepout)})
    report(f"keep-out: open in the LEF on {' '.join(open_layers)}")

    # Check that the chip can reach the keep-out on met5 from a die edge
    # A met5 wire of the minimum width keeps its centre line half a width and one
    # spacing away from the block's met5 shapes.
    clearance = MET5_WIDTH // 2 + MET5_SPACING
    met5_shapes = db.Region()
    for layer, box in obstructions:
        if layer == "met5":
            met5_shapes.insert(db.Box(*box))
    for pin in pins.values():
        for layer, box in pin["shapes"]:
            if layer == "met5":
                met5_shapes.insert(db.Box(*box))
    free = db.Region(db.Box(*die)) - met5_shapes.sized(clearance)
    reaching = []
    for polygon in free.each():
        piece = db.Region(polygon)
        box = polygon.bbox()
        touches_edge = box.left <= 0 or box.bottom <= 0 or box.right >= size[0] or box.top >= size[1]
        over_keepout = not (piece & db.Region(db.Box(*keepout))).is_empty()
        if touches_edge and over_keepout:
            reaching.append((box.left, box.bottom, box.right, box.top))
    if not reaching:
        failures.append("met5: no free way for a met5 wire from a die edge to the keep-out")
    else:
        report(f"keep-out: {len(reaching)} free met5 ways from a die edge reach it, first {microns(reaching[0])}")

    # Check that the GDS holds nothing in the keep-out from the wells to via4
    keepout_region = db.Region(db.Box(*keepout))
    found = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in KEEPOUT_GDS_LAYERS or info.datatype == BLOCKAGE_DATATYPE:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, db.Box(*keepout))
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_text():
                point = shapes.trans() * shape.text.trans.disp.to_p()
                hit = keepout[0] < point.x < keepout[2] and keepout[1] < point.y < keepout[3]
            else:
                piece = db.Region(shape.polygon.transformed(shapes.trans())) & keepout_region
                hit = not piece.is_empty()
            if hit:
                found.append(f"{info.layer}/{info.datatype} in {shapes.cell().name}")
                break
            shapes.next()
    if found:
        failures.append(f"the GDS has shapes in the keep-out: {', '.join(found[:5])}")
    else:
        report("keep-out: the GDS holds no shape from the wells to via4 there")

    # Check that the LEF covers every drawn shape of the GDS with an obstruction or a pin
    # Only the parts of the outline that the LEF leaves open need a look.
    for layer, gds_layers in DRAWN_LAYERS.items():
        cover = db.Region()
        for obstruction_layer, box in obstructions:
            if obstruction_layer == layer:
                cover.insert(db.Box(*box))
        for pin in pins.values():
            for pin_layer, box in pin["shapes"]:
                if pin_layer == layer:
                    cover.insert(db.Box(*box))
        uncovered = db.Region(db.Box(*die)) - cover
        if uncovered.is_empty():
            continue
        for number, datatype in gds_layers:
            index = layout.find_layer(number, datatype)
            if index is None:
                continue
            hit = None
            for part in uncovered.each():
                shapes = top.begin_shapes_rec_overlapping(index, part.bbox())
                part_region = db.Region(part)
                while not shapes.at_end() and hit is None:
                    shape = shapes.shape()
                    if not shape.is_text():
                        piece = db.Region(shape.polygon.transformed(shapes.trans())) & part_region
                        if not piece.is_empty():
                            hit = piece.bbox()
                    shapes.next()
                if hit is not None:
                    break
            if hit is not None:
                failures.append(f"{layer}: GDS shapes ({number}/{datatype}) lie outside the LEF's obstructions "
                                f"and pins, first at {hit}")
    report("cover: checked that the LEF obstructions and pins cover the GDS shapes of each layer")

    return failures


# SDC

def sdc_statements(text):
    """Join continued lines and brace blocks, and drop comments."""
    statements = []
    current = ""
    for line in text.splitlines():
        if not current and line.lstrip().startswith("#"):
            continue
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        current += line
        if current.count("{") > current.count("}"):
            current += "\n"
            continue
        if current.strip():
            statements.append(current.strip())
        current = ""
    if current.strip():
        statements.append(current.strip())
    return statements


def strip_braces(statement):
    """Remove brace-quoted words, which the timer reads as they stand."""
    result = []
    depth = 0
    for character in statement:
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        elif depth == 0:
            result.append(character)
    if depth != 0:
        raise CheckError(f"unbalanced braces in: {statement[:120]}")
    return "".join(result)


def check_sdc_plain(args):
    failures = []
    text = Path(args.sdc).read_text()
    statements = sdc_statements(text)
    if not statements:
        raise CheckError(f"{args.sdc} holds no command")
    commands = {}
    for statement in statements:
        bare = strip_braces(statement)
        command = bare.split()[0]
        commands[command] = commands.get(command, 0) + 1
        if command not in SDC_COMMANDS:
            failures.append(f"not a plain SDC command: {statement[:120]}")
        if SDC_FORBIDDEN.search(statement):
            failures.append(f"names the sign-off command's SDC procedures or a machine path: {statement[:120]}")
        if "$" in bare:
            failures.append(f"uses a Tcl variable: {statement[:120]}")
        for query in re.findall(r"\[\s*([^\s\[\]]+)", bare):
            if query not in SDC_QUERIES:
                failures.append(f"runs {query} in brackets: {statement[:120]}")
    if "create_clock" not in commands:
        failures.append("no create_clock")
    summary = ", ".join(f"{count} {command}" for command, count in sorted(commands.items()))
    report(f"SDC {args.sdc}: {len(statements)} commands ({summary})")
    return failures


# Timer logs

def check_log(args):
    failures = []
    lines = Path(args.log).read_text(errors="replace").splitlines()
    done = f"views check: {args.label} done"
    if done not in lines:
        failures.append(f"the run did not end with '{done}'")
    allowed = 0
    allowed_patterns = allowed_warnings(args.allowed)
    for line in lines:
        if re.match(r"^(Warning|Error)\b", line) or re.search(r"\bSTA-\d+", line) or "not found" in line \
                or "matches nothing" in line:
            if any(pattern.search(line) for pattern in allowed_patterns):
                allowed += 1
                continue
            failures.append(line.strip()[:200])
    report(f"log {args.log}: {len(failures)} warnings or errors, {allowed} allowed by {args.allowed}")
    return failures


# Model against the routed design

def read_table(path):
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4 or words[2] not in ("setup", "hold"):
            raise CheckError(f"{path} line {number}: unparsed: {line}")
        port, clock, check, value = words
        rows[(port, check)] = (clock, None if value == "none" else float(value))
    if not rows:
        raise CheckError(f"{path} is empty")
    return rows


def check_compare(args):
    failures = []
    design = read_table(args.design)
    model = read_table(args.model)
    if set(design) != set(model):
        only_design = sorted(set(design) - set(model))[:3]
        only_model = sorted(set(model) - set(design))[:3]
        failures.append(f"the tables list other ports: only in the design {only_design}, only in the model {only_model}")
    optimistic = args.optimistic_ps / 1000
    pessimistic = args.pessimistic_ps / 1000
    worst = {}
    for key in sorted(set(design) & set(model)):
        port, check = key
        clock, design_slack = design[key]
        model_clock, model_slack = model[key]
        group = (clock, check)
        entry = worst.setdefault(group, {"compared": 0, "without": 0, "difference": 0.0, "port": "-",
                                        "optimistic": None, "optimistic_port": "-"})
        if (design_slack is None) != (model_slack is None):
            failures.append(f"{port} {check}: a path in only one of design ({design_slack}) and model ({model_slack})")
            continue
        if design_slack is None:
            entry["without"] += 1
            continue
        entry["compared"] += 1
        difference = model_slack - design_slack
        if abs(difference) > abs(entry["difference"]) or entry["port"] == "-":
            entry["difference"] = difference
            entry["port"] = port
        if entry["optimistic"] is None or difference > entry["optimistic"]:
            entry["optimistic"] = difference
            entry["optimistic_port"] = port
        if difference > optimistic or difference < -pessimistic:
            failures.append(f"{port} {check} at {clock}: model slack {model_slack:.4f} ns, design {design_slack:.4f} ns, "
                            f"{difference * 1000:+.1f} ps")
    for (clock, check), entry in sorted(worst.items()):
        highest = "" if entry["optimistic"] is None else \
            f", highest {entry['optimistic'] * 1000:+.1f} ps at {entry['optimistic_port']}"
        report(f"{args.label} {clock} {check}: {entry['compared']} ports compared, {entry['without']} without a path, "
               f"model minus design slack largest {entry['difference'] * 1000:+.1f} ps at {entry['port']}{highest}")
        if entry["compared"] == 0:
            failures.append(f"{clock} {check}: no port with a path to compare")
    return failures


# Bad inputs made from the good views

def make_bad(args):
    source = Path(args.input)
    target = Path(args.output)
    target.parent.mkdir(parents=True, exist_ok=True)
    text = source.read_text()
    if args.kind == "lef-pin-moved":
        # Move the named pin 2 um along its edge
        match = re.search(rf"\n  PIN {re.escape(args.name)}\n.*?\n  END {re.escape(args.name)}\n", text, re.S)
        if match is None:
            raise CheckError(f"{source}: no pin {args.name}")
        block = match.group(0)
        width = float(re.search(r"\n  SIZE (\S+) BY", text).group(1))

        def move(rect):
            x1, y1, x2, y2 = (float(value) for value in rect.group(1).split())
            if x1 == 0 or x2 == width:
                y1, y2 = y1 + 2, y2 + 2
            else:
                x1, x2 = x1 + 2, x2 + 2
            return f"RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;"
        moved = re.sub(r"RECT\s+([-\d. ]+?)\s*;", move, block)
        text = text.replace(block, moved)
    elif args.kind == "lef-keepout-closed":
        # Close the keep-out on met3 with one more obstruction
        macro, size, pins, obstructions = read_lef(source)
        box = keepout_box(size, args.keepout_size, args.keepout_centre)
        extra = f"    LAYER met3 ;\n     RECT  {' '.join(f'{value / 1000:g}' for value in box)} ;\n  END\nEND {macro}"
        text, count = re.subn(rf"\n  END\nEND {re.escape(macro)}", "\n" + extra, text)
        if count != 1:
            raise CheckError(f"{source}: no obstruction section at the end of the macro")
    elif args.kind == "lef-met5-closed":
        # Close met5 over the whole die, as a bloated abstract does
        macro, size, pins, obstructions = read_lef(source)
        extra = f"    LAYER met5 ;\n     RECT  0 0 {size[0] / 1000:g} {size[1] / 1000:g} ;\n  END\nEND {macro}"
        text, count = re.subn(rf"\n  END\nEND {re.escape(macro)}", "\n" + extra, text)
        if count != 1:
            raise CheckError(f"{source}: no obstruction section at the end of the macro")
    elif args.kind == "lef-obstruction-dropped":
        # Drop the obstructions of the named layer
        start = text.find("\n  OBS\n")
        if start < 0:
            raise CheckError(f"{source}: no obstructions")
        obstructions, count = re.subn(rf"\n\s*LAYER {re.escape(args.name)} ;\n(?:\s*RECT [^\n]*\n)+", "\n",
                                      text[start:], count=1)
        if count != 1:
            raise CheckError(f"{source}: no obstruction on {args.name}")
        text = text[:start] + obstructions
    elif args.kind == "sdc-procedures":
        # Put back the SDC procedures of the project's constraints
        text = "source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]\n" + text
    elif args.kind == "sdc-missing-port":
        # Name a port that the design does not have
        text += f"set_input_delay 1.0 -clock [get_clocks {{clk}}] [get_ports {{{args.name}}}]\n"
    elif args.kind == "sdc-library":
        # Name one corner's library in the driving cells again
        text = text.replace("\nset_driving_cell ", f"\nset_driving_cell -library {args.name} ")
    elif args.kind == "lib-scaled-arc":
        # Scale every table of the named pin's timing groups
        match = re.search(rf'\n    pin\("{re.escape(args.name)}"\) \{{\n.*?\n    \}}\n', text, re.S)
        if match is None:
            raise CheckError(f"{source}: no pin {args.name}")
        block = match.group(0)

        def scale(values):
            numbers = re.sub(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                             lambda number: f"{float(number.group(0)) * args.factor:.5g}", values.group(1))
            return f"values({numbers})"
        scaled, count = re.subn(r"values\((.*?)\)", scale, block, flags=re.S)
        if count == 0:
            raise CheckError(f"{source}: pin {args.name} has no tables")
        text = text.replace(block, scaled)
    else:
        raise CheckError(f"unknown bad case {args.kind}")
    if text == source.read_text():
        raise CheckError(f"the bad case {args.kind} changed nothing in {source}")
    target.write_text(text)
    report(f"bad case {args.kind}: wrote {target} from {source}")
    return []


def lef_parts(path):
    """Split an abstract into the text before its first pin, its pins by name, and the rest."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    head, pins, tail = [], {}, []
    current = None
    for line in lines:
        match = re.match(r"^  PIN (\S+)\s*$", line)
        if match:
            current = match.group(1)
            if current in pins:
                raise CheckError(f"{path}: pin {current} stands twice")
            pins[current] = [line]
            continue
        if current is not None:
            pins[current].append(line)
            if re.match(rf"^  END {re.escape(current)}\s*$", line):
                current = None
            continue
        (tail if pins else head).append(line)
    if current is not None:
        raise CheckError(f"{path}: pin {current} has no END")
    if not pins:
        raise CheckError(f"{path}: no pin found")
    return head, pins, tail


def check_lef_same(args):
    """The abstract must hold the reference's text exactly: the same lines before the first pin,
    the same pins line for line, and the same obstructions and end. Only the order of the pin
    blocks may differ."""
    failures = []
    head, pins, tail = lef_parts(args.lef)
    ref_head, ref_pins, ref_tail = lef_parts(args.reference)
    if head != ref_head:
        failures.append("the lines before the first pin differ")
    for name in sorted(set(ref_pins) - set(pins)):
        failures.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(ref_pins)):
        failures.append(f"pin {name} is new")
    for name in sorted(set(pins) & set(ref_pins)):
        if pins[name] != ref_pins[name]:
            failures.append(f"pin {name} differs")
    if tail != ref_tail:
        failures.append("the obstructions or the end differ")
    order = [name for name in pins] != [name for name in ref_pins]
    report(f"LEF {args.lef} against {args.reference}: {len(pins)} pins, {len(tail)} lines after them, "
           f"pins {'in another order' if order else 'in the same order'}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    lef_gds = commands.add_parser("lef-gds", help="LEF against GDS, and the keep-out")
    lef_gds.add_argument("--lef", required=True)
    lef_gds.add_argument("--gds", required=True)
    for command in (lef_gds,):
        command.add_argument("--keepout-size", type=float, required=True)
        command.add_argument("--keepout-centre", type=float, nargs=2, required=True)

    sdc_plain = commands.add_parser("sdc-plain", help="an SDC of plain commands only")
    sdc_plain.add_argument("sdc")

    log = commands.add_parser("log", help="a timer log without warnings")
    log.add_argument("--log", required=True)
    log.add_argument("--allowed", required=True, help="file of allowed warnings")
    log.add_argument("--label", required=True)

    compare = commands.add_parser("compare", help="model slack against design slack")
    compare.add_argument("--design", required=True)
    compare.add_argument("--model", required=True)
    compare.add_argument("--label", required=True)
    compare.add_argument("--optimistic-ps", type=float, required=True,
                         help="largest amount by which the model's slack may exceed the design's")
    compare.add_argument("--pessimistic-ps", type=float, required=True,
                         help="largest amount by which the model's slack may fall short of the design's")

    lef_same = commands.add_parser("lef-same", help="an abstract with the reference's pins and shapes")
    lef_same.add_argument("--lef", required=True)
    lef_same.add_argument("--reference", required=True)

    bad = commands.add_parser("bad", help="write a bad input from a good view")
    bad.add_argument("--kind", required=True)
    bad.add_argument("--input", required=True)
    bad.add_argument("--output", required=True)
    bad.add_argument("--name", default="")
    bad.add_argument("--factor", type=float, default=1.0)
    bad.add_argument("--keepout-size", type=float, default=0.0)
    bad.add_argument("--keepout-centre", type=float, nargs=2, default=(0.0, 0.0))

    args = parser.parse_args()
    checks = {"lef-gds": check_lef_gds, "sdc-plain": check_sdc_plain, "log": check_log, "compare": check_compare,
              "lef-same": check_lef_same, "bad": make_bad}
    name = {"lef-gds": "LEF and GDS", "sdc-plain": f"plain SDC {getattr(args, 'sdc', '')}",
            "log": f"log {getattr(args, 'log', '')}", "compare": f"model and design {getattr(args, 'label', '')}",
            "lef-same": "same abstract", "bad": "bad case"}[args.command]
    try:
        failures = checks[args.command](args)
    except (CheckError, OSError, ValueError) as error:
        report(f"{name}: cannot check: {error}")
        return 1
    for failure in failures[:20]:
        report(f"FAIL {failure}")
    if len(failures) > 20:
        report(f"... {len(failures) - 20} more")
    if failures:
        report(f"{name}: failed")
        return 1
    report(f"{name}: {'written' if args.command == 'bad' else 'passed'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
