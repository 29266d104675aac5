#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"drop_tied_ports: {message}", file=sys.stderr)
    sys.exit(1)


def drop_port(statements, port):
    pattern = re.compile(r"(?<![\w\\.$])" + re.escape(port) + r"(?![\w$])")
    kept = []
    freed = 0
    declared = False
    for statement in statements:
        if not pattern.search(statement):
            kept.append(statement)
            continue

        # Module header
        header = re.match(r"(.*?\bmodule\s+\S+\s*\()(.*)(\)\s*)$", statement, re.S)
        if header:
            names = [name.strip() for name in header.group(2).split(",")]
            if port not in names:
                fail(f"{port} is not a port of the module")
            names.remove(port)
            kept.append(header.group(1) + ", ".join(names) + header.group(3))
            continue

        # Declaration
        if re.match(r"\s*output\s+(\[\d+:\d+\]\s*)?" + re.escape(port) + r"\s*$", statement):
            declared = True
            continue

        # A tie cell's output is left open
        cell = re.match(r"\s*(TIE(HI|LO)\w*)\s+\S+\s*\(", statement)
        tied = re.compile(r"\.(H|L)\(\s*" + re.escape(port) + r"(\s*\[\d+\])?\s*\)")
        if cell and tied.search(statement) and not pattern.search(tied.sub("", statement)):
            kept.append(tied.sub(lambda match: f".{match.group(1)}()", statement))
            freed += 1
            continue
        fail(f"{port} is read or driven by more than a tie cell: {statement.strip()[:200]}")

    if not declared:
        fail(f"{port} is not declared as an output")
    return kept, freed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()
    if text.count("endmodule") != 1:
        fail("the netlist must hold exactly one module")
    statements = text.split(";")
    for port in args.port:
        statements, freed = drop_port(statements, port)
        if freed == 0:
            fail(f"no tie cell drives {port}")
        print(f"drop_tied_ports: {port} left out, {freed} tie outputs left open")
    with open(args.output, "w") as target:
        target.write(";".join(statements))


if __name__ == "__main__":
    main()
