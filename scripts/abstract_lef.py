#!/usr/bin/env python3
import argparse
import re
import sys


def routing_layers(tech_lef):
    layers = []
    name = None
    for line in open(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            name = words[1]
        elif name and words[:2] == ["TYPE", "ROUTING"]:
            layers.append(name)
            name = None
    return layers


# Layers that regular and special nets use in the DEF, by net name
def def_layers(def_file, layers):
    wanted = "|".join(re.escape(layer) for layer in layers)
    pattern = re.compile(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(%s)\b" % wanted)
    found = {}
    section = None
    net = None
    with open(def_file) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                net = words[1]
            for layer in pattern.findall(line):
                found.setdefault((section, layer), set()).add(net)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("shapes", help="abstract as the layout tool wrote it")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the block")
    parser.add_argument("--closed", required=True, help="highest signal layer; it and every layer below are closed")
    parser.add_argument("--supplies", default="VDD VSS")
    args = parser.parse_args()

    layers = routing_layers(args.tech)
    if args.closed not in layers:
        sys.exit("abstract: %s is no routing layer of %s" % (args.closed, args.tech))
    closed = layers[: layers.index(args.closed) + 1]
    open_layers = layers[len(closed):]
    supplies = set(args.supplies.split())

    # Only the supplies may have metal above the closed layers
    faults = []
    for (section, layer), nets in sorted(def_layers(args.def_file, open_layers).items()):
        others = sorted(nets - supplies)
        if others:
            faults.append("%s on %s in %s, such as %s" % (len(others), layer, section, others[0]))
    if faults:
        sys.exit("abstract: nets other than the supplies above %s: %s" % (args.closed, "; ".join(faults)))

    text = open(args.shapes).read()
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    obs = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    if not size or not obs:
        sys.exit("abstract: %s has no SIZE or no OBS" % args.shapes)
    width, height = size.groups()

    # Shapes above the closed layers must all be supply pins
    written = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", obs.group(0), re.M))
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S)
    pin_layers = {}
    for name, body in pins:
        for layer in re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M):
            pin_layers.setdefault(layer, set()).add(name)
    for layer in sorted(written & set(open_layers)):
        if not pin_layers.get(layer, set()) & supplies:
            sys.exit("abstract: shapes on %s, where no supply has a pin" % layer)
    for layer in open_layers:
        if pin_layers.get(layer, set()) - supplies:
            sys.exit("abstract: signal pins on %s, above the closed layers" % layer)

    lines = ["  OBS\n"]
    for layer in closed:
        lines.append("    LAYER %s ;\n" % layer)
        lines.append("     RECT  0 0 %s %s ;\n" % (width, height))
    lines.append("  END\n")
    dropped = sorted(written - set(layers))
    with open(args.output, "w") as stream:
        stream.write(text[: obs.start()] + "".join(lines) + text[obs.end():])
    print("abstract: %s x %s um, %d pins, %s closed, shapes of %s left to the supply pins, %s dropped"
          % (width, height, len(pins), "-".join([closed[0], closed[-1]]),
             ", ".join(sorted(written & set(open_layers))) or "no layer",
             ", ".join(dropped) or "nothing"))


if __name__ == "__main__":
    main()
