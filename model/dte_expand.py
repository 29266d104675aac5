#!/usr/bin/env python3
import sys

LANES = 8
SLOTS = 4
QUEUE_DEPTH = 8


def word(addr):
    return (addr >> 3) & 0x1FFF


def bank(addr):
    return word(addr) & 31


def meets(first, second):
    # Two units read one bank at two rows.
    return bank(first) == bank(second) and word(first) != word(second)


# BLOCKS
# A block as the block checks leave it: byte address, units, unit size and whether it holds the
# 32-bit pieces of 64-bit elements at 4 modulo 8.

class Block:

    def __init__(self, addr, units, size, split=False, last=False):
        self.addr = addr
        self.units = units
        self.size = size
        self.split = split
        self.last = last
        self.pack = False
        self.clash = {}

    def unit(self, index):
        return (self.addr + self.size * index) & 0xFFFF

    def tail(self, count):
        return [self.unit(self.units - k) for k in range(1, count + 1)]


def check_blocks(blocks):
    # Stage three of the block checks: for each tail length of the block before, the head units
    # that meet that tail.
    before = None
    for block in blocks:
        block.pack = (before is not None and not before.last and before.size == block.size and
                      before.split == block.split)
        for tail_units in range(1, LANES):
            tail = before.tail(tail_units) if before is not None else []
            block.clash[tail_units] = [q for q in range(min(LANES - tail_units, block.units))
                                       if any(meets(other, block.unit(q)) for other in tail)]
        block.clash[0] = []
        before = block
    return blocks


def frozen_limit(block, tail_units):
    cap = LANES - tail_units
    if block.split:
        cap &= ~1
    limit = cap
    for q in block.clash[tail_units]:
        if q < cap:
            limit = q
            break
    if block.split:
        limit &= ~1
    return min(limit, block.units)


def early_limit(block, tail_units):
    # With the clashing head units read early, the pack fills the lanes left.
    cap = LANES - tail_units
    if block.split:
        cap &= ~1
    return min(cap, block.units)


# EXPAND STAGE
# Cycle model of the expand stage. Blocks reach the queue one a cycle from cycle `first`, as
# the walk of a vector of leaves gives them, and no faster than the queue's places free up.
# Returns the issue bus, one entry a cycle: (units, held lanes, early words).

def expand(blocks, scheme='early', first=4, arrivals=None, reduce_cut=None):
    check_blocks(blocks)
    total = len(blocks)
    arrive = []
    popped_at = {}
    queue = []
    bus = []
    head_valid = False
    head_addr = 0
    head_units = 0
    early_ready = False
    early_take = 0
    early_lanes = set()
    cycle = 0
    issued_blocks = 0
    pops = 0
    ended = False
    while not ended:
        # blocks written into the queue by this cycle
        while issued_blocks < total:
            ready = first + issued_blocks if arrivals is None else arrivals[issued_blocks]
            if issued_blocks >= QUEUE_DEPTH:
                gone = popped_at.get(issued_blocks - QUEUE_DEPTH)
                if gone is None:
                    break
                ready = max(ready, gone + 1)
            if ready > cycle:
                break
            arrive.append(cycle)
            queue.append(blocks[issued_blocks])
            issued_blocks += 1

        entry = ([], [], [])
        if not head_valid:
            if queue:
                head_valid = True
                head_addr = queue[0].addr
                head_units = queue[0].units
            bus.append(entry)
            cycle += 1
            continue

        head = queue[0]
        following = queue[1] if len(queue) >= 2 else None
        second = queue[2] if len(queue) >= 3 else None
        if head_units == 0:
            bus.append(entry)
            ended = True
            break

        lane_cap = LANES & ~1 if head.split else LANES
        tail = head_units <= lane_cap
        plan = head_units if tail else lane_cap
        pack = (tail and not head.last and following is not None and following.pack and
                plan < LANES and plan != 0)
        take_next = 0
        if pack:
            take_next = early_take if early_ready else frozen_limit(following, plan)
        take_head = plan
        planned = (take_head, take_next)
        if reduce_cut is not None:
            take_head, take_next = reduce_cut(cycle, take_head, take_next)
        cut = (take_head, take_next) != planned
        if take_head + take_next == 0:
            bus.append(entry)
            cycle += 1
            continue

        units = [(head_addr + head.size * k) & 0xFFFF for k in range(take_head)]
        units += [following.unit(q) for q in range(take_next)]
        held = [early_ready and lane in early_lanes for lane in range(len(units))]

        head_done = take_head == head_units and not head.last
        next_units = following.units - take_next if following is not None else 0
        next_done = head_done and following is not None and next_units == 0 and not following.last

        # early reads for the issue after this one
        early = []
        early_ready = False
        early_lanes = set()
        pair = None
        if scheme == 'early' and units:
            if not head_done:
                left = head_units - take_head
                tail_start = (head_addr + head.size * take_head) & 0xFFFF
                shared = head.size == 4 and (tail_start & 4) != 0 and take_head > 0
                if following is not None and following.pack and not head.last:
                    pair = (following, left, shared, False)
            elif following is not None and not next_done:
                left = next_units
                tail_start = following.unit(take_next)
                shared = following.size == 4 and (tail_start & 4) != 0 and take_next > 0
                if second is not None and second.pack and not following.last:
                    pair = (second, left, shared, True)
        if pair is not None and not cut:
            after, left, shared, third = pair
            if 1 <= left < LANES and after.clash[left]:
                held_q = after.clash[left - 1] if shared else after.clash[left]
                words = {word(after.unit(q)) for q in held_q}
                # The head block's lanes of this issue cover a run of banks, and an early word in
                # that run may meet one of them at another row, so it is not read.
                first_word = word(head_addr)
                span = (word(head_addr + head.size * (take_head - 1)) - first_word) % 8192
                blocked = third and any((w - first_word) % 32 <= span for w in words)
                if not blocked:
                    # The tail's first word is this issue's last word. When that lane is held, its
                    # slot has the word already and keeps it.
                    captured = shared and not held[-1]
                    early = sorted(words | ({word(tail_start)} if captured else set()))
                    early_ready = True
                    early_take = early_limit(after, left)
                    early_lanes = {left + q for q in held_q}
                    if shared:
                        early_lanes.add(0)

        bus.append((units, held, early))

        if head_done:
            popped_at[pops] = cycle
            pops += 1
            queue.pop(0)
            if next_done:
                popped_at[pops] = cycle
                pops += 1
                queue.pop(0)
                head_valid = bool(queue)
                if queue:
                    head_addr = queue[0].addr
                    head_units = queue[0].units
            else:
                head_valid = following is not None
                if following is not None:
                    head_addr = following.unit(take_next)
                    head_units = next_units
        else:
            head_addr = (head_addr + head.size * take_head) & 0xFFFF
            head_units -= take_head
        cycle += 1
        if cycle > 100000:
            raise RuntimeError('no end')
    return bus


def check_bus(bus, blocks):
    # Every bank is read at one row a cycle, a held lane finds its word in the slot of its bank
    # bits 1:0, and the units come in type order.
    slots = {}
    order = [block.unit(k) for block in blocks for k in range(block.units)]
    seen = []
    for units, held, early in bus:
        reads = {}
        for unit, hold in zip(units, held):
            if hold:
                if slots.get(bank(unit) % SLOTS) != word(unit):
                    return 'held lane without its word'
            else:
                reads.setdefault(bank(unit), set()).add(word(unit))
        filled = {}
        for w in early:
            reads.setdefault(w % 32, set()).add(w)
            if filled.setdefault(w % SLOTS, w) != w:
                return 'two early words in one slot'
        if any(len(rows) > 1 for rows in reads.values()):
            return 'two rows in one bank'
        slots.update(filled)
        seen += units
    if seen != order:
        return 'units out of order'
    return None


def vector_blocks(count, blocklen, size, gap_words, base=0, copy=True):
    stride = blocklen * size + 8 * gap_words
    split = copy and size == 8 and base % 8 == 4
    blocks = []
    for n in range(count):
        if split:
            blocks.append(Block(base + stride * n, 2 * blocklen, 4, split=True))
        else:
            blocks.append(Block(base + stride * n, blocklen, size))
    blocks[-1].last = True
    return blocks


def rate(blocks, scheme='early'):
    # Elements a cycle from the first to the last issue with units, both counted.
    bus = expand(blocks, scheme)
    issued = [n for n, (units, _, _) in enumerate(bus) if units]
    units = sum(block.units for block in blocks)
    elements = units // 2 if blocks[0].split else units
    return elements / (issued[-1] - issued[0] + 1), check_bus(bus, blocks)


def reduce_cuts(seed):
    # Receive credit that cuts an issue at random, as the expand stage cuts it.
    import random
    rng = random.Random(seed)

    def cut(cycle, take_head, take_next):
        if rng.randrange(3):
            return take_head, take_next
        avail = rng.randrange(take_head + take_next + 1)
        if avail < take_head:
            return avail, 0
        return take_head, avail - take_head
    return cut


def struct_blocks(rng):
    # A random struct of one to four leaf fields, repeated 2 to 16 times.
    size = rng.choice([4, 8])
    fields = [(rng.randint(1, 16), rng.randrange(64) * size) for _ in range(rng.randint(1, 4))]
    extent = max(offset + length * size for length, offset in fields) + 8 * rng.randrange(48)
    base = rng.choice([0, 4])
    blocks = []
    for instance in range(rng.randint(2, 16)):
        for length, offset in fields:
            addr = base + instance * extent + offset
            if size == 8 and addr % 8 == 4:
                blocks.append(Block(addr, 2 * length, 4, split=True))
            else:
                blocks.append(Block(addr, length, size))
    blocks[-1].last = True
    return blocks


def issue_span(blocks, scheme, **options):
    copies = [Block(b.addr, b.units, b.size, b.split, b.last) for b in blocks]
    bus = expand(copies, scheme, **options)
    issued = [n for n, (units, _, _) in enumerate(bus) if units]
    return issued[-1] - issued[0] + 1, check_bus(bus, blocks)


def sweep():
    lengths = list(range(8, 18)) + [24]
    counts = {'frozen': 0, 'early': 0, 'slower': 0, 'faster': 0}
    for size, base in ((8, 0), (4, 0), (4, 4)):
        for blocklen in lengths:
            for gap in range(32):
                early, fault = rate(vector_blocks(64, blocklen, size, gap, base))
                frozen, _ = rate(vector_blocks(64, blocklen, size, gap, base), 'frozen')
                if fault is not None:
                    raise RuntimeError('%s in size %d blocks of %d gap %d' % (fault, size, blocklen, gap))
                counts['frozen'] += frozen < 7.9
                counts['early'] += early < 7.9
                counts['slower'] += early < frozen - 0.005
                counts['faster'] += early > frozen + 0.005
                if early < 7.9 or early < frozen - 0.005:
                    print('fp%d base %d blocks of %2d gap %2d: frozen %.2f, early reads %.2f' % (
                        64 if size == 8 else 32, base, blocklen, gap, frozen, early))
    print('%d cases; under 7.9: frozen %d, early reads %d; slower %d, faster %d' % (
        3 * len(lengths) * 32, counts['frozen'], counts['early'], counts['slower'], counts['faster']))


def structs(seed, trials):
    # Blocks one a cycle, or with random gaps as a walk that waits for its store or fields.
    import random
    rng = random.Random(seed)
    figures = {}
    for _ in range(trials):
        blocks = struct_blocks(rng)
        arrivals = None
        if rng.randrange(2):
            arrivals = []
            cycle = 4
            for _ in blocks:
                arrivals.append(cycle)
                cycle += 1 + (rng.randrange(4) if rng.randrange(3) == 0 else 0)
        frozen, _ = issue_span(blocks, 'frozen', arrivals=arrivals)
        early, fault = issue_span(blocks, 'early', arrivals=arrivals)
        if fault is not None:
            raise RuntimeError(fault)
        counts = figures.setdefault('random gaps' if arrivals else 'one a cycle', [0, 0, 0, 0])
        counts[0] += 1
        counts[1] += early > frozen
        counts[2] += early < frozen
        counts[3] = max(counts[3], early - frozen)
    for name, (total, slower, faster, most) in sorted(figures.items()):
        print('%s: %d walks, %d slower (at most %d cycles), %d faster' % (name, total, slower, max(most, 0), faster))


# READ CHAINS
# A rate estimate, not a cycle model of any RTL: issues in type order, two blocks at most, where
# each issue may also read early any word of the next issues that a word of the issue after them
# keeps from its bank, up to `depth` issues ahead, into four slots by bank bits 1:0. Depth 1 reads
# only the words that meet within the next issue, as the expand stage does.

def chain_rate(blocks, depth):
    units = [(n, block.unit(k), block.size, block.split) for n, block in enumerate(blocks)
             for k in range(block.units)]

    def plan(start, fits):
        taken = []
        owners = []
        index = start
        while index < len(units) and len(taken) < LANES:
            owner = units[index][0]
            if owner not in owners:
                if len(owners) == 2 or (owners and units[index][2:] != units[taken[0]][2:]):
                    break
                owners.append(owner)
            if not fits(taken + [index]):
                break
            taken.append(index)
            index += 1
        if taken and units[taken[0]][3] and len(taken) % 2:
            taken.pop()
        return taken

    def clashing(issue):
        words = [word(units[n][1]) for n in issue]
        later = set()
        for j in range(len(words)):
            if any(words[k] % 32 == words[j] % 32 and words[k] != words[j] and words[k] not in later
                   for k in range(j)):
                later.add(words[j])
        return later

    position = 0
    held = set()
    cycles = 0
    while position < len(units):
        def fits(issue):
            rows = {}
            for n in issue:
                if word(units[n][1]) not in held:
                    rows.setdefault(word(units[n][1]) % 32, set()).add(word(units[n][1]))
            return all(len(found) == 1 for found in rows.values())
        issue = plan(position, fits)
        reads = {word(units[n][1]) for n in issue} - held
        ahead = []
        start = position + len(issue)
        for _ in range(depth):
            ahead.append(plan(start, lambda taken: True))
            start += len(ahead[-1])
        needed = set()
        for later in reversed(ahead):
            words = {word(units[n][1]) for n in later}
            needed = clashing(later) | {w for w in words if any(w % 32 == v % 32 and w != v for v in needed)}
        slots = {}
        held = set()
        for w in sorted(needed):
            if all(not (r % 32 == w % 32 and r != w) for r in reads) and slots.setdefault(w % SLOTS, w) == w:
                held.add(w)
        position += len(issue)
        cycles += 1
    return sum(block.units for block in blocks) / cycles


def chains():
    cases = [(8, 0, 9, 25), (8, 0, 9, 26), (8, 0, 9, 27), (8, 0, 10, 25), (8, 0, 10, 26), (8, 0, 11, 25),
             (8, 0, 11, 26), (8, 0, 13, 25), (4, 0, 9, 29), (4, 0, 10, 29), (4, 0, 11, 29), (4, 4, 9, 29),
             (4, 4, 10, 29), (4, 4, 11, 29)]
    print('type  base  blocks  gap   depth 1  depth 2  depth 3  depth 4')
    for size, base, blocklen, gap in cases:
        figures = [chain_rate(vector_blocks(64, blocklen, size, gap, base), depth) for depth in (1, 2, 3, 4)]
        print('fp%d  %4d  %6d  %3d   %s' % (64 if size == 8 else 32, base, blocklen, gap,
                                          '  '.join('%7.2f' % value for value in figures)))


def main(argv):
    if len(argv) > 1 and argv[1] == '--chains':
        chains()
        return 0
    if len(argv) > 1 and argv[1] == '--sweep':
        sweep()
        return 0
    if len(argv) > 1 and argv[1] == '--structs':
        structs(int(argv[2]), int(argv[3]))
        return 0
    for size, base in ((8, 0), (4, 0), (4, 4)):
        for blocklen in (8, 9, 12, 16):
            figures = []
            for gap in range(32):
                value, fault = rate(vector_blocks(64, blocklen, size, gap, base))
                figures.append('%4.2f%s' % (value, '' if fault is None else '!'))
            print('size %d base %d blocks of %2d: %s' % (size, base, blocklen, ' '.join(figures)))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
