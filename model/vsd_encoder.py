"""Encoder for Shymkent-VSD compressed streams."""

import random
from dataclasses import dataclass, field

from vsd_model import (DISTANCE_ERR, HISTORY, IDLE, MASK16, MASK32, PREDICTOR_ERR,
                       SIZE_BITS, VERTICES, WIDTH_ERR)


def zigzag(value):
    return ((value << 1) ^ (value >> 31)) & MASK32


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def refs_word(da, db=0, dc=0, predictor=0, upper=0):
    return da | db << 8 | dc << 16 | predictor << 24 | upper << 26


@dataclass
class Table:
    pos: bool = False
    desc: list = field(default_factory=lambda: [0] * 16)

    @classmethod
    def make(cls, pos=False, slots=None):
        desc = [0] * 16
        for slot, size_code in (slots or {}).items():
            desc[slot] = 1 | size_code << 1
        return cls(pos, desc)

    def components(self):
        sizes = ["x", "y", "z"] if self.pos else []
        for slot in range(3 if self.pos else 0, 16):
            if self.desc[slot] & 1:
                sizes.append(SIZE_BITS[(self.desc[slot] >> 1) & 3])
        return sizes

    def generic_sizes(self):
        return [size for size in self.components() if size not in ("x", "y", "z")]

    def words(self, select):
        """(address, data) of every register of this table, CTRL last."""
        return [(16 * select + slot, self.desc[slot]) for slot in range(16)] + [(0x20 + select, int(self.pos))]


@dataclass
class Block:
    select: int
    start: int
    widths: list
    pad_words: int


class Encoder:
    def __init__(self, seed=0):
        self.rng = random.Random(seed)
        self.history = []
        self.errors = 0
        self.header_count = 0
        self.last_table = 0
        self.in_beats = []
        self.ref_beats = []
        self.out_beats = []
        self.blocks = []

    def status(self):
        return IDLE | self.last_table << 1 | self.errors | (self.header_count & 255) << 8

    # positions

    def prediction(self, refs):
        da = refs & 255
        db = (refs >> 8) & 255
        dc = (refs >> 16) & 255
        predictor = (refs >> 24) & 3
        if predictor == 3:
            self.errors |= PREDICTOR_ERR
            return (0, 0, 0)
        used = [(), (da,), (da, db, dc)][predictor]
        known = min(len(self.history), HISTORY)
        if any(distance < 1 or distance > known for distance in used):
            self.errors |= DISTANCE_ERR
            return (0, 0, 0)
        if predictor == 0:
            return (0, 0, 0)
        a = self.history[-da]
        if predictor == 1:
            return a
        b = self.history[-db]
        c = self.history[-dc]
        return tuple((a[axis] + b[axis] - c[axis]) & MASK16 for axis in range(3))

    def position_residuals(self, positions, refs):
        """Residuals per axis, and the decoded positions. An axis given as None copies its prediction."""
        residuals = [[], [], []]
        decoded = []
        for vertex, refs_beat in zip(positions, refs):
            predicted = self.prediction(refs_beat)
            position = tuple(predicted[axis] if vertex[axis] is None else vertex[axis] for axis in range(3))
            for axis in range(3):
                if not 0 <= position[axis] <= MASK16:
                    raise ValueError(f"position {position} out of range")
                residuals[axis].append(signed(position[axis] - predicted[axis], 16))
            self.history.append(position)
            decoded.append(position)
        return residuals, decoded

    # codes and planes

    def codes(self, residuals, size, width, alias):
        """Zigzag codes that fit width. With alias, each residual is moved by a random multiple
        of 2^size, which the decoder drops, so the planes above the size carry noise."""
        low = -(1 << (min(width, 32) - 1)) if width else 0
        high = (1 << (min(width, 32) - 1)) - 1 if width else 0
        modulus = 1 << size
        if any(not low <= residual <= high for residual in residuals):
            raise ValueError(f"width {width} is below what the residuals need")
        result = []
        for residual in residuals:
            if alias and size < 32 and width:
                step = self.rng.randint(-((residual - low) // modulus), (high - residual) // modulus)
                residual += step * modulus
            result.append(zigzag(residual))
        return result

    def planes(self, codes, width):
        words = []
        for bit in range(width):
            if bit < 32:
                words.append(sum(((code >> bit) & 1) << vertex for vertex, code in enumerate(codes)))
            else:
                words.append(self.rng.getrandbits(32))
        return words

    # blocks

    def block(self, select, table, positions=None, refs=None, generics=(), widths=None, alias=False,
              pad_words=None):
        """Encode one block. positions and refs hold 32 entries when the table has POS, generics one
        list of 32 values per generic component. widths maps a component index to a forced width,
        and the others take the minimum that holds their codes. pad_words widens the last
        component until the block leaves that many zero words in its last beat."""
        sizes = table.components()
        generic_sizes = table.generic_sizes()
        if len(generics) != len(generic_sizes):
            raise ValueError(f"{len(generics)} generic components given for {len(generic_sizes)} slots")
        forced = widths or {}

        # residuals
        residuals = []
        rows = []
        moduli = []
        if table.pos:
            if len(positions) != VERTICES or len(refs) != VERTICES:
                raise ValueError("a position block needs 32 vertices and 32 reference beats")
            axes, decoded = self.position_residuals(positions, refs)
            residuals += axes
            moduli += [16, 16, 16]
            for row in range(8):
                rows.append(sum((x | y << 16 | z << 32) << (64 * quarter)
                                for quarter, (x, y, z) in enumerate(decoded[4 * row:4 * row + 4])))
            self.ref_beats += list(refs)
        for size, values in zip(generic_sizes, generics):
            if len(values) != VERTICES or not all(0 <= value < 1 << size for value in values):
                raise ValueError(f"generic values do not fit {size} bits")
            previous = [0] + list(values[:-1])
            residuals.append([signed(value - before, size) for value, before in zip(values, previous)])
            moduli.append(size)
            rows += [sum(values[8 * row + word] << (32 * word) for word in range(8)) for row in range(4)]

        # widths and codes
        header_words = (1 + 6 * len(sizes) + 31) // 32
        minimum = [max(zigzag(residual) for residual in component).bit_length() for component in residuals]
        if pad_words is not None and sizes:
            last = len(sizes) - 1
            others = sum(forced.get(index, minimum[index]) for index in range(last))
            width = forced.get(last, minimum[last])
            forced = dict(forced)
            forced[last] = width + (-(header_words + others + width + pad_words)) % 4
            if forced[last] > 32 >= width:
                raise ValueError("padding would push the last component into a width error")
        codes = []
        chosen = []
        for index, (component, size) in enumerate(zip(residuals, moduli)):
            width = forced.get(index, minimum[index])
            if not 0 <= width <= 63:
                raise ValueError(f"width {width} does not fit the header")
            if width > 32:
                self.errors |= WIDTH_ERR
            codes.append(self.codes(component, size, width, alias and index in forced))
            chosen.append(width)

        # header
        header = select
        for index, width in enumerate(chosen):
            header |= width << (6 * index + 1)
        words = [(header >> (32 * k)) & MASK32 for k in range(header_words)]

        # planes and padding
        for component, width in zip(codes, chosen):
            words += self.planes(component, width)
        pad = -len(words) % 4
        if pad_words is not None and pad != pad_words:
            raise ValueError(f"block leaves {pad} pad words, not {pad_words}")
        words += [0] * pad

        start = len(self.in_beats)
        for beat in range(0, len(words), 4):
            self.in_beats.append(sum(words[beat + k] << (32 * k) for k in range(4)))
        out_beats = [(int(row == len(rows) - 1), data) for row, data in enumerate(rows)]
        self.out_beats += out_beats
        self.header_count += 1
        self.last_table = select
        block = Block(select, start, chosen, pad)
        self.blocks.append(block)
        return block
