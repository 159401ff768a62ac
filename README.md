# Electron/photon sorter image

This is the radiation-tolerant FPGA image of a Level-1 electron/photon sorter
for an LFE5U-85F, speed grade 7, in the CABGA554 package. Every 2 µs it takes
a 40×32 tower map over 32 LVDS links at 400 Mb/s, subtracts pedestals and
applies gains, writes the map into SECDED-protected block RAM, runs the
2,1,1 sliding window in eight lanes and sends the 16 best isolated maxima on
a five-pair LVDS port at a fixed latency. An SPI register port controls
everything. Control state is triplicated with repair, and the placement
constrains the three copies to separate regions.

The design is Verilog-2005, built with Yosys and nextpnr-ecp5. The
specification and the notes are in `doc/` (start at `doc/index.rst`); the
run records are in `runs/`.

## Building and testing

| Command | What it does | Time |
|---|---|---|
| `make test` | what CI runs: lint, every unit testbench except the readout's, the Ethernet bench, the pin-level top testbench against the C++ model with the readout, the four-state run, the hold probe, the split routing and carry output probes, the planted-fault check, whole-design synthesis, the pin check and packing | about 20 min |
| `make model` | both Murphi models (needs `rumur`) | 1 min |
| `make ooc` | every unit placed and routed alone, a third above its clock | 30 min |
| `make pnr` | the whole design placed and routed on the committed seed, with the three-region TMR placement, bitstream and placement picture, placement and routing in nextpnr runs of their own (`ROUTER=router2` picks the other router); nextpnr stops on a missed clock | 45 min to routing, which has not finished on the current design |
| `make pnr-diagnostic` | the same with `--timing-allow-fail`, which keeps the reports and picture of a run that misses; its checks still fail | as `make pnr` |
| `make pnr-seeds` | the same on seeds 1 to 4 side by side | |
| `make -f flow/top.mk top-full` | full-length top-level runs | 1 h |
| `make -f flow/readout.mk readout-test` | the readout unit bench (outside CI) | 31 min |
| `make -f flow/eth.mk eth-rate` | readout and MAC together, 10,000 events at a 25 kHz accept rate, every packet decoded | 10 min |
| `make -f flow/release.mk release-coverage` | line coverage of the RTL by the short top-level cases, against 90 % | 40 min |
| `make -f flow/release.mk release-netlist` | the smoke case `readout_random` on the synthesized netlist | 45 min |
| `make -f flow/area.mk area` | area of each requirements unit from a hierarchy-kept and a flattened synthesis | 30 min |

CI runs `.ci/run`, which installs what is missing and calls `make test`.
Outputs go to `build/`, which is not committed.

## Layout

| Folder | Content |
|---|---|
| `rtl/` | the design, `rtl/files.f` lists it in compile order |
| `sim/` | behavioural models of the ECP5 clock and I/O primitives |
| `model/` | the C++ reference model and the Murphi protocol models |
| `tb/` | unit testbenches and the pin-level top testbench |
| `constraints/` | the pin, bank and clock constraints |
| `flow/` | synthesis, place and route, and the project's checks |
| `doc/` | specification, interface, budgets, plans and notes |
| `runs/` | run records with report excerpts |
| `tests/cases/` | generated test inputs, planted faults, known misses |

## Status

The current design (`73334d1`, with every RTL mend described below, the
area cuts of run 40 and the readout numbered from the algorithm domain
alone) has no routed placement with the TMR bands, so there are no
sign-off figures for it. Its free placements for least wire routed without
bands on seeds 8 and 1 (run 41, 5,947 s and 6,643 s of `router1`) as
diagnostics: `clk_alg` 52.15 and 47.04 MHz, the link clocks 57.00 to
61.92 MHz and `clk_eth` 74.01 and 65.96 MHz against 75, 100 and 125, no
hold violation, 912 routed crossing failures in 3,737 crossings, and the
TMR placement check failing with 13,046 and 12,883 errors, as it must
without bands. Seeds 8, 3, 5 and 1 placed with the bands were 17 to 27 %
longer than free and did not route: after about 10,050 s the best (seed 3)
still had 62,205 of about 309,800 arcs left and was stopped. The last routed run with bands is on `bc57f79` (runs 22 and 23, without
the readout, 72.47 and 73.14 MHz on `clk_alg`), and the last timing-driven
route of the whole design without bands is run 34 on `1d8c2b8` (74.96,
84.33 and 82.45, and 85.37 MHz).

What is built and checked:

- The clock skeleton (two PLLs, three edge clocks and dividers, DDR input and
  output cells) packs, places and routes, with every clock met on four seeds
  (`runs/skeleton`).
- Every port has its pin and I/O standard, checked against the Trellis
  database and the pin plan by `flow/check_pins.py` and `flow/pin_table.py`.
- The whole function is in the top level: 32 link receivers with one
  eye-scan engine per side, the calibration units with their SECDED
  coefficient RAMs, the block RAM link FIFOs, event control with a
  triplicated read-point evaluation and the marker taken from its `clk_fast`
  sample, the map writer and map banks, the eight candidate lanes with
  SECDED-coded lists, the merge, the output framer, the SPI slave and
  register file with the commit at a target event and remote reads answered
  only by their own word, the clock presence monitors with busy, the
  coefficient scrubber, the readout (one crossing per link side with a
  52-cycle join window and its own event numbering, the 22-slot controller
  with slots released by age, the 56-block SECDED buffer with its scrubber,
  the decision sender with the accept latency change) and the MAC
  (Ethernet II, IPv4, UDP, FCS, RGMII transmit, MDIO).
- The whole design of `73334d1` packs to 67,579 of 83,640 logic cells
  (80.8 %), 62,305 flip-flops (74.5 %) and 150 of 208 DP16KD (run 41), and
  that of `1d8c2b8` used 80 of 156 MULT18X18D (run 33). Synthesis maps compares against constants and carry
  chains of up to eight bits into LUTs, and the carry outputs without a
  load are disconnected before packing, which takes 3,089 logic cells off
  `6dee644`, most of them the feed-in and feed-out cells that nextpnr adds
  to a carry chain. The
  flattened synthesis of `c893b7c` was 59,810 LUTs against the
  requirements' 54,100, and the unit rows are in `doc/budgets.rst`. The
  readout crossings have since grown by about 2,400 LUT4 (`runs/readout`).
- The pin-level top testbench compares every output frame with the C++
  model bit for bit and decodes RGMII into packets that it checks byte for
  byte. On `5e79d64` 96 short cases pass and three stay listed as known
  misses (`tests/cases/top/known_misses.txt`, `doc/verification.rst`). In
  the cases that keep R where it was measured, the latency from the last
  tower bit in to the first object bit out is 2,694.9 to 2,709.6 ns against
  the 3 µs limit. The runner
  holds each listed miss to its first error and error count and fails on
  any other outcome, and CI shows it failing a listed case that fails
  differently (`runner-selftest`).
- Release checks (`flow/release.mk`, outside `make test`, `runs/release`):
  the top-level bench hits 97.1 % of the RTL's procedural lines on
  `933d9d4` against the 90 % target, and the smoke case `readout_random`
  passes on the synthesized netlist of `a7cdd6c`. The coverage target itself
  failed on `933d9d4`, because two realignment cases failed there.
- On `32c897e` the readout bench passes its 21 cases and catches its 10
  planted faults, and the datapath bench passes its five cases and catches
  its three planted faults (`runs/readout`). The bench's two cases of wrong
  frame numbers left with the readout's frame number input. The MAC bench decodes every byte. Readout and MAC
  together sent 10,000 events at a 25 kHz accept rate with none lost or
  duplicated (`runs/eth`, before the readout's rebuild), and the rate run passes again
  on `73334d1` (10,000 events, 511 accepted, none lost or duplicated).
- The coefficient scrubber walks all 32 coefficient RAMs on `clk_hk`,
  writes back into a bank in use only inside the units' quiet window, and
  repairs planted upsets against a live link side. Its derived worst pass is
  8.7 ms against 10 ms. The readout buffer scrubber's derived worst pass is
  3.21 ms. Every other RAM is coded and rewritten by its own traffic (RAM
  table in `doc/budgets.rst`).
- Every triplicated flip-flop carries `tmr_copy`, the placement script puts
  each copy in its own band (6,273 flip-flops per copy in runs 38 to 40),
  and the placement check counts all of them and refuses a copy outside its
  band or a set of copies named as such without the mark
  (`tmr-placement-bad` in CI).
- Every correction counter adds coincident reports, CONTROL bit 5 measures
  the read point again, and triplicated configuration crosses copy by copy
  into the lanes and link sides, and as one re-registered word into the
  MAC. Every crossing as built, with its bound, is listed in
  `doc/clock_reset.rst`.
- Both Murphi models ran to completion with no error before the slot
  controller's rebuild (`runs/murphi`). The slot model names events by age,
  as the rebuilt controller does, and was not run again.
- nextpnr's hold analysis runs on every whole-design run and the flow's
  timing check reports it per clock; CI shows it failing on a probe that
  violates hold (`tests/cases/hold`).
- The whole design is placed and routed in two nextpnr runs, so that one
  placement can be routed again. `flow/route_setup.py` writes the router
  and the allow-fail setting into the placed netlist, where nextpnr keeps
  them over the command line, and constrains every clock again; CI shows
  the routing run keeping every clock's figure and stopping on a violation
  that its placement allowed (`route-split`).
- CI plants fourteen faults, three of them in the constraints and three in
  the readout, and fails unless each is caught, shown equivalent or gone
  (`doc/mutants.rst`). `make test` passed in a fresh clone of `32c897e`
  with an empty home in 30 min 31 s, beside six whole-design routing runs:
  twelve planted faults caught, M012 shown equivalent and M003 gone with
  its line. Later commits are documents and run records only.
- The faults found by working the plan through again are rows 22 to 30 of
  `doc/design_review.rst`.

## Known issues

| Issue | Reason |
|---|---|
| Whole design with the TMR bands | no banded placement of the current design has routed: on `73334d1` (run 41, 80.8 % of the logic cells) the banded placements of four seeds were 750,867 to 804,870 against 614,655 to 666,218 free, the repair left no copy outside its band, and `router1` still had 62,205 to 72,539 of about 309,800 arcs left after about 10,050 s when the runs were stopped, where the free placements of seeds 8 and 1 routed in 5,947 s and 6,643 s; on `f10bcee` (run 39) the best banded seed had 93,077 of about 318,300 arcs left after 4,993 s and on run 38's timing-driven placement 78,595 after 11,219 s; four-column bands were no faster and three-column bands did not legalise in 35 minutes (run 39), copies moved into their bands by the repair instead of the placement routed more slowly and left 602 to 902 flip-flops without a legal site (run 40), `router2` stalled with every setting tried (runs 33, 34 and 39); the bands cost 17 to 27 % more placed wire, and the routing has no room for it at this fill; there are no sign-off figures and no passing routed placement check for this design |
| `clk_alg` misses 75 MHz in the whole design | no routed banded figure for the current design; 52.15 and 47.04 MHz routed without the bands from the placements for least wire of seeds 8 and 1 (run 41, `73334d1`), the worst path the decision sender's sampler into its push data across 84 columns, more than 80 % routing; 58.36 MHz in run 39 (`f10bcee`); 74.96 MHz routed without the bands from a timing-driven placement in run 34 (`1d8c2b8`, seed 1, worst path not read); 70.23 MHz in run 31 (`c893b7c`), the merge state into a lane list's synchronous reset; 72.47 and 73.14 MHz with the bands in runs 22 and 23 (`bc57f79`, without the readout) |
| `clk_link` misses 100 MHz in the whole design | no routed banded figure for the current design; 57.00 and 57.78 MHz (seed 8) and 61.92 and 58.06 MHz (seed 1) routed without the bands from the placements for least wire (run 41), the left crossing's event register into its next number across 77 columns and a receiver's bit history into its synchronous reset; 70.31 and 72.67 MHz in run 39; 84.33 and 82.45 MHz from a timing-driven placement in run 34 (`1d8c2b8`); 93.26 and 87.90 MHz in run 31 (`c893b7c`); 91.48 to 94.84 MHz in runs 22 and 23 |
| `clk_eth` misses 125 MHz | no routed banded figure for the current design; 74.01 and 65.96 MHz routed without the bands from the placements for least wire of seeds 8 and 1 (run 41), 12 to 14 ns of routing in the left crossing's Ethernet state and the buffer's read port; 62.19 MHz in run 39, the left readout side's request handshake through the slot controller 56 columns away and back; the whole readout of `f10bcee` alone reaches 98.78 to 111.15 MHz on three seeds, below 125, limited by the slot controller's request and repeated-number paths (`runs/readout`, run 6), the whole readout of `807aaf4` (RTL of `75b2e95`) 106.52 to 111.67 MHz with the same request path (`runs/readout`, run 7), and that of `73334d1` 107.62 to 109.27 MHz, its link clocks 103.72 to 124.05 MHz against 133 on the join window logic (run 8); 85.37 MHz from a timing-driven placement in run 34 (`1d8c2b8`); 90.65 MHz in run 31 (`c893b7c`), the buffer scrubber's state into a synchronous reset |
| `clk_link` misses 133 MHz out of context | the link side reached 133.07 and 136.20 MHz with the shared eye scan (`1a9a88e`), and 122.85 to 122.97 MHz on three seeds with the committed calibration unit, limited by the calibration multiplier path and the scan engine (`runs/link`) |
| `clk_alg` misses 100 MHz out of context on two seeds | the map core with the event control of `73334d1` reaches 92.37, 100.52 and 97.77 MHz on seeds 1 to 3 (`make -f flow/map.mk map-ooc`, 102.91, 95.23 and 102.46 MHz at `f10bcee`); the worst paths of seeds 1 and 3 run from the window pipeline's copies through the 32-link window count, three quarters of their delay routing (`doc/notes_event_control.md`) |
| Hold analysis incomplete | nextpnr reports hold per clock, but it does not compare clocks of one PLL, and on the hold probe its clock terms have the wrong sign (`doc/notes_cdc.md`), so a real race between related clocks would pass, the `clk_fast` to `clk_alg` marker copies among them |
| Cross-clock check fails on the routed design | on run 31 (`c893b7c`, without the bands) 873 of 3,581 crossings failed; reading the RTL and out-of-context runs of the readout and of the register file with event control put them down to the crossings listed in `doc/clock_reset.rst` (voted values and logic in front of synchronizers, the readout's quasi-static reads, and FIFO entries and handed sums that the check accepts only under the name `storage`); on the routed diagnostics of run 41 (`73334d1`, without the bands) 912 of 3,737 crossings failed, of the same kinds (voted logic in front 383, not a flip-flop 256, logic in front 129, vote in front 77, no `async_reg` 67), not read one by one |
| Crossings outside the plan's rule | `READ_MARGIN` and the decision sender's accept latency, target and pending cross as voted values although their copies exist, STATUS bits 6 and 8 cross as logic of several registers, and the readout crossing reads its event number and present flags on `clk_eth` without a synchronizer, as values that hold still while they are read (`doc/clock_reset.rst`) |
| RGMII hold margin is zero | with the assumed PHY figures the transmit budget leaves +0.20 ns setup and 0.00 ns hold (`doc/ethernet.rst`); nextpnr does not time the DDR output cells |
| Area over the requirements' lines | the flattened design of `c893b7c` is 59,810 LUTs against 54,100; with the hierarchy kept the link receivers with their FIFOs are 16,264 against 9,600, the readout with the MAC 10,223 against 4,500, the map core 7,859 against 6,000 and pedestal and gain 5,996 against 4,800 (`doc/budgets.rst`); the readout crossings have since grown by about 2,400 LUT4 for the 52-cycle join window; the block RAMs are 150 against the 140 of the requirements' table; the area cuts of run 40 took 1,231 logic cells off the packed design (82.7 %), and the larger cuts seen but not made are the readout buffer in 2048×9 blocks (about 790 LUT4, fewer block RAMs), the readout tower files and the lane lists in block RAM (about 1,980 and 1,136 logic cells, run 35 and the lane's out-of-context run showed the longer wire and the block RAM's clock-to-output), and the comparisons that neighbouring candidates share (up to about 1,000, new lane ports) |
| Map holds 28 read blocks, not four read copies | the scan reads each tower of a column once, so 28 of the 64 map blocks are read and synthesis drops the rest; the requirements describe the map as 16 banks times four read copies (design review row 28) |
| Busy stays asserted at accept latencies 7 and 8 | the busy level L + R + 3, which the top-level and readout benches showed to be needed, reaches the free slots of an empty queue at L = 7 and 8, so 22 slots cannot take an accept burst there (design review row 27) |
| Readout crossing limits | a link that heads more than 52 link cycles before the others of its side, outside the accepted spread, opens the join window alone and the others are flagged missing while it does; a side takes the algorithm domain's number after a loss of its count, while the offset waits and at its first head after each measurement, and that number is one off if the head falls outside the arrival band or while R moves; when the read that finds a majority of wrong heads has no head on its reference link, no number is known while the offset waits, so each side numbers the next event with its own count while the algorithm domain numbers it afresh, and that event's packets are lost; the bench has no case in which the offset is taken from a link with wrong numbers, where both sides follow that numbering until most links disagree with it; after the upstream numbering moves back, an event with a slot but no decision can have its slot taken by the next event with its number, two flagged slots of one number are told apart by index, not age, and a decision that matches no slot can release slots stored after its event; the grant margin is 3.8 link cycles in the worst derived case; single registers (`operand`, `start_event`, and the algorithm domain's event number that feeds the numbering copies) feed triplicated state (design review row 26, `doc/readout.rst`) |
| Readout double-bit words | the buffer decoder corrects data bits from the syndrome alone, so a double-bit word (in the buffer or from a tower file) leaves with one data bit inverted where the specification passes the data unchanged (`upset_buffer_double`, `upset_file_double`); their listed misses allow only that one error, so the flag and count are checked as required |
| Readout control over its share | slot controller, decision sender and registers are 5,767 LUTs with the hierarchy kept against the 2,500 we set them, most of it about 900 triplicated bits (`runs/readout`); the 16-bit slot tags that match each decision to its own event added about 750 LUT4 and 530 flip-flops to the slot controller alone (`readout_slots` synthesized alone) |
| Register file and lane set crossing | the register file with SPI is 3,324 LUTs and 2,732 flip-flops against its 2,500 share (`doc/notes_control.md`), and `alg_config` holds 975 flip-flops against 700; the held lane set is not repaired from its vote while a commit waits (about four events); the remote read handshake's request and echo flip-flops are single copies, so an upset there can make one read return all ones |
| Event numbering limits | a move of R by exactly 75 cycles is ambiguous to the event counter, and a larger move can leave the count one off until the majority check measures the offset again one event later; after a marker jump or the first read after a reset the number depends on the reference link (`doc/notes_event_control.md`) |
| Realignment trial limits | a realigned link in the band is kept or excluded on one link status word, and an excluded aligned link is tried again by a background measurement at every eighth tick, so a single CRC error in that word marks a link in step bad for about ten events; a link that stays out of step in the band is included for its trial word at each retrial, about one status word in ten, and each time counts once in FIFO_SLIPS and in that event's head-number majority (`doc/notes_event_control.md`) |
| RAMs not scrubbed while their clock is out | the map banks, link FIFOs, lane lists and the readout's coded distributed RAMs have no scrubber; while a clock is missing their words are neither read nor rewritten, so the 10 ms rule is not met then; they hold no live data and every word is rewritten before it is read again |
| Coefficient repair can take two passes | a write-back that finds no quiet window within 128 cycles waits for the next pass, so a single-bit error can stand for up to 17.4 ms (derived); every word is still read within 8.7 ms |
| Lane list upset not shown at the top level | `upset_list_single` flips a stored word of lane 2 through VPI but sees no count and no changed frame; whether the word is read after the flip was not shown (the lane bench shows the correction and counts, and `upset_list_double` passes on lane 5) |
| Buffer scrubber write-back not exercised at the top level | no top-level case makes the readout buffer scrubber write back a corrected word, so those lines of `rtl/readout_buffer.v` are not covered there (`runs/release`); the readout bench's `buffer_upset` case does |
| Link reader arrival captures are single copies | an upset there during a measurement can still set a wrong read point |
| TMR grouping follows the netlist one level deep | the placement script and check find the copies that one voter reads directly or through one level of per-copy logic; a deeper voter would not be seen; 82 `clk_alg` copies fed straight from event control's population adder get a buffer LUT each (`flow/tmr_split.py`) so that no carry chain holds two copies (`runs/layout`) |
| Repair's window move not exercised in CI | the repair's move of a whole set to a neighbouring window runs only when a copy finds no legal site in its band, which the CI probes never reach; it ran on the three placements of run 40 and moved 271 to 552 flip-flops, and the placement check was not run after it, because 602 to 902 flip-flops were still left outside their bands there |
| Placement for least wire lowers timing | the whole-design placements run with `--no-tmdriv` because routing, not timing, decides whether a run finishes at this fill (run 39); the routed result of run 39 is 17 to 31 % slower on each clock than the timing-driven runs 31 and 34, and that of run 41 (seed 8) 13 to 32 % slower than run 34, with every worst path more than 80 % routing |
| Readout bench outside CI | the readout bench takes well over an hour with its planted faults and is not in `make test`; on `32c897e` it passed its 21 cases and caught its 10 planted faults in 113 minutes beside the routing runs, and the datapath bench its five cases and three planted faults; the top-level cases cover the readout in CI |
| Release checks partly run | line coverage counts only procedural lines (four files have none) and merges no unit bench; the netlist smoke case runs only pin-level checks, with RAMs and flip-flops starting at zero and no delays, and was last run on `a7cdd6c` (`runs/release`) |
| Reference loss misses the 1 ms recovery | the PLL lock time carried in the pin and clock plan is 15 ms (recalled, not confirmed from the data sheet); the top-level run with that lock time recovered in 15,041 µs |
| Ring election limit | a plateau that closes around phi but zig-zags between eta rows, or whose phi 0 member has a higher neighbour, gives no maximum |
| `router2` does not finish | on every whole-design placement it stalled between 16,000 and 51,000 overused wires (`runs/full`, runs 11 to 16), and on run 33's placements of `6dee644` with its default weights, with wider bounding boxes and a heavier congestion history, and with its alternative weights (still 36,714 overused wires after 33 iterations); `make pnr` uses `router1` |
| One synthesis stalled in ABC9 | a whole-design synthesis of `f73cd1c` ran over an hour in `&mfs` and was stopped; the same netlist finished in 94 s of ABC time elsewhere, and it was not reproduced |
