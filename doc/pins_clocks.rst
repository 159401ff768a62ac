Pins and clocks
===============

The sorter sits in an LFE5U-85F, speed grade 7, in the CABGA554 package. The
39 LVDS pairs take the two side banks at 2.5 V, the timing inputs and RGMII
take the top banks and SPI the bottom bank. Two PLLs, three edge clocks and
three ``CLKDIVF`` make every clock of the sorter from four clock pins. The
clock skeleton (``skeleton_top``) holds all of these with the pads of every
port and has been packed, placed, routed and packed into a bitstream with the
project flow (``make -f flow/skeleton.mk skeleton``), and the skeleton run
record keeps those runs.

Banks
-----

=====  ======  =====  =========================================  ==========
Bank   Side    VCCIO  Use                                        Used
=====  ======  =====  =========================================  ==========
0      top     2.5 V  reference, event marker, accept, busy      4 of 32
1      top     2.5 V  oscillator, RGMII transmit, MDC, MDIO,     10 of 40
                      PHY reset
3      right   2.5 V  right links and their forwarded clock      17 of 24
                                                                 pairs
4      bottom  3.3 V  SPI                                        4 of 14
6      left    2.5 V  left links, their forwarded clock and      22 of 24
                      the object output                          pairs
2, 7   right,  free   spare                                      none
       left
8      bottom         configuration                              none
=====  ======  =====  =========================================  ==========

We use bank 6 for both the left inputs and the output port. Only A/B pairs
have true LVDS output drivers, so the five output pairs take A/B pairs and
the 16 left links take the remaining six A/B and ten C/D pairs. Bank 6 then
has one A/B pair (H3/J3, PCLKT6_1) and one C/D pair (W2/W3) spare. Bank 3
keeps seven pairs spare, among them PCLKT3_1. Banks 2 and 7 stay free so that
their VCCIO can still be chosen by the board, and 2.5 V keeps the option of
moving pairs into them.

Every LVDS input has the on-chip 100 Ω termination (``DIFFRESISTOR=100``).
nextpnr and ecppack accept it on these pins. Only the P side of a pair is a
port, and the N pin is listed below for the board.

Pin table
---------

The LPF (``constraints/sorter.lpf``) is the source. ``flow/pin_table.py``
prints this table from it and the Trellis package database, and the skeleton
target fails when the two differ. ``flow/check_pins.py`` checks every port
for its pin, bank voltage and LVDS pair rules.

==============  ====  =====  ====  ===  ====  =============  ========
Port            Pin   N pin  Bank  PIO  Pair  Function       IO_TYPE
==============  ====  =====  ====  ===  ====  =============  ========
accept          A4           0     B                         LVCMOS25
busy            D5           0     A                         LVCMOS25
event_marker    B4           0     A                         LVCMOS25
ref_clk         A2           0     A          ULC_GPLL1T_IN  LVCMOS25
mdc             B16          1     A                         LVCMOS25
mdio            C16          1     B                         LVCMOS25
osc_clk         D13          1     A          PCLKT1_0       LVCMOS25
phy_reset_n     A16          1     A                         LVCMOS25
rgmii_tx_ctl    B14          1     B                         LVCMOS25
rgmii_txc       B13          1     A                         LVCMOS25
rgmii_txd[0]    A14          1     A                         LVCMOS25
rgmii_txd[1]    A15          1     B                         LVCMOS25
rgmii_txd[2]    D16          1     A                         LVCMOS25
rgmii_txd[3]    E16          1     B                         LVCMOS25
link_right[0]   K25   J26    3     A    A/B   GR_PCLK3_0     LVDS
link_right[1]   K24   L24    3     C    C/D   GR_PCLK3_1     LVDS
link_right[2]   L25   M26    3     A    A/B                  LVDS
link_right[3]   K26   L26    3     C    C/D                  LVDS
link_right[4]   N26   N25    3     A    A/B                  LVDS
link_right[5]   N24   M24    3     C    C/D                  LVDS
link_right[6]   P23   P22    3     A    A/B                  LVDS
link_right[7]   P21   N23    3     C    C/D                  LVDS
link_right[8]   R23   T22    3     A    A/B                  LVDS
link_right[9]   R21   T23    3     C    C/D                  LVDS
link_right[10]  V23   U22    3     A    A/B                  LVDS
link_right[11]  U21   U23    3     C    C/D                  LVDS
link_right[12]  W23   V21    3     A    A/B                  LVDS
link_right[13]  W22   W21    3     C    C/D                  LVDS
link_right[14]  T24   U24    3     A    A/B                  LVDS
link_right[15]  R24   P24    3     C    C/D                  LVDS
link_right_clk  H25   H26    3     C    C/D   PCLKT3_0       LVDS
spi_cs_n        AA23         4     B                         LVCMOS33
spi_miso        AA24         4     B                         LVCMOS33
spi_mosi        AB24         4     A                         LVCMOS33
spi_sck         AA22         4     A                         LVCMOS33
link_left[0]    K2    J1     6     A    A/B   GR_PCLK6_0     LVDS
link_left[1]    K3    L3     6     C    C/D   GR_PCLK6_1     LVDS
link_left[2]    L2    M1     6     A    A/B                  LVDS
link_left[3]    K1    L1     6     C    C/D                  LVDS
link_left[4]    N1    N2     6     A    A/B                  LVDS
link_left[5]    N3    M3     6     C    C/D                  LVDS
link_left[6]    P4    P5     6     A    A/B                  LVDS
link_left[7]    P6    N4     6     C    C/D                  LVDS
link_left[8]    R4    T5     6     A    A/B                  LVDS
link_left[9]    R6    T4     6     C    C/D                  LVDS
link_left[10]   V4    U5     6     A    A/B                  LVDS
link_left[11]   U6    U4     6     C    C/D                  LVDS
link_left[12]   W5    W6     6     C    C/D                  LVDS
link_left[13]   R3    P3     6     C    C/D                  LVDS
link_left[14]   T2    R1     6     C    C/D                  LVDS
link_left[15]   U1    T1     6     C    C/D                  LVDS
link_left_clk   H2    H1     6     C    C/D   PCLKT6_0       LVDS
obj_clk         P2    P1     6     A    A/B                  LVDS
obj_data[0]     W4    V6     6     A    A/B                  LVDS
obj_data[1]     T3    U3     6     A    A/B                  LVDS
obj_data[2]     V1    U2     6     A    A/B                  LVDS
obj_data[3]     V3    W1     6     A    A/B                  LVDS
==============  ====  =====  ====  ===  ====  =============  ========

Pair j of a side carries the electromagnetic map for j < 8 and the hadronic
map for j ≥ 8.

Clocks
------

==============  =========  =================================================  ========
Clock           Frequency  Source and site in the routed skeleton             Network
==============  =========  =================================================  ========
``ref``         10 MHz     pin A2, the dedicated ULC PLL input                PLL only
``clk_fast``    150 MHz    ULC PLL (``EHXPLL_UL``) CLKOS, 180° after CLKOP    global
``eclk_out``    150 MHz    ULC PLL CLKOP, ``ECLKSYNCB`` on bank 6 ECLK0       edge
``clk_alg``     75 MHz     ``CLKDIVF`` ÷2 of ``eclk_out``                     global
``eclk_l``      200 MHz    pin H2 (PCLKT6_0), ``ECLKSYNCB`` on bank 6 ECLK1   edge
``clk_link_l``  100 MHz    ``CLKDIVF`` ÷2 of ``eclk_l``                       global
``eclk_r``      200 MHz    pin H25 (PCLKT3_0), ``ECLKSYNCB`` on bank 3 ECLK0  edge
``clk_link_r``  100 MHz    ``CLKDIVF`` ÷2 of ``eclk_r``                       global
``clk_hk``      50 MHz     pin D13 (PCLKT1_0)                                 global
``clk_eth``     125 MHz    URC PLL (``EHXPLL_UR``) CLKOP from ``clk_hk``      global
``clk_eth90``   125 MHz    URC PLL CLKOS, 90° after CLKOP                     global
==============  =========  =================================================  ========

The reference must run from 10 MHz to 100 ppm above it. A slow reference
puts the ULC PLL's phase detector below its quoted minimum (PLL lock and the
1 ms limit). The oscillator must stay within ±100 ppm of 50 MHz, because
``clk_eth`` is derived from it and Ethernet allows its transmit clock that
tolerance. The top-level cases run the reference up to 80 ppm fast and swing
the oscillator over ±150 ppm.

nextpnr chooses the edge clock of each bank itself, and the LPF has no way
to set it. It put ``eclk_out`` on ECLK0 and ``eclk_l`` on ECLK1 of bank 6,
the reverse of the first plan. Either way the two bank 6 edge clocks get the
two left dividers, so the order does not matter. Outputs in bank 7 fail,
because both bank 6 ECLK0 and bank 7 ECLK0 need the same divider (skeleton
run record, bank 7 run).

The skeleton uses seven global clocks. The full design adds ``ref`` as an
eighth, for the presence monitor.

=====  ========  =========  =========  =========  ======  =======  ========
PLL    CLKI_DIV  CLKFB_DIV  CLKOP_DIV  CLKOS_DIV  PFD     VCO      Feedback
=====  ========  =========  =========  =========  ======  =======  ========
ULC    1         15         4          4          10 MHz  600 MHz  INT_OP
URC    2         5          4          4          25 MHz  500 MHz  INT_OP
=====  ========  =========  =========  =========  ======  =======  ========

CLKOP uses CPHASE = DIV − 1, the zero setting. The ULC CLKOS uses CPHASE 5,
two VCO cycles or 180° later, and the URC CLKOS uses CPHASE 4, one VCO cycle
of 2 ns or 90° later.

Fmax in the routed skeleton, seed 1, ``make -f flow/skeleton.mk skeleton``
at the commit that resets ``marker_phase`` with the rest of the alignment:

==================  ==========  =========
Clock               Constraint  Fmax
==================  ==========  =========
``clk_alg``         75.0 MHz    176.0 MHz
``clk_fast``        150.0 MHz   181.6 MHz
``clk_link_l``      100.0 MHz   229.4 MHz
``clk_link_r``      100.0 MHz   225.8 MHz
``clk_eth``         125.0 MHz   422.3 MHz
``clk_hk``          50.0 MHz    229.7 MHz
==================  ==========  =========

``clk_eth90`` clocks only the TXC register and has no path of its own. The
edge clocks drive only DDR cells, whose timing nextpnr does not analyse.

Edge clock startup
------------------

Each edge clock has a divider and DDR cells that must leave reset together.
Each sequence stops the edge clock with ``ECLKSYNCB`` STOP, releases the
resets of the divider and of the DDR cells, and starts the clock again, so
that every cell counts from the same first edge.

* The link sides run this on ``clk_hk``: 64 cycles of settling, 8 stopped with
  reset, 8 stopped after release and one more to report ready, which is 81
  cycles or 1.62 µs. ``link_restart_l`` and ``link_restart_r`` restart it and
  are meant for the clock presence monitor.
* The output side runs it on ``clk_fast``, timed from the event marker. After
  lock and 128 cycles of settling it waits for a marker edge, stops
  ``eclk_out`` 2 cycles later, releases the resets at 8 and restarts the
  clock at 16. The divider and every ``ODDRX2F`` word counter therefore start
  on the same ``eclk_out`` edge of the event period at every lock, and the
  object words leave at the same point of the event.

An ``ODDRX2F`` counts its own word boundary from the release of its reset
and takes the word latched by SCLK on every second edge. SCLK must rise one
``eclk_out`` cycle before that edge. If the divider starts on the other edge
it rises on the transfer edge itself. The ``clk_alg`` phase check below finds
that case and slips the divider with ALIGNWD, which restores the SCLK phase
without moving the word boundary on the pins.

``clk_alg`` phase check
  ``clk_alg`` toggles a flag. The flag and the marker each pass two flops on
  ``clk_fast``, and at each marker edge the check records whether the flag
  changed in that cycle (``marker_phase``). A value other than
  ``ALIGN_TARGET`` gives one ALIGNWD pulse of two ``clk_fast`` cycles.
  ``phase_ok`` rises after three agreeing markers in a row and falls at once
  when the reference PLL loses lock. ``ALIGN_TARGET`` is 1, the value that
  the primitive models give for a divider that starts with the word
  counters. It holds on the device only while the flag reaches its first
  ``clk_fast`` flop within the 3.3 ns between a ``clk_alg`` edge and the next
  ``clk_fast`` edge, clock insertion included.

The output side is ready at most 0.85 µs (settling) + 2 µs (first marker) +
8 µs (one slip and three agreeing markers) = 10.9 µs after lock.

STOP is driven from ``clk_fast``, which is half an ``eclk_out`` period away
from the edges being gated. In the routed skeleton the STOP net takes
1.66 ns to 1.74 ns, inside the 3.33 ns half period. nextpnr does not time
that net, so the detailed timing report must be read after every route.

PLL lock and the 1 ms limit
---------------------------

The PLL figures come from the ECP5 and ECP5-5G Family Data Sheet, section
"sysCLOCK PLL Timing". We could only read them as quoted by secondary
sources, not from the table itself.

===================  ===============  ===================  ====================
Figure               Data sheet       ULC PLL              URC PLL
===================  ===============  ===================  ====================
input frequency      8 to 400 MHz     10 MHz               50 MHz
PFD frequency        10 to 400 MHz    10 MHz, at the edge  25 MHz
VCO frequency        400 to 800 MHz   600 MHz              500 MHz
output frequency     3.125 to 400     150 MHz              125 MHz
                     MHz
lock time            15 ms, to be     15 ms                15 ms
                     confirmed
===================  ===============  ===================  ====================

The reference PLL runs its phase detector at exactly the quoted minimum,
because CLKI_DIV cannot be below 1. A reference that runs slow by any amount
is outside the quoted range.

The 15 ms lock time is the figure we carry for that table, but we could not
read the table in this work, so it must be checked against the data sheet.
Recovery after the reference returns is derived in the sizes and margins
(Busy and recovery), where the presence check takes 10 µs and the read point
16 µs. With the 10.9 µs output startup above, the recovery is

   10 µs + t_lock + 10.9 µs + 16 µs = 15.04 ms for t_lock = 15 ms,

against the specification's 1 ms. The reference-loss case misses the limit
by 14 ms. It would meet it only with a lock time of at most 963 µs, and no
such figure is known to us. The limit stands, and the case is a known issue.
A returning forwarded clock needs no PLL and realigns in 294 µs.

The simulation model locks after ``LOCK_NS`` (5 µs by default, so that tests
stay short). ``+pll_lock_ns=15000000`` sets the 15 ms figure.

Input delay
-----------

Each link pair has a ``DELAYF`` of 128 taps. Lattice's simulation library for
``DELAYF`` uses 25 ps a tap, so the full range is 3.2 ns, or 1.28 unit
intervals at 400 Mb/s. A scan of every tap therefore always sees at least
one edge of the eye, and both only when an edge falls in the first 0.7 ns of
the range. The eye width in EYE bits 14:8 is the widest run of clean taps,
which the ends of the tap range can cut. The step is not a data sheet figure, since we did not
find one, and it varies with process, voltage and temperature. The receiver
never depends on its value, because it measures the eye in taps.

LOADN returns the tap to 0. Each MOVE pulse moves one tap, up when DIRECTION
is low and down when it is high, and CFLAG is set at tap 127 going up or at
tap 0 going down.

External interfaces
-------------------

These budgets hold the figures we assume for the devices on the other side.
Assumed figures are marked, and none has been checked against hardware.

================  ==========================================================
Interface         Budget
================  ==========================================================
links in          400 Mb/s, 2.5 ns unit interval, clock forwarded at
                  200 MHz. Each pair centres its own eye over the 3.2 ns tap
                  range, so clock-to-data skew of any value is absorbed.
                  Frame heads of different pairs may arrive up to the
                  accepted arrival spread apart (specification, Link to
                  algorithm crossing). Eye width of at
                  least 0.4 ns (16 taps) at the pin is assumed.
object out        300 Mb/s, 3.33 ns unit interval. The forwarded clock comes
                  from an ``ODDRX2F`` of the same edge clock with pattern
                  1010, so its edges coincide with the data transitions and
                  the receiver must centre. Output skew between the five
                  pairs of bank 6 is assumed under 0.3 ns.
event marker      High for one reference period every 20 periods, and
                  its rising edge marks the event. Sampled on ``clk_fast``
                  only, and taken into ``clk_alg`` from that sample 10 ns
                  before a ``clk_alg`` edge, so a marker anywhere in its
                  window reaches ``clk_alg`` in the same cycle. It must
                  change at least 1 ns
                  (assumed setup and hold with routing) away from the
                  ``clk_fast`` edge, which sits a fixed but unknown time
                  after the reference edge on A2. Should it land in that
                  window, the marker phase can differ by one ``clk_fast``
                  cycle between locks.
RGMII transmit    TXC comes from ``clk_eth90``, 2 ns after the data edges at
                  the pins, less the skew between the six bank 1 outputs
                  (assumed under 0.5 ns). The PHY must not add its own
                  transmit clock delay.
SPI               SCK up to 10 MHz oversampled at 50 MHz. MISO is assumed to
                  change within 4 ``clk_hk`` cycles (80 ns) of a rising SCK
                  edge (synchronizer, edge detect, output register), which
                  leaves the master 20 ns before the next rising edge at
                  10 MHz, less the pad and board delays.
================  ==========================================================

What is not checked
-------------------

* Hold is checked per clock by the flow's timing check from nextpnr's hold
  analysis. nextpnr does not compare clocks of one PLL, and on the hold
  probe its clock terms have the wrong sign, so a race between related
  clocks (``clk_fast`` and ``clk_alg``) is not checked.
* No input or output delay is constrained, and nextpnr does not time the DDR
  cells on the edge clocks, the STOP nets, ALIGNWD or the divider resets.
* The startup sequences and the ODDRX2F word counter are checked only
  against our own primitive models (``sim/``), which follow our reading of
  the primitives and not silicon.
* The PLL loop filter settings are nextpnr's defaults, which may not suit a
  10 MHz phase detector with a feedback divide of 60.
