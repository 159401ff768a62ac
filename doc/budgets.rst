Sizes and margins
=================

These are the sizes of the sorter as built and the margins left in each. The
link clock period is 10 ns and the ``clk_alg`` period is 13.33 ns, so an
event of 2 µs is 200 link cycles or 150 ``clk_alg`` cycles. Each figure names
the run, test or netlist it comes from. The rest is arithmetic on the RTL
constants.

Link frame
----------

A frame is 800 bits at 400 Mb/s, which is 2 µs.

==========  ======  =========================================================
Field       Bits    Link cycles
==========  ======  =========================================================
sync        32      0 to 7
event       16      8 to 11
towers      640     12 to 171, tower n in 12+2n and 13+2n
CRC         16      172 to 175
padding     96      176 to 199
total       800     200
==========  ======  =========================================================

The 160 bits outside the towers take 400 ns, so a link carries towers for
1.6 µs of every event. The 32 links carry 32 × 80 = 2,560 towers of one map
each, which is exactly the 2 × 1,280 towers of the two maps.

Link FIFO and read point
------------------------

Each link writes 82 entries per frame (head, 80 towers, trailer) into one
block RAM FIFO. Every entry is written 9 link cycles after its last bit
reaches the receiver (3 in the receiver, 6 in the calibration unit), so the
entries leave the link domain at one per 20 ns, except the trailer, which
comes 20 ns behind that pace. The reader takes entry k at
R + floor(3k/2) and the trailer at R + 126.

=================================  ============  ==========================
Item                               Value         Source
=================================  ============  ==========================
words addressed per FIFO block     64 of 512     6-bit Gray pointers
entries held at the link's pace    35            ``tb_link_fifo``
visibility after the write         up to 80 ns   3 pointer cycles, 3 stages
smallest safe ``READ_MARGIN``      4 cycles      reset value
arrival spread accepted            35 cycles     39 − ``READ_MARGIN``
=================================  ============  ==========================

The spread is derived in the link decisions (Arrival spread): a head may be
visible at most 41 cycles before R, and R follows the latest link by the
margin plus one cycle of hold. The read point's window rule accepts one
cycle less (39 − ``READ_MARGIN``), because the reader takes the even towers
half a cycle late, as the map core decisions (Read point) record. A link
outside the spread is left out of the read point, marked bad in every event
and still read in lockstep.

Map writes and scan
-------------------

At each tower position the 16 towers of one step fall on eight banks, two
each. The side offset of 2 puts a bank on every second step, three cycles
apart, so at most one word waits and one cycle is spare (map schedule, Queue
bound). Each map block holds three slots of 128 words, of which 80 are used,
so 240 of its 512 words carry towers.

Each lane owns 31 × 4 = 124 of the 992 candidates and reads tower columns at
eta 2 to 37.

* Six columns (eta 2 to 7) are preloaded at one read per two cycles: 12
  cycles.
* The 31 candidate rows take four cycles each: 124 cycles.
* The scan takes 12 + 124 = 136 of the 150 cycles and leaves 14.

The writes of an event run from R + 5 to R + 124 and its scan reads the slot
from R + 125 to R + 254, with ``scan_start`` at R + 130 (``SCAN_OFFSET``).
The next event writes its own slot from R + 155, and the event after it
would reach the first slot at R + 305 if there were only two. The third slot
is therefore 51 cycles of margin beyond what the schedule needs (map
schedule, Slot separation).

Latency
-------

The latency runs from the last bit of the event's last tower at the input
pins to the first bit of the first object at the output pins. It is fixed by
the constants of the built design, counted from the read point R.

=======================================  ==========  ======================
Step                                     Cycles      Source
=======================================  ==========  ======================
last tower (entry 80) taken              R + 120     reader pace
scan start (``SCAN_OFFSET``)             R + 130     ``map_core``
lane lists complete (``lists_ready``)    R + 278     lane array, 148 cycles
earliest legal ``frame_start``           R + 280     framer, 2 cycles
``frame_start`` (``OUTPUT_OFFSET``)      R + 300     ``map_core``
first object word on ``frame_data``      R + 304     framer, 4 cycles
=======================================  ==========  ======================

From the last tower read to the first object word is 184 cycles, 2,453.3 ns.
The short top-level cases measured 2,695 to 2,708 ns in all (verification
plan, Results, runs at ``b29751a`` and ``6ac5cde``), so the part before the
reader and after the framer (pins to nibble, receiver and calibration, the
FIFO crossing, ``READ_MARGIN`` and ``ODDRX2F``) is 242 to 255 ns. The
receiver and FIFO changes since then keep the entry cycles and the head's
visibility by their own records. We did not measure the latency again.
Within a run the latency moves by at most 0.2 ns, and between runs it takes
one of two values one ``clk_alg`` cycle apart, depending on where the frames
fall in that cycle.

The margin against the 3 µs limit is 292 ns (21 cycles). ``OUTPUT_OFFSET``
also leaves 20 cycles between the earliest legal ``frame_start`` and the one
it sets. A change that lengthens the lanes or the merge uses those 20 cycles
first. Beyond them it must raise ``OUTPUT_OFFSET``, and every added cycle
then comes out of the 292 ns.

Readout buffer and Ethernet
---------------------------

The buffer is eight columns of seven 512-word blocks, so a column holds
3,584 words. A column takes pairs 2k, 2k+1, 2k+8 and 2k+9 of its side, which
is 2 × 80 = 160 words per event, and an event is 8 × 160 = 1,280 words. The
22 slots use 22 × 160 = 3,520 words of a column and leave 64, which are
never written. A word is 16 data bits in a 22-bit shortened SECDED code, so
a block runs in its 512 × 36 mode with 14 bits idle.

One crossing per link side serves its four columns. Each link writes its
towers into a 32-entry tower file, and tower n of the side is published to
the buffer 3 + 2n link cycles after the side's join window ends, when all 16
links have headed or 52 cycles after the first head (readout design note,
Column crossing). A link that heads up to 52 cycles after the first still
has its tower in the file when it is published.

Each event leaves as two UDP/IPv4 packets, one per side.

=========================  ======  =============================================
Item                       Bytes   Note
=========================  ======  =============================================
preamble and SFD           8
Ethernet header            14
IPv4 header                20
UDP header                 8
event header               16
towers                     1,280   640 towers × (EM 8 bits + hadronic 8 bits)
FCS                        4
interframe gap             12
per packet                 1,362   byte times
per event                  2,724   21.8 µs at 125 MB/s
=========================  ======  =============================================

The IPv4 packet is 1,324 bytes, under the 1,500-byte MTU. At the 25 kHz
average accept rate the link carries 2,724 × 25,000 = 68.1 MB/s, which is
54.5 % of 125 MB/s. The rate run of readout and MAC (Ethernet run record,
Rate run) measured 52.60 to 59.51 % on three seeds of 10,000 events, with a
peak of 15 of 22 slots in use and no event lost.

The MAC copies each packet's 640 words into a staging RAM of 1,024 words
(two blocks) before it sends. A packet starts only when all its words are
staged, and two staged packets would need 1,280 words, so one waits at
most. In a burst the staging RAM fills to its 1,023-word limit (Ethernet
unit test, 1,026 words read and not yet sent).

Busy level
^^^^^^^^^^

At each frame start up to L + 3 events hold slots without a decision,
because the decision for event n is sampled in the output frame of event
n + L. When busy rises, accepts can still arrive for those events and for
the R events of the upstream trigger's reaction time. No event is dropped
when busy rises at F ≤ L + R + 3 free slots (protocol notes, Busy
threshold).

=====  ================  ==============  ===================
L      R (assumed)       ``BUSY_LEVEL``  slots left to queue
=====  ================  ==============  ===================
2      2                 7               10
4      2                 9 (reset)       6
6      2                 11              2
7      2                 12              none
8      2                 13              none
=====  ================  ==============  ===================

The last column is 22 − (L + 3) − (L + R + 3), the accepted events that can
wait for the MAC before busy rises. At L = 7 and 8 the level reaches the
slots that are free with an empty queue, so busy stays asserted, and the 22
slots cannot take an accept burst at those latencies without loss. That
stands as a known issue. R is an assumed figure until the trigger states
its reaction time. The earlier rule, L + R, lost events under a burst of
accepts at the reset latency in both the top-level and the readout bench.

Scrubbing
---------

Every RAM word must be corrected and scrubbed at least once every 10 ms. The
table lists every block RAM (``DP16KD``) and distributed RAM
(``TRELLIS_DPR16X4``) of the flattened netlist of ``c893b7c``, as ``make -f
flow/area.mk area`` lists them by memory. Every cell falls in one row below.

.. list-table::
   :header-rows: 1
   :widths: 15 9 13 11 22 12 9 9

   * - RAM
     - Cells
     - Words in use, total
     - Code
     - Refresh
     - Worst interval, normal
     - 10 ms, normal
     - Shown by
   * - coefficient RAMs (``calibration``, 1,024 × 18)
     - 32 ``DP16KD``
     - 320 of 1,024 per RAM (512 addressed), 10,240 of 32,768
     - (36,29) SECDED in two halves
     - coefficient scrubber on ``clk_hk``, port B through each side's
       ``coeff_sequencer``, all 512 addressed words of every RAM in each
       pass
     - 8.7 ms (derived), clean pass 0.988 ms
     - met
     - ``tb_scrubber``, ``tb_scrubber_link``
   * - link FIFOs (``link_fifo_core``, 512 × 36)
     - 32 ``DP16KD``
     - 32 of 512 per block, 1,024 of 16,384
     - SECDED, 24 bits stored
     - rewritten by the link's writes on its link clock, 82 entries a frame
       round a 32-word ring, each read once on ``clk_alg`` at most 640 ns
       after its write
     - 1.0 µs
     - met
     - ``tb_link_fifo``
   * - map banks (``map_banks``, 512 × 27 stored)
     - 28 ``DP16KD``
     - 240 of 512 per block, 6,720 of 14,336
     - (36,29) SECDED, bits 26:0 stored
     - rewritten by the map writer on ``clk_alg``, every slot every third
       event and always before it is read
     - 6 µs
     - met for the words in use
     - ``tb_map_core``, ``upset_map_single``
   * - readout buffer (``readout_buffer``, 512 × 22)
     - 56 ``DP16KD``
     - 3,520 of 3,584 per column, 28,160 of 28,672
     - SECDED, 22 bits stored
     - readout scrubber on ``clk_eth``, read port and write port, every word
       of every column in each pass
     - 3.21 ms (derived), 1.61 ms with the MAC idle
     - met
     - ``tb_readout`` (``upset``)
   * - MAC staging RAM (``eth_mac``, 1,024 × 36)
     - 2 ``DP16KD``
     - 1,024 of 1,024
     - (36,29) SECDED
     - rewritten by the MAC's fetch on ``clk_eth``, 1,280 words round the
       ring for each accepted event, each read only after its write
     - the gap between accepted events, 40 µs on average, unbounded
     - met only while events are accepted
     - not shown
   * - lane lists (``sorted_list``, 2 × 16 × 36 bits)
     - 144 ``TRELLIS_DPR16X4``
     - 32 of 32 per list, 256 in all
     - (36,29) SECDED
     - rewritten by the list inserts on ``clk_alg``. Every word read was
       written in the event it publishes, and an unfilled slot is never
       read.
     - under 2 µs from write to read, unbounded for a slot never filled
     - met for every word read
     - ``lane-test`` (list upsets, ``list word rewritten``)
   * - hadronic ROIs (``candidate_lane``)
     - none, flip-flops
     -
     -
     - a shift register of four columns, every flip-flop reloaded at each
       column step
     -
     -
     -
   * - eye-scan records (``link_scan``, 16 × 24 bits, three copies)
     - 36 ``TRELLIS_DPR16X4``
     - 16 of 16 per side, while a scan runs
     - three voted copies
     - rewritten by the engine at every scoring sweep on the link clock
     - 2.8 µs while a scan runs, no live data between scans
     - met while live
     - ``tb_link_receiver``, ``link-restart``
   * - readout tower files (``readout_crossing``, 32 × 14 bits per link)
     - 256 ``TRELLIS_DPR16X4``
     - 32 of 32 per link, 1,024 in all
     - a 6-bit share of the buffer word's SECDED check bits, corrected in
       the buffer word
     - rewritten by the link's towers on its link clock, read on
       ``clk_eth``
     - 1.36 µs
     - met
     - ``tb_readout_datapath`` (``file_upset``)
   * - decision FIFO (``readout_decision``, 4 × 58 bits)
     - 15 ``TRELLIS_DPR16X4``
     - 4 of 16
     - SECDED per field
     - rewritten by the decisions on ``clk_alg``, at least one an event,
       read on ``clk_eth``
     - 8 µs
     - met
     - ``tb_readout``
   * - decision link status (``readout_decision``, 16 × 44 bits)
     - 11 ``TRELLIS_DPR16X4``
     - 16 of 16
     - SECDED, two 22-bit halves
     - rewritten at every ``scan_start`` on ``clk_alg`` at the entry of its
       event number modulo 16
     - 32 µs
     - met
     - ``tb_readout``
   * - slot data (``readout_slots``: event number 22 × 22, missing columns
       22 × 13, link status 22 × 44 bits)
     - 42 ``TRELLIS_DPR16X4``
     - 22 of 32
     - SECDED, corrected when the queue head is read
     - written on ``clk_eth`` when a slot takes an event or a decision
       accepts it, read when the MAC takes it
     - live from store to send only, unbounded for an idle slot
     - met while live, not bounded for an idle slot
     - ``tb_readout`` (slot-data upset)

Words are counted per RAM instance and in total, in use first. A distributed
RAM cell is 16 words of 4 bits, so a RAM of w bits takes ceil(w / 4) cells
per 16 words.

Normal operation
^^^^^^^^^^^^^^^^

Both scrubbed groups read every word well inside 10 ms (a write-back that
finds no window is the exception below). The coefficient
figure assumes that every entry needs a write-back and that every windowed
one waits the full 128 cycles (control notes, Pass time). The readout figure
assumes a correction in every word with the MAC reading (readout design
note, Scrubber). ``tb_scrubber`` measured the clean coefficient pass and
repairs every single-bit word in one pass, and ``tb_scrubber_link`` repairs
planted words on the real left link side with 16 live links (control run
record). The ``upset`` case of ``tb_readout`` measured the clean buffer
pass. Neither worst pass was run.

Every other RAM is refreshed only by its own traffic, so its interval is set
by the data rate and not by a scrubber. That meets 10 ms for the link FIFOs,
the map banks, the lane lists, the tower files and the decision RAMs, whose
words are always rewritten before they are read. It does not bound the MAC
staging RAM or the slot data words, which are rewritten only when
events are accepted. While no event is accepted for 10 ms their words are
not refreshed, but they then hold no data that will be read, since each word
is written for its packet before the MAC reads it.

Every distributed RAM now carries a code. The lane lists and the readout's
decision and slot RAMs use SECDED and are corrected when read, the tower
files hold shares of the buffer word's check bits and are corrected in the
buffer word, and the eye-scan records are three voted copies. None of them
has a scrubber: each is refreshed by its own traffic while its words hold
live data. The slot data words are written when a slot takes an event and
stay unrefreshed while the slot is idle, which holds no data that will be
read.

The words that no port ever reaches after configuration are not refreshed
either: the upper 512 words of every coefficient RAM (both ports tie address
bit 9 low), the 272 words of every map block outside the 80 used words of
its three slots, and the 480 words above the ring of every link FIFO. They
are never read.

Clock outages and held resets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A clock outage stops every port on that clock, and a held reset stops the
traffic behind it. The
coefficient RAMs and the readout buffer are scrubbed on ``clk_hk`` and
``clk_eth``, which no outage stops. Every other RAM is refreshed from a clock
that can stop.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - RAM
     - reference lost (``clk_alg`` stopped and reset)
     - one forwarded clock lost
     - one side held in reset
   * - coefficient RAMs
     - as normal
     - as normal, write-backs need no window while the clock is reported
       missing
     - as normal, see below
   * - link FIFOs
     - **not met**, no writes
     - **not met** on that side, no writes
     - **not met** on that side, no writes
   * - map banks
     - **not met**, no writes
     - as normal, that side's towers are written as zero
     - as normal, as for a lost clock
   * - readout buffer
     - as normal
     - as normal
     - as normal
   * - MAC staging RAM
     - **not met**, no decisions and so no accepts
     - as normal
     - as normal
   * - lane lists
     - **not met**, no scan
     - as normal
     - as normal
   * - readout tower files
     - as normal
     - **not met** on that side, no writes
     - **not met** on that side, no writes
   * - decision FIFO, decision link status
     - **not met**, no writes
     - as normal
     - as normal
   * - slot link status
     - as normal
     - as normal
     - as normal

Where a row reads not met, nothing writes the RAM during the outage. The
link FIFOs, map banks, lane lists and decision link status have every port
on a clock that stops. The tower files and the decision FIFO keep only their
read port on ``clk_eth``, and the staging RAM keeps both of its ports, but
none of them has a scrubber. Their words then hold no live data. The reset
that comes with the outage clears the pointers, slots or scan state that
lead to them, and every word is written again before it is next read: the
FIFO reader and the column crossings only read behind their write pointers,
no scan starts until a full event has been written after R is valid again,
a list reads only slots filled in the event it publishes, and the MAC reads
only words it has fetched for the packet in hand. The map banks and the link
FIFOs carry this exception in the specification (Map word and banks,
Scrubbing). The others are not in it yet.

With both forwarded clocks lost, or both sides held in reset, R is no longer
valid, and the map banks, lane lists and decision RAMs stop as after a
reference loss.

A side is held in reset while its forwarded clock is reported missing, then
until its edge clock has restarted, and for a few cycles after a
``CONTROL`` pulse. While the clock is missing the coefficient write-backs
need no window. In the restart, and after a pulse, the clock is reported
present but ``coeff_quiet`` stays low until two cycles after the reset ends.
A write-back into the bank in use that meets this waits for the window and,
after 128 ``clk_hk`` cycles, is dropped and repaired in the next pass. That
can happen to any write-back whose window does not come, and it lets a
single-bit error stand for up to two passes. At the worst pass that is
17.4 ms, beyond the 10 ms, although every word is still read and corrected
on read once a pass. No test covers a write-back during a restart.

A ``clk_eth`` reset (``CONTROL`` bit 3, or the URC PLL unlocking) restarts
the readout scrubber at word 0, so across one reset the gap for a late word
can reach two passes, 6.4 ms at the worst pass. ``clk_hk`` is reset only at
power-up.

Busy and recovery
-----------------

Busy is driven from ``clk_hk``, which never depends on the lost clock.

=======================================  ==========  ===========================
Step after a clock stops                 Time        Source
=======================================  ==========  ===========================
watchdog, synchronizer and busy          1.39 µs     monitor test, worst case
top level, left forwarded clock lost     1.28 µs     ``link_clock_drop_midframe``
top level, reference lost                0.64 µs     reference dropout with the
                                                     data sheet lock time
=======================================  ==========  ===========================

All three stay far under the 10 µs limit. The monitor figure is from
``make -f flow/cdc.mk monitor-test`` on an export of ``85e5f63`` (107 checks
passed in Icarus and Verilator, worst busy latency 1,392 ns). The top-level
figures are those of the verification plan (Results). A single upset in a
divider or synchronizer flop of the monitor, which are not triplicated, can
delay a loss by one window, to about 2.7 µs.

After a forwarded clock returns the side realigns without the host. Each
side has one eye-scan engine, which steps every waiting link of the side
through the 128 taps together (link notes, Eye scan engine).

=======================================  =========  ==============================
Step                                     Time       Source
=======================================  =========  ==============================
presence qualified                       10.18 µs   monitor test, worst
edge clock stop, reset and restart       1.6 µs     estimate, 81 ``clk_hk``
tap scan and centring, 218 per tap       286 µs     ``link-restart``, 28,631 cycles
sync word found and confirmed            8 µs       ``link-restart``, 762 cycles
read point measured                      12 µs      three to six periods
total, whole side                        318 µs     limit 1 ms
=======================================  =========  ==============================

A link that restarts alone while the engine is idle aligns in 294 µs
(``link-restart``). A link that restarts while the engine scans other links
waits for that scan to end and is then scanned alone, which took 466 µs in
``link-restart`` and is about 581 µs at worst (two scans and the word
search, derived and not run). Both stay under 1 ms. ``tb_link_receiver``
locks 293 µs (29,254 cycles) after a clean start. The restart and the
presence figures are as before.

After the reference returns, the ULC PLL must lock first. The lock time
carried in the pin and clock plan is 15 ms, and the top-level run with that
lock time recovered in 15,041 µs. The 1 ms limit is therefore not met after
a reference loss, which stands as a known issue.

Resources
---------

The unit figures come from ``make -f flow/area.mk area`` on an export of
``c893b7c``, the first commit with the readout and MAC back in the top level
after the area work, with the area script of ``86a1041`` (which counts each
side's shared eye-scan engine with the receivers). The target synthesizes
the whole design twice with ``synth_ecp5 -nowidelut``, once with
``-noflatten`` and once flattened, and ``flow/unit_area.py`` adds up the
cells below each instance of a unit. LUTs are LUT4 plus two per ``CCU2C``.
Distributed RAM cells are counted apart.

=============================  =====  ======  ======  =======  ==========  ==========  ===========
Unit                           Count  LUTs    Line    DPR16X4  Flip-flops  Block RAMs  Multipliers
=============================  =====  ======  ======  =======  ==========  ==========  ===========
Link receiver, align, CRC      32     16,264  9,600   36       14,446      32 / 0      0 / 0
Pedestal and gain              32     5,996   4,800   0        6,468       32 / 16     32 / 32
Map banks, ECC                 1      7,859   6,000   0        6,906       64 / 64     0 / 0
Candidate lanes                8      18,498  18,400  144      18,707      0 / 0       48 / 48
Top-16 merge                   1      970     5,500   0        88          0 / 0       0 / 0
Output links                   1      631     800     0        625         0 / 0       0 / 0
Readout buffer, MAC            1      10,223  4,500   196      8,418       58 / 58     0 / 0
Triplicated control, scrubber  1      4,475   4,500   0        4,454       0 / 2       0 / 0
clocks, resets, top level             143             0        84          0           0
total                                 65,059  54,100  376      60,196      186 / 140   80 / 80
=============================  =====  ======  ======  =======  ==========  ==========  ===========

RAMs and multipliers are given as built / line. The rows hold these
instances.

* Link receiver: the 32 receivers, each side's shared eye-scan engine
  (``link_scan``, 577 LUTs and 18 ``TRELLIS_DPR16X4`` per side), the 32 link
  FIFOs with their reset bridges, the realign synchronizers and the link
  pads. A receiver is 269 LUTs and a FIFO 203 with the hierarchy kept. The
  line has no RAM, so the 32 FIFO blocks stand over it.
* Pedestal and gain: the 32 calibration units with their coefficient RAMs
  and each side's ``coeff_sequencer`` and bank synchronizers.
* Map banks: the whole map core, event control and the link reader
  included. The RTL holds 64 map blocks, of which the scan reads 28 (Map
  schedule, Scan). The 36 blocks that nothing reads leave in the flattened
  netlist, so the device holds 28.
* Readout buffer and MAC: the readout with its registers, the MAC, the MDIO
  master and the RGMII pads.
* Control and scrubber: the register file, SPI slave, coefficient scrubber,
  ``coeff_port``, ``alg_config``, the clock monitors and the measurement
  crossing. The line's two RAMs are not used.
* The clocks row is not a unit of the requirements. It holds the clock
  core, the reset synchronizers and the top level's own cells.

The Line column is the LUT figure of the requirements' unit table.

Against the same table on ``c1245c4`` (before this work, without the
readout) and the readout row of ``d78b360``, the link receivers fell from
28,934 to 16,264 LUTs, pedestal and gain from 6,248 to 5,996, the map core
from 11,944 to 7,859, the control from 4,764 to 4,475 and the readout with
the MAC from 17,959 to 10,223. Four units still stand over their lines: the
link receivers (1.7 times), the readout with the MAC (2.3 times), the map
core (1.3 times) and pedestal and gain (1.25 times). The lanes are 98 LUTs
over, control, merge and output links are under theirs. The block RAMs
exceed the requirements' 140 only through the link FIFOs and the doubled
coefficient RAMs of the design (see below). The multipliers match the 80 of
the line.

===================  ==============  =========  ===============
Cell                 Hierarchy kept  Flattened  Difference
===================  ==============  =========  ===============
LUT4                 51,677          46,404     +5,273 (11.4 %)
``CCU2C``            6,691           6,703      −12
LUTs                 65,059          59,810     +5,249 (8.8 %)
flip-flops           60,196          59,768     +428 (0.7 %)
``TRELLIS_DPR16X4``  376             376        0
``DP16KD``           186             150        +36
``MULT18X18D``       80              80         0
===================  ==============  =========  ===============

ABC maps each module alone with the hierarchy kept, so logic is not merged
across a boundary: every ``tmr_reg`` voter, SECDED decoder and synchronizer
is mapped on its own, and a shared module keeps outputs that its instance
leaves unused. The unit LUT figures are therefore upper bounds, and their
sum is 8.8 % more than the device receives. The 36 extra block RAMs are the
map blocks that no lane reads.

Device
^^^^^^

Packing the flattened netlist of ``c893b7c`` with the ``pack`` recipe of
``flow/full.mk`` (``nextpnr-ecp5 --pack-only`` with the pin constraints and
the TMR placement script, export ``build/full`` of run 29) gives the figures
below, beside ``d78b360``, the last commit with the readout before this work.

==========================  ================  =================  ======
Resource                    ``c893b7c``       ``d78b360``        Device
==========================  ================  =================  ======
logic cells (TRELLIS_COMB)  66,421 (79.4 %)   86,777 (103.8 %)   83,640
flip-flops (TRELLIS_FF)     59,768 (71.5 %)   69,302 (82.9 %)    83,640
``DP16KD``                  150 (72.1 %)      182 (87.5 %)       208
``MULT18X18D``              80 (51.3 %)       80 (51.3 %)        156
==========================  ================  =================  ======

Before packing, the packer counts 62,066 LUTs (46,404 logic, 13,406 carry,
1,504 RAM and 752 RAM write LUTs). The whole design with the readout now
fits, at a fill close to the 76.6 % at which runs 18 to 23 routed.

The block RAMs are 32 coefficient RAMs, 32 link FIFOs, 28 map blocks, 56
readout buffer blocks and the MAC's 2 staging blocks, 150 of 208. The
requirements' table lists 140, with 16 calibration RAMs where the design
gives each calibration unit its own RAM with a port on ``clk_hk`` and with
no link FIFO blocks. The multipliers are one per calibration unit and six
per lane (``E·f_ring[w]`` and ``E·f_had[w]`` for three working points).

The requirements' 54,000 LUTs are the sum of their unit estimates. The
flattened synthesis needs 59,810 LUTs by our rule, 11 % more. The LUT target
is not met, which stands as a known issue with the unit rows above as its
breakdown.

Arithmetic checked
------------------

We recomputed the figures above that follow from the RTL constants and the
requirements. The measured ones are quoted from the runs and tests named
beside them, and those we ran ourselves say so.

* The requirements' unit table lists 16 calibration RAMs and 140 block RAMs
  in all. The design gives each calibration unit its own RAM with a port on
  ``clk_hk`` (32) and each link a block RAM FIFO (32), and keeps two staging
  blocks in the MAC, so the netlist with the readout holds
  32 + 32 + 28 + 56 + 2 = 150 of 208.
* The requirements' 26 spare cycles per lane are 150 − 124 and leave out the
  12 preload cycles. The scan leaves 14.
* The eye scan dwells 218 cycles per tap (200 looking, a move and a 16-cycle
  scoring sweep), so the 128 taps take 279 µs and centring up to 7 µs more,
  not the 256 µs of one frame per tap.
* The accepted arrival spread with the block RAM FIFO is 35 cycles at the
  reset margin (specification, Link to algorithm crossing), where the first
  register FIFO allowed 15.
