#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys

import klayout.db as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def netlist_ports(netlist, top):
    ports = []
    in_top = False
    with open(netlist) as stream:
        for line in stream:
            if re.match(r"\s*module\s+%s\b" % re.escape(top), line):
                in_top = True
                continue
            if not in_top:
                continue
            if re.match(r"\s*(wire|assign|endmodule)\b", line):
                break
            found = re.match(r"\s*(?:input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;", line)
            if found:
                high, low, name = found.groups()
                if high is None:
                    ports.append(name)
                else:
                    ports += ["%s[%d]" % (name, bit) for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
    return ports


def die_size(def_file):
    units = 1000
    with open(def_file) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                return x1 - x0, y1 - y0
    sys.exit("gds check: no DIEAREA in %s" % def_file)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--allow-empty", default="", help="cells that may hold no shape")
    parser.add_argument("--supplies", default="VDD VSS")
    parser.add_argument("--supply-layer", default="M9")
    parser.add_argument("--pin-datatype", type=int, default=251)
    parser.add_argument("--label-datatype", type=int, default=2)
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL: " + message)

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        sys.exit("gds check: top cells %s, not %s alone" % (tops, args.top))
    top = layout.top_cell()

    # OUTLINE
    width, height = die_size(args.def_file)
    box = top.dbbox()
    if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        fail("the layout spans %s, not the die 0 0 %.3f %.3f" % (box, width, height))
    else:
        print("ok:   layout spans the die, %.3f x %.3f um" % (width, height))

    # MERGED CELLS
    allowed = args.allow_empty.split()
    empty = []
    used = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        used += 1
        if cell.bbox().empty():
            empty.append(cell.name)
    unexpected = [name for name in empty if not any(fnmatch.fnmatch(name, pattern) for pattern in allowed)]
    if unexpected:
        fail("%d of %d cells hold no shape, such as %s" % (len(unexpected), used, unexpected[0]))
    else:
        print("ok:   %d cells below the top hold shapes" % (used - len(empty)))
    for name in sorted(set(empty) - set(unexpected)):
        print("note: %s holds no shape (allowed)" % name)

    # PINS
    labels = {}
    pin_regions = {}
    for layer, number in LAYERS.items():
        pin_regions[layer] = db.Region(top.shapes(layout.layer(number, args.pin_datatype)))
        for shape in top.shapes(layout.layer(number, args.label_datatype)).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer, shape.text_pos))
    ports = netlist_ports(args.netlist, args.top)
    if not ports:
        fail("no port of %s found in %s" % (args.top, args.netlist))
    unlabelled = [port for port in ports if port not in labels]
    unpinned = []
    for port in ports:
        for layer, point in labels.get(port, []):
            probe = db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))
            if (pin_regions[layer] & probe).is_empty():
                unpinned.append(port)
                break
    if unlabelled:
        fail("%d ports have no label, such as %s" % (len(unlabelled), unlabelled[0]))
    if unpinned:
        fail("%d port labels lie on no pin shape, such as %s" % (len(unpinned), unpinned[0]))
    if not unlabelled and not unpinned:
        print("ok:   %d ports labelled on their pin shapes" % len(ports))
    for supply in args.supplies.split():
        on_layer = [point for layer, point in labels.get(supply, []) if layer == args.supply_layer]
        pinned = [point for point in on_layer
                  if not (pin_regions[args.supply_layer] & db.Region(db.Box(point.x - 1, point.y - 1, point.x + 1, point.y + 1))).is_empty()]
        if not pinned:
            fail("%s has no label on a %s pin shape" % (supply, args.supply_layer))
        else:
            print("ok:   %s labelled on %d %s pin shapes" % (supply, len(pinned), args.supply_layer))
    counts = {layer: region.count() for layer, region in pin_regions.items() if not region.is_empty()}
    print("pins: shapes by layer: %s" % ", ".join("%s %d" % item for item in counts.items()))

    if failures:
        print("gds check: %d failures" % len(failures))
        sys.exit(1)
    print("gds check: passed")


if __name__ == "__main__":
    main()
