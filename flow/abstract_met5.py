# Met5 obstructions of the top's abstract

import os
import sys

import klayout.db as db

MET5 = (72, 20)


def met5_rectangles(gds_file):
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    layer = layout.find_layer(*MET5)
    if layer is None:
        sys.exit(f"abstract met5: {gds_file} has no met5 layer {MET5}")
    region = db.Region(top.begin_shapes_rec(layer))
    region.merge()
    rectangles = []
    for polygon in region.decompose_trapezoids_to_region(0).each():
        if not polygon.is_box():
            sys.exit("abstract met5: a met5 shape is not a rectangle after decomposition")
        box = polygon.bbox()
        rectangles.append([value * layout.dbu for value in (box.left, box.bottom, box.right, box.top)])
    if not rectangles:
        sys.exit(f"abstract met5: {gds_file} has no met5 shape")
    return sorted(rectangles, key=lambda rect: (rect[1], rect[0]))


def micron(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text else "0"


def main():
    lef_file, gds_file = sys.argv[1:3]
    rectangles = met5_rectangles(gds_file)
    with open(lef_file) as stream:
        lines = stream.read().split("\n")

    # Replace the met5 obstruction by the block's own met5 shapes
    # The abstract closes met5 over the whole die, but the chip reaches the monitor
    # in the keep-out on met5, between the block's straps and wires.
    output = []
    in_obstruction = False
    in_met5 = False
    replaced = 0
    for line in lines:
        words = line.split()
        if words == ["OBS"]:
            in_obstruction = True
        elif in_obstruction and words == ["END"]:
            in_obstruction = False
            in_met5 = False
        elif in_obstruction and len(words) == 3 and words[0] == "LAYER":
            in_met5 = words[1] == "met5"
            if in_met5:
                output.append(line)
                indent = line[: line.index("LAYER")] + " "
                for rect in rectangles:
                    output.append(f"{indent}RECT  {' '.join(micron(value) for value in rect)} ;")
                replaced += 1
                continue
        if in_met5 and words and words[0] == "RECT":
            continue
        output.append(line)
    if replaced != 1:
        sys.exit(f"abstract met5: {lef_file} has {replaced} met5 obstruction layers, not 1")

    with open(lef_file + ".new", "w") as stream:
        stream.write("\n".join(output))
    os.replace(lef_file + ".new", lef_file)
    print(f"abstract met5: {len(rectangles)} met5 obstruction rectangles from {gds_file} written to {lef_file}")


if __name__ == "__main__":
    main()
