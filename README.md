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
| `make test` | what CI runs: lint, every unit testbench except the readout's, the Ethernet bench, the pin-level top testbench against the C++ model, the four-state run, the hold probe, the planted-fault check, whole-design synthesis, the pin check and packing | about 16 min |
| `make model` | both Murphi models (needs `rumur`) | 1 min |
| `make ooc` | every unit placed and routed alone, a third above its clock | 30 min |
| `make pnr` | the whole design placed and routed on the committed seed, with the three-region TMR placement, bitstream and placement picture; nextpnr stops on a missed clock | about 2 h |
| `make pnr-diagnostic` | the same with `--timing-allow-fail`, which keeps the reports and picture of a run that misses; its checks still fail | about 2 h |
| `make pnr-seeds` | the same on seeds 1 to 4 side by side | |
| `make -f flow/top.mk top-full` | full-length top-level runs | 1 h |
| `make -f flow/readout.mk readout-test` | the readout unit bench (outside CI) | 17 min |
| `make -f flow/eth.mk eth-rate` | readout and MAC together, 10,000 events at a 25 kHz accept rate, every packet decoded | 10 min |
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

The latest routed whole-design figures are from commit `bc57f79` (runs 22
and 23 in `runs/full`); the committed design, commit `4a3c355`, places but
did not finish routing in runs 26 and 27. `make test` passed on commit `1872119` in a fresh clone
with an empty home in 13 min 25 s, on a machine shared with two
whole-design runs. Unit figures come from the run records in
`runs/`, which name their own commits.

What is built and checked:

- The clock skeleton (two PLLs, three edge clocks and dividers, DDR input and
  output cells) packs, places and routes, with every clock met on four seeds
  (`runs/skeleton`).
- Every port has its pin and I/O standard, checked against the Trellis
  database and the pin plan by `flow/check_pins.py` and `flow/pin_table.py`.
- The trigger path: 32 link receivers with eye centring on live frames and
  their control decided a cycle ahead, the calibration units with their
  SECDED coefficient RAMs, the block RAM link FIFOs with a four-entry read
  queue, the event control with a triplicated read-point evaluation, the map
  writer and the 64 map banks (60 after Yosys drops four that no lane reads),
  the eight candidate lanes with SECDED-coded lists, the merge, the output
  framer, the SPI slave and register file with the commit at a target event,
  and the clock presence monitors with busy.
- The coefficient scrubber walks all 32 coefficient RAMs on `clk_hk`, writes
  back into a bank in use only inside the units' quiet window, and repairs
  planted upsets against a live link side (`make -f flow/control.mk
  control-link`). Its derived worst pass is 8.7 ms against 10 ms.
- Every correction counter adds coincident reports (except the map's, below),
  CONTROL bit 5 measures the read point again, and triplicated configuration
  crosses into the lanes and the link sides copy by copy.
- The pin-level top testbench compares every output frame with the C++ model
  bit for bit, and with the readout wired it decodes RGMII and checks every
  packet byte against the model. On the committed top level (no readout)
  38 cases pass and the 18 that need the readout, or that could not show
  a lane list word being read, stay listed as known misses. The latency from the last tower bit in to the first object bit
  out is 2,694.9 to 2,708.7 ns against the 3 µs limit. With the readout
  wired (export of `d78b360`), a forwarded clock dropped for 30 µs raised
  busy within 1.4 µs and the first correct object frame left 268 and 312 µs
  after its return, and upsets in the map, FIFO, coefficient and buffer RAMs
  and in triplicated registers left the frames and packets unchanged and
  were counted (`doc/verification.rst`).
- The readout (column crossings, the 22-slot controller, the 56-block SECDED
  buffer and its scrubber, the decision sender with the accept latency
  change) and the MAC (Ethernet II, IPv4, UDP, FCS, RGMII transmit, MDIO)
  are built and pass their unit benches. Together they sent 10,000 events at
  a 25 kHz accept rate with none lost or duplicated, a peak of 15 of 22
  slots and 55.2 % link load (`runs/eth`). They are not in the top level
  (known issues).
- Both Murphi models (readout slots with the reset of each domain, and the
  coefficient scrub pipeline) run to completion with no error
  (`runs/murphi`).
- The whole design places (`make pnr`, static placer and `router1`) with
  each TMR copy in its band; `flow/tmr_repair.py` brings
  back every flip-flop the refinement pushes out, swapping with an
  untriplicated one where a band is full, and the routed placement check
  passes. Runs 22 and 23 (commit `bc57f79`, seeds 1 and 2) routed with the
  repair: `clk_alg` 72.47 and 73.14 MHz against 75 MHz, `clk_link` 91.48 to
  94.84 MHz against 100 MHz, every other clock met, and nextpnr reported no
  hold violation. On commit `4a3c355` both seeds placed with every
  triplicated flip-flop in its band but were still routing, with over
  200,000 arcs left, when the time ran out (runs 26 and 27).
- Packing of commit `4a3c355` uses 69,806 of 83,640 logic cells (83 %),
  58,720 flip-flops (70 %), 124 of 208 DP16KD and 80 of 156 MULT18X18D
  (run 26).
- nextpnr's hold analysis runs on every whole-design run and the flow's
  timing check reports it per clock; CI shows it failing on a probe that
  violates hold (`tests/cases/hold`).
- CI plants eleven faults, three of them in the constraints, and fails
  unless each is caught, shown equivalent or gone; on `537f128` ten were
  caught and one had left with its line (`doc/mutants.rst`).

## Known issues

| Issue | Reason |
|---|---|
| Readout and MAC not in the top level | with them the design packs to 86,777 of 83,640 logic cells (103.8 %, run 24); the readout alone is 17,959 LUTs with the hierarchy kept against the requirements' 4,500 (`doc/budgets.rst`), its slot controller reaches 54 MHz against 125 MHz out of context (`runs/readout`), and its tower files and decision FIFO sit in 101 distributed RAM cells without a code; the top level holds the PHY in reset and the RGMII port idle, so no packet leaves the device |
| Readout findings at the pins | with the readout wired (export of `d78b360`): busy stays high for about 6 µs after a `clk_eth` reset, which the specification does not list; three events were dropped although the trigger honoured busy; a lowered accept latency (8 to 2) counted two orphans; listed in `tests/cases/top/known_misses.txt` |
| `clk_alg` misses 75 MHz in the whole design | 72.47 and 73.14 MHz in runs 22 and 23 (commit `bc57f79`), where the failing path was still the link reader's pop into a FIFO's fetch pointer; the FIFO read queue that cuts it is in the committed design, which has not routed (runs 26 and 27) |
| `clk_link` misses 100 MHz in the whole design | 91.48 to 94.84 MHz in runs 22 and 23, the receiver's control loop across its copies' three bands; the registered decisions that cut the loop to four LUTs are in the committed design, which has not routed |
| `clk_link` misses 133 MHz out of context | 119.83 and 128.98 MHz on seeds 1 and 2 after three attempts (`runs/link`, runs 16 to 18); the coefficient block RAM's 5.05 ns clock-to-output, which Yosys gives no output register, and the receiver's CRC compare |
| `clk_alg` meets 100 MHz out of context on one seed only | the map core with its FIFOs reached 103.64 MHz on seed 1; seeds 2 and 3 of that run were stopped unrouted (`runs/map`, run 12) |
| MAC misses 166 MHz out of context on one seed | 167.00 MHz on seed 1 and 159.06 MHz on seed 2 (`runs/eth`); the staging block RAM's 5.05 ns clock-to-output limits it to about 168.6 MHz |
| RGMII hold margin is zero | with the assumed PHY figures the transmit budget leaves +0.20 ns setup and 0.00 ns hold (`doc/ethernet.rst`); nextpnr does not time the DDR output cells |
| Hold analysis incomplete | nextpnr reports hold per clock and finds no violation in runs 22 and 23, but it does not compare clocks of one PLL, and on the hold probe its clock terms have the wrong sign (`doc/notes_cdc.md`), so a real race between related clocks would pass |
| Cross-clock check fails on the routed design | on run 22 (commit `bc57f79`) 322 crossings fail, all in the design: 197 votes of triplicated configuration in front of synchronizers, 96 `aligned` flags into event control's synchronizer chain, 25 logic on voted state and 3 event marker loads; the lane set, the link sides' bank selection and event control's chains now cross copy by copy, but no routed netlist of those commits exists to check |
| Committed design does not route in time | runs 26 and 27 (commit `4a3c355`, 83.5 % of the logic cells) still had over 200,000 of 294,000 arcs to route after more than an hour of `router1`, where run 22 (76.6 %) had 32,000 left at the same time; the area must come down before the whole design can close |
| Area over the requirements' lines | the link receivers with their FIFOs (28,934 LUTs with the hierarchy kept against 9,600), pedestal and gain (6,248 against 4,800), the map core (11,944 against 6,000) and control (4,764 against 4,500); the whole design is 63,550 LUTs flattened against the requirements' 54,100 without the readout (`doc/budgets.rst`) |
| RAMs not scrubbed while their clock is out | the map banks, link FIFOs and lane lists have ports only on `clk_alg` and the link clocks; while the reference or a forwarded clock is missing their words are neither read nor rewritten for as long as the outage lasts, so the 10 ms rule is not met then; they hold no live data and every word is rewritten before it is read again |
| Coefficient repair can take two passes | a write-back that finds no quiet window within 128 cycles waits for the next pass, so a single-bit error can stand for up to 17.4 ms (derived); every word is still read within 8.7 ms |
| Lane list upsets not shown at the top level | `upset_list_single` and `upset_list_double` flip a stored list word through VPI but see no count and no changed frame; whether the word is read after the flip was not shown (the lane bench does show the correction and counts) |
| Map correction counts undercount | `MAP_CORRECTED` and `MAP_UNCORRECTABLE` take one ORed pulse per cycle from the scan reader |
| Link reader arrival captures are single copies | an upset there during a measurement can still set a wrong read point |
| Readout bench and rows outside CI | the readout bench takes 17 minutes and is not in `make test`; no planted-fault rows are drawn in the readout, since CI could not run their check |
| Reference loss misses the 1 ms recovery | the PLL lock time carried in the pin and clock plan is 15 ms (recalled, not confirmed from the data sheet); the top-level run with that lock time recovered in 15,041 µs |
| Ring election limit | a plateau that closes around phi but zig-zags between eta rows, or whose phi 0 member has a higher neighbour, gives no maximum |
| `router2` does not finish | on every whole-design placement it stalled between 16,000 and 51,000 overused wires (`runs/full`, runs 11 to 16); `make pnr` uses `router1` |
| One synthesis stalled in ABC9 | a whole-design synthesis of `f73cd1c` ran over an hour in `&mfs` and was stopped; the same netlist finished in 94 s of ABC time elsewhere, and it was not reproduced |
