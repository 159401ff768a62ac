# Readout tower files in block RAM

## Cause

Run 32 of the whole design fills 86.6 % of the logic cells and no seed routed. The readout crossing had grown to one of its larger units. Each side keeps 16 tower files of 32 entries × 14 bits, which Yosys built from distributed RAM: 128 `TRELLIS_DPR16X4` per side, about six logic cells each, and the 32-to-1 read multiplexers of the asynchronous read in LUT4s. The device has 208 `DP16KD` and the design used 150.

## Fix

- Each tower file is one `DP16KD`, forced with `ram_style = "block"` on the memory. Yosys maps it in the 18-bit mode, port A writing on the link clock and port B reading on `clk_eth`, read before write, without the output register. The memory keeps its name (`readout.left.file[2].memory` and the like), so the benches that plant upsets in it are unchanged.
- The block is read at `taken[4:0]` on every `clk_eth` edge, and a take registers the word read at the edge before it. Takes are at least two cycles apart, so that read already has the take's entry. The ports of `readout_crossing` behave as before, cycle for cycle.
- That read comes no earlier than the edge that loads `ready`, which is at least two `clk_eth` cycles after the tower pointer moves, and the pointer moves a link cycle after the write, 26 ns in all. No cycle was added, so the grant bound of the readout note (edge 74 after the earliest present head) stands. The read is a cycle ahead of the take, which adds a cycle to the margin against the overwrite of the entry by tower n + 32.
- The entries keep their SECDED shares unchanged.

## Results

`readout_crossing` alone (`synth_ecp5 -top readout_crossing`, then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --threads 1`, `clk_link` at 133 MHz and `clk_eth` at 166 MHz, seeds 1 and 2 and then 3 and 4 side by side). The RTL before is `6633290`.

| RTL | LUT4 | FF | CCU2C | TRELLIS_DPR16X4 | DP16KD |
|---|---|---|---|---|---|
| before | 2,064 | 1,105 | 169 | 128 | 0 |
| this change | 1,829 | 1,105 | 169 | 0 | 16 |

| RTL | clk_link, seeds 1 to 4 (MHz) | clk_eth, seeds 1 to 4 (MHz) |
|---|---|---|
| before | 133.42, 132.14, 136.93, 135.14 | 139.43, 147.78, 163.80, 136.43 |
| this change | 134.14, 120.37, 127.93, 132.87 | 148.70, 143.18, 150.22, 152.30 |

No run has a hold violation (`flow/check_timing.py`). The worst `clk_eth` path of seeds 1, 2 and 4 is now the block output into the column registers, 6.57 to 6.98 ns. On seed 3 it is the Ethernet side's state register, as before the change (6.66 ns). Seed 1:

```
Info:   clk-to-q  5.05  5.05 Source file[3].memory.0.0.DOB4
Info:      setup  0.00  6.72 Source column[1].bytes_TRELLIS_FF_Q_10.M
Info: 5.05 ns logic, 1.68 ns routing
```

The worst `clk_link` path of seeds 2 and 3 runs from the event register through the window end and the link state of several links into a link register, six LUTs and 6.1 to 6.6 ns of routing. That logic is unchanged. We take the cause to be the placement around the 16 blocks, which pulls the link counts and capture flags apart, but did not confirm it.

The whole design, flattened (`synth_ecp5 -top sorter_top -nowidelut` on `rtl/files.f`, totals of the design hierarchy), and packed with the carry mapping of `1d8c2b8` (`make -f flow/full.mk pack`, `TRELLIS_COMB` from `flow/check_utilization.py`). The RTL of the design is the same on `6633290` and `1d8c2b8`.

| RTL | LUT4 | CCU2C | TRELLIS_FF | TRELLIS_DPR16X4 | DP16KD | Packed logic cells |
|---|---|---|---|---|---|---|
| before | 50,034 | 7,153 | 61,535 | 504 | 150 | 69,288 (82.8 %) |
| this change | 49,554 | 7,161 | 61,535 | 248 | 182 | 67,314 (80.5 %) |

```
check_utilization: TRELLIS_COMB  67314 /  83640   80.5%  ok
check_utilization: DP16KD          182 /    208   87.5%  ok
```

With the hierarchy kept (`make -f flow/area.mk area` as of `6633290`), the readout unit goes from 13,256 to 12,758 LUT4, from 324 to 68 `TRELLIS_DPR16X4` and from 58 to 90 `DP16KD`.

Two other forms of the files were synthesized and timed the same way and were not taken:

| Form | LUT4 | FF | clk_link, seeds (MHz) | clk_eth, seeds (MHz) |
|---|---|---|---|---|
| instantiated `DP16KD` with `OUTREG`, read at the next value of `taken` | 1,765 | 1,105 | 126.90, 136.59 (1, 2) | 153.54, 156.42 (1, 2) |
| inferred block with the write port registered on the link clock | 1,783 | 1,417 | 131.94, 135.35, 132.73, 131.16 | 141.34, 141.46, 138.10, 135.98 |

The output register moves the worst `clk_eth` path to the read address, through the take and the increment of `taken` into the 16 blocks, and still misses 166 MHz. The registered write port costs 312 flip-flops and gains no clock.

## Tests

The runs took `rtl/readout_column.v` of this change before its comment above the files was reworded.

- Lint: `make -f flow/readout.mk readout-lint` passes.
- `sh tb/readout/run_tests.sh`: all 22 cases pass and all 10 planted faults are caught (`PASS: every case passed and all 10 planted faults were caught`).
- `sh tb/readout/run_datapath_tests.sh`: normal, pass_time, buffer_upset, file_upset and joined_word pass, and the planted faults share_bits_swapped, absent_not_zero and join_rule_off are caught.
- Top level (`make -f flow/top.mk top-build`, then `tb/top/run_cases.py --jobs 3` with the known misses): 25 passed and 0 failed, and the three known misses upset_buffer_double, upset_file_double and upset_list_single failed with exactly their listed first errors. The 25 are alg_reset_readout, the three clock_drop cases, corrupt_event_number, eth_reset_readout, the three head_spread cases, host_readout_status_sweep, latency_lower_midrun, latency_raise_midrun, link_clock_drop_midframe, the four link_reset cases, measure_again_readout, the three number cases, readout_busy_burst, readout_random, upset_buffer_single and upset_file_single.

```
PASS upset_file_single (106 s): 10 events compared, 0 wrong, latency 2695.100-2695.150 ns
3 known misses ran and failed as listed in tests/cases/top/known_misses.txt
25 passed, 0 failed
```

- A stale read, planted by hand in a copy with a second register after the block (the take then registers the word of the edge two before it), fails `tb_readout` normal with 8,216 errors, the first `word 77df, expected 7ee6 (column 0, word 4)`.

## Not met or not checked

- `clk_eth` misses 166 MHz on every seed, as it did before. The block output alone takes 5.05 ns of the 6.02 ns, so the inferred block can never reach it. At the device's 125 MHz the path leaves about 1 ns of the 8 ns out of context, which the routes of the full device may take.
- `clk_link` misses 133 MHz on three of four seeds (120.37 MHz at worst), where it missed on one of four before.
- The readout unit now takes 90 block RAMs against the requirements' line of 58 for the readout buffer and MAC. The device keeps 26 blocks free.
- The whole design was not placed or routed with this change, and the routed clock-crossing check did not run. The crossing through the blocks is one the crossing check lists as a RAM word, without a bound.
- The netlist simulation of the release was not run. The blocks use a mode its `DP16KD` model covers (18 bits on both ports, port B reading).
- The clock and reset note, the specification and the budgets still describe the tower files as distributed RAM.
- The top-level bench zeroes 16 of the 32 entries of each tower file before a case. Only entries written in the event are read from present links, so no case depends on the others.

## Whole design, and why the change was taken out again

The whole design of this change (`11750ae`) was placed with the flow of `runs/full` on seeds 1 and 2, beside the same design without it (`1d8c2b8`, runs 34 and 35 of `runs/full`). Its logic cells fell from 69,288 to 67,314 and the arcs to route from about 313,400 to 303,300, but the placed wirelength rose on both seeds, with and without the TMR bands:

| Placement | `1d8c2b8`, seeds 1 to 3 | `11750ae`, seeds 1 and 2 |
|---|---|---|
| without bands | 637,416, 669,508, 665,487 | 743,455, 773,780 |
| with bands | 817,416, 813,959, 804,003 | 938,765, 963,130 |

With 182 of the 208 blocks in use, the placer must put the 32 tower files in whatever block RAM sites are left, in fixed rows far from both link sides and from the buffer columns, and the tower and word nets follow them. Routing went slower in step (`runs/full`, run 35). The change was reverted, so the tower files are distributed RAM again, and the area it saved has to come from elsewhere.
