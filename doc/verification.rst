Top-level verification
======================

The sorter is checked at its pins against a C++ reference model. The model
is written from the specification and the interface specification alone,
and the testbench drives the Verilator model of the whole top level, with the
behavioural models of the ECP5 primitives in ``sim/``, as the crate would.
Every output frame is compared bit for bit with the model, and every run
measures its latency and watches busy. The decisions we took where the
documents were silent are in ``doc/notes_verification.md``.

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

``make -C model test-bad-input`` runs the same test with one tower of the
saturated map's eta 4 row at 254, and passes only if the test fails.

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
``accept``         held low
=================  ==========================================================

The object port is deserialized from ``obj_clk`` and ``obj_data[3:0]``. The
harness learns where the data changes relative to the clock edges and samples
each bit half a bit later, so it makes no assumption on their alignment.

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
* It fails if busy is high at any time in a checked stretch.
* The runner fails a case that prints an ``ERROR`` line from an assertion in
  the design, even when every frame matched.

Cases
-----

The cases in ``tests/cases/top/`` are written by ``tb/top/make_cases.py``.
Each row of the design review that a case covers is given by its number.

==============================  ===============================================  ======
Case                            What it checks                                   Review
==============================  ===============================================  ======
``random_sparse``               sparse clusters over 60 events, with
                                thresholds, fractions and six coefficient
                                entries committed, and the shadow bank reading
                                the old active entries after the commit
``dense_map``                   every tower of both maps non-zero                2
``densest_maxima``              110 maxima three ROIs apart, with equal
                                energies on the anti-diagonal
``ring_plateau``                the ring around phi, the seam plateau and a      4
                                flat block
``saturated_map``               all towers 255, exactly one object               4
``event_counter_wrap``          frame numbers through 65,535 to 0                1
``crc_error_quality``           one bit flipped on link 5, ``link_ok`` over it   3
                                and CRC_ERRORS
``corrupt_event_number``        a wrong number under a good CRC on link 20, and  1
                                EVENT_MISMATCH
``truncated_frame``             link 30 held low from bit 400
``arrival_sweep_*``             frames 100, 700, 1,300 and 1,900 ns after the    5
                                marker
``alg_phase_both_0/1``          both ``CLKDIVF`` start phases, and the runner's  6
                                check that the two latencies agree
``threshold_raise_midrun``      a refused out-of-order set, then a raise          10
                                whose target is read from COMMIT_STATUS
``alg_reset_alone``             ``clk_alg`` reset in mid-traffic, SPI reads      7
                                right after, same latency after recovery
``link_reset_left/right``       one link side reset, the other side's objects    7
                                checked while it realigns
``eth_reset``                   ``clk_eth`` reset without losing an object       8
``edge_aligned_links``          data changing within 0.2 ns of the clock edge,
                                with the usual wander
``centre_aligned_links``        data changing 1.05 to 1.45 ns after the edge,
                                with the usual wander
``clock_drift``                 reference 80 ppm fast, oscillator swinging
                                ±150 ppm, 250 ps of wander
``link_clock_drop_midframe``    left forwarded clock held low for 30 µs          7, 21
                                mid-frame, busy within 10 µs, ready within
                                1 ms, and a frame for every event at one
                                latency
``reference_dropout``           reference held low for 30 µs                     13
``four_state`` (Icarus)         no X or Z on busy, ``obj_data``, ``obj_clk``,
                                ``spi_miso``, RGMII, ``mdc`` or ``phy_reset_n``
                                from 40 to 80 µs, and ID read over SPI
==============================  ===============================================  ======

The full set adds a 1,000-event sparse run, a 500-event run through every
pattern with drifting clocks, the arrival swept in ten steps of 200 ns, and
the reference dropout with the PLL model at the 15 ms lock time of the pin and
clock plan.

Two checks are there to be seen failing. ``top-test`` also runs
``edge_aligned_links`` with one captured bit inverted and passes only if that run
fails on exactly that word. ``top-4state-bad`` runs the four-state check on a
stand-in top whose busy is never driven and passes only if it fails.

Running
-------

==========================================  ====================================
Command                                     Runs
==========================================  ====================================
``make -f flow/top.mk model-test``          model unit test and its bad input
``make -f flow/top.mk top-test``            the short cases, 12 at a time
``make -f flow/top.mk top-full``            short and full-length cases
``make -f flow/top.mk top-4state``          four-state run in Icarus
``make -f flow/top.mk top-4state-bad``      four-state check on a bad top
``make -f flow/top.mk top-cases``           regenerates the case files
==========================================  ====================================

The runner prints one line per case and ends with ``N passed, M failed``. A
case that crashes, times out or prints no verdict counts as failed. Logs are
in ``build/top/logs/``.

Last run
--------

The last short run was part of ``make test`` in a fresh clone of commit
``b29751a`` (``.ci/run`` with an empty home), which passed as a whole in
about 16 minutes. The top-level cases ended ``26 passed, 0 failed`` with one
known miss. The model unit test passed 28 of 28 checks and failed on its bad
input, the four-state run passed, and ``top-4state-bad`` failed on the
undriven busy, as it must.

=============================  ========================================================
Case                           Result
=============================  ========================================================
``random_sparse``              pass, 141 events, 2,708.333 to 2,708.533 ns
``dense_map``                  pass, 30 events, 2,695.050 to 2,695.150 ns
``densest_maxima``             pass, 76 events, 2,708.433 to 2,708.533 ns
``ring_plateau``               pass, 18 events (ring, seam and 2×2 plateaus)
``saturated_map``              pass, 16 events
``event_counter_wrap``         pass, 30 events across 65,535 to 0
``crc_error_quality``          pass, 32 events
``corrupt_event_number``       pass, 32 events
``truncated_frame``            pass, 32 events
``arrival_sweep_100/700/...``  pass, four offsets, 2,694.950 to 2,708.383 ns
``alg_phase_both_0/1``         pass, both 2,701.667 ns, so the latencies agree
``threshold_raise_midrun``     pass, 153 events
``alg_reset_alone``            pass, 69 events
``link_reset_left/right``      pass, 136 events each
``eth_reset``                  pass, 25 events
``edge_aligned_links``         pass, and its flipped-bit run failed on that word
``centre_aligned_links``       pass
``clock_drift``                pass, 40 events
``reference_dropout``          pass, with the short lock time of the PLL model
``link_clock_drop_midframe``   pass at ``6ac5cde`` (see below), 150 events, 2,694.900
                               to 2,695.150 ns, busy rose 1.28 µs after the left
                               clock stopped and READ_POINT kept R (0x3C); at
                               ``b29751a`` it was a known miss, with events 194 to
                               197 sending no frame while the read point was
                               measured again
=============================  ========================================================

The read point is now measured again beside normal reading while it is
valid. ``top-test`` was run once more on commit ``6ac5cde`` in the working
checkout, with ``JOBS=2`` and other units' uncommitted edits present in the
tree, not in a fresh clone. It ended ``27 passed, 0 failed`` with no known
miss, and the model unit test passed and failed on its bad input on the way.
``link_reset_left`` and ``link_reset_right`` then compared 128 events each
instead of 136. Busy now clears as soon as every link is aligned, because
the read point stays valid, so fewer events fall in the window that is
checked with the side unaligned. The four-state run passed in the same tree.
The full set was not run again for this change.

Three faults found by the earlier runs were fixed before this one. The link
receivers scored a tap good when the sync word showed at any bit offset, so
they never saw the bit edge, and a centre-aligned link did not lock. The
Verilator build of the DELAYF model dropped edges once the delay exceeded one
bit. The map bank slot check fired on the first ``clk_alg`` edge because the
block enables had no power-up value.

The full set was not run again after these fixes. Its last run, before them,
had ``reference_dropout_datasheet_lock`` see busy rise 0.64 µs after the
reference stopped and the design ready again 15,041 µs after the reference
returned, against the 1 ms limit, which is the known issue of the pin and
clock plan.

Within any one run the latency never moved by more than 0.2 ns. Between
runs it takes one of two values 13.3 ns apart, one ``clk_alg`` cycle,
depending on where the frames fall in that cycle.

Not checked
-----------

* The readout path is not checked. ``accept`` stays low, and the RGMII
  packets, MDIO and the slot protocol under resets are not compared with
  anything.
* The EYE, LINK_STATUS and FIFO_SLIPS registers are only printed when a run
  fails. The per-link counters are checked only on the links of the error
  cases and one clean link.
* The coefficient RAMs are written through the shadow window only. Scrubbing,
  ECC corrections and upsets are not injected.
* The testbench cannot start an access on a chosen internal cycle. The access
  after each reset is an SPI read one SPI period after the CONTROL write.
* Only one reference and oscillator frequency per run is tried, within
  ±150 ppm.
