Top-level verification
======================

The sorter is checked at its pins against a C++ reference model. The model
is written from the specification and the interface specification alone,
and the testbench drives the Verilator model of the whole top level, with the
behavioural models of the ECP5 primitives in ``sim/``, as the crate would.
Every output frame is compared bit for bit with the model, every readout
packet byte for byte, and every run measures its latency and watches busy.
The decisions we took where the documents were silent are in
``doc/notes_verification.md`` and, for the readout and the upsets, under
Readout decisions below.

Reference model
---------------

The model in ``model/`` takes one event at a time: the raw EM and hadronic
maps, the coefficient entries of all 32 links, the trigger configuration and
the link faults to inject. It builds the 32 link frames, receives them again
with the sync, number and CRC checks, calibrates, finds every local maximum
with the ring election, forms the candidate objects and the best 16, and
writes the 75-word output frame with its CRC. A misaligned link is taken with
its towers at zero.

Its unit test (``make -C model test``) checks events worked out by hand.

=====================================  ==========================================
Check                                  Expected
=====================================  ==========================================
CRC of "123456789"                     0x29B1, and the output-frame CRC agrees
                                       with a table-driven CRC
link frame layout                      sync first, tower 5 at bit 88, zero
                                       padding, round trip through the receiver
calibration                            (200 − 8) · 200 >> 7 = 300, clipping and
                                       raw 255 both saturate
isolated maximum                       object word 0x8A0642CC, one candidate
3×3 tower plateau                      one maximum at its lower corner
plateau across the seam                one maximum at phi 28
ring around phi                        one maximum at phi 0 with the ring flag
saturated map                          exactly one maximum, at eta 4, phi 0
lattice of 110 maxima                  110 candidates, keys in falling order
CRC error, wrong number, truncation    status bits 5, 20 and 30, ``link_ok``
                                       cleared exactly over those links
=====================================  ==========================================

The readout part of the model (``model/readout_model.cpp``) builds the two
UDP packets of an event byte for byte from the raw towers that the links
carried, the readout registers, the packet sequence number and the link
status word. It also holds the accept rule: the accept of event n is the
sample taken in the output frame of event n + L, and after a commit whose
target is T, an event from T on whose frame n + L_new comes no later than
frame T − 1 + L_old gets no sample and counts as a latency reject.

=====================================  ==========================================
Check                                  Expected
=====================================  ==========================================
CRC-32 of "123456789"                  0xCBF43926
IPv4 header checksum                   0xB861 on a textbook header, and a
                                       packet header that sums to 0xFFFF
packet layout                          1,342 bytes after the SFD, addresses at
                                       reset, EtherType, IPv4 and UDP lengths
                                       1,324 and 1,304, event header fields
tower order                            eta 25, phi 7 at word 167, EM first, and
                                       a missing column sent as zero
FCS                                    CRC-32 over the packet and its FCS
                                       leaves the residue 0x2144DF1C
raw towers                             taken back unchanged from the frames
latency raise 4 to 6 at event 20       frames 24 and 25 decide nothing, nothing
                                       is rejected
latency lower 6 to 3 at event 40       events 40 to 42 rejected, frame 46
                                       decides event 43
busy level                             L + R + 3: 9 at the reset latency, 13 at 8
=====================================  ==========================================

``make -C model test-bad-input`` runs the test three more times, each with
one bad input, and passes only if each run fails: one tower of the saturated
map's eta 4 row at 254, one tower bit of a packet flipped after its FCS, and
the latency lowering registered one event late.

Testbench
---------

The harness in ``tb/top/`` is a C++ main that advances Verilator's timing
model with ``eventsPending`` and ``nextTimeSlot``. All pin changes fall on a
50 ps grid, which keeps the number of time slots low. A run simulates about
350 µs of chip time in 5 to 25 s.

=================  ==========================================================
Pins               Stimulus
=================  ==========================================================
``ref_clk``        10 MHz, its period off nominal by the case's ppm
``event_marker``   one reference period high every 20, 2 ns after the edge
link pairs         800-bit frames from the model at 400 Mb/s, locked to the
                   reference, each pair with a static skew (0 to 3 ns) and a
                   slow sinusoidal wander (120 ps, 150 µs)
link clocks        200 MHz, one edge per bit, a random phase per side
``osc_clk``        50 MHz with its own ppm offset and a slow swing
SPI                mode 0 at 10 MHz, 56-bit transfers, 400 ns between them
``accept``         low, or in readout cases one level per output frame from
                   the case's pattern, changed at the predicted first header
                   bit, so that it is steady from 0 to 2 µs after it
``mdio``           a PHY model at address 1 that samples on the rising edge
                   of ``mdc`` and drives read data 250 ns after it, pulled
                   up otherwise
=================  ==========================================================

The object port is deserialized from ``obj_clk`` and ``obj_data[3:0]``. The
harness learns where the data changes relative to the clock edges and samples
each bit half a bit later, so it makes no assumption on their alignment.

The RGMII port is decoded at the pins. A nibble and ``rgmii_tx_ctl`` are
taken at each edge of ``rgmii_txc``, bits 3:0 and TX_EN at the rising edge
and bits 7:4 and TX_EN XOR TX_ER at the falling one, and bytes with TX_EN
form a frame. The decoder records the smallest distance between a data change
and a ``rgmii_txc`` edge on either side.

Every run does the following.

* It polls STATUS until the reference, the ULC PLL lock, the ``clk_alg``
  phase, every link and the read point are reported good with busy clear,
  and then checks READ_POINT, LINK_ALIGNED and ID.
* From the next event on, it compares all 75 words of every output frame with
  the model, reports a frame that is missing, doubled or for an event never
  sent, and prints the first wrong word of each event with its fields.
* It measures the latency from the end of the last tower bit of the latest
  pair to the start of the first bit of word 1, and fails if it moves by more
  than one output bit (3.333 ns, plus the 50 ps grid) or exceeds 3 µs.
* It fails if busy is high at any time in a checked stretch, except in
  readout cases, where busy may also rise from the slot level.
* The runner fails a case that prints an ``ERROR`` line from an assertion in
  the design, even when every frame matched.

A readout case adds the following.

* Before any event is checked it reads the readout registers at their reset
  values (or writes and reads back other addresses and ports), checks that
  ``phy_reset_n`` stayed low from power-up, sets READOUT_CONTROL bit 0 and
  checks that ``phy_reset_n`` is high 1 µs later.
* With ``mdio`` set it writes one clause 22 write frame and one read frame
  through the MDIO register, polls bit 31 until it clears, and checks the
  frames the PHY model saw (preamble, start, operation, addresses,
  turnaround, data), the data returned in bits 15:0 and a 400 ns ``mdc``
  period.
* Every decoded frame must start with seven 0x55 and 0xD5, be 1,342 bytes
  long after the SFD, carry no TX_ER and follow the previous frame by at
  least 12 idle byte times. Its bytes are compared with the model one by
  one, which covers the addresses, EtherType, every IPv4 field and the header
  checksum, the UDP fields with checksum zero, the event header, all 1,280
  tower bytes and the FCS.
* Every accepted event must leave exactly once as its left packet followed by
  its right packet, in event order, with sequence numbers running on by one
  from 0 after power-up or a ``clk_eth`` reset. A packet for an event that
  was not accepted fails the case.
* The trigger honours busy: an accept is withheld when busy was high two
  event periods before the event's frames began. READOUT_DROPS must then stay
  zero unless ``clk_alg`` was held in reset, LATENCY_REJECTS must rise by
  exactly the model's rejects, PACKETS_SENT and ACCEPTS must match what was
  sent when nothing disturbed the run, and READOUT_STATUS must show
  22 − L − 3 to 22 − L − 1 free slots once the MAC has drained, since the
  decision of event m comes about 1.7 µs into the frame of event m + L + 1.
* Every output header must lie within 250 ns of the time from which accept
  was driven, so the level is steady from 0.5 µs to 1.5 µs after it.

Upset cases flip bits through Verilator's VPI in the RAM arrays and
registers named in ``tb/top/public.vlt``, in mid-traffic, and read every
memory counter and, for the scrubbed RAMs, every scrub counter before and
after. The bench clears the counters by a write first and, in these cases
only, starts every map, link FIFO, lane list and readout buffer word at
zero, as the device does, because Verilator starts them random and reads of
unwritten words would count.

=============  ===============================================================
Upset          Where and what must follow
=============  ===============================================================
map            one bit of the tower at eta 30 in one bank copy, in all three
               slots about 150 cycles after R (only the slot of the current
               event is read before it is rewritten): frames unchanged,
               MAP_CORRECTED up by 1 or 2 (each lane of the copy that reads
               the word counts); two check bits: MAP_UNCORRECTABLE instead
link FIFO      one bit of the entry written last while an older entry still
               waits in the RAM: frames unchanged, FIFO_CORRECTED up by
               exactly 1; two bits: FIFO_UNCORRECTABLE up by 1
coefficient    one data bit of tower 40 in the bank the unit reads: frames
               unchanged, COEFF_CORRECTED up, SCRUB_COEFF_FIXED up by exactly
               1 within 2.5 ms, the RAM word restored and the host read clean;
               two check bits: frames unchanged, COEFF_UNCORRECTABLE and
               SCRUB_COEFF_ERRORS up, the word left alone, bit 31 on a host
               read
lane list      one data bit in every word of one lane's store just after the
               lists are published: frames unchanged, LIST_CORRECTED up by 1
               to 32; two bits: LIST_UNCORRECTABLE, one event may differ
buffer         one bit of one word of the slot that holds the event, found by
               its content: packets unchanged, the MAC or the scrubber counts
               it once; two check bits: READOUT_UNCORRECTABLE up by exactly 1
               and bit 4 of the header flags in the left packet
TMR register   copy a of ACCEPT_LATENCY (``clk_hk``) or of the lane scan
               counter (``clk_alg``): copies equal again 200 ns later, frames
               unchanged
datapath       the framer's running CRC in mid-frame: exactly one event's
               frame differs, every other frame is correct
=============  ===============================================================

Where a case changes nothing in a counter group, that group is only printed.
``counters_quiet`` runs without an upset and requires every memory and scrub
counter to stay still.

Readout decisions
-----------------

Where the documents leave the bench a choice, it takes the following.

* The packet sequence number of the first packet after power-up or after a
  ``clk_eth`` reset is 0, and each packet adds one, so an event's right
  packet carries its left packet's number plus one.
* The trigger's reaction time is the assumed R = 2 events of the busy
  threshold derivation. An accept is withheld for an event whose frames
  began when busy had been high for two event periods or more.
* BUSY_LEVEL must read 9 at reset. A case that runs at a longer accept
  latency writes the derivation's L + R + 3 for its longest latency before any
  event is checked, as a host would.
* A commit that changes ACCEPT_LATENCY must clear its pending bit within
  13 event periods plus the 4 µs poll, the 4 + 8 events of the readout
  protocol and one event of ``clk_hk`` lag. The same bound holds for every
  other commit that the bench waits for.
* After a raise of the accept latency, the frames whose sample decides no
  event get a level from a fixed hash of the frame, so that a design that
  uses them sends an event the trigger never accepted.
* An event counts as disturbed when its frames or its decision come within
  2 µs of a reset or a clock loss, or up to 12 events after STATUS shows
  ready again. Its packets may be missing. If they are sent, every byte is
  checked except the link status word and the column flags. A case that
  accepts only from a set event after a side's return ends the disturbance
  there, so that every event it accepts must leave whole. A case can also
  name the event after a reset from which every accepted event must leave
  whole, however late STATUS shows ready.
* Across a ``clk_alg`` reset, frames that arrive before the next read are
  never checked, and that read takes the offset from the winning link. The
  EVENT_MISMATCH and CRC_ERRORS counts may therefore leave out the events
  from the last output frame before the reset to the first one after it.
* A link whose frames are wrong after its return (wrong numbers or CRC
  errors) may stay marked bad from its first right frame to the 12th event
  after it, because a measurement beside reading lasts up to three periods
  and only the next status word decides a trial. For those events its bit
  may be set in the packets' link status words, and objects are not
  compared. Every later status word must be clear.
* After a ``clk_eth`` reset, events stored before it may be lost. A packet
  that starts from 12 µs before the reset to 1 µs after it may be cut short,
  and is then ignored if its FCS is bad. A cut packet with a good FCS fails.
* A clean packet must carry all four columns, no double-bit flag and the
  model's link status word.
* ``mdc`` must run at 400 ns ± 1 % while a frame runs. Data on ``rgmii_txd``
  and ``rgmii_tx_ctl`` must not change within 1.2 ns of a ``rgmii_txc`` edge
  at the pins.

Clock loss
----------

The three ``clock_drop_*_readout`` cases hold one clock pin low for 30 µs in
mid-traffic with accepts at 40 %, and print the time from the return to the
first output frame that matches the model with every link aligned, to
STATUS ready, and to the first correct packet of an event sent after the
return. The reference case uses the PLL model's 5 µs lock time. The 15 ms
lock time of the pin and clock plan runs only in the full set
(``reference_dropout_datasheet_lock``). The times of the last run are under
Last run.

The local oscillator is not dropped. The clock and reset notes state that a
loss of the oscillator is not detected and that busy then holds its last
level, and the error notes add that registers, SPI and ``clk_eth`` stop with
it, since the URC PLL runs from ``clk_hk``. The requirements ask for busy only
on a loss of the reference or a forwarded clock, so nothing is checked for
it.

Cases
-----

The cases in ``tests/cases/top/`` are written by ``tb/top/make_cases.py``.
Each row of the design review that a case covers is given by its number.

==================================  ===============================================  ======
Case                                What it checks                                   Review
==================================  ===============================================  ======
``random_sparse``                   sparse clusters over 60 events, with
                                    thresholds, fractions and six coefficient
                                    entries committed, and the shadow bank reading
                                    the old active entries after the commit
``dense_map``                       every tower of both maps non-zero                2
``densest_maxima``                  110 maxima three ROIs apart, with equal
                                    energies on the anti-diagonal
``ring_plateau``                    the ring around phi, the seam plateau and a      4
                                    flat block
``saturated_map``                   all towers 255, exactly one object               4
``event_counter_wrap``              frame numbers through 65,535 to 0                1
``crc_error_quality``               one bit flipped on link 5, ``link_ok`` over it   3
                                    and CRC_ERRORS
``corrupt_event_number``            a wrong number under a good CRC on link 20, and  1
                                    EVENT_MISMATCH
``truncated_frame``                 link 30 held low from bit 400
``arrival_sweep_*``                 frames 100, 700, 1,300 and 1,900 ns after the    5
                                    marker
``alg_phase_both_0/1``              both ``CLKDIVF`` start phases, and the runner's  6
                                    check that the two latencies agree
``threshold_raise_midrun``          a refused out-of-order set, then a raise          10
                                    whose target is read from COMMIT_STATUS
``alg_reset_alone``                 ``clk_alg`` reset in mid-traffic, SPI reads      7
                                    right after, same latency after recovery
``link_reset_left/right``           one link side reset, the other side's objects    7
                                    checked while it realigns
``eth_reset``                       ``clk_eth`` reset without losing an object       8
``edge_aligned_links``              data changing within 0.2 ns of the clock edge,
                                    with the usual wander
``centre_aligned_links``            data changing 1.05 to 1.45 ns after the edge,
                                    with the usual wander
``clock_drift``                     reference 80 ppm fast, oscillator swinging
                                    ±150 ppm, 250 ps of wander
``link_clock_drop_midframe``        left forwarded clock held low for 30 µs          7, 21
                                    mid-frame, busy within 10 µs, ready within
                                    1 ms, and a frame for every event at one
                                    latency
``reference_dropout``               reference held low for 30 µs                     13
``readout_random``                  accepts at 20 %, other addresses and ports,
                                    the PHY reset and MDIO frames, every packet
``readout_busy_burst``              24 events accepted in a row: busy must rise      8
                                    from the slot level, the trigger withholds
                                    accepts and no event is dropped
``latency_raise_midrun``            ACCEPT_LATENCY 4 to 7 at a commit's target,      10
                                    no reject, the commit completes in bounded
                                    time
``latency_lower_midrun``            ACCEPT_LATENCY 8 to 2, exactly six latency       10
                                    rejects and no other event lost or doubled
``measure_again_readout``           CONTROL bit 5 in mid-traffic: READ_POINT and
                                    the latency unchanged, no frame missing
``clock_drop_*_readout``            left, right and reference clock held low for     7, 13
                                    30 µs with readout running: busy within 10 µs,
                                    ready without the host, and the time from the
                                    return to the first correct frame and packet
``*_reset_readout``                 the reset of ``clk_alg``, each link side and     7, 8
                                    ``clk_eth`` alone with readout running, SPI
                                    reads straight after
``counters_quiet``                  no memory or scrub counter moves without an
                                    upset
``upset_*``                         one and two flipped bits in each RAM kind, one
                                    TMR copy in two domains and one datapath
                                    register (see the table above)
``clock_drift_seed_10``,            ``clock_drift`` and ``eth_reset`` under the
``eth_reset_seed_20``               power-up seeds that the runner gave them
                                    before the readout cases were added
``realign_all_kept``                right pairs held back by 330 ns, so that the
                                    left heads come about 25 cycles early, before
                                    the previous frame's trailers are taken, and
                                    CONTROL bit 4: STATUS bit 8 set in every read
                                    from the action to 40 µs after ready,
                                    READ_POINT unchanged and every event's frame at
                                    the latency measured before
``realign_early_reset_kept``        the same with the early side reset (CONTROL      7
                                    bit 1)
``realign_early_clock_kept``        the same with the early side's forwarded clock   7
                                    held low for 30 µs
``realign_late_reset_kept``,        the same with the late side, which holds the     7
``realign_late_clock_kept``         latest arrival, reset or its clock held low for
                                    30 µs
``head_spread_readout``             each side's heads spread over 420 ns at the
                                    pins, one pair at each end, dense maps, every
                                    fourth of 40 events accepted: every packet byte
                                    for byte with every link's towers
``head_spread_clock_drop_*``        the same spread with the left or right           7
                                    forwarded clock held low for 40 µs and the
                                    trigger ignoring busy: every event inside the
                                    outage leaves, with only the dead side's
                                    columns missing
``number_first_link``               every third event the first head of each side    1
                                    carries the next event's number or one bit
                                    flipped, in turn, under a good CRC, every event
                                    accepted: each event's own packets with the
                                    link marked, and EVENT_MISMATCH
``number_first_link_spread``        ``number_first_link`` with the heads spread      1
                                    over 420 ns
``number_jump_readout``             every link's number up by 222 at event 12, no
                                    accept from 8 events before to 14 after, then
                                    about one in five and the six events whose
                                    slots would alias a slot left at the jump:
                                    every accepted event sent, no other
``number_jump_7166_readout``,       every link's number up by 256 m - d (7166,
``number_jump_1277_readout``,       1277, 3324 and 10235 for d of 2 to 5) at action
``number_jump_3324_readout``,       event 14, no accept from 7 events before the
``number_jump_10235_readout``       jump to the jump, then every event as busy
                                    allows, the first four after the jump needed:
                                    every accepted event sent under its own number,
                                    no other
``number_back_1_readout``,          every link's number down by d (1, 2, 5 and 730)
``number_back_2_readout``,          at action event 14, no accept from 7 events
``number_back_5_readout``,          before the move to the move, then every event
``number_back_730_readout``         as busy allows: every accepted event sent
                                    under its frames' number, DECISIONS_DROPPED
                                    and ACCEPTS as accepted. An object frame whose
                                    number two events carry belongs to the one
                                    whose header was due nearest it.
``number_offset_side_readout``      the 16 right links send numbers 3 too high for   1
                                    20 events, about one event in three accepted:
                                    both packets of every accepted event whole
                                    under its own number, the right links marked,
                                    COLUMNS_MISSING, DECISIONS_DROPPED and
                                    READOUT_ORPHANS unchanged, EVENT_MISMATCH of
                                    each right link one per event
``number_offset_alg_reset_*``       the 16 left or right links send numbers 3 too    1
                                    high for 30 events and ``clk_alg`` is reset
                                    (CONTROL bit 0) at the 8th. The other side's
                                    heads come last, 330 ns behind, or 200 ns
                                    behind with each side spread over 200 ns, so
                                    that the offset is taken again from a link with
                                    the right numbers, as it is from link 0 with no
                                    pair held back. About one event in three is
                                    accepted, none from the first wrong number
                                    until 16 events after the numbers are right
                                    again, when one must be: every event accepted
                                    from then on leaves as both packets under its
                                    own number with its own towers, no host action
``slip_realign``                    link 16's bit stream 2 bits later at event 3,
                                    R 25, no host action: the link flagged while it
                                    realigns, LINK_STATUS clear again within six
                                    periods of its return, R kept, every event's
                                    frame at the latency measured before
``slip_realign_dead_link``          the same with link 19 slipping and link 23's
                                    data pin low from power-up, which stays flagged
``slip_realign_crc``                ``slip_realign`` with a CRC error in link 16's
                                    frames for eight events from its return, so
                                    that its trial word has one: LINK_STATUS clear
                                    after the 12th event that follows the last
                                    error, no host action. The bench cannot time
                                    one error to the trial word from the pins.
``restart_left_readout``,           the left or right links send numbers 3 too       1, 7
``restart_right_readout``           high from action event 0, their clock and data
                                    stop at event 3 for 20 µs, and they are right
                                    again from the 21st event after the side is
                                    aligned again, heads spread as in
                                    ``head_spread_readout``, about one event in
                                    three accepted from the 13th: both packets of
                                    every accepted event under its own number with
                                    its own towers and no column missing, the
                                    side's links marked while its numbers are
                                    wrong, objects compared up to the 20th event.
                                    The events are counted from the side's return,
                                    which the design's aligned bits time, not from
                                    a fixed event number.
``restart_late_left_readout``,      the same with accepts only from the 23rd event   1, 7
``restart_late_right_readout``      after the return
``restart_left_status``,            the same restart with no accept: LINK_STATUS     1, 7
``restart_right_status``            read back to back, the side's bits set while
                                    its numbers are wrong, no other bit, clear
                                    after the 12th event that follows the first
                                    right numbers, READ_POINT as before the drop,
                                    every object compared from then on
``read_point_move``                 frames 280 ns after the marker (R 44),
                                    READ_MARGIN 7 and 4 in turn over eight moves
                                    with CONTROL bit 5: R moves by the margin
                                    change, the unread events form one run of three
                                    to five and the next frame carries its own
                                    number
``read_point_move_wide``            as ``read_point_move`` with 24 moves and
                                    margins from 2 to 12, R from 42 to 52
``marker_alternating``              the marker edge 0.2 ns before the reference
                                    edge in even events and 0.2 ns after it in odd
                                    ones: ready within 1 ms and every frame checked
``host_commit_before_alignment``    event numbers from 39,800, a set with six        10
                                    coefficient entries committed 20 µs after
                                    power-up: refused with COMMIT_STATUS bit 1,
                                    pending clear, target and active set unchanged
                                    and the shadow bank still writable. The same
                                    commit, repeated once STATUS bit 8 is set,
                                    taken within two event periods with its target
                                    three to five events on and pending clear
                                    within 13 events and two transfers, the active
                                    set read back and every event checked from the
                                    first read to eight past the target
``host_coefficient_window``         links idle, six shadow entries written and each
                                    read six times at gaps 23.3 ns longer each
                                    time: every read returns the written entry
``host_reference_loss_status``      reference held low for 60 µs: READ_POINT and
                                    LINK_STATUS all ones, STATUS bits 0, 3, 5 and 8
                                    clear from 15 µs on, then 40 READ_POINT and
                                    LINK_STATUS pairs at swept phases with
                                    LINK_STATUS never READ_POINT's value
``host_right_clock_loss_status``    right forwarded clock and its data held low for
                                    60 µs: EYE of a right link all ones, STATUS
                                    bits 2 and 6 and LINK_ALIGNED bits 31:16 clear
                                    from 15 µs on
``host_forwarded_clocks_absent``    both forwarded clocks absent from power-up: EYE
                                    of all 32 links all ones
``host_readout_status_sweep``       400 READOUT_STATUS reads placed across the
                                    event at the slot take, with six events in a
                                    row accepted in every seventy: fewest free
                                    slots never above free slots, at least three
                                    free counts seen
``four_state`` (Icarus)             no X or Z on busy, ``obj_data``, ``obj_clk``,
                                    ``spi_miso``, RGMII, ``mdc`` or ``phy_reset_n``
                                    from 40 to 80 µs, and ID read over SPI
==================================  ===============================================  ======

The full set adds a 1,000-event sparse run, a 500-event run through every
pattern with drifting clocks, the arrival swept in ten steps of 200 ns, and
the reference dropout with the PLL model at the 15 ms lock time of the pin and
clock plan.

Each case file sets ``sim_seed``, the Verilator seed of the power-up state.
The first 25 cases keep the seed that the runner once derived from their
place in the list, so that a new case changes no other case.

Four checks are there to be seen failing. ``top-test`` also runs
``edge_aligned_links`` with one captured bit inverted and passes only if that
run fails on exactly that word, and ``readout_random`` with one decoded tower
byte inverted, which must fail on the FCS and on exactly that byte.
``readout-selftest`` feeds the RGMII decoder and the packet check with pin
waveforms built from the model, first clean and then with one fault each
(preamble, SFD, each address, EtherType, IPv4 checksum and TTL, UDP
checksum, event header, link status word, a tower byte, the FCS, an 11-byte
gap, TX_ER, a truncated, missing, doubled or misordered packet, a rejected
event sent, a flipped decoder byte), and checks the PHY model on a write and
a read frame and on a 31-bit preamble; it fails unless every fault is
reported by name. ``top-4state-bad`` runs the four-state check on a stand-in
top whose busy is never driven and passes only if it fails.

Running
-------

================================================  ====================================
Command                                           Runs
================================================  ====================================
``make -f flow/top.mk model-test``                model unit test and its bad inputs
``make -f flow/top.mk readout-selftest``          decoder, packet check and PHY model
                                                  on built waveforms
``make -f flow/top.mk top-test``                  the short cases, 12 at a time
``make -f flow/top.mk top-full``                  short and full-length cases
``make -f flow/top.mk top-4state``                four-state run in Icarus
``make -f flow/top.mk top-4state-bad``            four-state check on a bad top
``make -f flow/top.mk top-cases``                 regenerates the case files
``make -f flow/top.mk runner-selftest``           the runner's verdicts on a stand-in
                                                  bench
``make -f flow/release.mk release-coverage``      line coverage of the short cases, at
                                                  a release
``make -f flow/release.mk release-netlist``       the smoke case on the synthesized
                                                  netlist, at a release
================================================  ====================================

The runner prints one line per case and ends with ``N passed, M failed``. A
case that crashes, times out or prints no verdict counts as failed. Logs are
in ``build/top/logs/``.

Known misses
^^^^^^^^^^^^

A case that fails for a reason we have not yet fixed stays in the run and is
listed in ``tests/cases/top/known_misses.txt``. Each entry gives the case, the
error count and the first error exactly as the bench prints them in its FAIL
line, and the reason. The runner reports the case as ``MISS`` only when it
fails with that count and that first error, with exit code 1 and no design
assertion. Any other outcome fails the run: more or fewer errors, another
first error, a crash, a time-out or a pass. An entry without its count, and a
listed case that is not among the cases run, stop the runner before any case
starts. When a change alters a miss's failure, the entry is updated from the
new FAIL line, together with its reason.

``runner-selftest`` runs the runner on a stand-in bench
(``tests/cases/runner/fake_bench.py``) whose case files say what to print and
how to end. With every case but one listed under the same expected failure,
it checks that only the case failing exactly as listed is a miss, that more
errors, another first error, a design assertion, a crash with or without the
listed FAIL line, a time-out and a pass each fail, and that an unlisted
passing case passes. It also checks that an entry without its count and a
listed case left out of the run stop the runner. It takes about 4 s and needs
no Verilator build.

Last run
--------

The last short run was ``make test`` in a fresh clone of commit
``32c897e`` with an empty home, which took 30 min 31 s on a machine shared
with six whole-design routing runs and two out-of-context runs. The
top-level runner ended ``98 passed, 0 failed``, with the three known misses failing exactly as listed and both
flipped runs failing on their corrupted word or byte. The planted-fault
check ended ``12 caught, 1 equivalent, 1 left``. The table below is from the
earlier run on ``c7c6bb6`` and was not repeated case by case.

==================================  ========================================================
Case                                Result
==================================  ========================================================
the 27 cases without readout        pass, latency from the last tower bit in to the first
                                    object bit out 2,694.900 to 2,708.733 ns over every case
``readout_random``                  pass, 10 accepted events sent as 20 packets, every byte
                                    equal
``readout_busy_burst``              pass, busy rose, 15 of 15 accepted events sent, 9
                                    accepts withheld, no drop
``latency_raise_midrun``            pass, 4 to 7, 10 events sent, pending cleared in 26.1 µs
``latency_lower_midrun``            pass, 8 to 2, LATENCY_REJECTS 6, all 12 accepts withheld
                                    for busy, so no packet
``measure_again_readout``           pass, 4 accepted events sent
``clock_drop_left_readout``         pass, busy 1.38 µs after the stop, first correct frame
                                    251.7 µs and ready 323.1 µs after the return,
                                    COLUMNS_MISSING 168
``clock_drop_right_readout``        pass, busy 1.31 µs, first correct frame 313.7 µs, ready
                                    323.1 µs, COLUMNS_MISSING 168
``clock_drop_reference_readout``    pass, busy 0.68 µs, first correct frame 25.7 µs, ready
                                    50.2 µs, 6 of 10 accepted events sent (4 allowed
                                    missing), READOUT_DROPS 6
``alg_reset_readout``               pass, ready 45.4 µs after the reset, 11 of 14 accepted
                                    events sent (3 allowed missing), 4 orphans
``link_reset_*_readout``            pass, ready 318.2 µs after the reset, COLUMNS_MISSING
                                    147 on both sides
``eth_reset_readout``               pass, 8 of 15 accepted events sent (7 lost to the reset,
                                    allowed), DECISIONS_DROPPED 7
``counters_quiet``                  pass, no memory or scrub counter moved
``upset_buffer_single``             pass, READOUT_CORRECTED 1
``upset_file_single``               pass, READOUT_CORRECTED 1
``upset_buffer_double``             known miss, flag in the left packet and
                                    READOUT_UNCORRECTABLE 1, hadronic bit 0 inverted
``upset_file_double``               known miss, as ``upset_buffer_double``
``upset_list_single``               known miss, LIST_CORRECTED 0
``upset_list_double``               pass, LIST_UNCORRECTABLE 1
other upsets                        pass
==================================  ========================================================

Readout back in the top level
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

On an export of ``86a1041`` the short run had 16 readout misses: packets
with wrong tower bytes, a side flagged with all four columns missing,
COLUMNS_MISSING up by 28 in ``latency_lower_midrun``, SCRUB_BUFFER_ERRORS up
by 2,535 in ``counters_quiet``, and buffer upsets that could not reach the
buffer.

The cause was in the testbench. The rebuilt buffer blocks
(``readout_block``) and the tower files of the crossings were not public,
so the bench skipped them when it zeroed the RAMs, and it zeroed RAMs only
in the upset and quiet cases. The buffer then started from Verilator's
random power-up values, most of which are not codewords. The scrubber
corrected them one after another, and every write-back held its side in
DRAIN, LOAD and WRITE. We traced ``readout_random`` on that export with the
buffer left random (``top-trace-build`` and the bench's ``--trace``
option):

* From 345 µs the scrubber was in column 2 and wrote back every 64 ns,
  holding the left side for 32 ns of each. The left side took two towers
  per 64 ns against one published per 20 ns.
* The left side fell more than 32 towers behind, where its 5-bit tower
  pointer no longer shows the distance, and it never caught up. At 640 µs,
  long after the scrubber had left the left columns, it still entered its
  read phase 84 ``clk_eth`` cycles after its first head and read entries
  that later towers had overwritten.
* When the scrubber reached the right columns, the right side fell whole
  events behind and raised no frame start for events 0x14E, 0x155 and
  0x156. The right packet of event 341 (0x155) showed all four columns
  missing, and such stores are the COLUMNS_MISSING counts.

The device's block RAM powers up at zero, a valid codeword, so the bench now
zeroes every buffer block and tower file before each case, and both RAMs are
public. With that change, an export of ``255585c``, whose RTL is that of
``86a1041``, passed every readout case. ``eth_reset_readout`` and
``upset_list_double`` had passed while listed, and were taken off the list.

========================  =========================================  ============================================
Case                      ``86a1041``, buffer random                 ``c7c6bb6``, buffer zeroed
========================  =========================================  ============================================
``readout_random``        20 errors, first wrong bytes in event 327  pass, 10 events in 20 packets
``readout_busy_burst``    16 errors, flags 0F on the left            pass, 15 events, 9 accepts withheld
``counters_quiet``        SCRUB_BUFFER_ERRORS up by 2,535            pass, no counter moved
``upset_buffer_single``   buffer word not reachable                  pass, READOUT_CORRECTED 1
``upset_buffer_double``   buffer word not reachable                  known miss, hadronic bit 0 inverted
other readout cases       wrong bytes, flags or COLUMNS_MISSING      pass
========================  =========================================  ============================================

Open readout findings
^^^^^^^^^^^^^^^^^^^^^

* The buffer decoder corrects data bits from the syndrome alone. A
  double-bit word with check bits 1 and 2 flipped has syndrome 3 and leaves
  with data bit 0 inverted, where the specification (SECDED code) passes the
  data bits of a double-bit word unchanged. ``upset_buffer_double`` and
  ``upset_file_double`` fail on that one byte and are listed. The flag and
  READOUT_UNCORRECTABLE are right in both.
* With every link present, the right side entered its read phase 33
  ``clk_eth`` edges after its first head in most events and 37 at worst
  between 640 and 690 µs of ``readout_random`` (trace on the export of
  ``255585c`` with the buffer zeroed), against the readout note's bound of
  29 and limit of 35. The eight column dones of both sides were taken one
  per seven-step request. With ``48071da``, which takes every pending done
  of one store in one request, the same window of the same case traced on
  ``c7c6bb6`` has the right side at about edge 15 and the left at about 10.
* Nothing brings a crossing back once its Ethernet side is 32 or more
  towers behind, because the 5-bit tower pointer then shows a smaller
  distance. A run of corrected words in one side's columns, or any other
  delay of more than about 640 ns, then spoils every later event of that
  side, not one. No case now drives a side that far, since the buffer
  starts at zero. On ``c7c6bb6``, with the buffer left random in a copy of
  the bench, ``readout_random`` still fails, and between 640 and 690 µs the
  left side enters its read phase 222 to 230 ``clk_eth`` edges after its
  head while the scrubber is in column 4.
* ``latency_lower_midrun`` sets BUSY_LEVEL to 13 for its accept latency of
  8, busy stays asserted, and all 12 accepts are withheld. The case checks
  LATENCY_REJECTS (6) but no packet around the lowering.

The tower file cases flip entry 10 of left link 2 in the nanosecond after
the link writes it. ``upset_file_single`` passes with READOUT_CORRECTED 1.
In a copy of the bench that flipped the entry 1.8 µs later, after its last
read, the same case failed with "buffer single-bit upset counted 0 times by
the MAC and 0 by the scrubber".

Earlier runs of this revision on older exports showed two faults that later
commits removed: ``FIFO_CORRECTED`` counted with no upset in a working tree
with uncommitted FIFO changes, and on an export of ``9816344``
``clock_drift`` under seed 10, ``eth_reset`` under seed 20 and
``random_sparse`` under seed 20 sent objects on the right side with lower
energies and no link flag. Both seed runs stay as cases.

The full set was not run for this revision. Its last run, before the readout
was built, had ``reference_dropout_datasheet_lock`` see busy rise 0.64 µs
after the reference stopped and the design ready again 15,041 µs after the
reference returned, against the 1 ms limit, which is the known issue of the
pin and clock plan.

Within any one run the latency never moved by more than 0.25 ns. Between
runs it takes one of two values 13.3 ns apart, one ``clk_alg`` cycle,
depending on where the frames fall in that cycle.

Release checks
--------------

Two checks run at a release and not in CI.

``release-coverage`` builds the bench of ``top-test`` with Verilator's
``--coverage-line`` and runs every short case on it, with the known misses
held to their listed failures. A module bound into ``sorter_top`` writes each
run's data from its ``final`` block. The merged data is counted per RTL file,
and the check fails below 90 % of lines, when a case writes no data, when a
case fails beyond the listed misses, or when a file with procedural code has
no line points. Verilator counts lines of procedural code only, so
``link_pad.v``, ``obj_pad.v``, ``rgmii_pad.v`` and ``alg_config.v``, which
hold only assignments and instances, are not in the figure.

``release-netlist`` synthesizes ``sorter_top`` with the script of the
full-design synthesis and runs ``readout_random`` on the netlist through the
same bench. It then runs the case again with one decoded packet byte
inverted, which must fail on that byte and on the FCS. The netlist is
simulated with Yosys' ECP5 cell models, the primitive models in ``sim/``, and
our behavioural ``DP16KD`` and ``MULT18X18D``, since Yosys gives neither with
behaviour. On a netlist the bench cannot reach a RAM or register by name, so
the following are skipped or differ from the RTL runs:

* The RAMs are not zeroed through VPI, because the netlist's RAMs already
  start at their INITVAL of zero. Any upset access fails the case, so the
  upset, TMR and quiet-counter cases cannot run.
* The RTL's assertions are not in the netlist.
* Flip-flops start at their reset values, not at Verilator's random power-up
  values.
* The simulation has no delays.

The figures below are from the release runs on exports of ``933d9d4`` (line
coverage) and ``a7cdd6c`` (netlist), in the run record "Release checks: line
coverage and the netlist smoke case".

===========================  ==================================================
Check                        Result
===========================  ==================================================
line coverage                97.1 % (2,909 of 2,996 lines) over 75 cases, the
                             three known misses as listed
coverage target              failed, because ``realign_late_clock_kept`` and
                             ``realign_late_reset_kept`` failed
lowest files                 ``map_banks.v`` 55.6 %, ``scan_reader.v`` 81.7 %,
                             ``sorted_list.v`` 85.8 %, ``readout_buffer.v``
                             87.7 %
netlist smoke case           ``readout_random`` passes in 138 s, latency
                             2,708.233 to 2,708.383 ns as on the RTL, the
                             inverted byte is caught
===========================  ==================================================

Of the 87 lines never hit, 43 are function bodies that Verilator does not
count as run (constant functions and one function called only from
continuous assignments) and five are assertion branches. The rest are paths
that no short case takes. Among them is the scrubber's write-back of a
corrected readout buffer word (DRAIN, LOAD and WRITE), so no top-level case
writes a buffer word back.

Not checked
-----------

* The EYE, LINK_STATUS and FIFO_SLIPS registers are only printed when a run
  fails. The per-link counters are checked only on the links of the error
  cases and one clean link.
* The testbench cannot start an access on a chosen internal cycle. The access
  after each reset is an SPI read one SPI period after the CONTROL write, and
  the links keep sending through every reset. Whether a port refuses a
  transfer while its logic is in reset is seen only through its effects (no
  packet, frame or decision for an event held in reset), not at the port.
  The ``clk_hk`` reset is reached only at power-up.
* Only one reference and oscillator frequency per run is tried, within
  ±150 ppm. The oscillator is never stopped.
* The map upset is counted with bounds (1 or 2 reads), not an exact figure,
  because the number of lanes that read a word is the scan schedule's. The
  lane list upset flips every word of one lane's store at a time taken from
  the predicted header, and a run in which neither a counter nor a frame
  changes cannot tell a missed read from a missing code.
* A buffer upset is placed in the slot whose content matches the event, which
  assumes that no other slot holds the same 160 words of that column; the
  cases use dense maps for that reason.
* Upsets in the readout slot registers, the slot data, the decision FIFO and
  the MAC are not injected. One TMR copy is flipped in two registers only.
* The tower file upset lands in the first nanosecond after the link writes
  the entry, found by polling, and not at a chosen point before its read.
* No case gives the scrubber a run of corrected buffer words, so the side
  holds of the readout note's worst pass are not exercised at the top level.
* Every RAM starts at zero in every case, so a read of a word that was never
  written cannot be told from a read of a zero word.
* The packet check does not look at ``rgmii_txc`` duty cycle or at the PHY's
  view of ``phy_reset_n`` timing beyond the 1 µs after the write.
* The full set, with ``readout_long`` and ``readout_busy_burst_long`` and the
  reference dropout at the 15 ms lock time, was not run for this revision.
