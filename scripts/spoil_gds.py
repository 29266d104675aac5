#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--label", required=True, help="port whose labels go")
    parser.add_argument("--empty-cell", required=True, help="cell whose shapes go")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    removed = 0
    for layer in layout.layer_indexes():
        shapes = top.shapes(layer)
        labels = [shape for shape in shapes.each(db.Shapes.STexts) if shape.text_string == args.label]
        for shape in labels:
            shapes.erase(shape)
        removed += len(labels)

    cell = layout.cell(args.empty_cell)
    if not removed or cell is None:
        sys.exit("spoil: no label %s or no cell %s" % (args.label, args.empty_cell))
    cell.clear_shapes()
    cell.clear_insts()
    layout.write(args.output)
    print("spoil: %d labels of %s removed, %s emptied" % (removed, args.label, args.empty_cell))


if __name__ == "__main__":
    main()
