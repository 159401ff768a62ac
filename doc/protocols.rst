Protocol notes
==============

Two protocols carry most of the ordering hazards in the sorter, so we fixed
them in Murphi models before their RTL. The readout slot protocol runs between
``clk_alg`` and ``clk_eth``. The scrubber runs on port B of every coefficient
RAM on ``clk_hk``, against calibration reads on port A and host writes. Both
models run with ``make -f flow/model.mk model``, outside CI. The rules below
are what the RTL implements and what its testbench checks. Where the models
forced a decision, the rule says so.

Readout slots
-------------

The Ethernet domain owns every readout slot. The algorithm domain never names
a slot. It sends one decision per event, in event order, through a register
FIFO with Gray pointers, and the Ethernet domain matches the decision to a
slot by event number.

Slot states
^^^^^^^^^^^

Each of the 22 slots has its own triplicated state register, which also
holds the verdict of a storing slot. A slot is in exactly one state, so it
can never sit on two lists. The free slot for a new event is the
lowest-numbered ``FREE`` slot.

==========  ================================================================
State       Meaning
==========  ================================================================
FREE        holds nothing
STORING     columns are writing the event, a decision may already be noted
AWAITING    stored, no decision yet
QUEUED      accepted, its number is in the MAC queue
SENDING     the MAC is reading it
==========  ================================================================

A ``STORING`` slot carries a verdict (none, accept or reject) and a done bit
per column. Every slot carries its 16-bit event number as its tag, and its
age, the new events seen since it was taken, up to 16. The missing columns
and the link status word go to the MAC as data and take no part in the
protocol. The MAC queue is a FIFO of 22 slot numbers. Its order is the order
in which accepts were matched.

Messages
^^^^^^^^

================  ============  ================================================
Message           Path          Content
================  ============  ================================================
frame start       column FIFO   head tag of a column, with the side's event
                                number
column done       column FIFO   the column's 160th word of the event
decision          decision      event number (16 bits), accept (1 bit), link
                  FIFO          status word (32 bits)
================  ============  ================================================

Normal operation
^^^^^^^^^^^^^^^^

* The first column to present the frame start of a new event takes the
  lowest ``FREE`` slot, tags it with the event number and sets it
  ``STORING``. The other seven columns join that slot when they present the
  same number and have not presented that event yet. If no slot is free,
  the event is not stored and ``READOUT_DROPS`` counts it. The later
  columns of that event then write nothing.
* A column writes its 160 words into the slot it joined. When every column
  is done, the slot becomes ``AWAITING``, or follows the verdict it already
  holds.
* A store that is still open 475 to 500 ``clk_eth`` cycles (two event
  periods, counted in ticks of 25 cycles) after its frame start is closed.
  Columns that did not finish are marked missing, and the MAC sends their
  words as zero with the missing bits in the event header. A late column word for a closed slot is discarded. This keeps a dead
  side from holding a slot and from mixing two events in one packet.
* A decision is matched against the slots that are ``STORING`` with no
  verdict or ``AWAITING``. An accept of an ``AWAITING`` slot queues it. A
  reject frees it. A decision for a ``STORING`` slot is noted as its verdict
  and applied when the store ends.
* The MAC takes the head of its queue, sets that slot ``SENDING``, sends the
  two packets and frees the slot.

Decision matching
^^^^^^^^^^^^^^^^^

Decisions arrive in event order, one per event. A decision for event n
therefore means that no decision will come for any held event older than n.
The decision carries the number that the event's own output frame carried,
taken with the event through the accept latency, so it is the number that
the event's slot was stored under even when the upstream numbering moves
within the latency. A decision matches an undecided slot with tag n that is
younger than 16 new events.

* Every undecided slot taken before the matched one, by age, is released
  as if rejected, and ``READOUT_ORPHANS`` counts it. Without this rule a
  slot stored just before an algorithm reset waited for ever.
* Every undecided slot 16 new events old or older is released in the same
  way by any decision, and never matches one. A slot whose decision was
  lost when the upstream numbering moved is therefore freed at most 17
  events later, and its tag cannot alias a later number.
* A decision that matches no slot releases the undecided slots whose tag
  lies 1 to 127 below n modulo 65,536.
* A decision that matches no undecided slot is dropped and counted in
  ``DECISIONS_DROPPED``. This covers events dropped for lack of a slot,
  events not stored during an algorithm reset and events lost to an Ethernet
  reset. It is not an error.
* A decision for an event whose slot already has a verdict, or is
  ``QUEUED`` or ``SENDING``, is a protocol error. The model checks that this
  never happens.

The oldest undecided slot is at most L + 2 events old when its decision or a
newer one arrives, where L is the accept latency. With L up to 8 that is 10
events, under the age of 16 at which a slot stops matching. Ordering by age
keeps a jump of the upstream numbering from making a new slot look older
than a decision.

After the upstream numbering moves back, a new event can carry the number
of an older one that still holds an undecided slot. The new event still
takes its own slot, which is marked as repeated, and a decision takes an
unmarked slot with its number before a marked one. Decisions come in event
order, so the older event's decision takes the older slot. A decision can
match the slot of another event only when the older of two events with one
number gets no decision of its own and none between them releases it.

Where requests meet
^^^^^^^^^^^^^^^^^^^

One slot controller on ``clk_eth`` handles one request at a time, in this
priority order: reset, store close, frame start, column done, decision, MAC
take, MAC done. Each request takes five or seven cycles and the others wait,
and a MAC done is handled before the next take, so the outcome of every
meeting is that of the order above.

==================================  ==========================================
Meeting                             Outcome
==================================  ==========================================
frame start and a slot freed in     the frame start sees the slot as not yet
the same cycle                      free, and may drop the event
two columns present one new         the first handled takes the slot, the
number in one cycle                 second joins it
decision and the close of the       the close is handled first, so the
store it matches                    verdict is applied at once
decision and the store end of a     order is free, and the outcome is the same
slot it matches
two frame starts of different       they are handled in column order, and
events                              the second takes its own slot, or writes
                                    nothing when its number lies below the
                                    first's
==================================  ==========================================

Accept latency change
^^^^^^^^^^^^^^^^^^^^^

The accept for event n arrives on the accept input during the event period
n + L, and the algorithm domain samples it once per event. The latency can
never wait for a moment when no event awaits its decision, because in normal
running one always does. We therefore change it at the commit's target event
T and settle the overlap as follows.

* Events before T keep the old latency L_old. Events from T on use the new
  latency L_new.
* Decisions still leave in event order. The decision for an event from T on
  waits until every event before T has had its decision.
* An event whose decision falls due while its accept sample has already been
  used for an older event, or while older events still wait, is rejected
  without a sample and counted in ``LATENCY_REJECTS``. This happens only when
  L_new < L_old, to at most L_old - L_new events.
* When L_new > L_old, no decision leaves for L_new - L_old event periods.
  Nothing is lost.

The change is complete once the decision for event T - 1 has left, which is
at most L_old event periods after T, or 16 µs at the longest latency. The
algorithm domain counts as having passed T only then, so the commit's pending
bit clears within 4 + 8 events of the commit, and a second commit is refused
until it does. The upstream trigger must switch its own latency at event T.

Busy threshold
^^^^^^^^^^^^^^

The decision for event n is sampled 1 µs into the output frame of event
n + L. Output frames leave about 2.7 µs after an event's last tower, so the
sample can fall after the frame start of event n + L + 2. When the frame
start of event m takes its slot, up to L + 3 events (m − L − 2 to m) then
hold slots without a decision.

When busy rises at the frame start of event b, accepts can still arrive for
those L + 3 events and for the R events whose frames begin during the
upstream trigger's reaction time. Each can become a queued slot. The events
after them are rejected but still hold L + 3 slots at each frame start until
their decisions arrive. With Q queued slots at the rise, the need peaks at
Q + 2 (L + 3) + R slots while the MAC may not have sent any, and the free
slots at the rise are F = 22 − Q − (L + 3). No event is dropped if
F ≥ L + R + 3 when busy rises, so busy is asserted when F ≤ L + R + 3.

With R = 2 (an assumed figure until the trigger's reaction time is known)
busy rises at 9 free slots at the reset latency of 4. At L = 7 and 8 the
level reaches the 22 − (L + 3) slots that are free with an empty queue, so
busy stays asserted, and 22 slots cannot take an accept burst at those
latencies without loss. A busy that falls and rises again restarts the
trigger's reaction time, which the derivation does not cover.

An earlier derivation counted L + R and missed the events held undecided at
the rise. The top-level bench then lost three events under a burst of
accepts at the reset latency, and the readout bench loses four at that
level (case ``busy_burst``).

Resets
^^^^^^

Either reset clears both pointers of the decision FIFO. A write into the FIFO
is accepted only when both sides are out of reset, as for every FIFO in the
clock and reset plan.

==========================  ==================================================
Reset                       Effect on the slot protocol
==========================  ==================================================
``clk_alg`` alone           Decisions in the FIFO are lost. When the Ethernet
                            domain sees the reset it frees every
                            ``AWAITING`` slot, gives every ``STORING`` slot a
                            reject verdict (it is freed when its store ends)
                            and stores no new event until the reset is
                            released. Such events count in ``READOUT_DROPS``.
                            After release the algorithm domain sends
                            decisions from its first event marker on, and
                            events stored before that are released by the
                            matching rule.
``clk_eth`` alone           Every slot is free, the MAC queue is empty and the
                            column FIFOs restart at their next head tag. A
                            packet half sent is cut short. The MAC drops
                            TX_EN at once, so the far end sees a frame with a
                            bad FCS and discards it. That event is never
                            resent. Decisions for events no longer held are
                            dropped by the matching rule. Busy does not rise,
                            since every slot is free.
one side's link domain      Its column FIFOs are reset. A store in progress
                            is closed with that side's columns missing.
==========================  ==================================================

An algorithm-domain reset must be seen by the Ethernet domain, however short
it is. The readout's decision sender therefore holds its side of the
``clk_alg`` reset until the ``clk_eth`` synchronizer has returned it, and the
Ethernet domain acts on it
before the next event marker. The model found both needs (see Model findings
below).

Timing the protocol relies on
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model explores every order of events within these bounds and no others.

* A column finishes an event within one event period after its frame start.
  It writes 160 words at one per link cycle, 1.6 µs of the 2 µs period.
* A decision is read from the FIFO within one event period after it was
  written. The slot controller reads one per cycle when the FIFO is not
  empty.
* The Ethernet domain sees an algorithm reset within one event period. The
  synchronizer takes three ``clk_eth`` cycles.
* Both domains number events alike. Each crossing numbers its side's events
  itself and takes the algorithm domain's number after a reset or a gap in
  its heads, while that domain waits for a new offset (the reference
  link's number, when most of all 32 links disagreed at once) and at its
  first head after each measurement. The frames' own numbers never set
  it, and a frame with a wrong event number is stored under the side's
  number. A slot
  that gets no decision is freed by age at most 17 events later.

What the model leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^

The model has two slots (and a second run with three), two columns (one per
side), accept latencies 2 and 3, and events named by their age in markers
rather than by a number, so it does not check the 16-bit tags, the
repeated flag, the ages, the release of stale slots or the refusal of a
lower number from the side that has not presented the newest event. It has no limit on open stores, which the RTL holds in four
entries and which drop a new event when all four are in use. It does not model the busy output or the
upstream trigger's response, so it allows drops and does not check the busy
threshold above, which is derived by hand. It does not model counters, link
status words or word-level writes (a column writes its whole share at
once). The event number wrap is checked only in that the ages stay within
L + 2, which the invariant shows. A column cannot start an event in the
model after the next marker has passed.

Scrubber
--------

Every block RAM word is SECDED-protected and corrected when read. A scrubber
walks each RAM group, reads and checks every word and writes back a word
that it corrected. A write-back must never overwrite a word written after the
scrubber read it, and must never meet a read of the same address on the
other port.

Coefficient RAM port B
^^^^^^^^^^^^^^^^^^^^^^

Port B of each coefficient RAM runs on ``clk_hk`` and serves host reads and
writes and the scrubber. One operation takes one cycle. A coefficient entry
is one codeword in two halves at consecutive addresses, so the scrubber works
on an entry in these steps.

======  ===================================================================
Step    Action
======  ===================================================================
READ0   read half 0 of the entry
READ1   read half 1
CHECK   decode, count a corrected or uncorrectable word, and go to WRITE0
        only when a single error was corrected
WRITE0  write half 0 of the corrected codeword
WRITE1  write half 1, then move to the next entry
======  ===================================================================

The scrubber's state is its entry address, the two read halves and the
corrected codeword. An uncorrectable word is counted and not written back.

Port B serves, in priority order, the second half of a host write, a new host
write and the scrubber. A host write always takes two consecutive cycles, so
no scrubber read falls between its halves. A host write to the entry that
the scrubber holds (after READ0 and before the end of WRITE1) cancels the
scrub of that entry, and the scrubber moves to the next entry. The scrubber
sees the newer word on its next pass.

Write window in the active bank
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Port A reads the active bank on the link clock, and a port B write to the
address being read leaves the read data undefined. That can corrupt several
bits, which SECDED cannot correct. Host writes never reach the active bank,
so the hazard is the scrubber's write-back, and the rule is this.

* The calibration unit drives ``coeff_quiet`` high from link cycle 178 to
  cycle 199 of every frame. Towers occupy cycles 12 to 171, so the last
  half read ends by cycle 175 and the next frame's first read is at cycle 212.
* ``clk_hk`` samples ``coeff_quiet`` through a two-flop synchronizer. A
  write-back into the active bank, or into either bank while a commit is
  pending, is issued only in a cycle where the synchronized copy is high.
  Otherwise the scrubber holds its write-back and waits.
* ``coeff_quiet`` falls at cycle 200. The synchronized copy falls at most
  three ``clk_hk`` cycles (60 ns) later, and a write issued in the last
  cycle ends 20 ns after that, so the last write ends by cycle 208. That is
  40 ns before the first read at cycle 212.
* The window seen from ``clk_hk`` is at least 220 ns - 60 ns = 160 ns, or
  eight cycles, enough for four write-backs per frame.
* While a link clock is reported missing, its unit does no reads and
  write-backs into its active bank are allowed in any cycle. The link domain
  leaves reset only when no write-back into its active bank is in progress,
  and then starts with ``coeff_quiet`` low. Reads begin only after alignment,
  at least 256 µs later.

Writes into the shadow bank need no window, since port A does not read it.

Bank swap
^^^^^^^^^

The commit sequence of the interface specification swaps the banks at the
target event. We add two rules that the model needed.

* The register file accepts ``COMMIT`` only after ``coeff_done`` of the last
  coefficient write, so a unit never swaps in a bank that is still being
  written.
* Each unit returns its bank in use to ``clk_hk`` through a two-flop
  synchronizer. ``coeff_pending`` clears only when every unit reports the
  new bank or is held in reset. Until then the scrubber treats both banks as
  active. A unit picks its bank from the committed bank number and the target
  event, never by toggling on a request, so a reset between its swap and the
  report cannot swap it twice.

Readout buffer
^^^^^^^^^^^^^^

The readout buffer is scrubbed on ``clk_eth`` with the same steps on one word
at a time (a raw word is one codeword). Columns write on port A, and the MAC
and the scrubber share port B, the MAC first. All of them run on one clock,
so no window is needed. A column write to the address held by the scrubber,
including a write in the cycle of the write-back itself, cancels that word's
scrub and suppresses its write-back. This pipeline is not modelled, because
it has no second clock and its cancel rule is the one checked for port B of
the coefficient RAMs.

Scrub periods
^^^^^^^^^^^^^

The coefficient scrubber walks the 32 RAMs one after another. Port B reaches
the lower 512 words of each 1,024-word block, which are 2 banks × 128 entries,
and the scrubber reads all of them, although only 80 entries per bank are in
use. No port reaches the upper 512 words. A clean entry takes six ``clk_hk``
cycles, with the sequencer's request and reply.

* Reads: 32 × 256 entries × 6 cycles × 20 ns = 0.983 ms per pass. The
  control bench measures 0.988 ms for a clean pass.
* Write-backs: a shadow-bank entry needs a few more cycles. An active-bank
  entry waits for its unit's window, at most 128 cycles (2.56 µs, more than
  one frame), and is dropped and repaired on the next pass if none comes.
  Even if every entry needed a write-back in one pass and every windowed one
  waited the full time, the pass would take 8.7 ms (the control notes give
  the sum).
* Host writes take port B cycles from the scrubber. The SPI port delivers at
  most one write per transfer (5.6 µs), which costs the scrubber about 2 %
  of its cycles.

The worst pass is 8.7 ms against the requirement's 10 ms, so every word is
read and checked within 10 ms. A word whose write-back found no window is
repaired one pass later, so its single-bit error can last up to two passes.

The readout buffer has eight columns of 3,584 words, and one scrubber walks
them in turn on port B, which the MAC also reads and has first. A clean word
takes seven ``clk_eth`` cycles. The datapath bench measures a pass of
1.61 ms with the MAC idle, and with every word corrected, the MAC reading and
the sides busy the derived worst pass is 3.21 ms (readout note, Scrubber).

What the model leaves out
^^^^^^^^^^^^^^^^^^^^^^^^^

The model has one coefficient RAM with one entry per bank, two data versions
per entry and at most one upset per codeword between write-backs. Port A
reads one entry per frame. The quiet window and the synchronizer are
abstracted to their order: the model lets a link start reading only after
``clk_hk`` has seen ``coeff_quiet`` low and no port B write to the active
bank is in its cycle, which is the margin derived above. A link clock may
stop in any state and return only after the monitor has reported it. The
model does not check the scrub period (it checks that a pass can always
complete), does not model the readout buffer scrubber, and does not model
double upsets, which SECDED only detects.

Model findings
--------------

The models found the rules below missing. Each finding is kept as a replay
case for the testbench.

==================================  ==========================================
Finding                             Rule that fixed it
==================================  ==========================================
A frame start in the cycles before  The Ethernet domain acts on an algorithm
the Ethernet domain sees an         reset before the next event marker, and
algorithm reset, with the reset     gives a slot that is storing a reject
held, leaves a slot that never      verdict.
gets a decision.
An event stored just before the     The matching rule's compare window must
algorithm domain's first marker     exceed L + 2 events. It does with 16-bit
after reset waits L + 2 events for  numbers.
the decision that releases it.
An algorithm reset shorter than     The reset is held until the Ethernet
the ``clk_eth`` synchronizer        domain has seen it.
clears the decision FIFO unseen,
and a slot waits for ever.
A newest-event record that never    The join of a frame start is valid only
expires lets a column join a slot   while its slot is still storing that
that closed one event-number wrap   event.
earlier.
A commit in the ``clk_hk`` cycle    ``COMMIT`` is accepted only after
of the last host write swaps in a   ``coeff_done`` of the last write.
bank that is being written.
A level swap request still high     The unit picks its bank from the committed
when a link leaves reset swaps the  bank number, and ``coeff_pending`` clears
banks a second time, and a          only on the unit's bank report.
calibration read meets a scrub
write-back.
==================================  ==========================================
