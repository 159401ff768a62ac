# Decisions taken in the link receivers, calibration units and link FIFOs

## Entry timing

Every FIFO entry is written 9 link cycles after the cycle in which its last bit is on the receiver's `nibble` input. This holds for the head, the towers and the trailer alike. The receiver takes 3 of those cycles and the calibration unit 6. With the frame cycles of the specification, the write enable is high in cycle 19 for the head, 21 + 2n for tower n and 183 for the trailer. The receiver's third cycle is new. The frame fields now run one cycle behind the control, on registered copies of the vote and of the sync flags, so that no field logic shares a LUT with the triplicated control.

The sizes and margins note asks for entry k at 11 + 2k + `D_cal`, and gives the CRC's last bit as cycle 175 "which is cycle 11 + 2k". The trailer is entry 81, so 11 + 2k is 173. The CRC occupies cycles 172 to 175, two entry slots, and the trailer therefore comes 20 ns behind the one-per-20-ns pace that the underflow margin assumes. With `READ_MARGIN` at 4 that margin is half a cycle, and the trailer of the latest link is 1.5 `clk_alg` cycles later than assumed. The reader must take the trailer two link cycles later than the pace, or the margin must grow by two cycles. We did not change the reader or the margin.

## Receiver

- The eye scan dwells 219 cycles on each tap: 16 to settle after the move, 200 in which a sync word is looked for, and 3 to score the tap. The scan therefore takes 128 × 2.19 µs = 280 µs, not the plan's 256 µs, and a lock after a clean start took 29,054 cycles (291 µs) in `tb_link_receiver`. With the 213-cycle dwell of the unpipelined control it took 28,253 cycles.
- A tap is good when the 32-bit sync word was seen during its dwell, at one bit offset only and with no bit in error. A run of good taps also ends where the offset changes from one tap to the next. We centre on the widest run and take the lower tap when the run is even.
- Moving the delay across a bit edge moves the sync word by exactly one bit offset. The first version scored a tap good when the word showed at any offset, so with sharp edges every tap was good and the edge went unseen. In the top-level testbench every link then reported the same eye (tap 50, width 100) whatever its phase, and a centre-aligned link, whose edge lies near tap 50, sampled on its edge and did not lock or dropped out under wander. 128 taps span 3.2 ns, more than one 2.5 ns bit, so the range always holds at least one edge and the offset rule always finds it. The widest run is then at least 64 taps wide when one edge is in range, so the chosen tap is at least 32 taps (800 ps) from the nearest edge, against 120 ps of wander.
- The Verilator build of the behavioural DELAYF (`sim/DELAYF.v`) loses edges once the delay exceeds one bit (taps above 100), because Verilator suspends the intra-assignment delay instead of queueing it. A probe with one edge per 2.5 ns gave 211 output changes for 211 input changes at taps 50 to 100 and 99 at tap 110, while Icarus passes every edge. Those taps look bad in the top-level testbench, which is where the width of 100 came from. The receiver treats them as any other bad taps. The model is left as it is here.
- The tap is always moved up. The receiver reaches the centre by LOADN and counting up, so `delay_direction` is held low.
- CFLAG must be high at the end of tap 127. If it is not, the receiver's own tap count has lost a step and the scan starts again.
- The eye width is saturated at 127 to fit the 7-bit field of `EYE`.
- Word alignment takes the first offset that shows the sync word and needs it again at the same place in 3 more frames, 4 in all.
- A frame is complete when its sync word was at the expected place and no sync word was seen from cycle 8 to cycle 175. A frame cut short is therefore marked when the next sync arrives early, and a missing frame when its own sync is absent. The frame without its sync word is still written, with the complete bit clear.
- After 4 missed sync words in a row the receiver drops alignment and first searches for the word again at the same tap, because a cut frame moves the frame grid without moving the eye. A search that finds no word within 243 cycles, or a confirmation that fails, counts as one retry. After 3 retries without a lock the receiver starts the full tap scan. A cut frame now costs about 700 cycles (7 µs) in `tb_link_receiver` instead of a 273 µs scan.
- A realign or a drop in mid-frame leaves a head and some towers without a trailer in the FIFO. The reader must recover on the next head tag.
- The receiver does not judge the event number, because only the algorithm domain knows the expected one. The frame's number goes unchanged into the head entry. No event-number pulse leaves `link_side`.
- `event_number` and `tower_raw` are no longer registers. In the cycle of `frame_start` the event number's four nibbles are the 16 bits that end 8 bits behind the newest bit of the history, at the offset in use, and in the cycle of `tower_valid` the tower byte is the low 8 of them. Both outputs are therefore valid only in their strobe cycle, which is where the calibration unit and `tb_link_receiver` take them. At the last CRC nibble the three before it are still in the history at the same place, so the CRC field is compared with the CRC register there and is not collected either. Running the CRC on over its own field and testing for zero is also exact and needs no field, but it put two more LUT levels behind the offset multiplexer and became the worst path of seed 2 (118.40 MHz). These cut 52 FF per receiver (event shift, event number, high nibble, tower byte and CRC field) and add a 16-bit offset multiplexer.
- The frame check at cycle 7 reads `sync_held` one cycle late instead of a late copy of all four sync matches and the offset. The two differ only in the cycle after the offset changes. The offset changes only in SCAN, RESTART and at the end of the word search, and a frame is written only when the state a cycle earlier was CONFIRM or ALIGNED, at least 199 cycles after the last change, so the written frames see the same flag. A missing sync word at cycle 7 and a sync word inside the body now set the same flag.
- A restart (realign, a failed centring, or a search that ran out of retries) only moves the state to RESTART, and that state clears every other control register in the next cycle through its reset input. A realign therefore reaches tap 0 two cycles after it is seen. Yosys does not map that reset onto the flip-flops' LSR, because the copies carry `keep`, so it is one more input of each field's last LUT.
- The frame checks read `sync_held`, the sync match at the offset in use registered from that offset. The offset only changes when a word search ends, about 200 cycles before the next check, so the register always agrees with the offset it is read for. The count decodes test only the bits that are set in the value sought (217 before the end of a dwell, 198 before the end of a frame, 254 before the search limit, the look window from 15 to 214), which is exact inside the ranges that count keeps in each state (218 in SCAN, 199 in CONFIRM and ALIGNED). A simulation check in the receiver prints an error if count leaves those ranges, and a planted run of `tb_link_receiver` shows it firing.
- The control state sits in `link_receiver_control`, in six `tmr_reg` of 101 bits in all: LOADN and its second cycle (2), the one-hot state (6), the count (8), the scan (62: tap, offsets seen, tap score, run, widest run, centre and their registered decodes), the offset, tally and retries (6) and the decision flags (17). It was one register of 53 bits. MOVE and LOADN drive the pad from the voter, which cannot glitch on a single changing copy. The tap counter inside the DELAYF itself cannot be triplicated. An upset there shifts the sampling point by one tap until the next scan.
- The tally is 2 bits, enough for `CONFIRM_FRAMES` and `MISS_LIMIT` of 4, and its width follows the larger of the two.
- A run always ends on the tap before the current one, so its start is the tap less the width, taken modulo 128, which also covers the wrap to tap 0 after the last dwell. The start, the compare of the run with the widest run and the centre sum are registered. In SCAN the widest run is therefore taken one cycle after the run changes and again in the cycle after that, which writes the same values.
- Each dwell collects the offsets at which the word showed in a 4-bit mask. The tap is good when exactly one bit is set, and that bit gives its offset. This is the same rule as the earlier seen flag with its mixed marking, and each mask bit is one LUT behind the vote.
- We also tried keeping the tally and the retry count in the low bits of the run fields, which only the scan reads. It saved 15 FF per receiver, but the receiver alone (one `link_receiver`, same flow, 133 MHz) reached 127.57, 133.19 and 135.78 MHz on seeds 1 to 3 against 143.95, 147.65 and 146.03 MHz for the receiver of run 9, and the side reached 121.67 and 121.20 MHz. The shared bits most likely put a state multiplexer behind the retry decision. Sharing only the tally or only the retries gave 127 to 144 MHz, so neither was kept. These single-receiver figures move by up to 10 MHz between netlists that differ only in how one equal expression is written, so only differences larger than that were acted on.

## Receiver control pipeline

In the whole design the copies of each triplicated register sit in three bands, and the receiver's control loop (ten LUTs with a carry chain from a copy through its vote back to a copy) crossed them and held `clk_link` at 91.6 to 93.5 MHz (whole-design runs 18 and 19). The control now takes every decision from the voted state into a triplicated flag and acts on it in the next cycle. `tb/link/check_control_depth.py` measures the deepest path from a copy through logic into a copy in a synthesized netlist, counting a LUT4 as one level and a CCU2C as one level from its LUT inputs.

- Where a decision must not move the frame grid or the dwell, its flag is set a cycle ahead from a decode of the count one below the value sought: the end of a dwell (217), the end of a frame (198), the frame check (6) and the search limit (254). The look window is a registered flag in the same way.
- The word search acts one cycle after it sees the word and loads count 9 instead of 8, so the frame grid and every entry's cycle are unchanged. The frame check still reads `sync_held` at position 7, and its result acts at position 8, so the state and tally change at position 9 and `aligned` rises one cycle later than before.
- CENTRE takes the last run into the widest one at count 1, loads the centre and makes the no-eye and CFLAG decisions at count 3, and steps the tap every 4 cycles from count 7, because the equal compare of tap and centre is registered. A centre 127 taps up costs 508 cycles.
- MOVE is the tap-advance flag itself, high in the last cycle of a dwell, and the tap counts on at its end. It came in the first cycle of the next dwell before.
- The control is its own module with `keep_hierarchy`. Without the attribute the same RTL maps to 5 levels inside the flat receiver (and an earlier form of it to 6), because `abc9` maps for the module's critical delay and then recovers area on every shorter cone up to that delay, and the frame logic beside the control is deeper. Kept apart, the control maps to 4. The side's netlist therefore holds one more module, which nextpnr flattens on reading.
- `make -f flow/link.mk link-depth`, part of `link-test`, synthesizes one receiver and runs the depth check with a limit of 4 LUTs, and requires it to fail on `tb/link/depth_probe.v` (a triplicated counter behind a 16-bit compare, 5 levels). `link-ooc` runs it on the side's netlist as well. The receiver of the raw tap commit, synthesized alone, fails it with 7 levels.
- We ran the receiver of the raw tap commit and the pipelined one side by side on identical streams, in a testbench that is not in the repository because it needs the old RTL. In the 60,779 cycles in which both were aligned, every output (strobes, event number, tower byte, trailer flags, CRC error, tap and eye width) agreed at all 24,928 strobes, and again with sharp edges (tap 89 and eye 78 on both). A copy with `frame_start` one position late gave 608 differences. The pipelined receiver locked 801 cycles later after the start (29,059 against 28,258) and up to 1,000 cycles later after a realign. The committed receiver gave the same result. `head_next` and `event_next` are new and are checked in `tb_link_receiver` against the head that follows.
- The same check on the whole side also reads the link FIFO's triplicated fetch state, which reaches 7 levels on `clk_alg`. That is outside the receiver and was left as it is.

## Calibration

- Each unit's coefficient RAM is the shared `ram_tdp` with its power-up content set (`POWER_UP`, `POWER_UP_PAIR`). Both banks and the unused addresses hold the code of pedestal 0 and gain 128 (`36'h0_0021_0012`). `tb/link/check_initval.py` reads the synthesized netlist and fails unless every coefficient DP16KD holds it and the count of such blocks is right. `link-ooc` also runs it on a copy with one word changed, which must fail.
- `head_ready` and `trailer_ready` were assigned in two processes, the reset in the second one. Icarus let the reset win, but Yosys resolved the conflict to a constant 0, so the synthesized units wrote no heads and no trailers, and the earlier out-of-context figures were taken without that logic. Both flags are now reset in their own process, and the out-of-context synthesis fails on any conflicting driver.
- Port B carries whole 36-bit codewords. One encoder and one decoder in `coeff_port` serve all 32 units, which cut the unit from 370 to 207 LUTs in synthesis. The register file still sees 29-bit entries.
- One port B sequencer per side (`coeff_sequencer`, in `calibration.v`) drives the 16 coefficient RAMs. It holds the triplicated port state, the first half of a read and the 36-bit reply, and picks the owner's RAM output with its request bit, because every RAM output holds its last read. Each unit now has only the RAM port itself. This replaced 16 copies of the state (12 FF), the half register (18 FF) and the reply register (36 FF), 1,056 FF per side, with 66 FF. `coeff_done` and `coeff_read_code` at the `link_side` ports are unchanged cycle for cycle, including the reply held for the cycle after DONE.
- A port B transfer ends at the clock edge where `coeff_done` is high. A request seen in the next cycle is a new one. This holds between the register file and `coeff_port` and between `coeff_port` and the units.
- The bank of a frame is fixed at its head from the frame's own number and the synchronized `coeff_pending`, `coeff_target` and `coeff_bank_new`. One filtered synchronizer (`sync_stable`) per side serves its 16 units. It is not triplicated, because an upset in it lasts one cycle and can only give one frame the wrong bank.
- The scrub port is a second requester with the same codeword format and a one-hot unit select, both held until `scrub_done`. The host has priority. It is brought out at the `link_side` ports (see the raw tower tap and scrub port section). Because the sequencer is shared, a scrub transfer now waits for a host transfer on any unit of the side, not only on its own unit, and the scrubber can work on one unit of a side at a time. A scrub write-back to the active bank can meet a port A read of the same address from the other clock, and the DP16KD then returns undefined data. The scrubber's write-back rule must avoid that.
- A `clk_hk` reset between the two half writes leaves a codeword with one new and one old half. SECDED may then flag it as uncorrectable or, worse, correct it into a wrong entry. The host must rewrite any entry whose write was cut by a housekeeping reset.
- The shared `secded_decode` flips data bit p when the parity is odd and the syndrome equals p. The range check on the syndrome and the restore of the code on a double error were redundant for the data bits and have been removed. `make -f flow/link.mk link-secded` proves the decoder equal to the textbook one (`tb/secded/secded_decode_reference.v`) for every codeword with a Yosys SAT miter, and requires the proof to fail for a copy without the parity term.
- The port A error flags are decided one cycle after the corrected entry, from the registered parity and two registered syndrome tests (not zero, and 36 or more), so that the parity stays off the decode path into the pedestal and gain registers. The pulses therefore come one cycle later than the entry's data. The two tests replaced the registered 6-bit syndrome. The syndrome is written out again in `calibration.v`, and Yosys shares its XOR trees with the decoder.
- `read_corrected` and `read_uncorrectable` pulse once per entry read on port A, so up to 80 times a frame per unit and up to 16 units in the same cycle. A counter that ORs the units' pulses undercounts.
- Only the tower byte is piped through the first two stages. Heads and trailers come once a frame, so the head's event number waits in the register that took it and joins the entry at the output, 6 cycles after `frame_start`. The trailer's flags are taken at the output straight from the receiver, which holds `crc_good` and `frame_complete` until the next `frame_end`. The unit therefore needs `frame_start` at most once in 6 cycles and the two flags held for 6 cycles after `frame_end`, which the receiver's 200-cycle frame gives. `tb_calibration` now holds the flags after `frame_end` instead of changing them at random. Towers come every other cycle, so the raw byte of stage 1, the gain of stage 2 and the saturation flag of stage 3 are loaded only for towers and held for two cycles instead of being copied on. The lower coefficient half goes straight into the low half of the stage 1 code register as it leaves the RAM, which removed the separate half register, and the high half follows a cycle later. Each stage carries a 2-bit kind (none, head, trailer, tower) instead of a valid bit and a kind. The unit went from 314 to 151 FF, counting the port B state that it held before.
- The entry is decoded in two stages. Stage 2 registers the syndrome, the parity and the pedestal and gain as read, and stage 3 corrects them (`coeff_correct`) in front of the subtraction and of a gain register (`gain3`) that feeds the multiplier. The whole decode in stage 2 was seven LUTs and limited `clk_link` on seed 1 of link run 16 (8.04 ns). `make -f flow/link.mk link-secded` proves `coeff_syndrome` and `coeff_correct` together equal to the shared decoder on data bits 17 to 0 for every codeword, and requires the proof to fail for a copy that never corrects position 13. The stage adds 6 syndrome and 10 gain flip-flops per unit and no cycle.
- Port A has a register of its own (`code0`) between the block and `code1`, because the DP16KD's output is unregistered and takes 5.05 ns from the clock. With `code1` placed 23 to 31 columns away that path limited `clk_link` (link runs 8, 16 and 17). To keep every entry on its cycle the reads start a cycle earlier, on `head_next`, which the receiver raises the cycle before `frame_start`, with the frame's number on `event_next`. A cycle ahead of the head the number ends 4 bits behind the newest bit, which is the field the CRC compare reads, so it costs no multiplexer. `tb_link_receiver` checks both against the head that follows.

## Link FIFO

- Each FIFO is one DP16KD in 512 × 36 pseudo dual-port mode, written on `clk_link` and read on `clk_alg`. Only 32 words are used. Each 18-bit entry is zero-padded to 29 bits and encoded as a SECDED codeword, and it is corrected on its way out. Only code positions 0 to 23 are stored and registered. The padding bits and check bit 32, which covers only padding, are always zero, so leaving them out gives a shortened code with the same single correction and double detection, and an upset cannot reach them. `tb_link_fifo` now flips bits among the 24 stored ones.
- The read side is three stages: the RAM output, a code register and the corrected head that the reader sees. A stage moves on when the stage ahead is free or moving, so the reader can take an entry in every cycle, and the RAM output holds its word while the stages ahead are full. The stage flags are triplicated like the pointers.
- The full flag is registered and rises one entry early, to keep the pointer compare off the push path. With the link's writes in every other cycle the FIFO holds 31 entries in the RAM and 3 in the stages, 34 in all. Writes in two cycles in a row can fill the last word, 35 in all. `tb_link_fifo` checks both figures.
- `empty` and `read_data` keep their first-word fall-through meaning. An entry becomes visible 3 `clk_alg` cycles later than in the register FIFO, so the measured arrival and R move 3 cycles later and the latency grows by 40 ns. With the receiver's extra cycle the latency of the top-level cases went from about 2,652 ns to 2,695 to 2,708 ns (link run record, top-level cases).
- `read_corrected` and `read_uncorrectable` pulse once per entry as it enters the head stage, on `clk_alg`. `link_side` brings them out per link (`fifo_read_corrected`, `fifo_read_uncorrectable`). They are not yet counted in the register file.
- The FIFO blocks are not scrubbed. While its link runs, every word is rewritten at least once a frame, and an entry leaves the RAM at most 640 ns after its write (see below) and is never read again, so a word is never read stale and a single upset is corrected on that read. Neither port is on a clock that never stops, as with the map banks. This exception belongs in the specification beside the map banks.
- Either reset sets a triplicated hold in both domains at once, asynchronously, so the far side stops before this side's pointer moves. Each side leaves its hold four of its own cycles after both resets are gone, with both pointers at zero and the read stages empty. Every FIFO of a side sees the same two resets, so `link_side` has one three-stage bridge per clock and each FIFO keeps only the voted fourth stage (`link_fifo_core`). `link_fifo` keeps its own bridges for use alone.
- A write that finds the FIFO full is dropped. The contract has no full flag.
- Each pointer is six bits of Gray code in three copies reloaded from their vote. Each copy crosses on its own two-flop synchronizer marked `async_reg`, and the three are voted after the second flop. The read side's pointer counts entries taken out of the RAM, not entries popped.
- With `clk_link` stopped, a read-side reset cannot clear the write pointer. The reader leaves its hold and may see stale entries until the link domain is reset on the clock's return, which resets both pointers again.

### Arrival spread

We keep the derivation of the sizes and margins (Link FIFO and read point) and change only the overflow side.

- Entry j can be written once entry j − 31 has left the RAM and the writer has seen it. With the stages full, entry i leaves the RAM in the cycle in which entry i − 3 is popped, and the reader pops entry k at R + floor(3k/2) cycles, at most R + 20k ns. The freed word reaches the registered full flag up to 40 ns later. So entry j can be written when R + 20(j − 34) ns + 40 ns is at most W + 20j ns, where W is the write of the head, which gives R − W ≤ 640 ns.
- The head becomes visible at most 80 ns after its write (up to 3 cycles of pointer crossing and 3 stages), so R − A must stay below 560 ns, which is 42 cycles. We keep one cycle in hand, so every head must be visible at most 41 cycles before R.
- With R − A = S + M + 1 for the earliest link, the spread S between the earliest and latest of the 32 links may be at most 40 − M cycles. At the reset margin of 4 that is 36 cycles (480 ns), against 15 cycles for the register FIFO. This is the figure to carry into the sizes and margins.
- The underflow side is unchanged, because the stages add the same 3 cycles to every entry and A is measured at the head stage.

## Size and speed

One side synthesized alone (`make -f flow/link.mk link-ooc`, which runs `synth_ecp5 -nowidelut -top link_side` and prints the Yosys `stat`) now has these counts. LUTs count LUT4 plus two per CCU2C.

| Side | LUT4 | CCU2C | LUTs | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| run 9 RTL | 11,639 | 752 | 13,143 | 13,394 | 32 | 16 |
| area cut (link run 15) | 11,180 | 848 | 12,876 | 8,982 | 32 | 16 |
| pipelined control and decode (link run 18) | 11,656 | 848 | 13,352 | 11,990 | 32 | 16 |

From run 15 to run 16 the side grew by 440 LUTs and 2,448 FF, nearly all of it the pipelined control (the raw tap and the scrub window add 3 FF per link). One receiver alone (`synth_ecp5 -nowidelut -top link_receiver`) went from 411 LUT4, 37 CCU2C and 235 FF at the raw tap commit to 456 LUT4, 37 CCU2C and 385 FF, of which the control module holds 262 LUT4, 24 CCU2C and 303 FF. The split decode adds 16 FF per unit and the RAM register with the earlier reads 19 FF per unit.

The flip-flops per link up to the area cut, from the same synthesis with the hierarchy kept (`-noflatten`):

| Unit | Run 9 RTL | Now | Where they went |
|---|---|---|---|
| receiver, control included | 321 | 233 | 9 control bits fewer in each of three copies (run start, mixed flag, one tally bit), no event, tower or CRC field registers, one late sync flag instead of four |
| calibration unit | 314 | 151 | port B state, half and reply moved to one sequencer per side, payload no longer piped, trailer flags left in the receiver, syndrome reduced to two tests |
| link FIFO | 198 | 168 | 12 code bits not stored, reset bridges shared by the side |
| link | 833 | 552 | |

The side level adds the coefficient sequencer (66 FF), the two FIFO bridges (18), the bank selection synchronizer (72) and the realign synchronizer (9). The flattened side merges a few equal flip-flops, such as the late realign copies, so its total is 8,982 rather than 16 × 552 + 165. The 6 CCU2C more per receiver are the run start subtraction. The receiver's LUTs still exceed the requirements' 300 per link (315 LUT4 and 37 CCU2C with its control voter of 104 LUT4), and so does the calibration unit against 150 (89 LUT4, 16 CCU2C, the decoder and the multiplier). The timing record of one side is in the link run record. The area cut made `clk_link` worse on seed 1 (124.75 MHz against 130.57 MHz) and kept seed 2 (129.38 MHz against 129.47 MHz).

We checked that the side behaves as before in two ways besides the unit benches. The new and the run 9 RTL ran side by side in copies of `tb_link_side` and `tb_link_receiver`, which are not in the repository because they need the old RTL, and every port of the side was compared on every edge of all three clocks (81,974 comparisons, no difference) and every receiver output in its valid cycles (125,357 cycles and 5,248 strobes, no difference, also with sharp edges). The same comparison flagged a planted swap of the trailer flags (81 differences) and a planted frame complete flag (1 difference). The top-level cases are listed in the link run record.

## Shared alignment engine

We estimated, and did not build, one eye-scan engine serving the 16 links of a side in turn.

- A side must realign within 1 ms of its clock's return. One link's scan takes 128 dwells of 2.19 µs, 280 µs, and the search and 4 confirmation frames add about 10 µs. Links served one after another take 16 × 290 µs = 4.6 ms (4.1 ms even at the plan's 256 µs per scan), so a single engine per side cannot meet the budget. Serving at most three links each, 870 µs, needs six engines per side.
- The scan-only part of a receiver's control is 55 of the 62 scan bits and 5 of the 17 decision flags, 180 of its 303 FF, and we estimate about 150 of its 310 LUTs (the voters, 16 of its 24 CCU2C, and the multiplexers and decodes around them). Each link would keep its tap and eye width for the status registers and a gated MOVE and LOADN.
- Six engines would save about 16 × 150 − 6 × 200 − 16 × 25 ≈ 800 LUTs per side. An engine that steps all 16 delays of a side together and keeps each link's run and widest run meets the budget (one scan, 280 µs, plus the scoring of 16 links per dwell) and saves about the same by sharing the arithmetic and the sequencing. Either is about 6 % of the side's 13,352 LUTs, against the 7,200 of the requirements' estimates for a side.

## Raw tower tap and scrub port

Frame cycles below are counted at the receiver's `nibble` input, so that frame cycle k is the cycle in which nibble k of the frame is on it. The receiver's `frame_start` is then in cycle 14 and its tower strobes in cycles 16 + 2n.

- The raw tap comes from the calibration unit's stage 0 registers (`kind0`, `raw`, `head_number`), so it costs no flip-flop. It lags the receiver's strobes by exactly one cycle: `raw_frame_start` in frame cycle 15 and tower n in cycle 17 + 2n, which keeps the 2 + 2n spacing of the interface. `raw_event` is held from one head to the next and `raw_tower` from one tower to the next.
- `raw_frame_start` comes only from an aligned link and is dropped by a link reset, as the FIFO head is. `raw_valid` is not, so a tower taken in the cycle a reset rises still shows. The readout must start a frame on `raw_frame_start`.
- The scrub port goes straight into the side's `coeff_sequencer`. The host goes first when both request in the same cycle, and `tb_link_side` checks that order, a scrub read, a scrub write of a codeword with one bit flipped, the host reading it back as corrected and the scrub writing it back.
- Port A reads one half per cycle from frame cycle 14 to 173, and the next frame's first read is in cycle 214. `coeff_quiet` is high from frame cycle 178 to 199. `tb_link_side` checks the window to the cycle against the raw tap's head on every pair while it is aligned, and checks in every cycle that the flag is never high while the unit reads.
- `coeff_quiet` is also high while the receiver holds no frame grid (SCAN, CENTRE, SEARCH and RESTART) and no read is under way. Otherwise a link whose pair carries no data would keep its window shut for good, and a write-back waiting for it would hold up the scrubber on both sides. A head comes at least three frames after the grid is found, so the window always closes in time. A realign in mid-frame opens it only when the frame's reads are done. During a link reset the flag is low, and it rises two cycles after the reset ends. The interface specification gives only the frame window and should say this.
- `coeff_quiet` is one plain register fed from the receiver's late copies of the count and state, not a triplicated one. An upset can open the window for one cycle, and a write-back issued in that cycle could meet a read of the same address.
- `bank_in_use` is the bank that the unit picked at its last head. A link that gets no frames keeps reporting its old bank after a swap, so `coeff_pending` cannot clear while such a link is out of reset.

## Other interface points

- The link FIFO error pulses (`fifo_read_corrected`, `fifo_read_uncorrectable`) are new `link_side` outputs on `clk_alg`. Up to 16 links can pulse in one cycle, so a counter must add them, not OR them, as with the coefficient pulses.
- After a forwarded clock returns, the link domain is reset some microseconds later. In `link_clock_drop_midframe` busy fell at 385.3 µs, 16 µs after the left clock returned, and rose again at 386.9 µs, and events 194 to 197 had no output frame. We read this as the left links regaining their grid by the same-tap retry in that gap and the reset then restarting their scan. With the full rescan of the earlier receiver no link could lock in the gap. We did not trace the algorithm side's response. The reset should follow the clock's return before a link can lock, or the algorithm side should ignore alignment until it does.
- `realign_toggle` is a level on `clk_hk` and every change restarts every receiver on the side. It crosses on three synchronizers and the three edge detections are voted, so that an upset cannot restart 16 links.
- The status outputs (`aligned`, `tap`, `eye_width`) are plain `clk_link` registers or votes. `crc_error` pulses at most once per frame.
- `link_pad`'s comment says a rising MOVE edge moves the tap, while the simulation model and Lattice's library act on the falling edge. MOVE is a one-cycle pulse, so either edge gives one step.
