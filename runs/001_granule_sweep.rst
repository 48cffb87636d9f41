Run 001: first synthesis and the granule size
=============================================

The first synthesis of the whole chip ran at commit d146daa with the flow's
synthesis script, against the slow corner (1.08 V, 125 C) and the functional
constraints, once for each legal GRANULE_BYTES. Cells are counted by unit,
pads and SRAM macros included in the totals as single cells.

=========================== ======== ======== ========
Unit                         128 B    256 B    512 B
=========================== ======== ======== ========
pads                              96       96       96
u_core glue                      383      358      429
u_core/u_bank_arbiter           1251     1258     1255
u_core/u_clock_reset              14       14       14
u_core/u_command_memory          279      279      276
u_core/u_emu_port                843      844      853
u_core/u_exchange_table         9462     7696     6597
u_core/u_placement              2118     1788     1571
u_core/u_register_file           760      752      754
u_core/u_rx_fifo                1038     1026     1028
u_core/u_rx_link                2136     2132     2139
u_core/u_spi_port                407      410      410
u_core/u_tx_link                3308     3287     3272
total                          22095    19940    18694
=========================== ======== ======== ========

The exchange table holds the scoreboard, so it alone moves with the granule
size (about 1,770 cells for each halving). GRANULE_BYTES = 128 comes nearest
the 29,000-cell estimate and was set at commit 140c6c4. The estimate also
counts about 1,000 hold cells at the SRAM inputs and the clock tree, which
only the layout adds, so the synthesized count is expected to lie below it.
Throughput does not depend on the setting.

Worst setup slack at synthesis, with ideal clocks and no wires:

========== ========= ==========
Setting    WNS (ns)  TNS (ns)
========== ========= ==========
128 B      -1.540    -44.0
256 B      -1.297    -40.2
512 B      -1.153    -35.3
========== ========= ==========

The worst path at every setting runs from the order queue's head register
through the drain's output byte selection (about 40 gate levels). The
transmit data outputs show -1.15 ns because synthesis does not propagate the
forwarded clock through its pad, which the layout's timing does.
