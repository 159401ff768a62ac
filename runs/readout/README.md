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

## What is not met or not checked

- LUTs: the requirements' 4,500 LUTs for the readout buffer and MAC are not met. The four runs above are the attempts. What limits the figure is the triplicated state (22 slot registers of 34 bits and a 22-entry queue, each copy reloaded from its vote), the 4,096 flip-flops of tower files with their read multiplexers, twelve 16-bit counters with about 210 triplicated configuration bits, and the block select and SECDED logic of 56 blocks.
- Timing: `clk_eth` is not met, not even at its own 125 MHz. The best figure is 57.83 MHz (run 3, seed 1) against 166 MHz. What limits it is the APPLY step of the slot controller, which writes the next state of 22 slots, the column joins and the MAC queue in one cycle from the chosen request. Runs 2 to 4 are three attempts that each moved a different path, and the next step is to split APPLY into a decode cycle that registers per-slot strobes and a write cycle. The link clocks are not met at 133 MHz (best 106.41 MHz, run 3 seed 2), and in run 4 five of their six figures are below even their own 100 MHz. `clk_alg` and `clk_hk` are met on every seed of run 4.
- The ports are untimed, and no routed clock-crossing check has been run on the readout's crossings.
