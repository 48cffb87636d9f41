"""Fibre Channel frames of the FCP exchanges."""

import zlib

from line_code import Decoder, Encoder, CodeViolation, K28_5, NEGATIVE, POSITIVE, encode, ordered_set_name

K28_5_CODES = (encode(K28_5, True, NEGATIVE)[0], encode(K28_5, True, POSITIVE)[0])

R_CTL_DATA = 0x01
R_CTL_XFER_RDY = 0x05
R_CTL_CMND = 0x06
R_CTL_RSP = 0x07
TYPE_FCP = 0x08

F_CTL_CMND = 0x290000
F_CTL_DATA = 0x000008
F_CTL_DATA_LAST = 0x090008

RX_ID_UNASSIGNED = 0xFFFF
HEADER_WORDS = 6
MAX_PAYLOAD_WORDS = 528
MAX_WRITE_PAYLOAD = 1024
MIN_GAP = 6


def crc32(data):
    # The CRC word carries zlib's result with bits 31:24 sent first.
    return zlib.crc32(bytes(data)) & 0xFFFFFFFF


def words_to_bytes(words):
    return b"".join(word.to_bytes(4, "big") for word in words)


def bytes_to_words(data):
    if len(data) % 4:
        raise ValueError("payload of %d bytes is not whole words" % len(data))
    return [int.from_bytes(data[index:index + 4], "big") for index in range(0, len(data), 4)]


class Frame:
    def __init__(self, r_ctl, d_id, s_id, ox_id, rx_id, payload=b"", f_ctl=0, seq_id=0,
                 seq_cnt=0, parameter=0, sof="SOFi3", eof="EOFt", type_=TYPE_FCP):
        self.r_ctl = r_ctl
        self.d_id = d_id
        self.s_id = s_id
        self.type = type_
        self.f_ctl = f_ctl
        self.seq_id = seq_id
        self.seq_cnt = seq_cnt
        self.ox_id = ox_id
        self.rx_id = rx_id
        self.parameter = parameter
        self.payload = bytes(payload)
        self.sof = sof
        self.eof = eof
        self.crc_good = True

    def header_words(self):
        return [
            (self.r_ctl << 24) | self.d_id,
            self.s_id,
            (self.type << 24) | self.f_ctl,
            (self.seq_id << 24) | self.seq_cnt,
            (self.ox_id << 16) | self.rx_id,
            self.parameter,
        ]

    def content(self):
        return words_to_bytes(self.header_words()) + self.payload

    def words(self, corrupt_crc=False):
        """Header, payload and CRC words, without delimiters."""
        crc = crc32(self.content())
        if corrupt_crc:
            crc ^= 0x00010000
        return self.header_words() + bytes_to_words(self.payload) + [crc]

    @classmethod
    def from_words(cls, words, sof="SOFi3", eof="EOFt"):
        if len(words) < HEADER_WORDS + 1:
            raise ValueError("frame of %d words is too short" % len(words))
        header = words[:HEADER_WORDS]
        frame = cls(
            r_ctl=header[0] >> 24,
            d_id=header[0] & 0xFFFFFF,
            s_id=header[1] & 0xFFFFFF,
            ox_id=header[4] >> 16,
            rx_id=header[4] & 0xFFFF,
            payload=words_to_bytes(words[HEADER_WORDS:-1]),
            f_ctl=header[2] & 0xFFFFFF,
            seq_id=header[3] >> 24,
            seq_cnt=header[3] & 0xFFFF,
            parameter=header[5],
            sof=sof,
            eof=eof,
            type_=header[2] >> 24,
        )
        frame.crc_good = crc32(words_to_bytes(words[:-1])) == words[-1]
        return frame


def serialize(items):
    """Encode a list of items, each an ordered set name or a frame, into 10-bit codes."""
    encoder = Encoder()
    codes = []
    for item in items:
        if isinstance(item, str):
            codes += encoder.ordered_set(item)
            continue
        codes += encoder.ordered_set(item.sof)
        for word in item.words():
            codes += encoder.word(word)
        codes += encoder.ordered_set(item.eof)
    return codes


def deserialize(codes):
    """Decode aligned 10-bit codes into a list of ordered set names and frames."""
    decoder = Decoder()
    items = []
    frame_words = None
    sof = None
    for start in range(0, len(codes) - 3, 4):
        chars = [decoder.character(code) for code in codes[start:start + 4]]
        value = 0
        for byte, _ in chars:
            value = (value << 8) | byte
        if chars[0][1]:
            if chars[0][0] != K28_5 or any(control for _, control in chars[1:]):
                raise CodeViolation("bad ordered set 0x%08x" % value)
            name = ordered_set_name(value)
            if name is None:
                raise CodeViolation("unknown ordered set 0x%08x" % value)
            if name.startswith("SOF"):
                frame_words, sof = [], name
            elif name.startswith("EOF"):
                items.append(Frame.from_words(frame_words, sof, name))
                frame_words = None
            else:
                items.append(name)
        elif frame_words is not None:
            frame_words.append(value)
        else:
            raise CodeViolation("data word 0x%08x outside a frame" % value)
    return items


def bit_stream(codes):
    bits = []
    for code in codes:
        bits += [(code >> index) & 1 for index in range(10)]
    return bits


def bus_words(codes, offset):
    """Split the serial stream into 20-bit bus words, delayed by offset bits (0 to 19)."""
    bits = [0] * offset + bit_stream(codes)
    words = []
    for start in range(0, len(bits) - 19, 20):
        value = 0
        for index in range(20):
            value |= bits[start + index] << index
        words.append(value)
    return words


def find_alignment(words):
    """Bit position of the first K28.5 in a bus word stream, as an aligner finds it."""
    bits = bit_stream_from_bus(words)
    for start in range(len(bits) - 9):
        code = 0
        for index in range(10):
            code |= bits[start + index] << index
        if code in K28_5_CODES:
            return start
    return None


def bit_stream_from_bus(words):
    bits = []
    for word in words:
        bits += [(word >> index) & 1 for index in range(20)]
    return bits


def codes_from_bus(words, start):
    bits = bit_stream_from_bus(words)[start:]
    codes = []
    for begin in range(0, len(bits) - 9, 10):
        code = 0
        for index in range(10):
            code |= bits[begin + index] << index
        codes.append(code)
    return codes
