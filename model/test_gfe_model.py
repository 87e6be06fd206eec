import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gfe_model as m  # noqa: E402


def stream_of(parts):
    tx = m.Scrambler()
    line = bytearray()
    for kind, value in parts:
        if kind == "idle":
            line += m.core_header(0) * value
        else:
            payload = m.type_header(0, 0, 0, 1) + value
            line += m.core_header(len(payload)) + tx.scramble(payload)
    return line


def ethernet(length, rng):
    body = bytes(rng.randrange(256) for _ in range(length - 4))
    return body + m.fcs(body)


class KnownAnswers(unittest.TestCase):
    def test_check_values(self):
        self.assertEqual(m.crc16(b"123456789"), 0x31C3)
        self.assertEqual(m.fcs(b"123456789"), (0xCBF43926).to_bytes(4, "little"))
        self.assertEqual(m.core_header(0), bytes.fromhex("b6ab31e0"))

    def test_header_correction(self):
        line = m.core_header(1500)
        for bit in range(32):
            bad = bytearray(line)
            bad[bit // 8] ^= 0x80 >> (bit % 8)
            self.assertEqual(m.check_core_header(bad), (1, 1500))
        bad = bytearray(line)
        bad[0] ^= 0x81
        self.assertEqual(m.check_core_header(bad)[0], 2)

    def test_scrambler_resynchronizes(self):
        rng = random.Random(1)
        data = bytes(rng.randrange(256) for _ in range(64))
        line = m.Scrambler().scramble(data)
        receiver = m.Scrambler()
        receiver.history = 0x5A5A5A5A5A5
        out = receiver.descramble(line)
        self.assertNotEqual(out[:5], data[:5])
        self.assertEqual(out[6:], data[6:])

    def test_flush_zeroes_history(self):
        tx = m.Scrambler()
        tx.scramble(b"\xff" * 20)
        tx.scramble(tx.flush_bytes(7))
        self.assertEqual(tx.history, 0)

    def test_blocks(self):
        blocks = m.frame_blocks(bytes(range(64)))
        self.assertEqual(len(blocks), 10)
        self.assertEqual(blocks[0], (0b10, m.START_BLOCK))
        self.assertEqual(blocks[-1], (0b10, bytes([0x87]) + bytes(7)))
        self.assertEqual(m.frame_blocks(bytes(67))[-1][1][0], 0xB4)


class Receiver(unittest.TestCase):
    def run_model(self, line, events=()):
        line = bytearray(line) + m.core_header(0) * 24
        words = len(line) // m.WORD_BYTES
        return m.Receiver().run(bytes(line), words, events)

    def test_frames_after_idles(self):
        rng = random.Random(2)
        frames = [ethernet(n, rng) for n in (64, 65, 1518)]
        result = self.run_model(b"\x00" * 3 + stream_of([("idle", 3)] + [("frame", f) for f in frames]))
        self.assertEqual([r.frame for r in result.stored], frames)
        self.assertEqual(result.status & 3, m.SYNC)

    def test_classification_order(self):
        rng = random.Random(3)
        bad = bytearray(ethernet(100, rng))
        bad[10] ^= 1
        result = self.run_model(stream_of([("idle", 3), ("frame", ethernet(63, rng)),
                                           ("frame", bytes(bad)), ("frame", ethernet(9601, rng))]))
        counters = result.counters
        self.assertEqual((counters["DROP_RUNT"], counters["DROP_FCS"], counters["DROP_OVERSIZE"]), (1, 1, 1))

    def test_sync_loss(self):
        rng = random.Random(4)
        line = bytearray(stream_of([("idle", 3), ("frame", ethernet(80, rng)), ("idle", 6)]))
        line[3 * 4 + 84 + 8] ^= 0x11
        counters = self.run_model(line).counters
        self.assertEqual(counters["SYNC_LOSS"], 1)


if __name__ == "__main__":
    unittest.main()
