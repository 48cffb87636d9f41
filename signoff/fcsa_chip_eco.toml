# fcsa_chip release 1.1 sign-off configuration
# The functional ECO on release 1.0's final layout, with the same locked
# limits. Its design is the patched copy of the RTL and bench, and its
# synthesized netlist is the patched RTL's.

include = "signoff/fcsa_chip.limits.toml"
design = "build/fcsa_chip_eco/src/design.json"
patience = 3

[vars]
layout = "build/fcsa_chip_eco/final"
synth = "build/fcsa_chip_eco/synth"

[files]
synth = "$synth/fcsa_chip.v"
def = "$layout/fcsa_chip.def"
gds = "$layout/fcsa_chip.gds"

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
[[crossing]]
scheme = "qualified"
from = ["u_core.u_rx_fifo.storage", "u_core.u_emu_port.u_in_fifo.storage", "u_core.u_emu_port.u_out_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.held_address_q", "u_core.u_spi_port.held_data_q", "u_core.u_spi_port.held_write_q"]
reason = "an SPI access, held from before its request toggles until the next transfer, and read only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.read_data_q"]
reason = "register read data, held from before the acknowledge toggles, and loaded into the shift register only once the synchronized acknowledge arrives"

# The kit's extra rules run on one core and take hours on a die of this size;
# a release of over 10,000 cells leaves them out too
[decks]
extra_rules = false

# Targets of the ECO, from the size of its patch
# The netlist patch has 488 new gates for the 137 changed endpoints, and the
# repair of the routed patch may add a tenth as many again. The sweep takes out
# 341 gates of the old cones, with the 22 receive lane delay cells. No cell of
# the release may move or change size, since repair holds them all. The patch
# touches 910 nets, and the router may reroute a neighbour for each of them.
[[goal]]
figure = "cells_added"
max = 537

[[goal]]
figure = "cells_removed"
max = 363

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1820

# Release 1.0's layout, kept outside the patch
[frozen]
start = "build/fcsa_chip/final/fcsa_chip.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = """The ECO removes the gates of the changed registers' old fan-in cones that the patch leaves without \
loads (the sweep of the ECO stage), and the delay cells that the release's routed repair put on the 21 receive \
lanes, which met hold by 1.0 ns at the slow corner without them. No other cell moves or changes size."""
except = [
    # Removed cells, generated by scripts/eco_frozen_list.py from the ECO's patch report
    "hold7089",
    "hold7092",
    "hold7091",
    "hold7090",
    "hold7088",
    "hold7100",
    "hold7098",
    "hold7102",
    "hold7101",
    "hold7099",
    "hold7105",
    "hold7103",
    "hold7107",
    "hold7106",
    "hold7104",
    "hold7095",
    "hold7096",
    "hold7097",
    "hold7094",
    "hold7093",
    "hold7086",
    "hold7087",
    "u_core.u_exchange_table.g_slot[0].u_slot._118_",
    "u_core.u_exchange_table.g_slot[0].u_slot._115_",
    "u_core.u_exchange_table.g_slot[1].u_slot._108_",
    "u_core.u_exchange_table.g_slot[1].u_slot._106_",
    "u_core.u_exchange_table.g_slot[2].u_slot._116_",
    "u_core.u_exchange_table.g_slot[2].u_slot._112_",
    "u_core.u_exchange_table.g_slot[3].u_slot._110_",
    "u_core.u_exchange_table.g_slot[3].u_slot._108_",
    "u_core.u_exchange_table.g_slot[4].u_slot._110_",
    "u_core.u_exchange_table.g_slot[4].u_slot._108_",
    "u_core.u_exchange_table.g_slot[5].u_slot._112_",
    "u_core.u_exchange_table.g_slot[5].u_slot._110_",
    "u_core.u_exchange_table.g_slot[6].u_slot._110_",
    "u_core.u_exchange_table.g_slot[6].u_slot._107_",
    "u_core.u_exchange_table.g_slot[7].u_slot._106_",
    "u_core.u_exchange_table.g_slot[7].u_slot._104_",
    "u_core.u_rx_link.u_word._1647_",
    "u_core.u_rx_link.u_word._1423_",
    "u_core.u_rx_link.u_word._1516_",
    "u_core.u_rx_link.u_word._1523_",
    "u_core.u_rx_link.u_word._1530_",
    "u_core.u_rx_link.u_word._1538_",
    "u_core.u_rx_link.u_word._1546_",
    "u_core.u_rx_link.u_word._1551_",
    "u_core.u_rx_link.u_word._1556_",
    "u_core.u_rx_link.u_word._1563_",
    "u_core.u_rx_link.u_word._1570_",
    "u_core.u_rx_link.u_word._1577_",
    "u_core.u_rx_link.u_word._1434_",
    "u_core.u_rx_link.u_word._1582_",
    "u_core.u_rx_link.u_word._1587_",
    "u_core.u_rx_link.u_word._1592_",
    "u_core.u_rx_link.u_word._1597_",
    "u_core.u_rx_link.u_word._1601_",
    "u_core.u_rx_link.u_word._1605_",
    "u_core.u_rx_link.u_word._1606_",
    "u_core.u_rx_link.u_word._1609_",
    "u_core.u_rx_link.u_word._1611_",
    "u_core.u_rx_link.u_word._1614_",
    "u_core.u_rx_link.u_word._1443_",
    "u_core.u_rx_link.u_word._1616_",
    "u_core.u_rx_link.u_word._1617_",
    "u_core.u_rx_link.u_word._1458_",
    "u_core.u_rx_link.u_word._1469_",
    "u_core.u_rx_link.u_word._1477_",
    "u_core.u_rx_link.u_word._1488_",
    "u_core.u_rx_link.u_word._1496_",
    "u_core.u_rx_link.u_word._1505_",
    "u_core.u_rx_link.u_word._1511_",
    "u_core.u_rx_link.u_word._1645_",
    "u_core.u_rx_link.u_word._1643_",
    "u_core.u_rx_link.u_word._1118_",
    "u_core.u_rx_link.u_word._1140_",
    "u_core.u_rx_link.u_word._1142_",
    "u_core.u_rx_link.u_word._1144_",
    "u_core.u_rx_link.u_word._1146_",
    "u_core.u_rx_link.u_word._1148_",
    "u_core.u_rx_link.u_word._1150_",
    "u_core.u_rx_link.u_word._1152_",
    "u_core.u_rx_link.u_word._1154_",
    "u_core.u_rx_link.u_word._1156_",
    "u_core.u_rx_link.u_word._1158_",
    "u_core.u_rx_link.u_word._1119_",
    "u_core.u_rx_link.u_word._1160_",
    "u_core.u_rx_link.u_word._1162_",
    "u_core.u_rx_link.u_word._1164_",
    "u_core.u_rx_link.u_word._1166_",
    "u_core.u_rx_link.u_word._1168_",
    "u_core.u_rx_link.u_word._1170_",
    "u_core.u_rx_link.u_word._1172_",
    "u_core.u_rx_link.u_word._1174_",
    "u_core.u_rx_link.u_word._1176_",
    "u_core.u_rx_link.u_word._1178_",
    "u_core.u_rx_link.u_word._1120_",
    "u_core.u_rx_link.u_word._1180_",
    "remap6616",
    "u_core.u_rx_link.u_word._1122_",
    "u_core.u_rx_link.u_word._1126_",
    "u_core.u_rx_link.u_word._1128_",
    "u_core.u_rx_link.u_word._1131_",
    "u_core.u_rx_link.u_word._1133_",
    "u_core.u_rx_link.u_word._1137_",
    "u_core.u_rx_link.u_word._1138_",
    "u_core.u_rx_link.u_word._1641_",
    "u_core.u_rx_link.u_word._1640_",
    "u_core.u_rx_link.u_word._1636_",
    "u_core.u_rx_link.u_word._1646_",
    "u_core.u_rx_link.u_word._1392_",
    "u_core.u_rx_link.u_word._1393_",
    "u_core.u_rx_link.u_word._0962_",
    "u_core.u_rx_link.u_word._1061_",
    "u_core.u_rx_link.u_word._1063_",
    "u_core.u_rx_link.u_word._1065_",
    "u_core.u_rx_link.u_word._1067_",
    "u_core.u_rx_link.u_word._1069_",
    "u_core.u_rx_link.u_word._1071_",
    "u_core.u_rx_link.u_word._1073_",
    "u_core.u_rx_link.u_word._1075_",
    "u_core.u_rx_link.u_word._1077_",
    "u_core.u_rx_link.u_word._1079_",
    "u_core.u_rx_link.u_word._0972_",
    "u_core.u_rx_link.u_word._1081_",
    "u_core.u_rx_link.u_word._1083_",
    "u_core.u_rx_link.u_word._1085_",
    "u_core.u_rx_link.u_word._1087_",
    "u_core.u_rx_link.u_word._1089_",
    "u_core.u_rx_link.u_word._1091_",
    "u_core.u_rx_link.u_word._1093_",
    "u_core.u_rx_link.u_word._1095_",
    "u_core.u_rx_link.u_word._1097_",
    "u_core.u_rx_link.u_word._1099_",
    "u_core.u_rx_link.u_word._0982_",
    "u_core.u_rx_link.u_word._1100_",
    "u_core.u_rx_link.u_word._1102_",
    "u_core.u_rx_link.u_word._1106_",
    "u_core.u_rx_link.u_word._1110_",
    "u_core.u_rx_link.u_word._0990_",
    "u_core.u_rx_link.u_word._0993_",
    "u_core.u_rx_link.u_word._0995_",
    "u_core.u_rx_link.u_word._0998_",
    "u_core.u_rx_link.u_word._1000_",
    "u_core.u_rx_link.u_word._1051_",
    "u_core.u_rx_link.u_word._1056_",
    "u_core.u_rx_link.u_word._1634_",
    "u_core.u_rx_link.u_word._1635_",
    "u_core.u_rx_link.u_word._1401_",
    "u_core.u_rx_link.u_word._1403_",
    "u_core.u_rx_link.u_word._1189_",
    "u_core.u_rx_link.u_word._1191_",
    "u_core.u_rx_link.u_word._1193_",
    "u_core.u_rx_link.u_word._1192_",
    "u_core.u_rx_link.u_word._1644_",
    "u_core.u_rx_link.u_word._1234_",
    "u_core.u_rx_link.u_word._1236_",
    "u_core.u_rx_link.u_word._1238_",
    "u_core.u_exchange_table.g_slot[0].u_slot._116_",
    "u_core.u_exchange_table.g_slot[0].u_slot._093_",
    "u_core.u_exchange_table.g_slot[0].u_slot._117_",
    "u_core.u_exchange_table.g_slot[0].u_slot._113_",
    "u_core.u_exchange_table.g_slot[0].u_slot._114_",
    "u_core.u_exchange_table.g_slot[1].u_slot._107_",
    "u_core.u_exchange_table.g_slot[1].u_slot._103_",
    "u_core.u_exchange_table.g_slot[1].u_slot._105_",
    "u_core.u_exchange_table.g_slot[1].u_slot._104_",
    "u_core.u_exchange_table.g_slot[2].u_slot._115_",
    "u_core.u_exchange_table.g_slot[2].u_slot._111_",
    "u_core.u_exchange_table.g_slot[3].u_slot._109_",
    "u_core.u_exchange_table.g_slot[3].u_slot._106_",
    "u_core.u_exchange_table.g_slot[3].u_slot._107_",
    "u_core.u_exchange_table.g_slot[4].u_slot._109_",
    "u_core.u_exchange_table.g_slot[4].u_slot._107_",
    "u_core.u_exchange_table.g_slot[4].u_slot._097_",
    "u_core.u_exchange_table.g_slot[5].u_slot._111_",
    "u_core.u_exchange_table.g_slot[5].u_slot._108_",
    "u_core.u_exchange_table.g_slot[5].u_slot._109_",
    "u_core.u_exchange_table.g_slot[6].u_slot._109_",
    "u_core.u_exchange_table.g_slot[6].u_slot._108_",
    "u_core.u_exchange_table.g_slot[6].u_slot._106_",
    "u_core.u_exchange_table.g_slot[7].u_slot._105_",
    "u_core.u_exchange_table.g_slot[7].u_slot._102_",
    "u_core.u_exchange_table.g_slot[7].u_slot._103_",
    "u_core.u_rx_link.u_word._1422_",
    "u_core.u_rx_link.u_word._1515_",
    "u_core.u_rx_link.u_word._1522_",
    "u_core.u_rx_link.u_word._1529_",
    "u_core.u_rx_link.u_word._1537_",
    "u_core.u_rx_link.u_word._1545_",
    "u_core.u_rx_link.u_word._1550_",
    "u_core.u_rx_link.u_word._1555_",
    "u_core.u_rx_link.u_word._1562_",
    "u_core.u_rx_link.u_word._1569_",
    "u_core.u_rx_link.u_word._1576_",
    "u_core.u_rx_link.u_word._1433_",
    "u_core.u_rx_link.u_word._1581_",
    "u_core.u_rx_link.u_word._1586_",
    "u_core.u_rx_link.u_word._1591_",
    "u_core.u_rx_link.u_word._1596_",
    "u_core.u_rx_link.u_word._1600_",
    "u_core.u_rx_link.u_word._1604_",
    "u_core.u_rx_link.u_word._1388_",
    "u_core.u_rx_link.u_word._1608_",
    "u_core.u_rx_link.u_word._1610_",
    "u_core.u_rx_link.u_word._1613_",
    "u_core.u_rx_link.u_word._1442_",
    "u_core.u_rx_link.u_word._1615_",
    "u_core.u_rx_link.u_word._1243_",
    "u_core.u_rx_link.u_word._1457_",
    "u_core.u_rx_link.u_word._1468_",
    "u_core.u_rx_link.u_word._1476_",
    "u_core.u_rx_link.u_word._1487_",
    "u_core.u_rx_link.u_word._1495_",
    "u_core.u_rx_link.u_word._1504_",
    "u_core.u_rx_link.u_word._1510_",
    "u_core.u_rx_link.u_word._1642_",
    "u_core.u_rx_link.u_word._1151_",
    "u_core.u_rx_link.u_word._1153_",
    "u_core.u_rx_link.u_word._1155_",
    "u_core.u_rx_link.u_word._1157_",
    "u_core.u_rx_link.u_word._1159_",
    "u_core.u_rx_link.u_word._1161_",
    "u_core.u_rx_link.u_word._1163_",
    "u_core.u_rx_link.u_word._1165_",
    "rebuffer5800",
    "u_core.u_rx_link.u_word._1167_",
    "u_core.u_rx_link.u_word._1169_",
    "u_core.u_rx_link.u_word._1171_",
    "u_core.u_rx_link.u_word._1173_",
    "u_core.u_rx_link.u_word._1175_",
    "u_core.u_rx_link.u_word._1177_",
    "u_core.u_rx_link.u_word._1179_",
    "remap6615",
    "rebuffer5566",
    "fanout5432",
    "u_core.u_rx_link.u_word._1113_",
    "rebuffer2849",
    "u_core.u_rx_link.u_word._1639_",
    "u_core.u_rx_link.u_word._1638_",
    "u_core.u_rx_link.u_word._1637_",
    "u_core.u_rx_link.u_word._1391_",
    "u_core.u_rx_link.u_word._0948_",
    "u_core.u_rx_link.u_word._0949_",
    "u_core.u_rx_link.u_word._1059_",
    "u_core.u_rx_link.u_word._1060_",
    "u_core.u_rx_link.u_word._1062_",
    "u_core.u_rx_link.u_word._1064_",
    "u_core.u_rx_link.u_word._1066_",
    "u_core.u_rx_link.u_word._1068_",
    "u_core.u_rx_link.u_word._1070_",
    "u_core.u_rx_link.u_word._1072_",
    "u_core.u_rx_link.u_word._1074_",
    "u_core.u_rx_link.u_word._1076_",
    "u_core.u_rx_link.u_word._1078_",
    "u_core.u_rx_link.u_word._0970_",
    "u_core.u_rx_link.u_word._0971_",
    "u_core.u_rx_link.u_word._1080_",
    "u_core.u_rx_link.u_word._1082_",
    "u_core.u_rx_link.u_word._1084_",
    "u_core.u_rx_link.u_word._1086_",
    "u_core.u_rx_link.u_word._1088_",
    "u_core.u_rx_link.u_word._1090_",
    "u_core.u_rx_link.u_word._1092_",
    "u_core.u_rx_link.u_word._1094_",
    "u_core.u_rx_link.u_word._1096_",
    "u_core.u_rx_link.u_word._1098_",
    "u_core.u_rx_link.u_word._0981_",
    "u_core.u_rx_link.u_word._0973_",
    "u_core.u_rx_link.u_word._0934_",
    "u_core.u_rx_link.u_word._1101_",
    "u_core.u_rx_link.u_word._1105_",
    "u_core.u_rx_link.u_word._1109_",
    "u_core.u_rx_link.u_word._1108_",
    "u_core.u_rx_link.u_word._0989_",
    "u_core.u_rx_link.u_word._0992_",
    "u_core.u_rx_link.u_word._0994_",
    "u_core.u_rx_link.u_word._0997_",
    "u_core.u_rx_link.u_word._0999_",
    "u_core.u_rx_link.u_word._1049_",
    "u_core.u_rx_link.u_word._1050_",
    "u_core.u_rx_link.u_word._1055_",
    "u_core.u_rx_link.u_word._1632_",
    "u_core.u_rx_link.u_word._1633_",
    "u_core.u_rx_link.u_word._1194_",
    "u_core.u_rx_link.u_word._1397_",
    "u_core.u_rx_link.u_word._1400_",
    "u_core.u_rx_link.u_word._1402_",
    "u_core.u_rx_link.u_word._1188_",
    "u_core.u_rx_link.u_word._1184_",
    "u_core.u_rx_link.u_word._1190_",
    "u_core.u_rx_link.u_word._1183_",
    "u_core.u_rx_link.u_word._1187_",
    "u_core.u_rx_link.u_word._1233_",
    "u_core.u_rx_link.u_word._1235_",
    "u_core.u_rx_link.u_word._1237_",
    "u_core.u_exchange_table.g_slot[0].u_slot._112_",
    "u_core.u_exchange_table.g_slot[2].u_slot._114_",
    "u_core.u_exchange_table.g_slot[3].u_slot._105_",
    "u_core.u_exchange_table.g_slot[3].u_slot._080_",
    "u_core.u_exchange_table.g_slot[4].u_slot._096_",
    "u_core.u_exchange_table.g_slot[5].u_slot._107_",
    "u_core.u_exchange_table.g_slot[6].u_slot._105_",
    "rebuffer2862",
    "rebuffer2858",
    "u_core.u_rx_link.u_word._1242_",
    "rebuffer2861",
    "rebuffer2859",
    "rebuffer2857",
    "u_core.u_rx_link.u_word._1251_",
    "rebuffer2860",
    "u_core.u_rx_link.u_word._0951_",
    "rebuffer5801",
    "rebuffer5567",
    "rebuffer2843",
    "u_core.u_rx_link.u_word._1390_",
    "u_core.u_rx_link.u_word._0945_",
    "rebuffer2839",
    "u_core.u_rx_link.u_word._1058_",
    "rebuffer2855",
    "rebuffer2837",
    "rebuffer2853",
    "rebuffer2838",
    "rebuffer2854",
    "u_core.u_rx_link.u_word._0933_",
    "u_core.u_rx_link.u_word._0860_",
    "u_core.u_rx_link.u_word._0969_",
    "u_core.u_rx_link.u_word._0932_",
    "u_core.u_rx_link.u_word._0977_",
    "u_core.u_rx_link.u_word._1104_",
    "u_core.u_rx_link.u_word._1046_",
    "u_core.u_rx_link.u_word._1054_",
    "u_core.u_rx_link.u_word._1396_",
    "u_core.u_rx_link.u_word._1232_",
    "u_core.u_rx_link.u_word._1231_",
    "u_core.u_exchange_table.g_slot[2].u_slot._113_",
    "u_core.u_exchange_table.g_slot[3].u_slot._104_",
    "u_core.u_exchange_table.g_slot[5].u_slot._106_",
    "u_core.u_exchange_table.g_slot[6].u_slot._104_",
    "u_core.u_rx_link.u_word._1241_",
    "u_core.u_rx_link.u_word._1240_",
    "u_core.u_rx_link.u_word._1389_",
    "u_core.u_rx_link.u_word._0943_",
    "u_core.u_rx_link.u_word._1057_",
    "u_core.u_rx_link.u_word._0967_",
    "u_core.u_rx_link.u_word._0976_",
    "u_core.u_rx_link.u_word._0975_",
    "u_core.u_rx_link.u_word._1045_",
    "u_core.u_rx_link.u_word._1052_",
    "u_core.u_rx_link.u_word._1395_",
    "u_core.u_rx_link.u_word._1186_",
    "u_core.u_rx_link.u_word._1239_",
    "u_core.u_rx_link.u_word._0942_",
    "u_core.u_rx_link.u_word._0935_",
    "u_core.u_rx_link.u_word._0966_",
    "u_core.u_rx_link.u_word._1044_",
    "u_core.u_rx_link.u_word._1001_",
    "u_core.u_rx_link.u_word._1394_",
    "u_core.u_rx_link.u_word._1185_",
    "rebuffer2845",
    "u_core.u_rx_link.u_word._1040_",
    "u_core.u_rx_link.u_word._0946_",
    "u_core.u_rx_link.u_word._1111_",
    "u_core.u_rx_link.u_word._1037_",
# End of the removed cells
]
