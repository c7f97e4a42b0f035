"""Self-test of the unit model against hand-worked programs."""

import unittest

from pcu_arith import FADD, IADD, PASS, XOR
from pcu_model import (CTRL, ENABLE, LOAD, LOOP, OUT, SOUT, START, STATUS, STOP, ConfigError,
                       CounterChain, Registers, Unit, Streams, op_word, partners, run, stride_address,
                       tile_address, trip_address)

ZERO = 7
IMMEDIATE = 6


def chain_values(trips, strides, outer, issues):
    registers = Registers()
    registers.trip[:len(trips)] = trips
    registers.stride[:len(strides)] = strides
    registers.loop = outer
    chain = CounterChain(registers)
    values = []
    for _ in range(issues):
        values.append(tuple(chain.value))
        chain.advance()
    return values, chain


def program(stage_ops, load=0o100, out=0x66, enable=0x103, trips=1, sout=0, stages=3, immediates=()):
    """Commands for one program, with stage_ops padded by PASS from zero."""
    commands = [(0, ENABLE, enable), (0, SOUT, sout), (0, trip_address(0), trips), (0, tile_address(LOAD), load),
                (0, tile_address(OUT), out)]
    ops = list(stage_ops) + [op_word(PASS)] * (stages - len(stage_ops))
    for stage, op in enumerate(ops):
        commands.append((0, tile_address(8 * stage), op))
    for stage, immediate in enumerate(immediates):
        commands.append((0, tile_address(8 * stage + 1), immediate))
    commands.append((1, CTRL, START))
    return commands


class CounterChainTest(unittest.TestCase):

    def test_nested_levels(self):
        values, chain = chain_values([3, 2], [1, 0x10], 1, 6)
        self.assertEqual([value[:2] for value in values],
                         [(0, 0), (1, 0), (2, 0), (0, 0x10), (1, 0x10), (2, 0x10)])
        self.assertFalse(chain.issuing)

    def test_wrap_on_trip_not_value(self):
        values, chain = chain_values([5], [0x80000000], 0, 5)
        self.assertEqual([value[0] for value in values], [0, 0x80000000, 0, 0x80000000, 0])
        self.assertFalse(chain.issuing)
        values, _ = chain_values([3], [0xFFFFFFF0], 0, 3)
        self.assertEqual([value[0] for value in values], [0, 0xFFFFFFF0, 0xFFFFFFE0])

    def test_stride_zero_and_trip_one(self):
        values, chain = chain_values([4, 1, 2], [0, 5, 7], 2, 8)
        self.assertEqual([value[:3] for value in values], [(0, 0, 0)] * 4 + [(0, 0, 7)] * 4)
        self.assertFalse(chain.issuing)

    def test_trip_zero_is_two_to_the_32(self):
        _, chain = chain_values([0], [1], 0, 1000)
        self.assertTrue(chain.issuing)
        self.assertEqual(chain.value[0], 1000)

    def test_levels_above_outer_stay_zero(self):
        values, chain = chain_values([2, 2, 2], [1, 1, 1], 1, 4)
        self.assertEqual([value[2] for value in values], [0, 0, 0, 0])
        self.assertFalse(chain.issuing)

    def test_outer_six_and_seven_act_as_five(self):
        for outer in (6, 7):
            _, chain = chain_values([1, 1, 1, 1, 1, 2], [0] * 6, outer, 1)
            self.assertTrue(chain.issuing)
            chain.advance()
            self.assertFalse(chain.issuing)


class RegisterMapTest(unittest.TestCase):

    def setUp(self):
        self.unit = Unit(4, Streams())

    def test_reserved_bits_read_zero(self):
        for address, expected in ((ENABLE, 0x73F), (LOOP, 0x777), (SOUT, 0xF0F)):
            self.unit.write(address, 0xFFFFFFFF)
            self.assertEqual(self.unit.read(address), expected)
        self.unit.write(trip_address(5), 0xDEADBEEF)
        self.unit.write(stride_address(5), 0x12345678)
        self.assertEqual(self.unit.read(trip_address(5)), 0xDEADBEEF)
        self.assertEqual(self.unit.read(stride_address(5)), 0x12345678)
        self.unit.write(tile_address(3), 0xFFFFFFFF)
        self.assertEqual(self.unit.read(tile_address(3)), 0)

    def test_refused_writes(self):
        for address in (STATUS, 0x014, 0x03C, 0x070, 0x3FC):
            with self.assertRaises(ConfigError):
                self.unit.write(address, 0)
        with self.assertRaises(ConfigError):
            self.unit.write(CTRL, START | STOP)

    def test_stop_while_idle_has_no_effect(self):
        self.unit.write(CTRL, STOP)
        self.assertEqual(self.unit.read(STATUS), 0)

    def test_partners(self):
        self.assertEqual(partners(0), (1, 2, 7, 7))
        self.assertEqual(partners(5), (4, 7, 2, 4))
        self.assertEqual(partners(7), (6, 5, 0, 6))


class LaneTest(unittest.TestCase):

    def test_integer_sum_over_eight_lanes(self):
        steps = [op_word(IADD, 2, 0, 8, ZERO, 0), op_word(IADD, 3, 2, 9, ZERO, 2), op_word(IADD, 0, 3, 10, ZERO, 3)]
        vin0 = [[1, 2, 4, 8, 16, 32, 64, 128]]
        vout, _, _ = run(3, program(steps, load=0, enable=0x101), vin0, [], [[], [], [], []])
        self.assertEqual(vout, [[255] * 8])

    def test_float_sum_over_eight_lanes(self):
        steps = [op_word(FADD, 2, 0, 8, ZERO, 0), op_word(FADD, 3, 2, 9, ZERO, 2), op_word(FADD, 0, 3, 10, ZERO, 3)]
        halves = [0x3F000000] * 8
        vout, _, _ = run(4, program(steps, load=0, out=0x60, enable=0x101, stages=4), [halves], [],
                         [[], [], [], []])
        self.assertEqual(vout, [[0x40800000] * 8])

    def test_rotation_through_partner_three(self):
        steps = [op_word(PASS, 2, 11, ZERO, ZERO, 0)]
        vout, _, _ = run(3, program(steps, load=0, out=0x62, enable=0x101), [list(range(8))], [],
                         [[], [], [], []])
        self.assertEqual(vout, [[7, 0, 1, 2, 3, 4, 5, 6]])

    def test_cross_lane_entry_six_gives_zero(self):
        steps = [op_word(IADD, 2, 0, 8, ZERO, 6)]
        vout, _, _ = run(3, program(steps, load=0, out=0x62, enable=0x101), [[5] * 8], [], [[], [], [], []])
        self.assertEqual(vout, [[5] * 8])

    def test_last_destination_ignored_and_out_selects(self):
        steps = [op_word(PASS), op_word(PASS), op_word(XOR, 0, 0, 1, ZERO, 6)]
        vin0 = [[0xF0] * 8]
        vin1 = [[0x0F] * 8]
        commands = program(steps, load=0o10, out=0x07, enable=0x703, sout=0x0801 | 0x3 << 8)
        vout, sout0, sout1 = run(3, commands, vin0, vin1, [[], [], [], []])
        self.assertEqual(vout, [[0xFF] * 8])
        self.assertEqual(sout0, [0xFF])
        self.assertEqual(sout1, [0xF0])

    def test_scalars_and_index_words(self):
        load = 2 | 6 << 3
        steps = [op_word(IADD, 2, 0, 1, ZERO, 6)]
        commands = [(0, LOOP, 0x100), (0, stride_address(0), 3)] + program(
            steps, load=load, out=0x02, enable=0x204, trips=3, sout=0)
        _, sout0, _ = run(3, commands, [], [], [[10, 20, 30], [], [], []])
        self.assertEqual(sout0, [10, 23, 36])

    def test_immediate(self):
        steps = [op_word(IADD, 2, 0, IMMEDIATE, ZERO, 6)]
        vout, _, _ = run(3, program(steps, load=0, out=0x62, enable=0x101, immediates=[100]),
                         [list(range(8))], [], [[], [], [], []])
        self.assertEqual(vout, [[100 + lane for lane in range(8)]])


class CaseRulesTest(unittest.TestCase):

    def test_unread_fifo_reaching_an_output(self):
        with self.assertRaises(ConfigError):
            run(3, program([], load=1, out=0x00, enable=0x101), [[0] * 8], [], [[], [], [], []])

    def test_unread_fifo_not_reaching_an_output(self):
        vout, _, _ = run(3, program([], load=0o10, out=0x00, enable=0x101), [[4] * 8], [], [[], [], [], []])
        self.assertEqual(vout, [[4] * 8])

    def test_inputs_must_match(self):
        with self.assertRaises(ConfigError):
            run(3, program([], load=0, out=0, enable=0x101, trips=2), [[0] * 8], [], [[], [], [], []])
        with self.assertRaises(ConfigError):
            run(3, program([], load=0, out=0, enable=0x101), [[0] * 8] * 2, [], [[], [], [], []])

    def test_write_at_once_after_start(self):
        commands = program([], load=0, out=0, enable=0x101)
        commands.append((1, CTRL, START))
        with self.assertRaises(ConfigError):
            run(3, commands, [[0] * 8] * 2, [], [[], [], [], []])


if __name__ == "__main__":
    unittest.main()
