# Readout out of context

The readout (`readout` with its eight column crossings, slot controller, 56-block buffer and scrubber, decision sender and registers) is timed alone with `make -f flow/readout.mk readout-ooc BUILD=build/readout`. The target runs `synth_ecp5` on `readout` and then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context` on seeds 1 to 3 side by side, each clock a third above its rate: `clk_eth` 166 MHz, `clk_alg` 100 MHz, `clk_link_l` and `clk_link_r` 133 MHz, `clk_hk` 66 MHz. `flow/check_timing.py` gives the verdict per clock and checks hold from the log. The ports are untimed in these runs, and the runs took the common `link_fifo.v`, `tmr.v` and `cdc.v` as they stood in the checkout at the time.

## Results

| Run | RTL | Change | LUT4 (Yosys) | TRELLIS_COMB | FF | DP16KD |
|---|---|---|---|---|---|---|
| 0 | 444b65e | first RTL, Yosys only | 17,623 | | 12,260 | 56 |
| 1 | c82e6e4 | per-link tower files, one write port mux per column | 12,181 | 15,649 | 8,215 | 56 |
| 2 | c82e6e4 with the four-step slot controller | slot requests in four steps, registered column ready, registered decision compares | 12,968 | 16,268 | 8,646 | 56 |
| 3 | 8dc7d4c | buffer read in the request cycle, concatenated slot address, column leads | 13,591 | 16,757 | 9,244 | 56 |
| 4 | the commit that adds this record | column publish decision registered, column release by close only, decision FIFO reader decoded a cycle late | 12,677 | 15,843 | 9,250 | 56 |

Routed Fmax in MHz on seeds 1, 2 and 3 (nextpnr's figure for each clock):

| Run | clk_eth (166) | clk_alg (100) | clk_link_l (133) | clk_link_r (133) | clk_hk (66) |
|---|---|---|---|---|---|
| 1 | 18.90, 18.97, 19.17 | 74.33, 76.73, 67.99 | 94.90, 90.43, 99.28 | 92.27, 101.70, 96.17 | 132.96, 133.62, 125.91 |
| 2 | 51.57, 51.79, 47.01 | 90.73, 80.29, 89.61 | 94.75, 101.77, 100.62 | 97.42, 94.22, 95.94 | 132.15, 141.22, 128.27 |
| 3 | 57.83, 54.63, 54.36 | 105.41, 101.72, 98.94 | 96.65, 104.47, 94.21 | 101.27, 106.41, 102.97 | 125.74, 133.17, 134.16 |
| 4 | 54.09, 53.86, 54.86 | 101.13, 110.61, 101.45 | 99.70, 103.43, 99.38 | 92.97, 95.11, 92.42 | 131.51, 130.07, 133.85 |

No run has a hold violation. The requirements' line for the readout buffer and MAC is 4,500 LUTs and 58 block RAMs. The readout alone uses 56 block RAMs and about three times the LUTs, before the MAC.

The unit tests ran on the RTL of run 4 with `make -f flow/readout.mk readout-test BUILD=build/readout`: all 14 cases passed and all 6 planted faults were caught, in 16.5 minutes of wall time with three Icarus runs side by side.

## Cause and fix

Run 0 was Yosys only. Its 17,623 LUT4 came from two structures that Yosys built much wider than meant: the four tower files of a column written as one 64-entry memory with two write ports, read back through 64-to-1 multiplexers, and a write address and data multiplexer in front of each of the 56 blocks. Run 1 gives each link its own 16-entry file and each column one write multiplexer.

Run 1 then showed that the slot controller could not handle a request in one cycle. The decision path ran from the slot state through the request choice, 22 subtractors, the match and orphan masks and a serial orphan count into the next slot state, 52 ns:

```
Info:   clk-to-q  0.46  0.46 Source slots.slot[0].slot_register.copy_b_TRELLIS_FF_Q_2.Q
...
Info: Max frequency for clock    'clk_eth': 18.90 MHz (FAIL at 166.00 MHz)
```

Run 2 takes each request through SELECT, COMPARE, FIND and APPLY, with slot state written only in APPLY, and the controller reached 47 to 52 MHz. Its worst path then started at a block RAM output, which Yosys leaves without its output register, and went through the 56-to-1 block multiplexer and the SECDED decoder:

```
Info:   clk-to-q  5.05  5.05 Source buffer.column[7].block[5].storage.memory.0.0.DOB2
Info: 7.77 ns logic, 11.62 ns routing
```

Run 3 reads the blocks in the cycle of `word_read` and registers each column's block output, which keeps `word_valid` three cycles after `word_read`. It also places the words of a slot by concatenation instead of slot × 160. The worst `clk_eth` path of run 3 ran from the request step through the column release, which waited for the whole next slot state (18.3 ns, 4.62 ns of it logic). The worst link path ran from the link state through the publish decision into the tower pointer's Gray increment (9.6 ns), and the worst `clk_alg` path through the decision FIFO's full flag (9.8 ns).

Run 4 releases a column's join only on its own done or on a close of its slot, registers the publish decision from the next-state leads, and decodes the FIFO reader's pointer a cycle late. `clk_alg` now passes on all three seeds. `clk_eth` did not move: its worst path now runs from a column's slot register through the done of that slot, the end of its store and the MAC queue push into the queue count, 18.5 ns, of which 5.34 ns is logic:

```
Info:   clk-to-q  0.46  0.46 Source slots.column[3].column_register.copy_c_TRELLIS_FF_Q.Q
Info:      setup  0.00 18.49 Sink slots.queue_register.copy_b_TRELLIS_FF_Q_9.M
```

The link clocks stop in the column's tower capture and lead update (10.8 ns, 3.12 ns logic), where the file write address, the capture condition and the lead add share one cycle.

## Control rebuilt for area and clocks (run 5)

Run 5 rebuilds the slot controller, the decision sender, the readout registers and the glue of `readout`, and leaves the column crossings and the buffer as they were. The area is `make -f flow/readout.mk readout-area`, which synthesizes `readout` with `synth_ecp5 -nowidelut -noflatten` and counts each module with everything below it. The timing is `make -f flow/readout.mk readout-control-ooc`, which runs the three modules alone out of context on seeds 1 and 2 side by side, `clk_eth` at 166 MHz, `clk_alg` at 100 MHz and `clk_hk` at 66 MHz. LUTs below are LUT4 + 2 × CCU2C.

| Module | LUTs before (31d26bc) | LUTs after | FF before | FF after | DPR16X4 before | DPR16X4 after |
|---|---|---|---|---|---|---|
| `readout_slots` | 5,867 | 3,362 | 3,081 | 2,489 | 16 | 42 |
| `readout_decision` | 984 | 966 | 702 | 671 | 21 | 26 |
| `readout_registers` | 1,343 | 1,162 | 907 | 988 | 0 | 0 |
| glue of `readout` (counts, free slots) | 644 | 277 | 378 | 325 | 0 | 0 |
| control | 8,838 | 5,767 | 5,068 | 4,473 | 37 | 68 |

Routed Fmax in MHz, seeds 1 and 2 (nextpnr's figure for each clock):

| Module | Clock | Target | Before (run 4, whole readout, seeds 1 to 3) | Run 5 |
|---|---|---|---|---|
| `readout_slots` | `clk_eth` | 166 | 54.09, 53.86, 54.86 | 178.70, 170.27 |
| `readout_decision` | `clk_eth` | 166 | (in the 54 MHz above) | 185.22, 185.32 |
| `readout_decision` | `clk_alg` | 100 | 101.13, 110.61, 101.45 | 103.53, 106.32 |
| `readout_registers` | `clk_hk` | 66 | 131.51, 130.07, 133.85 | 89.77, 87.98 |

### Cause and fix

Most of the old controller's 5,867 LUTs were next-state logic. Every slot's 34-bit triplicated register was rewritten by a function of every request kind, and 22 subtractors of 16 bits compared each event with every tag in one cycle. Run 5 keeps per slot only a 3-bit state, which also holds the verdict of a storing slot, and the low six bits of the event number. The columns done and the age live in four open-store entries, because no more than three stores are open at once. The full event number, the missing columns and the link status word, which only the MAC needs, sit in distributed RAM under SECDED. DECIDE registers a 2-bit action per slot, and the state codes make each bit of the next state a function of four inputs.

The old critical path ran from the request through the slot state into the MAC queue in one APPLY (54 MHz). Run 5 takes a request through SELECT, OPERAND, COMPARE, FIND, DECIDE, APPLY and REST, and registers every view of the triplicated state (slot flags, lowest free slot, queue head and tail, popcounts) a cycle or more before it is read. The OPERAND, COMPARE and FIND pipeline registers load on single copies of the step, which takes the step's voter off their wide enables, while slot state still changes only under the triplicated step. On the way, the misses were in turn the 22-bit popcount, the column operand multiplexer, the Gray increment of the decision FIFO's read pointer (now a binary count with a registered Gray copy), the search for an awaited event in the frame start decision, the age increment of the open stores and the request kind feeding the target slot. Each was cut with a register or a single-copy pipeline flag. The worst path left, on seed 2, runs from a column's registered request through SELECT into the request register, mostly routing:

```
Info: Max frequency for clock 'clk': 170.27 MHz (PASS at 166.00 MHz)
Info:   clk-to-q  0.46  0.46 Source start_kept_TRELLIS_FF_Q_3.Q
Info:      setup  0.00  5.87 Source request_register.copy_c_TRELLIS_FF_Q_18.M
Info: 1.66 ns logic, 4.21 ns routing
```

The registers share one adder among the twelve counters, which add what each source's running count moved since their last turn, and a counter read is answered in its turn. The decision sender keeps eight bits of event number where it used sixteen.

### Top-level findings

Each finding was first repeated in the readout bench, where it failed on the readout RTL of 31d26bc:

| Finding | Case | Before | After |
|---|---|---|---|
| busy after a CONTROL write that resets `clk_eth` | `reset_eth` | `FAIL 29269 ns: busy rose for a clk_eth reset` | pass, busy stays low |
| READOUT_DROPS and DECISIONS_DROPPED up under a busy honoured after two events | `busy_burst` | READOUT_DROPS 4, DECISIONS_DROPPED 4 at BUSY_LEVEL 6 | 0 and 0 at the new reset level 9 (8 also gave 0, 6 gave 4 on the new RTL) |
| READOUT_ORPHANS up at a latency lowering | `latency_lower` (8 to 2) | READOUT_ORPHANS 2, LATENCY_REJECTS 6 | 0 orphans, LATENCY_REJECTS 6 |

The orphans came from the decision FIFO. Its registered full flag rises at three entries to leave room for the write already decided, but the write side then dropped that write because the flag was up, so one reject of the sweep was lost and the next decision released its slot as an orphan. The FIFO now takes a write decided while the flag was down. The drops came from the busy derivation, which counted L + R slots and missed the L + 3 events that hold slots undecided when busy rises. The level is now L + R + 3, 9 at the reset latency. The busy after a `clk_eth` reset came from a term that held busy during that reset, which is gone. The unit bench shows only a pulse of about 20 ns from that term, not the 6 µs the top-level bench reported, so the top-level case must confirm the fix.

### Tests

`make -f flow/readout.mk readout-test` ran the 16 cases and the planted faults on the RTL of this record, with the column crossings, the buffer and the common files as committed, two Icarus runs side by side, in about 36 minutes:

```
pass normal
pass latency_lower
pass busy_burst
pass reset_eth
...
pass replay_join
caught no_orphan_rule
caught sweep_write_dropped
caught reset_unseen
caught no_reject_sweep
caught scrub_writes_wrong
caught column_words_swapped
```

All 16 cases passed. Two planted faults did not count in that run and were run alone afterwards. The first form of `join_closed_slot` held `|` characters, which the runner splits on, so it did not build. It now keeps a store entry after its close, and `replay_join` fails on it (a closed store joined, two slots sending). `slot_data_uncorrected` passed its case, because the MAC took the queue head before the upset word reached the head's registers. The `upset` case now waits four cycles after the upset, passes, and fails with the fault planted (`queue_status is not the event's link status`). On commit f00ff07, exported without the working copies of other units, the target then ended `PASS: every case passed and all 8 planted faults were caught` in 31 minutes.

The levels of the busy check were tried on the new RTL: `busy_burst` drops 4 events at BUSY_LEVEL 6 and none at 8 or 9.

## Whole readout after the numbering mends (run 6)

`make -f flow/readout.mk readout-ooc` on an export whose RTL is that of `f10bcee` (side count from the algorithm domain, slots told apart by side, 16-bit tags) synthesized `readout` to 11,434 LUT4, 846 `CCU2C`, 9,438 flip-flops and 56 DP16KD, and routed it alone on seeds 1 to 3. It is the first whole-readout run in these records since run 4. No seed has a hold violation.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| `clk_eth` | 166 | 111.15 | 102.68 | 98.78 | `undecided_first` into `matched_age` (seed 1), a side's `eth_register` copy into the slot controller's `request_register` (seeds 2, 3) |
| `clk_alg` | 100 | 98.75 | 102.35 | 95.92 | the decision FIFO's write pointer copies into `full`, 3.55 ns of logic |
| `clk_link_l` | 133 | 118.74 | 122.00 | 124.08 | a link's `link_register` into `present_register` (seed 1), `event_register` into `number_next_register` (seed 2) |
| `clk_link_r` | 133 | 109.54 | 112.74 | 116.16 | the same paths on the right side |
| `clk_hk` | 66 | 88.26 | 89.37 | 83.60 | |

`clk_eth` misses even its own 125 MHz alone, by up to 2.1 ns, so the readout limits `clk_eth` in the device whatever the layout. Every worst path is 6.2 to 7.8 ns of routing and at most 3.6 ns of logic. `undecided_first` is the repeated-number choice of the backward numbering mend, and `number_next_register` now also takes the algorithm domain's count. The worst paths were read from the logs but not traced further, and nothing was changed for them.

On a clean clone of `f10bcee`, `make -f flow/readout.mk readout-test` passed all 23 cases of `tb_readout` and caught all 10 planted faults (105 min 55 s beside the routing runs), and `tb/readout/run_datapath_tests.sh` passed normal, pass_time, buffer_upset, file_upset and joined_word and caught absent_not_zero, join_rule_off and share_bits_swapped in 17 min 51 s.

## Whole readout after the area cuts (run 7)

The same target on an export of `807aaf4`, whose readout differs from run 6 by the area cuts of `e065eb6` (the crossing's tower count in LUTs, one population count for the number check, one incrementer) and `deeac4d` and `9be7836` (the slot controller's tag match from its age subtractor, and both candidate matched ages formed before the choice between them). No seed has a hold violation.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| `clk_eth` | 166 | 110.04 | 106.52 | 111.67 | `undecided_first` into `match_first` (seed 1), a side's `eth_register` copy into the slot controller's `request_register` (seeds 2, 3) |
| `clk_alg` | 100 | 104.80 | 94.30 | 92.90 | |
| `clk_link_l` | 133 | 118.06 | 111.91 | 107.55 | |
| `clk_link_r` | 133 | 96.48 | 103.64 | 99.60 | `event_register` into `number_next_register` (seeds 1, 3), the event register's reset into a link's `link_register` (seed 2), 7.7 to 8.2 ns of routing |
| `clk_hk` | 66 | 88.29 | 80.45 | 82.32 | |

The worst `clk_eth` seed rose from 98.78 to 106.52 MHz, still below the device's 125 MHz, and the request path was not changed, because registering `start_request` would move every grant one cycle later. The link clocks came out slower than in run 6, by up to 13 MHz on the right side, on the same `event_register` to `number_next_register` path that the shared incrementer was meant to shorten; its logic is 2.37 ns and the rest is routing, so the seeds' placements rather than its depth decide it, but three seeds do not show which. The `clk_alg` worst paths were not read.

## Numbering from the algorithm domain (run 8)

`make -f flow/readout.mk readout-ooc` on the working tree of `73334d1`, where a crossing takes the algorithm domain's number after a loss of its count, while the offset waits and after each measurement, and no longer compares its links' frame numbers. The readout synthesized alone is 9,848 LUT4 and 9,143 flip-flops. No seed has a hold violation.

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|---|
| `clk_eth` | 166 | 109.00 | 107.62 | 109.27 | |
| `clk_alg` | 100 | 109.59 | 108.97 | 105.10 | |
| `clk_link_l` | 133 | 122.59 | 124.05 | 116.23 | |
| `clk_link_r` | 133 | 103.72 | 116.32 | 116.00 | a link's `link_register` copy into `event_register` (seed 1), 2.37 ns of logic and 7.28 ns of routing |
| `clk_hk` | 66 | 82.05 | 81.20 | 83.81 | |

With the frame number compares gone, the path into `number_next_register` that limited run 7 no longer shows, and the link clocks rose by 4 to 16 MHz on every seed. They still miss 133 MHz, now on the join window logic with three quarters of the delay in routing. `clk_eth` is within 1.5 MHz of run 7 and still below the device's 125 MHz. Only the worst `clk_link_r` path of seed 1 was read.

On `32c897e`, `make -f flow/readout.mk readout-test` passed all 21 cases of `tb_readout` (the two cases of wrong frame numbers left with the crossing's frame number input) and caught all 10 planted faults in 113 minutes beside the routing runs, and `tb/readout/run_datapath_tests.sh` passed its five cases and caught its three planted faults. Its first run on the tree had found `number_jump` failing with 3,006 errors, because the retake flag was set again by every head that did not take the count; the flag now clears only at a head that takes it.

## What is not met or not checked

- LUTs: the requirements' 4,500 LUTs for the readout buffer and MAC are not met, and the control misses the 2,500 LUTs set for it this round (5,767 after run 5). Run 5 is the first attempt at that figure. What limits it is the triplicated state: about 540 bits in the slot controller (slot states and tags, open stores, columns, newest event, the 22-entry MAC queue), about 130 in the decision sender and 225 configuration bits in the registers, each bit two LUTs (its voter and its load multiplexer), some 1,800 LUTs before any logic. The hierarchy-kept figure also counts five generic SECDED decoders and five encoders of the shared (36,29) code (74 and 30 LUTs each), which a flattened synthesis cuts to the bits in use.
- Timing: the three control modules meet their clocks on seeds 1 and 2 out of context, `readout_slots` with 0.15 ns to spare on seed 2. Commit c1ce5d2 quoted 173.3 and 169.3 MHz for the slot controller from a synthesis of the module alone, while this target's synthesis of the same RTL gave 157.26 and 165.23 MHz. The commit after it cut the two paths that missed, and the figures above are from `make -f flow/readout.mk readout-control-ooc` on that commit. The column crossings were not rerun and stand as in run 4.
- The busy level L + R + 3 assumes a busy that stays up once it rises. A busy that falls and rises again restarts the trigger's reaction time. At L = 7 and 8 the level keeps busy asserted.
- The unit bench showed busy for about 20 ns in a `clk_eth` reset, not the 6 µs of the top-level bench, so the top-level case `eth_reset` must show that the busy is gone.
- The Murphi model was not rerun, and it does not model the open-store limit, the 6-bit tags or the decision FIFO's full flag.
- No case plants a double-bit error in the slot data or the decision FIFO, which the RTL neither flags nor counts.
- The ports are untimed, and no routed clock-crossing check has been run on the readout's crossings.
