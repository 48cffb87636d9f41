Run 006: RTL changes before the freeze
======================================

Every RTL change after the first complete RTL was made for a report, a
review finding or a failing test. Each is listed with its cause, the run or
test that showed it, and the commit that made it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 25 15

   * - Change
     - Cause
     - Shown by
     - Commit
   * - GRANULE_BYTES 256 to 128
     - 128 B gives the synthesized count nearest the 29,000-cell estimate
     - run 001
     - 140c6c4
   * - bank read latency 4 to 5 in the package
     - the arbiter has five stages from request to returned data
     - the arbiter's unit testbench
     - cb374ad
   * - drain counts a record delivered only after the emulator port is idle
     - an emulator-port reset lost a record already in the output FIFO
     - exchange table review, port reset sweep
     - 3a427e3, d83c5fb
   * - placement rounds FCP_DL up to a whole word; a final burst may end on a byte
     - a 1022-byte read lost its last word
     - bench run short_reads
     - c37b198
   * - no R_RDY for a frame cut by a reset or an EOF before the first SOF
     - the chip owed one R_RDY too many after a reset in mid-frame
     - placement unit testbench
     - c37b198
   * - the receiver reports its sync again when the receive FIFO reopens
     - STATUS showed the receiver out of sync after a core reset
     - bench run resets, and the mutation check's baseline
     - b506539
   * - spi_miso launched on the rising edge of spi_clk
     - the falling-edge launch missed the 40 ns output budget by 2.8 ns
     - run 003b, slow corner
     - 2ea2b85
   * - reset synchronizer bypass through a kit mux
     - synthesis merged rst_n into the released level, so the raw reset
       reached the domains' registers
     - sign-off crossings check
     - 3fa04a9
   * - drain works from a registered copy of the head exchange
     - order queue head to drain output byte: -1.32 ns at synthesis
     - run 001 and later synthesis runs
     - 446c187
   * - timer fetches the checked slot's stamp and age ahead of the compare
     - prescaler to timeout: -0.15 ns at synthesis
     - synthesis after the drain change
     - e5e7d7f

Slack at synthesis (slow corner, ideal clocks) of the two long paths:

=================================== ========== =========
Path                                Before     After
=================================== ========== =========
order queue head to drain byte      -1.32 ns   +1.41 ns
timer prescaler to timeout          -0.15 ns   +1.24 ns
=================================== ========== =========

The only paths that stay negative at synthesis are the transmit data outputs
(-1.15 ns), because synthesis does not propagate the forwarded clock through
its pad. In the layout, with the clock propagated, they meet timing with
about 2.4 ns to spare (run 003c).
