"""Gold sequence and NRS bits against a bit-serial register."""

import random
import unittest

import support  # noqa: F401
import gold


def serial_bits(init, first, count):
    """c(first) .. c(first + count - 1) by clocking both registers one bit at a time."""
    length = 1600 + first + count
    x1 = [1] + [0] * 30
    x2 = [(init >> bit) & 1 for bit in range(31)]
    for n in range(length - 31):
        x1.append(x1[n + 3] ^ x1[n])
        x2.append(x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n])
    return [x1[n + 1600] ^ x2[n + 1600] for n in range(first, first + count)]


class GoldTest(unittest.TestCase):
    def test_c_init_values(self):
        self.assertEqual(gold.c_init(0, 5, 0), 13313)
        self.assertEqual(gold.c_init(19, 6, 503), 151582703)
        self.assertEqual(gold.c_init(3, 6, 256), 1024 * 35 * 513 + 513)

    def test_every_slot_and_symbol(self):
        for pci in (0, 1, 5, 255, 256, 301, 503):
            for slot in range(20):
                for symbol in (5, 6):
                    with self.subTest(pci=pci, slot=slot, symbol=symbol):
                        init = gold.c_init(slot, symbol, pci)
                        self.assertEqual(gold.nrs_bits(pci, slot, symbol), serial_bits(init, 218, 4))

    def test_random_initial_states(self):
        chooser = random.Random(7)
        for _ in range(200):
            init = chooser.getrandbits(31)
            self.assertEqual(gold.gold_bits(init), serial_bits(init, 218, 4))

    def test_store_layout(self):
        for pci in (17, 400):
            for word in range(5):
                value = gold.store_word(pci, word)
                for slot in range(4 * word, 4 * word + 4):
                    for symbol in (5, 6):
                        offset = (slot % 4) * 8 + (symbol - 5) * 4
                        nibble = [(value >> (offset + b)) & 1 for b in range(4)]
                        self.assertEqual(nibble, gold.nrs_bits(pci, slot, symbol))

    def test_reference_catches_a_wrong_mask(self):
        saved = list(gold.X2_MASKS)
        try:
            gold.X2_MASKS[2] ^= 1 << 9
            wrong = [init for init in range(0, 1 << 31, 7919 * 977)
                     if gold.gold_bits(init) != serial_bits(init, 218, 4)]
            self.assertTrue(wrong)
        finally:
            gold.X2_MASKS[:] = saved


if __name__ == "__main__":
    unittest.main()
