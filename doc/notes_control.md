# Control, merge and output framer notes

These notes record what the merge, the output framer, the SPI slave, the register file, the coefficient scrubber, the lane configuration and the shared CDC blocks do where the specification, the interface specification or the unit interfaces leave a choice. The unit tests are in `tb/control` and run with `make -f flow/control.mk control-test`.

## Merge

The merge compares every pair of list heads in every cycle (28 comparators) and registers the one-hot winner. A pop changes only one head, so the registered winner is current again one cycle after each pop. The compare and the select each fit one cycle, and no path relies on the two-cycle pop period.

- The heads must be valid from the cycle after `lists_ready`. The pops fall in cycles r+2, r+4, ..., r+32, where r is the `lists_ready` cycle.
- `list_pop` is one LUT from registers (the registered winner gated by the sequencer).
- The comparators use 26 bits of the sort key, `{word[31:12], ~word[11:6]}`, and leave phi out. Lane k only ever holds phi 4k to 4k+3, so among heads that tie on the other 26 bits the lower lane has the lower phi, and the lower lane already wins a tie. This saves 56 `CCU2C` and depends on the lane to phi mapping of `candidate_lane`.
- The eta fields are swapped between the two operands instead of inverted, since `{a, ~x} >= {b, ~y}` equals `{a, y} >= {b, x}`. This keeps the inverters out of the carry chains and saved 47 LUT4.
- A head counts as filled when its code (bits 31:29) is not zero, since every object has a code of 1 to 7.
- A lane whose head is zero is never popped. When every head is zero the merge writes a zero word.
- A `lists_ready` during a merge restarts it for the new event.
- The sequencer (active, phase, count) is a `tmr_reg`. The comparison results and the object word are datapath.

## Output framer

The framer holds one 16-word object store in flops, since the design uses no distributed RAM. The same store serves the frame being sent and the next merge.

A frame sends the last merge that began at least one cycle before `frame_start`, even while that merge is still writing. The merge writes object n at the end of cycle r+3+2n and the framer fetches it at the end of cycle F+2+2n, so `frame_start` may come as early as two cycles after `lists_ready`. This saves 32 cycles (427 ns) against waiting for the whole list. A merge that begins during a frame (r ≥ F-1) writes slot n at the end of cycle F+2+2n or later, so the frame has already fetched slot n and never sees the newer object. One store is therefore enough in every order of `lists_ready` and `frame_start`, and the second 512-bit buffer went away. The latency budget should use these figures:

| Step | Cycles |
|---|---|
| `lists_ready` to the earliest legal `frame_start` | 2 |
| `frame_start` to the header's first nibble on `frame_data` | 2 |
| `frame_start` to the first object (word 1) on `frame_data` | 4 |

`frame_data` is registered and feeds `obj_pad` directly. The `ODDRX2F` delay is not included.

- A frame that finds no new merge is sent empty. It carries the header `{16'hA5C3, frame_event}`, sixteen zero objects, the trailer with the CRC of those words, and idle zeros.
- A `lists_ready` less than two cycles before its `frame_start` makes that frame empty. Its objects then leave with the next `frame_start`, under their own event number, unless another merge begins first.
- A `frame_start` during a frame restarts the frame.
- During a `clk_alg` reset the output is zero with no header, as the Resets section of "Clocks and resets" requires. A merge cut by the reset never leaves.
- The CRC uses `crc16` with a 16-bit step, one half-word per cycle, over words 0 to 16. The trailer is read straight from the CRC register in its first cycle, where the CRC is complete.
- The control state (running, half, word, empty flag, fresh flag) is an 11-bit `tmr_reg`.

## SPI slave

SCK, `spi_cs_n` and MOSI pass through `sync_bits`. A rising SCK edge is detected two to three `clk_hk` cycles after it reaches the pin. MOSI is sampled with the same delay, and MISO changes one cycle after the detection, which is 40 to 60 ns after the edge at the pin.

The master must keep the pin timing below, which gives every level at least one clean sample at 50 MHz. We derived it from the sampling and tested only at 50 ns.

| Timing at the pins | Minimum |
|---|---|
| SCK high, SCK low | 40 ns |
| `spi_cs_n` falling to the first rising SCK edge | 40 ns |
| `spi_cs_n` high between transfers | 40 ns |

- MISO is gated by the slave's own view of `spi_cs_n`, so after a read cut short in its data phase MISO can stay high for up to 60 ns after `spi_cs_n` rises.
- Any transfer whose bit count is not exactly 56, a count of zero included, adds one to `SPI_ERRORS`. A read of the wrong length has already read its register, which has no side effect.
- After a `clk_hk` reset the slave waits for `spi_cs_n` high before it takes a transfer, so a transfer that was running when the reset ended is ignored and not counted.
- `write_data` is the input shifter itself. It holds still from the end of a transfer until the first SCK edge of the next one, at least 80 ns later, and the register file uses it only in the cycle of `write_request` and the coefficient request.
- The read answer is loaded straight into the output shifter, and a flag sends all ones when no answer came by bit 32. The slave thus holds one 32-bit buffer instead of two.
- The shift registers and bit counter are not triplicated. They are rewritten by every transfer, so an upset spoils that transfer only.

## Register file

Registers held in the register file answer three cycles after the request. Registers whose source is in another domain (`EYE`, `READ_POINT`, `LINK_STATUS`, `CRC_ERRORS`, `EVENT_MISMATCH` and the active copies at 0x0110 to 0x011E) are selected in that domain, as described under Remote reads, and answer once their word has crossed. By count that takes at most about 31 `clk_hk` cycles, the worst being a per-link counter that has just passed the head of its ring, and the longest that `tb_control_hk` saw was 30. Coefficient window reads answer on `coeff_done`. At 10 MHz SCK the data must be ready when bit 32 ends, which leaves 40 `clk_hk` cycles after the address, so `coeff_done` must come within 36 cycles of `coeff_request`. The testbench passes with 36 and fails with 37. A window read that is late or finds the port busy returns `0xFFFF_FFFF`, which no entry can give because bit 29 is always zero. A read of a remote register whose source clock is stopped also returns `0xFFFF_FFFF`, which `LINK_STATUS` can also hold, so the host should check `STATUS` first. A later request disowns a late answer.

| Item | Decision |
|---|---|
| Counter widths | `CRC_ERRORS` and `EVENT_MISMATCH` 8 bits, `SPI_ERRORS` 8 bits, every other counter 16 bits. Each saturates at all ones. |
| Counter upsets | Counters are status, not control state, and are not triplicated. An upset changes one count. |
| `SPI_ERRORS` | read only, cleared by a `clk_hk` reset only |
| Counter clear | any write. A count that arrives in the cycle of the clear, or that waits for its counter's turn when the clear arrives, is lost. |
| `READ_MARGIN` | bits 7:0 |
| `ACCEPT_LATENCY` | bits 3:0, not range-checked at commit, because the interface specification lists no range check among the reasons to refuse. The readout must clamp. |
| `COMMIT` | a write with bit 0 set commits. Bit 1 of `COMMIT_STATUS` is set by a refused commit and cleared by an accepted one. |
| `CONTROL` | each bit gives a one-cycle `clk_hk` pulse. Resets take it through `reset_sync`, and realign (bit 4) and measure (bit 5, `control_measure`) must take it through `pulse_sync`. |
| Active copies | 0x0110 to 0x011E read the set that the lanes use, selected in `clk_alg`. 0x0120 reads the register file's active accept latency. |
| Unused addresses | read zero, including 0x0017, 0x001B, 0x001F and window addresses above 0x5FFF |

We chose 16 bits for the event counters because the host polls them and a saturated count already says that something is badly wrong. The coefficient counters count corrections on read, not upsets, so one upset entry adds one count per event until the scrubber rewrites it. `COEFF_CORRECTED` can therefore saturate after about 13 upsets that fall between two clears. The counter widths for the counter table of the interface specification are:

| Address | Name | Width |
|---|---|---|
| 0x0009 | `SPI_ERRORS` | 8 |
| 0x0040+ | `CRC_ERRORS[32]` | 8 |
| 0x0060+ | `EVENT_MISMATCH[32]` | 8 |
| 0x00A0 to 0x00A8 | `MAP_CORRECTED` to `LIST_UNCORRECTABLE` | 16 |
| 0x00C0 to 0x00C2 | `SCRUB_COEFF_FIXED`, `SCRUB_COEFF_ERRORS`, `SCRUB_COEFF_PASSES` | 16 |

The sentence "Every RW register is triplicated with repair" of the interface specification should then read "Every RW configuration register", since the counters are RW only in that a write clears them.

### Register extension bus

Every access to 0x0030 to 0x003F and 0x00B0 to 0x00FF, except the three scrub counters at 0x00C0 to 0x00C2, gives one `ext_request` pulse a cycle after the SPI request. `ext_address` and `ext_write_data` are the SPI slave's own registers, which hold until the next transfer starts shifting. A read waits for `ext_read_valid`. If it has not come 32 cycles after `ext_request`, the register file answers all ones in the next cycle. That is 35 cycles after the SPI read request, inside the 40 cycles that a 10 MHz SCK leaves before bit 32. The register file itself never answers an address in these ranges. A new SPI read disowns an answer still due.

### Commit

- The target is the crossed event number plus 4. The event number crosses from `clk_alg` as a registered Gray code into `sync_stable`, which also makes a jump (a realignment) safe.
- The event number is the frames' number only once the first read after an installation has taken the offset. Before that it counts from zero, and a target taken from it could lie half the 16-bit range away from the frames' numbers. A commit is therefore refused, with bit 1 of `COMMIT_STATUS`, while the read point is not valid, while `offset_pending` from `event_control` is high (from an installation or a majority mismatch until the offset is taken), and while `clk_alg` is stopped or in reset. The flag is formed in `clk_alg`, crosses through `sync_bits` and must then hold for eight `clk_hk` cycles, because the event number needs about five cycles to cross and follows the offset one `clk_alg` cycle later.
- The register file holds the shadow set in `tmr_reg` and the staged set in `tmr_reg_copies`. It holds no active copy of the set, because the lanes keep the set in force in `alg_config`. Only the active accept latency (4 bits) is kept, for 0x0120 and `active_accept_latency`.
- A commit is refused while a coefficient window request is still waiting for `coeff_done`, so no unit can swap in a bank that is still being written. With SPI timing this cannot happen, since the COMMIT transfer takes 280 `clk_hk` cycles and a window write ends within 80.
- An accepted commit raises pending and sets the target and `coeff_bank_new` at once. The staged set follows four `clk_hk` cycles later, so that `alg_config` sees pending before any staged bit moves (see Lane configuration). No host write can reach the shadow set in those cycles, because the next transfer takes at least 56 SCK periods.
- Pending clears when both conditions below hold, and never before the staged set has landed.
  - The algorithm domain has passed T: `(event_number - T) mod 2^16` is between 2 and 2^15 - 1 and the synchronized `latency_settled` is high, or `clk_alg` is in reset. The readout holds `latency_settled` low from event T until the decision of event T - 1 has left, so pending stays up for the whole latency change.
  - Each side's 16 units report `coeff_bank_new` in `unit_bank_seen` (the scrubber's synchronized copy of `bank_in_use`), or that side's link domain is in reset.
- Both waits only move the clear later. `latency_settled` is high before T and falls at T, while the event number crossing needs two more events to reach T + 2, so a stale high sample cannot end a commit early.
- The `active_set` output of the register file and the `active_set` input of `alg_config` are no longer used. The output is tied to zero, and both ends can be removed with the top level.
- A `clk_hk` reset returns everything to reset values, `coeff_bank_new` included. The coefficient RAMs keep their contents, so the host must reload both banks after such a reset.

### Coefficient window

- Bank select 1 is the physical bank `coeff_bank_new`, and bank select 0 is the other one.
- Writes to bank select 0 are refused while a commit is pending, because that bank is still active for links before the target. Writes to bank select 1 are ignored. A refused write is not counted.
- Reads of either bank are allowed at any time. While pending, bank select 0 still returns the bank in use before the target.
- Towers 80 to 127 read zero and their writes are ignored without a port request.
- One request is held at a time. Only its busy and write bits are a `tmr_reg`. The bank and the write data are held in plain registers, and `coeff_unit` and `coeff_tower` come straight from the SPI address, which holds until the next header at least 80 `clk_hk` cycles later. The coefficient port must therefore finish every request within 80 cycles. Reads must already finish within 36.
- A window access while the port is busy is dropped, and a read then returns all ones.
- `coeff_port` takes the reply only from the side that holds the requested unit, on that side's `side_done`. The other side's sequencer may be answering the scrubber in the same cycle, and its codeword stays on its `read_code` for that cycle and the next.

### Counters across domains

Every counter adds every event of its kind, also when several units report in one cycle. The inputs are:

| Counter | Input | Domain | Most per source cycle |
|---|---|---|---|
| `COEFF_CORRECTED`, `COEFF_UNCORRECTABLE` | 16 unit pulses per side, and the scrubber's pulse | link, link, hk | 16, 16, 1 |
| `FIFO_CORRECTED`, `FIFO_UNCORRECTABLE` | 32 link pulses | alg | 32 |
| `LIST_CORRECTED`, `LIST_UNCORRECTABLE` | a 4-bit count | alg | 15 |
| `MAP_CORRECTED`, `MAP_UNCORRECTABLE` | a count of the scan reader's decoder reports (`MAP_STEP_WIDTH` bits) | alg | 16, sized for 36 |
| `SCRUB_COEFF_FIXED`, `SCRUB_COEFF_ERRORS`, `SCRUB_COEFF_PASSES` | scrubber pulses | hk | 1 |

The pulses of a group are added in their own domain into a registered count, and the count goes through `sum_sync`. Its source adds each cycle's count into a backlog per channel (the corrected and the uncorrectable sums of one link side share one crossing, and the six sums of `clk_alg` share another). Whenever the last handover has been acknowledged, it moves the backlogs into held registers and toggles a request, so the handshake runs without pause and an empty backlog hands over zero. The destination adds the held value once when it sees the toggle and returns it as the acknowledge. The held value stays still from its toggle until the acknowledge is back, and the destination reads it at least two of its cycles after it changed, so the held bits only need a routed delay under 40 ns, as for a FIFO entry.

A handover takes at most three destination and three source cycles, 3 × 20 + 3 × 13.3 = 100 ns from `clk_alg` (7.5 cycles) and 3 × 20 + 3 × 10 = 90 ns from a link clock (9 cycles). At the worst rate a backlog then holds at most:

| Sum | Most per handover | Backlog |
|---|---|---|
| FIFO, 32 pulses per `clk_alg` cycle | 8 × 32 + 32 = 288 | 9 bits (511) |
| map, a count of up to 36 per `clk_alg` cycle | 8 × 36 + 36 = 324 | 9 bits (511) |
| list, a count of up to 15 per `clk_alg` cycle | 8 × 15 + 15 = 135 | 9 bits (511), the width of the shared crossing |
| coefficient units of one side, 16 per link cycle | 9 × 16 + 16 = 160 | 8 bits (255) |

The count is therefore exact at any rate the inputs can produce, and `tb_control_hk` checks it with every input at its maximum in every cycle for 300 cycles. Up to 255 + 255 + 1 coefficient events land in one `clk_hk` cycle, so those counters take a 10-bit step.

- `CRC_ERRORS` and `EVENT_MISMATCH` are counted in `clk_alg`, where their pulses arrive. The 64 counters form two rings of 32 that rotate every cycle through one incrementer each, and a pulse waits in a hold flop until its counter comes round. Pulses on one link must therefore be at least 32 `clk_alg` cycles apart, which one event always gives. A clear crosses as a toggle and is applied when the counter passes the head. A `clk_hk` reset clears the rings and the hold flops through a two-flop synchronizer. The turn (the link at the head) is a pointer and is a `tmr_reg`. Its one-hot copy, which picks the hold flops, is refilled from the turn once per round, so an upset there spoils at most one round instead of moving every later count to the wrong link.
- `fifo_slip` crosses as a toggle (`pulse_sync`). Slips must be at least four `clk_hk` cycles apart.
- `map_corrected` and `map_uncorrectable` are counts per `clk_alg` cycle of `MAP_STEP_WIDTH` bits (parameter, 1 to 6). Since `46ece09` the scan reader adds the reports of its 16 decoders into 5-bit counts and the top level builds the register file with 5, so coincident map reports are all counted. A width of 1 takes a single pulse. The crossing is sized for 36 a cycle, the decoders of the map core before `d691ff3`, and the unit test runs with 6 and drives 36.
- `COEFF_CORRECTED` and `COEFF_UNCORRECTABLE` add the left side, the right side and the scrubber's reads. Host window reads report their flags in bits 30 and 31 and are not counted.
- A pulse during the reset of either side is dropped, and a handover that reaches `clk_hk` during its reset is lost.

### Status crossings

`STATUS` and `LINK_ALIGNED` pass through `sync_bits`. Their bits are independent, so no filter is needed.

`read_point_valid` and the receivers' aligned flags come from registers with synchronous resets, which keep their last value while their clock is stopped. The register file therefore clears them itself. Bits 2:0 of its `status` input are the clock monitors' present flags (`ref_present`, `left_present`, `right_present`).

| Shown clear | While |
|---|---|
| `STATUS` bit 8 | the reference is missing (bit 0), the ULC PLL is unlocked (bit 3) or `clk_alg` is in reset |
| `LINK_ALIGNED` bits 15:0 | the left forwarded clock is missing (bit 1) or the left link domain is in reset |
| `LINK_ALIGNED` bits 31:16 | the same for the right side (bit 2) |
| `STATUS` bit 6 | either side is missing or in reset |

Every clock loss holds its domain in reset, and `reset_sync` asserts without a clock, so the crossed reset alone clears the flags once the loss has reached the reset. The present flags cover the time before that, for example a reference loss that the ULC PLL has not yet reported. `EVENT_NUMBER` reads all ones while the reference is missing or the ULC PLL is unlocked, since `clk_alg` is then stopped and its crossing keeps the last number.

### Remote reads

The other status registers stay in their own domains. The SPI address (bits 3:0 for each link side, bits 8 and 6:0 for `clk_alg`) crosses into each domain through `sync_bits`, where it selects one word. Each of the three domains answers through its own `read_sync`:

- One cycle after the SPI read request the read is started, and the request toggle flips once the previous request has been echoed. The address has then been still for three `clk_hk` cycles.
- The remote domain sees the new toggle through `sync_bits`, takes one word with the address bits that picked it, and one cycle later sets its echo to the toggle. The word and echo cross back through `sync_bits` and hold until the next request.
- The read answers from the second sample in a row that carries the echo of this request, if its tag matches the address. The data bits were then taken one remote cycle before the echo and sampled one `clk_hk` cycle after it, so their path may be slower than the echo's by up to one remote cycle plus one `clk_hk` cycle.

A word left from an earlier request, the power-up word or a sample whose data bits lag the echo is therefore never returned. If the source clock is stopped, the echo never comes, the read is not answered and the SPI slave returns all ones. A request that is still unanswered holds back the next toggle of its domain until the clock returns, and a read started meanwhile sends its own toggle after that. Only 41 bits cross from `clk_alg` and 20 from each link side.

A per-link counter is taken into the word only as it passes the head of its ring, which adds up to 32 `clk_alg` cycles. `LINK_STATUS` is taken a few cycles after the request and may already belong to the next event.

### Crossings of triplicated state

Every triplicated register that another domain reads is a `tmr_reg_copies`, which brings out its three copies beside the vote. The receiving domain takes them with `sync_copies`, which gives each copy its own two flops in its own placement region and votes after the second flop, or with `sync_stable_copies`, which filters the vote as `sync_stable` does. An upset in one copy then never reaches the receiving domain, and no vote or logic stands in front of a synchronizer.

| Output | Copies port | Receiver |
|---|---|---|
| staged set and accept latency | `staged_set_copies`, `staged_accept_latency_copies` | `alg_config`, readout |
| target, pending | `target_event_copies`, `config_pending_copies` (the same copies as `coeff_target_copies`, `coeff_pending_copies`) | `alg_config`, readout, both `link_side` |
| bank | `coeff_bank_new_copies` | both `link_side` |
| `READ_MARGIN` | `read_margin_copies` | `event_control` |
| clock present flags (`clock_monitor`) | `ref_present_copies`, `link_restart_l_copies`, `link_restart_r_copies` | link domain resets |

The voted ports are kept until the receivers move to the copies. Until then the receivers listed still synchronize a vote (see Known weaknesses). The clock monitor now registers each present flag in a `tmr_reg_copies`, so the link restarts leave it from flip-flops through an inverter and a vote instead of from the decode of the watchdog counters, one `clk_hk` cycle later than before.

## Coefficient scrubber

`coeff_scrubber` walks the 32 coefficient RAMs on `clk_hk` through the scrub ports of both sides' `coeff_sequencer`. Its entry address is `{side, unit, bank, tower}` with the tower fastest, so a pass covers 2 banks × 128 entries of each RAM, which is every word that port B can address. One `tmr_reg` holds the state, the entry, the cancel flag, the window age and the wait count (26 bits). The read code and the corrected codeword are datapath, since a write-back spoilt by an upset is only a new single-bit error.

| State | Action |
|---|---|
| READ | request a read of both halves, capture `coeff_read_code` on `scrub_done` |
| CHECK | decode, pulse `corrected` or `uncorrectable`, encode the corrected data, go to HOLD only for a corrected word that was not cancelled |
| HOLD | wait for the host bus to be idle and, where needed, for the window |
| WRITE | request a write of both halves, pulse `fixed` on `scrub_done` |

The sequencer's READ0, READ1 and its reply cycle make one scrubber READ, and its WRITE0 and WRITE1 one WRITE. A clean entry takes 6 `clk_hk` cycles.

### Write window

A write-back needs the window when its tower is below 80 and its bank is the unit's synchronized `bank_in_use`, or either bank while `coeff_pending` is high, and the side's clock is reported present. Towers 80 to 127 are never read by port A and need no window.

The scrubber cannot withdraw a request, and the sequencer serves a host request first, so a write issued late in a window could land after it. We therefore issue a windowed write-back only in the first three cycles after the unit's synchronized `coeff_quiet` rises, and only when `coeff_request` and the side's `unit_request` are low. The sequencer is then idle and sees no host request in the next cycle, so it takes the write at once. Counting from the first cycle r in which the synchronized copy is high, the request is decided by r + 2, visible at r + 3, and both halves are written at the edges ending r + 4 and r + 5. The window seen from `clk_hk` lasts at least eight cycles (r to r + 7), so both writes fall inside it.

In link cycles, the synchronized copy rises at most 60 ns after cycle 178, at cycle 184, and the last write edge is 120 ns later, at cycle 196, before `coeff_quiet` falls at 200 and well before the first read at 212. The earliest write is after cycle 178, when the last read has ended (175).

A write-back that finds no window within 128 cycles (2.56 µs, more than one frame) is dropped, and the entry is repaired on the next pass. This bounds the pass when a unit has its clock but no frames.

### Host writes

A host write to the held entry, seen on `unit_request`, `unit_write`, `unit_bank` and `unit_tower` at any time from the READ request until the write-back is issued, cancels the entry's scrub. Since every write-back is issued with the host bus idle, no host write can fall between the decision and the write itself.

### Pass time

`tb_scrubber` measures 0.988 ms per clean pass (8,192 entries × 6 cycles × 20 ns = 0.983 ms, plus the write-backs). The worst pass assumes every entry needs a write-back, the 2,560 windowed entries (towers 0 to 79 of the bank in use in 32 units) each wait the full 128 cycles, and a host access every 5.6 µs takes 6 cycles:

| Part | `clk_hk` cycles |
|---|---|
| reads of 8,192 entries | 49,152 |
| 5,632 write-backs without window, 6 cycles each | 33,792 |
| 2,560 windowed write-backs, 128 + 6 cycles each | 343,040 |
| host accesses, 2.2 % | 9,400 |
| worst pass | 435,384 (8.7 ms) |

In the fifth pass of `tb_scrubber` the 80 windowed write-backs each took at most 1,920 ns (96 cycles) from the decision to the written word, and the 128 others at most 120 ns (6 cycles). The 208 write-backs added 163 µs to the 0.983 ms of a clean pass, because each windowed entry of one unit waits for that unit's next frame.

The longest time between two reads of one word is one pass, so every word is read within 8.7 ms against the 10 ms of the requirements. While a commit is pending, both banks need the window, but pending lasts at most 12 events (24 µs), which adds at most 12 windowed entries.

### Counts

| Pulse | Counted in |
|---|---|
| `corrected` (a scrub read found a single-bit error) | `COEFF_CORRECTED` |
| `uncorrectable` (a double-bit word was found) | `COEFF_UNCORRECTABLE`, `SCRUB_COEFF_ERRORS` |
| `fixed` (a corrected word was written back) | `SCRUB_COEFF_FIXED` |
| `pass_done` | `SCRUB_COEFF_PASSES` |

A double-bit word is never written and is counted again in every pass, about a thousand times a second, until the host rewrites it. A cancelled scrub counts its read but no fix.

## Lane configuration

`alg_config` holds no set register of its own. The three copies of the staged set cross through `sync_copies_hold`, which gives each copy two flops that keep their value while `hold` is high, and the vote of the second flops is the set in use. `hold` is high while a commit is pending and no scan has yet reached its target. Otherwise the set in use follows the staged set, which does not move then.

- Pending and the target cross through `sync_copies`. Both change in the same `clk_hk` cycle, and a bit caught changing is settled one `clk_alg` cycle later, so the switch decision waits until pending has been seen for two cycles and never pairs a new pending bit with an old target.
- An accept raises pending and moves the target four `clk_hk` cycles (80 ns) before the staged set changes, so `hold` is high before the new staged bits reach the first flops, and the lanes keep the old set.
- The first `scan_start` with pending seen for two cycles and `(scan_event - T) mod 2^16 < 2^15` sets `switched` (a `tmr_reg`), which releases `hold` until pending falls. The new set reaches the lanes in cycle 3 of that scan. The lanes register the set and first compare in cycle 12 of a scan, and the previous scan's last compare lies about ten cycles before the next `scan_start`, so no event sees a mixed set.
- A reset sets `first` (a `tmr_reg`), which releases `hold` until the first `scan_start`. The set in use then follows the staged set through the reset, as "Clocks and resets" asks of a domain leaving reset. The synchronizer flops themselves are never reset.
- A copy of the set in use is repaired by the next load while `hold` is low. While `hold` is high, at most until the target scan about four events after the commit, an upset copy stays wrong and the vote masks it.
- A register file reset moves the staged set at once. The set in use follows within three cycles, in the middle of a scan, and that event can see a mixed set.

The old `alg_config` kept a `tmr_reg` set in use beside the copy crossing, 1,401 flip-flops and 468 LUTs (control run record, Lane configuration and map counters).

## Shared CDC blocks

| Module | Use |
|---|---|
| `reset_sync` | asynchronous assert, synchronous release through 3 flops |
| `sync_bits` | two flops per bit, no reset |
| `sync_stable` | `sync_bits` plus a register that only takes two equal samples in a row |
| `pulse_sync` | toggle synchronizer, pulses at least four destination cycles apart, never reset |
| `gray_sync` | registered Gray code into `sync_stable`, decoded and registered |
| `count_sync` | free-running Gray counter that reports its change per destination cycle |
| `sum_sync` | per-cycle counts added into a backlog and handed over whole by a toggle handshake |
| `sync_copies` | three copies of a `tmr_reg_copies`, each through its own two flops, voted after them |
| `sync_copies_hold` | `sync_copies` whose flops keep their value while a receiving-domain hold is high |
| `sync_stable_copies` | `sync_copies` followed by the agreement filter of `sync_stable` |
| `read_sync` | one word read from another domain per request, answered with the echo of its own request toggle |

The synchronizer flops have no reset so that a reset on either side cannot make an edge or a pulse the sender never made.

## Unit tests

`tb/control/run_tests.sh` lints the eight RTL files with Verilator, runs the four testbenches in Icarus and then runs each one again with every planted fault of the table below. It fails unless each clean run ends in its PASSED line with no failure and each planted run reports at least one failure.

`tb_merge_framer` drives 60 events through eight model lane lists and compares `frame_data` in every cycle, idle cycles included, with a frame built from a full sort of every object and a bit-serial CRC. Lane k of the model holds phi 4k to 4k+3 only, as the lanes do. The CRC model is checked against a known answer from the standard CRC-16-CCITT. Events include empty lists, full lists, energy ties, words that tie but for phi in several lanes, no lists before the frame, frame starts 1, 2, 3 and 60 cycles after `lists_ready` (the last with the next merge starting during the frame), a `clk_alg` reset in mid-frame and in mid-merge, a frame start and a merge in the first cycle after a reset, and upsets in two copies of the framer state and one of the merge state.

`tb_control_hk` runs the SPI slave, register file and `alg_config` on unrelated clocks (`clk_hk` 19.997 ns, `clk_alg` 13.331 ns, link clocks 10.007 and 9.991 ns, SCK 10 MHz) against a coefficient port model. It reads every register's reset value and writes every RW class, then covers a stopped link clock, transfers of the wrong length, commits accepted and refused, two threshold raises in mid-run (the second across the event number wrap after a jump), the coefficient window, every counter, upsets, `clk_hk` resets and a `clk_alg` reset in mid-traffic with an access in the first cycle after each. It also covers the extension bus, CONTROL bit 5, every counter with coincident events and at the worst rate, the pending clear against late bank reports and a latency change, and the copy crossings. For the remote reads it keeps the right link clock stopped from power-up until the first `EYE` read of link 16, whose tag the power-up word carries, stops each of the right link clock and `clk_alg` after a read and reads the same register again, and drives `STATUS` with each clock missing and with `clk_alg` stopped in reset. It then runs 54 rounds of `READ_POINT`, `LINK_STATUS` and two `EYE` reads of the right side with the data bits of the crossed answer words 2 ns behind their echo and tag bits and `clk_alg` at 13.5 ns, so that the phase between the domains moves from read to read. Each read must return its own register's value. The run also reports the longest remote read that the SPI slave took. Pulses on one link are 40 `clk_alg` cycles apart. The register file is built with `MAP_STEP_WIDTH` at 6, so the map counters take counts of up to 36. The staged set assertion starts six `clk_hk` cycles after pending rises, and twelve `clk_alg` cycles after it behind the crossing, where the set in use may change only after the switch decision. Each scan's set is logged as the lanes have it in cycle 11. The latency model settles ten events after the target for one commit and six for the next, in turn, so that the latency change ends one commit and the late bank report of unit 20 the next.

| Check | Planted fault that it catches |
|---|---|
| frame order against the golden sort | one lane list out of order (`list`) |
| pop of an empty list | a pop at every `lists_ready` (`pop`) |
| header, objects, CRC, idle words | one bit flipped in each (`header`, `object`, `crc`, `idle`) |
| framer state under upsets | two copies hit at once (`upset2`) |
| register reads over SPI | one MISO bit flipped (`miso`) |
| wrong-length transfer ignored and counted | a 56-bit write in its place (`length`) |
| counters | one extra CRC error pulse (`counter`) |
| commit refused, thresholds out of order | thresholds in order (`order`) |
| commit refused while pending | the second commit sent after pending cleared (`pending`) |
| staged set stable while pending | all three staged copies overwritten (`staged`) |
| switch exactly at the target event | `alg_config` sees the scan event plus one (`switch`) |
| coefficient window data | the port model flips a read bit (`coeff`) |
| `READ_MARGIN` under upsets | two copies hit at once (`upset2`) |
| registers after a `clk_hk` reset | the reset not asserted (`hk_reset`) |
| first-cycle scan and count after a `clk_alg` reset | the scan and pulse left out (`alg_reset`) |
| CONTROL bit 5 gives one `control_measure` pulse | bit 4 written instead (`measure`) |
| extension reads answered by the responder, also 31 cycles late | one data bit flipped by the responder (`ext`) |
| extension read time-out answered all ones by the register file | the responder answers it (`ext_timeout`) |
| every new counter with coincident events (32 FIFO links, 36 map decoders, 16 units per side, counts of 15, scrubber pulses) | one more event in each group (`coincident`) |
| the summed counters at the worst rate, every input at its maximum for 300 cycles | one more cycle of each (`rate`) |
| pending clears only after every unit reports the new bank | the right side's report forced true (`swapped`) |
| pending clears at all with a late unit | unit 20 never reports (`bank_report`) |
| pending clears only after the latency change | `latency_settled` forced high (`settled`) |
| one copy of `READ_MARGIN` held wrong never crosses through `sync_copies` or `sync_stable_copies` | two copies held wrong (`copies`) |
| the set in use held from the commit until the target scan | `hold` forced low in `alg_config` (`hold`) |
| single-bit words repaired once and counted once, in both banks and on the parity bit | the write-back codeword forced to zero (`repair`) |
| a double-bit word counted in every pass | the uncorrectable flag forced low (`double`) |
| a double-bit word never written | that word decoded as corrected (`written`) |
| no write into a read bank outside the synchronized window, and no port B write while port A reads that bank | the window forced open (`window`) |
| a host write between the scrub read and the write-back cancels the write-back | the host write match forced low (`cancel`) |
| every entry read in every pass, pass and read gap under 10 ms | the limit set to 0.5 ms (`pass`) |
| each write-back within the cycles that the pass time derivation allows (134 with the window, 6 without) | 5 allowed without (`latency`) |
| commit refused while the offset is pending or the read point is not valid | the refusal flag forced off (`numbered`) |
| `STATUS` bits 6 and 8 and `LINK_ALIGNED` cleared for a missing clock or a stopped domain in reset | the masks forced off (`lost`) |
| `READOUT_STATUS` fewest count never above the free count of the same read | the fewest count of the cycle before the read returned (`fewest`) |

`tb_scrubber` runs the scrubber against the real `coeff_port`, both sides' real `coeff_sequencer` and 32 `ram_tdp` blocks, whose port A is read by model frames (towers at link cycles 12 to 171, `coeff_quiet` from 178 to 199, frame heads 7 cycles apart from unit to unit). It plants single-bit upsets in both banks, on towers below and above 80 and on the parity bit, and one double-bit word, then runs five passes: a plain one, one with the left clock stopped and reported missing and a host write landing after the scrub read of an upset entry, one with a commit pending that reaches its target and swaps the banks, one that must find nothing new, and one in which 80 entries of one unit's bank in use and all 128 entries of another unit's other bank need a write-back. Two more passes drop and then repair a write-back without a window, and in the eighth the host reads 60 entries of both sides with their own values back to back through `coeff_port`, so that many reads end while the other side answers the scrubber. Every read must return its entry with bits 30 and 31 clear. The link side's `coeff_quiet` and `bank_in_use` ports do not exist yet, so the frames and the bank choice are the bench's own model of the unit interfaces. A planted run stops at its first failure.

`tb_readout_status` drives the free slot count of `readout_registers` on a random walk that moves in about half the `clk_hk` cycles and reads `READOUT_STATUS` 3,000 times, 1 to 40 cycles apart. Each read must return the free count of its request cycle and the fewest count from the previous read's request cycle to its own.

`tb_remote_tear` drives the SPI slave and register file alone and makes 216 pairs of `READ_POINT` and `LINK_STATUS` reads at swept phases, with the 32 data bits of the `clk_alg` answer word arriving 0.5 to 2 ns after its tag and echo bits at the first flop of `alg_read.answer_crossing`. Each read must return its own register's value. A planted delay of 40 to 60 ns, more than the crossing allows, must fail it.

`tb_scrubber_link` runs the scrubber against the real left `link_side`, fed by 16 `link_source` models of the link tests at different bit offsets, with its FIFOs read on `clk_alg`. The right side is a stand-in that answers every scrub read with a clean word. The scrubber is held until all 16 pairs are aligned and then walks the left side's 4,096 entries while every unit reads frames. It plants four single-bit upsets in the bank in use and one in the other bank, and checks them repaired and counted once, with the window assertion of `tb_scrubber` on the sequencer's port B writes and a collision check against each calibration unit's own `reading` flag and bank, widened by one link cycle on each side. A run takes about 20 minutes, so `make -f flow/control.mk control-link` runs it and its `window` plant outside `control-test`.

## Known weaknesses

- With `synth_ecp5 -nowidelut` the register file and SPI slave take 3,324 LUT-equivalents (a `CCU2C` counted as two) and 2,732 flip-flops against targets of 2,500 each (control run record, Remote reads, lost domains, commit refusal, coefficient replies and READOUT_STATUS). The summing counters with their crossings take about 990 of the LUTs, the two `EYE` selections 364 and the two set field selections 239 (control run record, Lane configuration and map counters).
- `alg_config` holds 975 flip-flops against a target of 700. The copy crossing of the set alone needs 864, so only a serial crossing could go lower, and it would need a second triplicated set of 432 flops.
- While a commit waits for its target, the held copies of the set in use are not repaired. Two upsets in different copies of one bit inside those four events would reach the lanes.
- A register file reset moves the set in use in the middle of a scan, and that event can see a mixed set.
- The project flow (`synth_ecp5 -abc9`) maps `tmr_reg` at about four LUT4 per bit, because each copy keeps its own next-state logic, while `-nowidelut` without `-abc9` shares it at two. The figures above use `-nowidelut`.
- `link_side` and `event_control` still synchronize the voted value of some register file outputs, which breaks the crossing rule of "Clocks and resets" until they move to the copies. The crossing check has run on `alg_config` (`make -f flow/control.mk control-cdc`) and not on them.
- `latency_settled` is taken with one `sync_bits`. If the readout holds it in a `tmr_reg`, it must register it once before the crossing or bring out its copies.
- The merge relies on lane k holding phi 4k to 4k+3. A lane that broke this would merge heads in the wrong order when they tie on every bit but phi.
- A read of a register in a domain whose clock is stopped returns all ones. `tb_control_hk` checks this for `EYE` with the right link clock stopped and for `READ_POINT` and `LINK_STATUS` with `clk_alg` stopped, against its own models of both domains.
- The commit refusal needs `offset_pending` from `event_control`, which `map_core` does not bring out yet. Left unconnected it reads low in the Verilator build, and the refusal then follows the read point alone, so a commit in the event between the installation of R and the first read can still take its target from the count. Synthesis leaves an unconnected input undriven, so it must be wired before the next layout.
- The late data bits of the tearing check are a bench model (forced synchronizer inputs with a 2 ns transport delay). The routed skew of these paths has not been checked.
- Out of context the list heads come from flops placed next to the merge. The head-to-winner path and the framer output to `obj_pad` must be checked in the full-chip run.
- The register file now adds the 16 unit pulses of each side, but the top level still ORs them into bit 0 until it is rewired, so coincident coefficient corrections still count once in the built design. Coincident map reports are counted since `46ece09`, but no top-level test drives more than one map correction in a cycle.
- Until `link_side` drives `bank_in_use`, the top level must tie `unit_bank_seen` to the new bank, or a commit never clears. A unit whose link has its clock but no frames keeps reporting the old bank and blocks every later commit, unless `link_side` reports the selection rule's bank without frames.
- A write-back that waits 128 cycles without a window is dropped until the next pass. A unit with a running clock but no frames and `coeff_quiet` low therefore keeps a single-bit error in the towers 0 to 79 of its bank in use, which port A does not read while it has no frames, until frames return.
- The upper 512 words of each coefficient block are not addressable from port B and are never scrubbed. No port reads or writes them.
- Against the real `link_side` the scrubber was run on the left side only, with frames running, no commit pending, no clock loss and no host access. Those cases ran only against the bench's own model of the frames, `coeff_quiet` and `bank_in_use`. The worst pass time is derived, not simulated. No bench drives a `clk_hk` reset during a pass or an upset in the scrubber's own state.
- A commit is refused while a coefficient window request is in flight. SPI timing makes this unreachable, and no test drives it.
- Counter saturation is not tested, since it takes 255 events per link or 65,535 counts.
- Verilator only lints these files. The testbenches run in Icarus.
