#!/usr/bin/env python3
import filecmp
import os
import random
import shutil
import subprocess
import sys
import tempfile

import dte_expand
import dte_model as dte
import gen_cases

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT_DIR = os.path.dirname(MODEL_DIR)
BUILD_DIR = os.path.join(ROOT_DIR, 'build', 'model')
CASES_DIR = os.path.join(ROOT_DIR, 'tests', 'cases')
HOST_PAIRS = 60000

failures = []
passes = 0


def check(name, condition, detail=''):
    global passes
    if condition:
        passes += 1
    else:
        failures.append('%s %s' % (name, detail))


def check_equal(name, got, expected):
    check(name, got == expected, 'got %r, expected %r' % (got, expected))


# HOST REFERENCE

def build_host_reference():
    os.makedirs(BUILD_DIR, exist_ok=True)
    binary = os.path.join(BUILD_DIR, 'host_ref')
    command = ['gcc', '-O2', '-msse2', '-o', binary, os.path.join(MODEL_DIR, 'host_ref.c')]
    subprocess.run(command, check=True)
    return binary


def host_pairs():
    rng = random.Random(7)
    pairs = []
    for etype in (dte.FP32, dte.FP64):
        operands = gen_cases.FloatOperands(etype, rng)
        specials = operands.specials()
        pairs += [(etype, a, b) for a in specials for b in specials]
        for _ in range(HOST_PAIRS):
            a = operands.draw()
            b = operands.partner(a) if rng.randrange(3) else operands.draw()
            pairs.append((etype, a, b) if rng.randrange(2) else (etype, b, a))
        pairs += [(etype, a, b) for a, b in operands.cancellations(8)]
    return pairs


def test_host_reference():
    binary = build_host_reference()
    pairs = host_pairs()
    text = ''.join('%d %x %x\n' % (dte.SIZE[etype] * 8, a, b) for etype, a, b in pairs)
    run = subprocess.run([binary], input=text, capture_output=True, text=True, check=True)
    lines = run.stdout.split('\n')[:-1]
    check_equal('host reference line count', len(lines), len(pairs))
    mismatches = 0
    for (etype, a, b), line in zip(pairs, lines):
        expected = [int(word, 16) for word in line.split()]
        got = [dte.combine(op, etype, a, b) for op in (dte.SUM, dte.MIN, dte.MAX)]
        if got != expected:
            mismatches += 1
            if mismatches <= 10:
                failures.append('host reference %s a=%x b=%x model %s host %s' % (
                    gen_cases.TYPE_NAMES[etype], a, b, ' '.join('%x' % v for v in got), line))
    check('host reference', mismatches == 0, '%d of %d pairs differ' % (mismatches, len(pairs)))
    print('host reference: %d operand pairs, %d differ' % (len(pairs), mismatches))


# FLOATING-POINT AND INTEGER OPERATORS

def test_operators():
    directed = (
        ('fp64 tie to even stays', dte.SUM, dte.FP64, 0x3FF0000000000000, 0x3CA0000000000000, 0x3FF0000000000000),
        ('fp64 tie to even rounds up', dte.SUM, dte.FP64, 0x3FF0000000000001, 0x3CA0000000000000, 0x3FF0000000000002),
        ('fp64 -0 + -0', dte.SUM, dte.FP64, 0x8000000000000000, 0x8000000000000000, 0x8000000000000000),
        ('fp64 +0 + -0', dte.SUM, dte.FP64, 0x0000000000000000, 0x8000000000000000, 0x0000000000000000),
        ('fp64 1 - 1', dte.SUM, dte.FP64, 0x3FF0000000000000, 0xBFF0000000000000, 0x0000000000000000),
        ('fp64 inf - inf', dte.SUM, dte.FP64, 0x7FF0000000000000, 0xFFF0000000000000, 0xFFF8000000000000),
        ('fp32 inf - inf', dte.SUM, dte.FP32, 0xFF800000, 0x7F800000, 0xFFC00000),
        ('fp64 signalling a made quiet', dte.SUM, dte.FP64, 0x7FF0000000000001, 0x3FF0000000000000,
         0x7FF8000000000001),
        ('fp64 signalling b made quiet', dte.SUM, dte.FP64, 0x3FF0000000000000, 0xFFF0000000000002,
         0xFFF8000000000002),
        ('fp32 NaN a wins over NaN b', dte.SUM, dte.FP32, 0xFFC00123, 0x7F800001, 0xFFC00123),
        ('fp64 overflow on a tie', dte.SUM, dte.FP64, 0x7FEFFFFFFFFFFFFF, 0x7C90000000000000, 0x7FF0000000000000),
        ('fp32 overflow', dte.SUM, dte.FP32, 0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
        ('fp64 subnormal sum', dte.SUM, dte.FP64, 0x0000000000000001, 0x0000000000000001, 0x0000000000000002),
        ('fp64 subnormal to normal', dte.SUM, dte.FP64, 0x000FFFFFFFFFFFFF, 0x0000000000000001,
         0x0010000000000000),
        ('fp32 tie to even stays', dte.SUM, dte.FP32, 0x3F800000, 0x33800000, 0x3F800000),
        ('fp32 tie to even rounds up', dte.SUM, dte.FP32, 0x3F800001, 0x33800000, 0x3F800002),
        ('fp32 1.5 + 2.25', dte.SUM, dte.FP32, 0x3FC00000, 0x40100000, 0x40700000),
        ('fp64 MIN with NaN a gives b', dte.MIN, dte.FP64, 0x7FF8000000000000, 0x3FF0000000000000,
         0x3FF0000000000000),
        ('fp64 MIN with signalling b gives b', dte.MIN, dte.FP64, 0x3FF0000000000000, 0x7FF0000000000001,
         0x7FF0000000000001),
        ('fp64 MIN of +0 and -0 gives b', dte.MIN, dte.FP64, 0x0000000000000000, 0x8000000000000000,
         0x8000000000000000),
        ('fp32 MAX of -0 and +0 gives b', dte.MAX, dte.FP32, 0x80000000, 0x00000000, 0x00000000),
        ('fp32 MAX of +0 and -0 gives b', dte.MAX, dte.FP32, 0x00000000, 0x80000000, 0x80000000),
        ('fp64 MIN of -inf and 1', dte.MIN, dte.FP64, 0xFFF0000000000000, 0x3FF0000000000000, 0xFFF0000000000000),
        ('fp32 MAX of -1 and 2', dte.MAX, dte.FP32, 0xBF800000, 0x40000000, 0x40000000),
        ('int32 SUM wraps', dte.SUM, dte.INT32, 0x7FFFFFFF, 0x00000001, 0x80000000),
        ('int64 SUM wraps', dte.SUM, dte.INT64, 0xFFFFFFFFFFFFFFFF, 2, 1),
        ('int32 MIN is signed', dte.MIN, dte.INT32, 0x80000000, 1, 0x80000000),
        ('int64 MAX is signed', dte.MAX, dte.INT64, 0xFFFFFFFFFFFFFFFF, 0, 0),
        ('int32 MAX is signed', dte.MAX, dte.INT32, 0x7FFFFFFF, 0x80000000, 0x7FFFFFFF),
        ('int64 AND', dte.AND, dte.INT64, 0xFF00FF00FF00FF00, 0x0FF00FF00FF00FF0, 0x0F000F000F000F00),
        ('int32 OR', dte.OR, dte.INT32, 0xF0000001, 0x0000F000, 0xF000F001),
        ('int32 XOR', dte.XOR, dte.INT32, 0xFFFF0000, 0x0FF00FF0, 0xF00F0FF0),
    )
    for name, op, etype, a, b, expected in directed:
        check_equal(name, dte.combine(op, etype, a, b), expected)


# TYPE WALK

def labelled_engine():
    # Every 4-byte word holds its own address, so a COPY int32 lists addresses.
    engine = dte.Engine()
    for address in range(0, dte.STAGE_BYTES, 4):
        engine.stage[address:address + 4] = address.to_bytes(4, 'little')
    return engine


def set_entry(engine, index, **fields):
    words = dte.encode_descriptor(**fields)
    for number, word in enumerate(words):
        engine.reg_write(dte.DESCRIPTOR_WINDOW + 4 * index + number, word)


def set_displacements(engine, first, values):
    for number, value in enumerate(values):
        engine.reg_write(dte.DISPLACEMENT_WINDOW + (first + number) % 1024, value & 0xFFFFFFFF)


def addresses(result):
    return [int.from_bytes(result[i:i + 4], 'little') for i in range(0, len(result), 4)]


def test_walk():
    engine = labelled_engine()
    leaf32 = {'leaf': 1, 'ltype': dte.INT32}

    set_entry(engine, 1, kind=dte.VECTOR, count=2, blocklen=3, offset=100, extent=400, **leaf32)
    result, error, elements = engine.run(dte.COPY, dte.INT32, 1, 1, 1000, None)
    check_equal('vector order', addresses(result), [1000, 1004, 1008, 1100, 1104, 1108])
    check_equal('vector elements', (error, elements), (dte.NONE, 6))

    set_entry(engine, 2, kind=dte.VECTOR, count=1, blocklen=2, offset=0, extent=12, **leaf32)
    set_entry(engine, 3, kind=dte.VECTOR, count=2, blocklen=2, offset=40, extent=0, child=2)
    result, error, _ = engine.run(dte.COPY, dte.INT32, 3, 1, 0, None)
    check_equal('vector of vectors uses the child extent', addresses(result), [0, 4, 12, 16, 40, 44, 52, 56])

    set_displacements(engine, 1023, [8, -4])
    set_entry(engine, 4, kind=dte.INDEXED, count=2, blocklen=2, offset=1023, extent=0, **leaf32)
    result, error, _ = engine.run(dte.COPY, dte.INT32, 4, 1, 100, None)
    check_equal('indexed order, entries 1023 and 0', addresses(result), [108, 112, 96, 100])

    set_entry(engine, 255, kind=dte.FIELD, blocklen=2, offset=4, **leaf32)
    set_entry(engine, 0, kind=dte.FIELD, blocklen=1, offset=20, **leaf32)
    set_entry(engine, 5, kind=dte.STRUCT, count=2, offset=255, extent=32)
    result, error, _ = engine.run(dte.COPY, dte.INT32, 5, 2, 64, None)
    check_equal('struct order, fields 255 and 0, two instances', addresses(result), [68, 72, 84, 100, 104, 116])

    set_entry(engine, 6, kind=dte.STRUCT, count=1, offset=7, extent=0)
    set_entry(engine, 7, kind=dte.FIELD, blocklen=1, offset=12, leaf=1, ltype=dte.INT64)
    result, error, elements = engine.run(dte.COPY, dte.INT32, 6, 1, 0, None)
    check_equal('COPY of an int64 at 4 mod 8', (result, error, elements), (bytes(engine.stage[12:20]), dte.NONE, 1))
    result, error, elements = engine.run(dte.SUM, dte.INT64, 6, 1, 0, bytes(8))
    check_equal('SUM of an int64 at 4 mod 8', (error, elements), (dte.ALIGN, 0))

    # exact addresses
    far = 0x7FFFFFFC
    set_displacements(engine, 10, [far])
    set_entry(engine, 10, kind=dte.INDEXED, count=1, blocklen=1, offset=10, extent=8, leaf=1, ltype=dte.FP64)
    for index in (11, 12, 13):
        set_entry(engine, index, kind=dte.INDEXED, count=1, blocklen=1, offset=10, extent=8, child=index - 1)
    check_equal('four displacements of 2**31 - 4 from base 64', engine.run(dte.COPY, dte.FP64, 13, 1, 64, None),
                (b'', dte.RANGE, 0))
    set_entry(engine, 14, kind=dte.VECTOR, count=1, blocklen=1, offset=0, extent=0xFFFFFFF0, **leaf32)
    check_equal('root extent does not wrap', engine.run(dte.COPY, dte.INT32, 14, 2, 64, None),
                ((64).to_bytes(4, 'little'), dte.RANGE, 1))
    check_equal('negative BASE', engine.run(dte.COPY, dte.INT32, 14, 1, -4, None), (b'', dte.RANGE, 0))
    set_entry(engine, 15, kind=dte.VECTOR, count=1, blocklen=2, offset=0, extent=0, leaf=1, ltype=dte.INT64)
    check_equal('element across byte 65535', engine.run(dte.COPY, dte.INT64, 15, 1, 65528, None)[1:],
                (dte.RANGE, 1))
    check_equal('misaligned BASE', engine.run(dte.COPY, dte.INT32, 14, 1, 6, None), (b'', dte.ALIGN, 0))

    # depth
    set_entry(engine, 20, kind=dte.VECTOR, count=1, blocklen=1, offset=0, extent=4, **leaf32)
    for index in range(21, 29):
        set_entry(engine, index, kind=dte.VECTOR, count=1, blocklen=1, offset=0, extent=4, child=index - 1)
    check_equal('eight levels', engine.run(dte.COPY, dte.INT32, 27, 1, 0, None), ((0).to_bytes(4, 'little'), 0, 1))
    check_equal('nine levels', engine.run(dte.COPY, dte.INT32, 28, 1, 0, None), (b'', dte.DEPTH, 0))

    # kinds
    set_entry(engine, 30, kind=dte.FIELD, blocklen=1, offset=0, **leaf32)
    check_equal('field entry as the root', engine.run(dte.COPY, dte.INT32, 30, 1, 0, None)[1:], (dte.KIND, 0))
    set_entry(engine, 31, kind=5, count=1, blocklen=1, **leaf32)
    check_equal('unknown kind', engine.run(dte.COPY, dte.INT32, 31, 1, 0, None)[1:], (dte.KIND, 0))
    set_entry(engine, 32, kind=dte.FIELD, blocklen=3, offset=0, **leaf32)
    set_entry(engine, 33, kind=dte.VECTOR, count=1, blocklen=1, offset=0, extent=4, **leaf32)
    set_entry(engine, 34, kind=dte.STRUCT, count=2, offset=32, extent=16)
    check_equal('vector in a field slot', engine.run(dte.COPY, dte.INT32, 34, 1, 0, None)[1:], (dte.KIND, 3))

    # reduce errors
    rx = bytes(range(24))
    check_equal('bitwise on fp32 rejected', engine.run(dte.AND, dte.FP32, 1, 1, 1000, rx), (b'', dte.TYPE, 0))
    check_equal('leaf type other than MODE', engine.run(dte.SUM, dte.FP32, 1, 1, 1000, rx), (b'', dte.TYPE, 0))
    set_entry(engine, 38, kind=dte.FIELD, blocklen=3, offset=0, **leaf32)
    set_entry(engine, 39, kind=dte.FIELD, blocklen=2, offset=12, leaf=1, ltype=dte.FP32)
    set_entry(engine, 40, kind=dte.STRUCT, count=2, offset=38, extent=20)
    check_equal('TYPE at the first differing leaf', engine.run(dte.SUM, dte.INT32, 40, 1, 0, rx)[1:],
                (dte.TYPE, 3))
    check_equal('RX_SHORT', engine.run(dte.SUM, dte.INT32, 1, 1, 1000, rx[:10])[1:], (dte.RX_SHORT, 2))
    check_equal('RX_LONG', engine.run(dte.SUM, dte.INT32, 1, 1, 1000, rx + b'\x00')[1:], (dte.RX_LONG, 6))
    result, error, elements = engine.run(dte.SUM, dte.INT32, 1, 1, 1000, rx)
    check_equal('SUM int32 in element order', addresses(result),
                [(address + int.from_bytes(rx[4 * i:4 * i + 4], 'little')) & 0xFFFFFFFF
                 for i, address in enumerate([1000, 1004, 1008, 1100, 1104, 1108])])
    check_equal('no elements, empty packet', engine.run(dte.SUM, dte.INT32, 1, 0, 0, b''), (b'', dte.NONE, 0))
    check_equal('no elements, bytes in the packet', engine.run(dte.SUM, dte.INT32, 1, 0, 0, b'\x00'),
                (b'', dte.RX_LONG, 0))
    set_entry(engine, 37, kind=dte.VECTOR, count=3, blocklen=0, offset=8, extent=0, **leaf32)
    check_equal('blocks of length 0', engine.run(dte.COPY, dte.INT32, 37, 4, 0, None), (b'', dte.NONE, 0))


# STREAMS

def test_streams():
    beats = dte.result_beats(b'')
    check_equal('null result beat', beats, [(bytes(64), 0, True)])
    beats = dte.result_beats(bytes(range(132)))
    check_equal('132-byte result shape', [(keep, last) for _, keep, last in beats],
                [((1 << 64) - 1, False), ((1 << 64) - 1, False), (0xF, True)])
    check_equal('bytes not kept are 0', beats[2][0][4:], bytes(60))
    data = bytes(range(64))
    check_equal('receive bytes stop at the first zero keep bit',
                dte.receive_bytes([(data, 0xF0F), (data, 0), (data, (1 << 64) - 1)]), data[:4] + data)


# HOST FILL AND REGISTERS

def test_fill_and_registers():
    engine = dte.Engine()
    data = bytes(range(64))
    engine.reg_write(dte.REG_FILL_BASE, 0x12345)
    check_equal('FILL_BASE keeps bits 15:6', engine.reg_read(dte.REG_FILL_BASE), 0x2340)
    engine.reg_write(dte.REG_FILL_BASE, 0x1000)
    engine.fill([(data, (1 << 64) - 1), (data, (1 << 64) - 1)])
    check_equal('fill beats at FILL_BASE + 64n', bytes(engine.stage[0x1000:0x1080]), data + data)
    check('full words set no drop', not engine.reg_read(dte.REG_STATUS) & dte.STATUS_FILL_DROPPED)
    engine.fill([(bytes(64), 0xFF)])
    check_equal('a new packet starts at FILL_BASE', bytes(engine.stage[0x1000:0x1010]), bytes(8) + data[8:16])
    engine.fill([(bytes(64), 0xFF << 16)])
    check('a word with no keep bits is skipped', not engine.reg_read(dte.REG_STATUS) & dte.STATUS_FILL_DROPPED)
    check_equal('skipped word keeps its value', bytes(engine.stage[0x1008:0x1018]), data[8:16] + bytes(8))
    engine.fill([(bytes(64), 0x0F << 24)])
    check_equal('partial word is dropped', bytes(engine.stage[0x1018:0x1020]), data[24:32])
    check('partial word sets FILL_DROPPED', engine.reg_read(dte.REG_STATUS) & dte.STATUS_FILL_DROPPED)
    engine.reg_write(dte.REG_STATUS, dte.STATUS_FILL_DROPPED)
    check('FILL_DROPPED is W1C', not engine.reg_read(dte.REG_STATUS) & dte.STATUS_FILL_DROPPED)
    engine.reg_write(dte.REG_FILL_BASE, 0xFFC0)
    engine.fill([(data, (1 << 64) - 1), (data, (1 << 64) - 1)])
    check('word past the end sets FILL_DROPPED', engine.reg_read(dte.REG_STATUS) & dte.STATUS_FILL_DROPPED)
    check_equal('word past the end does not wrap', bytes(engine.stage[0:64]), bytes(64))

    check_equal('ID', engine.reg_read(dte.REG_ID), 0x44544501)
    check_equal('CONTROL reads 0', engine.reg_read(dte.REG_CONTROL), 0)
    check_equal('unlisted address reads 0', [engine.reg_read(a) for a in (0x00A, 0x3FF, 0xC00, 0xFFF)], [0] * 4)
    engine.reg_write(dte.DESCRIPTOR_WINDOW + 4 * 9 + 2, 0xFFFFFFF0)
    engine.reg_write(dte.DESCRIPTOR_WINDOW + 4 * 9 + 1, 0x00000500)
    check_equal('descriptor window words', (engine.descriptor(9).offset, engine.descriptor(9).blocklen),
                (0xFFFFFFF0, 5))
    engine.reg_write(dte.DISPLACEMENT_WINDOW + 7, 0xFFFFFFFE)
    check_equal('displacement window is signed', engine.displacement(7), -2)
    check_equal('displacement read back', engine.reg_read(dte.DISPLACEMENT_WINDOW + 7), 0xFFFFFFFE)

    set_entry(engine, 1, kind=dte.VECTOR, count=1, blocklen=2, offset=0, extent=8, leaf=1, ltype=dte.INT32)
    for addr, value in ((dte.REG_ROOT, 0x101), (dte.REG_COUNT, 0x1000003), (dte.REG_BASE, 0x100),
                        (dte.REG_MODE, 0x0)):
        engine.reg_write(addr, value)
    result, error, elements = engine.reg_write(dte.REG_CONTROL, 1)
    check_equal('START with masked ROOT and COUNT', (error, elements), (dte.NONE, 6))
    check_equal('STATUS after an operation', engine.reg_read(dte.REG_STATUS) & 0xF03, dte.STATUS_DONE)
    check_equal('ELEMENTS', engine.reg_read(dte.REG_ELEMENTS), 6)
    engine.reg_write(dte.REG_IRQ_ENABLE, 1)
    check('interrupt with DONE and IRQ_ENABLE', engine.irq())
    engine.reg_write(dte.REG_STATUS, dte.STATUS_DONE)
    check('DONE is W1C', not engine.irq() and not engine.reg_read(dte.REG_STATUS) & dte.STATUS_DONE)
    engine.reg_write(dte.REG_MODE, dte.AND | (dte.FP64 << 4))
    engine.receive([(bytes(64), (1 << 64) - 1), (bytes(64), 0xFF)])
    engine.reg_write(dte.REG_CONTROL, 1)
    check_equal('rejected start sets ERROR', (engine.reg_read(dte.REG_STATUS) >> 8) & 0xF, dte.TYPE)
    check('rejected start consumes its receive packet', engine.pending_rx is None)
    engine.reset()
    check_equal('core reset clears the registers', [engine.reg_read(a) for a in range(2, 10)], [0] * 8)
    check_equal('core reset keeps both windows', (engine.descriptor(9).blocklen, engine.displacement(7)), (5, -2))
    check_equal('core reset keeps the staging buffer', bytes(engine.stage[0x1000:0x1008]), bytes(8))


# CASE FILES

def read_entries(path, problems):
    with open(path) as handle:
        lines = handle.read().split('\n')
    if lines[0] != gen_cases.HEADER:
        problems.append('%s: first line is not the generated-file comment' % path)
    entries = []
    for number, line in enumerate(lines[1:], 2):
        if not line or line.startswith('//'):
            continue
        if len(line) != 145 or int(line, 16) >> 577:
            problems.append('%s:%d: not a 580-bit entry' % (path, number))
            continue
        value = int(line, 16)
        data = (value & ((1 << 512) - 1)).to_bytes(64, 'little')
        entries.append((data, (value >> 512) & ((1 << 64) - 1), bool(value >> 576)))
    return entries


def take_packet(entries, position, count, name, problems):
    packet = entries[position:position + count]
    if len(packet) != count:
        problems.append('%s: file ends inside a packet' % name)
    lasts = [last for _, _, last in packet]
    if lasts and lasts != [False] * (count - 1) + [True]:
        problems.append('%s: last bit not on the final beat only, at entry %d' % (name, position))
    return packet


def replay(folder, self_contained, problems):
    name = os.path.basename(folder)
    with open(os.path.join(folder, 'ops.hex')) as handle:
        lines = handle.read().split('\n')
    if lines[0] != gen_cases.HEADER:
        problems.append('%s: first line is not the generated-file comment' % name)
    words = []
    comments = []
    for line in lines[1:]:
        if line.startswith('//'):
            comments.append((len(words), line))
        elif line:
            if len(line) != 8:
                problems.append('%s: ops word %r is not 32 bits' % (name, line))
            words.append(int(line, 16))
    fills = read_entries(os.path.join(folder, 'fill.hex'), problems)
    receives = read_entries(os.path.join(folder, 'rx.hex'), problems)
    results = read_entries(os.path.join(folder, 'res.hex'), problems)

    # Windows start with junk, so every word that a case needs must be written in the set.
    engine = dte.Engine()
    junk = random.Random(11)
    engine.descriptor_words = [junk.getrandbits(32) for _ in engine.descriptor_words]
    engine.displacements = [junk.getrandbits(32) for _ in engine.displacements]
    position = {'fill': 0, 'rx': 0, 'res': 0}
    streamed = 0
    writes = 0
    operations = 0
    written = set()
    since_operation = []
    ideal_comments = {index for index, line in comments if 'ideal' in line}
    index = 0
    ended = False
    while index < len(words):
        header = words[index]
        kind = header >> 24
        payload = words[index + 1:index + 1 + (header & 0xFFFFFF)]
        if kind == gen_cases.END:
            ended = index + 1 == len(words) and not payload
            break
        if kind == gen_cases.REG_WRITE and len(payload) == 2:
            engine.reg_write(*payload)
            writes += 1
            written.add(payload[0])
            since_operation.append(payload)
        elif kind == gen_cases.REG_READ and len(payload) == 3:
            addr, expected, mask = payload
            if engine.reg_read(addr) & mask != expected:
                problems.append('%s: REG_READ %03x gives %08x, file expects %08x' % (
                    name, addr, engine.reg_read(addr) & mask, expected))
        elif kind == gen_cases.FILL and len(payload) == 1:
            beats = take_packet(fills, position['fill'], payload[0], name + ' fill', problems)
            position['fill'] += payload[0]
            engine.fill([(data, keep) for data, keep, _ in beats])
        elif kind == gen_cases.RATE and len(payload) == 1:
            if not 0 < payload[0] <= 8000:
                problems.append('%s: rate floor %d at word %d' % (name, payload[0], index))
        elif kind == gen_cases.LATE and len(payload) == 1:
            if not 0 < payload[0] <= 200000:
                problems.append('%s: receive delay %d at word %d' % (name, payload[0], index))
        elif kind == gen_cases.STREAM and len(payload) == 5:
            packets, length, interval, lead, bound = payload
            for _ in range(packets):
                beats = take_packet(fills, position['fill'], length, name + ' fill', problems)
                position['fill'] += length
                streamed += length
                engine.fill([(data, keep) for data, keep, _ in beats])
            if not (1 <= interval <= 16 and lead <= 10000 and 0 < bound <= 10000):
                problems.append('%s: stream interval %d, lead %d, bound %d at word %d' % (name, interval, lead, bound,
                                                                                          index))
        elif kind == gen_cases.SPAN and not payload:
            if not operations:
                problems.append('%s: SPAN before any operation at word %d' % (name, index))
        elif kind == gen_cases.OPERATION and len(payload) == 4:
            n_rx, n_res, error, elements = payload
            operations += 1
            for addr in (dte.REG_ROOT, dte.REG_COUNT, dte.REG_BASE, dte.REG_MODE):
                if addr not in written:
                    problems.append('%s: operation %d without a write of register %d' % (name, operations, addr))
            if self_contained:
                # Replay this case alone on windows filled with junk.
                alone = dte.Engine()
                alone.stage[:] = engine.stage
                alone.descriptor_words = [junk.getrandbits(32) for _ in engine.descriptor_words]
                alone.displacements = [junk.getrandbits(32) for _ in engine.displacements]
                for addr, data in since_operation:
                    alone.reg_write(addr, data)
            op = engine.mode & 7
            packet = take_packet(receives, position['rx'], n_rx, name + ' rx', problems)
            position['rx'] += n_rx
            if op in (dte.COPY, 7):
                if n_rx:
                    problems.append('%s: COPY with a receive packet' % name)
            else:
                if not n_rx:
                    problems.append('%s: reduce without a receive packet' % name)
                engine.receive([(data, keep) for data, keep, _ in packet])
                if self_contained:
                    alone.receive([(data, keep) for data, keep, _ in packet])
            result, got_error, got_elements = engine.reg_write(dte.REG_CONTROL, 1)
            expected_beats = take_packet(results, position['res'], n_res, name + ' res', problems)
            position['res'] += n_res
            if dte.result_beats(result) != expected_beats or (got_error, got_elements) != (error, elements):
                problems.append('%s: operation %d differs from the model' % (name, operations))
            if self_contained and alone.reg_write(dte.REG_CONTROL, 1) != (result, got_error, got_elements):
                problems.append('%s: operation %d needs writes made before it' % (name, operations))
            if name == 'rates' and index - 1 not in ideal_comments and index not in ideal_comments:
                problems.append('%s: operation %d has no ideal cycle comment' % (name, operations))
            written = set()
            since_operation = []
        else:
            problems.append('%s: bad record %08x at word %d' % (name, header, index))
            break
        index += 1 + len(payload)
    if not ended:
        problems.append('%s: no END record at the end' % name)

    for label, entries in (('fill', fills), ('rx', receives), ('res', results)):
        used = position[label]
        if used != len(entries) and not (used == 0 and entries == [(bytes(64), 0, False)]):
            problems.append('%s: %d of %d %s entries used' % (name, used, len(entries), label))
    for data, keep, _ in results[:position['res']]:
        kept = dte.leading_ones(keep)
        if keep != (1 << kept) - 1 or any(data[kept:]):
            problems.append('%s: result beat with a keep gap or nonzero bytes not kept' % name)
            break
    if writes > 1700:
        problems.append('%s: %d register writes' % (name, writes))
    if position['fill'] - streamed > 1100:
        problems.append('%s: %d fill beats' % (name, position['fill'] - streamed))
    if streamed > 4000:
        problems.append('%s: %d streamed fill beats' % (name, streamed))
    print('%-9s %3d operations, %3d register writes, fill %4d, receive %4d, result %4d beats' % (
        name, operations, writes, position['fill'], position['rx'], position['res']))


def test_case_files():
    expected_sets = [build.__name__[len('build_'):] for build in gen_cases.BUILDERS]
    for name in expected_sets:
        folder = os.path.join(CASES_DIR, name)
        missing = [f for f in ('ops.hex', 'fill.hex', 'rx.hex', 'res.hex')
                   if not os.path.isfile(os.path.join(folder, f))]
        if missing:
            failures.append('case set %s lacks %s' % (name, ', '.join(missing)))
            continue
        problems = []
        replay(folder, name == 'resets', problems)
        check('case set %s' % name, not problems, '; '.join(problems[:5]))

    # Two fresh runs of the generator must match each other and the files in the tree.
    os.makedirs(BUILD_DIR, exist_ok=True)
    runs = [tempfile.mkdtemp(prefix='cases_', dir=BUILD_DIR) for _ in range(2)]
    try:
        for folder in runs:
            subprocess.run([sys.executable, os.path.join(MODEL_DIR, 'gen_cases.py'), folder],
                           check=True, stdout=subprocess.DEVNULL)
        for name in expected_sets:
            for file_name in ('ops.hex', 'fill.hex', 'rx.hex', 'res.hex'):
                first, second, kept = (os.path.join(folder, name, file_name) for folder in runs + [CASES_DIR])
                check('generator reproducible %s/%s' % (name, file_name), filecmp.cmp(first, second, shallow=False))
                check('case file up to date %s/%s' % (name, file_name),
                      os.path.isfile(kept) and filecmp.cmp(first, kept, shallow=False))
    finally:
        for folder in runs:
            shutil.rmtree(folder, ignore_errors=True)


# EXPAND STAGE

def test_expand():
    for blocklen, expected in ((9, 8.0), (12, 8.0)):
        figure, fault = dte_expand.rate(dte_expand.vector_blocks(128, blocklen, 8, 31))
        check_equal('expand fp64 blocks of %d at a gap of 31 words' % blocklen, (figure, fault), (expected, None))

    # the rates run's vectors: never slower than the frozen stage
    for size in (8, 4):
        for blocklen in (8, 9, 12, 16):
            for gap in range(32):
                blocks = dte_expand.vector_blocks(64, blocklen, size, gap)
                figure, fault = dte_expand.rate(blocks)
                frozen, _ = dte_expand.rate(dte_expand.vector_blocks(64, blocklen, size, gap), 'frozen')
                name = 'expand size %d blocks of %d gap %d' % (size, blocklen, gap)
                check(name, fault is None and figure >= frozen, '%s, %.3f against %.3f' % (fault, figure, frozen))

    # struct walks at one block a cycle, and with issues cut by receive credit
    rng = random.Random(11)
    for trial in range(300):
        blocks = dte_expand.struct_blocks(rng)
        early, fault = dte_expand.issue_span(blocks, 'early')
        frozen, _ = dte_expand.issue_span(blocks, 'frozen')
        check('expand struct %d' % trial, fault is None and early <= frozen, '%s, %d against %d cycles' % (fault, early, frozen))
        _, fault = dte_expand.issue_span(blocks, 'early', reduce_cut=dte_expand.reduce_cuts(trial))
        check('expand struct %d cut by receive credit' % trial, fault is None, fault)

    # the bus check fails on a moved early word and on a lost one
    blocks = dte_expand.vector_blocks(8, 9, 8, 31)
    bus = dte_expand.expand(blocks)
    moved = [(units, held, [word + 1 for word in early]) for units, held, early in bus]
    check('expand check fails on a moved early word', dte_expand.check_bus(moved, blocks) is not None)
    lost = [(units, held, early[1:]) for units, held, early in bus]
    check('expand check fails on a lost early word', dte_expand.check_bus(lost, blocks) is not None)


def main():
    for test in (test_operators, test_walk, test_streams, test_fill_and_registers, test_host_reference,
                 test_expand, test_case_files):
        try:
            test()
        except Exception as error:
            failures.append('%s raised %s: %s' % (test.__name__, type(error).__name__, error))
    for failure in failures:
        print('FAIL', failure)
    print('%d passed, %d failed' % (passes, len(failures)))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
