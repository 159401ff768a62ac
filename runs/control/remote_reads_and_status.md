# Remote reads, lost domains, commit refusal, coefficient replies and READOUT_STATUS

Five defects of the control units found at the pins of `sorter_top`, mended in the register file, the coefficient port, the readout registers and `cdc.v`. The unit benches ran in Icarus, with Verilator 5.046 for lint and the top-level bench, and Yosys 0.69 for the area, in `build/h3`.

## Causes and fixes

Remote reads took the first crossed sample whose tag matched the address and whose data equalled the sample before. A word frozen by a stopped clock matched at once when it came from an earlier read of the same register, and so did the power-up word for `EYE` of links 0 and 16. A sample with the new tag and the old data passed too, because the tag of the sample before was not compared. Each of the three remote domains now answers through `read_sync` (`cdc.v`). The read toggles a request once the previous one has been echoed, the remote domain takes one word and echoes the toggle one of its cycles later, and the read answers from the second sample that carries the echo of its own request. A stopped domain never echoes, so the SPI slave returns all ones.

`read_point_valid` and the aligned flags come from registers with synchronous resets, which keep their value while their clock is stopped. The register file now clears `STATUS` bit 8 while the reference is missing, the ULC PLL is unlocked or `clk_alg` is in reset, and each side's `LINK_ALIGNED` bits and `STATUS` bit 6 while that side's clock is missing or its domain is in reset. `EVENT_NUMBER` reads all ones while the reference is missing or the ULC PLL is unlocked. The present flags are bits 2:0 of the register file's `status` input, which the top level already builds from `ref_present`, `left_present` and `right_present`.

A commit took its target from the crossed event number, which counts from zero until the first read after an installation takes the offset from the frames. A commit is now refused while the read point is not valid, while `offset_pending` is high, and while `clk_alg` is stopped or in reset. The new `offset_pending` input is not yet wired in `sorter_top`, so the top-level build runs with it low.

`coeff_port` ORed the codewords of both sides and left BUSY on the done of either. It now takes the done and the codeword of the side whose unit it asked. `readout_registers` returned the fewest free slots held up to the cycle before the read beside the free count of the read's own cycle, and now takes the read's own cycle into the fewest count as well.

## Checks before and after

Each new check was run against the files of `c0c038b` (for the tearing check with a buffer wire in front of the old crossing, so that its input could be forced) and against the mended files.

| Check | `c0c038b` | Now |
|---|---|---|
| `tb_control_hk`, `EYE` of link 16 with the right clock stopped from power-up | `0x00000000`, fail | all ones |
| `tb_control_hk`, `EYE` and `READ_POINT` read again after their clock stopped | the earlier word, fail | all ones |
| `tb_control_hk`, `STATUS`, `LINK_ALIGNED` and `EVENT_NUMBER` with a clock missing or `clk_alg` stopped in reset | bits 6 and 8, the side's aligned bits and the last event number still shown, 7 failures | pass |
| `tb_control_hk`, 54 rounds with the data bits 2 ns behind the echo and tag bits | 10 `LINK_STATUS` reads returned `0x01020125` (the `READ_POINT` word), 9 `READ_POINT` and 1 `EYE` read torn | all 216 reads right |
| `tb_control_hk`, commit with the offset pending or the read point not valid | accepted, fail | refused, `COMMIT_STATUS` `0x00000002` |
| `tb_scrubber`, eighth pass, host reads of both sides during the scrub | 1,337 of 6,411 wrong (`0x4163F070` for `0x0163F070` first) | 0 of 6,411 |
| `tb_readout_status`, 3,000 reads of `READOUT_STATUS` | 221 with fewest above free (`0x0000100F` first) | none |

The same 54 rounds with the data bits 10 ns and 30 ns late passed, and with 45 ns late 94 reads were wrong, which fits the bound of one remote cycle plus one `clk_hk` cycle (30 ns for a link side, 33.5 ns for `clk_alg` at 13.5 ns). `control-test` passed with every planted fault caught, the three new ones included:

```
CAUGHT control_hk plant numbered: FAIL mmit refused while the offset is pending at 3048956471
CAUGHT control_hk plant lost: FAIL STATUS with the right clock missing at 1240633105
CAUGHT readout_status plant fewest: FAIL fewest free slots above free slots in the same read at 1288332282
CONTROL TESTS PASSED
```

The longest remote read that the SPI slave took was 30 `clk_hk` cycles from the request to `read_valid`, against 40 at 10 MHz SCK.

Six top-level cases ran on two Verilator builds with `tb/top/run_cases.py` of `ce97303`. Before is a copy of the working tree without these changes, which also held edits in progress to the link FIFO, receiver and side. After is `ce97303` with the mended files:

| Case | Before | After |
|---|---|---|
| `threshold_raise_midrun` | pass, 153 events | pass, 153 events |
| `readout_random` | pass, 40 events | pass, 40 events |
| `counters_quiet` | pass, 20 events | pass, 20 events |
| `reference_dropout` | pass, `STATUS` `0x000001D6` during the outage | pass, `STATUS` `0x000000D6` |
| `link_clock_drop_midframe` | pass, 150 events | pass, 150 events |
| `clock_drop_left_readout` | pass, `STATUS` `0x000001FD` during the outage | pass, `STATUS` `0x000001BD` |

A third build took `ff791e7` with `offset_pending` brought out of `map_core` and wired to the register file in `sorter_top`, the wiring that the top level still lacks. The six cases above passed there, and so did `latency_raise_midrun`, `alg_reset_readout` and `measure_again_readout`, which commit, reset `clk_alg` and measure R again:

```
PASS latency_raise_midrun (26 s): 67 events compared, 0 wrong, latency 2694.900-2695.100 ns
PASS alg_reset_readout (25 s): 13 events compared, 0 wrong, latency 2694.900-2695.150 ns
PASS measure_again_readout (20 s): 16 events compared, 0 wrong, latency 2695.050-2695.150 ns
9 passed, 0 failed
```

## Area

`make -f flow/control.mk control-area BUILD=build/h3/control` (`-nowidelut`, a `CCU2C` as two LUT4):

| Unit | `c0c038b` | Now |
|---|---|---|
| register file | 2,711 LUT4, 252 `CCU2C`, 2,621 flip-flops | 2,744 LUT4, 252 `CCU2C`, 2,630 flip-flops |
| register file and SPI slave, limit 2,500 LUTs and 2,500 flip-flops | 3,291 LUTs, 2,723 flip-flops, fails | 3,324 LUTs, 2,732 flip-flops, fails |

The hk block out of context (`ooc_hk`, which now brings `offset_pending` to a port), placed and routed with `make -f flow/control.mk BUILD=build/h3/control build/h3/control/ooc/hk_seed1.log build/h3/control/ooc/hk_seed2.log`, passes on both seeds with 3,326 LUT4, 286 `CCU2C` and 3,014 flip-flops after synthesis:

| hk run | Seed 1 | Seed 2 | Target |
|---|---|---|---|
| `clk_hk` | 94.16 MHz | 98.90 MHz | 66 MHz |
| `clk_alg` (crossing sources) | 145.24 MHz | 142.49 MHz | 100 MHz |
| `clk_link_left` | 206.91 MHz | 192.53 MHz | 133 MHz |
| `clk_link_right` | 198.73 MHz | 210.39 MHz | 133 MHz |

A first version of `read_sync` also demanded that the two samples agree in every bit, as the old filter did, and cost 204 LUT4 and 87 flip-flops over `c0c038b`. The echo, which follows the word by a remote cycle, already bounds the skew, so the comparators were dropped.

## Not checked

- The top-level cases of these defects (a commit before the links align, the coefficient reads, the clock stops with reads of stopped domains, `READOUT_STATUS` at swept phases) are written elsewhere and were not run here.
- `offset_pending` is left unconnected in the committed `sorter_top`, so its top-level build refuses a commit only while the read point is not valid. The wired build above is not committed.
- The late data bits are a bench model, forced synchronizer inputs behind a transport delay. The routed skew of the answer paths was not measured, the project's crossing check was not run on the hk block, and no full-chip layout was made with these files.
