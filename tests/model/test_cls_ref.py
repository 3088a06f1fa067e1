# Reference model tests

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

import cls_ref  # noqa: E402


class HashTest(unittest.TestCase):

    def test_zero_key(self):
        self.assertEqual(cls_ref.crc16(0, cls_ref.POLY_A), 0)
        self.assertEqual(cls_ref.crc16(0, cls_ref.POLY_B), 0)

    def test_last_bit_gives_polynomial(self):
        # Only bit 0 set: the register is zero until the last step, which adds P
        self.assertEqual(cls_ref.crc16(1, cls_ref.POLY_A), 0x1021)
        self.assertEqual(cls_ref.crc16(1, cls_ref.POLY_B), 0x8005)

    def test_bit_one(self):
        # Bit 1 set: P after the second-to-last step, then one shift with feedback from P[15]
        self.assertEqual(cls_ref.crc16(2, cls_ref.POLY_A), 0x2042)
        self.assertEqual(cls_ref.crc16(2, cls_ref.POLY_B), 0x800F)

    def test_catalogue_check_values(self):
        # CRC-16/XMODEM and CRC-16/UMTS of "123456789" use the same register rule
        message = int.from_bytes(b"123456789", "big")
        self.assertEqual(cls_ref.crc16(message, cls_ref.POLY_A, 72), 0x31C3)
        self.assertEqual(cls_ref.crc16(message, cls_ref.POLY_B, 72), 0xFEE8)

    def test_candidates_in_different_groups(self):
        place_a, place_b = cls_ref.candidates(0x0123456789ABCDEF)
        self.assertEqual(place_a[0] % 2, 0)
        self.assertEqual(place_b[0] % 2, 1)


class SearchTest(unittest.TestCase):

    def test_child_index(self):
        keys = [10, 20, 30, 40, 50, 60]
        self.assertEqual(cls_ref.child_index(keys, 9), 0)
        self.assertEqual(cls_ref.child_index(keys, 10), 1)
        self.assertEqual(cls_ref.child_index(keys, 59), 5)
        self.assertEqual(cls_ref.child_index(keys, 60), 6)

    def test_child_index_unsorted(self):
        self.assertEqual(cls_ref.child_index([60, 10, 40, 20, 50, 30], 35), 3)
        self.assertEqual(cls_ref.child_index([5, 5, 5, 5, 5, 5], 5), 6)

    def test_zero_tables_use_last_node(self):
        model = cls_ref.Classifier()
        leaves = [11, 12, 13, 14, 15, 16, 17]
        word = cls_ref.make_word([100, 200, 300, 400, 500, 600], leaves)
        for part in range(4):
            address = cls_ref.word_address(2, 3, cls_ref.ZERO_NODE, part)
            status, _ = model.request(cls_ref.WRITE, address, (word >> (64 * part)) & ((1 << 64) - 1))
            self.assertEqual(status, cls_ref.OK)
        self.assertEqual(model.field_class(2, 3, 99), 11)
        self.assertEqual(model.field_class(2, 3, 300), 14)
        self.assertEqual(model.field_class(2, 3, 0xFFFF), 17)

    def test_upper_half_ignored_on_short_field(self):
        model = cls_ref.Classifier()
        word = cls_ref.make_word([0xABCD0100] * 6, [1, 2, 3, 4, 5, 6, 7])
        model.words[0][4][cls_ref.ZERO_NODE] = word
        self.assertEqual(model.field_class(0, 4, 0x00FF), 1)
        self.assertEqual(model.field_class(0, 4, 0x0100), 7)


class SearchTablesTest(unittest.TestCase):

    def setUp(self):
        self.writes, self.headers, _ = cls_ref.search_case(cls_ref.random.Random(7))
        self.model = cls_ref.Classifier()
        for address, data in self.writes:
            self.assertEqual(self.model.request(cls_ref.WRITE, address, data)[0], cls_ref.OK)

    def full_fields(self):
        for lane in range(cls_ref.LANES):
            for field in range(cls_ref.FIELDS):
                if lane == 0 or field % (cls_ref.LANES - 1) == lane - 1:
                    yield lane, field

    def test_every_field_has_full_tables_on_two_lanes(self):
        fields = [field for lane, field in self.full_fields()]
        for field in range(cls_ref.FIELDS):
            self.assertEqual(fields.count(field), 2)

    def test_keys_distinct_in_every_node(self):
        for lane, field in self.full_fields():
            mask = cls_ref.field_mask(field)
            keys = [key & mask for node in self.model.level_two[lane][field] for key in node]
            self.assertEqual(len(set(keys)), cls_ref.FANOUT * cls_ref.NODE_KEYS)
            self.assertNotIn(0, keys)

    def test_probes_reach_every_node(self):
        for lane, field in self.full_fields():
            mask = cls_ref.field_mask(field)
            level_one = [key & mask for key in self.model.level_one[lane][field]]
            reached = set()
            for header_lane, header in self.headers:
                if header_lane == lane:
                    value = header.values[field]
                    first = cls_ref.child_index(level_one, value)
                    second = cls_ref.child_index([key & mask for key in self.model.level_two[lane][field][first]],
                                                 value)
                    reached.add((first, second))
            self.assertEqual(len(reached), cls_ref.FANOUT * cls_ref.FANOUT)

    def test_key_sides_differ_on_wide_lane(self):
        # On lane 0 a value just below a level-two key and the key itself give different classes
        model = self.model
        for field in range(cls_ref.FIELDS):
            mask = cls_ref.field_mask(field)
            for node in range(cls_ref.FANOUT):
                for key in model.level_two[0][field][node]:
                    key &= mask
                    self.assertNotEqual(model.field_class(0, field, key - 1), model.field_class(0, field, key))


class RegisterTest(unittest.TestCase):

    def test_bad_sequence(self):
        model = cls_ref.Classifier()
        status, _ = model.request(cls_ref.WRITE, cls_ref.row_address(4, 9, 1), 1)
        self.assertEqual(status, cls_ref.BAD_SEQUENCE)

    def test_bad_address(self):
        model = cls_ref.Classifier()
        self.assertEqual(model.request(cls_ref.WRITE, cls_ref.counter_address(1, 1), 0)[0], cls_ref.BAD_ADDRESS)
        self.assertEqual(model.request(cls_ref.READ, cls_ref.key_address(0, 0, 0, 1, 0), 0)[0], cls_ref.BAD_ADDRESS)
        self.assertEqual(model.request(cls_ref.READ, 1 << 14, 0)[0], cls_ref.BAD_ADDRESS)

    def test_counter_wraps(self):
        model = cls_ref.Classifier()
        model.counters[3][7] = cls_ref.PACKET_MASK | (cls_ref.BYTE_MASK << 26)
        model.count(3, 7, 2)
        self.assertEqual(model.counters[3][7], 1 << 26)


class CheckFailsTest(unittest.TestCase):

    def test_wrong_hash_value_fails(self):
        # The same comparison as above, given a wrong value, must fail
        with self.assertRaises(AssertionError):
            self.assertEqual(cls_ref.crc16(1, cls_ref.POLY_A), 0x1020)


if __name__ == "__main__":
    unittest.main(verbosity=2)
