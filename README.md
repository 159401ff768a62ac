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
| `make test` | what CI runs: lint, every unit testbench, the pin-level top testbench against the C++ model, the four-state run, the planted-fault check, whole-design synthesis, the pin check and packing | about 20 min |
| `make model` | both Murphi models (needs `rumur`) | 1 min |
| `make ooc` | every unit placed and routed alone, a third above its clock | 30 min |
| `make pnr` | the whole design placed and routed on the committed seed, with the three-region TMR placement, bitstream and placement picture; nextpnr stops on a missed clock | about 2 h |
| `make pnr-diagnostic` | the same with `--timing-allow-fail`, which keeps the reports and picture of a run that misses; its checks still fail | about 2 h |
| `make pnr-seeds` | the same on seeds 1 to 4 side by side | |
| `make -f flow/top.mk top-full` | full-length top-level runs | 1 h |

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

Whole-design figures below are from commit `c6e4aa3` (whole-design runs 18
and 19 in `runs/full`). `make test` passed on commit `8f24e29` in a fresh
clone with an empty home in 25 minutes, on a machine shared with
whole-design runs. Unit figures come from the run records in `runs/`, which
name their own commits.

What is built and checked:

- The clock skeleton (two PLLs, three edge clocks and dividers, DDR input and
  output cells) packs, places and routes, with every clock met on four seeds
  (`runs/skeleton`).
- Every port has its pin and I/O standard, checked against the Trellis
  database and the pin plan by `flow/check_pins.py` and `flow/pin_table.py`.
- The 32 link receivers with eye centring on live frames, the calibration
  units with their SECDED coefficient RAMs, the block RAM link FIFOs, the
  event control with the read point measured again beside normal reading,
  the map writer and the 64 map banks (60 after Yosys drops four that no
  lane reads), the eight candidate lanes with the ring election, the per-lane
  lists, the merge, the output framer, the SPI slave and register file with
  the commit at a target event, and the clock presence monitors with busy.
- The pin-level top testbench compares every output frame with the C++
  model bit for bit. All 27 short cases pass, the forwarded-clock drop in
  mid-frame included. The latency from the last tower bit in to the first
  object bit out is 2,695 to 2,708 ns against the 3 µs limit.
- Both Murphi models (readout slots with the reset of each domain, and the
  coefficient scrub pipeline) run to completion with no error
  (`runs/murphi`).
- The whole design places and routes (`make pnr`, static placer and
  `router1`) with each TMR copy constrained to its own band of six rows and
  a register's three copies to one group of three bands. Run 18 routed in
  69 minutes: `clk_alg` reached 64.47 MHz against 75 MHz and the link clocks
  91.63 and 92.36 MHz against 100 MHz, and every other clock met
  (`runs/full`, with the placement picture). Run 19, on seed 2, reached
  69.46, 93.53 and 92.04 MHz.
- Packing uses 64,090 of 83,640 logic cells (76.6 %), 46,782 flip-flops (55.9 %), 224
  distributed RAM write cells, 124 of 208 DP16KD and 80 of 156 MULT18X18D.
- The map core, lanes, control and skeleton close a third above their clocks
  out of context; the link side does not (`runs/link`, `runs/map`,
  `runs/lane`, `runs/control`).
- CI plants seven faults, three of them in the constraints, and fails unless
  each is caught or shown equivalent (`doc/mutants.rst`).

## Known issues

| Issue | Reason |
|---|---|
| Readout buffer, MAC and scrubbers not built | their ports exist in the top level, the PHY is held in reset and the RGMII port is idle; the protocols are specified and model-checked |
| `clk_alg` misses 75 MHz in the whole design | 64.47 and 69.46 MHz in runs 18 and 19 (setup slack −2.18 and −1.06 ns); the link reader's pop decision runs twelve LUTs across the die into every link FIFO's fetch pointer |
| `clk_link` misses 100 MHz in the whole design | 91.63 to 93.53 MHz in runs 18 and 19 with the TMR bands, where run 17 without them met 102.48 and 105.40 MHz; a receiver's ten-LUT control loop spans the three bands of its copies |
| TMR copies pushed out of their bands | in runs 18 and 19, 800 and 819 of 8,115 triplicated flip-flops ended outside their band, because the annealing refinement does not check the region of a cell it swaps aside; `flow/tmr_repair.py` moves them back before routing and is part of `make pnr`; CI shows it on a probe, and on the placement of run 21 it moved all 802 misplaced flip-flops into their bands, but that run's routing did not finish in time, so no routed design has used it |
| `clk_link` misses 133 MHz out of context | 124.75 and 129.38 MHz on seeds 1 and 2 (`runs/link`, run 15); the best was 130.57 MHz before the area cut; seven-LUT receiver control and calibration decode paths |
| `router2` does not finish | on every whole-design placement it stalled between 16,000 and 51,000 overused wires (`runs/full`, runs 11 to 16); `make pnr` uses `router1` |
| Hold timing not reported | nextpnr-ecp5 gives no hold analysis for this device, so no hold figure exists for any run |
| Area over the requirements' estimates | the whole design packs to 76.6 % of the logic cells before the readout buffer and MAC, against the requirements' 54,000 LUTs for all of it; the link receiver and calibration unit (12,876 LUTs per side of 16 links, against 7,200), the map core (10,518 against 6,000, event control 3,033 of it) and the register file are over their lines |
| Lane lists and hadronic ROI rings have no SECDED | they now sit in distributed RAM, which the requirements count as RAM that must be corrected; each word lives at most two events and is rewritten every event, so an upset spoils one event as a datapath register would, but it is not corrected (the lane notes estimate about 1,100 LUTs for a code) |
| Some event-control state is not triplicated | the read point evaluation pipeline and the keep-or-move decision of a re-measurement are single registers, so an upset in the cycles of a measurement can set a wrong read point |
| CONTROL bit 4 starts no measurement | `measure_request` of the map core is tied low in the top level, so only a change of link alignment measures the read point again |
| Reference loss misses the 1 ms recovery | the PLL lock time carried in the pin and clock plan is 15 ms (recalled, not confirmed from the data sheet); the top-level run with that lock time recovered in 15,041 µs |
| Ring election limit | a plateau that closes around phi but zig-zags between eta rows, or whose phi 0 member has a higher neighbour, gives no maximum |
| Error counts undercounted | coincident coefficient and FIFO corrections of several units in one cycle count once |
| Cross-clock check fails on the routed design | in run 18, 1,124 of 2,728 crossings failed: 768 are the check misreading the FIFO block RAM's pseudo dual-port pins, 223 are TMR votes in front of synchronizers, for which the check has no rule, 2 are PLL lock outputs that need `--untimed`, 2 are the event marker through event control's triplicated synchronizer without an `async_reg` mark, and 129 were receivers' decoded `aligned` flags, which are now registered in the link domain but not yet checked on a routed run |
| Some derived figures in `doc/budgets.rst` predate the design | the map, link and lane notes give the built figures |
