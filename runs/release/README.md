# Release checks: line coverage and the netlist smoke case

Both checks ran on an export of commit `c0c038b` (`git archive`), with the runner, known-miss list and release files of this change copied in. The working tree held other engineers' uncommitted RTL at the time, so it was not used. Tools were Verilator 5.046 and Yosys 0.69. Neither check is part of `make test`.

## Line coverage of the top-level bench

We ran `make -f flow/release.mk BUILD=build/top JOBS=1 release-coverage` in the export. The bench is that of `top-test`, built with `--coverage-line` and a bound module whose `final` block writes each run's data to its own file. All 55 short cases ran, one at a time, in 32 min 37 s after a build of about 6 minutes. The runner ended `53 passed, 0 failed` with the three known misses failing exactly as listed (52 passing cases and the latency group). Every case wrote its data file, 55 of 55.

```
3 known misses ran and failed as listed in tests/cases/top/known_misses.txt
53 passed, 0 failed
total                           2914    2825    96.9
PASS line coverage: 96.9 % of 2914 lines hit, target 90 %
```

Verilator counts a line only where it holds procedural code, so continuous assignments, declarations and instances are not in the count. Four files have none and are reported as such: `link_pad.v`, `obj_pad.v`, `rgmii_pad.v` and `alg_config.v`. A file with an `always` or `initial` block and no line points fails the check.

| File | Lines | Hit | % |
|---|---|---|---|
| `map_banks.v` | 9 | 5 | 55.6 |
| `scan_reader.v` | 120 | 98 | 81.7 |
| `sorted_list.v` | 148 | 127 | 85.8 |
| `readout_buffer.v` | 138 | 121 | 87.7 |
| `sorter_top.v` | 12 | 11 | 91.7 |
| `coeff_scrubber.v` | 50 | 46 | 92.0 |
| `register_file.v` | 196 | 182 | 92.9 |
| `coeff_port.v` | 48 | 46 | 95.8 |
| `ram.v` | 27 | 26 | 96.3 |
| `spi_slave.v` | 65 | 64 | 98.5 |
| `link_receiver.v` | 138 | 136 | 98.6 |
| the other 24 files with procedural code | 1,963 | 1,963 | 100.0 |
| total | 2,914 | 2,825 | 96.9 |

Of the 89 lines never hit, 43 are function bodies that Verilator never counts as run: the constant functions `first_phi`, `second_phi` and `block_use` of `scan_reader.v` and `position_of` and `beyond_table` of `sorted_list.v`, which are evaluated at elaboration, and `wins` of `sorted_list.v`, which is called only from continuous assignments. Five more are assertion branches that print an `ERROR` line. The other 41 are paths that no short case takes:

* the scrubber's write-back of a corrected readout buffer word (`readout_buffer.v`, DRAIN, LOAD and WRITE), so no case exercises the side holds of a write-back;
* the cancel and wait exit of the coefficient scrubber's step and the coefficient port's REPLY step;
* the clear-all of the CRC and mismatch counters and the register file's reads of addresses 0x0005, 0x0009, 0x000A and 0x0120, and a read that falls outside its window;
* the SPI length error, a spoiled link frame flag, one write port of `ram_tdp` and the realign toggle in `sorter_top.v`.

The same data counts 4,639 of 4,825 branch points hit (96.1 %). We counted this by hand from the lcov file and the target does not check it.

The report was seen to fail on two bad inputs. On the data of `upset_list_single` alone (91.0 % of the same 2,914 lines) with the target raised to 95 % it printed `FAIL line coverage: 91.0 % of 2914 lines hit, target 95 %`, and on an lcov file holding no RTL line it printed `FAIL line coverage: no line of the RTL was measured`. An earlier form of the report, which failed every file without line points, failed on the four files above, so the check now looks for procedural code in such a file.

## Netlist smoke case

We ran `make -f flow/release.mk BUILD=build/top release-netlist` in the export. The netlist is `synth_ecp5 -top sorter_top -nowidelut`, the script of the full-design synthesis, written out with `write_verilog -noattr`. Synthesis took 340 s. The netlist used was made by the same script run by hand with a `stat` command added, and then copied into the build folder.

| Cells in the netlist | Count |
|---|---|
| `LUT4` | 46,930 |
| `TRELLIS_FF` | 59,746 |
| `CCU2C` | 6,705 |
| `TRELLIS_DPR16X4` | 376 |
| `DP16KD` | 150 |
| `MULT18X18D` | 80 |
| all cells | 115,432 |

It is simulated with Yosys' `cells_sim.v` for the ECP5 (LUT, flip-flop, carry, distributed RAM and I/O cells), our models of the clock and DDR primitives in `sim/`, and behavioural models of `DP16KD` and `MULT18X18D` (`tb/release/netlist_cells.v`). Yosys' own `DP16KD` model has no behaviour, and `MULT18X18D` is only a black box there. The `DP16KD` model covers the four modes that the netlist holds (18 bits both ports with read-before-write, 18 bits with an output register on port B, 36 bits with and without output registers) and ends the run on any other mode, an output reset, a chip select or a port B write. The Verilator build took 35 min 20 s with two jobs, 1,824 s of it in the C++ compiler, and needed 4.6 GB.

The smoke case is `readout_random`, which uses only the pins: 40 events, accepts at 20 %, the readout registers written and read back, and MDIO frames. It passed in 132 s, against 46 s for the same case on the coverage bench.

```
PASS readout_random (132 s): 40 events compared, 0 wrong, latency 2708.233-2708.383 ns
PASS readout_random_packet_flipped (167 s): corrupted packet byte caught
2 passed, 0 failed
```

Its log has the same lines as that of the RTL run on the coverage bench, apart from the order of the three divider messages and the count of evaluations (4,191,945 against 4,196,809 for the same 1,029.4 µs): ready at 337,100 ns, READ_POINT 009c013d, 10 accepted events in 20 packets with every byte equal, one accept withheld for busy, PACKETS_SENT 20 and ACCEPTS 10. The run with one decoded packet byte inverted failed on the FCS and on exactly that byte, as it must. We also ran `edge_aligned_links` on the netlist binary by hand, outside the target, and it passed with the RTL's latency of 2,706.883 ns.

These checks of the bench do not apply to the netlist:

* The bench zeroes every RAM through VPI before a case. The netlist has no RAM under its RTL name, so it is linked with `tb/release/netlist_upset.cpp`, which makes that zeroing a no-op and fails any upset. The netlist's block and distributed RAMs start at their INITVAL of zero instead.
* No upset, TMR or counter-quiet case can run, since they reach RAMs and registers by name.
* The RTL's assertions (the `ERROR` lines) are not in the netlist, so the runner's assertion check sees none.
* Every `TRELLIS_FF` starts at its set or reset value in Yosys' model, so the random power-up state of `+verilator+rand+reset+2` reaches only the few variables without one.
* The simulation has no delays, so it shows the function of the netlist and nothing of its timing.

## Later runs on a7cdd6c and 933d9d4

Other engineers committed RTL and testbench changes during the first run, so we ran both targets again, unchanged, on an export of `a7cdd6c`, with one job for the cases. That commit holds the release files above and nine more short cases. The coverage target alone ran once more on an export of `933d9d4`, with three jobs, since its netlist build would not have finished in the time. On both commits the three known misses also ran alone before the full runs and failed exactly as listed, on the coverage bench at `a7cdd6c` and on the `top-test` bench at `933d9d4`.

| | `c0c038b` | `a7cdd6c` | `933d9d4` |
|---|---|---|---|
| short cases | 55 | 64 | 75 |
| runner | 53 passed, 0 failed | 61 passed, 1 failed | 71 passed, 2 failed |
| known misses | 3, as listed | 3, as listed | 3, as listed |
| RTL lines with line points | 2,914 | 2,984 | 2,996 |
| lines hit | 2,825 (96.9 %) | 2,896 (97.1 %) | 2,909 (97.1 %) |
| coverage run | 32 min 37 s, one job | 38 min 45 s, one job | 22 min 14 s with the build, three jobs |
| `release-coverage` | passed | failed, on the failed case | failed, on the failed cases |
| netlist synthesis | 340 s | 387 s | not run |
| netlist build, two jobs | 35 min 20 s | 38 min 10 s | not run |
| `readout_random` on the netlist | passed, 132 s | passed, 138 s | not run |
| packet byte inverted on the netlist | caught | caught | not run |

The failed cases are new cases of other engineers, on the coverage bench:

```
a7cdd6c: FAIL marker_alternating (33 s): 1 errors, first: startup: not ready by 1011 us, STATUS 000000ff, LINK_ALIGNED ffffffff
933d9d4: FAIL realign_late_clock_kept (60 s): 9 errors, first: STATUS bit 8 clear at 421.0 us, in 2 of 65 reads from 366.6 us (right clock return)
933d9d4: FAIL realign_late_reset_kept (51 s): 6 errors, first: READ_POINT 0005013a at 389.9 us, 00050152 at 366.6 us (right reset)
```

`marker_alternating` passed at `933d9d4` on the `top-test` bench (9 s). We traced none of them. Each time the coverage figure itself passed, for example `PASS line coverage: 97.1 % of 2996 lines hit, target 90 %` at `933d9d4`, and every case wrote its data file. Per file, the changed RTL added lines that are all hit (`cdc.v` 114, `event_control.v` 99 and then 110, `readout_column.v` 94 and then 95, `readout_slots.v` 339 and `readout_registers.v` 60), `register_file.v` went to 179 of 192 (93.2 %), and at `933d9d4` the realign toggle of `sorter_top.v` is hit (12 of 12). Every other file has the figure of the first run, so the 87 lines never hit at `933d9d4` are the 43 function lines, the five assertion lines and 39 of the paths listed above. Verilator's own summary of the `a7cdd6c` data, `Total coverage (3020/3205) 94.00%`, counts coverage points rather than lines and includes the primitive models and the coverage module. The netlist log of `readout_random` at `a7cdd6c` again has the same lines as the RTL run, apart from the order of the divider messages and the count of evaluations.

## Not run

* The other pin-only short cases on the netlist.
* The coverage of the unit benches, which is not merged into this figure.
* Both checks from a fresh clone, and `make test` on the runner change. Each run was on a `git archive` export.
* The `top-test` bench at `a7cdd6c`, where the known misses were checked on the coverage bench only, which runs the same cases with the same seeds.
* The netlist smoke case at `933d9d4`.
