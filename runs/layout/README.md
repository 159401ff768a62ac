Banded layout runs
==================

These runs look for why the whole design with every triplicated copy in its
band spends so much more wire than the same netlist placed without bands,
and try the fixes. All of them place one netlist: commit ``09c21bb`` (the
design of ``c0c038b`` with every triplicated flip-flop marked ``tmr_copy``)
synthesized from a clean export with ``synth_ecp5 -nowidelut`` in 5
minutes. Every banded run uses ``router1``, ``--timing-allow-fail`` and the
split of carry chains shared by copies (``flow/tmr_split.py``, 82 buffer
LUTs), and seed 1 except L13. L1 ran without the split. At most three of these nextpnr jobs ran side by side, with a load
average of about 14 on the machine's 15 cores.

==============================  =======
Banded cells                    Count
==============================  =======
flip-flops per copy             5,601
eye-scan record RAM cells       252
LUTs and carries clustered      4,311
sets that keep to one group     4,867
single flip-flops               12,527
==============================  =======

Of the 5,601 flip-flops per copy, 896 were left out of the bands before
``09c21bb``: the FIFOs' pointer synchronizers and holds (78 flip-flops per FIFO),
the link sides' toggle synchronizers (9 per side) and the eye-scan record
writes (87 per side). The records themselves are new to the bands as well.

Run L1: the placement without bands
-----------------------------------

The static placer without regions (``--no-route``), which gives every set of
copies its group. It took 884 s. Its global placement ended at an HPWL of
539,230, the strict legaliser brought it to 767,381 and the annealing
refinement to a wirelength of 613,439.

The bottom rows are full of triplicated state: rows 84 to 93 hold the right
link side's FIFO pointers and synchronizers and both eye-scan record files,
and rows 90 to 93 hold 2,479 copies in 3,936 flip-flop sites. The readout
lies in two parts, one between the link sides in rows 48 to 80 and one
beside the MAC under the RGMII pins, which are on the top edge (bank 1, X76
to X80, Y0).

We measured how far the bands move each copy from its place in L1, as the
distance from its row to the nearest row of its band.

======  ==========  ==========  =================  ===================
Stripe  Band rows   Mean move   Copies moved more  Fullest band, share
                                than 8 rows        of its FF sites
======  ==========  ==========  =================  ===================
6       0 to 89     4.66 rows   3,860              47 %
6       2 to 91     4.25 rows   3,104              45 %
3       2 to 91     2.43 rows   233                56 %
2       2 to 91     1.94 rows   212                70 %
======  ==========  ==========  =================  ===================

The fullest band is always one of the last group, which takes every set whose
mean row lies below the last whole group.

Runs L2 to L12: bands, groups and placers
-----------------------------------------

==========  =======  ======  =========  ========  =====  ===============================
Run         Placer   Stripe  Band rows  Fill      Bound  Result
                                        limit
==========  =======  ======  =========  ========  =====  ===============================
L2          static   6       0 to 89    none      no     legalised in 414 s, HPWL
                                                         990,845; stopped in refinement
                                                         at 817,855
L3          static   3       2 to 91    none      no     legaliser gave up after 566 s
L4          HeAP     3       2 to 91    none      no     no legal site for a FIFO
                                                         pointer copy, at 407 s
L5          static   3       4 to 93    0.5       no     legaliser gave up after
                                                         1,228 s
L6          HeAP     3       4 to 93    0.5       no     no legal site for a readout
                                                         pointer copy, at 170 s
L7          static   3       4 to 93    0.35      no     still legalising after 32 min;
                                                         stopped
L8          static   6       4 to 93    0.5       no     legalised in 1,834 s, HPWL
                                                         954,826, placed 788,501
L9          HeAP     3       4 to 93    0.35      no     no legal site, at 163 s
L10         static   3       4 to 93    0.5       yes    still legalising after 26 min;
                                                         stopped
L11         HeAP     3       4 to 93    0.5       yes    no legal site for a readout
                                                         bridge copy, at 84 s
L12         static   6       4 to 93    0.5       yes    legalised in 28 s, HPWL
                                                         891,975, see below
==========  =======  ======  =========  ========  =====  ===============================

``Fill limit`` is the share of a group's flip-flop sites that its sets may
take before the rest move on to the next group. ``Bound`` means every single
triplicated flip-flop is bound to a site of its band before placement.

Three causes came out of these runs.

1. The bands move the copies from where their logic wants them. With six-row
   bands in groups of 18 rows a copy moves 4.7 rows on average and 3,860
   copies move more than eight. L2's legalised HPWL is 29 % above L1's.
2. The last group takes two fifths of the banded cells (8,854 of 21,366 in
   L2), because the link sides keep their state along the bottom edge, and
   the band rows below the last whole group (90 to 93 in L2) take none.
   The bands now start at row 4, so they end on the last row with slices,
   and each group takes sets only up to half its flip-flop sites, the rest
   moving to the next group up. With both, L8 legalised at 954,826 against
   L2's 990,845.
3. Both legalisers place the largest clusters first and single flip-flops
   last. By then the clusters of other logic fill much of each band, so the
   static legaliser took 30 minutes in L8 and gave up on three-row bands
   (L3, L5, L7), and HeAP's, which searches only inside a cell's region,
   found no site within its 10,000 attempts (L4, L6, L9, L11; the option
   ``--placer-heap-cell-placement-timeout`` did not raise that count). The
   placement script now binds the 12,527 single flip-flops weakly to the
   nearest free site of their band before placement. L12 then legalised in
   28 s at 891,975, 10 % below L2.

Three-row bands would halve the moves, but no run placed them: HeAP fails
even with the single flip-flops bound (L11), and L10 had not left the
static legaliser after 26 minutes. ``make pnr`` therefore keeps six-row bands
with the fill limit and the binding, as in L12.

Run L12: the flow as committed
------------------------------

L12 is what ``make pnr`` now runs after the placement without bands, whose
flow version also runs the split. Its stages, from the run's own clock:

================================================  ==========
Stage                                             Time
================================================  ==========
synthesis (for L1 to L12 together)                5 min
placement without bands (L1)                      884 s
packing, split, placement script and binding      33 s
global placement                                  272 s
strict legalisation                               28 s
annealing refinement, 42 iterations               568 s
timing estimate and repair (1,589 moved back)     18 s
routing                                           see below
================================================  ==========

The placed wirelength is 734,654, against 613,439 without bands (L1),
788,501 in L8 and 702,041 to 713,625 in runs 29 and 30, which placed the
design of ``c893b7c`` with 896 fewer flip-flops per copy in the bands. The
placer's estimates:

=================  ======  ======  ======  ======
Clock (MHz)        Target  L1      L8      L12
=================  ======  ======  ======  ======
``clk_alg``        75      51.42   48.40   54.53
``clk_link_l``     100     76.88   60.66   61.72
``clk_link_r``     100     68.30   66.51   61.99
``clk_eth``        125     74.16   65.93   65.51
``clk_fast``       150     132.54  99.00   146.31
``osc_clk``        50      58.45   46.84   49.40
=================  ======  ======  ======  ======

Routing
-------

The placements with the fill limit went to ``router1`` with about 296,000
arcs, as many as runs 29 to 31.

==============  =========================  ==============================
Run             Routing time               Arcs left
==============  =========================  ==============================
L8              1,053 s                    188,681, 200 s per 1,000 arcs
                                           at the end; stopped
L12             833 s                      171,488
L12             1,199 s                    159,782
L12             1,751 s                    135,552
L12             2,196 s                    125,106, stopped
L13 (seed 2)    589 s                      188,071, stopped
==============  =========================  ==============================

Run 31, without bands, routed in 4,640 s. Runs 29 and 30, with the bands of
their time, had 149,137 and 125,210 arcs left after about 5,560 s. L12
reached run 30's count in 2,189 s, but its rate fell from about 44 arcs a
second (1,199 s to 1,751 s) to 23 (1,751 s to 2,189 s), so we cannot say
when, or whether, it will finish. The flow reached routing 1,810 s after
synthesis (L1 and L12's placement).

Seed 2
------

The same flow on seed 2 (run L13): the placement without bands took 882 s
and ended at a wirelength of 702,242, 14 % above seed 1's. With the bands
the legaliser took 38 s and left an HPWL of 965,198, the refinement a
wirelength of 821,132 after 54 iterations, and the repair moved 900
flip-flops back. The placement took 1,063 s. Routing started with 295,944
arcs and had 234,352 left after 137 s. The placer's estimates were
``clk_alg`` 49.61, ``clk_link_l`` 68.61, ``clk_link_r`` 71.58, ``clk_eth``
66.40, ``clk_fast`` 141.88 and ``osc_clk`` 52.56 MHz.

What was not run or checked
---------------------------

- No banded placement of this design has routed yet, so there are no routed
  figures, routed placement check, crossing check or hold figures for it.
  L12 and L13 were stopped unfinished at those counts, so the
  figures above are the last ones seen.
- Three-row bands halve the copies' moves in L1's placement, but no run
  legalised them, so their effect on routing is unknown.
- The fill limit of one half was chosen from L1's loads and tried at 0.35
  only with three-row bands. Other values were not tried.
- The sets follow the netlist: a voter's copies are joined through at most
  one level of logic that reads a single copy. A deeper voter would leave
  its copies in separate sets, which can go to different groups, and the
  check would not see it. The check's test for flip-flops without
  ``tmr_copy`` reads the one net name that nextpnr keeps for each output,
  so a triplicated structure whose outputs carry other names is not found.
