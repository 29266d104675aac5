#!/usr/bin/env python3
import argparse
import collections
import re
import sys

EDGE_TOLERANCE = 0.001


def netlist_ports(netlist, top):
    ports = {}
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
            found = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;\s]+)\s*;", line)
            if found:
                direction, high, low, name = found.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports["%s[%d]" % (name, bit)] = direction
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
    sys.exit("abstract check: no DIEAREA in %s" % def_file)


def rects(body):
    shapes = []
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, *map(float, words[1:5])))
    return shapes


def edge_of(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if abs(x0) < EDGE_TOLERANCE:
        return "west"
    if abs(x1 - width) < EDGE_TOLERANCE:
        return "east"
    if abs(y0) < EDGE_TOLERANCE:
        return "south"
    if abs(y1 - height) < EDGE_TOLERANCE:
        return "north"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--closed", required=True, help="closed layers, lowest to highest")
    parser.add_argument("--supply-layers", required=True)
    parser.add_argument("--supplies", default="VDD:POWER VSS:GROUND")
    parser.add_argument("--groups", default="rx_ res_ fill_ reg_ scan_")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print("FAIL: " + message)

    text = open(args.lef).read()
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\n", text, re.M | re.S)
    if not macro or macro.group(1) != args.top:
        sys.exit("abstract check: no MACRO %s in %s" % (args.top, args.lef))
    body = macro.group(2)

    # OUTLINE
    width, height = die_size(args.def_file)
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
    if not re.search(r"^\s*CLASS\s+BLOCK\s*;", body, re.M):
        fail("the macro is not of class BLOCK")
    if not size or abs(float(size.group(1)) - width) > EDGE_TOLERANCE or abs(float(size.group(2)) - height) > EDGE_TOLERANCE:
        fail("size %s is not the die's %.3f x %.3f um" % (size.groups() if size else "missing", width, height))
    else:
        print("ok:   outline %.3f x %.3f um" % (width, height))

    # SIGNAL PINS
    pins = {name: pin for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S)}
    supplies = dict(entry.split(":") for entry in args.supplies.split())
    ports = netlist_ports(args.netlist, args.top)
    if not ports:
        fail("no port of %s found in %s" % (args.top, args.netlist))
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - set(supplies))
    if missing:
        fail("%d ports have no pin, such as %s" % (len(missing), missing[0]))
    if extra:
        fail("%d pins are no port of the netlist, such as %s" % (len(extra), extra[0]))
    by_group = collections.defaultdict(lambda: collections.defaultdict(list))
    wrong = []
    for name, direction in ports.items():
        if name not in pins:
            continue
        pin = pins[name]
        lef_direction = re.search(r"DIRECTION\s+(\w+)", pin)
        if not lef_direction or lef_direction.group(1).lower() != direction:
            wrong.append("%s is %s in the netlist" % (name, direction))
        shapes = rects(pin)
        edges = {edge_of(shape, width, height) for shape in shapes}
        if not shapes or None in edges or len(edges) != 1:
            wrong.append("%s has a shape off the outline's edge" % name)
            continue
        group = next((prefix for prefix in args.groups.split() if name.startswith(prefix)), name)
        layer, x0, y0, x1, y1 = shapes[0]
        along = (y0 + y1) / 2 if edges & {"west", "east"} else (x0 + x1) / 2
        by_group[(edges.pop(), group)][layer].append(along)
    for message in wrong[:5]:
        fail(message)
    if len(wrong) > 5:
        fail("%d more pins with the faults above" % (len(wrong) - 5))
    if not missing and not extra and not wrong:
        print("ok:   %d signal pins, each on the outline's edge with the netlist's direction" % len(ports))
    for (edge, group), layers in sorted(by_group.items()):
        places = [value for values in layers.values() for value in values]
        print("pins: %-5s %-12s %4d on %-7s from %.3f to %.3f um" % (
            edge, group, len(places), "+".join(sorted(layers)), min(places), max(places)))

    # SUPPLY PINS
    for name, use in supplies.items():
        if name not in pins:
            fail("no supply pin %s" % name)
            continue
        if not re.search(r"USE\s+%s\s*;" % use, pins[name]):
            fail("%s is not USE %s" % (name, use))
        counts = collections.Counter(shape[0] for shape in rects(pins[name]))
        for layer in args.supply_layers.split():
            if not counts[layer]:
                fail("%s has no pin shape on %s" % (name, layer))
        print("pins: %s on %s" % (name, ", ".join("%d on %s" % (counts[layer], layer) for layer in sorted(counts))))

    # OBSTRUCTIONS
    obs = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
    blocked = {}
    for layer, x0, y0, x1, y1 in rects(obs.group(1)) if obs else []:
        if x0 <= EDGE_TOLERANCE and y0 <= EDGE_TOLERANCE and x1 >= width - EDGE_TOLERANCE and y1 >= height - EDGE_TOLERANCE:
            blocked[layer] = "whole"
        else:
            blocked.setdefault(layer, "part")
    closed = args.closed.split()
    for layer in closed:
        if blocked.get(layer) != "whole":
            fail("%s is not obstructed over the whole outline" % layer)
    others = sorted(set(blocked) - set(closed))
    if others:
        fail("obstructions on %s as well" % ", ".join(others))
    if all(blocked.get(layer) == "whole" for layer in closed) and not others:
        print("ok:   %s obstructed over the whole outline, nothing else" % ", ".join(closed))

    if failures:
        print("abstract check: %d failures" % len(failures))
        sys.exit(1)
    print("abstract check: passed")


if __name__ == "__main__":
    main()
