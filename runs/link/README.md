# Link side out of context

One side (`link_side`: 16 receivers, 16 calibration units, 16 link FIFOs) is synthesized alone with `synth_ecp5 -nowidelut` and placed and routed with `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context` on seeds 1 and 2. The clocks are set in a pre-pack script at 133 MHz for `clk_link` (a third above 100 MHz), 66 MHz for `clk_hk` and 100 MHz for `clk_alg`. `make -f flow/link.mk link-ooc` repeats the run, with the two seeds side by side on one thread each. It fails today, because `clk_link` misses its target on both seeds (119.83 and 128.98 MHz in run 18). On those seeds the limit is the coefficient RAM's unregistered output, and on seed 3 (114.14 MHz) the receiver's CRC compare. The receiver's control limits none of them.

## Results

| Run | RTL change | Seed | `clk_link` | `clk_hk` | `clk_alg` | LUT4 | CCU2C | FF |
|---|---|---|---|---|---|---|---|---|
| 4 | register FIFOs (earlier record) | 1 | 103.68 MHz | 132.59 MHz | 132.21 MHz | 11,441 | 816 | 12,865 |
| 5 | block RAM FIFOs, eye scoring, calibration flags fixed | 1 | 96.38 MHz | 129.30 MHz | 126.57 MHz | 10,908 | 752 | 13,041 |
| 5 | | 2 | 94.98 MHz | 136.09 MHz | 124.60 MHz | | | |
| 6 | frame fields one cycle behind the control | 1 | 104.65 MHz | 126.31 MHz | 121.20 MHz | 11,033 | 752 | 13,234 |
| 6 | | 2 | 112.49 MHz | 139.10 MHz | 121.37 MHz | | | |
| 7 | restart state, held sync match, short count decodes | 1 | 126.90 MHz | 139.28 MHz | 122.44 MHz | 11,548 | 752 | 13,250 |
| 7 | | 2 | 128.67 MHz | 133.74 MHz | 126.84 MHz | | | |
| 8 | calibration error flags a cycle later | 1 | 126.37 MHz | 119.75 MHz | 121.89 MHz | 11,501 | 752 | 13,378 |
| 8 | | 2 | 122.23 MHz | 124.19 MHz | 127.28 MHz | | | |
| 9 | early full flag, retry keeps the count | 1 | 130.57 MHz | 128.52 MHz | 128.60 MHz | 11,639 | 752 | 13,394 |
| 9 | | 2 | 129.47 MHz | 127.84 MHz | 127.63 MHz | | | |
| 10 | split syndrome taken at the RAM output, search limit a control bit | 1 | 102.82 MHz | 132.54 MHz | 128.09 MHz | 11,747 | 752 | 13,442 |
| 10 | | 2 | 94.23 MHz | 132.56 MHz | 128.29 MHz | | | |
| 11 | split syndrome taken from the half 0 register | 1 | 129.57 MHz | 130.43 MHz | 126.12 MHz | 11,814 | 752 | 13,442 |
| 11 | | 2 | 131.42 MHz | 137.85 MHz | 122.25 MHz | | | |
| 12 | area cut: shared port B sequencer, payload not piped, 24-bit FIFO code, shared FIFO bridges, receiver fields read from the history, run start derived, tally and retries in the run fields | 1 | 121.67 MHz | 96.96 MHz | 142.86 MHz | 11,109 | 848 | 8,934 |
| 12 | | 2 | 121.20 MHz | 93.92 MHz | 143.88 MHz | | | |
| 13 | tally and retries separate again, mixed flag folded into the offset, two syndrome tests, only the tower result registered at the calibration output | 1 | 118.95 MHz | 93.66 MHz | 131.46 MHz | 11,395 | 848 | 8,982 |
| 13 | | 2 | 118.37 MHz | 95.20 MHz | 139.16 MHz | | | |
| 14 | calibration output register back, trailer flags from the receiver, 2-bit tally, CRC tested for zero over its field | 1 | 126.02 MHz | 94.17 MHz | 139.66 MHz | 11,180 | 848 | 8,982 |
| 14 | | 2 | 118.40 MHz | 94.55 MHz | 128.40 MHz | | | |
| 15 | CRC field compared from the history | 1 | 124.75 MHz | 97.81 MHz | 133.65 MHz | 11,216 | 848 | 8,982 |
| 15 | | 2 | 129.38 MHz | 97.74 MHz | 127.76 MHz | | | |
| 15b | run 15 with the gain register of stage 3 back | 1 | 126.04 MHz | 92.44 MHz | 124.63 MHz | 11,313 | 848 | 9,142 |
| 16 | receiver control pipelined and kept as its own module, raw tap and scrub port | 1 | 124.44 MHz | 94.42 MHz | 120.66 MHz | 11,612 | 852 | 11,430 |
| 16 | | 2 | 124.29 MHz | 92.69 MHz | 123.18 MHz | | | |
| 17 | calibration decode over two stages | 1 | 118.46 MHz | 87.38 MHz | 126.36 MHz | 11,620 | 848 | 11,686 |
| 17 | | 2 | 120.39 MHz | 93.76 MHz | 132.63 MHz | | | |
| 18 | coefficient RAM output registered on its own, reads a cycle earlier | 1 | 119.83 MHz | 89.20 MHz | 125.82 MHz | 11,656 | 848 | 11,990 |
| 18 | | 2 | 128.98 MHz | 92.23 MHz | 128.72 MHz | | | |
| 18 | | 3 | 114.14 MHz | 94.00 MHz | 133.48 MHz | | | |

Runs 16 to 18 are `make -f flow/link.mk link-ooc` on the RTL of each step, in a copy of the committed tree with our files in it, so that other units' uncommitted changes to shared files (the link FIFO, `tmr.v`, `cdc.v`) were not in them. Every run from 5 on uses 32 DP16KD (16 coefficient RAMs, 16 FIFOs) and 16 MULT18X18D. Runs 12 to 14 are `make -f flow/link.mk link-ooc` on the RTL of each step. Runs 15 and 15b ran the same Yosys and nextpnr commands by hand with `--threads 1`, two runs side by side. `make -f flow/link.mk link-ooc` on the committed run 15 RTL then gave the same figures on both seeds, and its power-up check passed and refused the changed copy. The LUT4, CCU2C and FF counts are from the Yosys `stat` of each run. Run 4 was synthesized while the calibration unit drove `head_ready` and `trailer_ready` from two processes, which Yosys resolved to a constant 0, so its netlist had no head or trailer logic and its counts are not like for like.

The units alone, in synthesis:

| Unit | Before (run 4 RTL) | After (run 9 RTL) |
|---|---|---|
| receiver | 341 LUT4, 31 CCU2C, 289 FF | 393 LUT4, 31 CCU2C, 321 FF |
| calibration | 187 LUT4, 20 CCU2C, 223 FF, 1 DP16KD, 1 MULT18X18D | 192 LUT4, 16 CCU2C, 314 FF, 1 DP16KD, 1 MULT18X18D |
| link FIFO | 327 LUT4, 402 FF | 170 LUT4, 198 FF, 1 DP16KD |
| one link | 855 LUT4, 51 CCU2C, 914 FF | 755 LUT4, 47 CCU2C, 833 FF |

The calibration unit gained 83 FF because its heads and trailers are now synthesized. For 32 links the FIFOs went from 10,464 to 5,440 LUT4 and from 12,864 to 6,336 FF.

## Worst paths

Run 8, seed 1, `clk_link` at 7.91 ns, inside one receiver, now placed within a few rows:

```
clk-to-q  0.46  0.46 Source lane[1].receiver.control_reg.copy_c_TRELLIS_FF_Q_43.Q
routing   1.02  2.41 Net lane[1].receiver.aligned_LUT4_A_Z[0] (18,40) -> (17,41)
setup     0.00  7.91 Source lane[1].receiver.control_reg.copy_a_TRELLIS_FF_Q_44.M
1.92 ns logic, 6.00 ns routing
```

It runs from a copy of the count through its vote, the count decodes, the increment and the next-state selection back into a copy of the count, seven LUTs in all.

Run 8, seed 2, `clk_link` at 8.18 ns, from the coefficient RAM's port A to the first half register:

```
clk-to-q  5.05  5.05 Source lane[9].unit.coefficients.memory.0.0.DOB15
routing   3.13  8.18 Net lane[9].unit.read_data_a[15] (19,22) -> (50,8)
setup     0.00  8.18 Source lane[9].unit.half0_TRELLIS_FF_Q_15.M
```

The DP16KD takes 5.05 ns from clock to output without its output register, which leaves 2.5 ns of routing at 133 MHz, and the register was placed 31 columns away.

Run 9, seed 1, `clk_link` at 7.66 ns, the calibration unit's SECDED decode from the codeword register through the syndrome and the bit correction into the pedestal register, seven LUTs placed within four columns. Run 9, seed 2, at 7.72 ns, a receiver's count through its vote, the search limit decode and the retry decision into a copy of the retry count, also seven LUTs placed within four columns:

```
clk-to-q  0.46  0.46 Source lane[14].unit.code1_TRELLIS_FF_Q_30.Q
setup     0.00  7.66 Source lane[14].unit.pedestal2_TRELLIS_FF_Q_6.DI
1.92 ns logic, 5.74 ns routing

clk-to-q  0.46  0.46 Source lane[13].receiver.control_reg.copy_b_TRELLIS_FF_Q_42.Q
setup     0.00  7.72 Source lane[13].receiver.control_reg.copy_b_TRELLIS_FF_Q_3.M
1.92 ns logic, 5.81 ns routing
```

`clk_hk` is limited by the coefficient RAM's port B output (4.85 ns clock to output) into the half register, as before. `clk_alg` is limited by the FIFO read stages and pointers.

Run 16 (pipelined receiver control), seed 1, `clk_link` at 8.04 ns, the calibration decode, seven LUTs from the codeword register through the parity and the bit correction into the gain register. Seed 2, 8.05 ns, the coefficient RAM's output into its first register 23 columns away:

```
clk-to-q  0.46  0.46 Source lane[11].unit.code1_TRELLIS_FF_Q_5.Q
setup     0.00  8.04 Source lane[11].unit.gain2_TRELLIS_FF_Q_8.DI
1.71 ns logic, 6.33 ns routing

clk-to-q  5.05  5.05 Source lane[5].unit.coefficients.memory.0.0.DOB12
routing   3.00  8.05 Net lane[5].unit.read_data_a[12] (40,22) -> (63,21)
```

Runs 17 and 18, both seeds, the same RAM output path. In run 18 the first register (`code0`) has no other load than the next stage and was still placed 35 columns from its block on seed 1:

```
clk-to-q  5.05  5.05 Source lane[8].unit.coefficients.memory.0.0.DOB5
routing   3.30  8.35 Net lane[8].unit.read_data_a[5] (37,22) -> (72,9)
setup     0.00  8.35 Source lane[8].unit.code0_TRELLIS_FF_Q_5.M
```

Run 18, seed 3 (run by hand from the same netlist with the same command), `clk_link` at 8.76 ns, the receiver's frame logic, not its control: the offset multiplexer of the history, whose field is now also `event_next` to the calibration unit, into the CRC compare and `crc_good`, seven LUTs with 7.05 ns of routing:

```
clk-to-q  0.46  0.46 Source lane[7].receiver.offset_late_TRELLIS_FF_Q_1.Q
routing   1.87  6.68 Net lane[7].event_next[10] (55,23) -> (50,20)
setup     0.00  8.76 Source lane[7].receiver.crc_good_TRELLIS_FF_Q.DI
1.71 ns logic, 7.05 ns routing
```

## Cause and fix

Run 5 moved the FIFO storage into one DP16KD per link, which saves 157 LUT4 and 204 FF per FIFO. The side total fell by only 533 LUT4 because the head and trailer logic came back with the calibration fix. `clk_link` lost 7 MHz, because the receiver's control cone shared LUTs with the frame field logic (the CRC, the frame's sync check and the field decodes read the voted count and offset), and the placer spread those shared LUTs between the receiver and its calibration unit. In run 5 one receiver's critical path crossed 30 rows twice.

Run 6 moves the field logic one cycle behind the control. It reads registered copies of the vote and of the bit history, so no field logic shares a LUT with the control, and the entry timing grows by one link cycle. It gained 8 MHz on seed 1 and 17 MHz on seed 2.

Run 7 shortens the control cone itself. A restart now only sets a RESTART state, which clears the other fields a cycle later, so the restart decision no longer fans out to all 61 bits. The frame checks read a sync match registered at the held offset instead of a multiplexer on the voted offset, and the count decodes test only the bits that are set in the value sought. The receiver alone went from 136.74 to 143.72 MHz, and the side from 104.65 and 112.49 to 126.90 and 128.67 MHz. The worst path moved out of the receiver, into the calibration unit's SECDED flags on seed 1 and into the FIFO's full compare and write pointer on seed 2.

Run 8 decides the calibration error flags a cycle after the data. The seed 1 path went back into the receiver, and on seed 2 the coefficient RAM output became the limit. Run 9 registers the FIFO's full flag one entry early and lets the count run on through a retry, which takes the retry out of the count logic.

Run 10 took the half 0 part of the port A syndrome as the half was read and registered it, and made the search limit a control bit set a cycle early. The syndrome logic then sat between the RAM output (5.05 ns clock to output) and a register, and that path became 10.61 ns. Run 11 takes the same partial syndrome from the half 0 register a cycle later, so nothing stands between the RAM output and its first register. It reached 129.57 and 131.42 MHz, no better than run 9 on the worse seed, for 175 more LUT4 and a second decoder to keep equal to the shared one, and the calibration decode stayed the worst path on seed 2 (7.61 ns). We did not keep runs 10 and 11, and the RTL stayed at run 9.

Runs 12 to 15 cut the side from 13,394 to 8,982 FF and from 13,143 to 12,876 LUTs (LUT4 plus two per CCU2C), with the ports unchanged cycle for cycle. The link decisions note lists each change. Run 12 also kept the receiver's tally and retry count in the low bits of the run fields, which saved 240 FF but put a state multiplexer behind the retry decision. One receiver alone fell from 143.95, 147.65 and 146.03 MHz to 127.57, 133.19 and 135.78 MHz on seeds 1 to 3, and the side worst path ran from a copy of the count to a control bit, eight levels in all. Run 13 undid that sharing and saved the flip-flops elsewhere, among them the calibration output register, of which only the tower result stayed registered. The head's number then passed a multiplexer before the FIFO's SECDED encoder, and that path limited both seeds:

```
clk-to-q  0.46  0.46 Source lane[10].unit.head_number_TRELLIS_FF_Q_12.Q
routing   1.99  2.45 Net lane[10].unit.head_number[13] (59,30) -> (81,29)
setup     0.20  8.41 Source lane[10].fifo.storage.memory.0.0.DIA0
1.91 ns logic, 6.50 ns routing
```

Run 14 put the output register back and took the flip-flops from the trailer flags and the tally instead. Seed 1 was then limited by the multiplier, whose gain operand now comes from the held stage 2 register, placed 25 columns from the DSP, and seed 2 by the CRC zero test behind the offset multiplexer that the receiver shares with the calibration unit's event number and tower byte:

```
clk-to-q  0.46  0.46 Source lane[2].unit.gain2_TRELLIS_FF_Q_1.Q
routing   2.23  2.69 Net lane[2].unit.gain2[2] (51,5) -> (26,10)
logic     3.50  6.18 Source lane[2].unit.difference3_MULT18X18D_B7.P8
setup     0.00  7.93 Source lane[2].unit.product4_TRELLIS_FF_Q_1.M

clk-to-q  0.46  0.46 Source lane[3].receiver.offset_late_TRELLIS_FF_Q_1.Q
routing   2.65  3.11 Net lane[3].receiver.any_late_LUT4_B_Z_LUT4_Z_D_LUT4_D_Z_LUT4_Z_D_LUT4_Z_D[1] (18,20) -> (45,20)
setup     0.00  8.45 Source lane[3].receiver.crc_good_TRELLIS_FF_Q.DI
1.71 ns logic, 6.74 ns routing
```

Run 15 compares the CRC field with the CRC register again, taking the field's first three nibbles from the history, which restored seed 2 to 129.38 MHz. Seed 1 (124.75 MHz) is limited by a receiver control path, seven LUTs from a copy of the count to a copy of a control bit with 6.10 ns of routing. Run 15b put the stage 3 gain register back for 160 FF and reached 126.04 MHz on seed 1, limited by the same CRC compare, so it was not kept.

Runs 16 to 18 take on the receiver's control loop, which in the whole design (whole-design runs 18 and 19) spans the three TMR bands of its copies, ten LUTs with a carry chain from a copy through its vote back to a copy, and held `clk_link` at 91.6 to 93.5 MHz. Run 16 takes every receiver decision into a triplicated flag a cycle before it acts, registers the decodes of the count a cycle ahead where the frame grid must not move, and registers the run compare and both sums of the eye scan. The control is its own module with `keep_hierarchy`, because `abc9` otherwise deepens every cone of the flat receiver to the depth of its frame logic. `tb/link/check_control_depth.py` on the run 16 netlist:

```
303 copy flip-flops, 303 copy inputs reached from a copy, deepest 4 levels
levels: 2: 12, 3: 171, 4: 120
PASS: at most 4 levels from a copy to a copy, limit 4
```

The receiver of the raw tap commit, synthesized alone with the same flow, gives `deepest 7 levels` (levels 5: 30, 6: 75, 7: 51). The receiver no longer appears in the worst path of any seed from run 16 on. The whole design has not been run with it, so the effect across the bands is not measured.

Run 17 splits the calibration decode: stage 2 registers the syndrome, parity and raw entry, and stage 3 corrects the pedestal in front of the subtraction and the gain into a register of its own. Both seeds were then limited by the coefficient RAM's output (5.05 ns clock to output) into `code1`. Run 18 gives that output a register of its own (`code0`) and starts the reads a cycle earlier, on the receiver's `head_next`, so that no entry moves. It gained 8.6 MHz on seed 2 and 1.4 MHz on seed 1, where the placer still put the register 35 columns from the block. Every entry, head and trailer leaves on the same cycle as before.

## Not met or not checked

- `clk_link` misses 133 MHz on both seeds in every run. The committed RTL (run 18) reaches 119.83 and 128.98 MHz (114.14 MHz on seed 3, see below), limited on seeds 1 and 2 by the coefficient RAM's unregistered output (5.05 ns clock to output) into a first register that the placer puts 23 to 35 columns from the block. The fix is the DP16KD output register (`REGMODE` `OUTREG`), which the `ram_tdp` wrapper does not offer and Yosys does not infer, and for which `code0` and the earlier reads are already in place. Runs 16, 17 and 18 are three different attempts after run 15. The paragraph below is the record up to run 15.
- Up to run 15: best 130.57 MHz on seed 1 and 129.47 MHz on seed 2 (run 9), 2 % short. Run 15 reached 124.75 and 129.38 MHz, so the area cut cost 5.8 MHz on seed 1 and 0.09 MHz on seed 2 against run 9. The offset multiplexer that feeds both the receiver's CRC and the calibration unit's event number is placed between the two, and the gain operand of the multiplier is now a register that also sits near the decoder. We ran out of time for a fourth attempt. The remaining paths are seven LUTs deep and placed compactly: the calibration decode and the receiver's retry decision. Runs 10 and 11 shortened both and gained nothing on the worse seed. Run 17 later put a register between the syndrome and the bit correction without a cycle of latency. Run 8, seed 2 also showed the coefficient RAM's unregistered port A output (5.05 ns clock to output) as a limit when its first register is placed far away.
- Runs 16 to 18 are seeds 1 and 2, and run 18 also seed 3, which fell to 114.14 MHz on the CRC compare behind the offset multiplexer. `event_next` gave that multiplexer a second user in the calibration unit, as the event number did before run 15, and a copy of the multiplexer for the calibration unit, or a registered CRC field, is the next thing to try. Seed 4 was started and stopped before it finished. The whole design has not been placed and routed with the pipelined receiver, so its effect across the TMR bands, where the loop failed in whole-design runs 18 and 19, is not measured.
- The out-of-context flow promotes no globals, so the clocks run on fabric routing, and the figures include that.
- The clock crossings were not run through the routed-crossing check, and no hold figure was read.
- The make target runs only the committed RTL. The figures of runs 5 to 11 come from the same commands run on the RTL of each step, runs 10, 11, 12, 13, 14, 15b, 16 and 17 on RTL that was not kept as such. Run 18 is the committed RTL.

## Top-level cases

On a clean export of commit 433bed3 (run 18 RTL with the other units' latest commits), `make -f flow/top.mk top-test JOBS=2` gave 31 passes, 5 failures and 20 known misses. The same command on commit 31c39ba, the tree just before the pipelined receiver, gave the same verdict in every case, and both reported startup ready at 321,050 ns. The failures are outside the link units:

| Case | Result |
|---|---|
| `clock_drift_seed_10`, `upset_fifo_single`, `upset_fifo_double` | pass while listed as known misses, so the list is out of date |
| `counters_quiet` | `SCRUB_BUFFER_FIXED` rises by 256, expected 0 |
| `eth_reset` | busy rises for 40 ns at 350,704 ns, just after the Ethernet reset |


On the run 15 RTL, `make -f flow/top.mk top-test` with 2 jobs passed all 27 short cases, with latencies from 2,694.90 to 2,708.28 ns as before. The working tree then also held other units' uncommitted changes, among them the read point change that makes `link_clock_drop_midframe` pass. Before the area cut the same target gave 26 passes and that case as its known miss.

The runs below are older and were taken on the run 9 RTL.

We ran the short top-level cases and eight of our own on the run 9 RTL (`tb/top`, Verilator, 2 jobs). Our cases put every pair's data in one phase band with 120 ps of wander: four of 8 events and four of 160 events, which cover two wander periods of 150 µs after alignment.

| Cases | Before (the commit before the eye fix) | Run 9 RTL |
|---|---|---|
| centre band: `centre_aligned_links`, 1,050 to 1,450 ps with 8 and 160 events | no alignment in all three | 0 wrong in all three |
| other bands: −200 to 200, 500 to 800 and 1,800 to 2,100 ps, 8 and 160 events | 0 wrong in all six | 0 wrong in all six |
| the other 24 short cases | 3 compare with 0 wrong, 7 never align, 14 report wrong or missing words, a link missing or a startup error | 21 compare with 0 wrong, 3 fail as below |
| `clock_drift` | no alignment | no alignment: every link aligned, URC PLL not locked |
| `event_counter_wrap` | checked events miss the wrap | checked events miss the wrap (ready at 321 µs) |
| `link_clock_drop_midframe` | busy never rose | events 194 to 197 without an output frame |

The before column mixes link faults with whatever else that commit held, and we did not sort every failure by unit. With 160 events the non-centre bands already stayed aligned before the fix, so our runs did not reproduce a drop-out carried by wander from another band. Every aligned link now reports its own eye, for example tap 54 with width 92 and tap 31 with width 62 in `event_counter_wrap`, and the latency rose from about 2,652 to 2,695 to 2,708 ns with the block RAM FIFO and the extra receiver cycle. All but four runs still fail on an assertion in `map_banks` at 6.13 µs, before any link is aligned, which is outside the link units. No case printed the receiver's range check.
