# Control, merge and framer out of context

We placed and routed the control blocks alone with `make -f flow/control.mk control-ooc`, which runs Yosys 0.69 (`synth_ecp5 -abc9`) and nextpnr-ecp5 0.11.1 with `--out-of-context --85k --package CABGA554 --speed 7` on seeds 1 and 2. The `clk_alg` blocks are constrained to 100 MHz and the `clk_hk` blocks to 66 MHz, a third above their clocks. The run for the SPI slave and register file also constrains the source sides of its crossings (`clk_alg` 100 MHz, link clocks 133 MHz). The check takes only the figures printed after routing, and it was seen to fail on a log whose `clk_hk` line was edited to FAIL and on a log cut before routing.

## Scrubber, summed counters and copy crossings

The hk run now holds the SPI slave, the register file and the coefficient scrubber, with the register extension bus, the new counters, the summed crossings of coincident unit reports and the copies of every triplicated output brought out to ports. We ran `make -f flow/control.mk control-ooc BUILD=build/control_c1` on commit `c429b7c`. It passed on both seeds. The alg and config runs use unchanged RTL and gave the same figures as before.

| hk run | Seed 1 | Seed 2 | Target |
|---|---|---|---|
| `clk_hk` | 91.02 MHz | 92.94 MHz | 66 MHz |
| `clk_alg` (crossing sources) | 146.86 MHz | 146.33 MHz | 100 MHz |
| `clk_link_left` | 208.68 MHz | 205.76 MHz | 133 MHz |
| `clk_link_right` | 203.67 MHz | 200.12 MHz | 133 MHz |

`clk_hk` fell from 106.24 MHz to 91.02 MHz on seed 1. The worst path is now in the scrubber, from a copy of its entry (the bank bit) through the 32-to-1 selection of the synchronized `coeff_quiet` and `bank_in_use`, the window decision and the host-idle test into its state register:

```
Info:   clk-to-q  0.46  0.46 Source scrubber.state_register.copy_c_TRELLIS_FF_Q_20.Q
Info:      setup  0.00  10.99 Source scrubber.state_register.copy_b_TRELLIS_FF_Q_4.M
Info: 2.58 ns logic, 8.41 ns routing
```

On seed 2 it is the SPI address through the read decode into `COEFF_CORRECTED`, 10.76 ns (2.71 ns logic). Both leave more than 4 ns of the 15.15 ns period.

| hk run | `TRELLIS_FF` | `TRELLIS_COMB` | LUT4 after synthesis | `CCU2C` | `MULT18X18D` | `DP16KD` |
|---|---|---|---|---|---|---|
| before (SPI slave, register file) | 2,490 | 2,845 | 2,487 | 132 | 0 | 0 |
| now (with the scrubber) | 3,063 | 4,365 | 3,585 | 293 | 0 | 0 |

`make -f flow/control.mk control-area BUILD=build/control_c1` (each unit alone, `-nowidelut`, a `CCU2C` as two LUT4) gives:

| Unit | Before | Now | Budget |
|---|---|---|---|
| register file and SPI slave, LUT-equivalents | 2,505 | 3,380 | 2,500 |
| register file and SPI slave, flip-flops | 2,493 | 2,781 | 2,500 |
| coefficient scrubber, LUT-equivalents | | 416 (394 LUT4, 11 `CCU2C`) | none of its own |
| coefficient scrubber, flip-flops | | 282 | none of its own |

The register file's budget was missed by 5 LUT-equivalents before and is now missed by 880 and by 281 flip-flops. A synthesis that keeps the hierarchy (`synth_ecp5 -nowidelut -noflatten`, run by hand) shows where it went:

- eight `sum_sync` crossings, about 30 LUT4, 6 `CCU2C` and 26 flip-flops each,
- seven new 16-bit counters, those with a multi-bit step about 20 LUT4 and 9 `CCU2C` each,
- the population counts of 32 FIFO pulses and of 16 unit pulses per side, and their step registers.

A first cut narrowed the backlogs to the 9 and 8 bits that the worst-rate arithmetic needs and let the corrected and uncorrectable sums of each source share one handshake (four `sum_sync` instead of eight). The same `control-area` run then gave 3,316 LUT-equivalents and 2,729 flip-flops, 64 and 52 fewer, with `tb_control_hk` passing and its `rate` plant caught. With the cut, the hk run alone (`make -f flow/control.mk BUILD=build/control_c1a build/control_c1a/ooc/hk_seed1.log build/control_c1a/ooc/hk_seed2.log`) closes `clk_hk` at 93.19 and 97.10 MHz on seeds 1 and 2, with 3,301 LUT4, 281 `CCU2C` and 3,011 flip-flops after synthesis. Keeping the FIFO and list counters in `clk_alg` and reading them through the existing remote read path would save an estimated 170 LUT-equivalents more. Neither reaches the budget, which was set before the interface added seven counters and the extension bus.

Not checked in this run:

- The hk wrapper ties the scrubber's unit ports to pins, so its paths to the link sides' sequencers and the 64 synchronizers of `coeff_quiet` and `bank_in_use` see no real sources.
- No hold figures, and the project's crossing check was not run on these blocks.

## Scrubber against the link side

`make -f flow/control.mk control-link` runs `tb_scrubber_link` (the scrubber on the real left `link_side` with 16 live links) and its planted run with the write window forced open. We ran it in a clean export of commit `15ff164` (`git archive`, `BUILD=build/control_c1`), which also ran `tb/control/run_tests.sh` and passed it with all 33 plants caught. The clean run reported:

```
all aligned after 28261 link cycles
left side walked at 778254318: 5 fixed, 5 corrected, 8 windowed writes
TEST PASSED tb_scrubber_link
```

The planted run failed at its first write-back into the bank in use:

```
FAIL write-back into a read bank outside the synchronized window at 345640858
```

An earlier run in the shared working tree, whose link files then held changes not yet committed, gave the same counts after 29,223 link cycles of alignment.

Each run takes about 21 minutes in Icarus, mostly for the 292 µs of tap scan before the links align, so the target is not part of `control-test`. Only the left side, with frames running and no commit pending, was covered this way.

## Results

These runs use the RTL after the area cuts and were made with `make -f flow/control.mk control-ooc BUILD=build/control2`.

| Run | Blocks | Seed 1 | Seed 2 | Target |
|---|---|---|---|---|
| alg | merge, output framer | 137.87 MHz | 138.06 MHz | 100 MHz |
| hk | SPI slave, register file | 106.24 MHz | 106.83 MHz | 66 MHz |
| config | `alg_config` | 184.71 MHz | 199.24 MHz | 100 MHz |

In the hk run the crossing sources pass with large margins (`clk_alg` 143.10 MHz, link clocks 210.66 and 211.10 MHz on seed 1). The link clocks now time the `EYE` selection, which runs in each link domain. Of the cross-domain paths that nextpnr reports on seed 1, the longest is the SPI address into the right side's select synchronizer, 1.60 ns (1.14 ns routing). We did not run the project's crossing check on these runs.

| Run | `TRELLIS_FF` | `TRELLIS_COMB` | LUT4 after synthesis | `CCU2C` | `MULT18X18D` | `DP16KD` |
|---|---|---|---|---|---|---|
| alg | 977 | 1,727 | 863 | 371 | 0 | 0 |
| hk | 2,490 | 2,845 | 2,487 | 132 | 0 | 0 |
| config | 757 | 745 | 723 | 8 | 0 | 0 |

## Worst paths

- alg, seed 1: a framer state copy (the word count) through the object fetch selection into `word_register`, 7.26 ns, of which 5.53 ns is routing. Seed 2 ends on the CRC register, 7.25 ns.
- hk, seed 1: a shadow threshold through the order check and the accept into the target register, 9.41 ns (2.14 ns logic). Seed 2 has the same path into the refused bit, 9.36 ns. An earlier run of the same design without the triplicated turn ended on the coefficient correction count into `COEFF_CORRECTED` (9.24 ns) and on the SPI address into `read_data` (9.84 ns).
- config: the crossed target through the target compare into the load of the set in use, 5.42 ns.

## Area cuts

The first whole-design pack used 110 % of the device's LUTs, so every unit had to shrink. The unit budgets were set on `synth_ecp5 -nowidelut` with each unit synthesized alone, a `CCU2C` counting as two LUT4. `make -f flow/control.mk control-area` repeats that synthesis and checks the budgets. It was seen to fail on an empty stat file and on one without its LUT4 line, and it fails today on two budgets.

| Unit | Before, LUT4 + 2 × `CCU2C` | After | Budget | Before, flip-flops | After | Budget |
|---|---|---|---|---|---|---|
| register file and SPI slave | 5,343 + 2 × 527 = 6,397 | 2,253 + 2 × 126 = 2,505 | 2,500 | 7,542 | 2,493 | 2,500 |
| output framer | 2,093 + 2 × 13 = 2,119 | 637 + 2 × 7 = 651 | 800 LUT4 | 1,143 | 625 | none |
| merge | 434 + 2 × 420 = 1,274 | 243 + 2 × 364 = 971 | 1,000 | 88 | 88 | none |
| `alg_config` | 723 + 2 × 8 = 739 | 291 + 2 × 8 = 307 | 400 LUT4 | 1,652 | 757 | 700 |

The "before" column is our own synthesis of the RTL before the cuts, with the same command. It differs by about 20 LUT4 from the figures that set the budgets, because ABC's result moves with small changes.

What gained most:

- Counters are status, not control state, so they left `tmr_reg`. The event counters became 16 bits, `SPI_ERRORS` 8 bits.
- `EYE`, `READ_POINT`, `LINK_STATUS`, the active copies and the per-link counters are selected in their own domains and cross back as one tagged word per domain. The per-register filters had held 777 bits in four flops each.
- The 64 per-link counters moved to `clk_alg`, where their pulses arrive, and rotate through two incrementers instead of 64. The 64 toggle synchronizers went away.
- The register file dropped its active copy of the set, and `alg_config` dropped the crossing of the active set and the agreement filter. The staged set now lands four `clk_hk` cycles after pending rises, which keeps the plain two-flop crossing safe.
- The framer sends from one object store, since a merge that begins during a frame always writes slot n after the frame has fetched it.
- The merge compares 26 key bits instead of 31, because lane k only holds phi 4k to 4k+3, and swaps the eta fields between the operands instead of inverting them.

Two budgets are not met. The register file and SPI slave are 5 LUT-equivalents over, within ABC's run-to-run spread, and most of what is left is the triplicated shadow and staged sets (about 600 LUT4). `alg_config` holds 757 flip-flops against 700. Its set in use needs 432 flops in three copies and every crossing bit needs two flops, which gives 754 at least, so only a serial crossing of the set could meet the budget.

## Top-level check

We ran the short top-level cases (`make -f flow/top.mk top-test`, two jobs) on a clean export of the repository with these changes, and again with the five changed RTL files put back to their state before the area cuts. Both runs gave the same result, 4 of 27 cases passing, with the same events compared, no wrong object word in any compared event and the same latencies. Every failure comes from outside these units (map bank assertions such as `ERROR map_banks: write and read in slot 3 of copy 0 bank 15`, no alignment in `clock_drift`, the event counter wrap and the lost frame in `link_clock_drop_midframe`). The export predates the triplicated turn of the counter rings, which only the unit tests cover.

## Earlier record

The figures below are those of the first out-of-context runs, before the area cuts (alg 117.50 and 119.99 MHz, hk 78.38 and 82.24 MHz, config 127.52 and 127.76 MHz, hk 5,322 LUT4 and 535 `CCU2C` after `-abc9` synthesis).


The first hk run closed at 68.32 MHz against 66 MHz, on the path from the SPI address through the whole read multiplexer into `read_data` (14.6 ns). We selected the per-link groups a cycle ahead, since the address holds still through a transfer and a register read then answers in two cycles instead of one. The next worst path was the Gray decode of the crossed event number into the pending-clear compare, which fans out to the load of every staged and active bit. Registering the decoded value moved it off the critical path. The multiplexer also held one `MULT18X18D`, because Yosys maps a slice at 17 times a variable (`eye[17*address +: 17]`) onto a multiplier block. We rewrote the selections with constant slices.

The alg wrapper first passed the list heads and pops straight to ports, and the worst path was then in the framer (8.0 ns, 124.64 MHz on seed 1). The lane lists drive their heads from registers and take the pops into register enables, so we gave the wrapper a flop at both ends. The comparator path from the head registers then became the worst path, at 117.50 MHz.

Synthesis of the first merge registered the pairwise order and formed the winner and the 8-to-1 object mux after it. ABC flattened the winner into every bit of the object mux, and the merge alone took 1,158 LUT4, 430 `PFUMX` and 233 `L6MUX21`. Registering the one-hot winner instead brought it to 468 LUT4 with the same 420 `CCU2C` of comparators.

The per-link counters were first 16 bits wide. Narrowing them to 8 bits before the first placement took the hk synthesis from 7,431 to 5,975 LUT4 and from 797 to 541 `CCU2C`.

| hk run, seed 1 | `clk_hk` after routing | LUT4 after synthesis | `MULT18X18D` |
|---|---|---|---|
| first placement, 8-bit link counters | 68.32 MHz | 5,975 | 1 |
| read multiplexer in two stages | 69.93 MHz | not recorded | 1 |
| decoded event number registered | 72.50 MHz | not recorded | 1 |
| constant slices in the read multiplexer | 78.38 MHz | 5,322 | 0 |

## Not checked

- Out of context the list heads come from flops next to the merge. In the full chip they come from the eight lanes, so the head-to-winner path will be longer. The path from `frame_data` to `obj_pad` is not in these runs.
- Out of context the `eye` inputs come straight from ports. In the full chip they come from the link receivers' registers, which lengthens the `EYE` selection in each link domain.
- The three `tmr_reg` copies are placed freely here. The three-region placement of the full chip will lengthen the voter paths.
- These runs report no hold figures.
- The project's crossing check has not been run on these blocks. The staged set crosses from the vote of a `tmr_reg`, which that check will report as logic before a synchronizer.
- With `-abc9`, the flow of the whole design, `tmr_reg` keeps separate next-state logic per copy, so `alg_config` is 723 LUT4 there against 291 with `-nowidelut`.
