Readout design note
===================

The readout stores the raw towers of every event in a SECDED-protected buffer
on ``clk_eth`` and hands accepted events to the MAC. It has five parts, each
in its own file:

* two column crossings from the link taps into ``clk_eth``, one per link
  side for its four columns (``readout_crossing``, in
  ``readout_column.v``),
* the slot controller on ``clk_eth`` (``readout_slots``),
* the buffer of 56 blocks with its MAC port and scrubber
  (``readout_buffer``),
* the decision sender on ``clk_alg`` with the decision FIFO
  (``readout_decision``),
* the readout registers and counters on ``clk_hk`` (``readout_registers``).

The slot protocol is the one of the protocol notes (Readout slots). This note
gives the structure behind it and the few places where the RTL had to choose.

The slot controller, decision sender and registers were rebuilt for area
and for their clocks after the slot controller reached only 54 MHz against
the 125 MHz of ``clk_eth`` out of context (readout run record, run 5).

Buffer layout
-------------

Column k of side s is column 4s + k of the buffer. It holds pairs 2k and
2k+1 of the side with their hadronic partners 2k+8 and 2k+9, 160 words per
event. Each column is seven 512-word blocks, written on the write port and
read on the read port of each block, all on ``clk_eth``.

==================  ==========================================================
Item                Rule
==================  ==========================================================
index               2n + (p − 2k) for tower n of EM pair p, 0 to 159
word address        128 s + index for index below 128, 2,816 + 32 s +
                    (index − 128) above, for slot s
block               address bits 11:9 (0 to 6)
word in block       address bits 8:0
data                ``{em, hadronic}``, 16 bits, as received
stored code         SECDED code positions 0 to 21
==================  ==========================================================

The two areas hold 22 × 128 = 2,816 and 22 × 32 = 704 words, 3,520 of the
3,584 in all, as slot × 160 would. The address is a concatenation with a
two-bit add in bits 11:8, which keeps a multiplier and two adders out of the
MAC's read path and the column write path.

A 16-bit word fills code positions 0 to 21 of the (36,29) code. The data bits
above 15 and check bit 32, which covers only them, are always zero, so they
are neither stored nor read and cannot be upset. The 64 words above 3,519 in
each column are never written and hold the all-zero codeword from
configuration.

Port use:

* Write port: the column writes and the scrubber's write-back. Each column
  registers its block enables, word address and codeword, so every block
  input comes from a flip-flop and a word is written the cycle after its
  side presents it. The write-back enters only while the column's side is
  drained and held (Scrubber).
* Read port: the MAC first, then the scrubber. The read address is
  registered and goes to all 56 blocks, and every block reads it in every
  cycle through its output register. A registered one-hot mask picks the
  block that was asked for, the picked word of each column is registered,
  the eight column registers are ORed into the code register, and the
  decoded word is registered.

The read takes six cycles from ``word_read`` to ``word_valid``:

=====  ===================================================================
Cycle  Step
=====  ===================================================================
0      ``word_read``, word address and block chosen
1      read address registered, block reads it
2      block output register
3      mask applied, column register
4      eight columns ORed into the code register
5      decode, ``word_valid`` and the word registered
=====  ===================================================================

The blocks are DP16KD primitives with ``REGMODE`` set to ``OUTREG``, because
Yosys never sets the output register. Without it a block's output comes
5.05 ns after the clock in nextpnr's model, and with a four-cycle read the
OR of 56 blocks spread over most of the device's width took 7.01 ns of
routing on its own (record of the buffer read pipeline). The read address is
registered for the same spread. Simulation uses a
behavioural block with the same two-cycle read (``ifndef SYNTHESIS``), so
the benches keep their paths into ``storage.memory``.

An unread block is masked in the fabric instead of being cleared by the
output register's reset. How that reset acts on the block's read latch in
``OUTREG`` mode is not given in any document we have, and a wrong guess
would clear words that are read. The mask is most of the 545 LUT4 that the
change to six cycles added to the datapath (same record).

Column crossing
---------------

One crossing serves the four columns of a link side. Its link side runs on
the side's link clock and its Ethernet side on ``clk_eth``. A link receiver
presents tower n of a frame 2 + 2n cycles after the frame's head. Each link
aligns on its own, so the heads of a side fall anywhere in a band set by the
cabling. The heads, strobes and tower bytes of every link are registered on
the link clock in ``readout`` before the crossing, so that the routes from
the calibration units across the die end in a flip-flop. The frame event
numbers are not, because they hold from one head to the next and the
crossing first reads them after the window end.

Join window
^^^^^^^^^^^

The heads of all 32 links may become visible on ``clk_alg`` within the
accepted arrival spread of the specification (Link to algorithm crossing),
39 − ``READ_MARGIN`` cycles, and ``READ_MARGIN`` is at least 2. We size the
join for the FIFO's overflow bound of 40 − ``READ_MARGIN``, one cycle wider,
so the widest band is 38 ``clk_alg`` cycles (506.7 ns). A head becomes visible through the link
FIFO's pointer synchronizer, whose capturing edge can fall one ``clk_alg``
period (13.3 ns) later for one link than for another. The heads of a side
therefore come less than 39 ``clk_alg`` periods (520 ns, 52 link cycles)
apart on the link clock, and the crossing lets a link join up to 52 link
cycles after the side's first head.

* The first head of any of the sixteen links opens the side's join window.
  The window ends when all sixteen links have headed, or 52 cycles after the
  first head. A link that heads in the window joins the event and writes
  each of its towers into its own 32-entry tower file at its own count.
* The window end fixes the event. Tower n of every joined link is in its
  file by link cycle 3 + 2n after the window end, when the side publishes
  it. The 80th tower is published at cycle 161.
* A joined link is present in the event when it has written fewer than 26
  towers at the window end and its count has not wrapped, which means that
  it headed at most 52 cycles before the end. A link that is not present is
  read as zero, and its column reports no done, so its store closes at the
  age limit with the column flagged missing in the packet header.
* A head less than 90 cycles after a window end opens nothing, and the link
  stops writing. Such a link is far outside the band, is not present and
  is flagged the same way.

Two events of a side overlap on the links: with the widest band the last
link writes its 80th tower 212 cycles after the first head, and the next
first head follows after 200. The publish of an event ends 161 cycles after
its window end, so the next window end waits until 172 cycles after the
last one. Until then the next event's links keep joining. With events 200
cycles apart this wait acts only when the first head jumps earlier, for
example when a link returns from an outage ahead of the others.

The publish times follow the window end alone, so no link can hold the
column and no tower counts are compared across links. Each link keeps a
triplicated capture flag, joined flag, wrap flag and 5-bit count, and the
side keeps a triplicated window flag, publish flag, window count, the
cycles since the last window end with its compares registered as flags, and
the present links.

Event number
^^^^^^^^^^^^

The side numbers its events itself, one up from the last, and the frame
start of its columns carries that number. The numbering is that of the
algorithm domain. The frames' own event numbers never set it: a link with a
wrong number is written under the side's number, and the algorithm domain
marks it in the link status word.

Event control gives the sides a number with a known flag and a wait flag
(``readout_numbering``). It is the number of the event read last, which is
the expected number while the offset is kept. While the offset waits after
a majority of wrong heads, it is the reference link's number from the read
that found them, which the next read takes as the new offset, and it is
known until that next read. After a ``clk_alg`` reset or a marker jump no
number is known until the first read takes the offset. The side takes
this number, one up, instead of its own count:

* after it has lost its count. The count is lost after a reset of either
  domain of the crossing and after a period without a head on the side,
  whose events the count missed. The side sees both at its first head as
  255 link cycles or more since its last window end, against at most 252
  inside the band, because the counter is held at 255 in reset;
* at every first head while the offset waits;
* at its first head after each wait, when the new offset is in force. A
  triplicated flag is set during the wait and cleared by the first head
  that takes the number.

A side whose rule asks for the number while none is known keeps its own
count, and a side that has lost its count then has no number, and its
events are offered to no slot. So after every measurement of the offset
the side's number agrees with the algorithm domain's, from whichever link
the offset was taken.

``offset_pending`` rises a few cycles after the read of the event whose
heads disagree and falls at the head check of the next read, which takes
the new offset. The algorithm domain numbers the event of the jump as
before and the next one afresh, and the side does the same, since each of
its first heads lies between those two reads while its heads come within
the accepted arrival spread. For the same reason the algorithm domain's
number at a first head is that of the event before, since it steps at each
read. The number with a new offset is registered a cycle after the flag
falls, so the wait is held a cycle longer. The three flags and the number
cross together from a register of three copies on ``clk_alg``, each copy on
its own synchronizer into the link clock.

Tower files
^^^^^^^^^^^

Each file entry holds the raw byte and its share of the check bits of the
buffer word it goes to, at code positions 0, 1, 2, 4, 8 and 16. The code is
linear, so the shares of the EM byte (data bits 15:8) and of the hadronic
byte (data bits 7:0) XOR to the word's check bits. An entry is 14 bits,
eight ``TRELLIS_DPR16X4`` cells per link and 256 over both sides. One upset
in an entry reaches the buffer word as a single-bit error, which the MAC
port corrects and counts and the scrubber repairs. Two upsets in an entry
reach it as a double-bit error, which is flagged. The files are not
scrubbed. Their traffic rewrites every entry at least twice in each event,
and an entry is read at most 66 link cycles after its write (margins below).

The crossing uses two Gray pointers, triplicated and crossed copy by copy. A
2-bit head pointer steps at the first head, with the event number register,
and a 5-bit tower pointer steps at each publish. The Ethernet side reads
file entry n mod 32 for tower n. The event number register changes only at
a first head, and the present links only at a window end. The Ethernet side
reads the number a few cycles after the head pointer moves and the present
links while it takes the event, which ends at least 11 link cycles before
the next window end.

Ethernet side
^^^^^^^^^^^^^

On ``clk_eth`` the crossing runs its four columns together.

1. A step of the head pointer loads the event number and raises the frame
   start of all four columns. An event without a number raises none.
2. When all four are acknowledged, it takes each published tower. It
   registers the four bytes of every column, zero for a link that is not
   present, with the XOR of the shares for both words, and presents the two
   words of every column in the next two cycles. The next tower is taken in
   the cycle of the second word.
3. After the 80th tower it asks the controller to mark done every column
   whose four links are present.

A column with a link that is not present gets its frame start and writes
its words, because the window end is not known when the frame start is
raised. The MAC sends the words of a missing column as zero.

While the scrubber holds the side idle its column words are cleared, so the
side presents zero words and the write-back can be ORed in.

Margins
^^^^^^^

Times are in link cycles after the window end (A). The earliest present
link headed at A − 52 at most.

===============================================  ==================
Step                                             Link cycle
===============================================  ==================
tower n in the file of the latest joined link    A + 2 + 2n
tower n published                                A + 3 + 2n
tower n + 32 over tower n, earliest link         A + 14 + 2n
===============================================  ==================

A link's next frame writes its tower n over tower 64 + n of the current one
200 cycles after the link's own head, at least 19 cycles after the publish.
Only a link whose frames break off and restart, which its link status marks,
can come sooner. The Ethernet side must take tower n before the earliest
link overwrites it. Tower 0 is the tightest, because while the
side is behind it takes a tower every second ``clk_eth`` cycle (16 ns
against the 20 ns between publishes).

* A publish reaches its take at the fourth ``clk_eth`` edge (two
  synchronizer edges, the ready flag, the take), so tower 0 is taken by
  40 + 32 = 72 ns after A when the columns were granted in time.
* If the columns are granted at edge g after the earliest present head, the
  first take registers at edge g + 2.
* A scrubber write-back can hold the side for up to six cycles (48 ns).
* Tower 0 of the earliest present link is overwritten 660 ns after its
  head.

The grant must therefore come by edge 74 after the earliest present head,
8 × (74 + 2) + 48 = 656 ns.

Slot controller
---------------

The controller keeps per slot only what the protocol reads, and keeps the
rest where it is needed. Every register in the table is triplicated.

===============  ============  ================================================
Register         Bits          Content
===============  ============  ================================================
slot state       22 × 3        FREE, STORING, STORING with an accept or a
                               reject verdict, AWAITING, QUEUED, SENDING
slot tag         22 × 17       event number, repeated flag
slot age         22 × 5        new events since the slot was taken, held at 16
open store       4 × 19        valid, slot, columns done, age in ticks of 25
                               cycles
column           8 × 8         joined, slot, store
newest event     32            event number, valid, stored, store, slot, ticks
                               since its frame start, sides that presented it
MAC queue        22 × 5 + 13   slot numbers in accept order, head, count,
                               pending take and done, reset handled
request          21            step, kind, index, join mask, head moves of the
                               last four cycles
tick             6             cycle count and tick flag
===============  ============  ================================================

The verdict of a storing slot is part of its state, so a slot is one 3-bit
word. The columns done and the age matter only while a slot is storing. A
store closes within 500 cycles and events come every 250 cycles, so at most
three stores are open at once, and four open-store entries hold them. A
frame start of a new event that finds all four in use is dropped and counted
in READOUT_DROPS.

The full event number, the missing columns and the link status word are
data for the MAC, which the protocol never compares. They are kept per slot
in distributed RAM, each under its own SECDED code (22, 13 and 2 × 22 bits),
written once per use of the slot and corrected when the queue head is read.
The link status word arrives already coded from the decision sender.

The controller handles one request at a time in the order of the protocol
notes: algorithm reset, store close, frame start, column done, decision, MAC
take, MAC done. Among columns the lowest-numbered request goes first and
takes other columns along:

* a frame start takes every requesting column of its side, because the four
  columns of a side present one event,
* a join takes every column that presents the newest event,
* a done takes every requesting column that is in the chosen column's
  store, or like it in no store. The others wait for a later request.

A side's four frame starts therefore cost one request, and so do the dones
of both sides when they are pending together.

==========  ==================================================================
Step        Action
==========  ==================================================================
SELECT      choose the request, register its kind and index
OPERAND     register the event of a frame start or decision, or the store of a
            done or close
COMPARE     compare the event with every slot tag and the newest event, read
            the store's slot and columns done
FIND        register the matching undecided slot and its age, the stale
            undecided slots, whether a frame start joins the newest event,
            the end of a store and the slot the request moves on
DECIDE      register the action of every slot and every write of APPLY
APPLY       load the triplicated registers and the slot data, acknowledge
REST        let the registered views catch up with the new state
==========  ==================================================================

The registers of OPERAND, COMPARE and FIND load on single copies of the
step, which keeps the step's voter off their wide enables. An upset there
spoils one request's compare at most, because everything APPLY writes is
decided under the triplicated step.

A frame start, a decision, a column done and a close take all seven steps.
An algorithm reset, the MAC's take and done, and the join of frame starts
that present the newest event while it is storing skip OPERAND and COMPARE
and take five. Slot state changes only in APPLY, so every request sees the
outcome of the one before, and the outcome of every meeting in the protocol
notes is unchanged.

In APPLY each slot takes one of four actions, registered in DECIDE.

=========  ===================================================================
Action     Slot state after it
=========  ===================================================================
hold       unchanged
release    an awaiting slot is freed, a storing slot gets a reject verdict
           (orphans, a reject, an algorithm reset)
accept     an awaiting slot is queued, a storing slot gets an accept verdict
advance    free to storing, storing to awaiting or, with its verdict, to
           queued or free, queued to sending, sending to free
=========  ===================================================================

The state codes are chosen so that each bit of the next state depends on
four inputs. That holds only because release and accept never reach a free,
queued or sending slot and advance never reaches an awaiting one, which the
masks of DECIDE guarantee.

The slot flags (free, undecided, awaiting, accepted while storing, sending),
the lowest free slot and store, the closing stores, the queue head and tail
and the match of every column's event with the newest event are registered
every cycle from the triplicated state. REST follows every APPLY, so no step
reads a view older than the state. Each step has at most about four LUT
levels after the voters.

* Every side presents each event once, so a side's frame start never
  belongs to the newest event when that side has already presented it. A
  frame start with the newest event's number from the other side joins
  that event's store, or writes nothing when the event was not stored.
* A frame start from a side that has not presented the newest event, with
  a number below the newest one, within 7 ticks (150 to 175 cycles) of the
  newest event's frame start, comes from a side out of step with the other
  and writes nothing. The other side of one event is granted at most 74
  cycles after its earliest head (Grant bound), and that head comes at most
  506.7 ns (64 cycles) after the first side's, so within 138 cycles.
* Every other frame start is a new event, whatever its number. It takes the
  lowest free slot and store, or counts a drop when there is none or while
  an algorithm reset is seen. After the upstream numbering moves in either
  direction, each event therefore gets its own slot even when it carries
  the number of an earlier one.
* The newest-event record lapses after 20 ticks (500 cycles) without a new
  event, so a frame start after a long gap is never taken for the other
  side of an old event.
* A decision matches an undecided slot with its number that is younger
  than 16 new events. After a move back two undecided slots can hold one
  number. A slot taken while an older undecided slot held its number
  carries the repeated flag, and a decision takes the slot without the flag
  when there is one, and otherwise the slot with it. Decisions come in event
  order, so the older event's decision takes the older slot and the newer
  slot is matched after it has gone. The decision releases every undecided
  slot taken before the one it matches, by their ages, and every undecided
  slot 16 new events old or older. A decision that matches no slot also
  releases the undecided slots whose number lies 1 to 127 below its own
  modulo 65,536. The order of the slots never depends on the numbers when a
  decision matches, so a jump of the upstream numbering cannot turn a new
  slot into an old one.
* A store closes when all eight columns are done, or when its age reaches 20
  ticks, between 475 and 500 cycles after the frame start.
* A column keeps its store, slot and a joined flag. The flag clears when the
  column is done and whenever its store ends, so a late word of a closed
  slot is not written.
* The MAC is offered the queue head four cycles after the head last moved,
  when the head's data has been read and corrected, and only after the done
  of the last slot has been handled, so at most one slot is SENDING.

Grant bound
^^^^^^^^^^^

A side's columns must be granted by ``clk_eth`` edge 74 after its earliest
present head (Column crossing). The head pointer steps at the first head,
which comes at least 90 link cycles after the previous window end, so the
side normally still reads the previous event when it moves, and its frame
start follows the dones of that event.

===========================================  ==========================
Step                                         Time
===========================================  ==========================
last publish of the previous event           link cycle A′ + 161
its dones seen by the controller             8 edges later at the latest
===========================================  ==========================

Here A′ is the previous window end. Once the dones are acknowledged, the
side enters its request phase an edge later and the controller sees the
frame start one more edge later. The controller handles one request at a
time, and a long request occupies it for seven cycles. The requests that
can come before the side's own are:

* the remainder of a request in progress (six cycles), once while the dones
  wait and once in the cycle between their acknowledgement and the frame
  start being seen, when a decision or a MAC request can be chosen,
* one store close (seven cycles). Stores open 250 cycles apart and close
  475 to 500 cycles after they open, so at most one close falls in this
  span,
* the other side's frame start (seven cycles), which is chosen ahead of a
  done, and ahead of a frame start of the right side when it is the left
  side's. The side then joins, or takes its own frame start two edges
  later when the other found no free slot.

The other side's done never delays a side, because the dones of one store
pending at one selection are taken together, and a done chosen earlier is
the request in progress. Decisions and MAC requests wait behind frame starts
and dones, so they enter only as a request in progress. A frame start is
granted six edges after its selection and a join four edges after.

=====  ===============================================================  =====
Chain  Steps in ``clk_eth`` edges                                       Grant
=====  ===============================================================  =====
A      dones seen, request in progress 6, close 7, other side's frame   40
       start 7, done 8 to the frame start being seen, request in
       progress 6, own frame start 6
B      dones through before the first head, frame start seen at edge    29
       5 after it, request in progress 6, close 7, other side's frame
       start 7, join 4
=====  ===============================================================  =====

Chain A puts the grant at most 8 + 40 = 48 edges (38.4 link cycles) after
the last publish, so by link cycle A′ + 199.4. The earliest present head
comes 144 link cycles after A′ or later, because a window that ends less
than 196 cycles after A′ admits only links that headed that late, so the
limit is A′ + 144 + 59.2 = A′ + 203.2. The margin is 3.8 link cycles in that
case and 7.8 with window ends 200 cycles apart and the widest band. Chain B
counts from the first head, which is never after the earliest present
head, and leaves 45 edges. An algorithm reset adds a request of five
cycles and is not counted, nor is a scrubber hold in the last towers of
the previous event, which delays its dones by up to six edges and can use
up the margin of chain A when the window end waits for the spacing.
``tb_readout`` checks every grant against 74 edges after the side's first
head in every case.

Decision sender
---------------

The decision sender runs on ``clk_alg``. It samples ``accept`` once per
output frame and decides the event whose frame came L event periods
earlier. The event is found by its position in time, and the decision
carries the number that its own frame carried, which is the number its
slot was stored under. A number is never derived from a later frame,
because the upstream numbering can move in between.

* ``accept`` passes a two-flop synchronizer. Its output is taken in cycle 77
  after ``frame_start``, so the pin is sampled at the clock edge that ends
  cycle 75 of the output frame, 1 µs after its first cycle.
* A 6-bit position steps at each ``frame_start`` by the time since the last
  one in periods of 150 cycles, rounded (76 to 225 cycles is one period),
  and by 16 for any gap of 16 periods or more. Frames follow a move of the
  read point as the event counter's ticks do, so the position counts the
  events that the frame stream skipped as that counter does for every move
  of less than 75 cycles either way.
* A 16-bit history holds one bit per position modulo 16. The bit is set by
  the frame's ``frame_start``, cleared by its decision, and cleared for every
  position that the frame stream skipped. An event is decided only while its
  bit is set, so an event never gets two decisions, and an event that had no
  output frame gets none.
* A 16-entry distributed RAM indexed by the position keeps the event number
  of each frame under SECDED (22 bits) and its link status word as two
  16-bit words under SECDED (44 bits). Both stay coded through the FIFO, and
  the status word through the slot data until the MAC queue reads it.
* The link status word comes from ``scan_start``, which for the next event
  can come before the frame. The two latest scans are kept with their event
  numbers, and the frame takes the one that carries its own number, or the
  older of the two when both do.
* The frame's full number is compared with the commit's target only to
  start a change. The change itself is followed by positions.

A change of accept latency follows the protocol notes (Accept latency change).

* At the first ``frame_start`` whose event reaches the committed target T
  while ``config_pending`` is high and the staged latency differs, L_old
  becomes the latency in force and L_new the staged one.
  ``latency_settled`` falls.
* While the change completes, each sample at position m decides the event at
  m − L_old, as long as that event is before T, which is the position of
  the frame that started the change.
* The sample that decides event T − 1 ends the change. Events from T on
  that fell due in the meantime (at most L_old − L_new) are then rejected in
  event order, one per cycle, and each counts in ``LATENCY_REJECTS``.
  ``latency_settled`` rises again.
* When L_new > L_old no event falls due early, and no decision leaves for
  L_new − L_old frames.

Sending the rejects after the decision of T − 1, not at the sample where they
fall due, keeps decisions in event order. A reject for event T sent earlier
would release the slots of T − 3 to T − 1 as orphans before their own
decisions.

The positions m − L_old and m − L, and their compares with T, are
registered from the latency state and the position, which hold for the 77
cycles from a frame start to its sample. A change ends at the first sample
whose old position reaches T, so the positions compared lie less than 32
apart.

The FIFO into ``clk_eth`` is four entries of 67 bits in distributed RAM
with triplicated Gray pointers, reusing the link FIFO's pointer,
synchronizer and reset bridge. An entry is the event number and the accept
under one code (23 bits) and the coded link status word. The accept is data
bit 16 of the number's codeword, and the code is linear, so it is added by
flipping the check bits of its own codeword without decoding the number. A
decision passes one register before the FIFO, and the registered full flag
rises at three entries to leave room for it. The FIFO takes that write even
when the flag has risen, because dropping it lost a reject of the sweep and
released the next event as an orphan (the top-level finding at a lowering
from 8 to 2). The FIFO carries at most two decisions per event, or one per
cycle during the reject sweep, which waits while the flag is up.

On ``clk_eth`` the FIFO head moves into a register, where the event and the
accept are corrected, and the slot controller takes it from there.

Algorithm reset handshake
^^^^^^^^^^^^^^^^^^^^^^^^^

The decision sender holds its own reset until ``clk_eth`` has seen it, so a
reset of one ``clk_alg`` cycle still releases the slots that wait for
decisions lost in the FIFO.

1. ``reset_alg`` sets a triplicated request on ``clk_alg``.
2. ``clk_eth`` synchronizes the request and acts on its rising edge: every
   AWAITING slot is freed, every STORING slot gets a reject verdict, and no
   new event is stored while the request is seen.
3. The acknowledgement returns to ``clk_alg`` and clears the request.
   The sender leaves reset when the acknowledgement has fallen again, about
   ten ``clk_alg`` cycles after ``reset_alg`` ends. A ``clk_eth`` reset
   counts as an acknowledgement.

A ``frame_start`` in those cycles is not taken. The event control shows no
output frame for several events after its reset, so none is lost in
operation.

Busy level
----------

Busy follows the protocol notes (Busy threshold): when busy rises, every
event that holds a slot undecided and every event of the trigger's reaction
time can still be accepted, so busy is asserted while the free slots F
satisfy F ≤ L + R + 3.

=====  ==========================  ============
L      R (assumed trigger delay)   BUSY_LEVEL
=====  ==========================  ============
2      2                           7
4      2                           9 (reset)
6      2                           11
8      2                           13
=====  ==========================  ============

At L = 7 and 8 the level is at or above the 22 − (L + 3) slots that are
free with an empty MAC queue, so busy stays asserted. The host must raise
BUSY_LEVEL with the accept latency. The free count crosses to ``clk_hk``
through a filtered synchronizer and is republished every eight ``clk_eth``
cycles, so busy follows a change of the free count within 64 ns plus three
``clk_hk`` cycles.

A ``clk_eth`` reset frees every slot and is no cause of busy. The top-level
bench reported busy after a CONTROL write that resets ``clk_eth``, and the
unit bench showed busy rising for that reset from a term that held it during
the reset. The term is gone. A loss of the URC PLL, which also resets
``clk_eth``, still raises busy through the clock monitor.

Scrubber
--------

The scrubber walks column 0 to 7, word 0 to 3,583, on the read port and
writes back through the column's write register.

======  ==================================================================
Step    Action
======  ==================================================================
ISSUE   read the word when the MAC does not read in this cycle
READ    five cycles, until the decoded word is registered
CHECK   count a double-bit word, go to DRAIN after a single-bit correction
DRAIN   hold the column's side until it has presented its last word
LOAD    load the re-encoded word into the column's write-back register
WRITE   write it back unless the MAC reads the same column in this cycle
RETRY   write it back if WRITE did not
======  ==================================================================

A column writes only into the slot it has joined. The scrubber therefore
drops the write-back of a word when the word's column was joined to the
word's slot in any cycle from the read on, and moves on, and the word is
read again in the next pass. The rule covers a column write to the word
after the read, and a column write in the cycle of the read, which leaves
the read undefined. The word's slot and then the joins are registered, so
a join is seen two cycles late, and it is used from the second READ cycle
on. That is in time because the side presents nothing from the cycle before
LOAD until the write-back. A column write between the read and the
write-back therefore comes by the last DRAIN cycle, and its join cancels
the word by WRITE. Words 3,520 to 3,583 fall in slots 22 and 23, which no
column joins.

The buffer has one write port per block, so no word is written from two
places in one cycle. The write-back register of a column is zero outside
LOAD, WRITE and RETRY, and a held, drained side presents zero words, so the OR of
the two is exactly one of them. WRITE does not write while the MAC reads
the same column, because the block would read and write in the same cycle.
RETRY follows every WRITE. The MAC reads at most every second cycle, so
RETRY is never blocked, and the scrubber's step never waits for the MAC's
read of the cycle.

A clean word takes seven cycles, and a MAC read in the ISSUE cycle delays
it by one. A corrected word takes eleven cycles with an idle side and the
MAC away, and at most fourteen.

==============================================  ==============================
Case                                            Pass
==============================================  ==============================
MAC idle, no corrections                        28,672 × 7 × 8 ns = 1.61 ms
MAC reading every second cycle                  28,672 × 8 × 8 ns = 1.84 ms
every word corrected, MAC reading, sides busy   28,672 × 14 × 8 ns = 3.21 ms
==============================================  ==============================

The worst pass is 3.21 ms against the requirement's 10 ms. The datapath
testbench measured 200,704 cycles (1.61 ms) for a pass with the MAC idle
(``pass_time``).

Counters
--------

Each source keeps a running 6-bit count of its events, which ``clk_hk``
sees through a Gray code. The orphans of one decision come many in a cycle,
so they pass a backlog that hands them on one per cycle. In ``clk_hk`` one
adder serves the twelve counters in turn and adds what the source's count
moved since the counter's last turn. A source brings at most three events
per ``clk_hk`` cycle, so in twelve cycles its count moves by at most 36 of
64. A counter read is answered in the counter's turn, at most twelve cycles
after the request, inside the 32 cycles the register file waits.

======================  ========================================================
Counter                 Source
======================  ========================================================
READOUT_DROPS           frame start of a new event with no slot, or during an
                        algorithm reset
READOUT_ORPHANS         undecided slots released by a newer decision, all of
                        them in that cycle
DECISIONS_DROPPED       decision that matched no undecided slot
LATENCY_REJECTS         reject sent by the sweep after a latency change
PACKETS_SENT            ``packet_sent`` from the MAC
READOUT_CORRECTED       single-bit word read on the MAC port, counted at the
                        buffer, so the MAC needs no port for it
READOUT_UNCORRECTABLE   double-bit word read on the MAC port
COLUMNS_MISSING         store closed with a column not done, once per store
ACCEPTS                 decision that accepted an undecided slot
SCRUB_BUFFER_FIXED      write-back of a corrected word
SCRUB_BUFFER_ERRORS     double-bit word found, once per pass that finds it
SCRUB_BUFFER_PASSES     completed pass over the eight columns
======================  ========================================================

Resets
------

==============  ==============================================================
Reset           Readout
==============  ==============================================================
``clk_alg``     Decision sender and decision FIFO held until ``clk_eth``
                has acknowledged, then as above.
``clk_eth``     Every slot free, MAC queue empty, scrubber back to word 0,
                both sides of all column crossings and of the decision FIFO
                held, busy not raised. The MAC port answers in the first
                cycle after.
one link side   Both sides of that side's crossing held. The
                controller keeps the columns joined, so the open store closes
                at its age limit with those columns missing. The side
                numbers its first event after the hold by the algorithm
                domain's count.
``clk_hk``      Registers to their reset values and counters to zero.
==============  ==============================================================

A crossing side leaves its hold four of its own cycles after both resets have
ended, as every link FIFO does. A frame head in those cycles is not stored.
A link cannot present one that early, because it must first align, which
takes the 256 µs tap scan.

Unit testbench
--------------

``make -f flow/readout.mk readout-test BUILD=build/readout`` lints the unit
and runs ``tb/readout/tb_readout.v`` in Icarus, one case per run, two side
by side. The testbench drives all 32 raw taps with per-link skews of up to 18
link cycles (52 in ``spread_absent`` and ``spread_whole``, where a frame runs
into the next period), from an event 0 that gives the crossings their
numbers and is not stored. It also drives the output frames, scans, event
number and offset flag of the algorithm domain, a trigger that answers each
frame with its wish for the event L events earlier by its own count, the
register file's side of the extension bus and the commit, and a MAC
stand-in that reads every word of every queued event and compares it with
the bytes sent. A monitor checks on every ``clk_eth``
cycle that the queued slots are the MAC queue, that at most one slot is
SENDING, that no two undecided slots hold one event and that no slot waits
more than 12 event periods. A second
monitor measures every grant of a side from its first head and fails a grant
later than 74 ``clk_eth`` edges (Grant bound). Each case reports its worst
grant per side.

=====================  ========================================================
Case                   Checks beyond every word and the monitor
=====================  ========================================================
normal                 every wanted event sent once, counters, READOUT_STATUS,
                       MAC and MDIO registers, a counter cleared by a write
drops                  MAC held: busy, fewest free slots 0, drops plus sent
                       events equal the events, dropped decisions equal drops
latency                raise 4 to 7 and lower 7 to 3, ``latency_settled`` low
                       exactly from the frame of T to the decision of T − 1,
                       LATENCY_REJECTS 4, no drop or dropped decision
latency_lower          raise 4 to 8 and lower 8 to 2: LATENCY_REJECTS 6, no
                       orphan, drop or dropped decision
busy_burst             24 events wanted in a row with the MAC at the wire
                       rate (2,724 cycles an event), the trigger withholding
                       an accept once busy has been high for two event
                       periods: busy rises, no drop and no dropped decision at
                       the reset BUSY_LEVEL
reset_alg              ``clk_alg`` reset of five cycles, a frame start in the
                       first cycle after it, events after it sent
reset_eth              ``clk_eth`` reset while sending, a MAC read answered in
                       the first cycle after it, busy not raised by it
reset_left/right       one side's link reset within a frame, four stores with
                       that side missing, the next stored whole under the
                       algorithm domain's count
reset_hk               ``clk_hk`` reset, a register read in the first cycle
                       after it returns the reset value
absent_link            one link per side with no head: its bytes zero, its
                       column flagged missing in every event sent,
                       COLUMNS_MISSING 24, no drop
spread_absent          as absent_link with the heads of each side spread over
                       link cycles 0 to 52 and both first heads in cycle 0
spread_whole           heads of each side spread over link cycles 0 to 52,
                       every link present: no column missing, no drop
late_link              left link 3 heads 60 link cycles after the first: its
                       column flagged missing, COLUMNS_MISSING 24
number_jump            the algorithm domain's numbers 222 up from event 12,
                       the links' not: the wanted events before 12 sent
                       under their own numbers and no later one, at least
                       33 slots released by age
absent_column          no head on the four links of left column 1: that
                       column flagged missing in every event sent,
                       COLUMNS_MISSING 24, no drop
upset                  single and double upset in words the MAC reads and in
                       unused words: one correction and one flag to the MAC,
                       SCRUB_BUFFER_FIXED 2 after two passes, word repaired;
                       one bit flipped in the event number, missing columns
                       and link status of the slot data, packets unchanged
replay_reset_storing   frame start just before ``clk_eth`` sees an algorithm
                       reset: the slot gets a reject verdict
replay_orphan          events stored while the frame stream restarts are
                       released by a newer decision
replay_short_reset     a one-cycle algorithm reset frees the awaiting slots
replay_join            the right links silent for three events while the
                       number that the crossings see is held, so the side
                       then presents a closed event: its frame start joins
                       nothing and takes no slot
=====================  ========================================================

The four replays are the slot findings of the protocol notes (Model
findings). ``latency_lower``, ``busy_burst`` and the busy check of
``reset_eth`` repeat the three readout findings of the top-level bench, and
each failed on the RTL before the fix (readout run record). The same run
plants ten faults in copies of the RTL, each of which its case must fail:
no orphan rule, a join of an awaited slot, a decision write dropped at the
FIFO flag, slot data read without correction, an algorithm reset never
seen, no reject sweep, a scrub write-back of the wrong word, a done for a
column without a head, one done per column and swapped column words.

Datapath testbench
------------------

``sh tb/readout/run_datapath_tests.sh build/readout/datapath`` runs
``tb/readout/tb_readout_datapath.v`` in Icarus, one case per run, two side
by side. The testbench drives both crossings and the buffer from the raw
taps of both sides, with the left links spread over the whole 52-cycle
window, and stands in for the slot controller and the MAC. Every word of
every event is read back through the MAC port and compared with the bytes
sent. A monitor checks in every cycle that no write-back is presented while
its side presents words, and that no write-back goes into a slot that its
column had joined in the cycle before.

=============  ===============================================================
Case           Checks beyond every word and the monitor
=============  ===============================================================
normal         eight events, one link of each side absent in one event and
               its column without a done, no correction or flag
pass_time      a pass of exactly 200,704 cycles with the MAC idle
buffer_upset   a single and a double upset in buffer words: one correction
               and one flag on the MAC port, one write-back, the double
               counted in two passes, the single word repaired
file_upset     a single and a double upset in tower file entries between
               their write and their read: the word corrected on the MAC
               port and written back, the double flagged
joined_word    upsets just ahead of the scrubber in the slot that column 0
               is streaming: write-backs dropped while joined, every word of
               the slot clean after two passes
=============  ===============================================================

The same run plants three faults in copies of the RTL, each of which its
case must fail: two share bits swapped in the tower file, an absent link
read as its stale bytes, and the join rule of the write-back removed.

Known limits
------------

* The unit misses the requirements' line for the readout buffer and MAC
  (4,500 LUTs and 58 block RAMs) on LUTs. The control alone (slot
  controller, decision sender, registers and the glue of ``readout``) is
  above its share of 2,500 LUTs. The figures and what limits them are in
  the readout run record.
* At an accept latency of 7 or 8 the busy level derived above keeps busy
  asserted, so 22 slots serve those latencies only with busy high or with a
  lower BUSY_LEVEL and the risk of drops in a long accept burst.
* At most four stores are open at once. A fifth new event in 500 cycles,
  which needs the two sides to number their events differently, is
  dropped.
* An event that holds an undecided slot but never gets a decision, because
  it had no output frame, has its slot taken by the decision of a later
  event with its number, unless a decision in between released it. The
  later event's packet then carries the earlier event's towers. This needs
  the upstream numbering to move back by one right after such an event.
* Two undecided slots that both carry the repeated flag and one number are
  told apart by slot index, not by age. This needs two moves back of the
  upstream numbering within about ten events.
* A side that missed the newest event and presents a lower number within 7
  ticks of it writes nothing, even when the numbering has really moved back
  at that event. This needs the side to miss exactly the event before the
  move and its next frame start to come less than 175 cycles after the
  other side's, which the arrival band and the grant bound allow down to
  112 cycles.
* A side out of step whose frame start comes before the other side's is
  taken for a new event. Its slot is released as an orphan by a later
  decision.
* A decision that matches no slot still releases by number, so after the
  upstream numbering moves back by up to 127, a decision for an event that
  was never stored can release slots stored after that event.
* A side that takes a number which the algorithm domain does not use keeps
  it until that domain measures its offset again. This needs most of the
  side's links to carry other numbers than the reference link in an event
  in which that domain measures its offset, or a side's first head after a
  reset or a gap outside the accepted arrival spread.
* A link that heads more than 52 link cycles before the others of its side,
  outside the specification's band, opens the join window alone. The
  others are then flagged missing in every event for as long as it does.
* The slot data (event number, missing columns, link status) and the decision
  FIFO correct a single-bit error but neither flag nor count a double-bit
  error, which reaches the packet header as read.
* Two column frame starts of different events in the same cycle are taken
  in column order, not oldest first. Frame starts of two events are 2 µs
  apart, so this needs a column more than 1.9 µs late.
* The store close comes 475 to 500 cycles after the frame start, not at
  exactly 500.
* A link that stops within a frame leaves the bytes of its missing towers
  as they were in its file, not zero. Its link status marks the event.
* The grant bound assumes no algorithm reset and no scrubber hold late in
  the previous event. Such a hold can use up the margin of 3.8 link cycles
  left when a window end waits for the spacing. The testbench does not line
  up the requests of the worst chain.
* A column with a link that is not present writes its words into its slot
  and keeps the slot storing until the age limit. Its frame start is raised
  before the window ends.
* ``clk_eth`` misses its 166 MHz out of context in the datapath run. The
  buffer alone meets it, and the misses start in the Ethernet side of the
  column crossings. The figures are in the run record of the buffer read
  pipeline.
