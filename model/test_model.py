"""Hand-worked checks of the reference decoder."""

import unittest

import gen_cases
from vsd_encoder import Encoder, Table, refs_word
from vsd_model import DISTANCE_ERR, IDLE, PREDICTOR_ERR, WIDTH_ERR, Access, Model, zigzag_decode


def beats(*words):
    words = list(words) + [0] * (-len(words) % 4)
    return [sum(words[k + j] << (32 * j) for j in range(4)) for k in range(0, len(words), 4)]


def rows(values):
    return [sum(values[8 * row + word] << (32 * word) for word in range(8)) for row in range(4)]


class ModelTest(unittest.TestCase):
    def test_zigzag(self):
        codes = [0, 1, 2, 3, 0xFFFFFFFE, 0xFFFFFFFF]
        self.assertEqual([zigzag_decode(code) for code in codes],
                         [0, 0xFFFFFFFF, 1, 0xFFFFFFFE, 0x7FFFFFFF, 0x80000000])

    def test_generic_block(self):
        # one 8-bit component at width 2, codes 2, 1, 3 on vertices 0 to 2 give +1, -1, -2
        model = Model()
        model.write(0x00, 0b001)
        result = model.run(beats(2 << 1, 0b110, 0b101), [])
        values = [1, 0, 254] + [254] * 29
        self.assertEqual(result.out_beats, [(0, data) for data in rows(values)[:3]] + [(1, rows(values)[3])])
        self.assertEqual(result.status, IDLE | 1 << 8)

    def test_position_predictors(self):
        # x codes 10 and 6 (+5, +3), y code 1 on vertex 0 (-1), z at width 0
        model = Model()
        model.write(0x20, 1)
        header = 4 << 1 | 1 << 7 | 0 << 13
        refs = [refs_word(0), refs_word(1, 0, 0, 1), refs_word(1, 1, 2, 2)] + [refs_word(0)] * 29
        result = model.run(beats(header, 0b00, 0b11, 0b10, 0b01, 0b1), refs)
        vertices = [5 | 0xFFFF << 16, 8 | 0xFFFF << 16, 11 | 0xFFFF << 16, 0]
        self.assertEqual(result.out_beats[0], (0, sum(vertex << (64 * q) for q, vertex in enumerate(vertices))))
        self.assertEqual(result.out_beats[1:], [(0, 0)] * 6 + [(1, 0)])
        self.assertEqual(result.block_starts, [0])
        self.assertEqual(result.status, IDLE | 1 << 8)

    def test_width_error(self):
        # width 33 keeps plane 0 and drops plane 32, which is all ones
        model = Model()
        model.write(0x00, 0b001)
        planes = [1] + [0] * 31 + [0xFFFFFFFF]
        result = model.run(beats(33 << 1, *planes), [])
        self.assertEqual(result.out_beats[-1], (1, rows([255] * 32)[3]))
        self.assertEqual(result.status, IDLE | WIDTH_ERR | 1 << 8)

    def test_distance_and_predictor_errors(self):
        # nothing decoded yet, so distance 1 is beyond the count and vertex 0 takes its residual alone
        model = Model()
        model.write(0x20, 1)
        refs = [refs_word(1, 0, 0, 1), refs_word(1, 1, 1, 3)] + [refs_word(1, 0, 0, 1)] * 30
        result = model.run(beats(1 << 1, 0b10), refs)
        self.assertEqual(result.out_beats[0][1] & 0xFFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF_FFFF, 0xFFFF << 64)
        self.assertEqual(result.status, IDLE | DISTANCE_ERR | PREDICTOR_ERR | 1 << 8)
        model.write(0x30, DISTANCE_ERR)
        self.assertEqual(model.read(0x30), IDLE | PREDICTOR_ERR | 1 << 8)

    def test_padding(self):
        # a two-word block leaves two pad words, and the next header opens the next beat
        model = Model()
        model.write(0x10, 0b011)
        model.write(0x11, 0b101)
        stream = beats(1 | 1 << 1, 0xFFFFFFFF) + beats(1 | 1 << 1 | 2 << 7, 0, 0, 0)
        result = model.run(stream, [])
        self.assertEqual(result.block_starts, [0, 1])
        self.assertEqual(len(result.out_beats), 16)
        self.assertEqual([last for last, _ in result.out_beats].count(1), 2)
        self.assertEqual(result.out_beats[0][1] & 0xFFFF, 0xFFFF)
        self.assertEqual(result.status, IDLE | 1 << 1 | 2 << 8)

    def test_round_trip_catches_corruption(self):
        encoder = Encoder(seed=1)
        table = Table.make(True, {4: 1})
        terrain = gen_cases.Terrain(seed=1)
        _, positions, refs = gen_cases.terrain_block(terrain, 0)
        encoder.block(0, table, positions, refs, [gen_cases.walk(encoder.rng, 16, 50)])
        program = gen_cases.setup(table)
        result = Model().run(encoder.in_beats, encoder.ref_beats, program)
        gen_cases.check_case("clean", encoder, program, result)

        last, data = encoder.out_beats[5]
        encoder.out_beats[5] = (last, data ^ 1 << 100)
        with self.assertRaises(gen_cases.CaseError):
            gen_cases.check_case("corrupted", encoder, program, result)

    def test_program_window(self):
        # a write to table A between A blocks could land on either side of a header
        program = [Access(True, 0x00, 1, 0, 0), Access(True, 0x01, 1, 1, 3)]
        with self.assertRaises(gen_cases.CaseError):
            gen_cases.check_program("window", program, [0, 0, 0, 0])
        gen_cases.check_program("window", program, [0, 1, 1, 0])


if __name__ == "__main__":
    unittest.main()
