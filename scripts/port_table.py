#!/usr/bin/env python3
import argparse
import csv
import sys

CHECKS = [("setup", "input setup"), ("hold", "input hold"),
          ("output_max", "clock to output, max"), ("output_min", "clock to output, min")]


def table(rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in rows:
        lines.append("   * - " + row[0])
        lines += ["     - " + cell for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("csv", nargs="+", help="port timing of each corner and view")
    parser.add_argument("--corners", required=True)
    parser.add_argument("--groups", default="rx_ res_ fill_ reg_ scan_")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    figures = {}
    insertion = {}
    for name in args.csv:
        with open(name) as stream:
            for row in csv.DictReader(stream):
                if "mean_ps" in row:
                    insertion[(row["corner"], row["clock"])] = row["mean_ps"]
                else:
                    figures[(row["corner"], row["view"], row["group"], row["check"])] = row
    corners = args.corners.split()

    header = ["ports", "figure"]
    for corner in corners:
        header += ["%s flat" % corner, "%s model" % corner]
    rows = []
    apart = []
    for group in args.groups.split():
        for check, label in CHECKS:
            cells = []
            seen = False
            for corner in corners:
                flat = figures.get((corner, "flat", group, check), {}).get("ps", "")
                model = figures.get((corner, "model", group, check), {}).get("ps", "")
                seen = seen or bool(flat or model)
                if flat and model and abs(float(flat) - float(model)) > args.tolerance:
                    apart.append("%s %s at %s: flat %s ps, model %s ps (%+.1f), flat path %s to %s"
                                 % (group, label, corner, flat, model, float(model) - float(flat),
                                    figures[(corner, "flat", group, check)]["start"],
                                    figures[(corner, "flat", group, check)]["end"]))
                cells += [flat or "-", model or "-"]
            if seen:
                rows.append(["``%s``" % group, label] + cells)
    if not rows:
        sys.exit("port table: no figures in %s" % " ".join(args.csv))

    lines = table([header] + rows)
    clocks = sorted({clock for _, clock in insertion})
    if clocks:
        lines += [""] + table([["clock"] + ["%s mean insertion (ps)" % corner for corner in corners]]
                              + [["``%s``" % clock] + [insertion.get((corner, clock), "-") for corner in corners]
                                 for clock in clocks])
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print()
    print("%d figures differ by more than %.0f ps" % (len(apart), args.tolerance))
    for line in apart:
        print("  " + line)


if __name__ == "__main__":
    main()
