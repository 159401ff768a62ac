Unit interfaces
===============

These are the signals between the units of the sorter. Widths and timing here
are binding on both sides of each interface.

Clock domains
-------------

============  ========  ======================================================
Clock         Rate      Units
============  ========  ======================================================
clk_link_l/r  100 MHz   link receivers, calibration port A, FIFO write side
clk_alg       75 MHz    FIFO read side, event control, map, lanes, merge,
                        output framer
clk_hk        50 MHz    SPI, registers, coefficient port B, monitors
clk_eth       125 MHz   readout buffer, slot control, buffer scrubber, MAC
============  ========  ======================================================

Every domain has its own synchronous reset, asserted asynchronously and
released synchronously by ``reset_sync``.

Pads to link receiver
---------------------

``link_pad`` gives ``nibble[3:0]`` on ``clk_link`` per pair, ``nibble[0]``
the earliest bit. The receiver drives the pad's ``DELAYF`` through
``delay_load_n``, ``delay_move`` and ``delay_direction`` and reads
``delay_cflag``. Bit slip is done in fabric.

Link FIFO
---------

``link_fifo`` is an 18-bit FIFO in one DP16KD block, with Gray pointers and
SECDED on the stored code.

=================  =====  ====================================================
Signal             Side   Meaning
=================  =====  ====================================================
write_enable       link   push ``write_data``
write_data[17:0]   link   entry as in the specification
read_enable        alg    pop the entry at the output
read_data[17:0]    alg    entry at the read pointer (first-word fall-through)
empty              alg    no entry at the output
=================  =====  ====================================================

Both resets enter the FIFO. Either one resets both pointers, each released
synchronously in its own domain.

Coefficient host port
---------------------

The register file reaches the 32 coefficient RAMs on ``clk_hk`` through one
shared request bus. A request is held until ``coeff_done``.

===================  ====================================================
Signal               Meaning
===================  ====================================================
coeff_request        request pending
coeff_write          1 write, 0 read
coeff_unit[4:0]      unit 16s + j
coeff_bank           physical bank 0 or 1
coeff_tower[6:0]     tower 0 to 79
coeff_write_data     29-bit entry, check bits added by the unit
coeff_read_data      29-bit corrected entry
coeff_corrected      single-bit error corrected on read
coeff_uncorrectable  double-bit error seen on read
coeff_done           one ``clk_hk`` pulse at completion
===================  ====================================================

Physical RAM address: ``{1'b0, bank, tower[6:0], half}``. Half 0 holds code
bits 17:0 and half 1 bits 35:18. Both banks power up holding pedestal 0 and
gain 128 in every entry.

Coefficient bank selection
  The register file drives ``coeff_bank_new``, ``coeff_target[15:0]`` and
  ``coeff_pending`` on ``clk_hk``. They change only at a commit and are then
  stable for at least three events. Each link synchronizes them bit by bit.
  For a frame with event number n the active bank is ``coeff_bank_new`` when
  ``coeff_pending`` is low or ``(n - coeff_target) mod 2^16 < 2^15``, and the
  other bank otherwise.

Event control
-------------

The event control in the algorithm domain drives:

===================  ====================================================
Signal               Meaning
===================  ====================================================
phase[7:0]           0 to 149, held to the event marker
read_point[7:0]      R
read_point_valid     R measured
read_start           pulse at phase R
event_number[15:0]   expected frame number of the event being read
readout_numbering    for the readout sides: bit 17 high while the offset
                     waits (held a cycle longer), bit 16 high while a
                     number is known, bits 15:0 the number of the event
                     read last
write_slot[1:0]      slot written by the event being read
scan_start           pulse at the first cycle of a scan
scan_slot[1:0]       slot being scanned
scan_event[15:0]     event number of the scan
scan_link_status     32-bit link status word of the scanned event
frame_start          pulse at phase (R + OUTPUT_OFFSET) mod 150
frame_event[15:0]    event number of the frame starting
===================  ====================================================

Column stream
-------------

Each lane k receives one column per read, in the same cycle for all eight
lanes.

===================  ====================================================
Signal               Meaning
===================  ====================================================
column_valid         column present this cycle
column_eta[5:0]      tower eta, 2 to 37 in order
column_towers        9 × 21 bits, tower i at bits 21i+20:21i is phi
                     4k-2+i mod 32 as {saturated, hadronic[9:0], em[9:0]}
===================  ====================================================

Columns 2 to 7 arrive every 2 cycles from ``scan_start`` (cycles 0 to 10),
and columns 8 to 37 every 4 cycles from cycle 12. A scan is 136 cycles.

Lane configuration
------------------

``alg_config`` latches the set to use at each ``scan_start`` and holds it
through the scan: ``threshold[7][12]``, ``ring_fraction[3][10]``,
``had_fraction[3][10]``. A set whose target event has been reached by
``scan_event`` replaces the previous set at that ``scan_start``.

Lane lists to merge
-------------------

Each lane keeps a sorted list of its best 16 objects per event, double
buffered.

===================  ====================================================
Signal               Meaning
===================  ====================================================
lists_ready          pulse when the lists of one event are complete
lists_event[15:0]    their event number
list_head[k][31:0]   best remaining object word of lane k, zero when none
list_pop[k]          advance lane k's list, head valid again next cycle
===================  ====================================================

The merge pops one object every 2 cycles, 16 in all, into the output framer.

Raw tower tap
-------------

Each ``link_side`` passes its receivers' frame stream to the readout on
``clk_link``, before calibration. Pair j of the side drives bit j (or the
field at ``[w j + w - 1 : w j]``) of each bus.

======================  ======================================================
Signal                  Meaning
======================  ======================================================
raw_frame_start[j]      pulse at a frame head of an aligned link
raw_event[16 j +: 16]   frame event number, valid with ``raw_frame_start``,
                        checked by the link side bench and not connected at
                        the top, since the readout numbers events itself
raw_valid[j]            tower byte present, tower n 2 + 2n cycles after the
                        head
raw_tower[8 j +: 8]     raw tower byte, valid with ``raw_valid``
======================  ======================================================

Coefficient scrub port
----------------------

Each ``link_side`` brings its ``coeff_sequencer`` scrub port out on
``clk_hk``. The scrubber drives both sides and owns one request at a time.

======================  ======================================================
Signal                  Meaning
======================  ======================================================
scrub_request           request pending, held until ``scrub_done``
scrub_unit[15:0]        one-hot unit of the side, held with the request
scrub_write             1 write both halves, 0 read both halves
scrub_bank              physical bank
scrub_tower[6:0]        entry 0 to 127 of the bank
scrub_write_code[35:0]  codeword to write
scrub_done              one pulse at completion; for a read the codeword is
                        on ``coeff_read_code`` in that cycle
coeff_quiet[j]          ``clk_link``, high from link cycle 178 to 199 of
                        each frame of unit j (no port A read then)
bank_in_use[j]          ``clk_link``, the physical bank unit j reads
======================  ======================================================

The sequencer serves the second half of a host write first, then a new host
write, then the scrubber. The scrubber watches ``unit_request``,
``unit_write``, ``unit_bank`` and ``unit_tower`` of the host bus to cancel
the scrub of an entry that the host writes.

Readout
-------

``readout`` holds the column FIFOs, the slot controller, the buffer and its
scrubber on ``clk_eth``, and the decision sender on ``clk_alg``.

======================  ========  ============================================
Signal                  Domain    Meaning
======================  ========  ============================================
raw taps of both sides  link      as above, with each side's reset
accept                  pin       accept input, synchronized inside
frame_start             alg       output frame start of the framer
frame_event[15:0]       alg       its event number
numbering[17:0]         alg       ``readout_numbering`` of event control
scan_start              alg       with ``scan_event`` and
                                  ``scan_link_status``, the status word of
                                  each event
staged_accept_latency   hk        with ``target_event`` and
                                  ``config_pending``, the commit of a new
                                  latency
latency_settled         alg       low from the frame of the commit's target
                                  event T until the decision of event T - 1
                                  has left
readout_busy            hk        free slots at or below the busy level
======================  ========  ============================================

Readout to MAC
--------------

The MAC takes accepted slots from the head of the queue and reads their
words through port B of the buffer, on ``clk_eth``.

======================  ======================================================
Signal                  Meaning
======================  ======================================================
queue_valid             a slot waits at the head of the MAC queue
queue_slot[4:0]         its slot
queue_event[15:0]       its event number
queue_missing[7:0]      bit 4s + k, column k of side s was not stored
queue_status[31:0]      link status word from the decision
queue_take              MAC pulse, the head becomes ``SENDING`` and leaves
                        the queue; the fields above are taken in this cycle
send_done               MAC pulse, the slot being sent is freed
word_read               MAC pulse, at most one every two cycles
word_slot[4:0]          slot to read
word_column[2:0]        column 4s + k
word_index[7:0]         word 0 to 159 of the column's share of the event
word_valid              exactly six cycles after ``word_read``
word_data[15:0]         ``{em, hadronic}`` raw bytes, corrected
word_error              double-bit error in that word
======================  ======================================================

Column k of side s stores pairs 2k and 2k+1 of the side. Tower n of pair p
(EM on pair p, hadronic on pair p + 8) is word ``2n + (p - 2k)``.

Register extension bus
----------------------

The register file forwards every access to addresses 0x0030 to 0x003F and
0x00B0 to 0x00FF on ``clk_hk``. A responder that owns the address answers a
read with ``ext_read_valid`` within 32 cycles. A read that gets no answer in
that time returns all ones.

======================  ======================================================
Signal                  Meaning
======================  ======================================================
ext_request             one pulse per access
ext_write               1 write, 0 read
ext_address[14:0]       register address
ext_write_data[31:0]    write data
ext_read_valid          pulse with the read data
ext_read_data[31:0]     read data
======================  ======================================================
