#!/usr/bin/env python3
import re
import sys

# Operation order of the sweep sets, as model/gen_cases.py writes them (--sweep).
GROUPS = [('fp64', 0, list(range(8, 13))), ('fp64', 0, list(range(13, 18)) + [24]),
          ('fp32', 0, list(range(8, 18)) + [24]), ('fp32', 4, list(range(8, 18)) + [24])]
FLOOR = 7.9


def rates(pattern):
    # Elements a cycle, first to last result beat, of every sweep operation in the bench logs.
    found = {}
    for number, (etype, base, lengths) in enumerate(GROUPS):
        name = pattern % number
        try:
            text = open(name).read()
        except OSError as error:
            raise SystemExit('%s: %s' % (name, error))
        if 'BENCH PASS' not in text:
            raise SystemExit('%s: the run did not pass' % name)
        figures = re.findall(r'(\d+) elements, (\d+) cycles first to last beat', text)
        cases = [(etype, base, blocklen, gap) for blocklen in lengths for gap in range(32)]
        if len(figures) != len(cases):
            raise SystemExit('%s: %d operations, %d expected' % (name, len(figures), len(cases)))
        for case, (elements, cycles) in zip(cases, figures):
            found[case] = int(elements) / (int(cycles) + 1)
    return found


def main(argv):
    if len(argv) != 3:
        raise SystemExit('usage: sweep_rates.py NEW_LOGS FROZEN_LOGS (each a pattern with %d)')
    new, frozen = rates(argv[1]), rates(argv[2])
    slower = [case for case in new if new[case] < frozen[case] - 0.005]
    faster = [case for case in new if new[case] > frozen[case] + 0.005]
    print('%d cases; under %.1f: frozen %d, early reads %d; slower than frozen %d, faster %d' % (
        len(new), FLOOR, sum(v < FLOOR for v in frozen.values()), sum(v < FLOOR for v in new.values()),
        len(slower), len(faster)))
    print()
    rule = '====  ====  ======  ====  ======  ==========='
    print(rule)
    print('type  base  blocks  gap   frozen  early reads')
    print(rule)
    for case in sorted(new):
        if new[case] < FLOOR or case in slower:
            etype, base, blocklen, gap = case
            print('%-4s  %4d  %6d  %3d   %6.2f  %11.2f' % (etype, base, blocklen, gap, frozen[case], new[case]))
    print(rule)
    return 1 if slower else 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
