Design review
=============

Before design work the plan was worked through with concrete cases for its
rates, buffer depths, clock crossings, resources and pins, and every budget
was recomputed. Each row below is a fault that was shown with a failing case,
and the plan was changed before any unit was built. The scan length, the bank
read and write arithmetic, the latency sum, the readout word count, the
Ethernet load and the resource totals were found correct.

A test or run is named as it appears in the verification plan or in
``runs/``. It is marked planned until it has run.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A slot taken from the frame's event number repeats at the counter wrap,
       because 2^16 is not a multiple of 3. Events 65,535 and 0 share slot 0,
       so the right-side towers of event 0 overwrite a slot still being
       scanned. A corrupted number field does the same on one link.
     - high
     - The slot comes from a triplicated modulo-3 counter stepped at R. The
       frame's number is only compared with the expected one.
     - ``event_counter_wrap``, ``corrupt_event_number`` (pass, top-level
       cases at ``b29751a``)
   * - 2
     - Reading "80 towers per pair" as 40 towers with both bytes needs 64
       pairs, and a sender built to the literal figure would be decoded
       wrongly.
     - high
     - A pair carries 80 towers of one map, pairs 0 to 7 of a side EM and 8
       to 15 hadronic. The bank rule and the write queue bound are derived
       for this order.
     - ``dense_map`` (pass, top-level cases at ``b29751a``), map bench
       ``dense`` with the queue bound (peak 2)
   * - 3
     - The CRC arrives after the towers are written, so a flag in the map
       word cannot carry it, and objects built on a corrupted frame left with
       clean quality bits.
     - medium
     - A 32-bit link status word per event travels beside the slots. Bit
       ``link_ok`` of an object is cleared when any link under its 6×6
       towers is bad, so such objects sort lower.
     - ``crc_error_quality`` (pass, top-level cases at ``b29751a``)
   * - 4
     - EM towers equal all around phi at eta 10 and 11 give every candidate
       an equal neighbour on its strict side, so a saturated map gives no
       object.
     - medium
     - The pattern is kept across the seam, and the candidate at phi 0 of a
       row that closes around phi is elected with the ring flag. A closed
       plateau whose phi 0 member has a higher neighbour, or which zig-zags
       between rows, still gives none, and this stays a known limit.
     - ``ring_plateau``, ``saturated_map`` (pass, top-level cases at
       ``b29751a``), lane bench plateaus
   * - 5
     - With a read point fixed to the event marker, frames that arrive early
       in the 2 µs period exceed 3 µs and late ones are read before they are
       written.
     - medium
     - Every link's head arrival is measured after alignment, and R is the
       latest arrival plus ``READ_MARGIN`` in a triplicated register. The
       output frame starts a fixed count after R.
     - ``arrival_sweep_100``, ``_700``, ``_1300``, ``_1900`` (pass, top-level
       cases at ``b29751a``)
   * - 6
     - The ÷2 divider of ``clk_alg`` can start on either 150 MHz edge, which
       moves the output by 6.67 ns after a relock.
     - medium
     - After every lock the marker edge is sampled on ``clk_fast`` and the
       divider is stepped with ``ALIGNWD`` to the fixed phase.
     - ``alg_phase_both`` (pass, equal latency in both phases, top-level
       cases at ``b29751a``)
   * - 7
     - A forwarded clock stops mid-frame and only the link side is reset, so
       the write pointer returns to 0 while the read pointer does not. Every
       later event then takes that side's towers at an offset, with a clean
       CRC.
     - high
     - A reset of either side resets both pointers, and the reader checks
       the head tag at every R, flags a slip and resynchronizes by the next
       event.
     - ``alg_reset_alone`` (pass), ``link_clock_drop_midframe`` (pass
       since row 21)
   * - 8
     - An algorithm-domain reset during readout lets a slot be granted while
       it is sent, replays stale slot numbers and frees a slot twice.
     - high
     - The readout buffer is written and read on ``clk_eth``, which owns
       every slot. The algorithm domain only sends decisions, and each
       domain's reset is part of the slot protocol and of its model.
     - ``make model`` (slots, no error), ``readout_reset_each_domain``
       (planned, readout not built)
   * - 9
     - During a long upstream outage the coefficient and readout RAMs had no
       running port, so they were neither scrubbed nor writable.
     - high
     - Each coefficient RAM has a second port on ``clk_hk`` and the readout
       buffer runs on ``clk_eth``. The map banks have no such port, hold
       only three events and are rewritten before they are read, and the
       specification states this exception.
     - ``outage_scrub`` (planned, scrubbers not built)
   * - 10
     - A threshold raise written register by register runs events with
       T_1 above T_2, and an accept latency changed mid-run matches an
       accept to the wrong event.
     - medium
     - Shadow registers are applied as one set at a target event in every
       domain. The commit refuses thresholds out of order, the coefficient
       banks swap at the same event, and the accept latency changes with the
       set at the target event. The upstream trigger must switch at the same
       event, which the sorter cannot check.
     - ``threshold_raise_midrun`` (pass, top-level cases at ``b29751a``),
       control bench refused commits (pass)
   * - 11
     - The top banks have no differential input, so the reference cannot be
       an LVDS pair in bank 0.
     - high
     - The reference is an LVCMOS25 input on ULC_GPLL1T_IN. It is not one
       of the 39 pairs of the requirements.
     - ``skeleton`` (packs and routes, ``runs/skeleton``)
   * - 12
     - nextpnr gives each bank's first edge clock ECLK0, and one ``CLKDIVF``
       serves ECLK0 of banks 6 and 7, so inputs in bank 6 and outputs in
       bank 7 claim the same divider.
     - high
     - The output pairs share bank 6 with the left inputs and take ECLK1.
     - ``skeleton`` (``runs/skeleton``, bank 7 outputs fail to route as
       predicted)
   * - 13
     - After a reference dropout the PLL must lock before anything
       realigns, and its lock time may exceed the 1 ms recovery limit.
     - high
     - Recovery is counted from lock with the data sheet's lock time, as
       derived in the sizes and margins (Busy and recovery). If the lock
       time exceeds the limit, the limit stays and the case is a known
       issue. The forwarded clocks need no PLL.
     - ``reference_dropout`` (pass with a short lock time); at the 15 ms
       lock time carried in the pin and clock plan the recovery took
       15,041 µs, a known miss
   * - 14
     - Out-of-context runs cannot see voters fed from three regions, and
       nextpnr has no multicycle exception for the merge's two-cycle pop.
     - medium
     - The merge selection is registered in stages. Each copy has its own
       regions, bands of six columns over rows 4 to 93 that hold copies a,
       b and c in turn, and the copies that one voter reads take three
       neighbouring bands near their logic, so voters stay within 18
       columns. A band takes copies up to 40 % of its flip-flop sites. The
       placement script gives each copy's packed
       cluster and distributed RAM the same region, binds each single copy
       to its band before placement and refuses a cluster that mixes copies.
       A carry chain that feeds several copies gets a buffer LUT in front of
       the flip-flops of all but one copy.
     - ``tmr-placement`` and ``tmr-placement-bad`` in CI; whole-design runs
       in ``runs/full``

Further cases
-------------

The cases below were found by working the plan through again after the table
above was written. Each was settled in the specification before the unit it
concerns was built, or is held in the specification and the test plan for a
unit that is not built yet. Row 21 is the exception: the top-level testbench
found it after event control was built.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 15
     - Reversing the comparisons at the phi seam gives two maxima on a
       plateau that crosses the seam without closing (EM towers of 10 at eta
       10 and 11, phi 28 to 31 and 0 to 4): ROI 28 wins by the pattern and
       ROI 0 by the reversal.
     - medium
     - The pattern is used unchanged across the seam, so the plateau's first
       ROI in phi order (28) is its one maximum. Only a row that closes
       around phi elects an extra maximum, at phi 0, with the ring flag.
     - lane bench seam plateau (pass), top ``ring_plateau`` with the seam
       pattern (pass)
   * - 16
     - A link ``CLKDIVF`` that restarts on the other 200 MHz edge moves the
       frame tag by 5 ns, so a re-measured arrival can step by one
       ``clk_alg`` cycle and move the objects by 13.3 ns with the towers
       arriving at the same time.
     - medium
     - A new read point replaces the held one only when it differs by more
       than one cycle. The step and the synchronizer's own uncertainty stay
       inside that band.
     - map bench ``readpoint`` (pass), top ``link_clock_drop_midframe``
       (pass, R unchanged across the realignment)
   * - 17
     - Voting only where a register is used lets an upset copy of a rarely
       written register stay wrong, so a later upset in a second copy flips
       the voted value.
     - high
     - Every copy of a triplicated register reloads from the vote every
       cycle (``tmr_reg``), so an upset copy is repaired at the next edge.
     - control bench two-upset cases (pass)
   * - 18
     - A commit toggle synchronized separately into each domain lands on
       different events, so one event can be calibrated with new
       coefficients on one side and old ones on the other, or scanned with
       thresholds that do not match its calibration.
     - high
     - A commit carries a target event four events ahead. Every link picks
       its bank from its own frame's event number and the lanes latch their
       set at the scan of the target event.
     - control bench threshold raise, calibration bench bank switch, top
       ``threshold_raise_midrun`` (all pass)
   * - 19
     - The accept latency may change only while no event awaits a decision,
       which never happens while events arrive every 2 µs, so a commit that
       changes it waits for ever or is always refused.
     - medium
     - The new latency takes effect at the commit's target event. Events
       before it keep the old latency, and the change completes at most
       eight events after the target. The readout is not built yet, so the
       rule is held in the readout protocol and its model.
     - ``make model`` (slots, latency change), readout tests planned
   * - 20
     - A scrub write-back into the active coefficient bank through the
       ``clk_hk`` port can meet a calibration read of the same word on the
       link clock, which leaves the read data undefined and can defeat
       SECDED.
     - high
     - Write-backs into the active bank go only in the quiet window of each
       link frame that carries no towers, signalled from the link domain,
       or while the link clock is reported missing. The scrubber is not
       built yet, so the rule is held in the scrub protocol and its model.
     - ``make model`` (scrub), scrubber tests planned
   * - 21
     - A forwarded clock stops for 30 µs in mid-frame and its side realigns
       when it returns. Every change of a link's alignment restarted the read
       point measurement, which drained the FIFOs and read nothing until it
       ended, so four events got no frame although R did not move. The
       global trigger aligns boards by latency and cannot tell such a gap
       from a fault.
     - high
     - While R is valid, the measurement runs beside normal reading. A
       result within one cycle of R keeps it, and a result earlier than R
       while an included link is unaligned is set aside. Only a
       move, or a result that the reads can hide, takes the full sequence,
       and the specification states which events then get no frame and how
       the host sees it.
     - map bench ``remeasure_hold``, ``remeasure_move``,
       ``remeasure_hidden`` with their planted faults (pass), top
       ``link_clock_drop_midframe`` (pass)

Area changes
------------

Four changes of the architecture cut the area so that the readout fits: one
eye-scan engine per link side, a map that reads each tower once, one readout
crossing per link side with SECDED shares in its tower files, and a slot
controller with 6-bit tags. They were worked through again with concrete
cases by readout bench runs with changed skews and clock phases, by scripts
and from the RTL. The eye-scan engine held in every case worked (a whole
side realigns 318 µs after its clock returns, a single link in about
581 µs at worst), as did the map schedule for a fully dense map and the
27-bit map words. The faults found are below.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 22
     - The column dones of a side wait behind the other side's dones and
       frame start, so the right side is granted 41 to 52 ``clk_eth``
       cycles after its first head, while the earliest link overwrites
       tower n at link cycle 34 + 2n. ``tb_readout normal`` fails in all 13
       events with ``clk_eth`` started 1 ns earlier, and a left spread of 12
       to 20 cycles fails in every event (104 to 1,183 wrong words).
     - high
     - A side's four frame starts are granted in one request and every
       pending done of one store in one request, and a done is asked only
       for columns with a joined link (``48071da``). The worst grant after a
       side's first head fell to 12 ``clk_eth`` edges, 15 at a spread of 20
       link cycles, against a derived bound of 29 and a tower-file limit of
       35.
     - ``tb_readout`` ``absent_link``, ``spread_absent`` and every grant
       checked against 29 (pass), with two planted faults
   * - 23
     - The crossing joins heads within 24 link cycles of its first head,
       where the specification allows a spread of 36 ``clk_alg`` cycles (48
       link cycles). A link 30 cycles late is good in the map but zero in
       every packet, with no missing bit.
     - high
     - Fixed (``2ac36fd``): a 52-cycle window and 32-entry files, and a link
       that is not present flags its column missing.
     - readout bench ``spread_whole`` and ``late_link``, top-level
       ``head_spread_readout``
   * - 24
     - A crossing that opens on a link heading 16 or more cycles after
       another ignores the earlier link's head in every later event, so that
       link reads zero with a good status and no missing bit, for as long as
       the pattern holds.
     - medium
     - Fixed inside the accepted spread: a window opens at any head 90
       cycles after the last window end. A link more than 52 cycles ahead
       still takes the window.
     - readout bench ``spread_whole``, top-level ``head_spread_*``
   * - 25
     - The side's event number is the OR of the numbers that head first, so
       one link sending 12 for event 8 stores the left side as event 12,
       drops events 8 (right) and 9, and sends event 8's towers under event
       12's header.
     - medium
     - Fixed: the side numbers its own events, and its frames' numbers
       never set its count. After a reset or a gap, while the algorithm
       domain waits for a new offset and at the first head after each
       measurement it takes that domain's number.
     - readout bench ``number_jump``, top-level ``number_first_link``,
       ``number_jump_readout`` and ``number_offset_alg_reset_*``
   * - 26
     - The slot controller's ``operand`` and the crossing's ``start_event``
       are single registers loaded into triplicated slot state. One upset
       bit 12 stops the storing of the next one or two events, and one
       upset bit 4 in a decision releases every undecided slot, which
       spoils more than one event.
     - medium
     - Open. Triplicate or code both, and judge newness in a 6-bit window.
     - shown from the RTL, no test
   * - 27
     - With 22 slots and an empty queue the free slots settle at 19 − L,
       which is at or below the busy level L + 5 at L = 7 and 8, so busy
       never falls, and any lower level allows drops (the burst need is 23
       and 24 slots).
     - high
     - Open. Events that begin after busy has been up for R periods could
       be released at once, which brings the level to about R + 1.
     - arithmetic (Sizes and margins, Busy level)
   * - 28
     - The requirements describe the map as 16 banks times four read copies.
       The built scan reads 28 of the 64 blocks, and banks 2, 4, 10 and 14
       are held once in the device.
     - high, by the requirements' text; no data is at risk
     - Open. All 64 blocks can be read by the same 16 decoders with a
       four-way bank select, for 36 more DP16KD (186 of 208).
     - script check of the bank tables
   * - 29
     - The Ethernet side reads a side's ``joined`` flags up to about link
       count 188, and the next first head can change them at count 185, so
       the last towers of an event may read new flags through an
       unsynchronized capture.
     - low
     - Fixed: the present flags change only at a window end, at least 11
       link cycles after the last take.
     - shown from the RTL, no test
   * - 30
     - The specification's scrubbing exception names the map banks, link
       FIFOs and lane lists but not the eye-scan records, tower files and
       slot data, which are also refreshed only by their traffic.
     - low
     - The specification names them.
     - document
   * - 31
     - While the algorithm domain waits for a new offset, a side whose links
       mostly carry another number follows them. After a ``clk_alg`` reset
       with the right links 3 high, the offset is taken from a left link,
       the right side keeps numbers 3 above it, and accepted events lose
       their packets or carry the towers of the event 3 earlier long after
       every number is right again.
     - high
     - Fixed: a side takes the algorithm domain's number while the offset
       waits (the reference link's number after a majority of wrong heads)
       and at its first head after each measurement, and never its own
       frames' numbers.
     - top-level ``number_offset_alg_reset_*``, readout bench
       ``replay_join``
