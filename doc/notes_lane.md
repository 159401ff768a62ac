# Lane array notes

These notes record what we decided where the specification and the unit interfaces leave room, and what the other units must know about `lane_array`.

## Timing of a scan

Cycle 0 is the cycle in which `scan_start` is high. The lanes trust the column schedule of the unit interfaces (columns 2 to 7 every 2 cycles from cycle 0, columns 8 to 37 every 4 cycles from cycle 12) and never look at `column_eta`, so `lane_array` has no such port.

| Event | Cycle |
|---|---|
| `scan_event` and `scan_link_status` sampled | 0 |
| window for candidate eta e loaded | 4e - 2 |
| object word of (eta e, phi 4k + j) leaves lane k | 4e + 5 + j (21 to 144) |
| last object written into its list | 145 |
| lists swap | 146 |
| `lists_ready` high, heads valid, `lists_event` valid | 148 |

The fixed latency from `scan_start` to `lists_ready` is therefore 148 cycles, 12 cycles after the 136-cycle scan. The next `scan_start` may come 145 cycles after the last one at the earliest, because the scan counter must reach the swap. The event period gives 150.

Each lane registers its own copy of the configuration inputs, sampled between cycles 14 and 139 of a scan. They must therefore hold from `scan_start` until the next `scan_start`, which is what `alg_config` does.

## Candidate lanes

Each lane sums and keeps only its own four ROIs of every column, phi 4k+2 to 4k+5, five columns deep. The window of a lane also needs phi 4k-2 to 4k+1, and it reads them from the history of lane k-1 when it loads. So every ROI of the map is summed and held once, and the lanes are chained in a ring by these 240-bit history buses.

The window holds only the 5x5 ROIs of the current candidate. It is loaded once per eta and then shifts down one phi per candidate, taking the next ROI of each row from the own history. The history takes the next column in the same cycle as the load, so during the four candidates row r of the window is column r-1 of the history. Row 0 has left the history by then, so its three ROIs at phi 4k+3 to 4k+5 are copied at the load. No column follows the load of eta 34, so that load shifts the history by itself. This relies on the column schedule of the unit interfaces, as the rest of the lane already did.

The centre four hadronic ROIs of a column are kept in flip-flops, four columns deep (192 per lane). The column a candidate needs is the oldest one held, which the next column pushes out. The push of the next column and the read of candidate 3 fall in the same cycle, and candidate 3 takes the value from before the push. These ROIs sat in distributed RAM rings until the list words took a code (see List word protection), and a shift register needs no read multiplexer.

The strict comparisons of the window pattern and their relaxed form at the eta edges share one carry chain: `{centre, edge} >= {neighbour, 1}` is `>` when the edge flag is low and `>=` when it is high. The edge flags of the five rows are registered with the eta at each load. Lane 0 keeps a separate `>=` behind the candidate for the ring election.

The hadronic isolation limits are compared in stage 3, straight from the product registers, and the ring limits in stage 4 after one relay, when the ring sum is ready. The three isolation bits then wait one stage. The object word leaves in the same cycle as before.

## Sorted lists

Each list keeps up to 16 words in fixed slots with a 4-bit rank per slot. A new word is compared with every slot in one cycle and written in the next. It takes the next free slot, or the slot of rank 15 once all 16 are full, and every slot it beats moves down one rank. A word that every slot of a full list beats is dropped. Because the comparisons are registered, the word written in the cycle before is compared with the new word separately and patched into the result. So a list takes one word per cycle, and two cycles after the last word it may swap.

A lane emits its objects in eta then phi order, so the low key field (eta and phi, compared inverted) of a new word is always below that of every word already held. A tie on the high field therefore always goes to the word already held, and the lane array's lists (`ORDERED` = 1) keep and compare only the 20-bit high field in their slots. With `ORDERED` = 0, which the list testbench uses, the slots keep the whole key.

The whole word goes with its check bits to a distributed RAM (nine 16x4 cells per event parity, 18 per list) at the slot it fills, in the same cycle as the slot. At a swap the ranks are copied to the published half, the collecting slots are emptied and the RAM banks change roles. A write in the swap cycle itself is dropped, because once the list is full that slot belongs to the list being published.

The head is the published slot whose rank equals the number of pops so far. The RAM is read one rank ahead of the head into a 36-bit register (`next_code`), and a head load only decodes that register. The slot of the rank after it is held as a binary index, found from the published ranks at each load, so a pop in every cycle is allowed. In the swap cycle the best word is read from the bank being published at `best_index`, a slot register that follows every write (a word that no slot ranks above becomes the best), and the slot of rank 1 is found from the collecting ranks. The first head appears two cycles after the swap, as before.

We chose ranked slots over a systolic insertion array after both were built. The systolic array met 100 MHz on one seed too, but it needed 16 cycles to settle (`lists_ready` at cycle 161), and its shifting stages and popping shift register cost about 1,500 more LUTs and 1,200 more flip-flops over the eight lists by the Yosys count.

## List word protection

The list words are the only data of the lane array in RAM, and they carry the (36,29) SECDED code of the block RAM words, with the same bit positions. The store keeps the seven check bits above the 29 data bits, overall parity first. The encoder and decoder sit in `sorted_list.v` and take any width, because the list testbench runs 32-bit words (39 bits stored).

- The check bits are encoded from `insert_word` and registered with it in the compare stage, so a word and its check bits are written together.
- The decoder sits between `next_code` and the head register. The head is loaded with the corrected word.
- A single-bit error in any of the 36 bits is corrected. The list raises `corrected` in the cycle in which that head appears.
- A double-bit error raises `uncorrectable`. The data bits pass as read, and the lane array clears bit 25 of that head (the link quality bit, `FAULT_MASK` of the list). The object is flagged rather than dropped: it leaves marked like an object over a bad link, and the lane's later objects stay in the list. A head of code 0 would end the lane's list at the merge, so two flips that clear the whole code field lose the lane's remaining objects of that event.
- Each flag marks one read, either the first head after a swap or a pop that finds a word. A head that stays at the front is not counted again.

`lane_array` adds the eight flags of each kind in one cycle, because every list can read a word in the same cycle (at the first head after the swap all of them do).

| Port | Clock | Meaning |
|---|---|---|
| `list_corrected_count[3:0]` | `clk_alg` | heads loaded with a single-bit error two cycles before, 0 to 8 |
| `list_uncorrectable_count[3:0]` | `clk_alg` | heads loaded with a double-bit error two cycles before, 0 to 8 |

A head load in cycle t (a pop, or the cycle after `swap`) shows the head in cycle t+1 and its count in cycle t+2.

Every word that a list reads was written in the event that the list publishes, after the swap before the one that publishes it. A slot that no object filled is never read, because the published list only reads filled slots. So the write of each event is the scrub of every word that will be read, for as long as `clk_alg` runs, and an upset never outlives its event. Note that a slot that no object fills keeps its old word, with any upset in it, until an object fills it. That write replaces the whole word before any read, so the old word is never seen, but such a slot is not rewritten every event.

We chose by cost. The encoder and decoder take 138 LUT4 per list when synthesized alone (see Area). A (18,12) code on the hadronic rings would need two more RAM cells per ring, four encoders and a decoder per lane, about 1,000 LUTs over the array by our estimate. Keeping the list words in flip-flops would take 7,424 flip-flops and a 32-way read multiplexer of 29 bits per list. The hadronic ROIs in flip-flops cost 1,536 flip-flops and free 96 RAM cells, because a shift register needs no read multiplexer. The counts as built are under Area.

## Decisions

- The ring flag is set on every object that the ring election makes a maximum. An object can never pass both the pattern and the ring election, because a closed row puts an ROI of equal energy at phi 30 or 31, where the pattern is strict. So no object is a maximum twice.
- The row check of the ring election compares 12-bit ROI energies of the candidate's eta row for equality with lane 0's phi-0 energy. The row is column 1 of the ROI histories, which holds still from the cycle of lane 0's first candidate until three cycles later, so the check reads the histories directly. Each lane checks the four ROIs it keeps, phi 4k+2 to 4k+5, and phi 0 is taken from lane 7, which keeps it.
- Each list stores 29 data bits and 7 check bits per object. Bits 5:3 of the word (phi div 4) are the lane number for every object of a lane and are put back at the head. Leaving them out of the key does not change the order inside a lane.
- An empty list slot is the all-zero word, and `list_head` is zero once a list has been popped as often as it held objects.
- A pop while `lists_ready` is high already removes the first head, because the heads are valid in that cycle.
- The scan counter is triplicated with `tmr_reg`. The lane pipelines, the windows, the hadronic ROIs and the list slots are datapath registers that every event overwrites or clears, so an upset there spoils one event.
- A reset clears the counter, the lane pipelines and both halves of every list. An event cut by a reset gives no `lists_ready`, and the heads read zero from the first cycle after the reset.
- Every comparison in the RTL is written as `a >= b` (or its negation), because Yosys maps that onto the carry chain alone and adds LUTs after the chain for `a > b` and `a <= b`.

## Densest pattern of maxima

Maxima can never sit on every other ROI. Two maxima two ROIs apart in eta compare each other with `>` one way and `>=` the other, which no pair of energies satisfies, and the same holds in phi and on the diagonals. The densest legal pattern therefore puts maxima on every third ROI in eta and phi. The testbench builds it from 2x2 tower blocks with one empty tower between them, which keeps every block a maximum whatever the block energies are, as long as each block is more than half of its neighbours. That gives 110 maxima, 22 of them in each of lanes 0, 3 and 6, so those lists overflow and must keep their best 16.

## Verification

`make -f flow/lane.mk lane-test` runs the Verilator testbench (`tb/lane/lane_bench.cpp`) on three seeds and the Icarus testbench of one sorted list (`tb/lane/sorted_list_tb.v`). The golden model in the Verilator testbench was written from the specification text, not from the RTL. It compares every one of the 992 positions of every event in the exact cycle it leaves its lane, every head of every list, the `lists_ready` cycle and `lists_event`. The named cases add their own expectations, written from the case itself rather than from the golden model.

The list testbench runs a second list with `ORDERED` = 1 on the same words, with the position replaced by the insert count of the event, and checks its heads the same way.

Upsets are planted in the list store through hierarchical writes (VPI in the Verilator testbench) in the swap cycle, after the last write and before the best word is read. No port of the RTL serves them.

- The lane testbench has five events with one flipped bit in every word of the half being published, in every lane, and five with two, on the densest pattern with one block moved into lane 7, so that all eight lists hold words. Each lane flips the same bits in all its words, and the five rounds reach all 36 stored bits. The golden lists expect unchanged heads after one flip, and after two flips the data bits as read with bit 25 cleared. Each case expects as many counted reads as its lists hold words, all of one kind, and a count of 8 in the cycle after `lists_ready`.
- In every cycle of every event, the testbench compares both counts with the head loads it saw two cycles before, weighted by the flips it planted in the words read for them (`list error counts`).
- At every read of the store it checks that the word was written after the swap before the one that publishes it (`list word rewritten`).
- The list testbench flips one random bit of every filled word of the half being published in one event of four, and two random bits in the next, on both lists. It follows each word to its rank, expects the corrected word after one flip and the word as read with `FAULT_MASK` cleared after two, and counts the flags of each event against the words read.

`make -f flow/lane.mk lane-mutants` feeds each check a bad input and fails unless every run fails. For the checks above the bad inputs are two flips where one is expected and the other way round (`upset_single`, `upset_double`, and `UPSET_SWAP` in the list testbench), flips that the count model is not told of (`upset_unmarked`), and a model that forgets the writes to slot 0 (`rewrite`).

## Area

The figures below are Yosys cell counts of `lane_array` alone, from `make -f flow/lane.mk BUILD=build/lane2/<step> build/lane2/<step>/ooc/lane_array.json` (`synth_ecp5 -nowidelut`, Yosys 0.69). The first row is 95367c6 and the last is 98fbafd. The rows between are working states on the way, synthesized but not committed. The third row had the fault at eta 34 described under known issues. LUTs are counted as LUT4 + 2 CCU2C + 6 per TRELLIS_DPR16X4 (four RAM LUTs and two RAMW LUTs as the packer places them). The targets for the array are 17,000 flip-flops and 18,400 LUTs, the candidate lane line of the requirements, with the same 48 multipliers and no block RAM.

| Step | LUT4 | CCU2C | DPR16X4 | LUTs | Flip-flops |
|---|---|---|---|---|---|
| before | 10,662 | 5,454 | 0 | 21,570 | 28,958 |
| list words in RAM, high key only in the slots | 8,840 | 4,766 | 128 | 19,140 | 24,245 |
| ROIs summed and kept once, isolation relays cut | 8,780 | 4,378 | 128 | 18,304 | 19,501 |
| 5x5 window, hadronic ROIs in registers | 9,788 | 4,392 | 128 | 19,340 | 18,365 |
| hadronic ROIs in RAM rings | 8,776 | 4,392 | 224 | 18,904 | 16,829 |
| one carry chain per strict comparison | 8,033 | 4,452 | 224 | 18,281 | 16,757 |
| per-lane valid flags (5be5212) | 8,049 | 4,452 | 224 | 18,297 | 16,757 |
| list words under SECDED, hadronic ROIs in a shift register | 9,207 | 4,464 | 144 | 18,999 | 18,357 |
| syndrome range from a table | 9,213 | 4,448 | 144 | 18,973 | 18,357 |
| store read one rank ahead | 9,252 | 4,442 | 144 | 19,000 | 18,693 |

The last four rows come from `make -f flow/lane.mk lane-ooc` with `BUILD=build/lane_l_base` at 5be5212 and `BUILD=build/lane_l` for the three working states of the list code, which are runs 8 to 10 of the out-of-context record. The last row is the committed RTL. Synthesized alone (`synth_ecp5 -nowidelut -top list_code_encode` and `list_code_decode`), the (36,29) encoder takes 41 LUT4 and the decoder 97 LUT4. One 29-bit list went from 434 LUT4, 176 CCU2C, 16 DPR16X4 and 590 flip-flops to 587 LUT4, 179 CCU2C, 18 DPR16X4 and 599 flip-flops with the code, before the read-ahead register.

The fourth step alone costs LUTs because Yosys built the hadronic store as registers with a read multiplexer. It only pays together with the RAM rings. The last step saves 743 LUT4 for 60 more CCU2C, because Yosys had derived the old strict comparisons from the `>=` chains with LUTs after them.

At 98fbafd the whole design packs into 63,453 `TRELLIS_COMB` (75.9 %) and 55,235 `TRELLIS_FF` (66.0 %) by `make -f flow/full.mk pack` on a clean export of that commit. Placement and routing of the whole design were not run for this change.

By the register widths, the 5x5 window with its copied tail holds 336 bits per lane against 468 for the 8-wide window. We also considered a window read straight from a history that lags one column. It would drop about 420 flip-flops per lane, but by our estimate its 300 four-way multiplexers would add about 420 LUTs per lane, which the LUT target does not hold, so it was not built.

## Known issues

- The array misses both targets with the list code: 19,000 LUTs against 18,400 and 18,693 flip-flops against 17,000 by the count above. Before the code it met both with 103 LUTs and 243 flip-flops to spare. The code costs about 1,220 LUT4 (153 per list) and 16 RAM cells over the eight lists. Moving the hadronic ROIs into flip-flops paid back 96 RAM cells (576 LUTs by the count) for 1,536 flip-flops, and the read-ahead register that timing needed costs 336 flip-flops more. A coded RAM ring for the hadronic ROIs would have stayed near the flip-flop target at about 1,000 more LUTs (an estimate, not built). We preferred flip-flops, because the whole design uses 76.6 % of its logic cells and 55.9 % of its flip-flops. No attempt to win the difference back elsewhere in the lanes has been made yet.
- nextpnr packs the array into 21,622 `TRELLIS_COMB` and 144 `TRELLIS_RAMW` (run 10), against 20,939 and 224 at 5be5212 (run 7). The packer's count is above the Yosys count in every run recorded (24,424 against 21,570 for run 5), and we have not traced where the difference comes from.
- Two flips that clear the whole code field of a list word make its head read as an empty list, and the merge then stops taking that lane's objects for the event.
- A list slot that no object fills keeps its old word until a later event fills it (see List word protection). The old word is never read, but the slot is not rewritten every event.
- `sorter_top` does not yet connect `list_corrected_count` and `list_uncorrectable_count` to the register file's `list_corrected` and `list_uncorrectable` inputs, which are left unconnected, so LIST_CORRECTED and LIST_UNCORRECTABLE cannot count in the whole design yet. Once connected they count list reads only, because the hadronic ROIs no longer sit in RAM.
- The first change of the ROI histories, before the last load shifted them by itself, passed the lane testbench and failed four top-level cases (`corrupt_event_number`, `crc_error_quality`, `densest_maxima`, `truncated_frame`). Each got a ring-flagged object at eta 34, phi 0 where phi 31 was expected, because the ring election read the row below. The lane testbench now has a ring plateau at eta 34 whose row below does not close (`ring plateau at the last eta`). It fails when the last load does not shift the history.
- Run 10 meets 100 MHz out of context on seeds 1, 2, 4 and 5 (112.64, 103.21, 112.52 and 111.66 MHz) and misses it on seed 3 (96.19 MHz), where a ring multiplier sits far from its registers. Run 7 at 5be5212 had 122.29 and 113.74 MHz on seeds 1 and 2.
- No testbench case flips a bit in a hadronic ROI, because those ROIs are now flip-flops and have no RAM word. An upset there spoils the candidates of one column, as in any datapath register.
- The out-of-context runs cannot see the routes from the map reader and `alg_config` into the lanes, which are untimed ports there. The history buses between neighbouring lanes are timed.
