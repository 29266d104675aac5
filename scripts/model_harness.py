#!/usr/bin/env python3
import argparse
import re
import sys


def port_declarations(netlist, top):
    declarations = []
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
            found = re.match(r"\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_]\w*)\s*;", line)
            if found:
                declarations.append(found.groups())
    return declarations


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="the block's netlist, for its ports")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--harness", required=True)
    args = parser.parse_args()

    declarations = port_declarations(args.netlist, args.top)
    if not declarations:
        sys.exit("harness: no port of %s in %s" % (args.top, args.netlist))
    names = [name for _, _, name in declarations]
    lines = ["module %s (%s);" % (args.harness, ", ".join(names))]
    for direction, width, name in declarations:
        lines.append("  %s %s%s;" % (direction, width + " " if width else "", name))
    connections = ",\n    ".join(".%s(%s)" % (name, name) for name in names)
    lines.append("  %s u_block (\n    %s);" % (args.top, connections))
    lines.append("endmodule")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("harness: %s with %d ports around %s" % (args.harness, len(names), args.top))


if __name__ == "__main__":
    main()
