Whole-design runs
=================

Run 1: first synthesis and pack
-------------------------------

Commit ``902a3cd``, ``synth_ecp5 -nowidelut`` on the whole top level, then
``nextpnr-ecp5 --pack-only``. Synthesis took about 12 minutes. The design did
not fit: the packer's table showed the logic cells 10 % over the device.

::

   Info:          TRELLIS_FF:   76507/  83640    91%
   Info:        TRELLIS_COMB:   92479/  83640   110%
   Info:              DP16KD:      92/    208    44%
   Info:          MULT18X18D:      81/    156    51%

Synthesis of each unit alone showed where the cells went.

==================  =======  =====  ======  ========================
Unit                LUT4     CCU2C  FF      Requirements' estimate
==================  =======  =====  ======  ========================
link side (×2)      11,132   1,152  12,401  7,200 LUTs per side
map core            11,716   763    6,405   6,000 LUTs
lane array          13,245   5,194  26,745  18,400 LUTs
register file       7,346    783    8,880   4,500 LUTs with scrubber
output framer       2,089    13     1,143   800 LUTs
merge               435      420    88      5,500 LUTs
==================  =======  =====  ======  ========================

The largest single item was the 32 register FIFOs between the link and
algorithm domains: about 327 LUT4 and 288 flip-flops each, mostly the 16:1
read multiplexer of 18 bits, or about 10,500 LUT4 in all. We moved each FIFO
into one block RAM under SECDED, which the block RAM budget allows (124 of
208 before the readout buffer). Status counters in the register file had
been triplicated although they are not control state, and the framer kept a
second full frame buffer. Each unit was then given an area target at or
below the requirements' estimate.

``flow/check_utilization.py`` now fails the pack step of CI on any resource
over 100 %, and it failed on this run's log as it should.

Run 2: first placement with the three TMR regions
--------------------------------------------------

Commit ``042b6e2`` with two receiver and event-control files still being
edited, the block RAM FIFOs and area cuts in. Packing now fitted (79 % of
logic cells and flip-flops, 124 DP16KD). The placement script put the three
copies of every ``tmr_reg`` in three horizontal thirds of the die. It first
refused to run, because cell names gave unequal copy counts (3,698, 3,644 and
3,647): nextpnr names a flip-flop after whichever net it meets first, so some
flip-flops of one copy carried another copy's name. We marked every copy with
a ``tmr_copy`` attribute that Yosys carries to the flip-flop and constrained
by that.

With equal counts the static placer finished, but its estimates showed every
domain with triplicated state far off target:

::

   Max frequency for clock '$glbnet$clk_alg':    41.95 MHz (FAIL at 75.01 MHz)
   Max frequency for clock '$glbnet$clk_link_l': 58.48 MHz (FAIL at 100.00 MHz)
   Max frequency for clock '$glbnet$clk_link_r': 61.47 MHz (FAIL at 100.00 MHz)
   Max frequency for clock '$glbnet$osc_clk...': 46.07 MHz (FAIL at 50.00 MHz)
   Max frequency for clock '$glbnet$clk_eth':   185.60 MHz (PASS at 125.00 MHz)

Each copy reloads from the vote of all three every cycle, so a voter reads
copies up to two thirds of the die apart. ``router1`` then made little
progress (280,000 of 294,000 arcs left after 12 minutes) and we stopped it.

Runs 3 to 6: interleaved bands
------------------------------

To keep the copies apart but near each other, the regions became bands of six
rows taken in turn (a b c a b c ...), so the copies of one register lie in
different tiles and at most about twelve rows apart. All four runs used the
netlist of commit ``76da5c4`` with three link and event-control files still
being edited.

========  ===================  =================  ==================================
Run       Placer               Regions            Result
========  ===================  =================  ==================================
3         static               bands, pre-place   strict legaliser ran 60 min, stopped
4         HeAP                 bands, pre-place   ``Unable to find legal placement for
                                                  cell '$nextpnr_CCU2C_16$CCU2_COMB0'``
5         static               thirds             strict legaliser ran 30 min
6         static               bands, pre-pack    strict legaliser ran 30 min
7         static               none               legalised and placed
========  ===================  =================  ==================================

Run 7 shows the netlist itself places, so the region constraints are the
cause. Our reading is that the packer pairs flip-flops of different copies in
one slice when they share a clock and reset, and a slice cannot sit in two
regions. The same bands placed ``map_core`` alone without trouble. We have not
yet found a way to keep the copies out of shared slices, so the three-region
placement is an open issue, and the whole-design run below is a diagnostic
run without it.

Run 7: whole design without the regions
---------------------------------------

Same netlist, static placer, ``router2``, no region constraints. Placement
finished in about 25 minutes. The placer's estimates put every domain with
wide logic well below its clock:

::

   Info:     Total LUT4s:     62178/83640    74%
   Info:      Total DFFs:     67821/83640    81%
   Max frequency for clock '$glbnet$clk_alg':    47.87 MHz (FAIL at 75.01 MHz)
   Max frequency for clock '$glbnet$clk_link_l': 64.97 MHz (FAIL at 100.00 MHz)
   Max frequency for clock '$glbnet$clk_link_r': 63.22 MHz (FAIL at 100.00 MHz)
   Max frequency for clock '$glbnet$clk_fast':  126.58 MHz (FAIL at 150.01 MHz)
   Max frequency for clock '$glbnet$clk_eth':   128.17 MHz (PASS at 125.00 MHz)
   Max frequency for clock '$glbnet$osc_clk...': 78.35 MHz (PASS at 50.00 MHz)

The router did not converge: the overused wires fell to about 44,800 by its
sixth iteration and then grew again, to 64,852 by the fourteenth, when we
stopped reading.

::

   Info:     iter=6 wires=1445111 overused=44798 overuse=45993
   Info:     iter=9 wires=1481792 overused=46494 overuse=47647
   Info:     iter=14 wires=1544394 overused=64852 overuse=66734

Every unit met a third above its clock alone, so the loss comes from the
full device: 81 % of the flip-flops and 74 % of the LUTs leave the placer no
room to keep each unit compact, and the routing between them is congested.
The requirements' plan put the design at 65 % of the LUTs. The lanes with
their lists hold 29,000 flip-flops and the two link sides 26,500, against
about 8,000 for the map core. Bringing those down is the next step before
timing can be judged on a routed design.

Run 9: why the regions do not legalise
--------------------------------------

``tests/cases/tmr/counter_probe.v`` is a 16-bit triplicated counter whose
next value is one adder on the vote, shared by the three copies. With the
three copies constrained to their bands, the static placer's strict
legaliser does not finish on this probe either, so the fault is reproduced
in a design of 48 flip-flops. The adder's outputs drive the flip-flops
directly, nextpnr clusters each flip-flop with the carry chain cell that
feeds it, and one chain then holds flip-flops of all three regions. Run 9
left the flip-flops fed from a carry chain unconstrained (11 per copy of the
whole design, 15 of 16 in the probe). The probe then placed, but the whole
design still did not legalise within 30 minutes, so other clusters are
shared as well. We have not found them yet.

The likely fix is in ``tmr_reg`` and its users: each copy must compute its
own next value from the vote, so that no cell feeds flip-flops of two
copies. Until then ``make pnr`` does not finish and the three-region
placement is an open issue.

Run 10: placement of a clean commit
-----------------------------------

Commit ``a7f9cdb`` exported clean, synthesized and placed without regions
(``--no-route``), to draw the placement. ``placement.png`` beside this
record shows one colour per unit: left link side gold, right link side light
blue, map core green, lanes orange, merge and framer pink, control blue,
triplicated flip-flops red.

::

   Max frequency for clock '$glbnet$clk_alg':    49.61 MHz (FAIL at 75.01 MHz)
   Max frequency for clock '$glbnet$clk_link_l': 41.67 MHz (FAIL at 100.00 MHz)
   Max frequency for clock '$glbnet$clk_link_r': 58.24 MHz (FAIL at 100.00 MHz)
   Max frequency for clock '$glbnet$clk_fast':  169.15 MHz (PASS at 150.01 MHz)

The lanes fill the right half of the die, so the right link side sits in the
lower middle, far from its pins in bank 3, and the map core is squeezed into
a band between the left side and the lanes. A floorplan that keeps each link
side beside its bank and the lanes between the map and the merge, together
with the area cuts above, is the next attempt. The routed run of the same
commit (``router2``) was still far from legal when the session ended.

Run 11: where the router stalls
-------------------------------

The netlist of commit ``95367c6`` (67,756 flip-flops, the same design as run
10) placed again without regions and routed with ``router2`` and its
congestion maps (``--router2-heatmap``). The overused wires fell to 46,264 by
the seventh iteration and then grew again, as in run 7. The congestion was
spread over the left half of the die, with the highest counts in rows 16 to
45 and columns 5 to 45, where the map core and the left link side were
placed. The most congested nets were high-fanout control nets: the left link
reset, the event marker, one lane's pair valid flag and ``read_start``.

The fan-out table of the netlist explained the lane net: Yosys had merged the
eight lanes' identical valid flags into one flip-flop whose enable reached
3,904 history registers. ``map.reset`` had 2,635 loads, a scanner select 756
and several writer selects over 300. The lanes now keep their own flags, and
the map core copies its wide selects per bank group (``runs/map``).

Runs 12 to 16: the TMR regions
------------------------------

The placement script now gives every cell of a TMR flip-flop's packed
cluster the copy's region: the LUT or carry chain that drives its DI input,
and with a carry cell the whole chain. It stops, naming the flip-flops, when
one cluster holds two copies, and ``make -f flow/full.mk tmr-placement-bad``
shows it refusing ``tests/cases/tmr/counter_probe.v``. Two registers fed
straight from a carry chain (the event-control phase targets and the
register-file counter turn) now add with gates.

Runs 12 to 16 used a netlist synthesized at 19:17 from a working tree with
the lane and link area work half done (52,227 flip-flops), not from a
commit. They decide the method, not the figures.

========  =======================  ===========================================
Run       Regions, placer          Result
========  =======================  ===========================================
12        interleaved bands,       legalised (HPWL 639,258), then the
          static                   annealing refinement stayed at its first
                                   iteration for 40 minutes; stopped
13        interleaved bands, HeAP  analytic placement 274 s, then the same
                                   stall in refinement; stopped
14        thirds, static           placed (refinement 777 s); placer's
                                   estimate ``clk_alg`` 48.92 MHz;
                                   ``router2`` at 50,278 overused wires after
                                   six iterations; stopped
16        one band per copy in a   placed (refinement 833 s); estimate
          group of three, static   ``clk_alg`` 56.66 MHz against 61.85 MHz
                                   with no regions; ``router2`` at 16,176
                                   overused wires after nine iterations,
                                   falling by a few percent per iteration
========  =======================  ===========================================

The interleaved bands were each built as one rectangle plus every other band
added bel by bel. The refinement picks its moves inside a window clipped to
the region's bounding box, which for such a region is the whole die, and it
made no progress. With each copy in a single rectangle it refined at its
usual pace. Thirds keep the copies apart but put voters up to 60 rows from
their copies. The script now cuts the rows into bands of six and uses them
three at a time: the first band of a group holds copy a, the second copy b,
the third copy c, and each region is one band. A register's three copies go
to one group, the one nearest the register's mean row in a first placement
of the same netlist without regions. The first placement is never routed and
only reads positions (``make pnr`` runs both). In run 16 the groups held 12,
11, 55, 101 and 60 registers from the top of the die down.

Runs 15 and 17: the router
--------------------------

Same netlist as runs 12 to 16, no regions.

========  ==========================  ========================================
Run       Placer, router              Result
========  ==========================  ========================================
15        HeAP with                   ``router2`` stalled at 25,633 to 25,843
          ``--placer-heap-beta 0.7``  overused wires from the seventh to the
                                      ninth iteration; stopped
17        static, ``router1``         routed in 2,513 s, 42 minutes
========  ==========================  ========================================

::

   router2 overused wires by iteration
   run 11: 118678 82352 63707 52988 48244 46378 46264 47736 50927
   run 14: 108144 78600 62581 54075 50747 50278
   run 15:  99839 65492 47111 37149 30823 27654 25882 25633 25843
   run 16:  93291 62699 44099 31841 25706 21161 18831 17149 16176

Run 17 is the first whole-design run that routed. Its routed figures were
well above the placer's estimates (``clk_alg`` 61.85 MHz at placement):

::

   Max frequency for clock '$glbnet$clk_link_r': 105.40 MHz (PASS at 100.00 MHz)
   Max frequency for clock '$glbnet$clk_link_l': 102.48 MHz (PASS at 100.00 MHz)
   Max frequency for clock    '$glbnet$clk_eth': 384.62 MHz (PASS at 125.00 MHz)
   Max frequency for clock   '$glbnet$clk_fast': 215.80 MHz (PASS at 150.01 MHz)
   Max frequency for clock    '$glbnet$clk_alg':  73.06 MHz (FAIL at 75.01 MHz)
   Max frequency for clock '$glbnet$osc_clk...':  74.72 MHz (PASS at 50.00 MHz)

Its ``clk_alg`` critical path ran 12 LUTs from the link reader's sequence
register through the pop decision into the read pointer of a right-side link
FIFO, with 2.30 ns on the last hop from row 55 to row 84. ``make pnr`` now
uses ``router1``.

Run 18: the committed design, placed with the TMR bands and routed
------------------------------------------------------------------

Commit ``c6e4aa3`` exported clean, ``make -f flow/full.mk pnr-diagnostic
SEED=1``: synthesis, the placement without regions, then the static placer
with the band regions and ``router1``. Placement took about 25 minutes and
routing 4,121 s (69 minutes).

::

   Info:         TRELLIS_FF:   46782/  83640    55%
   Info:       TRELLIS_COMB:   64090/  83640    76%
   Info:       TRELLIS_RAMW:     224/  10455     2%
   Info:             DP16KD:     124/    208    59%
   Info:         MULT18X18D:      80/    156    51%
   Info: Router1 time 4120.86s

``flow/check_timing.py`` on the report (setup slack is the period less the
critical path; nextpnr-ecp5 gives no hold analysis, so there is no hold
figure):

=========================  ==========  ==========  ===========
Clock                      Achieved    Required    Setup slack
=========================  ==========  ==========  ===========
``clk_alg``                64.47 MHz   75.01 MHz   −2.18 ns
``clk_link_l``             91.63 MHz   100 MHz     −0.91 ns
``clk_link_r``             92.36 MHz   100 MHz     −0.83 ns
``clk_fast``               246.31 MHz  150.01 MHz  2.61 ns
``clk_eth``                507.87 MHz  125 MHz     6.03 ns
``osc_clk`` (``clk_hk``)   80.57 MHz   50 MHz      7.59 ns
``link_left_clk``          407.66 MHz  200 MHz     2.55 ns
``link_right_clk``         413.22 MHz  200 MHz     2.58 ns
``ref_clk``                849.62 MHz  10 MHz      98.82 ns
=========================  ==========  ==========  ===========

The failing paths:

- ``clk_alg``, 15.51 ns: twelve LUTs from the link reader's triplicated
  sequence register through the pop decision into the fetch pointer of a
  left link FIFO, with 2.98 ns of logic and 12.55 ns of routing. The pop
  decision sits in the map core in rows 31 to 59 and reaches each FIFO's
  fetch pointer in its link side (2.52 ns and 2.01 ns hops). The same path
  limited run 17. Registering the pop toward the FIFOs, or letting each FIFO
  fetch ahead of the pop, would cut it, and neither is built.
- ``clk_link_l`` and ``clk_link_r``, 10.9 ns: ten LUTs with a carry chain
  inside one receiver's control, from a copy of the control register back to
  a copy, with 8.3 ns of routing. Without regions (run 17) both link clocks
  met 100 MHz; the copies of each receiver's 52 control bits now lie in
  three bands up to 17 rows apart.

``flow/check_tmr_placement.py`` failed: 800 of 8,115 triplicated
flip-flops lay outside their copy's band, and no register had copies in two
groups. The annealing refinement tests the region of the cell it moves but
not of the cell it swaps out of its way. ``flow/tmr_repair.py``, run by
nextpnr before routing, now moves each such flip-flop back into its band,
and ``make pnr`` runs it. That repair has not yet been through a whole
routed run.

``flow/check_cdc.py`` ran on this routed design for the first time (after it
learned distributed RAM) and failed: 2,728 crossings in 28 clock pairs,
1,124 failures.

=====  ======================================================================
Count  Cause
=====  ======================================================================
768    link FIFO block RAM: the check assigns a DP16KD pin to port A or B by
       its name, which is wrong in the pseudo dual-port mode the FIFOs use,
       so it reports the read data as launched by the write clock and the
       write data as a crossing; a fault of the check
223    a TMR vote (a majority LUT of the three copies) in front of a
       synchronizer, which the check counts as logic between the domains; a
       majority of copies that switch together cannot glitch, and the check
       has no rule for it yet
129    a receiver's ``aligned`` flag, decoded from its voted state, feeds the
       synchronizers of event control, the register file and the monitors
       without a register in the link domain; a real hazard, because a state
       change can pass through the decode of ALIGNED
2      the PLL lock outputs, for which nextpnr reports no delay (the check's
       ``--untimed`` option is meant for them)
2      the event marker pin into event control's triplicated synchronizer,
       through the copies' reload LUT, with no ``async_reg`` mark
=====  ======================================================================

Run 19: seed 2
--------------

Same commit and command with ``SEED=2``. Routing took 4,692 s. The failing
paths are the same two: the pop decision into a right link FIFO's fetch
pointer for ``clk_alg`` (14.40 ns, twelve LUTs, 11.43 ns of routing), and a
receiver's control loop for both link clocks (10.69 and 10.86 ns). 819
triplicated flip-flops lay outside their band.

==============  ==========  ==========
Clock           Run 18      Run 19
==============  ==========  ==========
``clk_alg``     64.47 MHz   69.46 MHz
``clk_link_l``  91.63 MHz   93.53 MHz
``clk_link_r``  92.36 MHz   92.04 MHz
``clk_fast``    246.31 MHz  246.79 MHz
``clk_eth``     507.87 MHz  323.83 MHz
``osc_clk``     80.57 MHz   81.82 MHz
==============  ==========  ==========

Run 20: the repair, first attempt
---------------------------------

The netlist and first placement of run 18 placed again with
``flow/tmr_repair.py`` before routing. The script stopped when it first
tried to move a flip-flop, because nextpnr's Python ``isBelLocationValid``
needs its explain flag. No placement reached the router, and CI now moves one
flip-flop of the probe out of its band and checks that the repair brings it
back.

Run 21 repeated run 20 with the mended script (``flow/tmr_repair.py`` of
commit ``8f24e29``, the netlist and first placement of run 18). Placement
took about 25 minutes, and the repair then printed:

::

   tmr_repair: 802 flip-flops outside their band, 802 moved, 0 left outside

Routing started with 262,674 arcs. It had not finished when the time for
this work ran out, so no routed figures or routed placement check exist for
a repaired placement yet.

Run 22: the repair on a routed design
-------------------------------------

Commit ``bc57f79`` (the design of runs 18 and 19 with the receivers'
registered ``aligned`` flags), ``make pnr-diagnostic SEED=1`` from a clean
export. The repair moved every misplaced flip-flop back before routing:

::

   tmr_repair: 742 flip-flops outside their band, 742 moved, 0 left outside

``placement.png`` beside this record is this run's routed placement: left
link side gold, right link side light blue, map core green, lanes orange,
merge and framer pink, control blue, triplicated flip-flops red, each in its
band after the repair.

Routing took 4,879 s with router1, on a machine loaded with unit runs. The
routed placement check passes (``copy_a 2705, copy_b 2705, copy_c 2705, 187
registers, 0 errors``). nextpnr printed no hold line, so no clock has a hold
violation in its analysis, which does not compare clocks of one PLL
(``doc/notes_cdc.md``).

==============  ==========  ==========
Clock           Run 18      Run 22
==============  ==========  ==========
``clk_alg``     64.47 MHz   72.47 MHz
``clk_link_l``  91.63 MHz   91.48 MHz
``clk_link_r``  92.36 MHz   93.84 MHz
``clk_fast``    246.31 MHz  240.38 MHz
``clk_eth``     507.87 MHz  529.66 MHz
``osc_clk``     80.57 MHz   73.82 MHz
==============  ==========  ==========

The failing paths have the causes of run 18: the link reader's pop decision
into a link FIFO's fetch pointer (13.80 ns, through
``link_right_side.lane[9].fifo.fetch``) and the receivers' control loops.
Both are changed after this commit (the FIFO read queue and the receivers'
registered decisions), so this run only shows that the repair leaves a
routable placement and does not slow the design.

The routed crossing check on this run (``flow/check_cdc.py`` of commit
``4523745``) finds 322 faults, all in the design: 197 votes of triplicated
configuration in front of synchronizers (the lane set and each link side's
bank selection), 96 ``aligned`` flags into event control's synchronizer
chain, 25 logic on voted state and 3 event marker loads. The lane set and
event control's chains now cross copy by copy; the link sides' bank
selection does not yet.

Run 23: seed 2 and a full band
------------------------------

The same commit with ``SEED=2`` stopped before routing:

::

   tmr_repair: 953 flip-flops outside their band, 950 moved, 3 left outside
   RuntimeError: tmr_repair: no legal place in the band for 3 flip-flops:
   map.control.offset_register.copy_a_TRELLIS_FF_Q_1, ...

Every free flip-flop site within 20 columns of the three cells in their
band was either taken or illegal for their clock and set/reset signals.
The repair now searches the band's whole width and, where no free legal
site is left, swaps the cell with an untriplicated single flip-flop of the
band, which the sweep then places where the triplicated one was. With that
script (commit ``8c8a78d``) the same placement gave:

::

   tmr_repair: 953 flip-flops outside their band, 953 moved, 0 left outside

The run then routed in 5,066 s. The routed placement check passes (0
errors) and nextpnr printed no hold line.

==============  ==========  ==========
Clock           Run 19      Run 23
==============  ==========  ==========
``clk_alg``     69.46 MHz   73.14 MHz
``clk_link_l``  93.53 MHz   94.84 MHz
``clk_link_r``  92.04 MHz   93.84 MHz
``clk_fast``    246.79 MHz  216.83 MHz
``clk_eth``     323.83 MHz  469.04 MHz
``osc_clk``     81.82 MHz   75.22 MHz
==============  ==========  ==========

Run 24: the readout in the top level does not fit
-------------------------------------------------

Commit ``54b00e2`` with the readout buffer, slot controller, MAC and MDIO
master wired into the top level (``f73cd1c``), ``make -f flow/full.mk synth
pack`` from a clean export:

::

   Info:          TRELLIS_FF:   69302/  83640    82%
   Info:        TRELLIS_COMB:   86777/  83640   103%
   Info:              DP16KD:     182/    208    87%
   Info:          MULT18X18D:      80/    156    51%

Before packing the logic LUTs, carry LUTs and distributed RAM already came to
80,662 (96 %). The readout and MAC account for about 15,000 of them in the
flattened netlist (``flow/unit_area.py``), against the requirements' 4,500,
and the readout's slot controller reached only 54 MHz against 125 MHz out of
context (``runs/readout``). The links, FIFOs and map core have also grown
with this work's timing fixes. The readout and MAC therefore stay out of the
top level until both are cut down, and the top level ties the Ethernet port
idle as before. The same commit without them (run 25) packs as follows.

::

   Info:          TRELLIS_FF:   58541/  83640    69%
   Info:        TRELLIS_COMB:   69971/  83640    83%
   Info:              DP16KD:     124/    208    59%
   Info:          MULT18X18D:      80/    156    51%

One synthesis of that commit's tree (export of ``f73cd1c``) ran for more
than an hour in ABC9's ``&mfs`` step and was stopped; the same netlist
synthesized in 94 s of ABC time in another build, and the next synthesis of
the later tree finished normally, so we could not reproduce the stall.

Runs 26 and 27: the committed design does not route in time
-----------------------------------------------------------

Commit ``4a3c355`` (the design without the readout, with the FIFO read
queues, the receivers' registered decisions, the coded lane lists, the
coefficient scrubber and the per-copy crossings; the export still had the
FIFO occupancy sum before its lint-only width change), ``make
pnr-diagnostic`` on seeds 1 and 2 side by side from a clean export. Packing:

::

   Info:          TRELLIS_FF:   58720/  83640    70%
   Info:        TRELLIS_COMB:   69806/  83640    83%
   Info:              DP16KD:     124/    208    59%
   Info:          MULT18X18D:      80/    156    51%

The repair moved every misplaced flip-flop back:

::

   tmr_repair: 1195 flip-flops outside their band, 1195 moved, 0 left outside   (seed 1)
   tmr_repair: 1593 flip-flops outside their band, 1593 moved, 0 left outside   (seed 2)

The placed design is harder to route than run 22's. The refined wirelength
is 643,645 on seed 1 against 527,388 in run 22, and the router starts with
293,753 arcs against 262,572. After 4,026 s run 22 had 32,339 arcs left;
after 4,122 s run 26 still had 214,201, and seed 2 had 203,292 after
3,939 s. Both were still routing when the time for this work ran out, so
no routed figures, routed crossing check or hold figures exist for this
commit. The placer's own estimates, which came in well below the routed
figures in runs 22 and 23, are below those of run 22 for the link clocks.

==============  ==================  ==================  ==================
Clock           Run 22 placement    Run 26 placement    Run 27 placement
==============  ==================  ==================  ==================
``clk_alg``     57.29 MHz           53.96 MHz           59.29 MHz
``clk_link_l``  78.63 MHz           68.25 MHz           54.10 MHz
``clk_link_r``  94.63 MHz           99.34 MHz           70.71 MHz
==============  ==================  ==================  ==================

The cause we see is area: 5,700 more logic cells than run 22 (83.5 %
against 76.6 %) in the same banded regions, most of them from this work's
timing fixes (the FIFO read queues and the receivers' decision flags) and
protection (coded lists, scrubber, per-copy synchronizers). The next runs
need the units brought back towards the requirements' lines (the link
receivers and FIFOs are 28,934 LUTs with the hierarchy kept against 9,600)
before the readout can join them.

Run 28: seed 1 of run 26 given more time
----------------------------------------

The export of ``4a3c355`` placed again on seed 1 with the same flow, to see
whether router1 would finish with no limit and give a routed netlist for the
crossing check. After 4,394 s of routing it still had 212,909 arcs to route
(run 26 had 214,201 after 4,122 s), and the count was falling by about 200
arcs a minute, so we stopped it. The fix is the area work that follows, not
more router time.

::

   Info:     221000 |    78626     142373 |  465   535 |    212909|      56.68    4393.93|

Runs 29 to 31: the whole function after the area work
------------------------------------------------------

Commit ``c893b7c`` puts the readout, the MAC and the MDIO master back in the
top level after this work's area cuts: one eye-scan engine per link side,
smaller link FIFOs and calibration units, a map that reads each tower once,
a rebuilt readout (one crossing per side, tagged slot controller, coded
distributed RAMs) and a smaller control. ``make pnr-diagnostic`` ran on
seeds 1 and 2 with the TMR bands (runs 29 and 30) and, as a diagnostic
only, on seed 3 without the bands (run 31, ``PNR_REGIONS=``), side by side
from one clean export. Packing:

::

   check_utilization: TRELLIS_COMB  66421 /  83640   79.4%  ok
   check_utilization: TRELLIS_FF    59768 /  83640   71.5%  ok
   check_utilization: DP16KD          150 /    208   72.1%  ok
   check_utilization: MULT18X18D       80 /    156   51.3%  ok

The same function needed 86,777 logic cells in run 24. The repair put every
triplicated flip-flop back in its band:

::

   tmr_repair: 1352 flip-flops outside their band, 1352 moved, 0 left outside   (run 29)
   tmr_repair: 1709 flip-flops outside their band, 1709 moved, 0 left outside   (run 30)

Runs 29 and 30, with the bands, did not finish routing in the time
available. Run 31, without them, routed in 4,640 s. All three start
with about 294,000 arcs, as many as run 26 without the readout, and the
placed wirelength with the bands is 713,625 and 702,041 against 527,388 in
run 22 and 643,645 in run 26. Without the bands it is 583,148.

==========  ==============  ================  ===========================
Run         Routing time    Arcs left         Trend
==========  ==============  ================  ===========================
29 (bands)  5,568 s         149,137           flat for the last 25 min
30 (bands)  5,555 s         125,210           about 2,000 arcs in 10 min
31 (free)   4,640 s         0                 routed
==========  ==============  ================  ===========================

The placer's estimates, which came in well below the routed figures in runs
22 and 23, are:

=================  ==========  ==========  ==========  ==========
Clock (MHz)        Target      Run 29      Run 30      Run 31
=================  ==========  ==========  ==========  ==========
``clk_alg``        75          56.80       57.47       55.03
``clk_link_l``     100         69.58       69.65       70.73
``clk_link_r``     100         78.16       79.55       63.38
``clk_eth``        125         67.28       59.43       67.01
``clk_fast``       150         151.01      175.62      184.84
``osc_clk``        50          49.38       47.78       57.04
=================  ==========  ==========  ==========  ==========

Run 31's routed figures, from ``flow/check_timing.py`` on its log. It has no
bands, so it is a diagnostic and not a sign-off run, and its placement check
fails as it must (8,589 copies outside their band).

::

   FAIL clk_alg                         70.23 MHz against    75.01 MHz, setup slack   -0.91 ns
   pass clk_fast                       205.47 MHz against   150.01 MHz, setup slack    1.80 ns
   FAIL clk_link_l                      93.26 MHz against   100.00 MHz, setup slack   -0.72 ns
   FAIL clk_link_r                      87.90 MHz against   100.00 MHz, setup slack   -1.38 ns
   FAIL clk_eth                         90.65 MHz against   125.00 MHz, setup slack   -3.03 ns
   pass osc_clk$TRELLIS_IO_IN           65.81 MHz against    50.00 MHz, setup slack    4.81 ns
   check_timing: 0 hold violations in build/full/diag3/pnr.log

=================  =========================================================
Clock              Worst path in run 31
=================  =========================================================
``clk_eth``        readout buffer scrubber's triplicated state into the
                   reset of the scrub column register
``clk_alg``        merge state into the reset of a lane list's rank register
``clk_link_l``     a calibration unit's register into the readout
                   crossing's event register (the raw tower tap)
``clk_link_r``     a receiver's bit history into the reset of its sync
                   offset register
=================  =========================================================

Three of the four end on a synchronous reset (LSR) driven by logic, which
the ECP5 slice takes late, and two cross the die into the readout. The
routed crossing check on run 31 found 873 failures in 3,581 crossings (346
without ``async_reg``, 256 not captured by a flip-flop, 129 with logic in
front, 97 with voted logic in front and 45 with a vote in front). They were
not traced to their sources in the time available; many are in the readout,
which was out of the top level when the check last ran (run 22).

The fill is now close to that of runs 18 to 23, which routed with the bands,
but the wirelength is not. The readout taps 16 links of each side and sends its
words to the RGMII pins on the bottom edge, and its crossings and buffer
columns sit between both link sides and the Ethernet corner, so many of the
new nets cross the die. The bands add their own detours. ``clk_eth``, which
had only the idle RGMII port before, is now one of the slowest clocks in the
estimate. No routed netlist with the bands exists for this commit, so there are no
sign-off figures for it. The next runs need the readout's placement brought together
(a region for the readout between its sources and the RGMII bank, or
registered stages on the long tower and word paths) and the routing
congestion of the banded placement read before more area is cut.

Run 32: the mended design with every triplicated copy banded
------------------------------------------------------------

Commit ``06a2230``, which holds every mend of this round's pin-level defects
(readout join window and numbering, slot ages, event counter, marker
crossing, remote reads, commit refusal, coefficient replies, status masks)
and every triplicated flip-flop marked ``tmr_copy``, synthesized once from a
clean export and placed with the flow of ``runs/layout`` (bands from row 4,
groups filled to half, single copies bound before placement, split carry
chains). ``make -f flow/full.mk pnr-diagnostic`` ran on seeds 1, 2 and 3
with the bands and on seed 4 without them (``PNR_REGIONS=``), side by side,
and seed 5 with the bands after seed 3 failed.

The design has grown since run 31: synthesis gives 50,078 LUT4 against
46,930, 7,147 CCU2C against 6,705, 504 distributed RAMs against 376 and
61,532 flip-flops against 59,746, most of it the readout crossings' 52-cycle
join window and 32-entry tower files. Packing fills 86.6 % of the logic cells
(79.4 % in run 31) and routing starts with about 316,000 arcs (296,000).

::

   Info:          TRELLIS_FF:   61532/  83640    73%
   Info:        TRELLIS_COMB:   72397/  83640    86%
   Info:              DP16KD:     150/    208    72%
   Info:          MULT18X18D:      80/    156    51%

==========  =====  ===============  ===============  ============================
Seed        Bands  Placed HPWL      Repair           Routing
==========  =====  ===============  ===============  ============================
1           yes    1,056,285        1,301 moved      260,065 arcs left after
                                                     1,100 s at 38 to 158 s per
                                                     1,000 arcs; stopped
2           yes    991,003          1,167 moved      165,293 arcs left after
                                                     3,326 s, the last 1,000
                                                     arcs in 447 s; stopped
3           yes    952,333          1,545 moved,     none: the repair found no
                                    1 left           site in the band for one
                                                     pointer flip-flop of a
                                                     right link FIFO
4           no     804,137          none             44,408 arcs left after
                                                     7,230 s, two to eighteen
                                                     arcs a second; stopped
5           yes    1,002,199        1,444 moved      161,462 arcs left after
                                                     3,974 s; stopped
==========  =====  ===============  ===============  ============================

The placer's estimates on seed 2 (bands) and seed 4 (no bands), in MHz:

=================  ======  ======  ======
Clock              Target  Seed 2  Seed 4
=================  ======  ======  ======
``clk_alg``        75      54.81   48.00
``clk_link_l``     100     64.09   71.71
``clk_link_r``     100     61.30   78.25
``clk_eth``        125     59.77   78.22
``clk_fast``       150     200.24  114.26
``osc_clk``        50      45.43   57.09
=================  ======  ======  ======

No seed routed before the runs had to be stopped, so this commit has no
routed figures, no routed placement check and no routed crossing check. The
banded seeds spend more wire than seed 4 (placed HPWL 952,333 to 1,056,285
against 804,137) and route at a falling rate: seed 2 cleared about 130 arcs
a second in its first 950 s and about two at the end, where seed 4 still
cleared about ten. Against run 31, the fill rose from 79.4 % to 86.6 % of
the logic cells, and seed 4 without bands still had 44,408 arcs left after
7,230 s of routing, where run 31 had routed in 4,640 s. The growth came mostly with the readout crossings' wider join
window, so the next layout needs that area back (the tower files and the
count compares) as much as a band geometry that moves the copies less
(``runs/layout``).

Seed 3 showed a weakness of the repair: after the refinement it found 1,546
flip-flops outside their bands, moved 1,545 and found no legal site in the
band for one pointer flip-flop of a right link FIFO, so the run stopped
before routing. The repair tries only free sites of the flip-flop's own band
and does not swap a site with a cell of another region.

Run 33: routing the design of ``6dee644`` again, and what fills it
------------------------------------------------------------------

Commit ``6dee644`` holds every mend of run 32 and the later event control and
realignment changes. It was synthesized once from a clean export (LUT4 50,034,
CCU2C 7,153, 504 distributed RAMs, 61,535 flip-flops) and packed to 72,377
of 83,640 logic cells (86.5 %). Placement and routing now run apart
(``flow/full.mk``), so every placement below was routed more than once. A
placed netlist keeps the placement run's settings over the command line and
loses the clock constraints that packing derived, so ``flow/route_setup.py``
writes the router and the allow-fail setting into it and constrains every
clock again by net name. ``route-split`` in CI shows both.

Seeds 1 to 3 were placed with the bands and seeds 1 to 4 without them, the
unbanded placements of seeds 1 to 3 being the first placements of the banded
flow.

==========  =====  ==========  =====================  ===========================
Seed        Bands  Placed      Repair                 ``router1``, arcs left
                   wirelength
==========  =====  ==========  =====================  ===========================
1           yes    796,791     1,896 moved, 0 left    171,922 after 3,918 s; stopped
2           yes    829,104     1,732 moved, 0 left    178,983 after 5,828 s; stopped
3           yes    813,629     1,727 moved, 0 left    183,815 after 5,834 s; stopped
1           no     649,042     none                   91,306 after 6,140 s, none
                                                      cleared in its last 25 min;
                                                      stopped
2           no     662,295     none                   148,573 after 5,229 s; stopped
3           no     665,175     none                   115,972 after 7,771 s; stopped
4           no     675,476     none                   60,239 after 10,707 s, stalled;
                                                      stopped
==========  =====  ==========  =====================  ===========================

``router2`` stalled on the same placements. Without bands (seed 4) it
left 44,512 to 47,247 wires overused from its sixth to its ninth iteration.
Its settings can be set in the netlist, so we tried wider bounding boxes
with a heavier congestion history (``router2/bbMargin/x`` and ``y`` 8,
``histCongWeight`` 2), which stalled at 46,463 to 47,829 without bands and
84,348 to 100,337 with them (seed 1), and the alternative weights, which
fell by about one per cent an iteration to 36,714 overused wires after 33
iterations. We stopped all three. Its congestion maps put the overuse over
the whole die, most of it on the vertical length-two wires (10,824 wires
used twice or more), the slice input multiplexers (8,357), and the
horizontal length-six and length-two wires (7,107 and 6,684), and none on
the slice pins. That is a fill problem, not a hot spot.

A try with three-row bands (seed 1, ``STRIPE = 3``) was still in nextpnr's
strict legaliser after 30 minutes and was stopped, as L10 had been.

What fills the device
^^^^^^^^^^^^^^^^^^^^^

The packer reported 67,446 LUTs before packing and 72,377 logic cells after.
The 4,931 cells between them are carry cells that nextpnr adds: 19,234 logic
cells are in carry mode where synthesis made 7,153 ``CCU2C`` (14,306 cells).
Each of 1,232 carry chains got a feed-in cell that makes its constant carry
and a feed-out cell for its last carry, and 557 of the feed-outs drive
nothing, because synthesis leaves the last carry of a counter on a named net
without a load. Most chains are short counters and compares.

==========================================================  ============
Change, each packed with the pin constraints                Logic cells
==========================================================  ============
``6dee644`` as run 32 synthesized it                        72,377
carry outputs without a load disconnected before packing    71,263
and compares against constants in LUTs (``-cmp2softlogic``)  70,726
and carry chains up to 8 bits in LUTs                       69,288
and carry chains up to 12 bits in LUTs instead of 8         69,803
==========================================================  ============

The flow now does the third row (``flow/synth_whole.mk``, ``flow/carry_out.py``,
commit ``1d8c2b8``), 82.8 % of the logic cells. The triplicated
flip-flops are the same (6,059 per copy in the placement script's count).
Three untriplicated flip-flops are gone, one in the link reader and two in
the readout crossing's number check; we did not trace why synthesis removed
them. The layout of that netlist is run 34.

Run 34: the design of ``1d8c2b8``
---------------------------------

The netlist of run 33's last row, synthesized by ``make -f flow/full.mk
synth`` from a clean export of ``1d8c2b8`` and packed to 69,288 logic cells
(82.8 %). Seeds 1 to 3 were placed with the bands (``make -f flow/full.mk
pnr-diagnostic SEED=n``), and their placements without bands were routed as
well, with the routing run's own arguments. About 313,400 arcs were left to
route, against 316,100 in run 33.

==========  =====  ==========  ===================  ===============================
Seed        Bands  Placed      Repair               ``router1``, arcs left
                   wirelength
==========  =====  ==========  ===================  ===============================
1           yes    817,416     832 moved, 0 left    133,391 after 11,014 s; stopped
2           yes    813,959     1,207 moved, 0 left  219,073 after 722 s; stopped
3           yes    804,003     1,619 moved, 0 left  122,132 after 11,071 s; stopped
1           no     637,416     none                 routed in 8,010 s
2           no     669,508     none                 201,594 after 848 s; stopped
3           no     665,487     none                 205,097 after 1,960 s; stopped
==========  =====  ==========  ===================  ===============================

Seeds 2 and 3 were stopped early to give the cores to the other runs, and
``router2`` with its alternative weights on seed 3 without bands had 42,061
wires overused after 13 iterations and was stopped. The placer's estimates
on seed 1 with bands were ``clk_alg`` 57.03, ``clk_link_l`` 58.84,
``clk_link_r`` 62.54, ``clk_eth`` 67.93, ``clk_fast`` 250.31 and
``osc_clk`` 47.15 MHz.

The smaller netlist routed faster: seed 1 without bands had 71,000 arcs
left after 34 minutes, where the unbanded placements of run 33 had about
130,000. It stalled near 40,000 for about 25 minutes and then routed in
8,010 s of ``router1``. With the bands the placements again spent about
25 % more wire than without, and routing cleared about 1,700 arcs a minute
in its first half hour and a few hundred after an hour.

Seed 1 without bands is a diagnostic, not a sign-off run. Its figures from
``flow/check_timing.py``, ``flow/check_tmr_placement.py`` and
``flow/check_cdc.py`` with the arguments of ``make pnr-diagnostic``:

::

   FAIL clk_alg                         74.96 MHz against    75.00 MHz, setup slack   -0.01 ns
   pass clk_fast                       231.21 MHz against   150.01 MHz, setup slack    2.34 ns
   FAIL clk_link_l                      84.33 MHz against   100.00 MHz, setup slack   -1.86 ns
   FAIL clk_link_r                      82.45 MHz against   100.00 MHz, setup slack   -2.13 ns
   FAIL clk_eth                         85.37 MHz against   125.00 MHz, setup slack   -3.71 ns
   pass osc_clk$TRELLIS_IO_IN           67.10 MHz against    50.00 MHz, setup slack    5.10 ns
   check_timing: 0 hold violations in build/full/diag1/free_r1/pnr.log
   check_tmr_placement: copy_a 6059, copy_b 6059, copy_c 6059 flip-flops, 252 RAM cells, 5324 sets, 12740 errors
   check_cdc: 3620 crossings in 36 clock pairs, 903 failures, 2 delays waived as not timed, 64 block RAM words not bounded
   check_cdc: failures by kind: logic in front 129, no async_reg 58, not a flip-flop 256, vote in front 77, voted logic in front 383

The input clocks and ``clk_fast`` pass and no clock has a hold violation.
The placement check fails as it must without bands. The 903 crossing
failures are the count expected from the crossings outside the plan's rule
(README known issues); they were not traced one by one. The worst paths were
not read in the time left. Run 37 replaced its picture.

Run 35: the readout tower files in block RAM (``11750ae``)
----------------------------------------------------------

``11750ae`` moved the readout tower files into 32 block RAMs and packed to
67,314 logic cells (80.5 %) and 182 of 208 ``DP16KD``, with about 303,300
arcs. The same flow ran on seeds 1 and 2. The placements spent 12 to 17 %
more wire than those of run 34 (743,455 and 773,780 without bands, 938,765
and 963,130 with them), because the files take the block RAM sites left over
in fixed rows, away from both link sides and the buffer columns.

==========  =====  ===============================
Seed        Bands  ``router1``, arcs left
==========  =====  ===============================
1           yes    178,982 after 7,114 s; stopped
2           yes    228,777 after 717 s; stopped
1           no     112,476 after 8,904 s; stopped
2           no     186,818 after 2,454 s; stopped
==========  =====  ===============================

Seed 1 without bands had 185,344 arcs left after 35 minutes, where run 34's
seed 1 had 71,000; part of that ran beside ``make test`` at a load average
of about 25. The change was reverted (``8b82d03``), and its record in
``runs/readout`` says why.

Run 36: band geometries on the netlist of ``1d8c2b8``
-----------------------------------------------------

The row bands of runs 32 to 35 put a set's copies in a fixed group of three
six-row bands, up to 18 rows from its logic, and the congestion of their
placements was mostly on vertical wires. We tried bands that move the
copies less, on the netlist of ``1d8c2b8`` synthesized again from a clean
export of ``3c3f43e`` (its free placement on seed 1 is run 34's, 637,416).
In every geometry the bands hold copies a, b and c in turn, so any three
neighbours form a window, and each set of copies takes the free window
nearest its mean place in the free placement (``flow/tmr_geometry.py``).

================================  ===================  ====================================
Bands                             Placer               Result
================================  ===================  ====================================
6 rows by 6 columns, fill 0.5     static, seed 1       strict legalisation not done after
                                                       47 min, stopped
6 rows by 6 columns, fill 0.5     static, seed 2       no legal site left for two bound
                                                       pointer flip-flops
6 rows by 6 columns, fill 0.4     static, seed 2       strict legalisation not done after
                                                       20 min, stopped
6 rows by 6 columns, fill 0.4     HeAP, with and       no legal site for a constrained
                                  without bound        logic cell after 19,771,637 tries
                                  flip-flops
6 columns, full height, fill 0.4  static, seed 1       placed in 21 min, wirelength
                                                       773,539; ``router1`` 139,400 arcs
                                                       left after 1,800 s and 116,556
                                                       after 3,259 s, stopped
4 columns, full height            static, seed 1       placed in 23 min, 774,210, not
                                                       routed
3 columns, full height            static, seed 1       strict legalisation not done after
                                                       about 40 min, with single
                                                       flip-flops bound, with none bound,
                                                       and with logic cells and their
                                                       flip-flops bound too; stopped
2 columns, full height            CI probe only        a 16-bit triplicated counter's
                                                       carry chain is wider than a band
                                                       and never legalises
================================  ===================  ====================================

nextpnr's static legaliser tries random sites around a cell's solver
position, which does not see regions, so a small or narrow region takes
many tries per cell. HeAP's first placement fills the regions with
unconstrained cells and does not rip them up. Six-column bands legalise as
fast as the row bands and spend 3.8 to 5.4 % less wire than they did in run
34 (804,003 to 817,416). Routing was faster too: the row bands of run 34
still had 122,132 and 133,391 arcs left after about 11,000 s, where the
six-column bands had 116,556 after 3,259 s. It was still not a routing
rate that finishes in the time, and the run was stopped to place the
mended design. ``e121a4d`` makes six-column bands the flow's geometry.

Run 37: the design of ``e121a4d``
---------------------------------

The design with every mend of the last two rounds of pin-level defects
(realignment trial on the link's own status word, readout sides numbered by
the algorithm domain's rule, decisions carrying each event's own number with
16-bit slot tags, and the link tap registers), synthesized by ``make -f
flow/full.mk synth`` in the checkout and packed with the pin constraints:

::

   Info:          TRELLIS_FF:   62492/  83640    74%
   Info:        TRELLIS_COMB:   70267/  83640    84%
   Info:              DP16KD:     150/    208    72%

``make -f flow/full.mk pnr-diagnostic PNR_REGIONS=`` ran on seeds 1 and 2
without the bands, and seed 1 was placed with the six-column bands of run 36
(``make -f flow/full.mk build/full/seed1/placed.json``) and routed with the
routing run's own arguments and ``--allow-fail``. The free placement of
seed 1 is the same placement as the unbanded seed 1. About 318,000 arcs were
left to route, against 313,400 in run 34.

::

   tmr_regions: copy_a=6231 copy_b=6231 copy_c=6231 RAM cells=252 sets=5475 sets without every copy=18
                bands used=21 fullest band=0.40 cluster cells=4885 bound=13827 unbound=0
   tmr_repair: 2655 flip-flops outside their band, 2655 moved, 0 left outside

==========  =====  ==========  ==============================
Seed        Bands  Placed      ``router1``, arcs left
                   wirelength
==========  =====  ==========  ==============================
1           no     723,615     79,869 after 7,496 s
2           no     695,871     141,414 after 7,260 s
1           yes    856,629     147,386 after 5,278 s
==========  =====  ==========  ==============================

All three were stopped unfinished, to leave time for these records. At
the banded run's last count (5,278 s) the unbanded seeds had
103,194 and 155,475 arcs left. The first 30 minutes ran beside
``make test`` at a load average of up to 28 on 15 cores. The free placements
are 13 and 9 % longer than run 34's seed 1 (637,416), and the bands add 18 %
to seed 1, against 21 % in run 36 and about 25 % with the row bands. The
placer's estimates on seed 1 without bands were ``clk_alg`` 54.61,
``clk_link_l`` 71.01, ``clk_link_r`` 84.70 and ``clk_eth`` 67.79 MHz.
``placement.png`` is the banded placement before the repair.

No run finished routing, so there are no routed timing, hold, crossing or
placement-check figures for this design, and its worst ``clk_link`` and
``clk_eth`` paths were not read. Out of context, the readout crossing's
link-clock paths had grown by about 1 ns with the wider join window and
number check, and the tap registers end the routes from the calibration
units in a flip-flop (``runs/readout``).

What was not run
^^^^^^^^^^^^^^^^

No banded placement of runs 33 to 37 routed before the runs had to be
stopped, so there are no sign-off figures, and no routed placement check
that passes, for the mended design. Only run 34's seed 1 without bands
routed. The six-column bands of run 36 cost less wire than the row bands
and routed faster than they did, but in run 37 the banded seed still had
43 % more arcs left than the same seed without bands at the same time. No
run finished in the time available, and this design took more than two
hours of ``router1`` even without bands.

Run 38: the design of ``f10bcee``
---------------------------------

The design with the mends of the last round of pin-level defects (a
readout side that lost its count takes the algorithm domain's count,
excluded aligned links are tried again at every eighth tick, and slots are
told apart by the side that presented the newest event). It was
synthesized by ``make -f flow/full.mk synth`` in an export whose RTL is
byte for byte that of ``f10bcee``, and placed on seeds 1 to 4 without and
then with the six-column bands, each banded placement routed with the
routing run's own arguments and ``--allow-fail``. Seed 1's free placement
was also routed without bands.

::

   Info:          TRELLIS_FF:   62639/  83640    74%
   Info:        TRELLIS_COMB:   70428/  83640    84%
   Info:              DP16KD:     150/    208    72%
   tmr_regions: copy_a=6273 copy_b=6273 copy_c=6273 RAM cells=252 sets=5517 sets without every copy=66
                bands used=21 fullest band=0.40 cluster cells=4847 bound=13991 unbound=0

The sets without every copy are copies that no voter of their own domain
reads, which the placement script cannot join into one set. 51 of them are
the 17 bits of the event number register that the readout sides take copy
by copy (``numbering_register`` in ``rtl/readout.v``), against the 3 bits of
its one-bit predecessor in run 37. Each such copy still takes a band of
its own copy.

=====  ==============  ==============  ==================  ===========================
Seed   Free placement  With the bands  Band repair         ``router1``, arcs left
       wirelength      wirelength      (flip-flops moved)  when stopped
=====  ==============  ==============  ==================  ===========================
1      713,359         876,392         2,338               206,348 after 2,456 s
2      696,829         856,794         3,023               193,063 after 2,248 s
3      695,818         842,500         2,797               78,595 after 11,219 s
4      783,979         859,860         3,056               162,664 after 11,215 s
1      713,359         no bands        none                153,701 after 12,186 s
=====  ==============  ==============  ==================  ===========================

About 318,300 arcs were left to route in each run. Banded seeds 1 and 2
were stopped early, when they had fallen far behind seed 3, to leave the
machine to the others and to ``make test``. The others were stopped after
about three hours, when seed 3 was still routing about 5 arcs a second
net, far from the rate that would finish it. On seed 2 the repair
first stopped with three decision flip-flops of right link 11's receiver
that found no free legal bel in their band and no untriplicated flip-flop
to swap with, because every slice there was full or held another control
set. ``4c97956`` lets an untriplicated single flip-flop of the band move to
the nearest free legal bel outside it, and the same placement then
repaired all 3,023 flip-flops with none left outside. The placer's
estimates were 38.04 to 52.70 MHz for ``clk_alg``, 51.19 to 72.71 MHz for
the link clocks and 56.86 to 70.83 MHz for ``clk_eth``, which routing has
always raised well above.

Seed 3 was also routed with nextpnr's ``timing_driven`` setting cleared in
the routing netlist, because the timing-driven router scales the rip-up
penalty of an arc down to 5 % as its criticality nears one, which lets the
critical arcs of clocks that miss by 15 % or more tear up other routes. It
ran level with the timing-driven run for the first hour (145,345 against
146,665 arcs left at 1,500 s) and then fell behind it (91,693 against
82,269 at about 10,348 s), so it was not adopted. The runs between 1,400
and 2,900 s shared the machine with ``make test`` at a load average of up
to 24, and their batch times tripled then. From about 4,000 s on they
shared it with the readout bench and its planted faults.

Where the wire goes
^^^^^^^^^^^^^^^^^^^

``router2`` with its congestion maps (``--router2-heatmap``, four threads,
stopped after seven iterations with 91,745 overused wires) on run 37's
banded placement spread its overuse over every column and over rows 20 to
70, with no hot spot. By net, the readout held 23 % of it, the link sides
28 %, the lanes 18 % and the map core 11 %, against 20, 32, 26 and 11 % of
the LUTs. The nets with the most overuse were the readout crossings' tower file
addresses and the domain resets.

Summing the distance from each driver to each of its sinks in seed 3's
placements, the mean arc is 8.0 tiles without bands and 8.6 with them.
The lanes alone hold a quarter of that length at 8.2 tiles an arc. The
bands add 8 % to it, and only 13 % of what they add is on the arcs that
leave the triplicated flip-flops. The rest is the logic around them, moved
to make room. The routing is therefore short of wire everywhere at this fill,
and the bands deepen a shortage that the free placements already show. A
smaller design, or shorter lane and readout arcs, is what is left to try.

What was not run
^^^^^^^^^^^^^^^^

No run finished routing, so there are still no routed timing, hold,
crossing or placement-check figures for the mended design, and the worst
``clk_link`` and ``clk_eth`` paths were not read. Run 39 replaced its picture.

Run 39: placement for least wire, and copies moved by the repair
----------------------------------------------------------------

The netlist of run 38 (RTL of ``f10bcee``) was placed again with nextpnr's
timing-driven placement off (``--no-tmdriv``, ``45e488a``). The static
placer then optimizes wire alone, and the free placements came out 10 to 15 %
shorter than those of run 38.

=====  ==============  ==============  =========================================
Seed   Free placement  With the bands  ``router1``, arcs left
       wirelength      wirelength
=====  ==============  ==============  =========================================
3      596,479         729,077         about 100,800 after 4,147 s; stopped
5      628,946         716,444         93,077 after 4,993 s; stopped
6      672,050         773,765         135,719 after 2,049 s; stopped
7      801,019         not placed      free placement stopped as the worst seed
3      596,479         no bands        routed in 4,662 s
=====  ==============  ==============  =========================================

Without bands, seed 3 routed in 1 h 18 min of wall time, where the
timing-driven placement of run 38 still had 153,701 arcs left after
12,186 s. With the bands the routing was only about 15 % ahead of run 38's
at the same time, still far from finishing. ``router2`` on the banded seed
5 (four threads) fell from 131,401 to 67,217 overused wires in four
iterations and was stopped. Four-column bands gave 726,135 on seed 3 and
116,522 arcs left after 2,178 s, and three-column bands were still in the
strict legaliser after about 35 minutes; both were stopped.

Figures of the unbanded seed 3, a diagnostic and not a sign-off run, from
``flow/check_timing.py`` and ``flow/check_cdc.py``:

::

   FAIL clk_alg                         58.36 MHz against    75.00 MHz, setup slack   -3.80 ns
   pass clk_fast                       181.09 MHz against   150.01 MHz, setup slack    1.14 ns
   FAIL clk_link_l                      70.31 MHz against   100.00 MHz, setup slack   -4.22 ns
   FAIL clk_link_r                      72.67 MHz against   100.00 MHz, setup slack   -3.76 ns
   FAIL clk_eth                         62.19 MHz against   125.00 MHz, setup slack   -8.08 ns
   pass osc_clk$TRELLIS_IO_IN           50.21 MHz against    50.00 MHz, setup slack    0.08 ns
   check_timing: 0 hold violations in build/nt3/diag/pnr.log
   check_cdc: 3731 crossings in 36 clock pairs, 913 failures, 2 delays waived as not timed, 64 block RAM words not bounded

Every clock is slower than in the timing-driven runs 31 and 34.
The worst
``clk_eth`` path leaves the left readout side's ``eth_register`` at X48,
crosses to the slot controller's start logic at X104 and comes back, 14.16
of its 16.08 ns in routing, because a placement without timing put the two
ends of the request handshake 56 columns apart.

The banded placement places the whole design again around the copies and
spends 15 to 20 % more wire than the free one. Moving only the copies of
the free placement of seed 3 into the bands that run 38's flow gave them
would add 94,000 to its 596,479 (a count over the placed netlists, without
legalisation), against 133,000 for the banded placement. We therefore tried
leaving the single copies out of the placement's regions and moving them
with the repair (``TMR_SINGLES=repair``). On seed 3 that placement came to
617,159, and the repair then found no legal site for 714 of 10,744
flip-flops, because the free placement had already filled the bands'
slices with flip-flops of other clocks and enables.

With ``TMR_SINGLES=repair`` the placement script constrains only the
clusters and RAMs of the copies and sets the band of every single copy as
an attribute, and a window takes copies only up to 85 % of its band's
sites less the untriplicated flip-flops that the free placement left in
it. The repair moves a flip-flop that finds no site in its band, with its
whole set, to the nearest window of three neighbouring bands that still
holds the set's clusters and RAMs. Both were tried in run 40.

Run 40: the smaller netlist, and the copies left to the repair
--------------------------------------------------------------

Commit ``75b2e95`` cuts logic cells from every unit without changing
behaviour at any unit's ports. Each cut was shown equivalent by Yosys's
induction proof or by running the old and the new unit side by side
for at least 200,000 cycles with resets, and the benches of each unit and
the nearest top-level cases passed (commit messages). ``make test`` then
passed in a fresh clone with an empty home in 25 min 0 s (93 cases pass,
three known misses as listed).

=====================================================  =================
Cut                                                    Logic cells saved
=====================================================  =================
link FIFO RAM addressed by its Gray pointers           9 a link
calibration trailer payload cleared by the sync reset  14 a link
readout crossing counts and incrementer shared         about 147 a side
link reader's four fault flags kept as one a link      139
slot controller tag match and increments               275
lane isolation compares narrowed to their sums         96
=====================================================  =================

Packed with the pin constraints (``make -f flow/full.mk synth pack`` in an
export of ``75b2e95``):

::

   check_utilization: TRELLIS_COMB  69197 /  83640   82.7%  ok
   check_utilization: TRELLIS_FF    62511 /  83640   74.7%  ok
   check_utilization: DP16KD          150 /    208   72.1%  ok

Seeds 3, 5, 8 and 9 were placed free (711,318, 612,096, 625,746 and
620,982) and seeds 5, 8 and 9 again with the copies left to the repair
(676,121, 658,758 and 642,019, higher than run 39's 617,159 because the
room limit sends more sets to farther windows). The repair then moved
10,287 to 10,534 of about 11,000 flip-flops, 271 to 552 of them with their
sets to a neighbouring window, and still found no site for 602, 644 and
902. Those were routed where they stood (``TMR_REPAIR=diagnostic``), so the
placement check fails on each of them.

=====  =============================  =============================
Time   Run 39, seed 5, banded         Run 40, seed 5, copies moved
       placement (arcs left)          by the repair (arcs left)
=====  =============================  =============================
300 s  189,513                        226,746
600 s  160,026                        203,736
=====  =============================  =============================

Although the placements were 5 to 10 % shorter, they routed more slowly
than the banded placement, so the moves lengthen the copies' own arcs in a
way that the placed wirelength does not show: every moved copy keeps the
logic that drives and reads it where the free placement left it, up to a
band away. Seeds 8 and 9 were stopped after about 600 s and seed 5 after
1,212 s with 191,032 arcs left.

The free placements of seeds 5 and 9 were routed without bands as
diagnostics of the smaller netlist. Seed 9 (620,982) had 70,016 arcs left
after 3,717 s, clearing about 200 a minute, and seed 5 (612,096) stalled
at 154,750 after 1,465 s with batches of up to 260 s; both were stopped.
Run 39's seed 3, which routed, had 24,827 left at 3,000 s. A routing run
thus depends on the seed far more than on the 1.7 % of logic cells that
the cuts removed, and the one unbanded route of this session is that of
the best free placement. There are no routed figures for ``75b2e95``.
``TMR_SINGLES=place`` is the flow's setting again (``cb09954``), and the
repair mode stays as an option with its probe in CI.

Run 41: the design with the numbering from the algorithm domain
---------------------------------------------------------------

Commit ``73334d1`` takes the readout sides' event numbers from the
algorithm domain only, and the frame number compares of the two
crossings are gone with it. The netlist of ``5e79d64`` (the same RTL)
packs to fewer logic cells than run 40:

::

   TRELLIS_COMB:   67579/  83640    80%
     TRELLIS_FF:   62305/  83640    74%
         DP16KD:     150/    208    72%

Eight seeds were placed free with ``--no-tmdriv`` (614,655 to 666,218,
best seeds 8, 1, 3 and 5 at 614,655, 634,347, 636,984 and 648,792). Seeds
8 and 1 were routed without bands as diagnostics, and seeds 8, 3, 5 and 1
were placed again with the six-column bands (750,867, 759,682, 758,595
and 804,870, 17 to 27 % above their free placements). The repair moved
2,905 to 3,066 flip-flops into their bands and left none outside. The
runs used a script beside the flow that issues the commands of
``flow/full.mk`` with ``--timing-allow-fail`` at routing, so that a run
that misses keeps its reports.

Both free placements routed, seed 8 in 5,947 s and seed 1 in 6,643 s of
``router1``, on a machine that also ran a clean-clone ``make test`` for
half an hour of it. Arcs left, of about 309,800:

=======  =========  =========  =========  =========  =========
Time     seed 8     seed 1     seed 8     seed 3     seed 5
         free       free       banded     banded     banded
=======  =========  =========  =========  =========  =========
600 s    121,339    132,357    158,022    149,563    162,179
2000 s   48,079     61,978     122,002    121,009    129,735
4000 s   22,166     32,011     100,402    95,212     105,698
6000 s   routed     11,460     86,729     78,484     90,732
8000 s              routed     77,073     68,806     79,134
10000 s                        70,614     62,205     72,539
=======  =========  =========  =========  =========  =========

The banded runs were stopped after about 10,050 s, and banded seed 1
(804,870) after 7,026 s with 108,007 left. Banded seed 3 was clearing
about 3,300 arcs in 1,000 s at the end, where its free placements of the
same netlist needed no more than 6,643 s in all. Against run 39 the
banded routing is ahead at equal time (78,484 against 93,077 at about
5,000 to 6,000 s), which fits the 2.3 % fewer logic cells, but not by
enough to finish in the hours a run has here. No banded placement has a
routed timing, hold, crossing or placement-check figure.

The routed free placements are diagnostics, since the TMR placement check
must fail without bands. Every check of ``make pnr-diagnostic`` was run
on both:

=================  ======  =======  =======  ==============================
Clock              Target  Seed 8   Seed 1   Worst path (seed 8)
=================  ======  =======  =======  ==============================
``clk_alg``        75      52.15    47.04    decision sender's sampler
                                             copy into ``push_data_kept``,
                                             16.43 ns of routing, one net
                                             from column 32 to 116
``clk_link_l``     100     57.00    61.92    left crossing's
                                             ``event_register`` into
                                             ``number_next_register``
                                             through a net from column 15
                                             to 92
``clk_link_r``     100     57.78    58.06    a receiver's bit history into
                                             its ``sync_offset`` reset,
                                             10.39 ns on one net
``clk_eth``        125     74.01    65.96    left crossing's
                                             ``eth_register`` copy into
                                             another copy, 12.22 ns of
                                             routing
=================  ======  =======  =======  ==============================

::

   check_timing: 0 hold violations in .../unbanded8/pnr.log
   check_cdc: 3737 crossings in 36 clock pairs, 912 failures, 2 delays waived as not timed, 64 block RAM words not bounded
   check_cdc: failures by kind: logic in front 129, no async_reg 67, not a flip-flop 256, vote in front 77, voted logic in front 383
   check_tmr_placement: copy_a 6300, copy_b 6300, copy_c 6300 flip-flops, 252 RAM cells, 5565 sets, 13046 errors

Seed 1 gives the same crossing figures and 12,883 placement errors, and
no hold violation. The bitstream of seed 8 packs. The worst paths cross
the die because the placement ignored timing: every one of them is more
than 80 % routing, and the clocks are 13 to 32 % below the timing-driven
unbanded run 34. Compared with run 39, ``clk_eth`` rose from 62.19 to
74.01 MHz and the other clocks fell by 6 to 15 MHz, which at these
routing shares is the placement's doing rather than the RTL's. The
crossing failures are of the same kinds and counts as in run 39 (913 of
3,731) and were not read one by one.

``runs/full/placement.png`` is the routed free placement of seed 8 (run
41). It replaces the banded placement of run 39, seed 5, that stood there
before.

Not done in this run: a timing-driven placement of this netlist, the
four-column bands or the repair mode on it, ``router2``, and reading the
912 crossing failures. The bands still cost 17 to 27 % more placed wire
than the free placement of the same seed, and that remains what keeps the
banded design from routing.
