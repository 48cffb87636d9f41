Protocol models
===============

Two Murphi models check the exchange protocol and the placement pipeline
before their RTL is trusted. The exchange model follows the messages between
the emulator, the chip and one target. The pipeline model follows placement,
the scoreboard, the bank schedule and the drain cycle by cycle. Both are kept
at the smallest size at which requests collide, and both are run with Rumur.

Running the models
------------------

You run both models with ``make model`` and the deliberately broken variants
with ``make model-faults``. The targets live in ``model/murphi/model.mk``,
which the top Makefile includes. Neither target installs anything. If
``rumur`` is not on the path, both stop with an error (install the Debian
package ``rumur``).

Each run copies the model into ``build/model/``, sets the constants for that
run, generates the verifier, compiles it with ``-std=c11 -O2 -mcx16`` and runs
it on four threads (``MODEL_THREADS``) with a limit of 300 seconds
(``MODEL_TIME_LIMIT``). A run passes only when the verifier explores every
state and prints ``No error found``. An error, a crash, a compile failure and
a run past the limit all fail the target. The verifier's log with its
counterexample is left in ``build/model/NAME.log``.

Results
-------

These figures are from ``make model`` at commit d30716b, on four threads.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 14 18

   * - Run
     - Size
     - States
     - Time (s)
     - Result
   * - exchange-reuse
     - three commands, no network fault
     - 1,141,429
     - 26
     - no error
   * - exchange-faults
     - two commands, one network fault
     - 1,382,800
     - 34
     - no error
   * - pipeline
     - one window of four words, one bad frame
     - 8,673
     - under 1
     - no error

The exchange model at its full size (three commands and one fault) explored
25.8 million states in five minutes without finishing (``check_model.sh`` at
commit d30716b), so it is run twice, cut down as in the table. Two commands
with two faults explored 23.9 million states in five minutes without
finishing (``COMMANDS=2 FAULTS=2`` at commit 261680f).

Exchange model
--------------

The model (``model/murphi/exchange.m``) contains two slots, windows of four
words in two granules of two words, and one target. Reads ask for four words
and writes for two. The emulator issues its commands in order, and the last
and first of them are reads, so the slot that is taken again always holds a
read.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - What it does
   * - intake
     - takes the lowest free slot, increments the slot's use counter, stages
       write data and queues the command
   * - transmitter
     - sends FCP_CMND, and for an accepted FCP_XFER_RDY one FCP_DATA frame
       whose words are read from the window at its end
   * - target
     - answers a read with all of its data, all but the last word, or none,
       as a one-word frame and a frame across the granule boundary, then
       FCP_RSP with FCP_RESID_UNDER; answers a write with one FCP_XFER_RDY
       and, after the data, FCP_RSP
   * - network
     - holds up to five frames and delivers them in any order; within the
       fault budget it drops, repeats (a good or a bad copy) or corrupts a
       frame, cuts the frame in placement, or resets the link, which loses
       every frame in flight
   * - placement
     - matches the whole OX_ID against an open slot, writes an FCP_DATA
       frame's words at its header and commits them at its EOF, and stores
       FCP_RSP and FCP_XFER_RDY
   * - timeout
     - expires while an open exchange still waits for a frame
   * - drain
     - sends the head of the acceptance queue granule by granule, zero past
       the expected length or after a timeout, then the status record
   * - exchange table
     - frees a slot after its status has left and once neither placement
       nor the transmitter is inside a frame of it

The model checks these properties:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - ownership
     - a free slot is not in the drain queue and no frame of placement or
       the transmitter refers to it; no command owns two slots; late
       FCP_DATA, FCP_RSP and FCP_XFER_RDY are never accepted for another
       command
   * - data
     - every drained word that is not zero-filled holds data that this
       exchange's target sent for it; the status carries this exchange's
       FCP_RSP; write data reaching the target is this exchange's; a read
       drains exactly FCP_DL words, then its status, and its valid length
       never exceeds the landed words
   * - order
     - data and status leave in acceptance order, and each window in offset
       order
   * - deadlock
     - from every state a state is reachable in which every issued command
       has its status, and no state other than the final one is stuck

A message that the model does not expect in a state stops the run with an
error. Frames that the specification drops (a stale OX_ID, FCP_DATA for a
write, a second FCP_RSP) are dropped, and the data and FCP_RSP checks show
that they leave the exchange unchanged.

Pipeline model
--------------

The model (``model/murphi/pipeline.m``) contains one read window of four
words in two granules, the free-running four-slot schedule and every register
of the bank path. One rule is one ref_clk edge. A placement write is granted
in slot 0, goes through the request register and the register beside the
bank, and reaches the array at the third edge after its grant. A drain read is
granted in slot 2 and reaches the array in the same way. Its data comes back
through the capture and return registers. The transmit and staging slots are
always taken but touch other windows.

Placement holds one word until its slot comes, keeps per-frame counts for
each granule, and at EOF waits until the frame's last write has reached the
array. It then adds the counts if the CRC is good, or marks FRAME_ERROR. The
drain asks for a granule's words only once its count is full. The receive
FIFO may offer an entry or nothing in every cycle.

The model checks that the drain never reads a word before a good write of it
has reached the array, that a count never exceeds the granule's words, that a
count never exceeds the good words in the array (so a bad frame adds nothing),
and that the drain can always finish.

What the models leave out
-------------------------

* Repeated frames combined with slot reuse, and two network faults in one
  run, which ran past five minutes.
* Abort, which takes the timeout's path. An abort before FCP_CMND has left is
  not modelled.
* Rejected commands, FCP_RSP longer than 64 bytes, write bursts of more than
  one FCP_XFER_RDY, and FCP_DL other than four words for reads and two for
  writes.
* The counters (FRAMES_DROPPED, CRC_ERRORS, FRAMES_CUT), LENGTH_MISMATCH and
  the status flags other than through the data and RSP checks.
* Use counter wrap. With three commands the counter never wraps, while the
  chip's 13-bit counter wraps after 8,192 uses of a slot.
* BB_Credit, R_RDY and the link states. A link reset is modelled only as the
  loss of every frame in flight.
* Domain resets and the emulator port FIFOs.
* In the pipeline model, repeated and overlapping good frames, more than one
  bad frame, and a second window. The pipeline model keeps the drafted count
  per granule, because its subject is the timing of the commit, which is the
  same for landed bits.
* The timer expires only while an exchange waits for a frame, not after
  every frame has arrived.

Findings
--------

A granule count does not say which words have landed. A repeated frame that
covers part of a granule brings the count to the granule's size while
another word of it is still missing, and the drain then sends that word's
old contents. Nothing flags it unless the missing word arrives later. The
model found this in five steps (read of four words, the one-word frame at
offset 0 repeated, the drain sends granule 0 with word 1 never written). It
contradicts the rule that a drain read always returns landed data. The
exchange model therefore keeps a landed bit per word, and placement never
writes a word whose bit is set. A good frame that meets a landed word sets
FRAME_ERROR, and the drain waits for the landed bits below the expected
length. The case ``exchange-count-scoreboard`` keeps the drafted counts and
fails.

FCP_RSP is written to the command memory before its CRC is known. A repeated
copy with a bad CRC that arrives after a good FCP_RSP would overwrite the
stored payload while RSP_VALID stays set. Placement must drop every FCP_RSP of
an exchange once one has been stored (case ``exchange-rsp-overwrite``).

The use counter in OX_ID, the whole-OX_ID match, freeing a slot only after
placement and the transmitter are done with it, and adding counts only after
the frame's writes have reached the array are each needed. Each broken
variant below fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case (tests/cases/murphi)
     - Counterexample
   * - exchange-no-use-counter
     - a read times out before its FCP_RSP arrives, its slot is taken by
       the next read, and the late FCP_RSP is accepted by the new exchange
   * - exchange-count-scoreboard
     - a repeated one-word frame completes granule 0, and the drain sends
       word 1, which never landed
   * - exchange-free-under-placement
     - a read times out while placement is inside one of its frames, its
       status leaves, and the slot is freed under placement
   * - exchange-rsp-overwrite
     - a no-data read stores a good FCP_RSP, a repeated copy with a bad CRC
       overwrites it, and the status carries the bad payload
   * - pipeline-early-count
     - a one-word frame's count is added at its EOF while the word is still
       waiting for its bank slot, so the count covers a word not yet written

Decisions
---------

The models had to fix these points, which the specification states:

* Placement matches the whole OX_ID while the slot is open, also after a
  timeout, until the status has left. Frames of a timed-out exchange still
  land, and the drain has already zero-filled or will zero-fill their words.
* The expected length changes only at a good EOF of FCP_RSP.
* Words that the drain has sent before FCP_RSP lowers the expected length stay
  in the valid length, which can then exceed the expected length.
* The transmitter starts no FCP_DATA frame for an exchange that has timed out,
  and a pending FCP_XFER_RDY is cleared when the slot is taken again.
* Intake stages all write data of a command before it takes the next one.
* Counts may become visible at the edge at which the frame's last write
  reaches the array, because a drain read granted afterwards reaches the array
  at least three edges later.
