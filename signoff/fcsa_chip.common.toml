# fcsa_chip views, modes, exceptions and crossings
# Shared by the sign-off configurations of every release.

# Pad Liberty for each corner, at the 3.3 V I/O supply
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# The kit's technology, cell and pad views, as the layout was made with them
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]

# Bond pads that the layout adds outside each I/O cell
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "views/bondpad_70x70_slow_1p08V_125C.lib", typical = "views/bondpad_70x70_typ_1p20V_25C.lib", fast = "views/bondpad_70x70_fast_1p32V_m40C.lib" }
model = ["views/bondpad_70x70.v"]

# Scan chains and scan enables are added by the layout flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the layout flow swaps every register for its scan twin and stitches the chains between the emulator pins"

# Output pads drive the 10 pF board load
[[timing.macro_pin]]
name = ["g_pad_tx_data*/pad", "u_pad_tx_clk/pad", "u_pad_emu_in_ready/pad", "g_pad_emu_out_data*/pad",
        "u_pad_emu_out_valid/pad", "u_pad_spi_miso/pad"]
reason = "each output pad drives the 10 pF board load, which its timing tables cover, while its Liberty limit stops at a few pF"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through a two-stage reset synchronizer in each free-running domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode rst_n bypasses the reset synchronizers so that the tester drives every reset, and it is held still through shift and capture"

[[crossing]]
scheme = "reset"
from = ["u_core.u_register_file.control_q"]
reason = "the domain reset bits of CONTROL enter the reset synchronizer of the receive and emulator domains"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["u_core.u_spi_port.*"]
reason = "spi_cs_n high holds the SPI shift logic in reset; it changes only while spi_clk is low, between transfers"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.u_chip_reset_sync.u_sync.stage2_q"]
to = ["u_core.u_spi_port.*"]
reason = "the chip reset clears the SPI shift and handshake registers; spi_clk does not run while it is released, because the host keeps spi_cs_n high for 100 ns after rst_n"

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.u_core_reset_sync.u_sync.stage2_q"]
to = ["u_core.u_emu_port.in_ready_q", "u_core.u_emu_port.out_data_q", "u_core.u_emu_port.out_valid_q"]
reason = "a core reset closes the emulator pins at once; after its release these registers stay 0 because the port is closed until EMU_RESTART, so a release near an emu_clk edge cannot change them"

# Synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_emu_port.u_in_fifo.read_acknowledge_q", "u_core.u_emu_port.u_in_fifo.read_gray_q",
        "u_core.u_emu_port.u_in_fifo.read_request_q", "u_core.u_emu_port.u_in_fifo.write_acknowledge_q",
        "u_core.u_emu_port.u_in_fifo.write_gray_q", "u_core.u_emu_port.u_in_fifo.write_request_q",
        "u_core.u_emu_port.u_out_fifo.read_acknowledge_q", "u_core.u_emu_port.u_out_fifo.read_gray_q",
        "u_core.u_emu_port.u_out_fifo.read_request_q", "u_core.u_emu_port.u_out_fifo.write_acknowledge_q",
        "u_core.u_emu_port.u_out_fifo.write_gray_q", "u_core.u_emu_port.u_out_fifo.write_request_q",
        "u_core.u_rx_fifo.read_acknowledge_q", "u_core.u_rx_fifo.read_gray_q", "u_core.u_rx_fifo.read_request_q",
        "u_core.u_rx_fifo.write_acknowledge_q", "u_core.u_rx_fifo.write_gray_q", "u_core.u_rx_fifo.write_request_q"]
reason = "Gray-coded FIFO pointers and the FIFOs' four-phase reset handshake, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_port.request_toggle_q", "u_core.u_spi_port.acknowledge_toggle_q"]
reason = "the SPI request and acknowledge toggles, each into a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_register_file.emu_open_q", "u_core.u_emu_port.out_valid_q"]
reason = "static levels: the emulator port's open flag, and the flag that a byte waits at the output pins, each into a two-stage synchronizer"

# Held data
# The patterns also take release 2.1's gated FIFO entries, which are registers
# of their own (g_gated_storage.g_entry[N].entry_q).
[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.*storage*", "u_core.u_emu_port.u_in_fifo.storage", "u_core.u_emu_port.u_out_fifo.*storage*"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.held_address_q", "u_core.u_spi_port.held_data_q", "u_core.u_spi_port.held_write_q"]
reason = "an SPI access, held from before its request toggles until the next transfer, and read only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.read_data_q"]
reason = "register read data, held from before the acknowledge toggles, and loaded into the shift register only once the synchronized acknowledge arrives"
