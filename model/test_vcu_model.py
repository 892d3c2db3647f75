import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import vcu_model as vm


class WorkedTable(unittest.TestCase):

    # sign-error LMS, mu = 32, e = 5 + 5j, so x = 2 + 2j in units of 1/16
    def test_pilot_phases(self):
        table = {
            (1, 1): (4, 0),
            (1, -1): (0, 4),
            (-1, 1): (0, -4),
            (-1, -1): (-4, 0),
        }
        for (a, b), step in table.items():
            state = (0 if a == 1 else 1) | (0 if b == 1 else 2)
            self.assertEqual(vm.pilot_point(state), (a, b))
            x_re, x_im, shift = vm.unscaled_step(5, 5, 0, 32, 0x10000)
            self.assertEqual((x_re, x_im, shift), (32, 32, 4))
            y_re, y_im = vm.conj_product(x_re, x_im, a, b)
            slot = vm.update_slot(0, y_re, y_im, shift)
            self.assertEqual(vm.unpack_slot(slot), step)

    def test_product_for_first_row(self):
        self.assertEqual(vm.conj_product(32, 32, 1, 1), (64, 0))

    def test_row_update_uses_each_disturbers_pilot(self):
        pilots = [0, 1, 2, 3, 0, 1, 2, 3]
        row = [0] * 8
        row[2] = 0x10000
        result = vm.update_row(row, 2, 5, 5, 0, 32, pilots, 4)
        expected = {0: (4, 0), 1: (0, -4), 3: (-4, 0), 4: (4, 0), 5: (0, -4), 6: (0, 4), 7: (-4, 0)}
        for line, step in expected.items():
            self.assertEqual(vm.unpack_slot(result[line]), step)


class Rounding(unittest.TestCase):

    def test_ties_go_up(self):
        self.assertEqual(vm.round_shift(8, 4), 1)
        self.assertEqual(vm.round_shift(-8, 4), 0)
        self.assertEqual(vm.round_shift(-9, 4), -1)
        self.assertEqual(vm.round_shift(7, 4), 0)

    def test_sign_of_zero(self):
        self.assertEqual(vm.unscaled_step(0, -3, 0, 10, 0)[:2], (0, -10))


class Power(unittest.TestCase):

    def test_shift_from_leading_one(self):
        self.assertEqual(vm.norm_shift(0), 16)
        self.assertEqual(vm.norm_shift(1), 0)
        self.assertEqual(vm.norm_shift(0x1FFFF), 0)
        self.assertEqual(vm.norm_shift(0x20000), 1)
        self.assertEqual(vm.norm_shift(200 << 16), 7)
        self.assertEqual(vm.norm_shift(1 << 31), 15)

    def test_first_average_step(self):
        self.assertEqual(vm.update_power(0, 10, 10, 4), 819200)
        self.assertEqual(vm.update_power(0, 10, 10, 0), 200 << 16)
        self.assertEqual(vm.update_power(0, 1, 0, 16), 1)
        self.assertEqual(vm.update_power(3, 0, 0, 1), 2)
        self.assertEqual(vm.update_power(1, 0, 0, 1), 1)

    def test_steady_error_settles_at_shift_7(self):
        power = 0
        for _ in range(400):
            power = vm.update_power(power, 10, 10, 4)
        self.assertLess(abs(power - (200 << 16)), 16)
        self.assertEqual(vm.norm_shift(power), 7)

    def test_largest_error_stays_in_range(self):
        power = vm.MASK32
        for _ in range(50):
            power = vm.update_power(power, -128, -128, 3)
            self.assertLessEqual(power, vm.MASK32)
        self.assertEqual(vm.update_power(0, -128, -128, 0), 1 << 31)

    def test_zero_power_gives_zero_step(self):
        for e in ((127, 127), (-128, -128), (127, -128), (1, 0)):
            x_re, x_im, shift = vm.unscaled_step(e[0], e[1], 1, 255, 0)
            self.assertEqual(shift, 20)
            for a in (1, -1):
                for b in (1, -1):
                    y_re, y_im = vm.conj_product(x_re, x_im, a, b)
                    self.assertEqual(vm.update_slot(0, y_re, y_im, shift), 0)

    def test_steady_normalized_error_moves_coefficients(self):
        row = [0] * 8
        pilots = [0] * 8
        for _ in range(400):
            row = vm.update_row(row, 0, 10, 10, 1, 255, pilots, 4)
        self.assertEqual(vm.norm_shift(row[0]), 7)
        re, im = vm.unpack_slot(row[1])
        self.assertNotEqual(re, 0)
        self.assertEqual(im, 0)


class Saturation(unittest.TestCase):

    def test_both_limits(self):
        slot = vm.pack_slot(32760, -32760)
        self.assertEqual(vm.unpack_slot(vm.update_slot(slot, 160, -160, 4)), (32767, -32768))
        slot = vm.pack_slot(-32768, 32767)
        self.assertEqual(vm.unpack_slot(vm.update_slot(slot, -65280, 65280, 4)), (-32768, 32767))
        self.assertEqual(vm.unpack_slot(vm.update_slot(slot, 65280, -65280, 4)), (-28688, 28687))


class Pilots(unittest.TestCase):

    def test_sequence(self):
        self.assertEqual(vm.pilot_step(1), 0xB400)
        self.assertEqual(vm.pilot_step(2), 1)
        self.assertEqual(vm.pilot_advance(1), 0x5A00)
        self.assertEqual(vm.pilot_advance(0), 0)
        self.assertEqual(vm.pilot_point(0), (1, 1))

    def test_period(self):
        state = 1
        for count in range(1, 65536):
            state = vm.pilot_step(state)
            if state == 1:
                break
        self.assertEqual(count, 65535)


class Reports(unittest.TestCase):

    def setUp(self):
        self.vcu = vm.Vcu()
        self.vcu.bands[0] = dict(start=0, rule=0, mu=32, enable=1)
        self.vcu.clear()

    def test_pilots_advance_once_per_report(self):
        words = [[vm.pack_word(1, 0, 1024 * s, 5, 5)] for s in range(4)]
        self.assertEqual(self.vcu.run_streams(words), ["report"])
        self.assertEqual(self.vcu.pilots[0], vm.pilot_advance(1))
        self.assertEqual(self.vcu.reports, 1)

    def test_dropped_last_still_counts(self):
        words = [[vm.pack_word(1, 0, 1024 * s, 5, 5)] for s in range(4)]
        words[2] = [vm.pack_word(1, 0, 5, 5, 5)]
        self.assertEqual(self.vcu.run_streams(words), ["report"])
        self.assertEqual(self.vcu.dropped, [0, 0, 1, 0])
        self.assertEqual(self.vcu.rows[2 * 512], [0x10000, 0, 0, 0, 0, 0, 0, 0])

    def test_abort_discards_and_keeps_pilots(self):
        self.vcu.run_streams([[vm.pack_word(0, 1, 16, 5, 5)], [], [], []])
        updated = list(self.vcu.rows[8 + 1])
        self.vcu.abort()
        words = [[vm.pack_word(1, 1, 16, 5, 5)]] + [[vm.pack_word(1, 0, 1024 * s, 9, 9)] for s in range(1, 4)]
        self.assertEqual(self.vcu.run_streams(words), ["abandoned"])
        self.assertEqual(self.vcu.rows[8 + 1], updated)
        self.assertEqual(self.vcu.pilots, [line + 1 for line in range(8)])
        self.assertEqual(self.vcu.abandoned, 1)

    def test_stream_held_after_last(self):
        words = [[vm.pack_word(1, 0, 0, 1, 1), vm.pack_word(1, 0, 0, 1, 1)], [], [], []]
        with self.assertRaises(vm.ModelError):
            self.vcu.run_streams(words)

    def test_no_band_and_disabled_band(self):
        self.vcu.bands[1] = dict(start=100, rule=1, mu=200, enable=0)
        self.vcu.bands[2] = dict(start=4000, rule=0, mu=1, enable=1)
        self.vcu.bands[0]["start"] = 50
        before = [list(row) for row in self.vcu.rows]
        self.vcu.run_streams([[vm.pack_word(0, 0, 10, 5, 5), vm.pack_word(0, 0, 120, 5, 5)], [], [], []])
        self.assertEqual(self.vcu.rows, before)

    def test_bist_leaves_rows_zero(self):
        self.vcu.bist()
        self.assertTrue(all(value == 0 for row in self.vcu.rows for value in row))


class Flush(unittest.TestCase):

    def test_beats(self):
        vcu = vm.Vcu()
        vcu.clear()
        vcu.rows[513][3] = 0x12345678
        beats = vm.beats_of_rows(vcu.rows)
        self.assertEqual(len(beats), 4096)
        self.assertEqual(beats[0], (0x10000, 0, 0))
        self.assertEqual(beats[1], (0, 1, 0))
        self.assertEqual(beats[2], (0x10000 << 32, 0, 1))
        self.assertEqual(beats[1026], (0x12345678 << 96 | 0x10000 << 32, 0, 0x201))
        self.assertEqual(beats[4095], (0x10000 << 96, 1, 0x7FF))


class Registers(unittest.TestCase):

    def test_reset_values(self):
        vcu = vm.Vcu()
        self.assertEqual(vcu.apb_read(vm.ID), (0x56430100, 0))
        self.assertEqual(vcu.apb_read(vm.P_SHIFT), (4, 0))
        self.assertEqual(vcu.apb_read(vm.P_INIT), (0x10000, 0))
        self.assertEqual(vcu.apb_read(vm.SEED + 28), (8, 0))
        self.assertEqual(vcu.apb_read(0x018)[1], 1)

    def test_commands(self):
        vcu = vm.Vcu()
        self.assertEqual(vcu.apb_write(vm.CMD, vm.FLUSH), 1)
        self.assertEqual(vcu.apb_write(vm.CMD, 0), 1)
        self.assertEqual(vcu.apb_write(vm.CMD, vm.CLEAR | vm.FLUSH), 1)
        self.assertEqual(vcu.apb_write(vm.CMD, vm.CLEAR), 0)
        self.assertEqual(vcu.apb_read(vm.STATUS), (vm.ROWS_VALID, 0))
        self.assertEqual(vcu.apb_write(vm.P_SHIFT, 31), 0)
        self.assertEqual(vcu.apb_read(vm.P_SHIFT), (16, 0))


if __name__ == "__main__":
    unittest.main()
