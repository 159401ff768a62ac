# Link tap registers in front of the crossings

## Cause

Run 34 of the whole design (`1d8c2b8`, seed 1 without bands) routed `clk_link` at 84.33 and 82.45 MHz, where run 31 (`c893b7c`) gave 93.26 and 87.90 MHz. In run 31 the worst `clk_link_l` path ran from a calibration unit's register across the die into the crossing's event register. The paths of run 34 were not read.

We timed the readout alone out of context on both commits with the flow of `flow/readout.mk` (`synth_ecp5 -top readout`, seed 1, every clock a third above its rate). The `clk_link` paths of both sides are in the crossing's join logic, and the join window, the present mask and the number check of `2ac36fd` made them about a nanosecond longer.

| Commit | Clock | MHz | Worst path | Logic cells | Delay |
|---|---|---|---|---|---|
| `c893b7c` | `clk_link_l` | 127.60 | link register into the event register (window end) | 8 | 7.84 ns |
| `c893b7c` | `clk_link_r` | 134.25 | link register into the event register (window end) | 8 | 7.45 ns |
| `c893b7c` | `clk_eth` | 98.57 | buffer output group through the decoder into `word_data` | 7 | 10.14 ns |
| `3c3f43e` | `clk_link_l` | 118.68 | link register through the window end into the event register | 8 | 8.43 ns |
| `3c3f43e` | `clk_link_r` | 110.66 | event register through the first head into a link register | 7 | 9.04 ns |
| `3c3f43e` | `clk_eth` | 112.47 | crossing's Ethernet state through `start_request` into the slot controller's request register | 9 | 8.89 ns |

The crossing's inputs are ports in these runs, so they are not timed. In the whole design every link's head, strobe and byte come from its calibration unit, which is placed beside its receiver, and they enter the first-head and window-end logic after a route across the die. That logic now has more terms (`opened`, `spaced`, `full`, the present mask) and a larger load.

## Fix

`readout` registers the heads, strobes and bytes of each side on its link clock before the crossing (320 flip-flops). The crossing sees every link one cycle later and acts the same on it, so the packets are unchanged and the readout note's bounds, which count from the window end, still hold. The event numbers are not registered, because the crossing first reads them after the window end and each holds until the link's next head.

## Results

Readout out of context with the registers, in MHz. The tap registers now launch paths into the join logic that were untimed ports before, so the link clocks are not comparable with the rows above. The registers were added for the whole design, where those paths exist already and start at the far calibration units.

| RTL | Seed | `clk_link_l` | `clk_link_r` | `clk_eth` |
|---|---|---|---|---|
| `3c3f43e` | 1 | 118.68 | 110.66 | 112.47 |
| `3c3f43e` | 2 | 107.79 | 110.35 | 110.73 |
| with the tap registers | 1 | 116.12 | 92.10 | 113.69 |
| with the tap registers | 2 | 107.40 | 107.86 | 111.04 |

With the registers the worst `clk_link` paths run from a tap register through the first head into a link register, 7 logic cells and 9.27 to 10.86 ns, of which 7.2 to 8.8 ns is routing. The first head is the OR of the 16 heads and is loaded by every link register, the event register, the number register and the pointers. No run has a hold violation (`flow/check_timing.py`, seeds 1 and 2).

Benches on the change: the 22 cases of `tb_readout` pass (`sh tb/readout/run_tests.sh`). The top-level cases readout_random, readout_busy_burst, head_spread_readout, link_reset_left_readout, link_reset_right_readout, link_clock_drop_midframe, number_first_link_spread, number_jump_readout, clock_drop_left_readout, upset_file_single and truncated_frame pass (`make -f flow/top.mk BUILD=build/top top-build`, `tb/top/run_cases.py --jobs 1`).

## Not run or open

- The whole design was not laid out with this change, so its effect on the routed `clk_link` figures is not measured.
- The planted faults of `tb_readout` had not finished when this was written, and `tb_readout_datapath`, which does not contain `readout`, was not run.
- The readout's out-of-context run with the registers ran on seeds 1 and 2 only.
- The tap registers are single flip-flops, like the calibration unit's register that drives them. An upset in either fakes or drops one head or tower for one cycle, so the change adds a second such flip-flop per link to that path.
