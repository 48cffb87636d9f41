"""8b/10b line code and ordered sets."""

# 5b/6b sub-block, abcdei written a first: (code at RD-, code at RD+)
SIX_BIT = {
    0: ("100111", "011000"),
    1: ("011101", "100010"),
    2: ("101101", "010010"),
    3: ("110001", "110001"),
    4: ("110101", "001010"),
    5: ("101001", "101001"),
    6: ("011001", "011001"),
    7: ("111000", "000111"),
    8: ("111001", "000110"),
    9: ("100101", "100101"),
    10: ("010101", "010101"),
    11: ("110100", "110100"),
    12: ("001101", "001101"),
    13: ("101100", "101100"),
    14: ("011100", "011100"),
    15: ("010111", "101000"),
    16: ("011011", "100100"),
    17: ("100011", "100011"),
    18: ("010011", "010011"),
    19: ("110010", "110010"),
    20: ("001011", "001011"),
    21: ("101010", "101010"),
    22: ("011010", "011010"),
    23: ("111010", "000101"),
    24: ("110011", "001100"),
    25: ("100110", "100110"),
    26: ("010110", "010110"),
    27: ("110110", "001001"),
    28: ("001110", "001110"),
    29: ("101110", "010001"),
    30: ("011110", "100001"),
    31: ("101011", "010100"),
}
SIX_BIT_K28 = ("001111", "110000")

# 3b/4b sub-block, fghj written f first, chosen by the RD after the 6b block
FOUR_BIT_DATA = {
    0: ("1011", "0100"),
    1: ("1001", "1001"),
    2: ("0101", "0101"),
    3: ("1100", "0011"),
    4: ("1101", "0010"),
    5: ("1010", "1010"),
    6: ("0110", "0110"),
    7: ("1110", "0001"),
}
FOUR_BIT_ALTERNATE_7 = ("0111", "1000")
FOUR_BIT_CONTROL = {
    0: ("1011", "0100"),
    1: ("0110", "1001"),
    2: ("1010", "0101"),
    3: ("1100", "0011"),
    4: ("1101", "0010"),
    5: ("0101", "1010"),
    6: ("1001", "0110"),
    7: ("0111", "1000"),
}

CONTROL_BYTES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)

NEGATIVE = 0
POSITIVE = 1


class CodeViolation(Exception):
    pass


def _bits_to_value(text):
    # Bit a (the first written) lands at bit 0 and is sent first.
    value = 0
    for index, bit in enumerate(text):
        if bit == "1":
            value |= 1 << index
    return value


def _disparity_after(text, disparity):
    ones = text.count("1")
    if ones * 2 == len(text):
        return disparity
    return POSITIVE if ones * 2 > len(text) else NEGATIVE


def encode(byte, control, disparity):
    """Return (10-bit code, running disparity after) for one character."""
    low = byte & 0x1F
    high = byte >> 5
    if control:
        if byte not in CONTROL_BYTES:
            raise ValueError("K%d.%d is not a control character" % (low, high))
        six = SIX_BIT_K28[disparity] if low == 28 else SIX_BIT[low][disparity]
    else:
        six = SIX_BIT[low][disparity]
    middle = _disparity_after(six, disparity)

    if control:
        four = FOUR_BIT_CONTROL[high][middle]
    elif high == 7 and ((middle == NEGATIVE and low in (17, 18, 20))
                        or (middle == POSITIVE and low in (11, 13, 14))):
        four = FOUR_BIT_ALTERNATE_7[middle]
    else:
        four = FOUR_BIT_DATA[high][middle]
    return _bits_to_value(six + four), _disparity_after(four, middle)


def _build_decode_table():
    table = {}
    for disparity in (NEGATIVE, POSITIVE):
        for control in (False, True):
            for byte in range(256):
                if control and byte not in CONTROL_BYTES:
                    continue
                code, after = encode(byte, control, disparity)
                entry = table.setdefault(code, {"byte": byte, "control": control, "after": {}})
                if (entry["byte"], entry["control"]) != (byte, control):
                    raise AssertionError("code 0x%03x is ambiguous" % code)
                entry["after"][disparity] = after
    return table


DECODE_TABLE = _build_decode_table()


def decode(code, disparity):
    """Return (byte, control, running disparity after) or raise CodeViolation."""
    entry = DECODE_TABLE.get(code)
    if entry is None or disparity not in entry["after"]:
        raise CodeViolation("code 0x%03x at RD%s" % (code, "-+"[disparity]))
    return entry["byte"], entry["control"], entry["after"][disparity]


def is_comma(code):
    pattern = code & 0x7F
    return pattern in (_bits_to_value("0011111"), _bits_to_value("1100000"))


def data_name(name):
    """Byte value of a name such as 'D21.5' or 'K28.5'."""
    low, high = name[1:].split(".")
    return (int(high) << 5) | int(low)


K28_5 = data_name("K28.5")

# Ordered sets after their K28.5, by name; EOFs give the RD- and RD+ forms
ORDERED_SETS = {
    "IDLE": ("D21.4", "D21.5", "D21.5"),
    "R_RDY": ("D21.4", "D10.2", "D10.2"),
    "SOFi3": ("D21.5", "D22.2", "D22.2"),
    "SOFn3": ("D21.5", "D22.1", "D22.1"),
    "NOS": ("D21.2", "D31.5", "D5.2"),
    "OLS": ("D21.1", "D10.4", "D21.2"),
    "LR": ("D9.2", "D31.5", "D9.2"),
    "LRR": ("D21.1", "D31.5", "D9.2"),
}
END_OF_FRAME = {
    "EOFn": "D21.6",
    "EOFt": "D21.3",
    "EOFa": "D21.7",
}
PRIMITIVE_SIGNALS = ("IDLE", "R_RDY")
PRIMITIVE_SEQUENCES = ("NOS", "OLS", "LR", "LRR")


def ordered_set_word(name, disparity=NEGATIVE):
    """32-bit value of an ordered set (byte 0, the K28.5, at bits 31:24)."""
    if name in END_OF_FRAME:
        second = "D21.4" if disparity == NEGATIVE else "D21.5"
        rest = (second, END_OF_FRAME[name], END_OF_FRAME[name])
    else:
        rest = ORDERED_SETS[name]
    value = K28_5
    for item in rest:
        value = (value << 8) | data_name(item)
    return value


def ordered_set_name(word):
    """Name of the ordered set with this value, or None."""
    for name in ORDERED_SETS:
        if ordered_set_word(name) == word:
            return name
    for name in END_OF_FRAME:
        for disparity in (NEGATIVE, POSITIVE):
            if ordered_set_word(name, disparity) == word:
                return name
    return None


class Encoder:
    """Running-disparity encoder of a word stream."""

    def __init__(self):
        self.disparity = NEGATIVE

    def word(self, value, ordered_set=False):
        codes = []
        for index in range(4):
            byte = (value >> (24 - 8 * index)) & 0xFF
            code, self.disparity = encode(byte, ordered_set and index == 0, self.disparity)
            codes.append(code)
        return codes

    def ordered_set(self, name):
        return self.word(ordered_set_word(name, self.disparity), ordered_set=True)


class Decoder:
    """Running-disparity decoder of a character stream."""

    def __init__(self):
        self.disparity = NEGATIVE

    def character(self, code):
        byte, control, self.disparity = decode(code, self.disparity)
        return byte, control
