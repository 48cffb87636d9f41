# Failing lines of make deco-bench-fault: the bench with eco/reset/tb patches on release 1.2's RTL.
# Each line is RUN: the log line without its time. Release 1.2 has B7 as release 2.1 has, and its
# lines are exactly release 2.1's (eco/reset/bench_fault_lines.txt), the bytes that emu_out_valid
# offers included ('h00 and 'h01). The changes of release 2.1's source alter none of them.
# Copied from build/deco_bench/fault/fault_lines.txt.
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 0 edges after a record's last byte, resumed at the first edge: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 0 edges after a record's last byte, resumed one edge later: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 0 edges after a record's last byte, resumed 50 cycles later: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 1 edges after a record's last byte, resumed at the first edge: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 1 edges after a record's last byte, resumed one edge later: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 1 edges after a record's last byte, resumed 50 cycles later: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 2 edges after a record's last byte, resumed at the first edge: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 2 edges after a record's last byte, resumed at the first edge: emu_out_valid 1 with emu_out_data 'h01 40.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR output byte 'h01 with no record expected
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 2 edges after a record's last byte, resumed one edge later: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 2 edges after a record's last byte, resumed one edge later: emu_out_valid 1 with emu_out_data 'h01 40.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR output byte 'h01 with no record expected
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 2 edges after a record's last byte, resumed 50 cycles later: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 0
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 2 edges after a record's last byte, resumed 50 cycles later: emu_out_valid 1 with emu_out_data 'h01 40.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR output byte 'h01 with no record expected
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 3 edges after a record's last byte, resumed at the first edge: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 3 edges after a record's last byte, resumed at the first edge: emu_out_valid 1 with emu_out_data 'h01 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR output byte 'h01 with no record expected
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR output byte 'h01 with no record expected
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 3 edges after a record's last byte, resumed one edge later: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 3 edges after a record's last byte, resumed one edge later: emu_out_valid 1 with emu_out_data 'h01 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 3 edges after a record's last byte, resumed 50 cycles later: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 3 edges after a record's last byte, resumed 50 cycles later: emu_out_valid 1 with emu_out_data 'h01 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 4 edges after a record's last byte, resumed at the first edge: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 4 edges after a record's last byte, resumed at the first edge: emu_out_valid 1 with emu_out_data 'h01 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 4 edges after a record's last byte, resumed one edge later: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 4 edges after a record's last byte, resumed one edge later: emu_out_valid 1 with emu_out_data 'h01 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR output byte 'h01 with no record expected
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR output byte 'h00 with no record expected
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 4 edges after a record's last byte, resumed 50 cycles later: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 4 edges after a record's last byte, resumed 50 cycles later: emu_out_valid 1 with emu_out_data 'h01 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 5 edges after a record's last byte, resumed at the first edge: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 5 edges after a record's last byte, resumed at the first edge: emu_out_valid 1 with emu_out_data 'h00 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR output byte 'h00 with no record expected
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR output byte 'h89 with no record expected
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 5 edges after a record's last byte, resumed one edge later: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 5 edges after a record's last byte, resumed one edge later: emu_out_valid 1 with emu_out_data 'h00 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 5 edges after a record's last byte, resumed 50 cycles later: emu_in_ready 1 0.0 ns after emu_clk resumed, with the port closed
reset_min: bench: ERROR CORE_RESET with emu_clk stopped 5 edges after a record's last byte, resumed 50 cycles later: emu_out_valid 1 with emu_out_data 'h00 0.0 ns after emu_clk resumed, with the port closed
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR output byte 'h00 with no record expected
reset_min: emulator: ERROR port should be closed, but emu_in_ready 1 emu_out_valid 1
reset_min: emulator: ERROR output byte 'h99 with no record expected
reset_min: bench: ERROR EMU_RESTART with emu_clk held after CORE_RESET, resumed 500 ns after it: the port opened 1 emu_clk edges after the clock resumed, not 3 to 10
reset_min: bench: ERROR EMU_RESTART with emu_clk held after CORE_RESET, resumed 3 ns after it: the port opened 1 emu_clk edges after the clock resumed, not 3 to 10
