Planted faults
==============

We plant faults in copies of the design and of its constraints and flow
settings, and require the checks to catch each one. ``flow/mutants.py``
draws the faults into ``tests/cases/mutants/table.tsv`` and runs them, and
``flow/mutants.mk`` wraps both steps:

* ``make -f flow/mutants.mk mutants`` runs every row and fails unless each
  is caught.
* ``make -f flow/mutants.mk mutants-draw N=2`` (or ``mutants-draw-2``)
  appends two new rows.
* ``python3 flow/mutants.py draw 2 --files rtl/eth_mac.v,rtl/eth_mdio.v``
  appends two rows drawn only from the named RTL files, for a unit that is
  newly built. The rules are the same, and the row number still seeds the
  generator.

Drawing
-------

A draw reads the committed files of ``HEAD``, never the working tree. Row
*k* gets its own generator, seeded with the fixed string
``limonite-mutants-1`` and *k*, so a row does not depend on how many lines an
earlier row had to try. Rows 1, 4, 7 and so on come from the constraints and
flow settings, the others from the RTL.

* The RTL pool is every ``rtl/*.v`` except ``skeleton_top.v``. A line is
  drawn only if it starts a statement, which means an assignment, an ``if``
  or a ``case``. Comments, blank lines, ``end`` and ``endmodule``, port,
  register and parameter declarations, a ``wire`` without an expression,
  system tasks and the ``ifndef SYNTHESIS`` checkers are never drawn.
* The settings pool is every ``LOCATE``, ``IOBUF`` and ``FREQUENCY`` line of
  ``constraints/sorter.lpf``, the Yosys, nextpnr and Python command lines of
  the rules in ``flow/full.mk`` that CI runs (synthesis, ``pack`` and
  ``pins``), and the statements of ``flow/tmr_regions.py``.

The draw picks a line, then an operator among those that apply to it, then
one site of that operator on the line. A line where no operator applies is
skipped and another is drawn. String contents and the declared range of a
``wire`` are never mutated.

The table is committed before any of its rows is run, and ``mutants``
refuses a table or equivalence list with changes that are not committed.
Drawn rows are never edited. Their outcomes go to
``tests/cases/mutants/results.tsv``, which the run writes and which says so
in its first line.

Operators
---------

=====================  =============  =============================================
Operator               Files          Fault
=====================  =============  =============================================
``invert-condition``   RTL, Python    ``if (c)`` becomes ``if (!(c))``
``swap-comparison``    RTL, Python    ``<`` and ``<=``, ``>`` and ``>=``, ``==``
                                      and ``!=`` are exchanged
``off-by-one``         RTL, Python    a constant, a sized literal or a select
                                      index moves by one
``swap-plus-minus``    RTL, Python    a binary ``+`` becomes ``-`` or back
``drop-concat-bit``    RTL            one element of a concatenation is removed
``stick-at-zero``      RTL            an operand is replaced by its own
                                      exclusive or, which is zero at its width
``move-locate``        constraints    a ``LOCATE`` moves to an unused package pin
``change-io-type``     constraints    ``IO_TYPE`` becomes another standard of the
                                      plan (LVDS, LVCMOS25, LVCMOS33)
``change-frequency``   constraints    a ``FREQUENCY`` drops by a tenth
``remove-option``      flow           one option of a command line, with its
                                      value, is removed
=====================  =============  =============================================

The first rows were drawn with ``stick-at-zero`` writing ``1'b0``. On a
bus that leaves a width mismatch that Verilator's lint reports before any
testbench runs, so the operator now writes the operand's exclusive or with
itself. Rows already drawn keep their text.

Checks
------

Each row names the check that must catch it. An RTL row names the fastest
unit test that compiles its file, and ``top-test`` where no unit test does.
The order comes from the unit targets run one after another on the first
drawn commit: ``skeleton-test`` and ``monitor-test`` 13 s, ``lane-test``
20 s, ``control-test`` 41 s, ``link-test`` 202 s and ``map-test`` 246 s.

=================  ================================  ==========================================
Check              Target                            Rows
=================  ================================  ==========================================
``skeleton-test``  ``flow/skeleton.mk``              ``clock_core``, ``link_pad``, ``obj_pad``
``monitor-test``   ``flow/cdc.mk``                   ``clock_monitor``, ``cdc``, ``tmr``
``control-test``   ``flow/control.mk``               ``merge``, ``output_framer``,
                                                     ``spi_slave``, ``register_file``,
                                                     ``alg_config``, ``crc16``
``link-test``      ``flow/link.mk``                  ``link_side``, ``link_receiver``,
                                                     ``calibration``, ``link_fifo``,
                                                     ``coeff_port``, ``secded``, ``ram``
``map-test``       ``flow/map.mk``                   the map core units
``lane-test``      ``flow/lane.mk``                  ``candidate_lane``, ``sorted_list``,
                                                     ``lane_array``
``top-test``       ``flow/top.mk`` with 3 jobs       ``sorter_top``, ``rgmii_pad``
``pins``           ``flow/full.mk``                  ``LOCATE`` and ``IOBUF`` lines, the
                                                     ``pins`` command line
``skeleton``       ``flow/skeleton.mk``              ``FREQUENCY`` lines, through the skeleton
                                                     place and route and its timing check
``pack``           ``flow/full.mk``                  synthesis and ``pack`` command lines,
                                                     ``flow/tmr_regions.py``
=================  ================================  ==========================================

The command lines of the full-size place and route (``PNR_ARGS``) are not
drawn, because their only check is the full-size run outside CI. Note that
``pack`` runs nextpnr with ``--pack-only``, which stops before the
pre-place script, so a row in ``flow/tmr_regions.py`` is a miss until CI
runs that script.

Running
-------

Every row, and every check once without a fault, runs in its own copy of
the committed tree (``git archive``) under ``build/mutants/rows/``. The real
files are never edited. Up to six copies run at once, and the rows of the
longest checks start first (``CHECK_SECONDS`` in ``flow/mutants.py``), so that
a long check does not start last and set the length of the run.

1. The row's line is found by its number, or else by its text where that
   text occurs exactly once in the file. A row whose line is gone leaves the
   table with that reason in the results.
2. An RTL row must still build. Verilator lints the whole design as
   ``make lint`` does, Icarus elaborates ``sorter_top`` and Yosys reads the
   changed file. A row that fails any of these leaves the table with that
   reason, whatever its check gives. The three tools write nothing in the
   copy, so they run side by side and beside the check.
3. The check runs with a limit of 3,600 CPU seconds, counted over every
   process that it starts, so that the load of other jobs on the machine does
   not decide a row. A check that waits without using the CPU is stopped
   after four times the limit in wall time. CPU time still grows with the
   load, since jobs share the cores' caches and hardware threads: at a load
   average of about 25 on the 15 cores, row M010's control check went over
   the former 1,800 CPU seconds after 1,218 s and was undecided, where it
   had been caught in 984 s beside fewer jobs. A row is caught if the check exits
   with an error.

Every check used by a row must pass on the copy without a fault, or its rows
are undecided. A check that times out is undecided too, and either makes
the run fail. The detail of each result gives the seconds spent to copy,
plant and wait for the netlist, in the check, and after it on the build
test.

The whole-design netlist does not depend on the constraints or on the
placement script, so the ``pins`` and ``pack`` rows in those files share one
synthesis, which runs beside the other rows. When ``rtl`` and
``flow/full.mk`` of the checkout equal the commit, it is the checkout's own
``make -f flow/full.mk synth``, run under the lock ``build/full/synth.lock``.
``make test`` takes the same lock for its own synthesis and runs the planted
faults beside its other checks, so CI synthesizes the design once, and
whichever side comes second finds the netlist current. Otherwise the design
is synthesized once in a copy of the commit.

In a clean checkout the baselines of the unit checks (``skeleton-test``,
``monitor-test``, ``control-test``, ``map-test``, ``link-test`` and
``lane-test``) and of ``top-test`` are shared with ``make test`` in the same
way. The top-level cases then run with ``top.mk``'s own number of jobs. The
unit targets and ``top-test`` of the top Makefile call
``python3 flow/mutants.py check NAME``,
which runs the check in the checkout under ``build/checks/NAME.lock`` and
keeps its exit status for the commit in ``build/checks/NAME.result``. A
baseline waits on the same lock in a thread of its own and takes that status,
or runs the check itself when it comes first. A shared baseline has no limit,
like the unit check that it is, and the limit stays on the rows. A checkout with changes, or
untracked files outside ``build``, runs every baseline in its own copy as
before.

A ``pins`` or ``pack`` row gets the input stamp ``rtl.sha`` with the
netlist, at its older date, so that make in the copy finds the netlist
current.
A row that passes its check is a miss, unless ``tests/cases/mutants/equivalent.tsv``
holds an argument that the fault cannot change the design. Each argument
names a text that it rests on, and the claim lapses when that text leaves
its file. An equivalent row stays listed and another row is drawn.

The run fails unless every row is caught, equivalent or gone, at least three
are caught and at least one caught row is in the constraints or flow
settings.

Run time in CI
--------------

``make test`` had grown to 24 to 27 minutes, 16 to 18 of them in the planted
faults. We ran ``.ci/run`` in a fresh clone of ``9816344`` with the old runner
and Makefile. It took 29 min 25 s, with the load average rising from 3 to 53
on the 15 cores, and failed, because two checks went over the 900 s limit of
that runner.

========================================  ===============  ===========================
Stage                                     Old runner       New runner
========================================  ===============  ===========================
synthesis in the checkout                 8.5 min          21.5 min, beside the rows
planted faults                            15.0 min, after  21.6 min, from the start
                                          synthesis and
                                          pack
second synthesis in a copy                over the limit   none
``map-test`` baseline                     over the limit   shared, 1,251 s
``link-test`` baseline                    787 s            shared, 950 s
M005, ``map-test``                        700 s            887 s
M006, ``link-test``                       800 s            965 s
unit checks                               one after        side by side, the longest
                                          another, 29.4    (``map-test``) 20.8 min
                                          min
``make test``                             29 min 25 s,     21 min 53 s, passed
                                          failed
========================================  ===============  ===========================

The new runner ran on ``9816344`` with the Makefile and ``flow/mutants.py``
of this change, at a load average of 18 to 43, user time 60 min against the
old run's 63 min. Its verdicts are those of the results table: six caught
and M006 equivalent. The two runs saw different loads from other jobs, so the
figures show where the time goes more than what it saves.

The time went to the following, and each is changed as described above:

* The runner synthesized the design a second time in a copy, because the
  input stamps of ``flow/full.mk`` depend on a phony target, so ``make -q``
  never called the checkout's netlist current.
* The planted faults started only after the checkout's synthesis, pins and
  pack.
* The ``link-test`` and ``map-test`` baselines repeated the unit checks of
  ``make test`` on the same tree, and the unit checks ran one after another.
* Each RTL row ran its build test, 70 to 100 s at these loads, before its check.
* The time limit was in wall time, so the load of other jobs decided whether
  a long check finished.
* A ``pins`` or ``pack`` row found the copied netlist out of date and would
  have synthesized again. The old runs never got that far.

Rows drawn later add one task each to the pool of six, and their checks start
in order of ``CHECK_SECONDS``. A row in a file that no unit test compiles
(the readout, the MAC and the scrubbers, until a unit check is listed for
them) runs ``top-test`` in its copy, which builds the whole top level in
Verilator, so each such row costs several minutes of CPU. Its baseline is
shared with ``make test``. On this machine the length of ``make test`` is
set by ``map-test`` and by the synthesis, each about 20 minutes at a load
near 30 and single-threaded or nearly so.

Self-test
---------

``make -f flow/mutants.mk mutants-selftest`` runs the hand-written rows of
``tests/cases/mutants/selftest.tsv`` outside CI and compares each verdict
with the one expected. Its results stay in ``build/mutants/selftest``.

======  ====================================================  ========  ========
Row     Fault                                                 Expected  Last run
======  ====================================================  ========  ========
S001    ``tmr_regions.py`` raises on equal copies             caught    missed
S002    ``copy_a`` band overlaps ``copy_b`` by one row        missed    missed
S003    text that is in no file                               left      left
S004    ``crc16.v`` statement with a missing operand          left      left
S005    ``--85k`` removed from the ``pack`` command           caught    caught
======  ====================================================  ========  ========

The last run was on commit ``c3acba0`` with three jobs and took 479 s.
S005 changed ``flow/full.mk``, so its copy synthesized the design again, and
nextpnr then refused the SPI pins for the default 25k device. S001 is the
miss described below. Since that run CI places a small triplicated design
with the placement script (``make -f flow/full.mk tmr-placement``) and checks
every copy's band, which a raising script or overlapping bands would fail.
The self-test has not been run again since.

Results
-------

The last full run was ``make test`` in a fresh clone of ``537f128`` with an
empty home, six jobs, on a machine shared with two whole-design runs. The
planted faults took 928 s of the 15 min 29 s, and the run ended
``mutants: 10 caught, 1 left``. The place column gives the drawn line.

======  ==============================  ===================  =============  ==========
Row     Place                           Operator             Check          Result
======  ==============================  ===================  =============  ==========
M001    ``sorter.lpf`` line 2           change-frequency     skeleton       caught
M002    ``coeff_port.v`` line 53        off-by-one           link-test      caught
M003    ``link_receiver.v`` line 139    stick-at-zero        link-test      left
M004    ``sorter.lpf`` line 73          change-io-type       pins           caught
M005    ``link_reader.v`` line 125      off-by-one           map-test       caught
M006    ``calibration.v`` line 88       stick-at-zero        link-test      caught
M007    ``sorter.lpf`` line 4           change-frequency     skeleton       caught
M008    ``eth_mac.v`` line 246          stick-at-zero        eth-test       caught
M009    ``eth_mac.v`` line 369          off-by-one           eth-test       caught
M010    ``coeff_scrubber.v`` line 126   stick-at-zero        control-test   caught
M011    ``coeff_scrubber.v`` line 126   invert-condition     control-test   caught
M012    ``readout_slots.v`` line 736    stick-at-zero        top-readout    equivalent
M013    ``readout_registers.v`` l. 174  off-by-one           top-readout    caught
M014    ``readout_slots.v`` line 703    stick-at-zero        top-readout    caught
======  ==============================  ===================  =============  ==========

* M002 is caught by the Verilator lint at the start of ``link-test``
  (``WIDTHTRUNC``). Its branch serves a unit number of 32 or more, which a
  five-bit unit number cannot reach with 32 units.
* M003's line left the receiver when its control moved into
  ``link_receiver_control``, so the row left the table's run.
* M005 pops the FIFO of link 0 in every cycle in which no drain is asked
  for. The map core runs fail on it.
* M006 stops the coefficient scrubber from taking port B. It was
  equivalent while ``link_side`` tied ``scrub_request`` low. With the
  scrubber built, its equivalence claim lapsed, and the link side bench
  first hung on it until the CPU limit; the bench now fails after 1 ms of
  simulated time, which catches it.
* M008 and M009 were drawn from the MAC's files and M010 and M011 from the
  coefficient scrubber's. M010 makes a write-back wait for its window for
  ever. The control bench first missed it, because every unit opened its
  window within the wait limit; a pass with one unit's window held shut now
  catches it.
* M012 to M014 were drawn from the readout's files once the readout was in
  the top level again. Its own bench runs for over 30 minutes outside CI,
  so they are checked by ``top-readout``, the readout cases of the
  top-level bench. M012 lets a column-missing count through in reset. It
  passed its check, and we showed it equivalent (the count's only load
  ignores pulses in reset, and the count is low again before the reset
  ends), so M014 was drawn in its place. M012 to M014 were run alone with
  ``flow/mutants.py run --rows`` on ``6de8e44`` and ``228aa1a``, not yet in
  a ``make test``.

Known misses
------------

These are gaps in the checks, and ``mutants`` fails on them until the
checks change.

* M001 and M007 ease a clock constraint by a tenth (``ref_clk`` to 9 MHz,
  ``link_left_clk`` to 180 MHz). ``flow/check_timing.py`` compares each clock
  with whatever constraint nextpnr derived, so the skeleton route passes with
  ``clk_alg`` judged against 67.5 MHz instead of 75 MHz. No check compares
  the ``FREQUENCY`` lines with the clocks of the specification.
* M004 makes the forwarded clock ``link_right_clk`` an LVCMOS25 input.
  ``flow/check_pins.py`` allows LVCMOS25 in bank 3 and ``pack`` accepts it.
  ``flow/pin_table.py --check doc/pins_clocks.rst`` refuses it, but that
  check runs only in the ``skeleton`` target, which CI does not run.
* Self-test row S001 makes the placement script raise on every run, and
  ``pack`` still passes, because ``--pack-only`` ends before the pre-place
  script runs. The TMR regions are therefore checked only by the full-size
  place and route. S002 overlaps two copy bands, which the script does not
  refuse, so even the full-size run would not catch it.
