"""Reference decoder for the Shymkent-VSD compressed vertex stream."""

from collections import deque, namedtuple

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
SIZE_BITS = (8, 16, 32, 32)
VERTICES = 32
HISTORY = 128

STATUS_ADDR = 0x30
IDLE = 1 << 0
WIDTH_ERR = 1 << 2
DISTANCE_ERR = 1 << 3
PREDICTOR_ERR = 1 << 4
ERROR_BITS = WIDTH_ERR | DISTANCE_ERR | PREDICTOR_ERR

# One register access of a program. gate 0xFF means no gate.
Access = namedtuple("Access", "write addr data wait gate", defaults=(0, 0xFF))
Result = namedtuple("Result", "out_beats block_starts reads status")


class ModelError(Exception):
    pass


def zigzag_decode(code):
    code &= MASK32
    return ((code >> 1) ^ -(code & 1)) & MASK32


def transpose(planes):
    codes = [0] * VERTICES
    for bit, plane in enumerate(planes):
        for vertex in range(VERTICES):
            codes[vertex] |= ((plane >> vertex) & 1) << bit
    return codes


class Model:
    def __init__(self):
        self.reset()

    def reset(self):
        self.desc = [[0] * 16, [0] * 16]
        self.pos = [0, 0]
        self.errors = 0
        self.last_table = 0
        self.header_count = 0
        self.history = [(0, 0, 0)] * HISTORY
        self.position_count = 0

    # register port

    def write(self, addr, data):
        if addr < 0x20:
            self.desc[addr >> 4][addr & 15] = data & 7
        elif addr in (0x20, 0x21):
            self.pos[addr & 1] = data & 1
        elif addr == STATUS_ADDR:
            self.errors &= ~data

    def read(self, addr):
        if addr < 0x20:
            return self.desc[addr >> 4][addr & 15]
        if addr in (0x20, 0x21):
            return self.pos[addr & 1]
        if addr == STATUS_ADDR:
            return self.status()
        return 0

    def status(self, idle=True):
        value = self.errors | self.last_table << 1 | (self.header_count & 255) << 8
        return value | IDLE if idle else value

    def components(self, table):
        sizes = []
        first = 0
        if self.pos[table]:
            sizes = ["x", "y", "z"]
            first = 3
        for slot in range(first, 16):
            word = self.desc[table][slot]
            if word & 1:
                sizes.append(SIZE_BITS[word >> 1])
        return sizes

    # positions

    def predict(self, refs):
        da = refs & 255
        db = (refs >> 8) & 255
        dc = (refs >> 16) & 255
        predictor = (refs >> 24) & 3
        if predictor == 3:
            self.errors |= PREDICTOR_ERR
            return (0, 0, 0)

        used = [(), (da,), (da, db, dc)][predictor]
        limit = min(self.position_count, HISTORY)
        if any(not 1 <= distance <= limit for distance in used):
            self.errors |= DISTANCE_ERR
            return (0, 0, 0)
        if predictor == 0:
            return (0, 0, 0)

        a = self.history[(self.position_count - da) % HISTORY]
        if predictor == 1:
            return a
        b = self.history[(self.position_count - db) % HISTORY]
        c = self.history[(self.position_count - dc) % HISTORY]
        return tuple((a[axis] + b[axis] - c[axis]) & MASK16 for axis in range(3))

    def decode_positions(self, codes, refs):
        vertices = []
        for vertex in range(VERTICES):
            if not refs:
                raise ModelError("reference stream ran out")
            prediction = self.predict(refs.popleft())
            position = tuple((prediction[axis] + zigzag_decode(codes[axis][vertex])) & MASK16
                             for axis in range(3))
            self.history[self.position_count % HISTORY] = position
            self.position_count += 1
            vertices.append(position)

        beats = []
        for row in range(8):
            data = 0
            for quarter in range(4):
                x, y, z = vertices[4 * row + quarter]
                data |= (x | y << 16 | z << 32) << (64 * quarter)
            beats.append(data)
        return beats

    # generic components

    @staticmethod
    def decode_generic(codes, size):
        mask = (1 << size) - 1
        value = 0
        values = []
        for code in codes:
            value = (value + zigzag_decode(code)) & mask
            values.append(value)
        return [sum(values[8 * row + word] << (32 * word) for word in range(8)) for row in range(4)]

    # blocks

    def decode_block(self, beats, start, refs):
        words = []
        for beat in beats[start:start + 1]:
            words += [(beat >> (32 * word)) & MASK32 for word in range(4)]
        if not words:
            raise ModelError(f"no beat at {start} for a header")

        # header
        table = words[0] & 1
        sizes = self.components(table)
        header_words = (1 + 6 * len(sizes) + 31) // 32
        header = sum(words[k] << (32 * k) for k in range(header_words))
        widths = [(header >> (6 * k + 1)) & 63 for k in range(len(sizes))]
        self.header_count += 1
        self.last_table = table
        if any(width > 32 for width in widths):
            self.errors |= WIDTH_ERR

        # planes
        total = header_words + sum(widths)
        count = (total + 3) // 4
        if start + count > len(beats):
            raise ModelError(f"block at beat {start} runs past the stream")
        words = []
        for beat in beats[start:start + count]:
            words += [(beat >> (32 * word)) & MASK32 for word in range(4)]
        offset = header_words
        codes = []
        for width in widths:
            codes.append(transpose(words[offset:offset + min(width, 32)]))
            offset += width

        # output rows
        rows = []
        generic = 0
        if sizes[:3] == ["x", "y", "z"]:
            rows += self.decode_positions(codes[:3], refs)
            generic = 3
        for size, component in zip(sizes[generic:], codes[generic:]):
            rows += self.decode_generic(component, size)
        out_beats = [(int(row == len(rows) - 1), data) for row, data in enumerate(rows)]
        return start + count, out_beats

    def run(self, in_beats, ref_beats, program=()):
        pending = deque(enumerate(program))
        refs = deque(ref_beats)
        out_beats = []
        starts = []
        reads = []

        def service():
            while pending and pending[0][1].wait <= self.header_count:
                index, access = pending.popleft()
                if access.write:
                    self.write(access.addr, access.data)
                else:
                    reads.append((index, self.read(access.addr)))

        service()
        index = 0
        while index < len(in_beats):
            starts.append(index)
            index, block_beats = self.decode_block(in_beats, index, refs)
            out_beats += block_beats
            service()

        if pending:
            raise ModelError(f"{len(pending)} register accesses wait for headers that never come")
        if refs:
            raise ModelError(f"{len(refs)} reference beats left over")
        return Result(out_beats, starts, reads, self.status())
