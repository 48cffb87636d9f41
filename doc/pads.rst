Pad ring
========

The pad ring holds one pad per port of fcsa_chip and 24 supply pads. Each
signal pad is named after its port: ``u_pad_<port>`` for a scalar and
``g_pad_<bus>[i].u_pad`` for bit i of a bus. Supply pads are named
``u_pad_<supply>_<side><n>``, where the side is s, n, w or e. The flow finds
every pad by these names and places them in the order given here.

Each side has one core supply pair (vdd, vss) near its middle. Every output
pad has an I/O supply pair (iovdd, iovss) within its group of at most eight
output pads. The south row carries 44 signal and 12 supply pads, 56 pads of
80 um between two 180 um corners, which sets the die width at 4840 um.

On the south row the core pair sits on each side of ref_clk, so the core
clock enters in the middle of the row. The receive group keeps rx_clk between
rx_data[9] and rx_data[10] with no supply pad inside it, which keeps the
rx_clk spine short and balanced. The pairs s2, s3 and s4 each stand west of a
group of seven transmit outputs, the middle group holding tx_clk. On the north row the core pair
sits on each side of emu_clk, and the pairs n0 and n1 serve the ten emulator
outputs. The east side has no outputs and carries only the core pair.

Signal positions (S1, N1, W1, E1) count signal pads alone, as the interface
description does. Pad numbers count every pad on the side.

South, west to east
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 18 24

   * - Pad
     - Signal
     - Instance
     - Net
     - Cell
   * - 1
     - 
     - u_pad_iovdd_s0
     - iovdd
     - sg13g2_IOPadIOVdd
   * - 2
     - 
     - u_pad_iovss_s0
     - iovss
     - sg13g2_IOPadIOVss
   * - 3
     - S1
     - g_pad_rx_data[0].u_pad
     - rx_data[0]
     - sg13g2_IOPadIn
   * - 4
     - S2
     - g_pad_rx_data[1].u_pad
     - rx_data[1]
     - sg13g2_IOPadIn
   * - 5
     - S3
     - g_pad_rx_data[2].u_pad
     - rx_data[2]
     - sg13g2_IOPadIn
   * - 6
     - S4
     - g_pad_rx_data[3].u_pad
     - rx_data[3]
     - sg13g2_IOPadIn
   * - 7
     - S5
     - g_pad_rx_data[4].u_pad
     - rx_data[4]
     - sg13g2_IOPadIn
   * - 8
     - S6
     - g_pad_rx_data[5].u_pad
     - rx_data[5]
     - sg13g2_IOPadIn
   * - 9
     - S7
     - g_pad_rx_data[6].u_pad
     - rx_data[6]
     - sg13g2_IOPadIn
   * - 10
     - S8
     - g_pad_rx_data[7].u_pad
     - rx_data[7]
     - sg13g2_IOPadIn
   * - 11
     - S9
     - g_pad_rx_data[8].u_pad
     - rx_data[8]
     - sg13g2_IOPadIn
   * - 12
     - S10
     - g_pad_rx_data[9].u_pad
     - rx_data[9]
     - sg13g2_IOPadIn
   * - 13
     - S11
     - u_pad_rx_clk
     - rx_clk
     - sg13g2_IOPadIn
   * - 14
     - S12
     - g_pad_rx_data[10].u_pad
     - rx_data[10]
     - sg13g2_IOPadIn
   * - 15
     - S13
     - g_pad_rx_data[11].u_pad
     - rx_data[11]
     - sg13g2_IOPadIn
   * - 16
     - S14
     - g_pad_rx_data[12].u_pad
     - rx_data[12]
     - sg13g2_IOPadIn
   * - 17
     - S15
     - g_pad_rx_data[13].u_pad
     - rx_data[13]
     - sg13g2_IOPadIn
   * - 18
     - S16
     - g_pad_rx_data[14].u_pad
     - rx_data[14]
     - sg13g2_IOPadIn
   * - 19
     - S17
     - g_pad_rx_data[15].u_pad
     - rx_data[15]
     - sg13g2_IOPadIn
   * - 20
     - S18
     - g_pad_rx_data[16].u_pad
     - rx_data[16]
     - sg13g2_IOPadIn
   * - 21
     - S19
     - g_pad_rx_data[17].u_pad
     - rx_data[17]
     - sg13g2_IOPadIn
   * - 22
     - S20
     - g_pad_rx_data[18].u_pad
     - rx_data[18]
     - sg13g2_IOPadIn
   * - 23
     - S21
     - g_pad_rx_data[19].u_pad
     - rx_data[19]
     - sg13g2_IOPadIn
   * - 24
     - S22
     - u_pad_rx_sigdet
     - rx_sigdet
     - sg13g2_IOPadIn
   * - 25
     - 
     - u_pad_iovdd_s1
     - iovdd
     - sg13g2_IOPadIOVdd
   * - 26
     - 
     - u_pad_iovss_s1
     - iovss
     - sg13g2_IOPadIOVss
   * - 27
     - 
     - u_pad_vdd_s0
     - vdd
     - sg13g2_IOPadVdd
   * - 28
     - S23
     - u_pad_ref_clk
     - ref_clk
     - sg13g2_IOPadIn
   * - 29
     - 
     - u_pad_vss_s0
     - vss
     - sg13g2_IOPadVss
   * - 30
     - 
     - u_pad_iovdd_s2
     - iovdd
     - sg13g2_IOPadIOVdd
   * - 31
     - 
     - u_pad_iovss_s2
     - iovss
     - sg13g2_IOPadIOVss
   * - 32
     - S24
     - g_pad_tx_data[0].u_pad
     - tx_data[0]
     - sg13g2_IOPadOut16mA
   * - 33
     - S25
     - g_pad_tx_data[1].u_pad
     - tx_data[1]
     - sg13g2_IOPadOut16mA
   * - 34
     - S26
     - g_pad_tx_data[2].u_pad
     - tx_data[2]
     - sg13g2_IOPadOut16mA
   * - 35
     - S27
     - g_pad_tx_data[3].u_pad
     - tx_data[3]
     - sg13g2_IOPadOut16mA
   * - 36
     - S28
     - g_pad_tx_data[4].u_pad
     - tx_data[4]
     - sg13g2_IOPadOut16mA
   * - 37
     - S29
     - g_pad_tx_data[5].u_pad
     - tx_data[5]
     - sg13g2_IOPadOut16mA
   * - 38
     - S30
     - g_pad_tx_data[6].u_pad
     - tx_data[6]
     - sg13g2_IOPadOut16mA
   * - 39
     - 
     - u_pad_iovdd_s3
     - iovdd
     - sg13g2_IOPadIOVdd
   * - 40
     - 
     - u_pad_iovss_s3
     - iovss
     - sg13g2_IOPadIOVss
   * - 41
     - S31
     - g_pad_tx_data[7].u_pad
     - tx_data[7]
     - sg13g2_IOPadOut16mA
   * - 42
     - S32
     - g_pad_tx_data[8].u_pad
     - tx_data[8]
     - sg13g2_IOPadOut16mA
   * - 43
     - S33
     - g_pad_tx_data[9].u_pad
     - tx_data[9]
     - sg13g2_IOPadOut16mA
   * - 44
     - S34
     - u_pad_tx_clk
     - tx_clk
     - sg13g2_IOPadOut16mA
   * - 45
     - S35
     - g_pad_tx_data[10].u_pad
     - tx_data[10]
     - sg13g2_IOPadOut16mA
   * - 46
     - S36
     - g_pad_tx_data[11].u_pad
     - tx_data[11]
     - sg13g2_IOPadOut16mA
   * - 47
     - S37
     - g_pad_tx_data[12].u_pad
     - tx_data[12]
     - sg13g2_IOPadOut16mA
   * - 48
     - 
     - u_pad_iovdd_s4
     - iovdd
     - sg13g2_IOPadIOVdd
   * - 49
     - 
     - u_pad_iovss_s4
     - iovss
     - sg13g2_IOPadIOVss
   * - 50
     - S38
     - g_pad_tx_data[13].u_pad
     - tx_data[13]
     - sg13g2_IOPadOut16mA
   * - 51
     - S39
     - g_pad_tx_data[14].u_pad
     - tx_data[14]
     - sg13g2_IOPadOut16mA
   * - 52
     - S40
     - g_pad_tx_data[15].u_pad
     - tx_data[15]
     - sg13g2_IOPadOut16mA
   * - 53
     - S41
     - g_pad_tx_data[16].u_pad
     - tx_data[16]
     - sg13g2_IOPadOut16mA
   * - 54
     - S42
     - g_pad_tx_data[17].u_pad
     - tx_data[17]
     - sg13g2_IOPadOut16mA
   * - 55
     - S43
     - g_pad_tx_data[18].u_pad
     - tx_data[18]
     - sg13g2_IOPadOut16mA
   * - 56
     - S44
     - g_pad_tx_data[19].u_pad
     - tx_data[19]
     - sg13g2_IOPadOut16mA

North, west to east
-------------------

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 18 24

   * - Pad
     - Signal
     - Instance
     - Net
     - Cell
   * - 1
     - N1
     - g_pad_emu_in_data[0].u_pad
     - emu_in_data[0]
     - sg13g2_IOPadIn
   * - 2
     - N2
     - g_pad_emu_in_data[1].u_pad
     - emu_in_data[1]
     - sg13g2_IOPadIn
   * - 3
     - N3
     - g_pad_emu_in_data[2].u_pad
     - emu_in_data[2]
     - sg13g2_IOPadIn
   * - 4
     - N4
     - g_pad_emu_in_data[3].u_pad
     - emu_in_data[3]
     - sg13g2_IOPadIn
   * - 5
     - N5
     - g_pad_emu_in_data[4].u_pad
     - emu_in_data[4]
     - sg13g2_IOPadIn
   * - 6
     - N6
     - g_pad_emu_in_data[5].u_pad
     - emu_in_data[5]
     - sg13g2_IOPadIn
   * - 7
     - N7
     - g_pad_emu_in_data[6].u_pad
     - emu_in_data[6]
     - sg13g2_IOPadIn
   * - 8
     - N8
     - g_pad_emu_in_data[7].u_pad
     - emu_in_data[7]
     - sg13g2_IOPadIn
   * - 9
     - N9
     - u_pad_emu_in_valid
     - emu_in_valid
     - sg13g2_IOPadIn
   * - 10
     - N10
     - u_pad_emu_in_ready
     - emu_in_ready
     - sg13g2_IOPadOut16mA
   * - 11
     - 
     - u_pad_vdd_n0
     - vdd
     - sg13g2_IOPadVdd
   * - 12
     - N11
     - u_pad_emu_clk
     - emu_clk
     - sg13g2_IOPadIn
   * - 13
     - 
     - u_pad_vss_n0
     - vss
     - sg13g2_IOPadVss
   * - 14
     - N12
     - g_pad_emu_out_data[0].u_pad
     - emu_out_data[0]
     - sg13g2_IOPadOut16mA
   * - 15
     - N13
     - g_pad_emu_out_data[1].u_pad
     - emu_out_data[1]
     - sg13g2_IOPadOut16mA
   * - 16
     - N14
     - g_pad_emu_out_data[2].u_pad
     - emu_out_data[2]
     - sg13g2_IOPadOut16mA
   * - 17
     - N15
     - g_pad_emu_out_data[3].u_pad
     - emu_out_data[3]
     - sg13g2_IOPadOut16mA
   * - 18
     - 
     - u_pad_iovdd_n0
     - iovdd
     - sg13g2_IOPadIOVdd
   * - 19
     - 
     - u_pad_iovss_n0
     - iovss
     - sg13g2_IOPadIOVss
   * - 20
     - N16
     - g_pad_emu_out_data[4].u_pad
     - emu_out_data[4]
     - sg13g2_IOPadOut16mA
   * - 21
     - N17
     - g_pad_emu_out_data[5].u_pad
     - emu_out_data[5]
     - sg13g2_IOPadOut16mA
   * - 22
     - N18
     - g_pad_emu_out_data[6].u_pad
     - emu_out_data[6]
     - sg13g2_IOPadOut16mA
   * - 23
     - N19
     - g_pad_emu_out_data[7].u_pad
     - emu_out_data[7]
     - sg13g2_IOPadOut16mA
   * - 24
     - N20
     - u_pad_emu_out_valid
     - emu_out_valid
     - sg13g2_IOPadOut16mA
   * - 25
     - N21
     - u_pad_emu_out_ready
     - emu_out_ready
     - sg13g2_IOPadIn
   * - 26
     - 
     - u_pad_iovdd_n1
     - iovdd
     - sg13g2_IOPadIOVdd
   * - 27
     - 
     - u_pad_iovss_n1
     - iovss
     - sg13g2_IOPadIOVss

West, south to north
--------------------

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 18 24

   * - Pad
     - Signal
     - Instance
     - Net
     - Cell
   * - 1
     - W1
     - u_pad_spi_clk
     - spi_clk
     - sg13g2_IOPadIn
   * - 2
     - W2
     - u_pad_spi_cs_n
     - spi_cs_n
     - sg13g2_IOPadIn
   * - 3
     - 
     - u_pad_vdd_w0
     - vdd
     - sg13g2_IOPadVdd
   * - 4
     - 
     - u_pad_vss_w0
     - vss
     - sg13g2_IOPadVss
   * - 5
     - W3
     - u_pad_spi_mosi
     - spi_mosi
     - sg13g2_IOPadIn
   * - 6
     - W4
     - u_pad_spi_miso
     - spi_miso
     - sg13g2_IOPadOut30mA
   * - 7
     - 
     - u_pad_iovdd_w0
     - iovdd
     - sg13g2_IOPadIOVdd
   * - 8
     - 
     - u_pad_iovss_w0
     - iovss
     - sg13g2_IOPadIOVss

East, south to north
--------------------

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 18 24

   * - Pad
     - Signal
     - Instance
     - Net
     - Cell
   * - 1
     - E1
     - u_pad_rst_n
     - rst_n
     - sg13g2_IOPadIn
   * - 2
     - E2
     - u_pad_test_mode
     - test_mode
     - sg13g2_IOPadIn
   * - 3
     - 
     - u_pad_vdd_e0
     - vdd
     - sg13g2_IOPadVdd
   * - 4
     - 
     - u_pad_vss_e0
     - vss
     - sg13g2_IOPadVss
   * - 5
     - E3
     - u_pad_scan_en
     - scan_en
     - sg13g2_IOPadIn
