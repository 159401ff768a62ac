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
words used per FIFO block          32 of 512     6-bit Gray pointers
entries held at the link's pace    35            ``tb_link_fifo``
visibility after the write         up to 80 ns   3 pointer cycles, 3 stages
smallest safe ``READ_MARGIN``      4 cycles      reset value
arrival spread accepted            36 cycles     40 − ``READ_MARGIN``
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

The readout and the MAC are built and tested alone, but from ``c1245c4`` on
they are out of the top level again (see Resources). The sizes below are
those of their RTL.

The buffer is eight columns of seven 512-word blocks, so a column holds
3,584 words. A column takes pairs 2k, 2k+1, 2k+8 and 2k+9 of its side, which
is 2 × 80 = 160 words per event, and an event is 8 × 160 = 1,280 words. The
22 slots use 22 × 160 = 3,520 words of a column and leave 64, which are
never written. A word is 16 data bits in a 22-bit shortened SECDED code, so
a block runs in its 512 × 36 mode with 14 bits idle.

Each link of a column waits in a 16-entry tower file until all present links
of the column have passed that tower. The early link may be 12 towers ahead
(24 link cycles) and the Ethernet side lags by about two towers, which stays
under the 16 entries.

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

A slot is needed for up to two events being stored and for the L events
awaiting their decision. When busy rises, the accepts still in flight for
those L events and for the D events of the upstream trigger's reaction time
can each take a slot. No event is dropped when busy rises at F ≤ L + D free
slots (protocol notes, Busy threshold, where D is called R).

=====  ================  ==============  ===================
L      D (assumed)       ``BUSY_LEVEL``  slots left to queue
=====  ================  ==============  ===================
2      2                 4               14
4      2                 6 (reset)       10
8      2                 10              2
=====  ================  ==============  ===================

The last column is 22 − 2 − L − (L + D), the accepted events that can wait
for the MAC before busy rises. At the longest latency busy therefore rises
as soon as three accepted events wait for the MAC, which sends one every
10.9 event periods. D is an assumed figure until the trigger states its
reaction time. The rate run used the reset level and never reached it (peak
15 of 22 slots).

Scrubbing
---------

Every RAM word must be corrected and scrubbed at least once every 10 ms. The
table lists every block RAM (``DP16KD``) and distributed RAM
(``TRELLIS_DPR16X4``) of the flattened netlist of ``d78b360``, the last
commit with the readout and MAC in the top level, as ``make -f
flow/area.mk area`` lists them by memory. Every cell falls in one row below.
In ``c1245c4`` the readout and MAC left the top level again (see
Resources), and the netlist then holds only the coefficient RAMs, the link
FIFOs, the map banks and the lane lists. The readout rows describe that unit
as built and tested alone.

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
   * - map banks (``map_banks``, 512 × 36)
     - 60 ``DP16KD``
     - 240 of 512 per block, 14,400 of 30,720
     - (36,29) SECDED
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
     - 1.61 ms (derived), 0.917 ms with the MAC idle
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
   * - readout tower files (``readout_column``, 4 × 16 × 8 bits)
     - 64 ``TRELLIS_DPR16X4``
     - 16 of 16 per link, 512 in all
     - none
     - rewritten by the link's towers on its link clock, each entry five
       times an event, read on ``clk_eth``
     - 0.72 µs
     - met, not corrected
     - not shown
   * - decision FIFO (``readout_decision``, 4 × 49 bits)
     - 13 ``TRELLIS_DPR16X4``
     - 4 of 16
     - none
     - rewritten by the decisions on ``clk_alg``, at least one an event,
       read on ``clk_eth``
     - 8 µs
     - met, not corrected
     - not shown
   * - decision link status (``readout_decision``, 16 × 32 bits)
     - 8 ``TRELLIS_DPR16X4``
     - 16 of 16
     - none
     - rewritten at every ``scan_start`` on ``clk_alg`` at the entry of its
       event number modulo 16
     - 32 µs
     - met, not corrected
     - not shown
   * - slot link status (``readout_slots``, 22 × 32 bits)
     - 16 ``TRELLIS_DPR16X4``
     - 22 of 32
     - none
     - written on ``clk_eth`` when a decision accepts the slot, read when
       the MAC takes it
     - live from accept to send only, unbounded for an idle slot
     - not bounded, not corrected
     - not shown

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
staging RAM or the slot link status words, which are rewritten only when
events are accepted. While no event is accepted for 10 ms their words are
not refreshed, but they then hold no data that will be read, since each word
is written for its packet before the MAC reads it.

The lane lists are the only distributed RAM with a code, and a list word is
corrected when it is read. The requirements ask for every RAM word to be
corrected, so the 101 ``TRELLIS_DPR16X4`` cells of the readout (tower
files, decision FIFO, decision link status, slot link status) are a miss in
every mode. Each of their words holds data for a few events at most (a slot
link status word from its accept to its send), so an upset spoils one event
or one decision as a datapath register would, but it is neither detected
nor corrected. The readout design note (Column crossing) counts the tower
files as flip-flops, and Yosys maps them onto distributed RAM.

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
can reach two passes, 3.2 ms at the worst pass. ``clk_hk`` is reset only at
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

After a forwarded clock returns the side realigns without the host.

=======================================  =========  ========================
Step                                     Time       Source
=======================================  =========  ========================
presence qualified                       10.18 µs   monitor test, worst
edge clock stop, reset and restart       1.6 µs     estimate, 81 ``clk_hk``
tap scan, 219 cycles per tap             280 µs     128 × 2.19 µs
sync word found and confirmed            10 µs      estimate, four frames
read point measured                      12 µs      three to six periods
total                                    314 µs     limit 1 ms
=======================================  =========  ========================

The restart and the word search are estimates, the rest is measured or
derived. ``tb_link_receiver`` locked 291 µs after a clean start, scan and
word alignment included (link decisions, Receiver). After the reference
returns, the ULC PLL must lock first. The lock time carried in the pin and
clock plan is 15 ms, and the top-level run with that lock time recovered in
15,041 µs. The 1 ms limit is therefore not met after a reference loss, which
stands as a known issue.

Resources
---------

The unit figures come from ``make -f flow/area.mk area
AREA_BUILD=build/area_d6 AREA_ABSENT="readout mac management"`` on an
export of ``c1245c4``, with the two flow files as committed in ``cafa84f``.
The next RTL change, ``2689bbb``, feeds the link FIFO correction pulses to
the map core's counts. The same target on ``375a610``, which holds it, gave
the same hierarchy-kept figures and 63,583 flattened LUTs (``build/area_d7``).
``4a3c355``, which crosses each side's bank selection copy by copy, came
later, declares no RAM and was not synthesized here. The target synthesizes the whole design twice with ``synth_ecp5 -nowidelut``, once
with ``-noflatten`` and once flattened, and ``flow/unit_area.py`` adds up
the cells below each instance of a unit. LUTs are LUT4 plus two per ``CCU2C``, the rule of the
control and link run records. Distributed RAM cells are counted apart, and
the lane notes add six LUTs for each when they compare the lanes with their
line.

=============================  =====  ======  ======  =======  ==========  ==========  ===========
Unit                           Count  LUTs    Line    DPR16X4  Flip-flops  Block RAMs  Multipliers
=============================  =====  ======  ======  =======  ==========  ==========  ===========
Link receiver, align, CRC      32     28,934  9,600   0        19,766      32 / 0      0 / 0
Pedestal and gain              32     6,248   4,800   0        6,292       32 / 16     32 / 32
Map banks, ECC                 1      11,944  6,000   0        9,437       64 / 64     0 / 0
Candidate lanes                8      18,506  18,400  144      18,707      0 / 0       48 / 48
Top-16 merge                   1      970     5,500   0        88          0 / 0       0 / 0
Output links                   1      631     800     0        625         0 / 0       0 / 0
Readout buffer, MAC            1      absent  4,500                        0 / 58      0 / 0
Triplicated control, scrubber  1      4,764   4,500   0        4,886       0 / 2       0 / 0
clocks, resets, top level             143             0        84          0           0
total                                 72,141  54,100  144      59,885      128 / 140   80 / 80
readout, MAC at d78b360        1      17,959  4,500   101      11,450      58 / 58     0 / 0
=============================  =====  ======  ======  =======  ==========  ==========  ===========

RAMs and multipliers are given as built / line. The rows hold these
instances.

* Link receiver: the 32 receivers, the 32 link FIFOs with their reset
  bridges, the realign synchronizers and the link pads. The line has no RAM,
  so the 32 FIFO blocks stand over it.
* Pedestal and gain: the 32 calibration units with their coefficient RAMs,
  each side's ``coeff_sequencer`` and the bank synchronizers.
* Map banks: the whole map core, event control and the link reader
  included. The four map blocks that no lane reads are still counted here and
  leave only in the flattened netlist.
* Readout buffer and MAC: the readout with its registers, the MAC, the MDIO
  master and the RGMII pads. ``c1245c4`` keeps only the RGMII pads, tied
  off, so the row is empty. The row below the total is the unit as it stood
  in the top level at ``d78b360`` (``build/area_d4``), where the whole design
  was 89,967 LUTs with the hierarchy kept.
* Control and scrubber: the register file, SPI slave, coefficient scrubber,
  ``coeff_port``, ``alg_config``, the clock monitors and the measurement
  crossing. The line's two RAMs are not used.
* The clocks row is not a unit of the requirements. It holds the clock
  core, the reset synchronizers and the top level's own cells.

The Line column is the LUT figure of the requirements' unit table.

With the hierarchy kept, four units stand well over their lines: the link
receivers (610 LUTs per receiver and 294 per FIFO), pedestal and gain, the
map core and the readout. The control row is 264 LUTs over and the lanes
106. The merge and the output links are under theirs. The block RAMs stay
under the requirements' 140 without the readout and exceed them with it,
only through the link FIFOs and the doubled coefficient RAMs of the design.
The multipliers match the 80 of the line.

The flattened synthesis of the same files is what the device receives. The
receiver's control (``link_receiver_control``) is marked to keep its
hierarchy and stays a module there, and the script counts its cells where it
stands.

===================  ==============  =========  ===============
Cell                 Hierarchy kept  Flattened  Difference
===================  ==============  =========  ===============
LUT4                 57,179          48,546     +8,633 (17.8 %)
``CCU2C``            7,481           7,502      −21
LUTs                 72,141          63,550     +8,591 (13.5 %)
flip-flops           59,885          58,544     +1,341 (2.3 %)
``TRELLIS_DPR16X4``  144             144        0
``DP16KD``           128             124        +4
``MULT18X18D``       80              80         0
===================  ==============  =========  ===============

The hierarchy-kept total is 8,591 LUTs (13.5 %) above the flattened one,
and nearly all of it is LUT4. ABC maps each module alone, so logic is not
merged across a boundary: every ``tmr_reg`` voter, SECDED decoder and
synchronizer is mapped on its own, and a shared module keeps outputs that
its instance leaves unused. The carry chains, multipliers and distributed
RAMs are the same in both. The four extra block RAMs are the map blocks that
no lane reads. At ``d78b360``, with the readout, the same comparison gave
89,967 against 79,192 LUTs (13.6 %).

Flip-flops keep their instance path in their names, so the script also
counts them per unit in the flattened netlist. The map core loses 1,185 of
them there, and every other row 73 or fewer. We have not traced which map
flip-flops go. LUTs lose their names in ABC, so the unit LUT figures above
are upper bounds, and their sum is 13.5 % more than the device receives.

Device
^^^^^^

Packing the flattened netlist with the ``pack`` recipe of ``flow/full.mk``
(``nextpnr-ecp5 --pack-only`` with the pin constraints and the TMR placement
script) gives the figures below, for ``c1245c4`` (``build/area_d6``) and for
``d78b360`` (``build/area_d4``), the last commit with the readout and MAC.
No other pack log of either commit existed when we wrote this.

==========================  ================  =================  ======
Resource                    ``c1245c4``       ``d78b360``        Device
==========================  ================  =================  ======
logic cells (TRELLIS_COMB)  69,728 (83.4 %)   86,777 (103.8 %)   83,640
flip-flops (TRELLIS_FF)     58,544 (70.0 %)   69,302 (82.9 %)    83,640
``DP16KD``                  124 (59.6 %)      182 (87.5 %)       208
``MULT18X18D``              80 (51.3 %)       80 (51.3 %)        156
``TRELLIS_RAMW``            144               245                10,455
``EHXPLLL``                 2                 2                  4
``CLKDIVF``                 3                 3                  4
``ECLKSYNCB``               3                 3                  10
``DCCA``                    9                 9                  56
I/O                         57                57                 365
==========================  ================  =================  ======

With the readout and MAC the design does not fit the device.
``flow/check_utilization.py`` fails on the ``d78b360`` log
(``TRELLIS_COMB  86777 /  83640  103.8%  over``), and the fill had been
99.7 % at ``5ae761d`` and 100.6 % at ``d005e08``. ``c1245c4`` took the
readout and MAC out of the top level again for this and for the timing of
the slot controller, and its log passes the check. The packer's own LUT count is 64,414 at ``c1245c4`` (48,546 logic,
15,004 carry, 576 RAM and 288 RAM write LUTs) and 80,662 at ``d78b360``. The
packed logic cells are 5,314 and 6,115 more than that, and we have not
traced where the difference comes from (the lane notes saw the same kind of
gap on the lane array alone).

The block RAMs at ``c1245c4`` are 32 coefficient RAMs, 32 link FIFOs and 60
map blocks (64 in the RTL, four never read). The readout adds 56 blocks and
the MAC's staging RAM 2, which made 182 of 208. The multipliers are one per
calibration unit and six per lane (``E·f_ring[w]`` and ``E·f_had[w]`` for
three working points).

The requirements' 54,000 LUTs are the sum of their unit estimates. Without
the readout the flattened synthesis needs 63,550 LUTs by our rule, 18 % more,
and with it 79,192, 47 % more. The LUT target is not met, and the whole
design does not fit the device, which stands as a known issue with the unit
rows above as its breakdown.

Arithmetic checked
------------------

We recomputed the figures above that follow from the RTL constants and the
requirements. The measured ones are quoted from the runs and tests named
beside them, and those we ran ourselves say so.

* The requirements' unit table lists 16 calibration RAMs and 140 block RAMs
  in all. The design gives each calibration unit its own RAM with a port on
  ``clk_hk`` (32) and each link a block RAM FIFO (32), and keeps two staging
  blocks in the MAC, so the netlist with the readout holds
  32 + 32 + 60 + 56 + 2 = 182 of 208.
* The requirements' 26 spare cycles per lane are 150 − 124 and leave out the
  12 preload cycles. The scan leaves 14.
* The eye scan dwells 219 cycles per tap, so it takes 280 µs, not the
  256 µs of one frame per tap.
* The arrival spread of the block RAM FIFO is 36 cycles, where the first
  register FIFO allowed 15.
