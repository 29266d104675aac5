#!/usr/bin/env python3
import argparse
import re
import sys


def scan_input(text, name):
    head = re.escape(name) + (r'\s+\(' if name.startswith('\\') else r'\s*\(')
    match = re.search(r'(?<=\s)' + head, text)
    if not match:
        sys.exit('no instance %s' % name)
    # The span takes the space after the net name, which an escaped name needs.
    pin = re.compile(r'\.SI\(\s*(\\\S+\s+|[^\s()]+\s*)\)').search(text, match.end(), text.index(';', match.end()))
    if not pin:
        sys.exit('no SI pin on %s' % name)
    return pin.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('order')
    parser.add_argument('chain', type=int)
    parser.add_argument('first', type=int)
    parser.add_argument('second', type=int)
    parser.add_argument('output')
    options = parser.parse_args()

    names = {}
    with open(options.order) as handle:
        for line in handle:
            chain, position, name = line.split(maxsplit=2)
            if int(chain) == options.chain and int(position) in (options.first, options.second):
                names[int(position)] = name.strip()
    if len(names) != 2:
        sys.exit('chain %d has no flops at %d and %d' % (options.chain, options.first, options.second))

    with open(options.netlist) as handle:
        text = handle.read()
    spans = sorted(scan_input(text, names[position]) for position in (options.first, options.second))
    (start_a, end_a), (start_b, end_b) = spans
    text = text[:start_a] + text[start_b:end_b] + text[end_a:start_b] + text[start_a:end_a] + text[end_b:]
    with open(options.output, 'w') as handle:
        handle.write(text)
    print('SI of %s and %s swapped' % (names[options.first], names[options.second]))


if __name__ == '__main__':
    main()
