# Readout join window, side numbering and slot ages

## Cause

Three faults found at the pins of `sorter_top` had their cause in the readout.

- The crossing joined a link only when its head came within 24 link cycles of the side's first head, and read a later link as zero without a missing bit. The specification allows 38 `clk_alg` cycles of spread at the smallest read margin, which is 52 link cycles on the link clock once the synchronizer's one-cycle uncertainty is added.
- The crossing took the side's event number as the OR of the numbers that headed in the first cycle. One link with a wrong number, heading first, moved the whole side to a number no event has, and two neighbouring wrong numbers could forge a third.
- The slot controller released an undecided slot only when `(decision − tag) mod 64` lay from 1 to 31. After the upstream numbering jumped, a slot left undecided was neither older nor equal for 34 events, and then matched a decision through its tag. The same compare also let a decision for an event before the jump release slots stored after it.

## Fix

- `readout_crossing` joins heads up to 52 link cycles after the first, in 32-entry tower files. The event is fixed at the window end and published from there. A link is present when it headed in the window and can still be published before its earliest tower is overwritten. A link that is not present is zeroed and its column reports no done, so the column is flagged missing and counted in COLUMNS_MISSING. The next window end waits 172 link cycles after the last, because with the widest spread the events of a side overlap on the links.
- The side numbers its events itself. After each window end the present links' numbers are checked in registered steps, and the number moves only when most present links disagree and most carry the number of the lowest or of the highest disagreeing link. The first event after a reset is read but not stored.
- `readout_slots` keeps eight tag bits and an age in new events per slot. A matched decision releases the undecided slots taken before it by age, a slot 16 events old is released by any decision and never matches, and store entries and the newest-event match compare 16-bit numbers.

## Results

Unit bench `tb_readout` (Icarus, one case per run, three side by side). The 18 earlier cases and the four new ones ran on `2ac36fd`, and the cases whose expectations or RTL changed after it ran again on `8c3a889`:

| Case | Verdict | Worst grant, edges after the first head (left, right) | Run on |
|---|---|---|---|
| normal | pass | 10, 12 | 8c3a889 |
| drops, latency, latency_lower, busy_burst, reset_alg, reset_eth, reset_hk, absent_column, upset, replay_reset_storing, replay_orphan, replay_short_reset | pass | 10 to 44, 12 to 17 | 2ac36fd |
| absent_link | pass, column flagged missing, COLUMNS_MISSING 24 | 50, 52 | 2ac36fd |
| spread_absent | pass | 50, 54 | 2ac36fd |
| spread_whole (heads over 0 to 52 link cycles) | pass, no column missing | 43, 47 | 8c3a889 |
| late_link (a head 60 cycles late) | pass, column flagged missing | 44, 17 | 2ac36fd |
| wrong_number | pass, no drop, no dropped decision | 10, 12 | 8c3a889 |
| number_jump | pass, 37 slots released by age, nothing sent after the jump | 10, 12 | 8c3a889 |
| reset_left, reset_right | pass, COLUMNS_MISSING 5 | 10, 19 | f8805cf |
| replay_join | pass | 10, 21 | f8805cf |

The first bench run of the wide spread failed with 256 wrong words in the last towers of the latest link (`word 8911, expected 89f1 (column 1, word 146)`), because the bench cut every frame at the end of its 200-cycle period. The bench now lets a frame run into the next period, as the links do. With the 24-cycle window of the old RTL a spread of 52 cycles cannot pass: links heading after cycle 23 are read as zero with no missing bit, the fault the top-level report describes.

The ten planted faults of `tb_readout` ran on `8c3a889`, two with new patterns because their lines changed (`no_orphan_rule` now empties `released`, `done_without_head` replaces the `complete` mask). All ten were caught by their cases: no_orphan_rule, join_closed_slot, sweep_write_dropped, reset_unseen, no_reject_sweep, slot_data_uncorrected, scrub_writes_wrong, done_without_head, done_per_column and column_words_swapped. The datapath bench ran normal, file_upset, joined_word and buffer_upset on `8c3a889` (all pass) and its planted fault absent_not_zero, now on the `linked` mask (caught). Its other two planted faults, share_bits_swapped and join_rule_off, were caught too. Its pass_time case did not finish in the time available.

Top-level bench (`make -f flow/top.mk BUILD=build/h1/top top-build`, `tb/top/run_cases.py --jobs 2`) on `2ac36fd`: readout_random, readout_busy_burst, latency_raise_midrun, latency_lower_midrun and corrupt_event_number pass. The whole short set ran on the same build: 61 passed and 7 failed. Six of the failures are new `host_*` cases whose keys the bench of that build did not know yet (`unknown key links_idle` and the like), and marker_alternating fails at start-up (`not ready by 1011 us, STATUS 000000ff`), which is the marker sampling fault in the event control. The new top-level cases for these faults, head_spread_readout, head_spread_clock_drop_left and _right, number_first_link, number_first_link_spread and number_jump_readout, pass:

```
PASS head_spread_readout (35 s): 40 events compared, 0 wrong, latency 2704.217-2704.367 ns
PASS number_first_link (29 s): 30 events compared, 0 wrong, latency 2695.200-2695.300 ns
PASS number_jump_readout (24 s): 72 events compared, 0 wrong, latency 2708.433-2708.683 ns
```

The readout cases ran again on `8c3a889` with a new build: 25 passed, and the two known misses upset_buffer_double and upset_file_double failed with exactly their listed first errors. The 25 are alg_reset_readout, the three clock_drop cases, corrupt_event_number, eth_reset_readout, the three head_spread cases, host_readout_status_sweep, latency_lower_midrun, latency_raise_midrun, link_clock_drop_midframe, the four link_reset cases, measure_again_readout, the three number cases, readout_busy_burst, readout_random, upset_buffer_single and upset_file_single.

`readout_crossing` alone out of context (`synth_ecp5`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1 --seed 1`, `clk_link` at 133 MHz and `clk_eth` at 166 MHz):

| RTL | clk_link | clk_eth | LUT4 | FF | CCU2C | TRELLIS_DPR16X4 |
|---|---|---|---|---|---|---|
| before (`2ac36fd^`) | 174.16 MHz | 160.98 MHz | 881 | 637 | 16 | 64 |
| `2ac36fd` | 121.32 MHz | 159.41 MHz | 2,506 | 1,076 | 165 | 128 |
| `8c3a889` | 133.42 MHz | 139.43 MHz | 2,064 | 1,105 | 169 | 128 |

No run has a hold violation. On `2ac36fd` the worst `clk_link` path ran from the window-end decision through the compare and carry chain of the cycle count, and `8c3a889` registers those compares as flags a cycle ahead and shares one bank of compares among the three number checks. The worst `clk_eth` path on `8c3a889` runs from the Ethernet side's phase register through `new_event` into its next state, about a nanosecond longer than before on this seed. Both clocks stay above their rates (100 and 125 MHz), and `clk_eth` stays below the 166 MHz target of the readout's own timing runs, as the datapath did before. The crossing is two and a half times its former LUT count, about 1,180 LUT4 more per side, from the 32-entry file reads, the per-link present logic and the number check.

## Not run or open

- The new top-level cases were not run on the RTL before this change here, so this record does not show them failing on it. The unit cases spread_whole, late_link, wrong_number and number_jump were not run on the old RTL either.
- The whole `make -f flow/readout.mk readout-test` and `run_datapath_tests.sh` did not run in one piece on the final RTL. The cases and planted faults ran as listed in the results.
- The readout's out-of-context run (`readout-ooc`), the area targets and the whole-design layout did not run. The crossing alone was timed on one seed.
- The grant bound's worst chain is derived, not reached by a testbench: the widest measured grant is 54 edges after the first head (spread_absent), against 74.
- A decision that matches no slot still releases by number, a backward move of the upstream numbering loses up to three events, and a jump of 241 to 255 modulo 256 can still let a young slot match by its tag (readout note, Known limits).
