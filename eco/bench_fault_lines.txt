# Failing lines of make eco-bench-fault: the bench with eco/tb patches on the release 1.0 RTL.
# Each line is RUN: the log line without its time. Copied from build/eco_bench/fault/fault_lines.txt.
reset_crossing: bench: ERROR CORE_RESET released in phase 0 of 16 with the target sending LR: no LRR within 3 us, chip in LF2 with sync 1
reset_crossing: bench: ERROR CORE_RESET released in phase 1 of 16 with the target sending LR: no LRR within 3 us, chip in LF2 with sync 1
reset_crossing: bench: ERROR CORE_RESET released in phase 2 of 16 with the target sending LR: no LRR within 3 us, chip in LF2 with sync 1
reset_crossing: bench: ERROR CORE_RESET released in phase 3 of 16 with the target sending LR: no LRR within 3 us, chip in LF2 with sync 1
reset_crossing: bench: ERROR CORE_RESET released in phase 15 of 16 with the target sending LR: no LRR within 3 us, chip in LF2 with sync 1
short_reads: emulator: ERROR record of tag 198, a command other than a read, has flags 'h21: RSP_VALID with ABORTED
short_reads: emulator: ERROR record of tag 200, a command other than a read, has flags 'h21: RSP_VALID with ABORTED
