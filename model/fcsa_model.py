"""FCSA reference model at the record and frame level."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from frames import (  # noqa: E402
    F_CTL_CMND, F_CTL_DATA, F_CTL_DATA_LAST, Frame, MAX_WRITE_PAYLOAD, R_CTL_CMND, R_CTL_DATA,
    R_CTL_RSP, R_CTL_XFER_RDY, RX_ID_UNASSIGNED, TYPE_FCP,
)

WINDOW_BYTES = 4096
SLOTS = 8
COMMAND_BYTES = 32
STATUS_BYTES = 72
RSP_STORED_BYTES = 64
USE_COUNT_MODULUS = (1 << 13) - 1
TIMEOUT_UNIT_CYCLES = 1024

RDDATA = 0x02
WRDATA = 0x01
RESID_UNDER = 0x08

FLAG_RSP_VALID = 0x01
FLAG_RSP_TRUNCATED = 0x02
FLAG_LENGTH_MISMATCH = 0x04
FLAG_FRAME_ERROR = 0x08
FLAG_TIMEOUT = 0x10
FLAG_ABORTED = 0x20
FLAG_LINK_RESET = 0x40
FLAG_REJECTED = 0x80

# Data of every window and write: byte i of the transfer tagged t
PATTERN_EXPRESSION = "((t * 59) + (i * 13) + ((i >> 8) * 7) + 1) & 255"


def pattern(tag, index):
    return eval(PATTERN_EXPRESSION, {}, {"t": tag, "i": index})


def pattern_bytes(tag, start, length):
    return bytes(pattern(tag, start + index) for index in range(length))


def command_payload(rddata, wrdata, fcp_dl, tag, opcode=None, lun=0):
    """32-byte FCP_CMND payload. The tag is carried in CDB bytes 2 to 5."""
    if opcode is None:
        opcode = 0x28 if rddata else (0x2A if wrdata else 0x00)
    cdb = bytearray(16)
    cdb[0] = opcode
    cdb[2:6] = tag.to_bytes(4, "big")
    cdb[7:9] = (min(fcp_dl, 0xFFFF) // 512).to_bytes(2, "big")
    control = (RDDATA if rddata else 0) | (WRDATA if wrdata else 0)
    return lun.to_bytes(8, "big") + bytes([0, 0, 0, control]) + bytes(cdb) + fcp_dl.to_bytes(4, "big")


def command_record(rddata, wrdata, fcp_dl, tag, opcode=None):
    """The emulator's input record: FCP_CMND payload, then write data if any."""
    payload = command_payload(rddata, wrdata, fcp_dl, tag, opcode)
    if wrdata and not rddata and 1 <= fcp_dl <= WINDOW_BYTES:
        payload += pattern_bytes(tag, 0, fcp_dl)
    return payload


def rsp_payload(status=0x00, resid_under=None, resid_over=None, response_info=0, sense=0):
    """FCP_RSP payload, padded with zeros to whole words."""
    flags = 0
    resid = 0
    if response_info:
        flags |= 0x01
    if sense:
        flags |= 0x02
    if resid_over is not None:
        flags |= 0x04
        resid = resid_over
    if resid_under is not None:
        flags |= RESID_UNDER
        resid = resid_under
    body = bytearray(24)
    body[10] = flags
    body[11] = status
    body[12:16] = resid.to_bytes(4, "big")
    body[16:20] = sense.to_bytes(4, "big")
    body[20:24] = response_info.to_bytes(4, "big")
    body += bytes(0xA0 + index for index in range(response_info))
    sense_data = bytearray((0x30 + index) & 0xFF for index in range(sense))
    if sense:
        sense_data[0] = 0x70
    if sense > 13:
        sense_data[2] = 0x06
        sense_data[12] = 0x29
        sense_data[13] = 0x00
    body += sense_data
    while len(body) % 4:
        body.append(0)
    return bytes(body)


def parse_command(payload):
    control = payload[11]
    return {
        "rddata": bool(control & RDDATA),
        "wrdata": bool(control & WRDATA),
        "fcp_dl": int.from_bytes(payload[28:32], "big"),
        "tag": int.from_bytes(payload[14:18], "big"),
    }


def has_write_data(command):
    return command["wrdata"] and not command["rddata"] and 1 <= command["fcp_dl"] <= WINDOW_BYTES


def is_rejected(command):
    return command["fcp_dl"] > WINDOW_BYTES or (command["rddata"] and command["wrdata"])


class Exchange:
    def __init__(self, slot, ox_id, payload, granule_bytes):
        self.slot = slot
        self.ox_id = ox_id
        self.payload = bytes(payload)
        self.command = parse_command(payload)
        self.fcp_dl = self.command["fcp_dl"]
        self.is_read = self.command["rddata"] and not self.command["wrdata"]
        self.is_write = self.command["wrdata"] and not self.command["rddata"]
        self.granule_bytes = granule_bytes
        self.counts = [0] * (WINDOW_BYTES // granule_bytes)
        self.window = bytearray(WINDOW_BYTES)
        self.expected = self.fcp_dl
        self.rx_id = None
        self.command_sent = False
        self.flags = 0
        self.rsp = None
        self.rsp_length = 0
        self.xfer_pending = None
        self.closed = False
        self.valid_length = 0

    def required_words(self, granule):
        # A partial last word counts as a word.
        start = granule * self.granule_bytes
        end = min(self.expected, start + self.granule_bytes)
        return (max(0, end - start) + 3) // 4

    def complete(self, granule):
        return self.counts[granule] >= self.required_words(granule)

    def leading_complete_bytes(self):
        total = 0
        for granule in range(len(self.counts)):
            if granule * self.granule_bytes >= self.expected:
                break
            if not self.complete(granule):
                break
            total = min(self.expected, (granule + 1) * self.granule_bytes)
        return total

    def landed_words(self):
        return sum(self.counts)

    def status_record(self):
        record = bytearray(STATUS_BYTES)
        record[0] = self.flags
        record[1] = self.slot or 0
        record[2:4] = self.ox_id.to_bytes(2, "big")
        record[4:6] = (self.valid_length if self.is_read else 0).to_bytes(2, "big")
        record[6:8] = self.rsp_length.to_bytes(2, "big")
        if self.rsp is not None:
            record[8:8 + len(self.rsp)] = self.rsp
        return bytes(record)

    def output_record(self):
        data = b""
        if self.is_read:
            data = bytes(self.window[:self.valid_length]) + bytes(self.fcp_dl - self.valid_length)
        return data + self.status_record()


class Chip:
    """The chip's exchange behaviour, stepped by records, frames and SPI events."""

    def __init__(self, granule_bytes=128, s_id=0x000001, d_id=0x000002):
        if granule_bytes not in (128, 256, 512):
            raise ValueError("granule of %d bytes" % granule_bytes)
        self.granule_bytes = granule_bytes
        self.s_id = s_id
        self.d_id = d_id
        self.use_counts = [0] * SLOTS
        self.slots = [None] * SLOTS
        self.order = []
        self.output = bytearray()
        self.seq_id = 0
        self.frames_dropped = 0
        self.crc_errors = 0
        self.frames_cut = 0

    # Intake

    def free_slots(self):
        return [slot for slot in range(SLOTS) if self.slots[slot] is None]

    def submit(self, payload):
        """Take one command's FCP_CMND payload into the lowest free slot.

        Returns the exchange, or None if the command is rejected. A rejected command takes
        no slot, and its status record carries only the REJECTED flag.
        """
        if is_rejected(parse_command(payload)):
            rejected = Exchange(0, 0, payload, self.granule_bytes)
            rejected.flags = FLAG_REJECTED
            rejected.is_read = rejected.is_write = False
            rejected.closed = True
            rejected.slot = None
            self.order.append(rejected)
            self._drain()
            return None
        free = self.free_slots()
        if not free:
            raise RuntimeError("no free slot: the emulator would wait on emu_in_ready")
        slot = free[0]
        self.use_counts[slot] = (self.use_counts[slot] + 1) % USE_COUNT_MODULUS
        ox_id = (self.use_counts[slot] << 3) | slot
        exchange = Exchange(slot, ox_id, payload, self.granule_bytes)
        self.slots[slot] = exchange
        self.order.append(exchange)
        return exchange

    def command_frame(self, exchange):
        """FCP_CMND as the transmitter sends it; the exchange counts as sent from its EOF."""
        frame = Frame(R_CTL_CMND, self.d_id, self.s_id, exchange.ox_id, RX_ID_UNASSIGNED,
                      payload=exchange.payload, f_ctl=F_CTL_CMND, seq_id=self.seq_id,
                      sof="SOFi3", eof="EOFt")
        self.seq_id = (self.seq_id + 1) & 0xFF
        exchange.command_sent = True
        return frame

    # Placement

    def _matching_exchange(self, frame):
        for exchange in self.slots:
            if (exchange is None or exchange.closed or exchange.ox_id != frame.ox_id
                    or not exchange.command_sent):
                continue
            if frame.r_ctl == R_CTL_DATA and exchange.is_read:
                return exchange
            if frame.r_ctl == R_CTL_XFER_RDY and exchange.is_write:
                return exchange
            if frame.r_ctl == R_CTL_RSP and not exchange.flags & FLAG_RSP_VALID:
                return exchange
        return None

    def receive(self, frame, cut=False):
        """Apply one received frame. Returns the FCP_DATA frames sent in answer, if any.

        A frame with a code violation inside is given here as crc_good False.
        """
        exchange = None
        if frame.type == TYPE_FCP:
            exchange = self._matching_exchange(frame)
        # Each frame is counted once: cut, else CRC error, else dropped.
        if cut:
            self.frames_cut += 1
            return []
        if not frame.crc_good:
            self.crc_errors += 1
        elif exchange is None or frame.eof not in ("EOFn", "EOFt"):
            self.frames_dropped += 1
        if exchange is None:
            return []
        if not frame.crc_good:
            exchange.flags |= FLAG_FRAME_ERROR
        good_end = frame.crc_good and frame.eof in ("EOFn", "EOFt") and not cut
        # A failing FCP_XFER_RDY records no RX_ID, so that one is taken in _transfer_ready
        if good_end and frame.r_ctl != R_CTL_XFER_RDY:
            self._record_rx_id(exchange, frame)
        answer = []
        if frame.r_ctl == R_CTL_DATA:
            self._place_data(exchange, frame, good_end)
        elif frame.r_ctl == R_CTL_XFER_RDY:
            if good_end:
                answer = self._transfer_ready(exchange, frame)
        elif good_end:
            self._store_rsp(exchange, frame)
        self._check_close(exchange)
        self._drain()
        return answer

    def _place_data(self, exchange, frame, good_end):
        offset = frame.parameter
        limit = (exchange.fcp_dl + 3) & ~3
        pending = [0] * len(exchange.counts)
        for index in range(0, len(frame.payload), 4):
            position = offset + index
            if offset % 4 or position + 4 > limit:
                exchange.flags |= FLAG_FRAME_ERROR
                continue
            exchange.window[position:position + 4] = frame.payload[index:index + 4]
            pending[position // self.granule_bytes] += 1
        if not good_end:
            return
        words_per_granule = self.granule_bytes // 4
        for granule, words in enumerate(pending):
            if exchange.counts[granule] + words > words_per_granule:
                exchange.flags |= FLAG_FRAME_ERROR
            else:
                exchange.counts[granule] += words

    def _transfer_ready(self, exchange, frame):
        if len(frame.payload) < 8:
            exchange.flags |= FLAG_FRAME_ERROR
            self.frames_dropped += 1
            return []
        offset = int.from_bytes(frame.payload[0:4], "big")
        length = int.from_bytes(frame.payload[4:8], "big")
        ends_at_dl = offset + length == exchange.fcp_dl
        if (offset % 4 or (length % 4 and not ends_at_dl) or length == 0
                or offset + length > exchange.fcp_dl or exchange.xfer_pending is not None):
            exchange.flags |= FLAG_FRAME_ERROR
            self.frames_dropped += 1
            return []
        exchange.xfer_pending = (offset, length)
        self._record_rx_id(exchange, frame)
        frames = []
        sequence = 0
        position = offset
        while position < offset + length:
            size = min(MAX_WRITE_PAYLOAD, offset + length - position)
            last = position + size == offset + length
            fill = -size % 4
            rx_id = RX_ID_UNASSIGNED if exchange.rx_id is None else exchange.rx_id
            frames.append(Frame(
                R_CTL_DATA, self.d_id, self.s_id, exchange.ox_id, rx_id,
                payload=pattern_bytes(exchange.command["tag"], position, size) + bytes(fill),
                f_ctl=(F_CTL_DATA_LAST if last else F_CTL_DATA) | fill, seq_id=self.seq_id,
                seq_cnt=sequence, parameter=position,
                sof="SOFi3" if sequence == 0 else "SOFn3", eof="EOFt" if last else "EOFn"))
            sequence += 1
            position += size
        self.seq_id = (self.seq_id + 1) & 0xFF
        return frames

    def _record_rx_id(self, exchange, frame):
        if exchange.rx_id is None and frame.rx_id != RX_ID_UNASSIGNED:
            exchange.rx_id = frame.rx_id

    def burst_sent(self, exchange):
        """The last frame of a write burst has left, so another FCP_XFER_RDY is accepted."""
        exchange.xfer_pending = None

    def _store_rsp(self, exchange, frame):
        payload = frame.payload
        exchange.rsp_length = len(payload)
        exchange.rsp = payload[:RSP_STORED_BYTES]
        exchange.flags |= FLAG_RSP_VALID
        if len(payload) > RSP_STORED_BYTES:
            exchange.flags |= FLAG_RSP_TRUNCATED
        if exchange.is_read and len(payload) >= 16 and payload[10] & RESID_UNDER:
            resid = int.from_bytes(payload[12:16], "big")
            exchange.expected = max(0, exchange.fcp_dl - resid)

    # Exchange table and drain

    def _check_close(self, exchange):
        if exchange.closed or not exchange.flags & FLAG_RSP_VALID:
            return
        if exchange.is_read:
            granules = -(-exchange.expected // self.granule_bytes)
            for granule in range(granules):
                if not exchange.complete(granule):
                    return
            exchange.valid_length = exchange.expected
        self._close(exchange)

    def _close(self, exchange):
        if exchange.is_read and exchange.landed_words() != (exchange.expected + 3) // 4:
            exchange.flags |= FLAG_LENGTH_MISMATCH
        exchange.closed = True

    def timeout(self, slot):
        self._end(slot, FLAG_TIMEOUT)

    def abort(self, slot):
        self._end(slot, FLAG_ABORTED)

    def _end(self, slot, flag):
        exchange = self.slots[slot]
        if exchange is None or exchange.closed:
            return
        exchange.flags |= flag
        if exchange.is_read:
            exchange.valid_length = exchange.leading_complete_bytes()
        self._close(exchange)
        self._drain()

    def link_reset(self):
        for exchange in self.slots:
            if exchange is not None and not exchange.closed:
                exchange.flags |= FLAG_LINK_RESET

    def _drain(self):
        while self.order and self.order[0].closed:
            exchange = self.order.pop(0)
            self.output += exchange.output_record()
            if exchange.slot is not None:
                self.slots[exchange.slot] = None

    def take_output(self):
        data = bytes(self.output)
        self.output.clear()
        return data

    def core_reset(self):
        """Every exchange is lost; the use counters are kept."""
        self.slots = [None] * SLOTS
        self.order = []
        self.output.clear()
        self.seq_id = 0


def split_status(record):
    """Fields of a 72-byte status record."""
    return {
        "flags": record[0],
        "slot": record[1] & 7,
        "ox_id": int.from_bytes(record[2:4], "big"),
        "valid_length": int.from_bytes(record[4:6], "big"),
        "rsp_length": int.from_bytes(record[6:8], "big"),
        "rsp": bytes(record[8:72]),
    }
