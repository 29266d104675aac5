import struct

# SIZES
STAGE_BYTES = 65536
DESCRIPTORS = 256
DISPLACEMENTS = 1024
MAX_LEVELS = 8
BEAT_BYTES = 64
ID_VALUE = 0x44544501

# OPERATORS
COPY = 0
SUM = 1
MIN = 2
MAX = 3
AND = 4
OR = 5
XOR = 6

# ELEMENT TYPES
INT32 = 0
INT64 = 1
FP32 = 2
FP64 = 3
SIZE = (4, 8, 4, 8)

# DESCRIPTOR KINDS
VECTOR = 1
INDEXED = 2
STRUCT = 3
FIELD = 4

# ERROR CODES
NONE = 0
DEPTH = 1
RANGE = 2
ALIGN = 3
KIND = 4
RX_SHORT = 5
RX_LONG = 6
TYPE = 7

# REGISTER ADDRESSES
REG_ID = 0x000
REG_CONTROL = 0x001
REG_STATUS = 0x002
REG_IRQ_ENABLE = 0x003
REG_ROOT = 0x004
REG_COUNT = 0x005
REG_BASE = 0x006
REG_MODE = 0x007
REG_FILL_BASE = 0x008
REG_ELEMENTS = 0x009
DESCRIPTOR_WINDOW = 0x400
DISPLACEMENT_WINDOW = 0x800

# STATUS BITS
STATUS_BUSY = 0x01
STATUS_DONE = 0x02
STATUS_REJECTED = 0x04
STATUS_FILL_DROPPED = 0x08
STATUS_FILL_PENDING = 0x10


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def is_float(etype):
    return etype in (FP32, FP64)


# FLOATING POINT

class FloatFormat:

    def __init__(self, exp_bits, frac_bits):
        self.frac_bits = frac_bits
        self.precision = frac_bits + 1
        self.width = 1 + exp_bits + frac_bits
        self.exp_max = (1 << exp_bits) - 1
        self.bias = (1 << (exp_bits - 1)) - 1
        self.unit_min = 1 - self.bias - frac_bits
        self.sign_bit = 1 << (self.width - 1)
        self.quiet_bit = 1 << (frac_bits - 1)
        self.frac_mask = (1 << frac_bits) - 1
        self.infinity = self.exp_max << frac_bits
        self.default_nan = self.sign_bit | self.infinity | self.quiet_bit

    def decode(self, bits):
        sign = bits >> (self.width - 1)
        biased = (bits >> self.frac_bits) & self.exp_max
        frac = bits & self.frac_mask
        if biased == self.exp_max:
            return ('nan' if frac else 'inf'), sign, 0, 0
        if biased == 0:
            return 'number', sign, frac, self.unit_min
        return 'number', sign, frac | (1 << self.frac_bits), biased - 1 + self.unit_min

    def is_nan(self, bits):
        return (bits & ~self.sign_bit) > self.infinity

    def encode(self, negative, magnitude, unit):
        # Round magnitude * 2**unit to nearest even at this precision.
        top = unit + magnitude.bit_length() - self.precision
        target = max(top, self.unit_min)
        if target > unit:
            shift = target - unit
            rest = magnitude & ((1 << shift) - 1)
            magnitude >>= shift
            half = 1 << (shift - 1)
            if rest > half or (rest == half and magnitude & 1):
                magnitude += 1
                if magnitude >> self.precision:
                    magnitude >>= 1
                    target += 1
        else:
            magnitude <<= unit - target
        sign = self.sign_bit if negative else 0
        if magnitude >> self.frac_bits == 0:
            return sign | magnitude
        biased = target - self.unit_min + 1
        if biased >= self.exp_max:
            return sign | self.infinity
        return sign | (biased << self.frac_bits) | (magnitude & self.frac_mask)

    def add(self, a, b):
        class_a, sign_a, mag_a, unit_a = self.decode(a)
        class_b, sign_b, mag_b, unit_b = self.decode(b)

        # NaN operands, first operand wins
        if class_a == 'nan':
            return a | self.quiet_bit
        if class_b == 'nan':
            return b | self.quiet_bit

        # infinities
        if class_a == 'inf':
            if class_b == 'inf' and sign_a != sign_b:
                return self.default_nan
            return a
        if class_b == 'inf':
            return b

        # exact sum, then one rounding
        unit = min(unit_a, unit_b)
        value_a = mag_a << (unit_a - unit)
        value_b = mag_b << (unit_b - unit)
        total = (-value_a if sign_a else value_a) + (-value_b if sign_b else value_b)
        if total == 0:
            return self.sign_bit if sign_a and sign_b else 0
        return self.encode(total < 0, abs(total), unit)

    def value(self, bits):
        if self.width == 32:
            return struct.unpack('<f', struct.pack('<I', bits))[0]
        return struct.unpack('<d', struct.pack('<Q', bits))[0]

    def minimum(self, a, b):
        if self.is_nan(a) or self.is_nan(b):
            return b
        return a if self.value(a) < self.value(b) else b

    def maximum(self, a, b):
        if self.is_nan(a) or self.is_nan(b):
            return b
        return a if self.value(a) > self.value(b) else b


BINARY32 = FloatFormat(8, 23)
BINARY64 = FloatFormat(11, 52)


def combine(op, etype, a, b):
    bits = SIZE[etype] * 8
    mask = (1 << bits) - 1
    if is_float(etype):
        fmt = BINARY32 if etype == FP32 else BINARY64
        if op == SUM:
            return fmt.add(a, b)
        if op == MIN:
            return fmt.minimum(a, b)
        if op == MAX:
            return fmt.maximum(a, b)
        raise ValueError('bitwise operator on a floating-point type')
    if op == SUM:
        return (a + b) & mask
    if op == MIN:
        return a if signed(a, bits) < signed(b, bits) else b
    if op == MAX:
        return a if signed(a, bits) > signed(b, bits) else b
    if op == AND:
        return a & b
    if op == OR:
        return a | b
    if op == XOR:
        return a ^ b
    raise ValueError('operator %d is not a reduce' % op)


# DESCRIPTORS

class Descriptor:

    def __init__(self, words):
        low = words[0] | (words[1] << 32)
        self.kind = low & 7
        self.leaf = (low >> 3) & 1
        self.ltype = (low >> 4) & 3
        self.child = (low >> 8) & 0xFF
        self.count = (low >> 16) & 0xFFFFFF
        self.blocklen = (low >> 40) & 0xFFFFFF
        self.offset = words[2]
        self.extent = words[3]


def encode_descriptor(kind, leaf=0, ltype=0, child=0, count=0, blocklen=0, offset=0, extent=0):
    low = (kind & 7) | ((leaf & 1) << 3) | ((ltype & 3) << 4) | ((child & 0xFF) << 8)
    low |= ((count & 0xFFFFFF) << 16) | ((blocklen & 0xFFFFFF) << 40)
    return [low & 0xFFFFFFFF, low >> 32, offset & 0xFFFFFFFF, extent & 0xFFFFFFFF]


class WalkError(Exception):

    def __init__(self, code):
        super().__init__(code)
        self.code = code


# STREAMS

def leading_ones(keep):
    count = 0
    while count < BEAT_BYTES and (keep >> count) & 1:
        count += 1
    return count


def receive_bytes(beats):
    # Bytes above the first zero keep bit of a beat are dropped.
    stream = bytearray()
    for data, keep in beats:
        stream += bytes(data[:leading_ones(keep)])
    return bytes(stream)


def result_beats(data):
    beats = []
    for start in range(0, len(data), BEAT_BYTES):
        chunk = data[start:start + BEAT_BYTES]
        keep = (1 << len(chunk)) - 1
        beats.append((bytes(chunk) + bytes(BEAT_BYTES - len(chunk)), keep, False))
    if not beats:
        beats.append((bytes(BEAT_BYTES), 0, False))
    last_data, last_keep, _ = beats[-1]
    beats[-1] = (last_data, last_keep, True)
    return beats


# ENGINE

class Engine:

    def __init__(self):
        self.stage = bytearray(STAGE_BYTES)
        self.descriptor_words = [0] * (4 * DESCRIPTORS)
        self.displacements = [0] * DISPLACEMENTS
        self.reset()

    def reset(self):
        # Core reset: the staging buffer and both windows keep their contents.
        self.root = 0
        self.count = 0
        self.base = 0
        self.mode = 0
        self.irq_enable = 0
        self.fill_base = 0
        self.fill_beat = 0
        self.elements = 0
        self.error = 0
        self.done = False
        self.rejected = False
        self.fill_dropped = False
        self.pending_rx = None

    # REGISTERS

    def status(self):
        value = self.error << 8
        if self.done:
            value |= STATUS_DONE
        if self.rejected:
            value |= STATUS_REJECTED
        if self.fill_dropped:
            value |= STATUS_FILL_DROPPED
        return value

    def reg_read(self, addr):
        addr &= 0xFFF
        if DISPLACEMENT_WINDOW <= addr < DISPLACEMENT_WINDOW + DISPLACEMENTS:
            return self.displacements[addr - DISPLACEMENT_WINDOW]
        if DESCRIPTOR_WINDOW <= addr < DISPLACEMENT_WINDOW:
            return self.descriptor_words[addr - DESCRIPTOR_WINDOW]
        registers = {
            REG_ID: ID_VALUE,
            REG_STATUS: self.status(),
            REG_IRQ_ENABLE: self.irq_enable,
            REG_ROOT: self.root,
            REG_COUNT: self.count,
            REG_BASE: self.base,
            REG_MODE: self.mode,
            REG_FILL_BASE: self.fill_base,
            REG_ELEMENTS: self.elements,
        }
        return registers.get(addr, 0)

    def reg_write(self, addr, data):
        addr &= 0xFFF
        data &= 0xFFFFFFFF
        if DISPLACEMENT_WINDOW <= addr < DISPLACEMENT_WINDOW + DISPLACEMENTS:
            self.displacements[addr - DISPLACEMENT_WINDOW] = data
        elif DESCRIPTOR_WINDOW <= addr < DISPLACEMENT_WINDOW:
            self.descriptor_words[addr - DESCRIPTOR_WINDOW] = data
        elif addr == REG_CONTROL:
            if data & 1:
                return self.start()
        elif addr == REG_STATUS:
            if data & STATUS_DONE:
                self.done = False
            if data & STATUS_REJECTED:
                self.rejected = False
            if data & STATUS_FILL_DROPPED:
                self.fill_dropped = False
        elif addr == REG_IRQ_ENABLE:
            self.irq_enable = data & 1
        elif addr == REG_ROOT:
            self.root = data & 0xFF
        elif addr == REG_COUNT:
            self.count = data & 0xFFFFFF
        elif addr == REG_BASE:
            self.base = data
        elif addr == REG_MODE:
            self.mode = data & 0x37
        elif addr == REG_FILL_BASE:
            self.fill_base = data & 0xFFC0
            self.fill_beat = 0
        return None

    def irq(self):
        return bool(self.done and self.irq_enable)

    # HOST FILL

    def fill(self, beats):
        for data, keep in beats:
            self.fill_word_beat(data, keep)
        self.fill_beat = 0

    def fill_word_beat(self, data, keep):
        address = self.fill_base + BEAT_BYTES * self.fill_beat
        for word in range(8):
            word_keep = (keep >> (8 * word)) & 0xFF
            word_address = address + 8 * word
            if word_keep == 0:
                continue
            if word_keep != 0xFF or word_address + 8 > STAGE_BYTES:
                self.fill_dropped = True
                continue
            self.stage[word_address:word_address + 8] = data[8 * word:8 * word + 8]
        self.fill_beat += 1

    # OPERATIONS

    def receive(self, beats):
        self.pending_rx = receive_bytes(beats)

    def start(self):
        op = self.mode & 7
        etype = (self.mode >> 4) & 3
        rx = None
        if op not in (COPY, 7):
            if self.pending_rx is None:
                raise RuntimeError('a reduce started with no receive packet')
            rx = self.pending_rx
            self.pending_rx = None
        self.done = False
        outcome = self.run(op, etype, self.root, self.count, signed(self.base, 32), rx)
        _, self.error, self.elements = outcome
        self.done = True
        return outcome

    def run(self, op, etype, root, count, base, rx_bytes):
        if op == 7:
            op = COPY
        reduce = op != COPY
        size = SIZE[etype]
        result = bytearray()
        elements = 0

        # rejected at start
        if reduce and is_float(etype) and op in (AND, OR, XOR):
            return b'', TYPE, 0

        error = NONE
        try:
            for address, width, ltype in self.walk(root, count, base):
                if reduce and ltype != etype:
                    error = TYPE
                    break
                if address % 4 or (reduce and address % width):
                    error = ALIGN
                    break
                if address < 0 or address + width > STAGE_BYTES:
                    error = RANGE
                    break
                value = int.from_bytes(self.stage[address:address + width], 'little')
                if reduce:
                    offset = elements * size
                    if len(rx_bytes) < offset + size:
                        error = RX_SHORT
                        break
                    operand = int.from_bytes(rx_bytes[offset:offset + size], 'little')
                    value = combine(op, etype, value, operand)
                result += value.to_bytes(width, 'little')
                elements += 1
        except WalkError as failure:
            error = failure.code

        if error == NONE and reduce and len(rx_bytes) > elements * size:
            error = RX_LONG
        return bytes(result), error, elements

    # TYPE WALK

    def descriptor(self, index):
        first = 4 * (index % DESCRIPTORS)
        return Descriptor(self.descriptor_words[first:first + 4])

    def displacement(self, index):
        return signed(self.displacements[index % DISPLACEMENTS], 32)

    def extent(self, entry):
        if entry.leaf:
            return SIZE[entry.ltype]
        return self.descriptor(entry.child).extent

    def walk(self, root, count, base):
        if count == 0:
            return
        extent = self.descriptor(root).extent
        for instance in range(count):
            yield from self.walk_type(root, base + instance * extent, 1)

    def walk_type(self, index, address, level):
        if level > MAX_LEVELS:
            raise WalkError(DEPTH)
        entry = self.descriptor(index)

        if entry.kind == VECTOR:
            if entry.blocklen == 0:
                return
            step = self.extent(entry)
            stride = signed(entry.offset, 32)
            for block in range(entry.count):
                for item in range(entry.blocklen):
                    yield from self.walk_child(entry, address + block * stride + item * step, level)

        elif entry.kind == INDEXED:
            if entry.blocklen == 0:
                return
            step = self.extent(entry)
            first = entry.offset & 0x3FF
            for block in range(entry.count):
                start = address + self.displacement(first + block)
                for item in range(entry.blocklen):
                    yield from self.walk_child(entry, start + item * step, level)

        elif entry.kind == STRUCT:
            first = entry.offset & 0xFF
            for slot in range(entry.count):
                field = self.descriptor(first + slot)
                if field.kind != FIELD:
                    raise WalkError(KIND)
                if field.blocklen == 0:
                    continue
                step = self.extent(field)
                start = address + signed(field.offset, 32)
                for item in range(field.blocklen):
                    yield from self.walk_child(field, start + item * step, level)

        else:
            raise WalkError(KIND)

    def walk_child(self, entry, address, level):
        if entry.leaf:
            yield address, SIZE[entry.ltype], entry.ltype
        else:
            yield from self.walk_type(entry.child, address, level + 1)
