# Ethernet MAC and MDIO master

These runs cover `eth_mac` and `eth_mdio` with Yosys 0.69, nextpnr-ecp5 0.11.1 and Verilator 5.046. Where a run names an export, it was built from a `git archive` of that commit on its own, so that no uncommitted edit in the working tree entered it.

## Unit test

`make -f flow/eth.mk eth-test BUILD=build/eth` passed on seeds 1 to 3 of an export of `76482e9` and caught all six bad inputs. Each seed checks 28 frames byte for byte, one frame cut by a `clk_eth` reset, 23 gaps of exactly 12 bytes, 18,918 buffer reads and three MDIO frames, one of them started in the first cycle after a `clk_hk` reset that cut another frame. Eight events queued together left in 184,630 ns, which is sixteen packets of 1,362 byte times less the last gap and about 1,300 cycles for the first fetch. In that burst at most 1,026 words had been read from the buffer and not yet sent, so the staging RAM reached its limit and the link still lost no time.

```
fcs: FAIL FCS: event 4609 side 0: d55e4d2e, want d45e4d2e
checksum: FAIL IPv4 header checksum: event 4609 side 0: sum 0010
tower: FAIL tower words: event 4609 side 0: 1 wrong, first t = 150
header: FAIL missing and error flags: event 4609 side 0: 01, want 00
preamble: FAIL preamble and SFD: event 4609 side 0
mdio: FAIL MDIO write frame: first wrong bit 40
```

`make -f flow/eth.mk eth-coverage BUILD=build/eth` runs seed 1 with Verilator line coverage. All 215 line points of `eth_mac` and all 37 of `eth_mdio` are hit. The target's rule was probed on an annotation edited to hold one point never hit, which it counts as a miss, but the target itself has not been run on a bench that leaves a line unhit.

## Netlist

`make -f flow/eth.mk eth-netlist BUILD=build/eth` runs the same unit test on the Yosys netlist of `eth_mac` (`synth_ecp5`, written back as Verilog) with Yosys' ECP5 cell models. Yosys' DP16KD model is empty, so its outputs read zero and the first netlist run failed every tower word. `tb/eth/dp16kd_model.v` replaces it for the one mode the staging RAM uses (1,024 × 18, no output register, `ADA1:0` as byte write enables, which is our reading of the mapping) and refuses any other mode. With it the netlist passes on seeds 1 to 3 and fails on a flipped tower bit. The MDIO master and the pads stay RTL in that run.

## Rate run

`make -f flow/eth.mk eth-rate BUILD=build/eth` runs `readout` and `eth_mac` with the RGMII pads for 10,000 events at one per 2 µs, with each event accepted at probability 0.05 at accept latency 4, starting at event 60000 so that the numbers wrap. The trigger ignores busy. Every packet is decoded from the pins and checked byte for byte against the raw towers fed to the taps. It takes about 70 s. Seed 1 is the make target, run on exports of `ba0bbd5` and `76482e9` with the same figures. Seeds 2 and 3 ran by hand (`--seed=2`, `--seed=3`) on the export of `76482e9` and gave the figures they had given on the working tree at `1f78972`.

| Seed | Accepted | Packets | Lost | Duplicated | `READOUT_DROPS` | Peak occupancy | Link load |
|---|---|---|---|---|---|---|---|
| 1 | 511 | 1,022 | 0 | 0 | 0 | 15 of 22 slots | 55.19 % |
| 2 | 551 | 1,102 | 0 | 0 | 0 | 14 of 22 slots | 59.51 % |
| 3 | 487 | 974 | 0 | 0 | 0 | 11 of 22 slots | 52.60 % |

The target first runs 200 events with one tower bit flipped in the third packet, which must fail (`FAIL tower words: event 60049 side 0: 1 wrong, first t = 250`).

The link load is the bytes with TX_EN (1,350 per packet) over the 20 ms of events. With the 12-byte gaps, seed 1 is 2,724 byte times per accepted event, as the budget gives, and 798 of its 1,021 gaps are exactly 12 bytes. `DECISIONS_DROPPED` is 1 in every run, the decision for the event after the last one fed. The peak occupancy is 22 less the fewest free slots that `READOUT_STATUS` reported, read every 20 µs, and includes the slots that wait for their decision. The free slots never fell to the busy level of 6, so the drop case was not reached, and no buffer word had an upset.

The first rate run found that the MAC took the next slot from a `queue_valid` one cycle old. The readout lowers `queue_valid` in the cycle after a `send_done`, so the take landed in a cycle without `queue_valid`, the readout ignored it, and the MAC sent event 60052 again 28 times in 100 events. The MAC now decides the take on the live `queue_valid` and never in the cycle of its own take or done. The unit test's queue model now lowers `queue_valid` as the readout does, and the RTL before the fix fails it (`take without queue_valid at cycle 2619`).

## Out of context

`make -f flow/eth.mk eth-ooc BUILD=build/eth` places and routes `eth_mac` and `eth_mdio` together with `--out-of-context` on seeds 1 and 2, with `clk_eth` at 166 MHz and `clk_hk` at 66 MHz. On the export of `76482e9` it fails on seed 2.

| Seed | `clk_eth` | `clk_hk` |
|---|---|---|
| 1 | 167.00 MHz | 203.50 MHz |
| 2 | 159.06 MHz, fails | 217.20 MHz |

Seed 1's worst path is the agreement compare of the UDP port synchronizer (`udp_ports_sync.previous` into its output), seed 2's the staging RAM output, routed eleven rows away in 1.24 ns.

The check was also seen to fail on a seed 1 log cut before routing (`has no routed frequency`) while seed 2's line had been edited to pass.

Both units use 1,343 LUT4 and 2,192 flip-flops in that pack, and two DP16KD. Alone under `synth_ecp5 -nowidelut`, `eth_mac` is 995 LUT4 + 111 `CCU2C` (1,217 LUT-equivalents) and 2,052 flip-flops, and `eth_mdio` 107 LUT4 + 8 `CCU2C` and 140 flip-flops. Of the MAC's flip-flops, 768 are the filtered synchronizers of the 192 configuration bits, 303 the triplicated control state and 464 the header shift register.

The first `eth-ooc` reached 87.60 MHz. Its worst path ran from the staging RAM through the SECDED decoder into the payload word. We registered the RAM output, took the staging reads, the phase ends, the last-word flags and the room flag from registers set a cycle ahead, registered the returned words before encoding and added a register beside the RAM, which left only the RAM output itself:

```
Info:   clk-to-q  5.05  5.05 Source mac.staging.memory.0.0.DOB17
Info:    routing  0.90  5.95 Net mac.staged_code[17] (44,22) -> (44,21)
Info:      setup  0.00  5.95 Source mac.staged_near_TRELLIS_FF_Q_18.M
```

nextpnr gives every DP16KD the clock to output of its unregistered mode, 5.05 ns, and the shortest route to the next row is about 0.90 ns, so no placement reaches beyond about 168.6 MHz. The 6.02 ns period leaves 0.07 ns, and the result depends on where the placer puts the 36 registers beside the RAM.

| Attempt | Seeds | `clk_eth` |
|---|---|---|
| start (`197e183`) | 1 | 87.60 MHz |
| RAM output registered, decisions a cycle ahead | 1, 2 | 124.98, 119.63 MHz |
| register beside the RAM (`af74d9d`) | 1 to 5 | 167.67, 164.83, 167.67, 154.13, 167.39 MHz |
| that register with its own load enable, inputs registered (`a45b281`) | 1 to 3 | 162.79, 167.67, 156.52 MHz |
| take on the live `queue_valid` (`1f78972`, working tree) | 1 to 5 | 167.22, 167.20, 165.34, 168.24, 159.90 MHz |
| the same with `--placer static`, as the whole design uses (export of `4a2ccb8`) | 1 to 3 | 163.45, 167.22, 165.02 MHz |
| the same RTL with the default placer (export of `4a2ccb8`) | 1, 2 | 168.12, 160.13 MHz |
| final RTL (export of `76482e9`) | 1, 2 | 167.00, 159.06 MHz |

Every miss since the register beside the RAM was added is the RAM output, routed one to three device rows away at 0.90 to 1.07 ns or, on the worst seeds, 7 to 13 rows away. The `clk_eth` target is therefore not met on every seed, and the best figure is 168.24 MHz. By the same reasoning the readout buffer's reads on `clk_eth` cannot reach 166 MHz by much either; we did not run them.

## Not checked

- The RGMII timing budget in the Ethernet note rests on assumed figures. Neither the output skew nor the phase of `clk_eth90` against `clk_eth` is timed by nextpnr, and the hold margin at the PHY is nil with those figures.
- The MDIO master is checked against our own PHY model, not a PHY data sheet's waveforms.
- No upset was injected into the staging RAM, the descriptors or the triplicated state.
- The MAC has not run in the top-level testbench, and `rtl/files.f` does not list it yet.
- The two-descriptor bound and the staging room rule are argued in the Ethernet note and held in every run, but no assertion watches them.

On `32c897e`, whose readout numbers its events from the algorithm domain, the rate bench gives the readout an event number that steps half way between two first heads, as the device's read does. `make -f flow/eth.mk eth-rate` then passed again: 10,000 events, 511 accepted and sent as 1,022 packets, none lost or duplicated, `DECISIONS_DROPPED` 1 as before, peak occupancy 15 of 22 slots.
