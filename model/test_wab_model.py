"""Self-tests of the reference model (python3 -m unittest, or python3 model/test_wab_model.py)."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import credit_model  # noqa: E402
from wab_model import (KIND_CLOSE, KIND_CONFIG, KIND_REDO, KIND_UNDO, REG_ERROR_CLEAR, REG_HASH_SEED,  # noqa: E402
                       WabModel, bank_of, epoch_newer, set_of)


def line_addr(line):
    return line << 6


class HashTest(unittest.TestCase):
    def test_bank_bits_not_in_set(self):
        for line in (0x0, 0x1234, 0xFFFFF):
            sets = {set_of(line ^ low, 0) for low in range(4)}
            self.assertEqual(len(sets), 1)
            self.assertEqual(len({bank_of(line ^ low, 0) for low in range(4)}), 4)

    def test_three_lines_share_a_set(self):
        for line in (0x0, 0x4100, 0x8200):
            self.assertEqual((bank_of(line, 0), set_of(line, 0)), (0, 0))

    def test_seed_moves_bank_and_set(self):
        self.assertEqual(bank_of(0x5, 0x3), 0x6 & 0x3)
        self.assertEqual(set_of(0x0, 0x00FC), 0x3F)


class EpochTest(unittest.TestCase):
    def test_newer_wraps(self):
        self.assertTrue(epoch_newer(0x0000, 0xFFFF))
        self.assertFalse(epoch_newer(0xFFFF, 0x0000))
        self.assertFalse(epoch_newer(0x8100, 0x0100))
        self.assertTrue(epoch_newer(0x80FF, 0x0100))

    def test_first_write_after_reset_has_no_age_check(self):
        model = WabModel()
        model.write(KIND_REDO, line_addr(1), 0x9000)
        model.reset()
        self.assertIsNotNone(model.write(KIND_REDO, line_addr(1), 0x0005))
        self.assertEqual(model.errors, 0)

    def test_stale_and_closed_writes_are_dropped(self):
        model = WabModel()
        model.write(KIND_REDO, line_addr(1), 0x0100)
        self.assertIsNone(model.write(KIND_REDO, line_addr(2), 0x00FF))
        self.assertIsNone(model.write(KIND_REDO, line_addr(2), 0x8100))
        self.assertEqual(model.errors, 0b0001)
        model.write(KIND_CLOSE, 0, 0x0100)
        self.assertIsNone(model.write(KIND_REDO, line_addr(3), 0x0100))
        self.assertEqual(len(model.records), 1)

    def test_bad_closes(self):
        model = WabModel()
        model.write(KIND_CLOSE, 0, 0x0001)
        self.assertEqual(model.errors, 0b1000)
        model.write(KIND_CONFIG, line_addr(REG_ERROR_CLEAR), 0, 0x8)
        model.write(KIND_REDO, line_addr(1), 0x0002)
        model.write(KIND_CLOSE, 0, 0x0003)
        self.assertEqual(model.errors, 0b1000)
        model.write(KIND_CONFIG, line_addr(REG_ERROR_CLEAR), 0, 0x8)
        model.write(KIND_CLOSE, 0, 0x0002)
        self.assertEqual(model.errors, 0)
        model.write(KIND_CLOSE, 0, 0x0002)
        self.assertEqual(model.errors, 0b1000)

    def test_bad_input_is_refused(self):
        model = WabModel()
        with self.assertRaises(ValueError):
            model.write(4, 0, 0)
        with self.assertRaises(ValueError):
            model.write(KIND_REDO, 0, 0x10000)


class ConfigTest(unittest.TestCase):
    def test_seed_only_when_empty(self):
        model = WabModel()
        record = model.write(KIND_REDO, line_addr(7), 1)
        model.write(KIND_CONFIG, line_addr(REG_HASH_SEED), 1, 0x3)
        self.assertEqual((model.seed, model.errors), (0, 0b0010))
        model.media_accept(record)
        model.write(KIND_CONFIG, line_addr(REG_HASH_SEED), 1, 0x3)
        self.assertEqual(model.seed, 3)

    def test_unknown_register_and_partial_clear(self):
        model = WabModel()
        model.write(KIND_CONFIG, line_addr(5), 0, 0)
        model.write(KIND_REDO, line_addr(1), 2)
        model.write(KIND_REDO, line_addr(1), 1)
        self.assertEqual(model.errors, 0b0101)
        model.write(KIND_CONFIG, line_addr(REG_ERROR_CLEAR), 0, 0x1)
        self.assertEqual(model.errors, 0b0100)


class MediaTest(unittest.TestCase):
    def test_epoch_order_and_line_order(self):
        model = WabModel()
        first = model.write(KIND_REDO, line_addr(1), 1)
        second = model.write(KIND_UNDO, line_addr(1), 1)
        other = model.write(KIND_REDO, line_addr(2), 1)
        later = model.write(KIND_REDO, line_addr(3), 2)
        self.assertEqual(model.media_candidates(), [first, other])
        with self.assertRaises(AssertionError):
            model.media_accept(later)
        with self.assertRaises(AssertionError):
            model.media_accept(second)
        for record in (other, first, second, later):
            model.media_accept(record)
        self.assertEqual(model.pending_records(), [])


class ReadTest(unittest.TestCase):
    def test_miss_only_after_media(self):
        model = WabModel()
        record = model.write(KIND_REDO, line_addr(9), 1)
        model.write(KIND_UNDO, line_addr(9), 1)
        allowed, miss = model.read(9)
        self.assertEqual((allowed, miss), ({record.serial}, False))
        model.media_accept(record)
        self.assertTrue(model.read(9)[1])

    def test_undo_never_returned(self):
        model = WabModel()
        undo = model.write(KIND_UNDO, line_addr(4), 1)
        self.assertEqual(model.read(4), (set(), True))
        self.assertFalse(model.read_answer_allowed(4, None, undo.serial))

    def test_newer_write_may_be_returned(self):
        model = WabModel()
        old = model.write(KIND_REDO, line_addr(4), 1)
        floor = max(model.read(4)[0])
        new = model.write(KIND_REDO, line_addr(4), 1)
        self.assertTrue(model.read_answer_allowed(4, floor, new.serial))
        self.assertTrue(model.read_answer_allowed(4, floor, old.serial))
        self.assertFalse(model.read_answer_allowed(4, new.serial, old.serial))


class DurableTest(unittest.TestCase):
    def test_open_epoch_never_durable(self):
        model = WabModel()
        record = model.write(KIND_REDO, line_addr(1), 9)
        model.media_accept(record)
        self.assertIsNone(model.durable())
        model.write(KIND_CLOSE, 0, 9)
        self.assertEqual(model.durable(), 9)

    def test_durable_waits_for_every_record(self):
        model = WabModel()
        records = [model.write(KIND_REDO, line_addr(line), 0xFFFF) for line in range(3)]
        late = model.write(KIND_REDO, line_addr(5), 0x0000)
        model.write(KIND_CLOSE, 0, 0x0000)
        for record in records[:2]:
            model.media_accept(record)
        self.assertIsNone(model.durable())
        model.media_accept(records[2])
        self.assertEqual(model.durable(), 0xFFFF)
        model.media_accept(late)
        self.assertEqual(model.durable(), 0x0000)


class CreditTest(unittest.TestCase):
    def test_six_lines_meet_the_goal(self):
        self.assertGreaterEqual(credit_model.write_rate(6, cycles=5000), 0.95)

    def test_two_lines_do_not(self):
        self.assertLess(credit_model.write_rate(2, cycles=5000), 0.95)

    def test_rate_grows_with_depth(self):
        rates = [rate for _, (rate,) in credit_model.table(round_trips=(6,), cycles=5000)]
        self.assertEqual(rates, sorted(rates))

    def test_bad_depth_is_refused(self):
        with self.assertRaises(ValueError):
            credit_model.write_rate(0)


if __name__ == "__main__":
    unittest.main()
