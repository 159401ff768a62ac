Electron/photon sorter specification
====================================

The sorter takes a 40×32 tower map every 2 µs over 32 LVDS links, subtracts
pedestals and applies gains, stores the map in SECDED-protected block RAM and
runs the 2,1,1 sliding window of "Implementation of the Sliding Windows
algorithms run in the TABs" over the 992 candidate positions in eight lanes.
The best 16 isolated maxima leave on a five-pair LVDS port at a fixed latency.
Raw maps of accepted events leave over RGMII. An SPI register port controls
everything. The registers, ports and SPI protocol are in the interface
specification. Pins and clocks are in the pin and clock plan.

We number towers by eta (0 to 39) and phi (0 to 31). An ROI is named by its
lower-left tower, so ROI (eta, phi) covers towers eta and eta+1 at phi and
phi+1 (mod 32).

Link frame
----------

Each link runs at 400 Mb/s and sends one 800-bit frame per event. The link
clock is 100 MHz, so a frame is 200 link cycles of 4 bits. Bit 4k of the frame
is the earliest bit of link cycle k. Fields are sent most significant bit
first.

======  ======  ==============================================================
Bits    Width   Field
======  ======  ==============================================================
0       32      sync word ``32'hF628_1D3B``
32      16      event number
48      640     towers 0 to 79, one byte each
688     16      CRC
704     96      padding, all zero
======  ======  ==============================================================

The CRC is CRC-16-CCITT (polynomial ``0x1021``, initial value ``0xFFFF``, no
reflection, no final XOR) over bits 32 to 687, most significant bit first.
Tower n occupies link cycles 12+2n and 13+2n. The CRC takes cycles 172 to 175
and the padding cycles 176 to 199.

Pair map
  Pair j of side s (s = 0 left, 1 right) carries the EM map for j < 8 and the
  hadronic map for j ≥ 8. Tower n of the pair lies at eta = 20s + n div 4 and
  phi = 4(j mod 8) + n mod 4. A tower's EM and hadronic bytes therefore arrive
  on pairs j and j+8 of one side at the same frame position.

We read "80 towers per pair" as 80 towers of one 8-bit map. That is 640 bits
and fits the 800-bit frame, and 32 pairs then carry 2 maps × 1,280 towers
exactly. Reading it as 40 towers carrying both bytes would need 64 pairs.

Calibration
-----------

Every link has its own calibration unit in its link clock domain. A
coefficient entry holds 29 data bits under SECDED.

======  ======  ==============================================================
Bits    Width   Field
======  ======  ==============================================================
7:0     8       pedestal (ADC counts)
17:8    10      gain, unsigned, 7 fraction bits (128 is unity)
28:18   11      reserved for the dead-tower mask and correction, write zero
======  ======  ==============================================================

The calibrated energy of a tower with raw byte ``raw`` is::

   E = min(1023, (max(0, raw - pedestal) * gain) >> 7)

The tower is flagged saturated when ``raw`` is 255 or the ``min`` clips.

Link to algorithm crossing
--------------------------

Each link writes an 18-bit entry per item into its own FIFO, one DP16KD in
512×36 pseudo dual-port mode with the write port on the link clock and the
read port on ``clk_alg``. Each entry is stored as its SECDED codeword and
corrected on read. The pointers are Gray coded and triplicated, and the FIFO
holds 35 entries at the link's write rate (36 when written in every cycle).
The algorithm domain reads all 32 FIFOs in lockstep.

========  ===========  =======================================================
Entry     Bits 17:16   Bits 15:0
========  ===========  =======================================================
head      ``2'b10``    frame event number
tower     ``2'b00``    bit 10 saturated, bits 9:0 calibrated energy
trailer   ``2'b01``    bit 0 CRC good, bit 1 frame complete, others zero
========  ===========  =======================================================

A frame gives one head, 80 towers and one trailer, in that order. A link that
is not aligned writes nothing. A reset of either side of a FIFO resets both
pointers.

The heads of all 32 links must become visible within 39 − ``READ_MARGIN``
``clk_alg`` cycles of each other (35 cycles, 467 ns, at the reset margin of
4). This is the accepted arrival spread, and the map schedule derives it
(Read point). ``READ_MARGIN`` must lie from 2 to 20 (Re-measurement). A
link outside the spread is excluded from the read point, marked bad in every
event and still read in lockstep.

Algorithm timeline
------------------

The algorithm clock ``clk_alg`` runs at 75 MHz, so an event lasts 150 cycles.
A phase counter counts 0 to 149 and is held to the synchronized event marker.
All times below are phases of that counter, modulo 150.

* The read point R is the phase at which the reader takes the head entries of
  all 32 FIFOs. It is set from the latest head arrival of the 32 links plus a
  margin, after every alignment, and is held when a new measurement differs
  from the held value by at most one cycle. While R is valid, a new
  measurement runs beside normal reading (see Re-measurement below).
* From R the reader takes one tower from every FIFO every 1.5 cycles on
  average (the lockstep pace of 80 towers in 120 cycles), then the trailers.
* The map writer pairs each EM byte with its hadronic byte, encodes the map
  word and writes it into its bank.
* The scan of an event starts a fixed number of cycles after R, once every
  write of that event is done, and lasts 136 cycles.
* The output frame of the event starts a fixed number of cycles L after R.

Latency
  The scan starts 130 cycles after R and the lane lists are complete 148
  cycles after that. The output frame starts 300 cycles after R
  (``OUTPUT_OFFSET``), which leaves 20 cycles in hand behind the merge, and
  its first object word follows the header by two cycles. R follows the
  latest link's head by ``READ_MARGIN`` cycles plus the crossing, so the
  first object bit leaves a fixed number of ``clk_alg`` cycles after the
  cycle in which the latest link's last tower is taken into ``clk_alg``.
  Within one alignment the latency is constant. A realignment that moves the
  latest arrival by at most one cycle keeps R and sends every frame at the
  same latency (see Re-measurement for the margin this needs), and a larger
  move changes the latency by whole cycles. The latency must not
  exceed 3 µs from the last tower bit at the input pins to the first object
  bit at the output pins.
  The top-level cases measure 2,695 to 2,708 ns, depending on where the
  frames fall in the ``clk_alg`` cycle (verification plan, results).

Re-measurement
  R is measured again whenever a synchronized ``link_aligned`` bit changes or
  ``measure_request`` is set, and for the retrial of excluded links (below).
  While R is valid, that measurement runs beside normal operation. Every
  event is still read at the held R and gets its
  output frame at the unchanged latency, nothing is drained, and
  ``read_point_valid`` (STATUS bit 8) stays set. A link that is not aligned,
  or whose head is not at R, is marked bad in the link status word of each
  event, as at any other time. When the measurement ends, its result is
  treated as follows.

  * A result within one cycle of R keeps R. The included links and the
    reference link are taken from the new result, and the event number
    offset is not measured again.
  * While any included link is unaligned, a result more than one cycle
    earlier than R is set aside, and so is an unsure result (see below). R
    and the included links stay, so that the loss of the side with the
    latest heads does not move the latency, also when the other side's heads
    are hidden. A link out of step is marked bad in the link status words
    meanwhile. The link's return starts another measurement.
  * Any other result moves R.

  While R is read, a head written before the previous frame's trailers are
  taken (126 cycles after R) only shows after them. An arrival from R + 1 to
  R + 127 therefore comes from a hidden head or from a link out of step, and
  the two cannot be told apart by the arrival. A link whose head the
  measurement did not see arrive counts as one there, because a head kept
  after a slip can stay visible through the whole capture.

  * When the winning arrival of the window rule (map schedule, Read point)
    lies there, the result is unsure. Unless it is set aside as above, R is
    treated as moved and the full sequence measures again.
  * A link there that stayed aligned since the last measurement keeps its
    inclusion, unless a trial has excluded it since.
  * An aligned link there that realigned since the last measurement, or
    that a trial has excluded since, is included on trial when R is kept.
    Its bit in the next link status word decides, and it is included for
    that word, so the bit shows its own head and frame. A clear bit keeps it
    included, and a set bit excludes it until the next measurement, which
    tries it again. A link that is not aligned is not tried. R, the reads
    and the frames are not affected by the trial.

  A link that stays aligned after a failed trial gives no alignment change,
  so the design starts the next measurement itself. In normal reading, while
  an aligned link has realigned or been excluded by a trial since the last
  measurement that kept or moved R, R is measured again at every eighth read
  point. No measurement that is under way is restarted for this. A link
  whose frames come right is therefore included again within 12 event
  periods (24 µs) of its first good frame, with no host action. A link that
  fails every trial is included for about one link status word in ten, and
  its bit is set in that word as well. An unaligned or dead link starts no
  retrial.

  A link that has slipped is emptied until the trailers are taken, except
  for a head that shows 110 cycles or more after R (150 − FIFO_SPAN), which
  is kept. A link whose heads arrive up to FIFO_SPAN cycles before R is
  therefore in step again at the read after its first head. With
  ``READ_MARGIN`` at most 20 cycles, a realignment that moves the latest
  arrival by at most one cycle leaves it outside R + 1 to R + 127, so it
  keeps R and every frame. A larger margin could let such a realignment be
  unsure and lose the frames of the full sequence, which is why the margin's
  range ends at 20.

  When R moves, reading stops at once and the full sequence drains the
  FIFOs, measures again and installs the new R, which is still held if it
  lands within one cycle of the old one. The host and the output see the
  following.

  * Every event read before the decision gets its frame at the old latency.
  * The events whose read point falls between the decision and the first
    read at the new R are never read and get no frame. Their numbers are
    missing from the frame headers that follow. The full sequence waits for
    the last frame at the old R, captures for one period, evaluates and
    loads, and primes for one more period, so the first read at the new R
    comes four to six periods after the last read at the old one. The map
    bench loses four events when R moves from 77 to 82 and five when it
    moves from 2 to 4.
  * From the decision to the first read at the new R, ``read_point_valid``
    is low, so STATUS bit 8 is clear and busy is high. READ_POINT holds the
    new R once bit 8 is set again. The latency then differs from the old
    one by the move of R, or not at all if the full sequence held R.

  A measurement that starts without a valid R (after power-up or a
  ``clk_alg`` reset) and a marker edge off phase 149 always take the full
  sequence.

Event number and slots
  The algorithm domain counts events with a triplicated counter that steps
  at every read point, read or not, by the number of event periods since the
  previous one, so the events skipped by a move of R keep their numbers. The
  expected frame event number is that count plus an offset measured at the
  first read after a ``clk_alg`` reset or a marker edge off phase 149, and
  again when most links disagree. A map slot (0, 1 or 2) comes from a triplicated modulo-3
  counter stepped at R, never from frame data. The readout sides number
  their events from the same count, and from the reference link's number
  while the offset waits after most links disagreed, never from their own
  frames (readout note, Event number).

Map word and banks
------------------

A map word holds one tower in 29 data bits under SECDED: bits 9:0 EM energy,
bits 19:10 hadronic energy, bit 20 saturated (either byte), bits 28:21 zero.

The map has 16 banks of four identical 512-word copies. The four copies of
a bank are written together. A copy stores code bits 26:0, because bits
35:27 of the code are zero for every map word (data bits 28:21 are zero).
The scan reads 28 of the 64 copies, and synthesis drops the 36 that are
never read, so the device holds 28 map blocks. The requirements describe
the map as 16 banks times four read copies. The design keeps that write
structure, but reads each tower of a column once, so fewer copies are
read.

=============  ==============================================================
Item           Rule
=============  ==============================================================
bank           ``(phi + 2s) mod 16`` where s is the side (eta ≥ 20)
word in slot   ``40(eta ≥ 20) + 20(phi ≥ 16) + (eta mod 20)``, 0 to 79
address        ``128 slot + word``
=============  ==============================================================

Scrubbing
  Every coefficient RAM and readout buffer word is scrubbed, as the scrub
  protocol describes. The map banks, the link FIFO blocks and the lane lists
  are not. Their ports run only on ``clk_alg`` and the link clocks, which
  stop when the reference or a forwarded clock is lost, so no scrubber could
  reach them then. While those clocks run, traffic rewrites them faster than
  a scrubber would: a map slot is rewritten by every third event before it
  is read again, a FIFO word is rewritten every frame and read at most 640 ns
  after its write, and every list word that is read was written in the event
  that reads it. A single upset is therefore met by the SECDED correction of
  the next read and never outlives its data. While the clock is missing
  their words are neither rewritten nor read, so the 10 ms scrub interval of
  the requirements is not met for them for as long as the outage lasts. They
  then hold no live data, and every word is rewritten before it is next read.
  The distributed RAMs (the eye-scan records, the readout tower files, the
  decision RAMs and the slot data) have no scrubber either. Each is coded,
  corrected when read and rewritten by its own traffic while it holds live
  data (Sizes and margins, Scrubbing).

Lane k (0 to 7) owns the candidates at phi 4k to 4k+3 and takes the nine
towers at phi 4k-2 to 4k+6 (mod 32) of each column. The scan reads every
tower of a column once, in two cycles, eight from each of four copies (Map
schedule, Scan), into one column register that all lanes share.

SECDED code
-----------

All block RAM words use one (36,29) code: 29 data bits, six Hamming check
bits and an overall parity bit. The encoder and decoder are in
``rtl/secded.v``. A single-bit error in any of the 36 bits is corrected. A
double-bit error is detected and flagged, and the decoder then passes the
data bits unchanged.

Sliding window
--------------

ROI energy ``E(eta, phi)`` is the EM sum of the 2×2 towers of the ROI (12
bits). ROIs exist for eta 2 to 36 and candidates (local maxima) for eta 4 to
34 at every phi, which is 31 × 32 = 992 positions. Towers at eta 0, 1, 38 and
39 are never used.

Comparison pattern
  The candidate at ROI x is compared with the 24 ROIs n at offsets (dη, dφ)
  in [-2, 2]² other than (0, 0), with phi taken modulo 32. x must satisfy
  ``E(x) > E(n)`` when ``dφ < 0`` or when ``dφ = 0`` and ``dη < 0``, and
  ``E(x) >= E(n)`` otherwise. A comparison against an ROI at eta 2, 3, 35 or
  36 is always ``>=``, because such an ROI can never be a maximum itself.

The pattern is used unchanged across the seam between phi 31 and phi 0. A
plateau of equal ROIs is thereby won by its first member in phi order, and a
plateau that crosses the seam without closing still gives exactly one
maximum.

Ring election
  A plateau that closes around phi has no first member and would give no
  maximum. The candidate at phi 0 is therefore also a maximum when both of
  these hold:

  * it satisfies the pattern with the strict comparisons at dφ = -1 and
    dφ = -2 relaxed to ``>=``, and
  * its row closes: for every phi, ``E(eta, phi) = E(x)`` or
    ``E(eta, phi+1) = E(x)``.

  Such an object carries the ring flag. A closed plateau whose member at
  phi 0 has a higher neighbour, or which zig-zags between eta rows, still
  gives no maximum. This is a known limit.

Candidate
  A maximum with code ≥ 1 becomes a candidate object. A maximum with code 0
  is dropped.

Isolation
  The ring sum is the EM energy of the 12 towers at eta-1 to eta+2 and phi-1
  to phi+2 outside the ROI (14 bits). The hadronic sum is the hadronic energy
  of the ROI's four towers (12 bits). For working point w (0 to 2), isolation
  bit w is set when ``64 ring <= E f_ring[w]`` and ``64 had <= E f_had[w]``.
  The fractions are 10-bit unsigned with 6 fraction bits.

Threshold code
  The code is the highest i (1 to 7) with ``E > T_i``, or 0. The thresholds
  are 12 bits and a committed set always has ``T_1 <= T_2 <= ... <= T_7``,
  so code i implies every lower threshold.

Quality
  Bit ``link_ok`` is 1 when no link carrying any of the 6×6 towers at eta-2
  to eta+3 and phi-2 to phi+3 is marked bad for the event. Both EM and
  hadronic pairs count. Bit ``saturated`` is 1 when any tower of the ROI is
  saturated in either map.

Object word and sort key
------------------------

======  ======  ==============================================================
Bits    Width   Field
======  ======  ==============================================================
31:29   3       threshold code (1 to 7)
28:26   3       isolation bits, bit 26 + w for working point w
25      1       link_ok
24      1       saturated
23:12   12      ROI energy E
11:6    6       eta (4 to 34)
5:1     5       phi (0 to 31)
0       1       ring flag
======  ======  ==============================================================

The sort key is ``{word[31:12], ~word[11:1]}``. A larger key ranks higher.
Ties in code, isolation, quality and energy therefore go to the lower eta and
then the lower phi, and no two objects of one event have equal keys. An empty
object slot is the all-zero word.

Output frame
------------

The output port has four data pairs and a forwarded 150 MHz clock pair. Each
data pair sends 4 bits per ``clk_alg`` cycle (300 Mb/s DDR), so a 32-bit word
takes two cycles on the four pairs and a frame is 75 words per event.

======  ==============================================================
Word    Content
======  ==============================================================
0       header ``{16'hA5C3, event number}``
1-16    objects, highest key first, empty slots zero
17      trailer ``{16'h5A3C, CRC}``
18-74   idle, zero
======  ==============================================================

Pair p carries bits 8p+7 to 8p of each word, most significant bit first:
bits 8p+7 to 8p+4 in the first cycle of the word and 8p+3 to 8p in the
second. The CRC is the link CRC-16-CCITT over words 0 to 16, bit 31 of word 0
first.

Link status word
----------------

Each event has a 32-bit link status word. Bit 16s + j is set when link j of
side s is bad for the event. A link is bad when it is not aligned, its head
is missing at the read point (FIFO slip), its event number differs from the
expected one, its CRC fails, or its frame is incomplete. The towers of a bad
link still flow into the map.
