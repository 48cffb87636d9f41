"""Directed exchange cases of the testbench."""

from fcsa_model import (
    Chip, Frame, R_CTL_DATA, R_CTL_RSP, R_CTL_XFER_RDY, command_payload, pattern_bytes,
    rsp_payload,
)

# Step kinds, as the testbench numbers them
DATA = 1
XFER_RDY = 2
RSP = 3
WAIT_BURST = 4

# Step modifiers (bits)
BAD_CRC = 1
STALE_OX_ID = 2
NO_WAIT = 4
OTHER_DATA = 8
END_ABORTED = 16
CUT_BY_IDLE = 32
CUT_BY_SYNC_LOSS = 64
CUT_BY_SOF = 128
OTHER_RX_ID = 256
NO_RX_ID = 512
END_OTHER = 1024

# How an exchange ends when its steps are done
END_NORMAL = 0
END_TIMEOUT = 1
END_ABORT = 2

GOOD_RSP = rsp_payload()


class Case:
    def __init__(self, name, rddata, wrdata, fcp_dl, steps, end=END_NORMAL, opcode=None,
                 timeout_units=0, link_reset=False):
        self.name = name
        self.rddata = rddata
        self.wrdata = wrdata
        self.fcp_dl = fcp_dl
        self.steps = steps
        self.end = end
        self.opcode = opcode
        self.timeout_units = timeout_units
        self.link_reset = link_reset


def data(offset, length, modifiers=0):
    return (DATA, offset, length, modifiers, b"")


def xfer(offset, length, modifiers=0):
    return (XFER_RDY, offset, length, modifiers, b"")


def rsp(payload=GOOD_RSP, modifiers=0):
    return (RSP, 0, len(payload), modifiers, payload)


def wait_burst():
    return (WAIT_BURST, 0, 0, 0, b"")


def read_frames(fcp_dl, size, order=None):
    offsets = list(range(0, fcp_dl, size))
    if order is not None:
        offsets = [offsets[index] for index in order]
    return [data(offset, min(size, fcp_dl - offset)) for offset in offsets]


def write_bursts(fcp_dl, size):
    steps = []
    for offset in range(0, fcp_dl, size):
        steps += [xfer(offset, min(size, fcp_dl - offset)), wait_burst()]
    return steps


CASES = [
    # Normal exchanges
    Case("read_4k", True, False, 4096, read_frames(4096, 2048) + [rsp()]),
    Case("read_4k_mixed", True, False, 4096,
         [data(2048, 1024), data(0, 512), data(3072, 1024), data(512, 1536)] + [rsp()]),
    Case("read_1k", True, False, 1024, read_frames(1024, 512, [1, 0]) + [rsp()]),
    Case("read_512", True, False, 512, read_frames(512, 128) + [rsp()]),
    Case("read_2k", True, False, 2048, read_frames(2048, 1024, [1, 0]) + [rsp()]),
    Case("write_4k", False, True, 4096, write_bursts(4096, 4096) + [rsp()]),
    Case("write_2k_split", False, True, 2048, write_bursts(2048, 1024) + [rsp()]),
    Case("write_1k_split", False, True, 1024, write_bursts(1024, 512) + [rsp()]),
    Case("test_unit_ready", False, False, 0, [rsp()]),
    Case("read_odd_length", True, False, 1022, [data(0, 1024), rsp()]),
    Case("write_odd_length", False, True, 1027, [xfer(0, 1027), wait_burst(), rsp()]),

    # Reads that return less than FCP_DL
    Case("read_no_data_check", True, False, 1024,
         [rsp(rsp_payload(status=0x02, resid_under=1024, sense=18))]),
    Case("inquiry_short", True, False, 255, [data(0, 36), rsp(rsp_payload(resid_under=219))],
         opcode=0x12),
    Case("read_short_resid", True, False, 2048,
         read_frames(1024, 512) + [rsp(rsp_payload(resid_under=1024))]),
    Case("read_resid_below_landed", True, False, 2048,
         read_frames(2048, 1024) + [rsp(rsp_payload(resid_under=1024))]),
    Case("read_resid_beyond_dl", True, False, 512,
         [rsp(rsp_payload(status=0x02, resid_under=1000))]),
    Case("read_resid_above_landed", True, False, 2048,
         [data(0, 512), rsp(rsp_payload(resid_under=1024))], end=END_TIMEOUT, timeout_units=6),
    Case("read_lost_frame", True, False, 1024, read_frames(768, 256) + [rsp()],
         end=END_TIMEOUT, timeout_units=6),
    Case("read_lost_rsp", True, False, 1024, read_frames(1024, 512), end=END_TIMEOUT,
         timeout_units=6),
    Case("read_no_answer", True, False, 1024, [], end=END_TIMEOUT, timeout_units=3),
    Case("read_aborted", True, False, 1024, [data(0, 512)], end=END_ABORT),
    Case("reject_long_read", True, False, 8192, []),
    Case("reject_both_directions", True, True, 512, []),
    Case("reject_long_write", False, True, 5000, []),

    # Frame errors
    Case("read_crc_error", True, False, 1024,
         [data(0, 512), data(512, 512, BAD_CRC), data(512, 512), rsp()]),
    Case("read_offset_beyond", True, False, 1024,
         [data(0, 512), data(1024, 256), data(512, 512), rsp()]),
    Case("read_offset_straddles", True, False, 1024,
         [data(0, 512), data(768, 512), data(512, 256), rsp()]),
    Case("read_offset_bit12", True, False, 1024, [data(4096, 256), data(0, 1024), rsp()]),
    Case("read_offset_unaligned", True, False, 1024, [data(2, 256), data(0, 1024), rsp()]),
    Case("read_repeated_frame", True, False, 1024,
         [data(0, 512), data(512, 512), data(0, 512), rsp()]),
    Case("read_eofa_resent", True, False, 1024,
         [data(0, 1024, END_ABORTED), data(0, 1024), rsp()]),
    Case("read_stale_ox_id", True, False, 1024,
         [data(0, 1024, STALE_OX_ID | OTHER_DATA), data(0, 1024), rsp()]),
    Case("read_rsp_crc_error", True, False, 1024,
         [data(0, 1024), rsp(GOOD_RSP, BAD_CRC), rsp()]),
    Case("write_xfer_beyond", False, True, 1024,
         [xfer(512, 1024), xfer(0, 1024), wait_burst(), rsp()]),
    Case("write_xfer_zero", False, True, 1024, [xfer(0, 0), xfer(0, 1024), wait_burst(), rsp()]),
    Case("write_xfer_unaligned", False, True, 1024,
         [xfer(2, 512), xfer(0, 1024), wait_burst(), rsp()]),
    Case("write_xfer_while_pending", False, True, 1024,
         [xfer(0, 512, NO_WAIT), xfer(512, 512), wait_burst(), xfer(512, 512),
          wait_burst(), rsp()]),
    Case("read_eof_d21_4_resent", True, False, 1024,
         [data(0, 1024, END_OTHER), data(0, 1024), rsp()]),
    Case("read_repeated_partial", True, False, 1024,
         [data(0, 64), data(0, 64), data(64, 64), data(128, 896), rsp()]),
    Case("read_stale_rsp", True, False, 1024,
         [rsp(rsp_payload(status=0x02, sense=18), STALE_OX_ID), data(0, 1024), rsp()]),
    Case("write_rx_id_rule", False, True, 768,
         [xfer(0, 256, NO_RX_ID), wait_burst(), xfer(256, 256), wait_burst(),
          xfer(512, 256, OTHER_RX_ID), wait_burst(), rsp(GOOD_RSP, OTHER_RX_ID)]),

    # Finishing against frames in flight
    Case("read_rsp_first", True, False, 512, [rsp(), data(256, 256), data(0, 256)]),
    Case("read_timeout_in_frame", True, False, 4, [], end=END_TIMEOUT, timeout_units=1),
    Case("write_aborted_in_burst", False, True, 4096, [xfer(0, 4096), wait_burst()],
         end=END_ABORT),
    Case("read_last_words_alone", True, False, 512,
         [data(0, 124), data(124, 4), data(128, 124), data(252, 4), data(256, 124),
          data(380, 4), data(384, 124), data(508, 4), rsp()]),

    # Link events
    Case("tur_link_reset", False, False, 0, [rsp()], link_reset=True),
    Case("read_cut_by_idle", True, False, 1024,
         [data(0, 512), data(512, 512, CUT_BY_IDLE), data(512, 512), rsp()]),
    Case("read_cut_by_sof", True, False, 1024,
         [data(0, 512), data(512, 512, CUT_BY_SOF), data(512, 512), rsp()]),
    Case("read_cut_by_sync_loss", True, False, 1024,
         [data(0, 1024, CUT_BY_SYNC_LOSS), data(0, 1024), rsp()]),
    Case("read_gap_of_two", True, False, 1024, read_frames(1024, 128) + [rsp()]),

    # Responses with sense data
    Case("rsp_info_and_sense", False, False, 0,
         [rsp(rsp_payload(status=0x02, response_info=8, sense=18))]),
    Case("rsp_longer_than_64", False, False, 0,
         [rsp(rsp_payload(status=0x02, response_info=8, sense=96))]),
    Case("read_with_sense", True, False, 512,
         [data(0, 512), rsp(rsp_payload(status=0x02, response_info=8, sense=18))]),
    Case("write_long_rsp", False, True, 1024,
         write_bursts(1024, 1024) + [rsp(rsp_payload(status=0x02, sense=96))]),
    Case("rsp_longer_than_256", False, False, 0,
         [rsp(rsp_payload(status=0x02, response_info=8, sense=300))]),
    Case("read_rsp_bad_repeat", True, False, 1024,
         [rsp(rsp_payload(status=0x02, resid_under=1024, sense=18)),
          rsp(rsp_payload(status=0x02, resid_under=1024, sense=18), BAD_CRC)]),
]


def find(name):
    for index, case in enumerate(CASES):
        if case.name == name:
            return index, case
    raise KeyError(name)


def run(case, tag=1, granule_bytes=128, chip=None):
    """Run one case through the model. Returns (output record, write frames sent, chip)."""
    chip = chip or Chip(granule_bytes)
    payload = command_payload(case.rddata, case.wrdata, case.fcp_dl, tag, case.opcode)
    exchange = chip.submit(payload)
    sent = []
    if exchange is None:
        return chip.take_output(), sent, chip
    chip.command_frame(exchange)
    if case.link_reset:
        chip.link_reset()
    for kind, offset, length, modifiers, payload_bytes in case.steps:
        rx_id = 0x1000 + exchange.slot
        if modifiers & OTHER_RX_ID:
            rx_id ^= 0x0A0A
        if modifiers & NO_RX_ID:
            rx_id = 0xFFFF
        ox_id = exchange.ox_id
        if modifiers & STALE_OX_ID:
            ox_id = (ox_id - 8) & 0xFFFF
        if kind == DATA:
            data_tag = tag ^ 0x55 if modifiers & OTHER_DATA else tag
            frame = Frame(R_CTL_DATA, chip.s_id, chip.d_id, ox_id, rx_id,
                          payload=pattern_bytes(data_tag, offset, length), parameter=offset,
                          sof="SOFi3", eof="EOFt")
        elif kind == XFER_RDY:
            body = offset.to_bytes(4, "big") + length.to_bytes(4, "big") + bytes(4)
            frame = Frame(R_CTL_XFER_RDY, chip.s_id, chip.d_id, ox_id, rx_id, payload=body)
        elif kind == RSP:
            frame = Frame(R_CTL_RSP, chip.s_id, chip.d_id, ox_id, rx_id, payload=payload_bytes)
        else:
            chip.burst_sent(exchange)
            continue
        if modifiers & BAD_CRC:
            frame.crc_good = False
        if modifiers & END_ABORTED:
            frame.eof = "EOFa"
        if modifiers & END_OTHER:
            frame.eof = "EOF D21.4"
        cut = bool(modifiers & (CUT_BY_IDLE | CUT_BY_SYNC_LOSS | CUT_BY_SOF))
        sent += chip.receive(frame, cut=cut)
        if modifiers & CUT_BY_SYNC_LOSS:
            chip.link_reset()
    if case.end == END_TIMEOUT:
        chip.timeout(exchange.slot)
    elif case.end == END_ABORT:
        chip.abort(exchange.slot)
    return chip.take_output(), sent, chip
