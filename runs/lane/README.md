# Lane array out of context

The lane array (`lane_array` with its eight `candidate_lane` and eight `sorted_list` instances) must close alone at 100 MHz, a third above `clk_alg`. Each run below is `make -f flow/lane.mk lane-ooc` at the commit named, which runs `synth_ecp5 -nowidelut` on `lane_array` and then `nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 100` on seeds 1 and 2 side by side. Seed 3 of runs 5 and 6 was started by hand with the same options. The ports are untimed in these runs.

## Results

| Run | Commit | Change | Seed 1 | Seed 2 | Seed 3 | LUT | FF | MULT18X18D |
|---|---|---|---|---|---|---|---|---|
| 1 | 66be098 | first RTL, systolic lists | 89.31 fail | 98.16 fail | | 31,428 | 27,121 | 48 |
| 2 | 68495c0 | per-lane configuration and control copies, relay after the multipliers, 29-bit lists | 93.70 fail | 118.34 | | 26,593 | 29,325 | 48 |
| 3 | 551e555 | decoded scan controls registered once | no placement | 101.04 | | 26,594 | 29,333 | 48 |
| 4 | e5dec2a | ranked lists, multipliers from stage 1 | 90.34 fail | 86.63 fail | | 27,952 | 28,958 | 48 |
| 5 | 9b6ce9c | one head selector, drop decided without the adder tree | 111.94 | 109.17 | 110.83 | 24,424 | 28,958 | 48 |
| 6 | 98fbafd | list words in RAM, ROIs kept once, 5x5 window, hadronic ROIs in RAM, fewer relays | 119.92 | 117.41 | 109.55 | 20,923 | 16,757 | 48 |
| 7 | 5be5212 | per-lane column and pair valid flags | 122.29 | 113.74 | | 20,939 | 16,757 | 48 |
| 8 | not committed | list words under SECDED, decoded between the store and the head, hadronic ROIs in flip-flops | 100.16 | 93.73 fail | 95.56 fail | 21,649 | 18,357 | 48 |
| 9 | not committed | run 8 with the syndrome range looked up in a table instead of compared | 101.54 | 101.68 | 101.35 | 21,607 | 18,357 | 48 |
| 10 | this change | store read one rank ahead into a register, head decoded from it | 112.64 | 103.21 | 96.19 fail | 21,622 | 18,693 | 48 |

Frequencies are nextpnr's routed Fmax in MHz for `clk`. LUT is nextpnr's `TRELLIS_COMB` count and FF its `TRELLIS_FF` count. Run 5 uses 29 % of the device's LUTs, 34 % of its flip-flops and 48 of its 156 multipliers. Run 6 uses 25 % and 20 %, the same multipliers and 224 `TRELLIS_RAMW` cells for its distributed RAM, and no block RAM.

## Cause and fix

Run 1 failed on the multipliers. One shared copy of the fractions fed all 48 multipliers across the device, and the product register sat beside its consumers rather than beside the multiplier:

```
Info:   clk-to-q  0.46  0.46 Source had_fraction_q_TRELLIS_FF_Q_20.Q
Info:    routing  3.75  4.21 Net had_fraction_q[2] (81,49) -> (63,10)
Info:      logic  3.50  7.71 Source lanes[2].lane.had_product_3_TRELLIS_FF_Q_DI_MULT18X18D_P9.P8
Info:    routing  3.49  11.20 Net lanes[2].lane.had_product_3_TRELLIS_FF_Q_DI[8] (63,10) -> (90,42)
```

We gave every lane its own copy of the configuration and of the scan controls. The copies need `keep` on their always blocks, because Yosys merged the eight copies of `group_start` into one flip-flop while the attribute sat on the register declaration only. Run 2 then failed on seed 1 in the scan counter, whose next-state logic had been merged with the decode feeding the eight lanes (10.67 ns, of which 9.17 ns routing). Registering the decoded controls once (run 3) fixed that. Run 3 seed 1 stopped in the placer with `Unable to find legal placement for cell 'lanes[0].list.held_TRELLIS_FF_Q_214'`, inside the systolic list, whose flip-flops outnumbered its LUTs.

We replaced the systolic lists with ranked slots (run 4). That took 13 cycles off `lists_ready`, and by the Yosys count of one 29-bit list (1,381 against 1,199 LUTs, 1,363 against 1,208 flip-flops) it saves about 1,500 LUTs and 1,200 flip-flops over the eight lists. Run 4 still selected the first head through a second one-hot selector, and its write enables waited for the 16-bit rank count, so both seeds failed at 11.1 and 11.6 ns. Run 5 decides a drop from "the list is full and every slot ranks above the word" and keeps the count on the rank data only. It also selects the first head through the same one-hot path as later pops. The worst path of run 5 is still the list write stage:

```
Info:   clk-to-q  0.46  0.46 Source lanes[6].list.beaten_by_last_TRELLIS_FF_Q.Q
Info:      setup  0.00  8.93 Source lanes[6].list.rank_TRELLIS_FF_Q_63.CE
Info: 1.92 ns logic, 7.02 ns routing
```

On seeds 2 and 3 the same path takes 9.16 ns (lane 1) and 9.02 ns (lane 5). The multipliers now have an operand register in front and two relay registers behind and no longer appear at the top.

Run 6 cut the array to the area line of the candidate lanes. The Yosys counts of each step are in the lane array notes. The list words moved to distributed RAM and the slots keep only the 20-bit high key, the lanes sum and keep each ROI once and read the other half of the window from their neighbour, the window shrank to 5x5, the hadronic ROIs moved to RAM rings, and two of the three relay stages behind the multipliers went. The lane testbench, its ring plateau at eta 34 added, and the top-level testbench pass, so the ports behave as before in every cycle they check. Seeds 1 and 2 gained about 8 MHz and seed 3 lost 1.3 MHz. The worst paths are the list write stage and a multiplier:

```
seed 1  Source lanes[7].list.beaten_by_TRELLIS_FF_Q_13.Q
        Sink lanes[7].list.rank_TRELLIS_FF_Q_37.DI         2.12 ns logic, 6.22 ns routing
seed 2  Source lanes[7].lane.multiplicand_1_TRELLIS_FF_Q_5.Q
        Sink lanes[7].lane.had_limit_2_TRELLIS_FF_Q_40.M   3.96 ns logic, 4.56 ns routing
seed 3  Source lanes[4].list.beaten_by_last_TRELLIS_FF_Q.Q
        Sink lanes[4].list.rank_TRELLIS_FF_Q_36.DI         2.12 ns logic, 7.00 ns routing
```

| Figure | Run 5 | Run 6 |
|---|---|---|
| Yosys LUT4 + 2 CCU2C + 6 DPR16X4 | 21,570 | 18,281 |
| `TRELLIS_COMB` | 24,424 | 20,923 |
| `TRELLIS_FF` | 28,958 | 16,757 |
| `TRELLIS_RAMW` | 0 | 224 |
| worst routed Fmax over seeds 1 to 3 | 109.17 MHz | 109.55 MHz |

The Yosys count of run 5 was taken at 95367c6, whose lane RTL is that of 9b6ce9c.

## List word code

Runs 8 to 10 put the (36,29) SECDED code on the list words and move the hadronic ROIs from distributed RAM into flip-flops (the reasons are in the lane array notes). Each ran seeds 1 to 3 side by side with `make -f flow/lane.mk lane-ooc BUILD=build/lane_l OOC_SEEDS="1 2 3"`. Run 7 is `lane-ooc` with `BUILD=build/lane_l_base` at 5be5212, the commit before the change, on seeds 1 and 2.

In run 8 the decoder sat between the store and the head register, so a head load ran from `next_slot` through the RAM, its bank multiplexer, the syndrome trees and the range check of the syndrome, which Yosys built as a carry chain. All three seeds ended in that cone:

```
seed 2  Source lanes[5].list.next_slot_TRELLIS_FF_Q_1.Q
        Net lanes[5].list.next_slot[1] (80,16) -> (81,30)            2.05 ns routing
        Source lanes[5].list.loading_..._CCU2C_COUT$CCU2_COMB0.FCO   0.40 ns
        Sink lanes[5].list.corrected_TRELLIS_FF_Q.DI                 2.91 ns logic, 7.76 ns routing
```

Run 9 looks the range up in a constant table of the syndrome, which leaves only LUTs in the cone. All seeds pass, but by less than 0.2 ns, and every worst path is still `next_slot` to the head or its flags (2.12 ns logic, 7.72 ns routing). Run 10 reads the store one rank ahead into a register (`next_code`), so a head load only decodes a register and the RAM read has a cycle of its own. The best word is read in the swap cycle from a slot register that follows the writes, which keeps the first head at cycle 148.

Run 10 passes seeds 1 and 2, which `lane-ooc` checks, and misses 100 MHz on seed 3. No list path is at the top of any seed. Seed 1 ends in the new `best_index` enable (8.88 ns), and seeds 2 and 3 end in a ring multiplier whose registers the placer left 37 to 49 rows away from it:

```
seed 3  Source lanes[7].lane.ring_fraction_q_TRELLIS_FF_Q_13.Q
        Net lanes[7].lane.ring_fraction_q[14] (58,21) -> (58,58)     2.95 ns routing
        Source lanes[7].lane.multipliers[1].ring_product_MULT18X18D_P9.P17
        Net lanes[7].lane.multipliers[1].ring_product[17] (58,58) -> (58,9)   3.48 ns routing
        3.96 ns logic, 6.44 ns routing
```

A multiplier path was also the worst of run 6 on seed 2 (`multiplicand_1` to `had_limit_2`, 3.96 ns logic and 4.56 ns routing). In run 10 the routing of such a path is 5.73 ns on seed 2 and 6.44 ns on seed 3. Seeds 4 and 5 of run 10, placed by hand with the same options on the same netlist, route at 112.52 and 111.66 MHz. Their worst paths are the list write stage, into the `best_index` enable (1.71 ns logic, 7.18 ns routing) and a rank enable (2.12 ns logic, 6.83 ns routing). So run 10 passes on four of its five seeds.

We kept run 10 over run 9, because run 9 passes by less than 0.2 ns on every seed in the read path that the code added, while run 10 takes that path off the top at the cost of 336 flip-flops.

| Figure | Run 7 | Run 9 | Run 10 |
|---|---|---|---|
| Yosys LUT4 | 8,049 | 9,213 | 9,252 |
| Yosys CCU2C | 4,452 | 4,448 | 4,442 |
| Yosys DPR16X4 | 224 | 144 | 144 |
| LUT4 + 2 CCU2C + 6 DPR16X4 | 18,297 | 18,973 | 19,000 |
| `TRELLIS_COMB` | 20,939 | 21,607 | 21,622 |
| `TRELLIS_FF` | 16,757 | 18,357 | 18,693 |
| `TRELLIS_RAMW` | 224 | 144 | 144 |
| worst routed Fmax over the seeds run | 113.74 MHz | 101.35 MHz | 96.19 MHz |

## One lane alone

`make -f flow/lane.mk lane-ooc-lane OOC_SEEDS=1` at 9b6ce9c places `candidate_lane` with `LANE` 0 alone. It routes at 156.10 MHz with 1,747 LUTs, 2,360 flip-flops and 6 multipliers. Its worst path is a multiplier, from `multiplicand_1` through `ring_product` to `ring_limit_2` in 6.41 ns (3.96 ns logic). So the lane logic has margin, and the array's worst paths are the lists and the routes across the device.

## Not checked

- Run 10 misses 100 MHz on seed 3 (96.19 MHz, a ring multiplier path). No change to the multiplier path was tried.
- Run 7 ran seeds 1 and 2 only. Runs 8 and 9 are working states that were not committed.
- `list_pop` is an untimed port out of context, and it now enables `next_code` as well as the head. That path, like the heads into the merge, is seen only in the full-chip run, which was not run for runs 8 to 10.

- Run 6 was made with `BUILD=build/lane2/s5`. The single lane was not placed again, and its figures above are from run 5. Its neighbour history is an untimed port when it is placed alone.
- No formal equivalence between run 5 and run 6 was attempted. The port timing is checked by simulation only, and it relies on the column schedule of the unit interfaces in more places than before (see the lane array notes).
- The runs time register-to-register paths only. The routes from the map reader and `alg_config` into the lanes and from the heads into the merge are seen only in the full-chip run.
- No hold check is reported out of context.
- The lane alone was run on one seed only.
