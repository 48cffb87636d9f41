"""Tests of the reference model."""

import os
import subprocess
import sys
import unittest
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import cases  # noqa: E402
import frames  # noqa: E402
import line_code  # noqa: E402
from fcsa_model import (  # noqa: E402
    FLAG_FRAME_ERROR, FLAG_LENGTH_MISMATCH, FLAG_LINK_RESET, FLAG_REJECTED, FLAG_RSP_TRUNCATED,
    FLAG_RSP_VALID, FLAG_TIMEOUT, Chip, Frame, R_CTL_DATA, R_CTL_RSP, command_payload,
    command_record, pattern_bytes, rsp_payload, split_status,
)


def all_characters():
    for disparity in (line_code.NEGATIVE, line_code.POSITIVE):
        for byte in range(256):
            yield byte, False, disparity
        for byte in line_code.CONTROL_BYTES:
            yield byte, True, disparity


class LineCodeTest(unittest.TestCase):
    def test_known_codes(self):
        # K28.5 is 001111 1010 at RD- and 110000 0101 at RD+, a first
        self.assertEqual(line_code.encode(0xBC, True, 0)[0], 0b0101111100)
        self.assertEqual(line_code.encode(0xBC, True, 1)[0], 0b1010000011)
        self.assertEqual(line_code.encode(line_code.data_name("D21.5"), False, 0),
                         (0b0101010101, 0))

    def test_every_code_is_balanced_and_decodes(self):
        for byte, control, disparity in all_characters():
            code, after = line_code.encode(byte, control, disparity)
            ones = bin(code).count("1")
            self.assertIn(ones, (4, 5, 6))
            if ones == 6:
                self.assertEqual((disparity, after), (0, 1))
            if ones == 4:
                self.assertEqual((disparity, after), (1, 0))
            self.assertEqual(line_code.decode(code, disparity), (byte, control, after))

    def test_run_length_and_comma(self):
        encoder = line_code.Encoder()
        codes = []
        for byte in range(256):
            codes += encoder.word(byte * 0x01010101)
            codes += encoder.ordered_set("IDLE")
        bits = frames.bit_stream(codes)
        run = longest = 1
        for previous, current in zip(bits, bits[1:]):
            run = run + 1 if previous == current else 1
            longest = max(longest, run)
        self.assertLessEqual(longest, 5)
        commas = [index for index in range(len(bits) - 7)
                  if bits[index:index + 7] in ([0, 0, 1, 1, 1, 1, 1], [1, 1, 0, 0, 0, 0, 0])]
        # Commas only start characters, and only K28.5 carries one here
        self.assertEqual(len(commas), 256)
        self.assertTrue(all(index % 10 == 0 for index in commas))
        self.assertTrue(all(line_code.is_comma(codes[index // 10]) for index in commas))

    def test_illegal_code(self):
        with self.assertRaises(line_code.CodeViolation):
            line_code.decode(0, 0)

    def test_end_of_frame_leaves_negative(self):
        for name in ("EOFn", "EOFt", "EOFa"):
            for disparity in (0, 1):
                encoder = line_code.Encoder()
                encoder.disparity = disparity
                encoder.ordered_set(name)
                self.assertEqual(encoder.disparity, 0)
                self.assertEqual(line_code.ordered_set_name(
                    line_code.ordered_set_word(name, disparity)), name)

    def test_ordered_set_values(self):
        self.assertEqual(line_code.ordered_set_word("IDLE"), 0xBC95B5B5)
        self.assertEqual(line_code.ordered_set_word("R_RDY"), 0xBC954A4A)


class FrameTest(unittest.TestCase):
    def test_crc_is_zlib(self):
        self.assertEqual(frames.crc32(b"123456789"), 0xCBF43926)
        frame = Frame(R_CTL_DATA, 2, 1, 0x0009, 0x1000, payload=bytes(range(16)), parameter=64)
        words = frame.words()
        self.assertEqual(words[-1], zlib.crc32(frames.words_to_bytes(words[:-1])))

    def test_round_trip_at_every_alignment(self):
        frame = Frame(R_CTL_RSP, 2, 1, 0x0011, 0x1001, payload=rsp_payload(sense=18),
                      sof="SOFi3", eof="EOFt")
        items = ["IDLE"] * 3 + ["R_RDY", frame] + ["IDLE"] * 6
        codes = frames.serialize(items)
        for offset in range(20):
            bus = frames.bus_words(codes, offset)
            start = frames.find_alignment(bus)
            self.assertEqual(start, offset)
            decoded = frames.deserialize(frames.codes_from_bus(bus, start))
            received = [item for item in decoded if isinstance(item, Frame)][0]
            self.assertTrue(received.crc_good)
            self.assertEqual(received.payload, frame.payload)
            self.assertEqual(decoded[:4], ["IDLE"] * 3 + ["R_RDY"])

    def test_corrupt_crc_is_seen(self):
        frame = Frame(R_CTL_DATA, 2, 1, 0x0009, 0x1000, payload=bytes(8))
        words = frame.words(corrupt_crc=True)
        self.assertFalse(Frame.from_words(words).crc_good)


def read_frame(chip, exchange, offset, length, tag=1, crc_good=True, ox_id=None):
    frame = Frame(R_CTL_DATA, chip.s_id, chip.d_id,
                  exchange.ox_id if ox_id is None else ox_id, 0x1000,
                  payload=pattern_bytes(tag, offset, length), parameter=offset)
    frame.crc_good = crc_good
    return chip.receive(frame)


def good_rsp(chip, exchange, payload=None):
    frame = Frame(R_CTL_RSP, chip.s_id, chip.d_id, exchange.ox_id, 0x1000,
                  payload=payload or rsp_payload())
    return chip.receive(frame)


class ExchangeTest(unittest.TestCase):
    def start(self, chip, rddata, wrdata, fcp_dl, tag=1):
        exchange = chip.submit(command_payload(rddata, wrdata, fcp_dl, tag))
        chip.command_frame(exchange)
        return exchange

    def test_read_drains_fcp_dl_then_status(self):
        for granule in (128, 256, 512):
            chip = Chip(granule)
            exchange = self.start(chip, True, False, 3000)
            for offset in (2048, 0, 1024):
                read_frame(chip, exchange, offset, min(1024, 3000 - offset) & ~3)
            self.assertEqual(chip.take_output(), b"")
            good_rsp(chip, exchange)
            output = chip.take_output()
            self.assertEqual(len(output), 3000 + 72)
            status = split_status(output[3000:])
            self.assertEqual(status["flags"], FLAG_RSP_VALID)
            self.assertEqual(status["valid_length"], 3000)
            self.assertEqual(output[:3000], pattern_bytes(1, 0, 3000))

    def test_counts_wait_for_good_end(self):
        chip = Chip()
        exchange = self.start(chip, True, False, 512)
        read_frame(chip, exchange, 0, 512, crc_good=False)
        self.assertEqual(exchange.counts[0], 0)
        self.assertTrue(exchange.flags & FLAG_FRAME_ERROR)
        read_frame(chip, exchange, 0, 512)
        good_rsp(chip, exchange)
        status = split_status(chip.take_output()[512:])
        self.assertEqual(status["flags"], FLAG_RSP_VALID | FLAG_FRAME_ERROR)
        self.assertEqual(chip.crc_errors, 1)

    def test_resid_under_sets_expected_length(self):
        chip = Chip()
        exchange = self.start(chip, True, False, 4096)
        read_frame(chip, exchange, 0, 1000)
        good_rsp(chip, exchange, rsp_payload(resid_under=3096))
        output = chip.take_output()
        self.assertEqual(len(output), 4096 + 72)
        self.assertEqual(split_status(output[4096:])["valid_length"], 1000)
        self.assertEqual(output[1000:4096], bytes(3096))

    def test_timeout_keeps_later_exchanges_moving(self):
        chip = Chip()
        first = self.start(chip, True, False, 1024, tag=1)
        second = self.start(chip, True, False, 512, tag=2)
        read_frame(chip, second, 0, 512, tag=2)
        good_rsp(chip, second)
        self.assertEqual(chip.take_output(), b"")
        chip.timeout(first.slot)
        output = chip.take_output()
        self.assertEqual(len(output), 1024 + 72 + 512 + 72)
        self.assertEqual(split_status(output[1024:1096])["flags"],
                         FLAG_TIMEOUT | FLAG_LENGTH_MISMATCH)
        self.assertEqual(output[1096:1608], pattern_bytes(2, 0, 512))

    def test_use_counter_and_late_frames(self):
        chip = Chip()
        first = self.start(chip, True, False, 512, tag=1)
        chip.timeout(first.slot)
        chip.take_output()
        second = self.start(chip, True, False, 512, tag=2)
        self.assertEqual(second.slot, first.slot)
        self.assertEqual(second.ox_id, (first.ox_id + 8) & 0xFFFF)
        read_frame(chip, second, 0, 512, tag=1, ox_id=first.ox_id)
        self.assertEqual(chip.frames_dropped, 1)
        chip.core_reset()
        third = self.start(chip, True, False, 512, tag=3)
        self.assertEqual(third.ox_id, (second.ox_id + 8) & 0xFFFF)

    def test_rejected_and_write_record(self):
        record = command_record(False, True, 5000, 7)
        self.assertEqual(len(record), 32)
        self.assertEqual(len(command_record(False, True, 100, 7)), 132)
        chip = Chip()
        self.assertIsNone(chip.submit(record))
        self.assertEqual(chip.take_output(), bytes([FLAG_REJECTED]) + bytes(71))

    def test_long_rsp_is_cut(self):
        chip = Chip()
        exchange = self.start(chip, False, False, 0)
        payload = rsp_payload(sense=96)
        good_rsp(chip, exchange, payload)
        status = split_status(chip.take_output())
        self.assertEqual(status["flags"], FLAG_RSP_VALID | FLAG_RSP_TRUNCATED)
        self.assertEqual(status["rsp_length"], len(payload))
        self.assertEqual(status["rsp"], payload[:64])

    def test_link_reset_flag(self):
        chip = Chip()
        exchange = self.start(chip, False, False, 0)
        chip.link_reset()
        good_rsp(chip, exchange)
        self.assertEqual(chip.take_output()[0], FLAG_RSP_VALID | FLAG_LINK_RESET)

    def test_write_bursts_are_at_most_1k(self):
        chip = Chip()
        exchange = self.start(chip, False, True, 2600)
        exchange.rx_id = 0x1234
        xfer = Frame(0x05, 1, 2, exchange.ox_id, 0x1234,
                     payload=(0).to_bytes(4, "big") + (2600).to_bytes(4, "big") + bytes(4))
        sent = chip.receive(xfer)
        self.assertEqual([len(frame.payload) for frame in sent], [1024, 1024, 552])
        self.assertEqual([frame.sof for frame in sent], ["SOFi3", "SOFn3", "SOFn3"])
        self.assertEqual([frame.eof for frame in sent], ["EOFn", "EOFn", "EOFt"])
        self.assertEqual(b"".join(frame.payload for frame in sent), pattern_bytes(1, 0, 2600))


    def test_fill_bytes_on_a_short_last_frame(self):
        chip = Chip()
        exchange = self.start(chip, False, True, 1027)
        xfer = Frame(0x05, 1, 2, exchange.ox_id, 0x2000,
                     payload=(1024).to_bytes(4, "big") + (3).to_bytes(4, "big") + bytes(4))
        sent = chip.receive(xfer)
        self.assertEqual(len(sent), 1)
        self.assertEqual(sent[0].f_ctl, 0x090008 | 1)
        self.assertEqual(sent[0].rx_id, 0x2000)
        self.assertEqual(sent[0].payload, pattern_bytes(1, 1024, 3) + bytes(1))

    def test_out_of_range_words_and_overflow(self):
        chip = Chip(256)
        exchange = self.start(chip, True, False, 1024)
        read_frame(chip, exchange, 768, 512)
        self.assertEqual(exchange.counts[:5], [0, 0, 0, 64, 0])
        self.assertTrue(exchange.flags & FLAG_FRAME_ERROR)
        read_frame(chip, exchange, 0, 512)
        read_frame(chip, exchange, 256, 512)
        self.assertEqual(exchange.counts[:4], [64, 64, 64, 64])

    def test_rx_id_is_the_first_good_one(self):
        chip = Chip()
        exchange = self.start(chip, False, True, 768)

        def transfer_ready(offset, rx_id):
            body = offset.to_bytes(4, "big") + (256).to_bytes(4, "big") + bytes(4)
            return chip.receive(Frame(0x05, 1, 2, exchange.ox_id, rx_id, payload=body))

        self.assertEqual(transfer_ready(0, 0xFFFF)[0].rx_id, 0xFFFF)
        chip.burst_sent(exchange)
        self.assertEqual(transfer_ready(2, 0x3000), [])
        self.assertEqual(transfer_ready(256, 0x2000)[0].rx_id, 0x2000)
        chip.burst_sent(exchange)
        self.assertEqual(transfer_ready(512, 0x2A2A)[0].rx_id, 0x2000)

    def test_repeated_partial_frame_then_the_rest(self):
        chip = Chip()
        exchange = self.start(chip, True, False, 1024)
        read_frame(chip, exchange, 0, 64)
        read_frame(chip, exchange, 0, 64)
        self.assertEqual(exchange.counts[0], 32)
        self.assertFalse(exchange.flags & FLAG_FRAME_ERROR)
        read_frame(chip, exchange, 64, 64)
        self.assertEqual(exchange.counts[0], 32)
        self.assertTrue(exchange.flags & FLAG_FRAME_ERROR)

    def test_use_count_wraps_before_ffff(self):
        chip = Chip()
        first = self.start(chip, False, False, 0)
        self.assertEqual(first.ox_id, 8)
        chip.use_counts[0] = 8189
        good_rsp(chip, first)
        second = self.start(chip, False, False, 0)
        self.assertEqual(second.ox_id, 0xFFF0)
        good_rsp(chip, second)
        third = self.start(chip, False, False, 0)
        self.assertEqual(third.ox_id, 0x0000)


class CaseTest(unittest.TestCase):
    def test_every_read_case_gives_fcp_dl_then_status(self):
        for case in cases.CASES:
            output, _, _ = cases.run(case)
            rejected = case.fcp_dl > 4096 or (case.rddata and case.wrdata)
            expected = 72 if rejected or not case.rddata else case.fcp_dl + 72
            self.assertEqual(len(output), expected, case.name)

    def test_stale_tables_are_caught(self):
        # A copy whose first status record says FRAME_ERROR where the model says none
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        script = os.path.join(root, "model", "gen_vectors.py")
        stale = os.path.join(root, "tests", "cases", "bench_tables_stale")
        result = subprocess.run([sys.executable, script, "--check", "--out", stale],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("fcsa_expected.svh", result.stdout)
        self.assertNotIn("fcsa_8b10b.svh", result.stdout)

    def test_tables_are_current(self):
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_vectors.py")
        result = subprocess.run([sys.executable, script, "--check"], capture_output=True,
                                text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main(verbosity=2)
