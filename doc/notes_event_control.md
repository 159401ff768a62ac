# Event control notes

Event control now measures the read point again beside normal reading whenever R is already valid. These notes record what we chose where the specification was silent, and the limits we know of. The rule itself is in the specification (Algorithm timeline, Re-measurement).

## Background measurement

- A restart in RUN, or during a background measurement, sets a triplicated `background` bit beside the state. SETTLE, CAPTURE and EVALUATE then run as before, but nothing is drained, SETTLE does not wait for the reader, the scan and the history to go quiet, and `read_point_valid` stays set. A restart in any other state, a marker jump and a `clk_alg` reset take the full sequence as before.
- A restart in the cycle of a read no longer cancels that read in RUN. It still does in PRIME, where the full sequence is not finished.
- A result within one cycle of R is retained. Only the included links and the reference link are loaded. The read point register, the targets and the event number offset are untouched, so the output does not move at all. We left the offset alone because the frames' numbers do not change when a side realigns, and a corrupted number on the new reference link at that one read would otherwise shift every later frame number until the majority check caught it.
- A result that moves R is not installed straight away. The measurement drops to the full sequence, which measures again from drained FIFOs. We chose this over a direct installation because a move shifts the scan and frame targets of events already in flight and because the background capture cannot always see a head's true arrival (next section). The full sequence is the path the benches already covered, and it still holds R when its own result lands within one cycle.

## Arrivals hidden by the reads

While R is read, a FIFO shows the next head only after the reader has taken the previous trailer at t = 126, so an early head shows at R + 127. We first let hidden links count at R + 127. The map bench then included links 7 and 25 of the `readpoint` case, which the full measurement excludes, and a side that returned 28 cycles early stayed out of step for good.

- Arrivals from R + 1 to R + 127 are treated as overlapped. An overlapped link that stayed aligned since the last completed measurement (the triplicated `steady` mask) keeps its included bit.
- Only an overlapped winner makes the result unsure, and it goes to the full sequence even when it is within one cycle.
- An aligned overlapped link that is not steady, because it realigned since the last measurement or failed a trial since, is included on trial when R is retained, wherever it lies in the band. The triplicated `trial` mask holds these links until the next `status_valid`. Every trial link is included for that word, so its bit is its own slip, wrong number, underflow, incomplete frame or CRC error, never the reader's `~included` term. A set bit clears both its included and its `steady` bit, so the next measurement tries it again (next section). A link that is not aligned is never on trial. `selection_register` takes the trial's result as a third load, after an installation and a retain.
- A link without a fresh arrival counts as overlapped. A slipped link keeps a head that shows from t = 110 on. When that head shows in the period before CAPTURE, it stays at the output until R, so CAPTURE sees no edge, and for R from 23 up the next head shows only at R + 127, after CAPTURE. The arrival register then still holds a value from an earlier capture, often in the band. The band's shift at stage 1 takes the candidate's eligible bit, so this needs no mask of its own. An unaligned link also counts as overlapped, and is neither kept nor tried, since it is not steady and not aligned.
- The top-level cases `slip_realign` and `slip_realign_dead_link` put R at 25 with the right heads hidden and move one right link's bit stream two bits later. The link is flagged while it realigns, its first measurement after the return does not see its head, and the bench reads its LINK_STATUS bit clear 10 µs (five events) after it is aligned again, with R and every frame kept. In the second case link 23 is dead from power-up and stays flagged.
- The band and the reload of `steady` cost 16 more triplicated target bits and 32 triplicated mask bits, and the trial 32 more.

Before the trial, an overlapped realigned link made the result unsure. With heads spread by more than about 24 cycles (the accepted spread is 35 at the reset margin), every realignment of the early side then took the full sequence and lost four to six events, even when R came out the same. The top-level case `head_spread_clock_drop_left` spreads the heads over 420 ns (31.5 cycles), so the return of its left clock is such a realignment. We ran it and `head_spread_clock_drop_right` on a top build of the working tree with event control and link reader of 794323b and of 6a67f63. Both cases pass with either, but the bench's notes differ in the same way for both sides.

| Seen by the bench after the return | 794323b | 6a67f63 |
|---|---|---|
| first ready, READ_POINT | 884,253 ns, 0x50059 (bit 8 clear) | 884,253 ns, 0x50159 |
| read point installed again | yes, ready again at 896,353 ns, 0x50159 | no |
| first correct object frame after the return | event 442, 322.1 us | event 437, 312.1 us |
| READOUT_ORPHANS | up by 8 | unchanged |

## Retrial of excluded links

A link that fails its trial and stays aligned makes no alignment change, so event control starts the next measurement itself.

- `retry_register` holds a count of ticks (3 bits) and the `retry` pulse, triplicated. It counts while the state is RUN and any aligned link is not steady (`aligned_sync & ~steady`), and clears otherwise. At the eighth tick `retry` is set for one cycle and joins the restart terms, so the measurement runs in the background like one started by an alignment change or CONTROL bit 5.
- A retrial that finds the links as before keeps R. The reads, the frames, the offset and STATUS bit 8 are untouched, and only the included links and the reference link are loaded. A result that moves R or is unsure is treated as for any other measurement.
- The count runs only in RUN, so a retrial never restarts a measurement under way, and any other restart still wins. An unaligned link is not counted, so a dead link starts nothing.
- A link that fails every trial (out of step, or with wrong numbers for good) gives a background measurement about every ten periods for as long as it stays aligned. We chose the gap of eight ticks to keep such a link to about one included status word in ten. A shorter gap would bring a link back sooner but include a bad link more often.
- From a failed trial word, the eighth tick, one period of SETTLE at most, CAPTURE and EVALUATE put the next trial word 10 or 11 periods later. A link whose frames come right is therefore included again within 12 periods of its first good frame.
- A result that is set aside loads nothing and leaves `steady` as it was, so a link that realigned while an included link is still away keeps the count running. Those retrials are set aside as well and change nothing until the missing link returns.

The map bench's `remeasure_stray` case lets link 20's numbers come right just after a retrial has excluded it again. It is included again 9 scans later, with R kept and no event skipped. The planted `remeasure_stray_noretry` holds `retry` low and fails there.

At the top level, on 8d5eb76, `restart_left_status` and `restart_right_status` read LINK_STATUS clear 16.2 µs after the returning side's numbers are right again, with R kept, and `slip_realign_crc`, whose link 16 carries CRC errors for eight events after its return, reads it clear 34.2 µs after the link is aligned again. With the event control of b443ce1 all three fail, as the returning links are still flagged 17 events after their numbers are right and 75 events after link 16 is aligned again.

Event control alone (`synth_ecp5 -nowidelut`) grows from 1,869 to 1,917 LUT4 and from 1,774 to 1,786 flip-flops, and `CCU2C` go from 367 to 365. The new logic is the 32-bit reduction of `aligned_sync & ~steady` and the three copies of the count.

## Slipped links that arrive early

The reader used to empty a slipped FIFO up to t = 126, heads included. A link whose heads show before t = 126 (more than about 24 cycles before R) then lost its head in every period and could come back into step only through the full sequence's PRIME, so a realigned early side would have failed every trial. The reader now keeps a head that shows from t = 110 (`PARK_STEP`, 150 − FIFO_SPAN) on. The hunting link stops popping there and is read in step at the next R. A head that shows before t = 110 is still emptied, so a link too late or too early for the window goes on slipping as before. The decode is one more bit of the triplicated `sequence_register` (23 bits).

## Setting aside an earlier result

While a side is away, the latest arrival among the remaining links can be earlier than the one R was measured with. Moving R then and again when the side returns would change the latency twice and lose events twice. A background result that is more than one cycle earlier is therefore set aside while any included link is unaligned, and nothing is loaded. A result within one cycle that comes while a side is away loads the smaller included set, so a later earlier result is set aside only if a link of that smaller set is away. The returning link restarts the measurement. We judge earlier and later circularly, with a difference of 75 cycles counted as later. The window is far smaller, so that case cannot arise from real arrivals.

An unsure result is set aside in the same way while an included link is unaligned, and only then. When the side with the latest heads leaves and the other side's heads come more than about 23 cycles before R, those heads are hidden and the winner lies in the band, although the real result is earlier. Before this rule the full sequence then drained, measured the true early arrivals and moved R, and the side's return moved R back, so that four events were lost each time. The map bench's `remeasure_late` case shows this on 6a67f63 (R from 81 to 55 and to 82, two full sequences and eight events without a scan) and keeps R with no event lost now. A winner in the band that is really a link out of step is left to the link status words, which mark it bad at every read until the next measurement after the return. The rule is one term of `point_retained` and adds no register.

While a result is set aside, the remaining heads wait longer than M + 1 cycles before R. The map bench therefore checks the upper margin bound only while every link of the last measurement is aligned, and the lower bound always.

## Event numbers

The event counter steps at every tick of R, whether the event is read or not, so the events that a move of R skips still take their numbers. The tick follows the targets, which change at LOAD, so the period of a move holds two ticks when R moves later across the LOAD phase and none when it moves earlier across it. Each step is therefore the gap since the previous tick in periods, rounded (0 up to 75 cycles, 1 up to 224, 2 above). In steady running the gap is 150 and the step is one. A move of up to 74 cycles either way keeps the count on the event actually read, whether or not the move crosses phase 0. A move of exactly 75 cycles is ambiguous. Before the first tick after a reset the gap saturates at 511 and that tick steps once. The gap and the step are one triplicated register of 11 bits.

The count steps in the cycle before `read_start`, so the registered expected number holds the new count from t = 1, when the heads are checked. The sum has two operands, where it had a third carry-in before.

The offset is pending from a `clk_alg` reset and from a marker jump, and is taken at the first head check whose reference link has its head. A majority of wrong heads makes it pending again. A move of R no longer makes it pending, because the count already stands on the event read. At the first read after a move, the frame header, the decision to the readout and the head check of the links all use the count and the held offset, whatever the reference link holds then.

The readout sides number their events from `readout_numbering`, which event control forms beside the offset. It carries the expected number while the offset is kept. While the offset waits after a majority of wrong heads, it carries the reference link's number from the read that found them, captured in a triplicated register with its known flag, and the next head check clears the flag. After a reset or a marker jump it is not known until the offset is taken. The wait flag is held one cycle longer than `offset_pending`, since the expected number takes the new offset a cycle after the flag falls. The register adds 18 triplicated flip-flops.

The targets follow R one cycle late and the matches one cycle after them. A TARGET state between LOAD and ALIGN covers both, so ALIGN ends on the first tick of the new R and PRIME empties every FIFO to its head for a full period. Without it, an old tick in the LOAD cycle (R at 44) ended ALIGN at once and PRIME after two cycles.

## Marker crossing

`marker_crossing` (in the same file as event control) samples the marker pin on `clk_fast` and takes it into `clk_alg` from that sample. `sorter_top` places it between the pin and the marker input of `map_core`.

The reference PLL runs its VCO at 600 MHz. CLKOP (divider 4, CPHASE 3) feeds `eclk_out`, and `clk_alg` is `eclk_out` divided by two in CLKDIVF, so every `clk_alg` edge is a CLKOP edge. `clk_fast` is CLKOS (divider 4, CPHASE 5), two VCO cycles or 3.33 ns later. A `clk_fast` edge therefore lies 3.33 ns after every `clk_alg` edge and 3.33 ns before the next one.

- The `clk_alg` phase check records at each marker edge whether the `clk_alg` flag changed between the last two `clk_fast` samples before it (`marker_phase`). `ALIGN_TARGET` = 1 leaves a `clk_alg` edge 3.33 ns before F0, the first `clk_fast` edge after the marker edge.
- The marker changes at least 1 ns from every `clk_fast` edge, so F0 is the same edge for every marker inside that window, which is 4.67 ns wide (from 5.67 ns to 1 ns before F0).
- Each of the three copies takes the pin into two `async_reg` flops on `clk_fast` at F0 and F1 and into `copy_a`, `copy_b` or `copy_c` at F2 = F0 + 13.33 ns, which is again 3.33 ns after a `clk_alg` edge. `sync_copies` takes every copy on `clk_alg` 10 ns later, less the skew between the two clock trees, and votes after its second flop.
- The hold margin at the `clk_alg` edge before F2 is 3.33 ns plus the path. So the crossing holds while the `clk_alg` tree lags the `clk_fast` tree by less than 3.33 ns plus the path, and leads it by less than 10 ns less the path and the setup time. The phase check already needs the lag under 3.33 ns less the path of its flag. nextpnr compares neither, and the routed crossing check bounds only the path.
- The marker is high for 100 ns, 15 `clk_fast` cycles, so its fall reaches the copies 3.33 ns before a `clk_alg` edge. Only the rise sets the phase, and the two `clk_alg` flops of each copy settle a late fall.

A marker edge reaches `clk_alg` 3 cycles after the `clk_alg` edge 3.33 ns before F0, and `event_control` adds its own two-flop synchronizer. The cycle does not depend on where the marker lies in its window. In the primitive models the `clk_alg` edge falls on the reference edge, and a marker at 0.2 ns before it in one event and 0.2 ns after it in the next reaches phase 149 every time. Taken from the pin on `clk_alg`, the same marker moved a cycle every event and restarted the measurement.

`event_control` keeps a synchronizer on its marker input, so it also takes the pin, as in `tb_map_core`, which drives the marker on `clk_alg`.

## Area and timing of the event number and marker changes

Event control alone (`synth_ecp5 -nowidelut`) grows from 1,687 to 1,719 LUT4, 352 to 365 `CCU2C` and 1,642 to 1,675 flip-flops, the gap and step register being 33 of them. `marker_crossing` takes 15 flip-flops and one LUT4. `make -f flow/map.mk map-ooc` with event control of 86034da routes `clk_alg` at 103.32, 104.66 and 103.49 MHz on seeds 1 to 3 (target 100 MHz). The worst path of seed 1 runs from a map block to the scan reader, and those of seeds 2 and 3 into the overlap band of the evaluation, which this change did not touch. The link FIFO in that run was the working tree's, with changes of its own not yet committed.

## Area and timing of the trial

Event control alone (`synth_ecp5 -nowidelut`) grows from 1,719 to 1,775 LUT4, 365 to 367 `CCU2C` and 1,675 to 1,774 flip-flops, of which the trial mask is 96 and the early last-count flag three. The link reader grows from 1,962 to 1,986 LUT4, 17 to 23 `CCU2C` and 1,645 to 1,648 flip-flops.

`make -f flow/map.mk map-ooc` routes `clk_alg` as follows (target 100 MHz). The flag of EVALUATE's last count is now a seventh bit of the count register, set a cycle ahead, which takes the compare off the state and `drain` decode.

| Event control | Seed 1 | Seed 2 | Seed 3 | Worst path |
|---|---|---|---|---|
| 86034da, before the trial | 103.32 | 104.66 | 103.49 | map block to scan reader (seed 1), overlap band |
| f099390, trial and kept heads | 102.98 | 97.14 | 100.38 | reference link select (seed 1), evaluate count to `drain` (seed 2) |
| f099390 with the last count flagged ahead | 102.84 | 98.60 | 104.48 | count of the window links (seed 2) |
| the same with each side counted apart | 102.67 | 99.97 | 96.33 | sum of the two counts into `best_register` (seeds 2, 3) |
| 6a67f63, trial without the window term | 100.94 | 101.49 | 100.36 | count of the window links (all seeds) |
| 298f29b, unsure result set aside while a link is away | 100.00, fails | 105.02 | 105.62 | offset flag through the head number check into `mismatched` (seed 1, 10.00 ns), window count (seed 2), map block to scan decoder (seed 3) |
| the same with both head compares in the reader, chosen after them | 97.50 | 105.04 | 100.02 | reference link select into `reference_taken` (seed 1) |
| 9ed4fb7, every realigned link in the band tried on its own status | 102.27 | 98.90, fails | not run | count of the window links (seeds 1 and 2, 9.78 and 10.11 ns) |
| f10bcee, excluded aligned links tried again at every eighth tick | 102.91 | 95.23, fails | 102.46 | window pipeline copies through the count of the window links (seed 2, 10.50 ns) |
| 73334d1, readout numbering with the reference number during a wait | 92.37, fails | 100.52 | 97.77, fails | window pipeline copies through the count of the window links (seeds 1 and 3, 10.83 and 10.23 ns, three quarters routing) |

Setting an unsure result aside changes only the function of the one LUT4 that forms `point_retained`, whose four inputs are registers. Event control alone gives 1,769 LUT4, 365 `CCU2C` and 1,774 flip-flops with it, against 1,773, 367 and 1,774 for 6a67f63 in the same synthesis. The placement still moved, and seed 1 now misses by a rounding margin on a path that neither change touched. nextpnr reports 100.00 MHz as a failure there, and its slack histogram starts at zero. The offset flag's vote drives the 16-bit choice of the expected number in front of the 32 head compares of the reader, and the path has eight LUT levels. We compared every head against both numbers in the reader and chose by the flag afterwards. That took the flag off the path, but the unit grew from 12,519 to 13,098 LUT4, seed 1 then failed at 97.50 MHz on the reference link select and seed 3 fell to 100.02 MHz, so the reader was left as it was. Registering the choice a cycle ahead would need the expected number a cycle earlier, and we did not try it.

Trying every aligned link in the band that is not steady, counting a link without a fresh arrival in the band and clearing `steady` on a failed trial take event control alone from 1,769 to 1,868 LUT4 and from 365 to 367 `CCU2C` in the same synthesis, with 1,774 flip-flops as before. The unseen term is one more input of the band bit at stage 1, and the status word that judges a trial, which already fed the selection register, now feeds `steady` as well. Neither is on the worst path of the two seeds routed at 9ed4fb7, which is again the window count of stage 4, and seed 2 misses the 100 MHz target there by 0.11 ns.

The added logic is shallow, but the 32-link count of stage 4 (a vote and a count of 32 bits, 2.7 ns of logic and 7.2 ns of routing) now sets the limit on every seed, and the margin is below 1.5 MHz. Counting the sides apart moved the sum into stage 5 and lost more than it gained, so it was dropped. A pipelined count would need the winner pass and the decision one count later. We did not try it. These runs used the working tree's link FIFO, which had no changes of its own.

## Early loads

The loads of R, of the included mask and winning link, of `steady` and of the offset flag are decided at count 40 in a triplicated register, from the terms that end EVALUATE at count 41 (`point_held` and `unsure` of count 41 are registered at count 40 from their inputs). Only a restart of count 41 stands between that register and the loads, as it cancels the end of EVALUATE. In the map core runs the decision in the last cycle crossed the die into the copies of R (run 10). `tb_map_core` compares the early loads with the end of EVALUATE in every cycle of every case.

## Evaluation area

The evaluation keeps its rule, its counts and its cycle of decision, but holds fewer triplicated bits.

- The overlap band is tested once per candidate instead of for all 32 links in every cycle. The arrivals and R hold still through EVALUATE, so the candidate's arrival at stage 1 is compared with the band and shifted into `overlapped`, which is complete from count 33 and read at counts 40 and 41. This removes 62 eight-bit compares, about 250 of the 600 carry cells.
- The candidate index is no longer carried through the pipeline. Candidate k is fed at count k and scored at count k + 4, so `best_register` takes the count less four.
- The winner is fed at counts 36, 37 and 38 instead of 36 alone, so stage 3 holds its window mask at counts 39 to 41, where the unsure flag and the selection read it. The 32-bit mask stage and the final mask register are gone. `unsure` loads at count 40 only.
- The window pipeline is 90 triplicated bits instead of 142, and the evaluation as a whole 180 instead of 264.

`tb_map_core` compares the early loads with the end of EVALUATE in every cycle as before. Against 31d26bc, `compare_ports.sh` found every port that event control drives the same in all 16 of its runs (Map core area).

## Bench cases

| Case | What it shows |
|---|---|
| `remeasure_hold` | The right side, six cycles later than the left, leaves for 900 cycles and returns one cycle later. The result without it is set aside, the result after it is retained, two hidden left links keep their inclusion, and no event is skipped. |
| `remeasure_move` | The right side returns five cycles later. Reads go on until the measurement ends, then R moves from 77 to 82 through the full sequence and four events have no scan. |
| `remeasure_hidden` | Both sides share the latest arrival and the right side returns 28 cycles early, hidden behind the trailers. R is kept with no read lost, the side is on trial, and it is included again after its first status word. |
| `remeasure_stray` | As `remeasure_hidden`, but link 20 returns with head numbers 64 ahead. The trial excludes link 20 alone, R is kept and no read is lost. Retrials try it again while it stays aligned, and once its numbers are right it is included again with R kept and no event skipped. |
| `remeasure_late` | The right side holds the latest heads and the left heads come 26 cycles earlier than the right ones, all hidden while R is read. The right side leaves for 900 cycles and returns one cycle later. The unsure result without it is set aside, the result after it is retained, and no event is skipped. |
| `measure_request` | A request with nothing changed keeps R with no read lost. A request after `READ_MARGIN` goes from 4 to 7 moves R from 37 to 40 through the full sequence, and five events have no scan. |
| `evaluate_upset` | One copy of the winner, the new R, `point_held` and `unsure` is flipped in the cycles that use them, in a full and in a background measurement. R and the decision are unchanged. |

`tb/control/tb_event_control.v` runs event control behind the clock core on the primitive models, with a model of the link reader, and checks the event number at every read, the header of every frame, the offset flag at every read after the first and a full PRIME period before the first read after a move. `tb/control/run_event_control.sh` builds it and runs the cases below, with two planted faults that must fail.

| Case | What it shows |
|---|---|
| `jitter` | The marker rises 0.2 ns before the reference edge in even events and 0.2 ns after it in odd ones, 59 of 60 within 0.5 ns of a `clk_alg` edge. R becomes valid and stays valid with no marker jump, and every event is read. With `+wiring=pin` the measurement restarts and R is never valid. |
| `move` | R moves from 44 to 47 with the reference link missing at the first read at the new R, which comes five periods after the last old one. Every read and frame carries the number of the event read. Against the event control of the previous commit the same case gives a first read four periods on, numbered three events behind (`f019` for `f01c`), and a pending offset. |
| `move`, other margins | R from 47 to 44 (six periods), 149 to 2 (six), 3 to 148 (six) and 44 to 70 (five), each with every number right. |
| `move_step` (planted) | Every counter step held at one, which counts the two ticks of the move period. The event number and the frame header differ from the event read. |

Every bench case also checks that a period never passes without a read while `read_point_valid` was set at the previous tick, and that R never changes while it is valid. Planted faults show each new check failing: a request that never reaches event control (`measure_request_ignored`), all three copies flipped (`evaluate_upset_triple`), a retain that is never allowed (`remeasure_hold_full`), one missed read (`remeasure_hold_noread`), a retain that is always allowed (`remeasure_move_kept`), the unsure flag held high (`remeasure_hidden_unsure`), a reader that empties every head of a slipped link (`remeasure_hidden_nopark`), a trial that never excludes (`remeasure_stray_notrial`), no retrial (`remeasure_stray_noretry`), the rule of 6a67f63 that takes every unsure result to the full sequence (`remeasure_late_fallback`), no overlap band (`readpoint_unhide`) and a forced R (`dense_shift`).

## Limits and open points

- The gap on a move was derived as four to six periods between the last old read and the first new one. The benches show five and six periods. A move with R at phase 0 or 1 was not run.
- With a margin of 21 cycles or more the latest link can lie in the overlap band after a realignment, so the result is unsure and the realignment loses events, although the latency is still kept. Up to 20 cycles a realignment within one cycle of the latest arrival always keeps R.
- While an included link stays unaligned, every result that would move R earlier or that is unsure is set aside. If a link is lost for good and the remaining links then really move later, their heads miss R and are marked bad at every read until the link returns or `clk_alg` is reset. CONTROL bit 5 does not help while the link is away. A narrower rule would set aside only a winner at the top of the band (R + 110 to R + 127), where a hidden head or the kept head of a slipped early link shows, and let a winner from R + 1 to R + 109 move R. We did not build it, because it needs another band compare on the winner.
- The trial is decided by one status word. A CRC error, an underflow or an incomplete frame on that frame excludes a link that is in step until the retrial about ten periods later, and the link is marked bad in those events.
- A realigned link that is in step and hidden is included on trial wherever its real arrival lies, since only R + 127 is seen. A link whose heads arrive 40 or 41 cycles before R, which the full measurement would leave out of the window, is therefore included. It does not overflow, as the bound is 41 cycles (Map schedule, Overflow).
- A realigned link that is out of step in the band is included for its trial word as well. Its bit is set either way, but in that event it counts toward `FIFO_SLIPS` and the majority check of head numbers like any included link. A link that stays out of step and aligned does so again at every retrial, about once in ten periods.
- The out-of-context `clk_alg` target of 100 MHz is missed on seeds 1 and 3 at 73334d1 (92.37 and 97.77 MHz, on the window count), and seed 2 reaches 100.52 MHz (Area and timing of the trial). The readout numbering added 18 triplicated flip-flops and a 16-bit choice that are not on those paths, so the seeds' placements moved the window count across the target, as they did at f10bcee with seed 2.
- The top-level head spread cases pass whether or not the read point is installed again after the return, so they do not fail on the frames lost there. The map bench's `remeasure_hidden` and `remeasure_stray` cases do, at unit level.
- `point_held`, `point_earlier`, `links_missing` and `unsure` are now triplicated with the rest of the evaluation pipeline, so an upset of one copy in the decision cycle no longer changes the decision (`evaluate_upset`). The arrival captures in the reader are still single, and an upset there during CAPTURE or EVALUATE can still give a wrong result.
- `measure_request` measures again beside normal reading, as an alignment change does (`measure_request`). It comes from CONTROL bit 5 through the toggle synchronizer `pulse_sync` in `sorter_top`, which the map bench models only as the pulse.
- `drain` and `drain_to_head` are registered from the next state, in the same cycles as before, because they reach every FIFO's pop.
- The background measurement was placed and routed out of context only as part of the map core (map core runs, run 10). No TMR placement run was made with it.
- The retrial was routed out of context only as part of the map core (the table above). Its whole-design layout is run 38 of the full-size record.
