# Failing lines of offer_reuse: the bench with eco/burst/tb/01_offer_reuse.patch on release 2.4's
# RTL and bench, a copy of build/fcsa_chip_drain_2_4/src. Each line is RUN: the log line without its
# time. Release 2.4 has B9 (design review). The first four lines are the offer cases (A ended by
# ABORT, then by its FCP_RSP, each with C a write and a read), where A's offered burst leaves after
# B's last frame as one frame with C's OX_ID. The last line is the queued entry case, where A's
# entry serves C's burst ahead of E's. The lines are exactly release 1.4's
# (eco/burst/bench_fault_lines_1_4.txt), and every other run passes. make burst-2-5-bench-fault
# checks the run's lines against this file.
offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0010 with no FCP_XFER_RDY accepted (RX_ID 'hffff, offset 0, 64 bytes)
offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0020, a read (RX_ID 'hffff, offset 0, 64 bytes)
offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0030 with no FCP_XFER_RDY accepted (RX_ID 'hffff, offset 0, 64 bytes)
offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0040, a read (RX_ID 'hffff, offset 0, 64 bytes)
offer_reuse: target: ERROR FCP_DATA for OX_ID 'h0050 while the burst of OX_ID 'h000b is due
