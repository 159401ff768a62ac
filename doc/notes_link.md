# Decisions taken in the link receivers, calibration units and link FIFOs

## Entry timing

Every FIFO entry is written 9 link cycles after the cycle in which its last bit is on the receiver's `nibble` input. This holds for the head, the towers and the trailer alike. The receiver takes 3 of those cycles and the calibration unit 6. With the frame cycles of the specification, the write enable is high in cycle 19 for the head, 21 + 2n for tower n and 183 for the trailer. The receiver's third cycle is new. The frame fields now run one cycle behind the control, on registered copies of the vote and of the sync flags, so that no field logic shares a LUT with the triplicated control.

The sizes and margins note asks for entry k at 11 + 2k + `D_cal`, and gives the CRC's last bit as cycle 175 "which is cycle 11 + 2k". The trailer is entry 81, so 11 + 2k is 173. The CRC occupies cycles 172 to 175, two entry slots, and the trailer therefore comes 20 ns behind the one-per-20-ns pace that the underflow margin assumes. With `READ_MARGIN` at 4 that margin is half a cycle, and the trailer of the latest link is 1.5 `clk_alg` cycles later than assumed. The reader must take the trailer two link cycles later than the pace, or the margin must grow by two cycles. We did not change the reader or the margin.

## Receiver

- A receiver keeps only what it needs to find and hold the frame grid. The eye scan is done by one engine per side (`link_scan`, see below), which moves the delays, scores every tap of every link and hands each link its tap in use and eye width. The receiver's own control is the one-hot state (WAIT, SCAN, SEARCH, CONFIRM, ALIGNED), the count, the offset, the tally, the retries, the decision flags and the 4-bit mask of offsets seen on the current tap, all triplicated.
- A tap is good when the 32-bit sync word was seen during its look, at one bit offset only and with no bit in error. A run of good taps also ends where the offset changes from one tap to the next. We centre on the widest run, the first one if two are equally wide, at its start plus half its width rounded down.
- Moving the delay across a bit edge moves the sync word by exactly one bit offset. The first version scored a tap good when the word showed at any offset, so with sharp edges every tap was good and the edge went unseen. In the top-level testbench every link then reported the same eye (tap 50, width 100) whatever its phase, and a centre-aligned link, whose edge lies near tap 50, sampled on its edge and did not lock or dropped out under wander. 128 taps span 3.2 ns, more than one 2.5 ns bit, so the range always holds at least one edge and the offset rule always finds it. The widest run is then at least 64 taps wide when one edge is in range, so the chosen tap is at least 32 taps (800 ps) from the nearest edge, against 120 ps of wander.
- The Verilator build of the behavioural DELAYF (`sim/DELAYF.v`) loses edges once the delay exceeds one bit (taps above 100), because Verilator suspends the intra-assignment delay instead of queueing it. A probe with one edge per 2.5 ns gave 211 output changes for 211 input changes at taps 50 to 100 and 99 at tap 110, while Icarus passes every edge. Those taps look bad in the top-level testbench, which is where the width of 100 came from. The receiver treats them as any other bad taps. The model is left as it is here.
- The tap is always moved up. Centring returns the delay to tap 0 with LOADN and counts up, so `delay_direction` is held low.
- CFLAG must be high at the end of tap 127. If it is not, the link's delay has lost a step and the link goes back to WAIT for another scan.
- The eye width is saturated at 127 to fit the 7-bit field of `EYE`, and so is the run that it comes from.
- Word alignment takes the first offset that shows the sync word and needs it again at the same place in 3 more frames, 4 in all.
- A frame is complete when its sync word was at the expected place and no sync word was seen from cycle 8 to cycle 175. A frame cut short is therefore marked when the next sync arrives early, and a missing frame when its own sync is absent. The frame without its sync word is still written, with the complete bit clear.
- After 4 missed sync words in a row the receiver drops alignment and first searches for the word again at the same tap, because a cut frame moves the frame grid without moving the eye. A search that finds no word within 243 cycles, or a confirmation that fails, counts as one retry. After 3 retries without a lock the link goes back to WAIT and is scanned again. A cut frame costs 700 cycles (7 µs) in `tb_link_receiver`.
- A realign or a drop in mid-frame leaves a head and some towers without a trailer in the FIFO. The reader must recover on the next head tag.
- The receiver does not judge the event number, because only the algorithm domain knows the expected one. The frame's number goes unchanged into the head entry. No event-number pulse leaves `link_side`.
- The newest nibble at the offset in use is taken into a 24-bit shift register (`word`) beside the bit history, so that no field needs an offset multiplexer. In the cycle of `frame_start` the event number is bits 23 to 8 of it, in the cycle of `tower_valid` the tower byte is bits 15 to 8, and the nibble of the current position is bits 7 to 4. Both outputs are valid only in their strobe cycle, which is where the calibration unit and `tb_link_receiver` take them. The offset holds for at least 199 cycles before any field is read. This replaced a 20-bit four-way multiplexer on the history.
- The CRC runs on over its own 16-bit field, and a good frame leaves zero. For this CRC (no reflection, no final inversion) the remainder after the field is zero exactly when the field equals the CRC of the event number and towers, so `crc_good` is unchanged. It replaced the compare of the field with the held CRC. The CRC is set to all ones from a registered flag at position 8, because the decode of the position in front of the CRC and its zero test made the worst `clk_link` path of the first side run (7.80 ns on seed 2, see the receiver area record).
- The body (positions 8 to 174), tower (13 to 171) and scrub (174 to 195) windows are flags set and cleared by equality decodes of the late position, and each drops with the frame grid. They replaced eight-bit range compares, which took 17 CCU2C per receiver.
- The frame check at cycle 7 reads `sync_held` one cycle late instead of a late copy of all four sync matches and the offset. The two differ only in the cycle after the offset changes. The offset changes only at the end of the word search, and a frame is written only when the state a cycle earlier was CONFIRM or ALIGNED, at least 199 cycles after the last change, so the written frames see the same flag. A missing sync word at cycle 7 and a sync word inside the body set the same flag.
- WAIT and SCAN hold the count, offset, tally, retries and decision flags at zero through the copies' synchronous reset. A restart (realign, a rejected scan, or a search that ran out of retries) moves the state to WAIT. A realign drops `aligned` two cycles after it is seen and returns the delay to tap 0 as soon as the engine takes the link, within eight cycles when no other link holds the engine (`tb_link_receiver` checks tap 0 ten cycles after the realign).
- The count decodes test only the bits that are set in the value sought (198 before the end of a frame, 6 before the frame check, 254 before the search limit), which is exact inside the ranges that the count keeps (199 in CONFIRM and ALIGNED, 0 in WAIT and SCAN). A simulation check in the receiver prints an error if the count leaves those ranges, and a planted run of `tb_link_receiver` shows it firing.
- The control state sits in `link_receiver_control`, in five `tmr_reg` of 35 bits: the state (5), the count (8), the offset, tally and retries (6), the decision flags (12) and the offsets seen (4). The offset mask has no reset, because the engine clears it before every look.
- The tally is 2 bits, enough for `CONFIRM_FRAMES` and `MISS_LIMIT` of 4, and its width follows the larger of the two.
- `tap` and `eye_width` are plain registers. They are loaded when the engine hands the link over, cleared when the link's LOADN falls, and read only by the status path. An upset in them shows a wrong figure in `EYE` until the next scan and moves no tap. While a link waits for the engine, `EYE` keeps its old tap and width with the aligned bit clear, and from its LOADN to the hand-over it shows tap 0 and width 0, where the earlier receiver showed the tap being scanned and the widest run so far.

## Eye scan engine

One `link_scan` per side serves its 16 links. Every link in WAIT joins when a scan begins, and the links of a scan move through the taps together. A link that restarts while a scan runs waits for the next one.

- A scan starts with LOADN for the joining links in its load phase (24 cycles). Each of the 128 taps then has a dwell of 218 cycles: 200 in which every link gathers the offsets at which it sees the sync word, a MOVE in cycle 200, and a sweep that scores the tap for the 16 links one per cycle while the delay settles (17 cycles before the next look). The scan takes 128 × 2.18 µs = 279 µs.
- The offset masks form a chain from link 15 to link 0. The sweep reads the mask of link 0 and shifts the chain by one link per cycle, so after 16 cycles every mask has been read and refilled with the zeros that enter at link 15. The load phase runs one sweep before the first look for the same reason.
- Each link has a 24-bit record in distributed RAM: the current run and its offset, the widest run, its start, and a bit that says the link has a good tap and saw CFLAG high on the tap just scored, which after the scan is tap 127. The engine holds three copies (18 `TRELLIS_DPR16X4` per side), each read at its own copy of the index, and votes them on every read. The sweep reads a record with the mask into a triplicated stage, scores it in the next cycle into a write stage with one register per record copy, and each copy is written from its own register a cycle later. Every live word is therefore rewritten every 2.18 µs during a scan. On the first tap the old record is ignored.
- A run never exceeds the widest run, which holds it, so one more tap makes it the widest only when the two are equal, and the engine tests that equality instead of comparing widths. The tests (a good tap, the run carried on, equal widths, no eye yet) are taken on the read side, and the scoring only adds and picks fields. Two earlier forms each made the worst `clk_link` path of the side (receiver area record): the read with one voted index for all three copies and the eye test behind it (7.93 and 7.85 ns), and the scoring with every test and no write stage (8.18 and 7.96 ns).
- After the last tap the load phase returns the links to tap 0 with LOADN, and its sweep puts each link's centre in place of the start. Centring then runs in seven rounds of 64, 32, 16, 8, 4, 2 and 1 moves. Each round begins with a sweep that picks the links whose centre has that bit set, and the picked links move together every fourth cycle, which is the step rate of the earlier receiver. Each round's sweep rotates the centre by one bit, so that its top bit picks the links, and after seven rounds the record holds the centre again. Centring takes 7 × 24 + 4 × 127 + 24 = 700 cycles at most.
- A last sweep hands each link over. A link with a widest run and CFLAG high at the last tap takes its centre and width and goes to SEARCH, any other goes back to WAIT. The engine is then idle and begins again at once if a link waits.
- A scan with no link left in it (after a realign, for example) is dropped at the next decision, so the engine starts again for the links that now wait.
- MOVE of each link is a triplicated flag in the engine and drives the pad from its voter. LOADN is the engine's load flag gated with the link's SCAN bit, and the set of links in SCAN changes only while the load flag is low, so the gate cannot glitch.
- CFLAG is picked into a plain register beside the sweep's first stage, so the 16-way multiplexer stays out of the copies. The stage, the one-hot token that marks the link in the second stage, and the picks of a round carry no reset, because each is written before it is read.
- The engine's control is `link_scan`, with `keep_hierarchy`, and the records and scoring are `link_scan_records`, kept apart too. In one module `abc9` mapped the control to 5 and 6 levels, because the scoring beside it is deeper. `make -f flow/link.mk link-depth` checks both the receiver's control and the engine at 4 levels.

### Restart times

The times below are link cycles of 10 ns from `make -f flow/link.mk link-restart`, which runs `tb_link_side` with `RESTART` set (receiver area record, on the tree of `1a9a88e` with the bench of `cebfe67`).

| Case | WAIT to scan | In SCAN | WAIT to aligned |
|---|---|---|---|
| pair 6 restarts alone, engine idle | 3 | 28,637 | 29,441 (294 µs) |
| pair 9 restarts while pair 6 scans | 17,244 | 28,640 | 46,641 (466 µs) |
| whole side after a realign (from the realign) | 7 | 28,631 | 29,400 (294 µs) |

SCAN covers both load phases, the 128 dwells, centring and the hand-over. A link that restarts just after a scan began waits up to 28,652 cycles, so its worst case is about 58,100 cycles (581 µs) with the word search and confirmation. That figure is derived from the table and was not run.

For the budget of recovery after a forwarded clock returns, the side restarts together and scans once, so the tap scan and centring take 286 µs where the earlier receiver took 280 µs of scan and up to 5 µs of centring. A link that restarts alone while a scan runs waits for that scan to finish and is then scanned, so its worst case is two scans. With a link whose pair carries no data the engine rescans that link over and over, and any other link that restarts waits for one scan at most.

- In `tb_link_receiver` a lock after a clean start took 29,254 cycles (293 µs), against 29,054 for the earlier receiver.

## Receiver control pipeline

In the whole design the copies of each triplicated register sit in three bands, and the receiver's control loop (ten LUTs with a carry chain from a copy through its vote back to a copy) crossed them and held `clk_link` at 91.6 to 93.5 MHz (whole-design runs 18 and 19). The control now takes every decision from the voted state into a triplicated flag and acts on it in the next cycle. `tb/link/check_control_depth.py` measures the deepest path from a copy through logic into a copy in a synthesized netlist, counting a LUT4 as one level and a CCU2C as one level from its LUT inputs.

- Where a decision must not move the frame grid, its flag is set a cycle ahead from a decode of the count one below the value sought: the end of a frame (198), the frame check (6) and the search limit (254). The engine sets its dwell, round and load flags in the same way.
- The word search acts one cycle after it sees the word and loads count 9 instead of 8, so the frame grid and every entry's cycle are unchanged. The frame check still reads `sync_held` at position 7, and its result acts at position 8, so the state and tally change at position 9 and `aligned` rises one cycle later than before.
- The control is its own module with `keep_hierarchy`. Without the attribute the same RTL maps to 5 levels inside the flat receiver (and an earlier form of it to 6), because `abc9` maps for the module's critical delay and then recovers area on every shorter cone up to that delay, and the frame logic beside the control is deeper. Kept apart, the control maps to 4. The side's netlist therefore holds one more module, which nextpnr flattens on reading.
- `make -f flow/link.mk link-depth`, part of `link-test`, synthesizes one receiver and one engine of 16 links, runs the depth check on each with a limit of 4 LUTs, and requires it to fail on `tb/link/depth_probe.v` (a triplicated counter behind a 16-bit compare, 5 levels). `link-ooc` runs it on the side's netlist as well. The receiver of the raw tap commit, synthesized alone, fails it with 7 levels.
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
- The pedestal is taken off with one 9-bit subtraction, and its borrow clears the difference through the register's synchronous reset. The compare, the second carry chain and the 8-bit multiplexer of the earlier form are gone, and a raw byte equal to its pedestal still gives zero.
- `coeff_correct` predecodes the registered syndrome into eight low lines (with the parity) and three high lines, so that each corrected bit is one LUT. The proof of `link-secded` covers it, and its planted copy now never corrects position 13 through the high line.
- The unit maps to 114 LUT4, 17 CCU2C and 187 FF alone (148 LUTs, was 163), and to 155 LUTs with the hierarchy kept (was 165). The figures and their commands are in the link FIFO and calibration area record.

## Link FIFO

- Each FIFO is one DP16KD in 512 × 36 pseudo dual-port mode, written on `clk_link` and read on `clk_alg`. Only 32 words are used. Each 18-bit entry is stored as code positions 0 to 23 of the shared (36,29) SECDED code and corrected on its way out. The padding bits and check bit 32, which covers only padding, are always zero, so leaving them out gives a shortened code with the same single correction and double detection, and an upset cannot reach them. `tb_link_fifo` flips bits among the 24 stored ones.
- The FIFO has its own encoder and decoder for the shortened code (`link_fifo_encode`, `link_fifo_decode`), because the shared ones, fed with twelve constant bits, cost 74 and 30 LUTs when the hierarchy is kept. The decoder predecodes the syndrome into eight low and three high lines, so that each data bit is one LUT. `make -f flow/link.mk link-secded` proves both equal to the shared code with a SAT miter (`tb/link/fifo_code.ys`) for every 18-bit entry and every 24-bit word, and requires copies that never correct position 13 or leave bit 23 out of the parity to fail.
- Four places follow the RAM: its own output register, a 24-bit code register, and the corrected head and second entry. An entry moves up whenever the place ahead is free or emptying and otherwise holds, the RAM output included, since it is only reloaded by a fetch. A fetch is judged from the registered places alone and waits while all four are full, so the reader's pop reaches the place enables and the two entry multiplexers but never the fetch pointer. With that one-cycle lag, four places deliver an entry in every cycle. The four place flags are triplicated like the pointers, and the code register and both entries are single datapath registers. Each place flag and enable is written as the pop choosing between two terms of the registered places, so that the pop meets one LUT in the FIFO. In the first form the pop went through four LUTs into the RAM output's flag, and `map-ooc` seed 2 missed 100 MHz on that path (98.89 MHz, a 10.11 ns path from the reader's sequence register with 6.02 ns of it inside the FIFO).
- The places replace a queue of four corrected entries behind a code register that never held. The fetch rule counts the same four places in both, so the fetches, `empty` and `read_data` are the same in every cycle. A bench that ran both FIFOs on the same writes, pops, resets and upsets, and is not in the repository because it needs the old RTL, found no difference in 32,028 read cycles and 14,776 pops. The queue cost 72 flip-flops and a multiplexer per bit in three of its places.
- `link_fifo_core` maps to 189 LUT4 and 189 FF alone (was 231 and 231) and to 204 LUTs with the hierarchy kept (was 293). Its decoder (46 LUTs), encoder (18), two triplicated pointers with their voted synchronizers and conversions (about 60) and compares make about 130 LUTs that no queue change can remove, so the FIFO and its share of the reader (62 LUTs a link) stay above 150 LUTs a link. The figures and their commands are in the link FIFO and calibration area record.
- The full flag is registered and rises one entry early, to keep the pointer compare off the push path. With the link's writes in every other cycle the FIFO holds 31 entries in the RAM and 4 in the places, 35 in all. Writes in two cycles in a row can fill the last word, 36 in all. `tb_link_fifo` checks both figures, and `tb_map_fifo` checks that a full FIFO delivers an entry in every cycle.
- `empty` and `read_data` keep their first-word fall-through meaning. An entry becomes visible 3 `clk_alg` cycles later than in the register FIFO, so the measured arrival and R move 3 cycles later and the latency grows by 40 ns. With the receiver's extra cycle the latency of the top-level cases went from about 2,652 ns to 2,695 to 2,708 ns (link run record, top-level cases).
- `read_corrected` and `read_uncorrectable` pulse once per entry as it leaves the code register for the head or the second place, on `clk_alg`. An entry that waits in the RAM output or the code register pulses later than with the queue, and one that a reset drops there does not pulse at all. The old queue pulsed for it and then dropped it, which the comparison bench saw once (576 against 577 corrected pulses over 976 upsets). `link_side` brings them out per link (`fifo_read_corrected`, `fifo_read_uncorrectable`). They are not yet counted in the register file.
- The FIFO blocks are not scrubbed. While its link runs, every word is rewritten at least once a frame, and an entry leaves the RAM at most 640 ns after its write (see below) and is never read again, so a word is never read stale and a single upset is corrected on that read. Neither port is on a clock that never stops, as with the map banks. This exception belongs in the specification beside the map banks.
- Either reset sets a triplicated hold in both domains at once, asynchronously, so the far side stops before this side's pointer moves. Each side leaves its hold four of its own cycles after both resets are gone, with both pointers at zero and the read stages empty. Every FIFO of a side sees the same two resets, so `link_side` has one three-stage bridge per clock and each FIFO keeps only the voted fourth stage (`link_fifo_core`). `link_fifo` keeps its own bridges for use alone.
- A write that finds the FIFO full is dropped. The contract has no full flag.
- Each pointer is six bits of Gray code in three copies reloaded from their vote. Each copy crosses on its own two-flop synchronizer marked `async_reg`, and the three are voted after the second flop. The read side's pointer counts entries taken out of the RAM, not entries popped.
- With `clk_link` stopped, a read-side reset cannot clear the write pointer. The reader leaves its hold and may see stale entries until the link domain is reset on the clock's return, which resets both pointers again.

### Arrival spread

We keep the derivation of the sizes and margins (Link FIFO and read point) and change only the overflow side.

- Entry j can be written once entry j − 31 has left the RAM and the writer has seen it. The map schedule (Read point, Overflow) derives the bound for four entries outside the RAM and a fetch judged from the occupancy of the cycle before, which the two-place read side keeps: R − A ≤ 41 cycles. The earlier form of this bullet counted three stages and a fetch in the cycle of the pop, and gave R − W ≤ 640 ns.
- The head becomes visible at most 80 ns after its write (up to 3 cycles of pointer crossing and 3 places), so R − A must stay below 560 ns, which is 42 cycles. We keep one cycle in hand, so every head must be visible at most 41 cycles before R.
- With R − A = S + M + 1 for the earliest link, the FIFO bounds the spread S between the earliest and latest of the 32 links at 40 − M cycles. The map schedule's window keeps one cycle of that for its hold rule, so the accepted spread of the specification is 39 − M cycles, 35 cycles (467 ns) at the reset margin of 4, against 15 cycles for the register FIFO.
- The underflow side is unchanged, because the places add the same 3 cycles to every entry and A is measured at the head stage.

## Size and speed

One side synthesized alone (`make -f flow/link.mk link-ooc`, which runs `synth_ecp5 -nowidelut -top link_side` and prints the Yosys `stat`) now has these counts. LUTs count LUT4 plus two per CCU2C.

| Side | LUT4 | CCU2C | LUTs | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| run 9 RTL | 11,639 | 752 | 13,143 | 13,394 | 32 | 16 |
| area cut (link run 15) | 11,180 | 848 | 12,876 | 8,982 | 32 | 16 |
| pipelined control and decode (link run 18) | 11,656 | 848 | 13,352 | 11,990 | 32 | 16 |
| `1a9a88e` with the receiver and side of `654bbc2` | 12,082 | 864 | 13,810 | 12,414 | 32 | 16 |
| shared eye scan, `1a9a88e` | 9,065 | 356 | 9,777 | 10,426 | 32 | 16 |

From run 15 to run 16 the side grew by 440 LUTs and 2,448 FF, nearly all of it the pipelined control (the raw tap and the scrub window add 3 FF per link). One receiver alone (`synth_ecp5 -nowidelut -top link_receiver`) went from 411 LUT4, 37 CCU2C and 235 FF at the raw tap commit to 456 LUT4, 37 CCU2C and 385 FF, of which the control module holds 262 LUT4, 24 CCU2C and 303 FF. The split decode adds 16 FF per unit and the RAM register with the earlier reads 19 FF per unit.

The last two rows hold the link FIFO and calibration of `1a9a88e` in both, so they differ only by the shared eye scan and the receiver's frame logic (receiver area record). The side falls by 4,033 LUTs and 1,988 FF and gains 18 `TRELLIS_DPR16X4` for the scan records. One receiver alone is now 221 LUT4, 4 CCU2C and 229 FF (229 LUTs, of which its control holds 97 LUT4, 4 CCU2C and 105 FF), and one engine of 16 links 430 LUT4, 20 CCU2C, 508 FF and 18 `TRELLIS_DPR16X4`, which is 29 LUTs per link.

The flip-flops per link up to the area cut, from the same synthesis with the hierarchy kept (`-noflatten`):

| Unit | Run 9 RTL | Now | Where they went |
|---|---|---|---|
| receiver, control included | 321 | 233 | 9 control bits fewer in each of three copies (run start, mixed flag, one tally bit), no event, tower or CRC field registers, one late sync flag instead of four |
| calibration unit | 314 | 151 | port B state, half and reply moved to one sequencer per side, payload no longer piped, trailer flags left in the receiver, syndrome reduced to two tests |
| link FIFO | 198 | 168 | 12 code bits not stored, reset bridges shared by the side |
| link | 833 | 552 | |

The side level adds the coefficient sequencer (66 FF), the two FIFO bridges (18), the bank selection synchronizer (72) and the realign synchronizer (9). The flattened side merges a few equal flip-flops, such as the late realign copies, so its total is 8,982 rather than 16 × 552 + 165. The 6 CCU2C more per receiver are the run start subtraction. The receiver's LUTs still exceed the requirements' 300 per link (315 LUT4 and 37 CCU2C with its control voter of 104 LUT4), and so does the calibration unit against 150 (89 LUT4, 16 CCU2C, the decoder and the multiplier). The timing record of one side is in the link run record. The area cut made `clk_link` worse on seed 1 (124.75 MHz against 130.57 MHz) and kept seed 2 (129.38 MHz against 129.47 MHz).

We checked that the side behaves as before in two ways besides the unit benches. The new and the run 9 RTL ran side by side in copies of `tb_link_side` and `tb_link_receiver`, which are not in the repository because they need the old RTL, and every port of the side was compared on every edge of all three clocks (81,974 comparisons, no difference) and every receiver output in its valid cycles (125,357 cycles and 5,248 strobes, no difference, also with sharp edges). The same comparison flagged a planted swap of the trailer flags (81 differences) and a planted frame complete flag (1 difference). The top-level cases are listed in the link run record.

## Raw tower tap and scrub port

Frame cycles below are counted at the receiver's `nibble` input, so that frame cycle k is the cycle in which nibble k of the frame is on it. The receiver's `frame_start` is then in cycle 14 and its tower strobes in cycles 16 + 2n.

- The raw tap comes from the calibration unit's stage 0 registers (`kind0`, `raw`, `head_number`), so it costs no flip-flop. It lags the receiver's strobes by exactly one cycle: `raw_frame_start` in frame cycle 15 and tower n in cycle 17 + 2n, which keeps the 2 + 2n spacing of the interface. `raw_event` is held from one head to the next and `raw_tower` from one tower to the next.
- `raw_frame_start` comes only from an aligned link and is dropped by a link reset, as the FIFO head is. `raw_valid` is not, so a tower taken in the cycle a reset rises still shows. The readout must start a frame on `raw_frame_start`.
- The scrub port goes straight into the side's `coeff_sequencer`. The host goes first when both request in the same cycle, and `tb_link_side` checks that order, a scrub read, a scrub write of a codeword with one bit flipped, the host reading it back as corrected and the scrub writing it back.
- Port A reads one half per cycle from frame cycle 14 to 173, and the next frame's first read is in cycle 214. `coeff_quiet` is high from frame cycle 178 to 199. `tb_link_side` checks the window to the cycle against the raw tap's head on every pair while it is aligned, and checks in every cycle that the flag is never high while the unit reads.
- `coeff_quiet` is also high while the receiver holds no frame grid (WAIT, SCAN and SEARCH) and no read is under way. Otherwise a link whose pair carries no data would keep its window shut for good, and a write-back waiting for it would hold up the scrubber on both sides. A head comes at least three frames after the grid is found, so the window always closes in time. A realign in mid-frame opens it only when the frame's reads are done. During a link reset the flag is low, and it rises two cycles after the reset ends. The interface specification gives only the frame window and should say this.
- `coeff_quiet` is one plain register fed from the receiver's late copy of the state and its scrub window flag, not a triplicated one. An upset in the register can open the window for one cycle, and one in the window flag for the rest of the window's place in that frame, and a write-back issued in that cycle could meet a read of the same address.
- `bank_in_use` is the bank that the unit picked at its last head. A link that gets no frames keeps reporting its old bank after a swap, so `coeff_pending` cannot clear while such a link is out of reset.

## Other interface points

- The link FIFO error pulses (`fifo_read_corrected`, `fifo_read_uncorrectable`) are new `link_side` outputs on `clk_alg`. Up to 16 links can pulse in one cycle, so a counter must add them, not OR them, as with the coefficient pulses.
- After a forwarded clock returns, the link domain is reset some microseconds later. In `link_clock_drop_midframe` busy fell at 385.3 µs, 16 µs after the left clock returned, and rose again at 386.9 µs, and events 194 to 197 had no output frame. We read this as the left links regaining their grid by the same-tap retry in that gap and the reset then restarting their scan. With the full rescan of the earlier receiver no link could lock in the gap. We did not trace the algorithm side's response. The reset should follow the clock's return before a link can lock, or the algorithm side should ignore alignment until it does.
- `realign_toggle` is a level on `clk_hk` and every change restarts every receiver on the side. It crosses on three synchronizers and the three edge detections are voted, so that an upset cannot restart 16 links.
- The status outputs (`aligned`, `tap`, `eye_width`) are plain `clk_link` registers or votes. `crc_error` pulses at most once per frame.
- `link_pad`'s comment says a rising MOVE edge moves the tap, while the simulation model and Lattice's library act on the falling edge. MOVE is a one-cycle pulse, so either edge gives one step.
