# Notes on the routed checks and the clock presence monitor

## Where the routed delays are

The JSON that nextpnr-ecp5 0.11.1 writes with `--write` holds every net's
routing as a `ROUTING` attribute (wire, pip and strength triples) and every
cell's `NEXTPNR_BEL`, but no delays. We found this on a two-clock probe placed
and routed in the build folder. The delays are in the `--report` JSON, in its
`detailed_net_timings` section, which is only written with
`--detailed-timing-report`. Each entry names a net, its driver and the clock
event of its first launch, and lists every timed sink with its own capture
event and a `[min, max]` delay.

That delay is nextpnr's arrival time at the sink from the launching clock
edge: clock-to-output, any logic and the routing, without clock insertion
delay. We use it as the routed delay of a crossing. It is slightly pessimistic
against the wire alone and it is the usual datapath-only figure for an
asynchronous crossing. The bounds are therefore in nextpnr's delay model at
its one corner.

Reloading a routed JSON into nextpnr to time it again does not work in
0.11.1, because the router re-routes the globals and fails. So
`flow/check_cdc.py` reads two files of one run:

* the routed JSON, for the netlist walk, the clocks, the attributes and the
  proof that each crossing net is routed,
* the report, by default `report.json` beside the routed JSON, for the delays
  and the clock constraints.

The check refuses a report whose critical-path cell locations differ from the
`NEXTPNR_BEL` of those cells in the routed JSON, so a report of another run
cannot be paired with the netlist by mistake. The full-design flow must add
`--write <dir>/routed.json --detailed-timing-report` to its nextpnr call.

## Decisions in the check

* **Synchronizer convention.** A load that crosses must be a flip-flop whose
  output net carries `async_reg`, fed straight from exactly one register (or
  pin) of the other domain, and whose output feeds only flip-flops of its own
  domain that also carry `async_reg`. `rtl/cdc.v` and the startup logic of
  `clock_core` follow this. The attribute survives Yosys and nextpnr on the
  net, while register names do not (a merged flop can keep another name), so
  the attribute is the mark and names are not.
* **FIFO entries.** A register FIFO's entries cross through the read
  multiplexer, which is logic. A crossing whose sending registers are all
  named `storage` is taken as FIFO entries, bounded by the destination period
  as the crossing table asks. Every other crossing through logic fails.
* **Gray buses.** A synchronized bit whose sending register has `gray` or
  `pointer` in its name is bounded by the shorter of the two periods, which
  gives the table's 10 ns for link to alg and 8 ns into `clk_eth`. Every other
  synchronized bit is bounded by the destination period.
* **Block RAM ports.** A `DP16KD` pin belongs to port A or B by its name,
  except in the pseudo dual-port mode that a 36-bit port selects (the
  512x36 FIFOs and map banks). There port A writes the whole word on `CLKA`,
  `DIB0` to `DIB17` included, and port B reads it on `CLKB`, `DOA0` to
  `DOA17` included, as Yosys maps `PDPW16KD` and as nextpnr times it. The
  check takes `DO*`, `ADB*`, `CEB`, `OCEB`, `RSTB` and `CSB*` as the read port
  in that mode and every other pin as the write port.
* **Words inside a block RAM.** A RAM written on one clock and read on another
  carries its words across inside the block, where there is no routed path.
  Each such RAM is listed once per direction as a `ram word` crossing without
  a bound. Whether the pointers or the bank swap guard the word is left to
  simulation.
* **Triplicated registers.** Each copy must pass its own synchronizer and
  the receiving domain votes. The copies are found by their `copy_a`,
  `copy_b` and `copy_c` names. The check refuses
  * a vote of the copies of one register bit in front of a synchronizer
    (`vote in front`), and logic on voted state in front of one
    (`voted logic in front`),
  * a register whose copies do not each have the same number of synchronized
    bits (`copy missing`),
  * a synchronized copy that reaches a clocked input which the same bit of
    the other two copies does not reach, which means it is used without a
    vote (`not voted`).

  The flops of a copy keep no bit number in their names, so the bits of the
  three copies are paired by the set of clocked inputs that each reaches.
  A majority of three copies reaches the same inputs from each of them.
* **Resets.** An asynchronous set or reset pin (a `TRELLIS_FF` with
  `SRMODE=ASYNC`, or the LSR of an IOLOGIC, whose DDR cells reset
  asynchronously) is listed as an asynchronous reset and not bounded, as the
  table allows. nextpnr does not time these pins, so most show "not timed".
* **Pins.** Every input pin is its own asynchronous domain and must enter
  through a synchronizer, except where an IOLOGIC captures its own pad.
* **PLL lock.** nextpnr gives no delay for a load of a PLL `LOCK` output. Such
  a crossing fails unless its pair is named with `--untimed`, which checks its
  structure only and counts it as waived in the summary. A lock output that
  enters its own two-flop synchronizer is listed as `pll status`. The table's
  "under 20 ns" for the PLLs cannot be checked with this nextpnr, and the
  whole-design targets waive exactly the two lock outputs into `clk_hk`.
* **Options.** `--bound FROM:TO=NS` replaces the bound of a pair. The flow
  must give `--bound clk_alg:clk_fast=3.333` for the parity flag, and the
  clock paths that the table includes there are not in nextpnr's figure.
  `--pair` lists the expected pairs, so that an unlisted crossing or a
  listed pair without crossings fails.
* **Exit status.** 0 when every crossing passes, 1 when a crossing breaks a
  rule or a bound, 2 when an input cannot be used (unreadable or truncated
  JSON, no routing, no `detailed_net_timings`, an unknown cell type, a
  combinational loop, a report of another run). The summary counts the
  failures by kind.
* **Whole design.** `make pnr` and `make pnr-diagnostic` run the check on
  their routed netlist with `--bound clk_alg:clk_fast=3.333` and the two PLL
  lock pairs as `--untimed`, and write the listing to `cdc.log` beside it.
  They give no `--pair` list yet, so a crossing between two clocks that the
  plan does not pair is listed but not refused.

## What the check found in existing RTL

These runs were made in the build folder and are not committed.

* `link_fifo` fails on every pointer bit, 30 crossings (seed 1, 100 and
  75 MHz). Each pointer is the vote of a `tmr_reg`, so a voter LUT lies
  between the domains, and `link_fifo_sync` has no `async_reg`. The crossing
  rule asks for the three copies to be synchronized separately. The fix is to
  feed `meta_a`, `meta_b` and `meta_c` from the three copies and mark the
  synchronizer flops `async_reg`.
* The committed `clock_core` let `ref_pll_locked` reach the enable of
  `marker_phase` through logic, which the check reports as an unsynchronized
  crossing into `clk_fast`. The working tree now resets `marker_phase` with
  the rest.
* The skeleton's own housekeeping and SPI synchronizers carry no
  `async_reg`, so 96 of its 123 crossings fail. That top level is a
  placeholder.
* By reading only (not run), `event_control` builds its marker and link
  alignment synchronizers from `tmr_reg`. The first flop's copies then meet a
  voter before the second stage and carry no `async_reg`, so the check will
  fail them.
* Yosys merges flops that sample the same net on the same clock. The monitor
  and the skeleton both synchronized the ULC PLL lock to `clk_hk`, and only one
  crossing remained. Which name and attribute survive the merge is not under
  our control.

## Hold analysis

nextpnr-ecp5 0.11.1 does analyse hold. Its timing analyser computes a
min-delay slack at every clocked input, with clock skew and, between two
clocks that it finds driven from one source through logic, a clock-to-clock
delay. It prints `N Hold/min time violations` and each of the ten worst paths
only when N is above zero, as an error, or as a warning under
`--timing-allow-fail`. Nothing about hold goes into the `--report` JSON. A
clean log therefore has no hold line at all, and `flow/check_timing.py` reads
the log for it:

* The log is `--log`, or by default the report's name with `report` changed to
  `pnr` and `.json` to `.log`, else `pnr.log` beside the report.
* The part after the last `Routing complete` (or router time line) is the
  routed analysis. It must run to `Program finished normally` and hold the
  clock results, and its `Max frequency for clock` figures must equal the
  report's, so that a log of another run is refused.
* Every line of the hold section must parse. The count must match the paths
  listed, up to nextpnr's ten.
* Each expected clock gets a hold line: a pass when the routed analysis has
  no violation, a fail with the count and worst slack of the listed paths
  that end on it, and a fail marked "not known" when more than ten exist and
  none of the listed ones ends on it.
* A related-clock line `Max frequency for A -> B` that says FAIL fails too.
* Exit status 2 is an input it cannot use.

`make -f flow/full.mk hold` runs the probe in `tests/cases/hold/` on the
85k device and checks the outcomes below. CI runs it with the other
whole-design checks.

| Probe | What nextpnr reports | `check_timing.py` |
|---|---|---|
| `PATH=0`, no path between the clocks | no hold line | pass, both clocks "no min-delay violation" |
| `PATH=1`, `late_clk` to the pad clock | 1 violation, slack −4.29 ns (clock-to-clock −1.87 ns, skew −3.13 ns) | exit 1, hold FAIL on `clk$TRELLIS_IO_IN`, and the related pair FAIL at −534 MHz |
| `PATH=1` without `--timing-allow-fail` | `ERROR: Hold/min time violation`, exit status 1 | not reached |
| `PATH=0` log cut after routing | | exit 2, "ends before" |
| `PATH=1` log with a foreign line in the hold section | | exit 2, "unparsed line" |

Run 18 (`6c35d91`, `diag1`) has no hold line after routing, so every one of
its nine clocks shows "no min-delay violation" in nextpnr's model.

Hold is a weak point of this nextpnr all the same, and we list it as such:

* On the probe the sign of the clock terms is the reverse of what the
  circuit does. `late_clk` is the pad clock through nine LUTs, so on the
  `PATH=1` path the launch edge comes about 5 ns after the capture edge and the
  data cannot race the capture. nextpnr subtracts those 5 ns and reports a
  violation. On the opposite path (`PATH=2`, by hand in `build/hold/path2`)
  the capture edge comes 4.61 ns after the launch and the data arrives after
  1.07 ns, a real race. nextpnr adds the 4.61 ns as setup delay, reports no
  hold violation, and the check passes. The check reads nextpnr's verdict and
  cannot do better than it.
* Clocks from one PLL (`clk_alg`, `clk_fast`) are not related in nextpnr's
  sense, because the trace from a clock back to its source stops at the PLL
  output. The parity flag between them therefore has no hold check at all,
  only the routed-delay bound of the crossing check.
* Within one global clock the skew is small and we did not test its sign.
* The figures are at nextpnr's one corner for speed grade 7.

## Run 18 through the check

`python3 flow/check_cdc.py` on the routed netlist of run 18 (`6c35d91`,
`build/full/diag1`) with the whole-design options above. It took 10 s at a load near 3 and 53 s at a load near 40, with 0.8 GB.
Before the changes the check failed 1,124 of 2,728 crossings. Afterwards:

```
check_cdc: 2024 crossings in 28 clock pairs, 354 failures, 2 delays waived as not timed, 64 block RAM words not bounded
check_cdc: 64 triplicated registers (384 bits) cross copy by copy, 64 of them into a vote
check_cdc: failures by kind: logic in front 3, vote in front 197, voted logic in front 154
```

The 768 failures on the link FIFOs were the check reading the pseudo
dual-port pins by name. They are gone, and the 32 link FIFOs and 32
coefficient RAMs are now listed as 64 RAM word crossings. The FIFO pointers
already cross copy by copy, and all 64 pointers (384 bits) pass the vote
rule. The faults that remain are in the design of that commit:

| Count | Kind | Where |
|---|---|---|
| 197 | vote in front | `registers` staged set, target, pending and bank bits into `lane_config` (161) and into each side's `selection_sync` (36) |
| 129 | voted logic in front | each receiver's `aligned` flag, decoded from its voted `control_reg`, into `aligned_chain`, `aligned_crossing`, `status_crossing` and `status_sync` |
| 24 | voted logic in front | `read_margin_register` into `margin_sync`, a `tmr_reg` used as a synchronizer, whose copies reload through the vote |
| 1 | voted logic in front | event control's `state_register` into the monitor's `status_sync` |
| 3 | logic in front | the event marker pin into the three copies of `marker_chain` through their reload LUT, no `async_reg` |
| 2 | waived | the two PLL lock outputs into `status_crossing`, not timed by nextpnr |

Every crossing that passes is under its bound. The least margin is on the
`clk_alg` parity flag into `clk_fast`, 1.08 ns against 3.33 ns, then the
event marker pin into `clk_fast`, 3.11 ns against 6.67 ns. Every other
bounded crossing has at least 7 ns to spare.

Run 19 (`6c35d91`, `build/full/diag2`, seed 2, the same netlist) gives the
same three summary lines, and `flow/check_timing.py` finds no hold line in
its log either.

The export of `bc57f79` (`build/full/diag1`, seed 1), which registers each
link's aligned flag in its own clock, routed after this change. The same
command gives:

```
check_cdc: 2024 crossings in 28 clock pairs, 322 failures, 2 delays waived as not timed, 64 block RAM words not bounded
check_cdc: 64 triplicated registers (384 bits) cross copy by copy, 64 of them into a vote
check_cdc: failures by kind: logic in front 100, vote in front 197, voted logic in front 25
```

| Count | Kind | Where |
|---|---|---|
| 197 | vote in front | as in run 18 |
| 96 | logic in front | the registered `aligned_flag` of every link into the three copies of event control's `aligned_chain`, a `tmr_reg` whose copies reload through the vote |
| 1 | logic in front | the 32 `aligned_flag` bits combined into one bit of `status_crossing` |
| 3 | logic in front | the event marker into `marker_chain`, as in run 18 |
| 24 | voted logic in front | `read_margin_register` into `margin_sync`, as in run 18 |
| 1 | voted logic in front | `state_register` into the monitor's `status_sync`, as in run 18 |
| 2 | waived | the PLL lock outputs |

The 31 aligned flags into the register file's `aligned_crossing` and into the
monitor now pass. The copy-by-copy synchronizers of the working tree
(`sync_copies`) are not in this export. Its routed log has no hold line, and
its least crossing margin is again the parity flag, 1.43 ns against 3.33 ns.
The seed 2 run of that export stopped in the TMR repair script and was not
checked.

The plan's crossing table still describes register FIFOs whose entry
registers are bounded by 13.3 ns. The FIFOs are block RAMs since run 1, so
that bound has no path to apply to, and the table needs a line for the RAM
words and for the coefficient RAMs between `clk_link` and `clk_hk`.

## Clock presence monitor

The link monitors run their toggle dividers on the forwarded clock pins, not
on `clk_link_l/r`. A missing link clock holds `link_restart`, which holds that
side's `CLKDIVF` in reset and stops `clk_link`, so a monitor on `clk_link`
would never see the clock return. This costs two more global clocks, nine of
16 in the trial below. The reference divider is one flop on `ref_clk`, which
nextpnr left on fabric routing there, and ten globals are used if it is
promoted.

Each monitored clock is divided so that its toggle holds every level for at
least four `clk_hk` cycles, which keeps it from aliasing against the 50 MHz
sample.

| Clock | Divider | Level | Toggle seen every |
|---|---|---|---|
| `ref_clk`, 10 MHz | 2 | 100 ns | 5 cycles |
| `link_left_clk`, `link_right_clk`, 200 MHz | 32 | 80 ns | 4 cycles |

A clock is missing after 64 `clk_hk` cycles (1.28 µs) without a toggle. That
is at least 12 times the nominal interval, so a forwarded clock at a quarter
of its rate stays present. The worst time from a stop to busy is up to
60 ns in the synchronizer, the 1.28 µs window and one cycle for the busy
register, about 1.38 µs against the plan's 2 µs and the 10 µs limit. A clock is present again after
500 cycles (10 µs) of toggles with no gap of a full window, which matches the
10 µs assumed in the recovery budget.

After a `clk_hk` reset every clock counts as missing, so power-up and a
returning clock take the same path and the link restarts are held until the
forwarded clocks have qualified. `link_restart_l/r` are the inverse of the
present bits.

Busy is the registered OR of a missing clock, either PLL unlocked, the
`clk_alg` phase not aligned, the read point not valid and any link not
aligned. The monitor synchronizes those 36 inputs itself. If their senders
drive them from a `tmr_reg` vote, the crossing check will fail them like the
FIFO pointers. We suggest that each sender registers the voted level once
more before it leaves its domain.

The watchdog state and busy are in `tmr_reg`. The dividers and synchronizer
flops are not triplicated. A single upset there gives at most one false
toggle, which delays a loss by one window (2.7 µs worst) or, in a divider,
stretches one level to twice its length (160 ns), far inside the window.

## Runs

| Run | Result |
|---|---|
| `make -f flow/cdc.mk cdc-selftest` | good FIFO passes with 21 crossings, the block RAM FIFO with 22 and its RAM word, the triplicated register with a synchronizer per copy passes, and every bad case fails with its own message |
| skewed Gray case, seed 1, 150 and 125 MHz | `write_gray[2]` routed at 10.5 ns against 6.67 ns, the other bits 0.9 to 1.5 ns |
| `make -f flow/cdc.mk monitor-test`, Icarus and Verilator | 107 checks pass, worst busy 1,375 ns, qualification 10,080 to 10,160 ns |
| skeleton with the monitor, seed 1 | places and routes, all clocks met, the three presence crossings at 1.05 to 2.26 ns against 20 ns |

Each monitor check is seen failing once. Four come from a monitor built with a
wrong figure (window 150 or 8 cycles, qualification 100 or 1,000 cycles), and
the other eight from inverting the check's expectation.

## Not done or not checked

* The monitor is not wired into the top level, and the 1 ms realignment is
  left to the top-level test.
* Busy has no input for the readout free-slot level, because the readout is
  not built.
* The check does not prove that a FIFO's pointers guard its entries or its
  RAM words, nor the filter of `sync_stable`. Those stay with simulation.
* The vote rule pairs copies by the inputs they reach. Two bits of one
  register that reach exactly the same inputs could pair across bits
  unnoticed, and a majority built from copies of different bits would pass.
* The copies are recognized by name only. A triplicated register whose copies
  are not called `copy_a`, `copy_b` and `copy_c` is checked as three single
  registers.
* A handshake whose data bus is read through logic after the request
  synchronizer (the `handed` word of `sum_sync` in the working tree) has no
  rule yet and fails as logic in front.
* The PLL lock crossings are waived, not timed, because nextpnr reports no
  delay for them. The PLL test of `--untimed` is only on run 18, no case in
  the self-test has a PLL.
* A registered multiplier or an unknown primitive stops the check with exit
  status 2 rather than being analysed.
* The budget notes quote 2 µs for the watchdog and 10 µs for qualification.
  The measured figures above belong there.
