# Failing lines of drain_races: the bench with eco/drain/tb/01_drain_races.patch on release 2.2's
# RTL and bench, a copy of build/fcsa_chip_compact_eco/src. Each line is RUN: the log line without
# its time. The drain ends the read's data at granule 0 when the scoreboard's walk ends after the
# timeout or the ABORT (design review, B8), in the 22 timeout steps and 16 ABORT steps that land
# in the walk, and every other run passes.
# Copied from build/drain_2_4_bench/fault/fault_lines.txt (make drain-2-4-bench-fault).
drain_races: bench: ERROR timeout step 10, EOF 424.0 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 11, EOF 399.7 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 12, EOF 375.4 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 13, EOF 388.7 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 14, EOF 364.4 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 15, EOF 340.0 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 16, EOF 315.7 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 17, EOF 329.0 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 18, EOF 304.7 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 19, EOF 280.3 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 20, EOF 256.0 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 21, EOF 269.3 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 22, EOF 245.0 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 23, EOF 220.7 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 24, EOF 196.3 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 25, EOF 209.6 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 26, EOF 185.3 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 27, EOF 161.0 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 28, EOF 136.6 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 29, EOF 150.0 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 30, EOF 125.6 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR timeout step 31, EOF 101.3 ns before the age check: flags 'h11 and valid length 0, not one of 'h15 with 0, 'h01 with 2048, 'h11 with 2048
drain_races: bench: ERROR abort step 6, last bit 100.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 7, last bit 120.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 8, last bit 140.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 9, last bit 160.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 10, last bit 180.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 11, last bit 200.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 12, last bit 220.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 13, last bit 240.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 14, last bit 260.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 15, last bit 280.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 16, last bit 300.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 17, last bit 320.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 18, last bit 340.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 19, last bit 360.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 20, last bit 380.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
drain_races: bench: ERROR abort step 21, last bit 400.0 ns after the EOF: flags 'h21 and valid length 0, not one of 'h25 with 0, 'h01 with 2048, 'h21 with 2048
