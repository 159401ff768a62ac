Map schedule
============

The map core reads the 32 link FIFOs in lockstep from the read point R,
writes each tower pair into its bank, and scans the finished slot for the
eight lanes. Every step runs at a fixed cycle after R, so the schedule below
holds for any map content, a fully dense one included. Cycles are counted as
t, the number of ``clk_alg`` cycles after the one in which ``read_start`` is
high (phase R).

Link reads
----------

==========================  ====================================================
t                           Step
==========================  ====================================================
0                           heads of all 32 FIFOs taken with ``read_start``
1                           head numbers checked against the expected number
2 + 3⌊n/2⌋ + (n mod 2)      tower n of every FIFO, n = 0 to 79 (last at 120)
126                         trailers taken
127                         link status word complete (``status_valid``)
==========================  ====================================================

The towers go at two pops in every three cycles, 80 towers in 120 cycles,
which matches the link side's one entry per 20 ns. ``event_number`` and
``write_slot`` step at the end of t = 0, so they describe the event being
read from t = 1 on.

A FIFO whose output is not a head at t = 0 has slipped. It is emptied until
t = 126, which bounds the discard at 126 entries per event, and its towers
are written as zero. A head that shows before t = 110 is emptied too. One
that shows from t = 110 (150 − FIFO_SPAN) on is kept, because it can be the
next head of a link whose heads arrive up to FIFO_SPAN cycles before R. That
head is then on time at the next R. A link that is too late or too early
for the window goes on slipping. A tower step that finds the FIFO empty or a
non-tower entry does not pop it, marks the link (underflow or incomplete)
and writes a zero tower.

Read point
----------

Head arrival
  The arrival A of a link is the phase at which its head first shows at the
  FIFO output. The receiver writes entry k (head 0, tower n at k = n + 1) 20k
  ns after its head. A write becomes visible 4 to 6 cycles later, 1 to 3 for
  the Gray pointer crossing and 3 for the FIFO's read stages (RAM output,
  code register, head of the read queue).

Underflow
  Entry k is visible before A + 1.5k + 2. The reader takes it at t_k, which
  is at least 1.5k for every tower, so R − A ≥ 1 is enough for every entry.
  The trailer is written 123 cycles after its head (two link cycles behind
  the pace) and is taken at t = 126, so it needs nothing more.

Overflow
  The FIFO holds 32 entries in block RAM, and at most four entries are outside
  it, in the RAM output, the code register and the read queue. Its
  registered full flag rises one word early and sees a freed word up to 40
  ns (3 cycles) late. A write that finds it full is dropped. Entry j can be
  written once entry j − 31 has left the RAM. That fetch comes one cycle
  after entry j − 35 is popped, because the FIFO judges a fetch from its
  occupancy of the cycle before. The pop comes at t ≤ 1.5(j − 35) + 0.5, the
  fetch one cycle later, its pointer edge one cycle after that, and the full
  flag 3 cycles later. Entry j is written at least at A − 6 + 1.5j. Hence
  R − A ≤ 41, and FIFO_SPAN is kept at 40 cycles, one cycle inside the
  bound. The earlier FIFO, with three entries outside the RAM and a fetch in
  the cycle of the pop, gave 40.5, and a probe of it with the window rule
  turned off, one link with six cycles of visibility delay and the full flag
  three cycles late overflowed at R − A = 42 and not at 41. The probe was
  not repeated for the read queue.

The rule
  Before the first R, and whenever R must move, the FIFOs are drained for
  one settling period and the arrivals are captured over one full period.
  While R is valid, a re-measurement notes the arrivals beside normal
  reading instead (specification, Re-measurement). Each aligned link with
  an arrival is then taken as a candidate, and the aligned links whose arrival
  lies in the circular window [A − W, A] are counted. The first candidate with
  the highest count wins. R is its arrival plus ``READ_MARGIN`` (M), modulo
  150, and the links in its window are the included links. The window is::

     W = FIFO_SPAN − 1 − M = 39 − M, which is 35 cycles (467 ns) at the reset margin

  The 1 covers the hold rule. If all arrivals lie within W of each other, the
  winner is the latest link, so R is the circular latest arrival plus M.
  W is far below half the period, so the circular order is never ambiguous.

Hold
  A new R within one cycle of the held value (difference 149, 0 or 1 modulo
  150) leaves the held value unchanged. This absorbs the 5 ns step of a
  restarted ``CLKDIVF`` and the synchronizer's one-cycle uncertainty. With
  the hold, R − A lies between M − 1 and M + 1 for the latest link, and the
  underflow bound needs M ≥ 2. The reset margin of 4 leaves two cycles. The
  realignment rule below (Hidden heads) needs M ≤ 20, which is the top of
  the margin's range.

The arrival spread that the sorter accepts, which the specification gives
under Link to algorithm crossing, is therefore W = 39 − M cycles.

Links outside the winner's window are excluded. They are marked bad in every
link status word, their FIFOs are still read in lockstep, and their towers
are written as read (usually zero).

Hidden heads
  While R is read, a head written before the previous trailer has been
  taken shows only after t = 126. A measurement beside the reads therefore
  sees an arrival from R + 1 to R + 127 (the band) both for a link whose
  heads come more than about 23 cycles before R and for a link out of step.
  The two cannot be told apart by their arrival, so the band is judged as
  follows:

  * A winner in the band makes the result unsure. While every included
    link is aligned, the full sequence measures again. While an included
    link is unaligned, the result is set aside as an earlier one is, and R,
    the included links and the reads stay. The winner is then a hidden
    head of the remaining links or a link out of step, and the link status
    words mark a link out of step as bad.
  * A link in the band that stayed aligned since the last measurement
    keeps its inclusion.
  * A link in the band that realigned since then and lies in the winner's
    window is included on trial. The next link status word decides. A
    clear bit keeps it, and a set bit (slip, wrong number, underflow,
    incomplete frame or CRC error) excludes it until the next measurement.

  A retained R and its reads are not touched by the trial. A realigned
  link whose heads show from t = 110 on is in step at the read after its
  first head, because a slipped FIFO keeps such a head. A realignment
  that moves the latest arrival by at most one cycle leaves it at most
  M + 2 cycles before R, which is outside the band for M ≤ 20, so such a
  realignment always keeps R and every read. This holds also when the
  realigned side held the latest heads and the other side's heads are
  hidden, because the result without the side is set aside.

Measurement sequence
--------------------

======================  =======================================================
State                   Action
======================  =======================================================
SETTLE                  FIFOs drained. Leaves at the end of a period once the
                        marker has been seen, reader and scan are idle and no
                        scan or frame pulse is pending.
CAPTURE                 FIFOs drained, first-visible phase of each head noted,
                        one full period.
EVALUATE                32 candidates and the winner's pass, 42 cycles.
LOAD                    R installed, phase targets follow one cycle later.
ALIGN                   FIFOs drained until the next R.
PRIME                   For one period each FIFO is emptied up to its own head,
                        which then waits. ``read_point_valid`` rises here, and
                        the first read is at the R that ends the period.
RUN                     Reads at every R.
======================  =======================================================

No single phase could end the draining, because an early head (up to 40
cycles before R) can arrive before the previous trailer of a late link
(about 25 cycles before R). PRIME therefore stops each FIFO at its own head.
A measurement takes three to six periods from the change that started it.

Before the first R, a change of any synchronized ``link_aligned`` bit,
``measure_request`` or a marker edge off phase 149 restarts the sequence from
SETTLE. Once R is valid, an alignment change or ``measure_request`` starts a
re-measurement beside normal reading, and only a result that moves R, an
unsure one while every included link is aligned (Hidden heads) or a marker
edge off phase 149 goes through SETTLE. A reset of ``clk_alg`` clears the
state and the valid bit, but R keeps its value, so the new measurement is
held when it lands within one cycle. If no link is aligned, EVALUATE finds
no candidate and the sequence starts again.

The expected event number is the event counter plus an offset. The offset is
measured at the first read after LOAD from the head of the winning link. When
more than half of the included links that showed a head disagree with the
expected number, the offset is measured again at the next read.

Writes
------

Tower n of pair j on side s lies at eta 20s + ⌊n/4⌋ and phi 4(j mod 8) + (n
mod 4). Pair j (EM) and pair j + 8 (hadronic) of one side give the two bytes
of one map word. With r = n mod 4, the 16 words of step n go to these banks:

======  ======================  ==============================
Side    phi                     bank (phi + 2s) mod 16
======  ======================  ==============================
0       r, 4+r, ..., 28+r       r, 4+r, 8+r, 12+r, each twice
1       r, 4+r, ..., 28+r       r+2, r+6, r+10, r+14, each twice
======  ======================  ==============================

Eight banks take two words each, one with phi below 16 and one with phi 16
and up, 20 words apart. Even steps use the even banks and odd steps the odd
ones, so a bank is hit at every second step: step n and n + 2, which the
lockstep pace puts exactly three cycles apart.

Queue bound
  A hit brings two words and the bank's write port takes one per cycle. The
  first is written in the next cycle and the second waits one cycle in the
  group's sequence register. Both are gone two cycles after the hit and the next hit comes
  three cycles after it, so at most one word ever waits and one cycle is
  spare. The bound does not depend on the map content. A second hit while a
  word waits is an overflow, which ``write_overflow`` reports and the
  testbenches treat as a failure. Sending the even steps back to back (one
  bank hit per cycle) breaks the bound, and ``tb_map_writer`` shows it.

Timing
  Tower n is popped at t_n, registered at t_n + 1, encoded and staged at
  t_n + 2, and its two words are written at t_n + 3 and t_n + 4. The first
  write is at t = 5 and the last at t = 124.

Scan
----

``scan_issue`` is at t = 122 (SCAN_OFFSET − SCAN_LEAD = 130 − 8) and
``scan_start`` at t = 130. Each column is read in two cycles, the first read
and the second. Every copy reads eight of the column's 32 towers, four in
each read, and every tower is read exactly once.

==========================  ==========================================
Item                        Cycle
==========================  ==========================================
column e ≤ 7, first read    t = 125 + 2(e − 2)
column e ≥ 8, first read    t = 137 + 4(e − 8)
second read                 one cycle after the first
block output                read cycle + 1
bank select registered      read cycle + 2
decoder output registered   read cycle + 3
column register             second read + 4, both reads together
``column_valid``            t = 130 + 2(e − 2) for e ≤ 7,
                            t = 142 + 4(e − 8) for e ≥ 8
==========================  ==========================================

All eight lanes get the column in the same cycle, the cycle of
``column_valid``. Columns 2 to 7 come every two cycles from ``scan_start``
and columns 8 to 37 every four from cycle 12, the last at t = 258, and the
scan occupies 136 cycles. The towers of the first read wait one cycle after
their decoder, so that the column register takes all 32 at once. Lane k takes
phi 4k − 2 to 4k + 6 (mod 32) from that register.

Decoder j of copy c takes one phi in each read:

=====  ===================  ===================
Copy   First read, j = 0-3  Second read, j = 0-3
=====  ===================  ===================
0      3, 0, 2, 4           21, 16, 18, 20
1      11, 9, 8, 10         29, 25, 24, 26
2      19, 1, 6, 7          5, 17, 22, 23
3      27, 12, 14, 15       13, 28, 30, 31
=====  ===================  ===================

The phi x of a read comes from bank (x + 2s) mod 16 of the copy, at address
128 slot + 40s + 20(x ≥ 16) + (eta mod 20). Decoders 1 to 3 read x and x + 16,
which lie in one bank, so they choose between two banks by side. Decoder 0
reads x and x + 18, two banks apart, and chooses among three. The four phi of
a read fall in four different banks for either side, so a copy never sees two
reads of one block in a cycle. Copy c reads seven of its sixteen blocks, 28
in all, and the other 36 blocks are written but never read.

Slot separation
---------------

The slot counter steps at every R, so events k and k + 1 use different
slots. The writes of event k run from t = 5 to 124 in slot(k), and its scan
reads slot(k) from t = 125 to 254. The writes of event k + 1 run from t =
155 to 274 in slot(k + 1), and those of k + 2 start at t = 305. A read and a
write of one block in one cycle are therefore always in different slots, and
``ram_sdp`` never sees a read of the word being written. The last write of a
slot comes one cycle before its first read.

The simulation check in ``map_banks`` flags any cycle in which a block is
written and read in the same slot, and ``tb_map_core`` measures the gap from
the last write of a slot to its next read. Every passing test shows a gap of
1 cycle and no same-slot cycle. A planted fault that scans the slot being
written is caught by both.

SETTLE waits until no scan or frame pulse is pending and the scan reader is
idle, so a new R never brings writes into a slot that is still being
scanned.

Event pulses
------------

``scan_start`` comes at R + 130 and ``frame_start`` at R + OUTPUT_OFFSET
(300 by default, set by the top level). Each read event enters a history
that shifts at every R, and a pulse fires only for an event that was read.
The labels (``scan_slot``, ``scan_event``, ``scan_link_status``,
``frame_event``) change with their pulse and hold until the next one.
