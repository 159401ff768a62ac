Error behaviour
===============

The sorter never stops the event stream for an error. Towers of a bad link
still flow into the map, objects are still sorted and sent, and the error is
carried to the host in three ways: a counter in ``clk_hk``, a bit of the
32-bit link status word of the event, and the ``link_ok`` quality bit of
every object whose 6×6 towers touch a bad link. Counters saturate and are
cleared by a write. An error spoils at most the event it occurs in, except
where the table says otherwise.

Link and FIFO errors
--------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 26 24

   * - Error
     - Counted
     - Flagged
     - This event
     - Next event
   * - CRC error
     - ``CRC_ERRORS`` of the link
     - link status bit, ``link_ok`` cleared on objects over the link
     - The towers are already written and are used as received.
     - Checked afresh.
   * - event number mismatch
     - ``EVENT_MISMATCH`` of the link
     - link status bit, ``link_ok``
     - The towers are written to the slot of the local counter, never to a
       slot taken from the frame.
     - Checked afresh. When most links disagree at once, the upstream
       numbering has moved, and the offset is measured again.
   * - truncated frame (alignment lost or a reset mid-frame)
     - ``CRC_ERRORS`` when a trailer arrives with a bad CRC, otherwise none
     - link status bit (trailer with the complete bit clear, a tower where
       the trailer belongs, or an empty FIFO)
     - Missing towers are written as zero.
     - The link realigns by itself and writes nothing until aligned, so it
       stays flagged for every event of the realignment.
   * - FIFO slip (no head at R)
     - ``FIFO_SLIPS``, once per event
     - link status bit, ``link_ok``
     - The link is emptied for the rest of the read window and its towers
       are written as zero.
     - The next head is on time unless the arrival spread exceeds its limit
       in the sizes and margins (Link FIFO and read point), in which case
       every event slips.
   * - FIFO underflow (empty at a tower or trailer read)
     - none
     - link status bit, ``link_ok``
     - The tower is written as zero and the FIFO is not popped.
     - The reader resynchronizes on the next head.
   * - FIFO overflow
     - as a slip
     - as a slip
     - There is no full flag. The overwritten head shows as a slip at R.
     - As for a slip.

A link that is not aligned writes nothing, and is flagged bad in every event
until it is aligned. Its towers are written as zero, so that every map slot
is fully rewritten whatever the links do and no tower of an older event is
ever read again.

Memory errors
-------------

All block RAM words carry the (36,29) SECDED code of the specification. A
single-bit error is corrected on every read. A double-bit error is counted
and the data bits pass unchanged. The scrubber writes back a corrected word,
and leaves a word with a double-bit error untouched so that it stays
detectable.

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - RAM group
     - Counted
     - Double-bit error in this event
     - Later events
   * - map banks
     - ``MAP_CORRECTED``, ``MAP_UNCORRECTABLE``, per read, so a word read by
       both lanes of its copy counts twice
     - The tower enters the lane as read. No object bit shows it.
     - The slot is rewritten three events later, which removes the upset.
   * - coefficient RAMs
     - ``COEFF_CORRECTED``, ``COEFF_UNCORRECTABLE``, for calibration and
       scrub reads of both banks, every unit that reports in a cycle.
       ``SCRUB_COEFF_FIXED`` once per word written back,
       ``SCRUB_COEFF_ERRORS`` once per pass for a double-bit word
     - The tower is calibrated with the entry as read. No link status bit
       shows it.
     - A single-bit error is written back in the scrub pass that reads it
       (at most 8.7 ms), or in the next pass when no write window came
       within 2.56 µs. A double-bit error is never written back, persists in
       every event until the host rewrites the entry, and a host read shows
       it in bit 31.
   * - link FIFOs
     - ``FIFO_CORRECTED``, ``FIFO_UNCORRECTABLE``, per entry read, every
       link that reports in a cycle
     - The entry is used as read.
     - Every entry is rewritten by the next frame.
   * - lane lists and ROI rings
     - ``LIST_CORRECTED``, ``LIST_UNCORRECTABLE``, per read
     - The word is used as read.
     - Rewritten in the next event.
   * - readout buffer
     - ``READOUT_CORRECTED``, ``READOUT_UNCORRECTABLE`` for MAC reads,
       ``SCRUB_BUFFER_FIXED``, ``SCRUB_BUFFER_ERRORS`` for the scrubber,
       reached through the register extension bus
     - The word is sent as read.
     - A single-bit error is written back within one scrub period. The slot
       is rewritten when it is next used.

An upset in a triplicated control register is repaired at the next clock
edge by the vote and is not counted.

Readout errors
--------------

When a frame starts and no readout slot is free, the event is not stored and
is counted. An accept for that event sends no packet, so the host sees a gap
in the event numbers of the packets. The next event is stored as soon as a
slot is free. Busy rises earlier, when the free slots fall below their set
level, so this case means that the upstream ignored busy or that the level is
too low. The event is counted in ``READOUT_DROPS`` and the level is
``BUSY_LEVEL``, both held by the readout and reached through the register
extension bus.

Host errors
-----------

Illegal configuration commit
  A commit is refused in the cases that the interface specification lists
  under Commit, among them a commit while another is pending and thresholds
  out of order. ``COMMIT_STATUS`` bit 1 is set, nothing is counted, and every
  domain keeps its active set, so the next event sees no change. The shadow
  registers keep what the host wrote, so the host can correct them and
  commit again.

SPI transfer of the wrong length
  A transfer that ends after any number of bits other than 56 changes
  nothing and adds one to ``SPI_ERRORS``. This applies to reads as well,
  although a read has no effect to undo. The next transfer starts afresh at
  the falling edge of ``spi_cs_n``. A transfer that begins while ``clk_hk``
  is in reset is ignored and not counted.

Clock loss
----------

Busy is driven from ``clk_hk`` and rises within 2.06 µs of a missing clock,
as derived in the sizes and margins (Busy and recovery). No clock loss has a
counter of its own, and the ``STATUS`` register shows only the present state.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Clock lost
     - Flagged
     - What follows
   * - reference
     - ``STATUS`` bits 0, 3, 5 and 8 clear, busy
     - The algorithm domain is held in reset. The output pairs send no
       frame. The readout releases every slot that awaits a decision, and
       accepted events already queued are still sent. When the reference
       returns, the PLL locks, ``clk_alg`` is stepped to its phase, the read
       point is measured again and objects resume at the same latency.
   * - one forwarded clock
     - ``STATUS`` bit 1 or 2 and bit 6 clear, busy, the side's 16 link
       status bits in every event
     - That side's link domain is held in reset and its links write
       nothing. The other side's objects are still sent, and objects near
       the dead side carry ``link_ok`` clear. Coefficient RAMs stay
       scrubbed and writable through port B. When the clock returns, the
       side realigns by itself.
   * - ``clk_eth`` (URC PLL unlocked)
     - ``STATUS`` bit 4 clear, busy
     - The readout domain is held in reset, a packet in flight is cut short
       and every slot is freed. Objects are not affected.
   * - ``clk_hk`` (oscillator)
     - nothing
     - Not detected. Registers, SPI, busy and ``clk_eth`` stop, and busy
       holds its last level. The requirements ask for busy only on a loss
       of the reference or a forwarded clock.

Open points
-----------

* An accept latency outside 2 to 8 is not refused by the commit, and its
  effect is not defined.
* A FIFO underflow, an incomplete frame and a clock loss have no counter.
* A register read in the extension ranges whose owner does not answer
  within 32 ``clk_hk`` cycles returns all ones, which some counters can
  also hold.
* A double-bit error in a map or coefficient word reaches no object or link
  status bit, and a coefficient double-bit error persists until the host
  rewrites the entry.
