Clocks and resets
=================

The sorter's clocks come from the 10 MHz timing reference, the two forwarded
link clocks and the local 50 MHz oscillator. The link clocks and ``clk_alg``
are locked to the same reference at an unknown phase, and every crossing
between them is treated as asynchronous. ``clk_fast`` and ``clk_alg`` come
from one PLL. The ``clk_alg`` parity flag enters ``clk_fast`` in the 3.33 ns
between their edges, the event marker enters ``clk_alg`` from its
``clk_fast`` samples 10 ns ahead of a ``clk_alg`` edge, and the output
startup acts on ``clk_alg`` from ``clk_fast`` at fixed points of the event.
Pins, PLL settings and edge clock placement are in the pin and clock plan
(Pins and clocks).

Clocks
------

==================  ========  ==================================  ================================
Clock               Rate      Source                              Drives
==================  ========  ==================================  ================================
``ref``             10 MHz    LVCMOS25 pin on ULC_GPLL1T_IN       ULC PLL, presence monitor
``eclk_out``        150 MHz   ULC PLL CLKOP, ``ECLKSYNCB`` in     ``ODDRX2F`` of the object
                              bank 6                              output
``clk_alg``         75 MHz    ``CLKDIVF`` ÷2 of ``eclk_out``      FIFO read sides, event control,
                                                                  map, lanes, merge, framer,
                                                                  output gearing, accept sampling,
                                                                  decision FIFO write side,
                                                                  per-link counters
``clk_fast``        150 MHz   ULC PLL CLKOS, half a period        event marker and ``clk_alg``
                              after CLKOP                         phase sampling, output edge
                                                                  clock startup
``eclk_l/r``        200 MHz   forwarded clock pin,                ``IDDRX2F`` of the links
                              ``ECLKSYNCB`` in bank 6 or 3
``clk_link_l/r``    100 MHz   ``CLKDIVF`` ÷2 of ``eclk_l/r``      receivers, calibration port A,
                                                                  FIFO write sides, readout
                                                                  tower files
``clk_eth``         125 MHz   URC PLL from ``clk_hk``             readout crossings' read sides,
                                                                  slot controller, readout
                                                                  buffer, MAC, RGMII data
``clk_eth90``       125 MHz   URC PLL, 90°                        RGMII TXC only
``clk_hk``          50 MHz    oscillator on PCLKT1_0              SPI, registers, coefficient
                                                                  port B and scrubber, monitors,
                                                                  link edge clock startup, MDIO,
                                                                  busy, resets
==================  ========  ==================================  ================================

``clk_hk`` never depends on a clock that the sorter monitors, so busy, the
registers, the coefficient scrub and the reset control keep running while the
reference or a forwarded clock is missing. A loss of the oscillator itself is
not detected, and busy then holds its last value.

Crossings
---------

A synchronizer's first flop is fed straight from one register of the sending
domain, and every flop of the synchronizer carries ``async_reg``. A
triplicated register crosses as its three copies, each on its own two-flop
synchronizer, and the receiving domain votes after them. A single register
whose value becomes triplicated state crosses on three synchronizers, voted
after them. Data that a pointer or a handshake holds still (FIFO entries,
block RAM words, handed sums) is read without a synchronizer once the
pointer or handshake has crossed. Three kinds of crossing break these rules
as built, and the table says so in their rows: ``READ_MARGIN`` and the
decision sender's accept latency, target and pending cross as voted values,
STATUS bits 6 and 8 cross as logic of several registers, and each readout
crossing reads its side's event number and present flags on ``clk_eth``
without a synchronizer.

The bound is the routed delay that the flow's crossing check allows from the
sending register or pin to the first flop. It is the destination period
(``clk_hk`` 20 ns, ``clk_alg`` 13.3 ns, ``clk_link_l/r`` 10 ns, ``clk_eth``
8 ns, ``clk_fast`` 6.67 ns), the shorter of the two periods for a Gray
pointer or count, 3.33 ns for the parity flag into ``clk_fast`` and
6.67 ns for the marker copies into ``clk_alg``.

.. list-table::
   :header-rows: 1
   :widths: 11 27 38 24

   * - From, to
     - What
     - Method
     - Bound
   * - link to alg
     - calibrated towers, heads and trailers of each link (32 FIFOs)
     - one DP16KD per link in pseudo dual-port mode, SECDED words. A word is
       written on the link clock edge on which the write pointer that
       exposes it steps, and the pointer takes at least two ``clk_alg``
       cycles to cross.
     - None, the word has no routed path.
   * - link to alg, alg to link
     - the 6-bit Gray write and read pointers of each link FIFO
     - copies (``link_fifo_sync``)
     - 10 ns, the shorter period, so the skew stays under one destination
       period
   * - link to alg
     - aligned flag of each link, registered in its own domain
     - three synchronizers, voted (``triple_sync`` in event control)
     - 13.3 ns
   * - link to eth
     - head and tower pointers of each side's readout crossing (2-bit and
       5-bit Gray)
     - copies (``sync_copies``)
     - 8 ns
   * - link to eth
     - raw towers, 16 tower files per side of 32 entries (byte and SECDED
       share)
     - distributed RAM written on the link clock and read on ``clk_eth`` by
       the count of towers taken. A tower is published a cycle after the
       latest link's byte is written. The present flags clear and mask the
       words in the same registers.
     - None. The check takes only registers named ``storage`` as FIFO
       entries, so it fails these loads.
   * - link to eth
     - the side's event number and its valid flag (17 bits), and the
       present flag of each link (word masks and the mask of columns that
       report done)
     - voted values read on ``clk_eth`` without a synchronizer. The number
       loads at the first head, when the head pointer steps, and holds
       until the next first head. The present flags load at the window end
       and hold until the next one, at least 172 link cycles later, by when
       the event has been published and taken.
     - None, the check fails them.
   * - alg to link
     - ``readout_numbering`` of event control (18 bits), for the numbering
       of each readout crossing
     - copies of a register on ``clk_alg`` (``sync_copies``). The number
       is taken at a first head, between two steps of the count.
     - 10 ns
   * - link to hk
     - aligned flag of each link (``LINK_ALIGNED`` and busy)
     - two-flop synchronizer (``sync_bits``)
     - 20 ns
   * - link to hk
     - STATUS bit 6, all links aligned
     - the AND of the 32 aligned flags of both link domains in front of one
       two-flop synchronizer
     - None, the check fails it.
   * - link to hk
     - coefficient window (``coeff_quiet``) and bank in use of each unit
     - two-flop synchronizer, one per bit, into the scrubber
     - 20 ns
   * - link to hk
     - coefficient ECC counts of each side
     - per-cycle sums added into a backlog and handed over whole by a toggle
       handshake (``sum_sync``). The handed sums are still for at least two
       ``clk_hk`` cycles before they are read.
     - Request 20 ns, acknowledge 10 ns. The handed sums reach the counters
       through logic, so the check fails them.
   * - hk to link, link to hk
     - ``EYE`` reads: address bits 3:0 and a request toggle out, one 19-bit
       word of the address and the value back with the request's echo
     - read handshake (``read_sync``), two-flop synchronizers both ways.
       The link domain takes one word per request and echoes the request a
       cycle later. A read answers only when two samples in a row carry its
       own echo, agree, and hold the address asked for.
     - 10 ns out, 20 ns back
   * - hk to link
     - coefficient bank selection (``coeff_pending``, ``coeff_bank_new``,
       ``coeff_target``, 18 bits) to each side
     - copies with the two-sample agreement filter after the vote
       (``sync_stable_copies``)
     - 10 ns
   * - hk to link
     - realign toggle
     - three synchronizers, each change voted (``link_side_sync``)
     - 10 ns
   * - hk to link
     - coefficients (32 RAMs)
     - DP16KD in true dual-port mode, port B on ``clk_hk``, port A on the link
       clock. The host writes only the bank not in use, and the scrubber
       writes back only in a unit's quiet window.
     - None, the word has no routed path.
   * - hk to link
     - edge clock startup of each side: divider and ``IDDRX2F`` resets,
       ``ECLKSYNCB`` STOP
     - released while the edge clock is stopped (Pins and clocks, Edge clock
       startup)
     - None. The ``IDDRX2F`` resets are listed as asynchronous resets, the
       STOP and divider reset are not timed.
   * - alg to hk
     - event number (``EVENT_NUMBER`` and the commit target)
     - Gray register, two-flop synchronizer and agreement filter
       (``gray_sync``)
     - 13.3 ns
   * - hk to alg, alg to hk
     - ``READ_POINT``, ``LINK_STATUS``, active set and per-link counter
       reads (eight address bits and a request toggle out, a 40-bit word of
       the address and the value back with the echo), the counter clear
       toggle and the ``clk_hk`` reset of the counters
     - read handshake (``read_sync``) as for ``EYE``, and a counter is taken
       only as it passes the head of its ring. Two-flop synchronizers for
       the clear and the reset.
     - 13.3 ns out, 20 ns back
   * - alg to hk
     - ``reset_alg``, ``latency_settled`` and the flag that the event number
       has its offset (commit)
     - two-flop synchronizer each. The offset flag must then hold for eight
       ``clk_hk`` cycles, longer than the event number takes to cross.
     - 20 ns
   * - alg to hk
     - STATUS bit 8 and busy, read point valid
     - decoded from event control's voted state in front of a two-flop
       synchronizer, in the register file and again in the monitor
     - None, the check fails it.
   * - alg to hk
     - FIFO slip
     - toggle synchronizer (``pulse_sync``)
     - 20 ns
   * - alg to hk
     - ECC counts of the link FIFOs, map and lane lists
     - ``sum_sync`` as for the link sides
     - Request 20 ns, acknowledge 13.3 ns. The handed sums fail as above.
   * - alg to hk
     - latency rejects of the readout
     - running count, Gray register, two-flop synchronizer
     - 13.3 ns
   * - hk to alg
     - staged set to the lanes (144 bits), target event and pending
     - copies (``sync_copies``). The set is held in the synchronizer flops
       while a commit waits for its target (``sync_copies_hold``).
     - 13.3 ns
   * - hk to alg
     - ``READ_MARGIN``
     - the voted value into three synchronizers of event control, voted
       after them (``triple_sync``)
     - None, the check fails it as a vote in front.
   * - hk to alg
     - staged accept latency, target event and pending to the decision
       sender (21 bits)
     - the voted values into one two-flop synchronizer per bit with the
       agreement filter (``sync_stable``)
     - None, the check fails it as a vote in front.
   * - hk to alg
     - measure request
     - toggle synchronizer (``pulse_sync``)
     - 13.3 ns
   * - alg to eth
     - decisions with event number and link status (four entries of 58
       bits)
     - distributed RAM written on ``clk_alg``, read on ``clk_eth`` at the
       read pointer into one register
     - None. The entries are not named ``storage``, so the check fails
       them.
   * - alg to eth, eth to alg
     - the 6-bit Gray write and read pointers of the decision FIFO
     - copies (``link_fifo_sync``)
     - 8 ns
   * - alg to eth, eth to alg
     - algorithm reset handshake: request out, acknowledge and ``reset_eth``
       back
     - two-flop synchronizers
     - 8 ns out, 13.3 ns back
   * - eth to hk
     - readout counts (11 running counts)
     - Gray register, two-flop synchronizer
     - 8 ns
   * - eth to hk
     - free readout slots (5 bits), published every eight ``clk_eth``
       cycles
     - two-flop synchronizer with the agreement filter (``sync_stable``)
     - 20 ns
   * - hk to eth
     - MAC and IP addresses, UDP ports
     - The voted registers are re-registered on ``clk_hk`` one at a time into
       one word of index and value, which holds for two ``clk_hk`` cycles. It
       crosses through ``sync_bits``, a value is taken when two samples in a
       row agree, and each packet header takes the values at its start.
     - 8 ns
   * - alg to fast
     - ``clk_alg`` parity flag
     - three flops on ``clk_fast``, same PLL
     - 3.33 ns, the time from a ``clk_alg`` edge to the next ``clk_fast``
       edge. Clock insertion is not in the routed figure.
   * - fast to alg, fast to hk
     - output edge clock startup (``ODDRX2F`` reset, ALIGNWD of the
       ``clk_alg`` divider), ``phase_ok`` and ``gear_ready_out`` into the
       ``clk_alg`` reset, ``phase_ok`` into STATUS and busy
     - startup timed from ``clk_fast`` (Pins and clocks, Edge clock
       startup), asynchronous reset assertion, two-flop synchronizer into
       ``clk_hk``
     - 20 ns into ``clk_hk``. The ``ODDRX2F`` reset is listed as an
       asynchronous reset, ALIGNWD is not timed.
   * - ref, forwarded clocks to hk
     - clock presence
     - divider on the reference or forwarded clock pin, two-flop
       synchronizer and watchdog in ``clk_hk``
     - 20 ns
   * - PLLs to hk, fast
     - ``LOCK`` of both PLLs (STATUS bits 3 and 4, busy), ULC ``LOCK`` into
       the output startup
     - two-flop synchronizer into ``clk_hk``, asynchronous clear of the
       startup on ``clk_fast``
     - None, waived into ``clk_hk``. nextpnr gives no delay for a load of
       ``LOCK``, so only the structure is checked. The clear is listed as an
       asynchronous reset.
   * - pin to fast
     - event marker
     - three flops on ``clk_fast`` for the output startup and phase check,
       and per copy two flops and a copy register on ``clk_fast``
       (``marker_crossing``)
     - 6.67 ns
   * - fast to alg
     - event marker, the three copies of ``marker_crossing``
     - ``sync_copies`` on ``clk_alg``, voted after it, same PLL
     - 6.67 ns. The copy register is launched 3.33 ns after a ``clk_alg``
       edge and must be captured by the next one, 10 ns later less setup and
       the skew between the clock trees, so that every marker reaches
       ``clk_alg`` in the same cycle. Half of the 10 ns is kept for the
       skew, which the check does not see.
   * - pin to alg
     - accept
     - two-flop synchronizer
     - 13.3 ns
   * - pins to hk
     - SPI SCK, CS and MOSI, MDIO
     - two-flop synchronizer
     - 20 ns
   * - reset requests to every domain
     - resets
     - ``reset_sync``, asserted asynchronously and released synchronously
     - None, because the assertion is asynchronous and the release is one
       register in the receiving domain.
   * - between the two sides of each FIFO and crossing
     - reset holds
     - Either side's reset sets both holds asynchronously, and each side
       releases its hold four of its own cycles after both resets have
       ended. The four flops are triplicated and voted.
     - None, asynchronous reset.

The event marker, accept, SPI and MDIO pins have external interface budgets,
which are kept in the pin and clock plan (Pins and clocks, External
interfaces).

Configuration stability
  A commit sets T to the event number that ``clk_hk`` last saw plus 4. That
  number lags the algorithm domain by at most one event, so at least two
  events are read with the old set. A link sees the head of frame T more than
  3 µs after the commit (two events less the at most 40 ``clk_alg`` cycles,
  533 ns, by which a usable head can precede R). The agreement filter on the
  bank selection needs only three destination cycles of this. Without it, a
  frame head could fall in the one cycle in which ``coeff_pending``,
  ``coeff_target`` and ``coeff_bank_new`` show a mix of old and new bits, and
  that link would then take the new bank up to four events early.

Commit to the lanes
  Pending and the target change in the same ``clk_hk`` cycle and cross
  without a filter. The lanes switch only once pending has been seen for two
  cycles, so the target read with it is whole. The staged set moves four
  ``clk_hk`` cycles (80 ns) after pending rises, and the hold on the
  synchronizer flops rises within three ``clk_alg`` cycles (40 ns) of it, so
  the old set stays in force until the target scan. While held, a copy is
  not repaired from the vote, for about four events.

Commit to the decision sender
  The target and pending change together, and the staged accept latency
  moves four ``clk_hk`` cycles later, so the 21-bit vector holds for at least
  six ``clk_alg`` cycles between changes, as the agreement filter needs. An
  upset copy in the register file cannot reach the filter through the vote.

Values formed before the synchronizer
  STATUS bits 6 and 8 are formed by logic in the sending domains, and the
  monitor takes the read point valid bit the same way. A glitch of that
  logic that is sampled shows for one ``clk_hk`` cycle in STATUS and in busy.
  The aligned flags and the read point valid bit keep their last value while
  their clock is stopped, so after the synchronizer the register file clears
  bit 8 while the reference is missing, the ULC PLL unlocked or ``clk_alg``
  in reset, and a side's ``LINK_ALIGNED`` bits and bit 6 while the side's
  clock is missing or its domain in reset.

  ``READ_MARGIN`` is sampled after the register file's vote, so a new margin
  can be seen as a mix of old and new bits for a ``clk_alg`` cycle after a
  host write.

Resets
------

Every domain has its own reset, asserted asynchronously and released
synchronously by ``reset_sync``. The request into each ``reset_sync`` is an
OR of register outputs, the monitor's voted presence flags and the PLL lock
outputs, never a decode of a counter or of state.

.. list-table::
   :header-rows: 1
   :widths: 12 24 34 30

   * - Domain
     - Asserted by
     - What is reset
     - What the other domains see
   * - ``clk_hk``
     - power-up only
     - registers to their reset values, counters, commit state, SPI
     - Every other domain is held in reset until ``clk_hk`` has left reset.
   * - ``clk_link_l/r``
     - ``clk_hk`` reset, ``CONTROL`` bit 1 or 2, forwarded clock missing,
       edge clock startup not finished
     - receivers (alignment is lost and starts again with the tap scan),
       calibration pipelines, both sides of the side's 16 link FIFOs and of
       its readout crossing
     - The algorithm domain sees the side's FIFOs empty, marks those links
       bad in the link status and writes their towers as zero. The readout's
       open store closes at its age limit with the side's columns missing.
       Coefficient RAM contents and port B are untouched, and the commit
       counts the side as having swapped banks. A missing forwarded clock
       stops the side's clock, so its aligned flags keep their last value
       until the clock returns and the reset takes effect, while STATUS and
       ``LINK_ALIGNED`` show them clear.
   * - ``clk_alg``
     - ``clk_hk`` reset, ``CONTROL`` bit 0, ULC PLL unlocked (also after a
       reference loss), output edge clock startup not finished, phase not
       yet aligned
     - phase and event counters, slot counter, read point valid bit, reader,
       map writer, lanes, lists, merge, framer, both sides of all 32 link
       FIFOs, and the decision sender and decision FIFO until ``clk_eth`` has
       acknowledged the reset
     - Links drop their FIFO writes. The output pairs send zero words and no
       header. The readout releases every slot that awaits a decision, and
       the commit counts the domain as having passed its target.
   * - ``clk_eth``
     - ``clk_hk`` reset, ``CONTROL`` bit 3, URC PLL unlocked
     - slot controller (every slot free), MAC, buffer scrubber, both sides of
       the two readout crossings and of the decision FIFO
     - A packet in flight is cut short, so the PHY's far end sees a bad
       frame. The decision sender takes the reset as its acknowledgement.
       Busy is not raised.

A reset of either side of a link FIFO, a readout crossing or the decision
FIFO holds both sides, and each side leaves its hold four of its own cycles
after both resets have ended, so that a write never lands in a FIFO whose
reader still holds its pointer at 0. The link FIFO reader resynchronizes on
the head tag at its next R in any case.

The read point value R is kept through an algorithm-domain reset, and the
valid bit is cleared. The measurement that follows keeps R when it lands
within one cycle of it, so a reset alone does not move the output latency.
The map contents survive a reset, but no scan starts until a full event has
been written after R becomes valid, so stale words are never read.

A domain leaving reset takes the staged configuration set, and the decision
sender the staged accept latency. The link domains choose their coefficient
bank from the event number of each frame, so they need nothing more. The
algorithm domain must produce no objects for at least four events after
release, which the read point measurement takes anyway, so it cannot apply a
staged set before that set's target event. For the same reason, the commit
counts a domain held in reset as having passed the target, so that a long
outage cannot block every later commit.

Routed crossing check
---------------------

``flow/check_cdc.py`` runs after routing in ``make pnr`` and ``make
pnr-diagnostic``. It reads the routed netlist and the timing report of the
same run, with its detailed net timings, and walks every clocked input back
through logic to the registers, pins and PLL outputs that launch it. An
input launched from another domain is a crossing, and it fails when:

* it is not the data input of a flip-flop that carries ``async_reg`` and is
  fed straight from one register or pin of the other domain, or that flop
  feeds anything but a second ``async_reg`` flop,
* a vote of a triplicated register, or logic on one, lies in front of it,
* a copy of a triplicated register has no synchronizer of its own, or a
  synchronized copy is used without a vote,
* its routed delay is not under its bound, or nextpnr gives no delay.

Asynchronous resets and the words inside block RAMs are listed without a
bound. Registers named ``storage`` are taken as FIFO entries and bounded by
the destination period, and no other data is read through logic, so the
check cannot tell the tower files, the decision FIFO entries and the handed
sums from a fault. The flow passes ``--bound clk_alg:clk_fast=3.333`` and
waives the two ``LOCK`` outputs into ``clk_hk`` as not timed. A missing
report section, an unknown cell or an unrouted netlist stops the check.

On run 31 (commit ``c893b7c``, seed 3, without the TMR bands) the check
listed 3,581 crossings and failed 873 of them. Every failure broke a
structure rule, and no crossing that met the rules was over its bound. The
design has changed since, and two out-of-context runs of commit ``2ac36fd``
give the failures that the whole design should now show. They cover the
readout alone (728 of 897 crossings fail) and the register file with event
control, the decision sender and the monitor (233 of 521), each placed and
routed on seed 1 in the build folder and not kept as a run record. The
decision FIFO's 58 loads are in both and are counted once below.

=====================  ======  =======  ==================================================
Kind                   Run 31  2ac36fd  Crossings at ``2ac36fd``
=====================  ======  =======  ==================================================
no ``async_reg``       346     58       register after the decision FIFO
not a flip-flop        256     256      readout column byte registers, cleared by the
                                        present flags through their reset pin
logic in front         129     129      ``clk_hk`` counters fed from the handed sums
                                        (128), STATUS bit 6 (1)
voted logic in front   97      383      readout byte registers through the tower file
                                        select (256) and check bits (96), done mask and
                                        skip flag (30), STATUS bit 8 (1)
vote in front          45      77       ``READ_MARGIN`` (24), the decision sender's
                                        accept latency, target and pending (21),
                                        ``start_event`` from the side's number (32)
=====================  ======  =======  ==================================================

At ``c893b7c`` the byte registers took 16-entry tower files straight from
the RAM, and ``start_event`` was loaded from a single register, so those 256
and 32 loads failed without ``async_reg`` with the decision FIFO's 58, and
the check bits and STATUS bit 8 made the 97 of voted logic in front. The log
of run 31 was not kept, so this split comes from reading the RTL of
``c893b7c``. Its counts add up to those of the run, and the readout of
``c0c038b``, which still had that structure, failed out of context in the
same split, with 24 more loads of voted logic in front from a done mask
added after ``c893b7c``. Every crossing that passes in the out-of-context
runs is under 1.9 ns.

What is not checked
-------------------

* The check has no list of the crossings above. It checks each crossing's
  structure and delay by clock pair, and ``make pnr`` gives it no list of the
  expected pairs, so a crossing between two clocks that the plan does not
  pair is listed but not refused.
* No routed netlist with the TMR bands exists for the current design, so no
  sign-off run has been checked.
* Triplicated copies, Gray buses and FIFO entries are recognized by their
  register names alone.
* The bounds are in nextpnr's delay model, at its one corner, and leave out
  clock insertion. The parity flag's 3.33 ns assumes equal insertion on
  ``clk_alg`` and ``clk_fast``. The marker copies into ``clk_alg`` are held
  only to the 13.3 ns period, not to the 10 ns less setup and skew that
  they need.
* The ``LOCK`` outputs, the ``ECLKSYNCB`` STOP nets, ALIGNWD and the divider
  resets are not timed.
* The check does not show that a FIFO's pointers guard its entries and RAM
  words, that the values read without a synchronizer hold while they are
  read, or that the agreement filters and reset holds work. The reset,
  commit and readout cases of the verification plan exercise them in
  simulation, which does not model a metastable sample.
* Hold is checked per clock by the flow's timing check from nextpnr's hold
  analysis, which found no violation on run 31. nextpnr does not compare
  clocks of one PLL, so the parity flag into ``clk_fast`` and the marker
  copies into ``clk_alg`` have no hold check.
