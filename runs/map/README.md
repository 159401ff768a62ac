# Map core out of context

`map_core` (event control, link reader, map writer, 16 × 4 map blocks, scan reader) is synthesized with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --out-of-context --85k --package CABGA554 --speed 7 --freq 100` on seeds 1 to 3. `clk_alg` runs at 75 MHz, so 100 MHz is the target a third above it. Runs 1 to 9 took `map_core` alone. From run 10 on, `make -f flow/map.mk map-ooc` takes `tb/map/map_fifo_top.v`, which puts the 32 link FIFOs in front of the core as the link sides do, so that the pop from the reader into each FIFO is timed. It fails unless every seed meets 100 MHz.

## Results

| Run | Commit | RTL change | Seed 1 | Seed 2 | Seed 3 | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|---|
| 1 | 78fefc5 | first RTL | 65.73 MHz | 63.80 MHz | | 11,661 | 792 | 6,405 |
| 2 | f7c2702 | registered phase targets, read point arithmetic, window edge, head checks and scan addresses, decoders shared between banks nine apart | 79.47 MHz | 75.37 MHz | | 9,806 | 606 | 7,113 |
| 3 | 3327999 | reference head number registered as the heads are taken | not kept | 84.93 MHz | | | | |
| 4 | 00d35ea | phase targets and read point from parallel plain and wrapped sums | 93.13 MHz | 95.74 MHz | | 9,016 | 405 | 7,199 |
| 5 | 71656bb | decoder outputs registered before the lane select | 90.35 MHz | 97.18 MHz | | 9,058 | 408 | 8,012 |
| 6 | 76da5c4 | tower step and measurement restart decided a cycle ahead | 101.08 MHz | 102.34 MHz | 100.22 MHz | 9,036 | 405 | 8,018 |
| 7 | 0392f60 | FIFO span 40, power-up zero on the block enables | 82.45 MHz | 94.44 MHz | 95.97 MHz | 9,119 | 405 | 8,018 |
| 8 | b29751a | phase matches, install decision and expected number registered a cycle ahead | 104.49 MHz | 105.39 MHz | 100.73 MHz | 9,003 | 398 | 8,049 |
| 9 | 30be69a | selects, loads, flags and enables copied per consumer group, writer words sequenced per column parity, status flags cleared from local flops (event control of 6ac5cde) | 112.65 MHz | 106.66 MHz | 112.76 MHz | 9,236 | 641 | 8,406 |
| 10 | working tree | with the 32 link FIFOs: FIFO read queue and fetch on last cycle's occupancy, reader step decodes and `drain` registered ahead, evaluation pipeline triplicated, synchronizers per copy | stopped unrouted | 83.84 MHz | 75.58 MHz | 16,795 | 646 | 16,421 |
| 11 | 54b00e2 | run 10 with the loads of R, the selection and the offset flag decided a cycle ahead | 87.37 MHz | 91.86 MHz | not run | 16,779 | 649 | 16,430 |
| 12 | this commit | run 11 with the winner pass fed from the winner's own arrival and the reader's read window registered ahead | 103.64 MHz | stopped unrouted | stopped unrouted | 16,815 | 649 | 16,433 |

Runs 1 to 9 use 60 DP16KD and runs 10 and 11 use 92 (the 32 FIFOs), with no distributed RAM. The LUT4, CCU2C and FF counts are from the Yosys `stat` of each run. Run 3's seed 1 log was removed before its figure was written down, and the make fragment of runs 1 to 5 stopped after the first failing seed, so seed 3 ran only from run 6 on.

Run 8, seed 3, from the placer and router and the summary of `map-ooc`:

```
Info: 	              DP16KD:      60/    208    28%
Info: 	          TRELLIS_FF:    8049/  83640     9%
Info: 	        TRELLIS_COMB:   10193/  83640    12%
build/map/run_h/ooc/route_1.log: Max frequency for clock 'clk_alg': 104.49 MHz (PASS at 100.00 MHz)
build/map/run_h/ooc/route_2.log: Max frequency for clock 'clk_alg': 105.39 MHz (PASS at 100.00 MHz)
build/map/run_h/ooc/route_3.log: Max frequency for clock 'clk_alg': 100.73 MHz (PASS at 100.00 MHz)
```

In a synthesis that keeps the hierarchy (run 5 RTL), the link reader is 1,965 LUT4, the map writer 2,421 plus 16 encoders of 30, the scan reader 1,734 plus 36 decoders of 74, event control 746 and 355 CCU2C, and the voters about 570. The requirements' table gives the map banks and ECC 6,000 LUTs. The writer, banks, scan reader and decoders alone take about 7,300, and the whole core about 9,000 with the reader and event control.

## Causes and fixes

Run 1 failed on arithmetic that was combinational from the triplicated R. Each phase target (R plus an offset, wrapped at 150) was an adder, a compare and a subtractor in a row before the phase compare, 47 path elements long. The targets went into a triplicated register, the read point arithmetic into registered steps that finish before the installation, the lower window edge into its own stage, and the head numbers into registers at the head step.

Run 2 then failed on the reference link: the triplicated link index chose one of 32 registered head numbers, which fed 32 sixteen-bit compares. The reference number is now registered from the FIFO outputs as the heads are taken.

Runs 3 and 4 failed on the target arithmetic again, now in the register's next-state logic (18 LUTs deep in run 3). Forming R + c and R + c − 150 side by side and choosing by the sign left one carry chain. Run 4 ended in the SECDED decoder, code register to lane register, with 8.6 ns of routing in 10.7 ns. Each decoder's output now has its own register, at one more cycle of scan lead.

Run 5 ended in two wide fan-outs: the reader's tower-step decode drove the clear of 352 tower flops, and the phase compare of the marker check drove the load of the 111-flop selection register. Both decisions are now registered a cycle ahead.

Run 6 met 100 MHz on all three seeds with little to spare. Its worst paths are mostly routing:

```
seed 1, 9.89 ns, 2.10 ns logic in 10 cells, 7.33 ns routing
clk-to-q  0.46   0.46 control.event_counter.copy_c_TRELLIS_FF_Q_1.Q
setup     0.00   9.89 reader.mismatched_TRELLIS_FF_Q_7.DI

seed 3, 9.98 ns, 1.26 ns logic in 6 cells, 8.26 ns routing
clk-to-q  0.46   0.46 control.phase_counter.copy_c_TRELLIS_FF_Q_1.Q
setup     0.00   9.98 control.pulse_register.copy_a_TRELLIS_FF_Q_1.M
```

The first runs from the event counter and offset through their vote, the 16-bit sum that gives the expected number and 32 compares into the mismatch flags. The second runs from the phase vote through the compare with a target into the pulse register.

Run 7 changed no logic on those paths (a constant of the window and power-up values on the block enables), yet missed on every seed. Its worst paths had six or seven cells and 8.7 to 10.4 ns of routing, with single nets of 2.9 ns from column 11 to column 57:

```
seed 1, 12.13 ns, 1.26 ns logic, 10.42 ns routing
routing   2.95   8.33 Net control.scan_next_LUT4_Z_D[3] (11,7) -> (57,11)
routing   2.94  11.48 Net control.scan_next (57,11) -> (10,7)
```

The placer spreads event control between the reader and the scan reader, whose loads pull it apart, so run 6 passed by placement luck. Run 8 registers the phase match a cycle ahead of each pulse (triplicated), the install decision a cycle ahead of the read point load, and the expected event number, so that each of these paths crosses the die through a flop.

Run 8 meets 100 MHz on all three seeds, seed 3 by 0.07 ns. Its worst paths on seeds 2 and 3 run from the registered reference head number through the expected-number select and a 16-bit compare into one link's mismatch flag, with one 3.03 ns net across the die. On seed 1 the install decision into the read point load is worst. Both are 7 to 9 cells with 7.4 to 8.0 ns of routing. The head check could take the compare a cycle later at no cost to the schedule, if the margin must grow.

Run 9 follows a whole-design netlist in which map nets drove up to 757 loads across the die (the scan reader's column select and loads, the decoder bank selects, the writer's group selects, arrival flags and write enables, and 528 head-number enables on `read_start`). The flops behind them are copied per consumer group, and the writer's queue was reworked (the map notes, Area and fan-out). Event control had changed in 6ac5cde, so run 9 carries that version and its CCU2C count. Run 9 ran the synthesis and nextpnr commands of `map-ooc` on the files of 30be69a. Before the commit, a form that encoded each bank's word after its select missed on both seeds it ran: 93.27 MHz on seed 1, with the worst path inside event control, and 99.14 MHz on seed 2, where a five-LUT encoder fed a block input 3.47 ns away. The committed form encodes at the stage as before and leaves one select between a flop and the block.

Run 9, seed 1:

```
Info: 	              DP16KD:      60/    208    28%
Info: 	          TRELLIS_FF:    8406/  83640    10%
Info: 	        TRELLIS_COMB:   11156/  83640    13%
Info: Max frequency for clock 'clk_alg': 112.65 MHz (PASS at 100.00 MHz)
```

The worst paths of run 9 are in the reader. On seed 2 it runs from the registered reference number through the head compare into a mismatch flag (9.38 ns, 7.46 ns of it routing, one net of 3.06 ns), as in run 8. On seed 1 it runs from the reader's step counter through the pop decode back into the step counter (8.88 ns), and on seed 3 from a code register through its decoder into the decoder output register (8.87 ns). The summary of the three seeds:

```
build/map2/ooc/route_1.log: Max frequency for clock 'clk_alg': 112.65 MHz (PASS at 100.00 MHz)
build/map2/ooc/route_2.log: Max frequency for clock 'clk_alg': 106.66 MHz (PASS at 100.00 MHz)
build/map2/ooc/route_3.log: Max frequency for clock 'clk_alg': 112.76 MHz (PASS at 100.00 MHz)
```

Runs 10 and 11 follow whole-design runs 18 and 19, where `clk_alg` reached 64.47 and 69.46 MHz. Both were limited by the same path: twelve LUTs from the reader's triplicated sequence register through the pop decision into the fetch pointer of a link FIFO, with 12.55 ns of routing. Out of context that path was never timed, because the FIFOs were not in the run and their ports were unconstrained. The FIFO now keeps a queue of four corrected entries behind its RAM output and code register, a pop only shifts the queue, and a fetch is judged from the occupancy of the cycle before, so the pop no longer reaches the pointer. The reader registers its tower, trailer, busy and last-step decodes a cycle ahead (and from run 12 its read window), and event control registers `drain` and `drain_to_head`, so the pop starts from votes. `tb_map_fifo` shows the head still visible six read cycles after its write, as before, and an entry in every cycle from a full FIFO. The same work triplicated the evaluation pipeline and the keep-or-move decision, replaced the event marker, alignment and margin synchronizers by three per-copy two-flop chains with `async_reg`, and added the FIFO correction counts. The map core alone grew from 9,236 to 9,595 LUT4, 641 to 652 CCU2C and 8,406 to 8,993 FF (`synth_ecp5 -nowidelut -top map_core`, commit 9816344 against run 10's RTL).

Run 10 places the core with its FIFOs (`make -f flow/map.mk map-ooc`, `build/map_e`). Routing took 46 and 48 minutes on seeds 2 and 3 with router1. Seed 1 still had 58,000 arcs to route after 32 minutes, and we stopped it to free the core. Neither routed seed is limited by the pop. Both worst paths run from event control's state or EVALUATE counter through the installation decision into the load of a copy of R, five or six LUTs with 9.8 and 11.3 ns of routing, because the copies of R lie far from the decision and from each other:

```
seed 3, 13.23 ns, 1.46 ns logic, 11.31 ns routing
clk-to-q  0.46   0.46 map.control.state_register.copy_c_TRELLIS_FF_Q_3 (37,43)
routing   3.44   7.26 ... point_pipeline.next_..._LUT4_Z (63,9)
routing   4.13  11.60 ... point_pipeline.next_..._LUT4_Z (20,43)
setup     0.00  13.23 map.control.read_point_register.copy_a_TRELLIS_FF_Q (16,43)
```

```
build/map_e/ooc/route_1.log: no routed clk_alg figure
build/map_e/ooc/route_2.log: Max frequency for clock     'clk_alg': 83.84 MHz (FAIL at 100.00 MHz)
build/map_e/ooc/route_2.log: Max frequency for clock 'clk_link[0]': 128.30 MHz (PASS at 100.00 MHz)
build/map_e/ooc/route_2.log: Max frequency for clock 'clk_link[1]': 136.52 MHz (PASS at 100.00 MHz)
build/map_e/ooc/route_3.log: Max frequency for clock     'clk_alg': 75.58 MHz (FAIL at 100.00 MHz)
build/map_e/ooc/route_3.log: Max frequency for clock 'clk_link[0]': 116.60 MHz (PASS at 100.00 MHz)
build/map_e/ooc/route_3.log: Max frequency for clock 'clk_link[1]': 127.80 MHz (PASS at 100.00 MHz)
```

The path existed in run 8 (seed 1) and did not limit run 9. It is not new logic, and the extra FIFOs and voters spread event control wider. Run 11 decides the loads of R, of the included mask and winning link, of `steady` and of the offset flag at count 40 from the terms that end EVALUATE at count 41, and keeps only a restart of the last cycle in front of each load. A bench check compares the early loads with the end of EVALUATE in every cycle of every case, and it fails when the early retain is held low.

Run 11 (`build/map_e2`, seeds 1 and 2, routing 6 and 11 minutes) no longer shows the load of R. The worst path of seed 1 is now the pop itself, from the reader's sequence register through the pop decision into the clock enable of a FIFO's queue, seven cells and 9.53 ns of routing across four hops. On seed 2 it is the candidate feed of the evaluation, from the EVALUATE counter through the 32-way arrival select into a copy of the window pipeline, eight cells and 8.76 ns of routing. Both are within the 13.33 ns of `clk_alg` and miss the 10 ns target.

```
build/map_e2/ooc/route_1.log: Max frequency for clock     'clk_alg': 87.37 MHz (FAIL at 100.00 MHz)
build/map_e2/ooc/route_2.log: Max frequency for clock     'clk_alg': 91.86 MHz (FAIL at 100.00 MHz)
seed 1, 11.45 ns, 1.46 ns logic in 7 cells, 9.53 ns routing
clk-to-q  0.46   0.46 map.reader.sequence_register.copy_c_TRELLIS_FF_Q_20 (11,36)
routing   2.77   6.82 map.reader.head_visible_LUT4_Z_28_D_LUT4_Z_2 (62,6)
setup     0.00  11.45 link_side[0].lane[5].fifo.queue[2]_TRELLIS_FF_Q_7 (77,8)
```

| Run | `clk_alg`, seed 1 | seed 2 | seed 3 | Worst path |
|---|---|---|---|---|
| whole design 18, 19 (75 MHz target) | 64.47 MHz | 69.46 MHz | | sequence register, pop, FIFO fetch pointer |
| 10 | not routed | 83.84 MHz | 75.58 MHz | installation decision into a copy of R |
| 11 | 87.37 MHz | 91.86 MHz | not run | pop into a FIFO queue, candidate feed |
| 12 | 103.64 MHz | stopped unrouted | stopped unrouted | pop into a FIFO queue |

Run 12 (`build/map_e3`) takes both paths of run 11 further. The winner pass of the evaluation now takes the winner's registered arrival instead of selecting it again from the 32 captures, so the 32-way select sees only the EVALUATE counter. The reader registers its read window (busy and not the last step) with the other step decodes, which takes one LUT off every pop. Seed 1 meets 100 MHz, and its worst path is still the pop into a FIFO's queue, six cells and 7.94 ns of routing:

```
build/map_e3/ooc/route_1.log: Max frequency for clock     'clk_alg': 103.64 MHz (PASS at 100.00 MHz)
seed 1, 9.65 ns, 1.25 ns logic in 6 cells, 7.94 ns routing
clk-to-q  0.46   0.46 map.reader.sequence_register.copy_a_TRELLIS_FF_Q_2 (19,16)
routing   2.17   4.86 map.reader.crc_error_TRELLIS_FF_Q_DI_LUT4_Z_C_LUT4_Z (75,19)
setup     0.00   9.65 link_side[0].lane[0].fifo.queue[1]_TRELLIS_FF_Q_9 (84,19)
```

Seed 2 still had 31,000 arcs to route after 28 minutes and seed 3 62,000 after 5 minutes when we stopped both for lack of time, so run 12 has one routed seed. `map-ooc` passes only when every seed meets 100 MHz, so the target is not shown met out of context until seeds 2 and 3 route and pass. The pop path has about 0.35 ns in hand on seed 1, and in the whole design the FIFOs sit in the link sides at the die edges, farther from the reader than here.

## Not checked

- Runs 1 to 9 did not time the pop from the reader into the FIFOs. Runs 10 to 12 do, but with the FIFOs placed wherever the placer puts them, not in the link sides at the die edges. The whole design was not rebuilt with this change.
- No run with the FIFOs was made on the RTL before this change, so the table has no before figure for the pop path out of context. The before figures are the whole-design runs 18 and 19.
- The three regions of the triplicated copies are not applied here. The voters fed from three regions only show in a full-chip run.
- The nextpnr logs of these runs contain no hold analysis, so hold is not checked here. No seed other than 1 to 3 was run.
- The whole design was not rebuilt with run 9's RTL, so its effect on packing, on the router and on the placer's `clk_alg` estimate there is not known.
