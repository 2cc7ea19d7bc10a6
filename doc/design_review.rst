Design review
=============

The plan was reviewed against the requirements before design work began, by reviewers who had no part in it. They worked concrete cases through the plan and reported only faults they could show. Each finding was confirmed and the plan was changed (rows 1 to 14). The changed plan was reviewed a second time, which found five more cases (rows R1 to R5), and each of them was fixed as well.

The last column names the runs that cover each case. The ``+test=`` runs are those of the top-level testbench, and each passes on the present RTL. The message model and the pipeline model pass, and each broken variant ends in its counterexample (see *Protocol models*). A flow run that has not been made is marked planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - BK2 wrote back a copy of the line state read in BK1. A release in between was lost, so counts only rose until all ways were pinned, or wrapped and let a referenced line be evicted. A fill in between was turned back to PENDING, and its record waited for ever.
     - high
     - The line state is updated field by field. The count takes increment and decrement together, a fill's VALID wins, and BK2 writes only the tag, PENDING and the pseudo-LRU bits.
     - Pipeline model (no lost release, no lost fill) and its variant 1, which writes the copy back and loses a fill. ``+test=misses`` (hits on one line while its records retire, a fill landing while hits stream on its line).
   * - 2
     - A lookup held on a fully pinned set kept its BK1 copy of the set, did not see the releases and held the bank for ever.
     - high
     - The held lookup is resolved again every cycle, and BK2 reads the free-way flags live from the count flops, so each release is seen in the cycle after it lands.
     - Pipeline model (liveness of the held lookup) and its variant 2, which keeps the first copy and holds for good. ``+test=misses`` (five lines of one set pinned at once).
   * - 3
     - Replay retried after the next fill write. A fill landing between a retry and its failed answer, or a replay read that lost the macro port to a fill, left the head waiting for a fill that had already come.
     - high
     - Banks answer DATA, PENDING or BUSY. A sticky wake-up flag is set by each fill write, each BUSY answer and each other failure that is not PENDING, and cleared at each retry.
     - Message model (cover of a fill that lands before its pending answer is seen) and its variant 1, which deadlocks. ``+test=misses`` (fills out of order against replay reads, fills against hits and replays).
   * - 4
     - After one dropped live result, all later bank-cycles were dispatched without a live read, so at one quad per cycle the replay never ended and hits took 13 to 14 cycles.
     - high
     - Dispatch pauses while the replay engine streams, and the episode ends when the head reaches the dispatch pointer. ``texel_ready`` is part of the take decision, so a one-cycle drop starts no replay.
     - ``+test=misses`` (hits after a miss episode return to 10 cycles) and ``+test=backpressure`` (a one-cycle ``texel_ready`` drop inside a hit stream).
   * - 5
     - The return stage needed the FIFO record in the cycle it was written, which a 1R1W register file cannot deliver, so all isolated hits went to replay (14 cycles).
     - high
     - Sequence number, banks, masks, tag and last bit travel to the return stage in top flops. The replay engine reads the FIFO one record ahead, with a bypass from the write port for a row word written in the same cycle.
     - ``FIGURE hit_latency_cycles`` of ``+test=workload`` (10 against 12).
   * - 6
     - The lookup and read ports carried one bit per tap but no lane positions, so a bank could not tell which taps it served or which word each needed.
     - high
     - 28 bits of lane positions (low coordinate bits and clamp bits) on ``lkp_`` and ``rd_`` and in the record, which grows to 89 of 128 bits.
     - ``+test=footprint`` (taps at each word position and at both clamped edges).
   * - 7
     - A quad spanning three tile columns or three tile rows was split into four per-lane passes, taking 4 cycles where its conflicts allow 1 or 2.
     - high
     - One product gives the row base, and each lane's tile follows from a 16-bit offset added to it. Per-lane passes remain only beyond four tile rows and are specified as the one exception.
     - ``+test=footprint`` (wide and tall footprints, per-lane passes) and ``FIGURE conflict_cycles_per_quad`` of ``+test=workload`` (1.977 against 2.0).
   * - 8
     - The ports stayed open for the two cycles of reset synchronization, so quads and L2 requests were accepted and then cleared without a beat.
     - high
     - The ports close before the logic clears (the stage that closes them was changed in R4). The specification states what each reset discards.
     - ``+test=reset`` (each reset alone in mid-traffic, ports checked closed during each reset, an access in the first cycle after it).
   * - 9
     - A quad with no live and no helper lane raised no sector, so it had no bank-cycle and returned no beat, and all later beats were shifted.
     - high
     - Each quad issues at least one bank-cycle, with no lookup when it is empty.
     - ``+test=footprint`` (empty and helper-only quads inside a stream).
   * - 10
     - A 13-bit pitch cannot hold 8192 tiles, so a texture 65536 texels wide aliased the last tile of a row onto the next row.
     - medium
     - 14-bit pitch and a 14 x 14 multiply.
     - ``+test=footprint`` (a texture 65536 texels wide).
   * - 11
     - The 84 um tall data macros stop east-west routing inside a bank over their height, because M5 is the only bank layer above them and it runs north to south. With a macro on the east side, about 44 um of the east edge remained for its pins (876 then, 907 in the present port list).
     - high
     - The macros stand back to back on the bank's centre line with their pins facing outward. The select and output registers sit in the east column, which has the whole east edge.
     - Macro and pin placement in bank placement run bank-place-02. Bank global route with no overflow and the pin density of each edge, planned.
   * - 12
     - FE4 chained three 32-bit carry-propagate adds, about 1.3 ns in RVT at SS against 882 ps.
     - medium
     - The base goes into the carry-save tree of FE3, FE4 makes one 32-bit add for the row base, and FE5 adds the 16-bit offsets, so no stage chains two carry-propagate adds.
     - Placed timing of the front-end paths at SS in top placement run top-place-02, planned.
   * - 13
     - With 40% of the period given to the top, the bank's unregistered BK1 tag read (set decode, fan-out, 16:1 mux) needed about 590 ps, more than the bank's share.
     - medium
     - The set leaves FE5 one-hot, and the top's share on ``lkp_set`` and ``lkp_valid`` is 30%.
     - Placed timing of the ``lkp_`` paths: bank-place-01 missed by 101 ps on ``lkp_set`` with the input delay written the wrong way round, and bank-place-02, with the top's 30% share, meets setup at the slow corner (WNS +16.8 ps, ideal clocks). Routed timing of the bank, planned.
   * - 14
     - The top flops, port buffers and repeaters of the plan came to about 15,000 of the 17,000-instance estimate, and a 290 x 250 um die is 1.16:1 against the 1.15 allowed.
     - medium
     - Miss slots keep bank and row only, with a short request queue for addresses. The die is sized from the strips and banks. The first synthesis sets the estimate.
     - First synthesis of each level. The top's 44,434 cells exceed its 34,000 limit, which is open. The aspect ratio was 1.107 in the first top placement attempt, and is checked again in top-place-02, planned.
   * - R1
     - A lookup held in one bank stopped that bank's results while the other banks kept returning results for younger bank-cycles, which overflowed the record assembler.
     - high
     - The assembler has a fixed eight entries, indexed by the low sequence bits, and dispatch reserves an entry through ``room_rr``, which is high only while fewer than 7 entries are held.
     - ``+test=misses``, held lookup under traffic (a lookup held in bank 0 while hits stream into bank 1 stops dispatch with 13 quads accepted behind it, and every beat returns correct and in order after the fills).
   * - R2
     - Replay reads issued one per cycle could return more data than the two-entry output buffer could hold.
     - high
     - Reads are issued only while the write entry is free, and a data answer that finds no room counts as BUSY (wake-up flag set, younger answers discarded, retry from the head).
     - Message model (cover of a data answer with the output buffer full). ``+test=backpressure``, replay stall sweep (``texel_ready`` low for 20 cycles from 0 to 40 cycles after the last fill of a replay episode), and ``texel_ready`` random and held low while beats are replayed.
   * - R3
     - The invalidate waited only for the FIFO, miss table and fill buffer. Quads in the skid buffer, front end, bank queues and BK1 to BK3 had not reached the FIFO, and the clear zeroed their sectors and counts under them.
     - high
     - The invalidate stops acceptance and waits until no quad is in flight (accepted and its beat not returned) and the miss and fill logic is idle.
     - ``+test=registers``, invalidate sweep (a CTRL write raised from 8 cycles before to 16 cycles after a hit is offered behind two beats held by ``texel_ready``, acknowledged only after those quads return, the sector missing afterwards), and invalidates in mid-traffic.
   * - R4
     - The ports were closed from the first synchronizer stage, which can be metastable, so port control and the logic reset could disagree.
     - high
     - Three-flop synchronizers. The ports are closed from stage 2, the logic reset comes from stage 3, and nothing uses stage 1.
     - ``+test=reset`` (ports closed while in reset, an access in the first cycle after it). The reset crossing entry of the top's sign-off configuration, whose check has not been run yet.
   * - R5
     - A cfg_clk reset during an invalidate cleared the cfg side. The next request (a write) then rose, and the tex side, finishing the invalidate, acknowledged the write without having performed it.
     - medium
     - A started operation completes without an acknowledge once its request has fallen, and a new request is captured only after it has finished and the request has been seen low.
     - ``+test=reset`` (a cfg_clk reset during an invalidate held up by slow fills, then a descriptor write).
   * - L1
     - After placement, the ``texel_ready`` input (external delay 360 ps) reached the return path's completion 13 cells deep, since synthesis treats an input like a register output, and missed at ``rel_row`` by 190.7 ps (run top-place-05); after the tree it missed the output buffer's clock-gate enables by 273.7 ps before repair and 82.5 ps after (run top-cts-07, 104 endpoints).
     - high
     - The take, the replay completion, the completion and the two clock-gate enables are split into the part without the input and the part with it, joined with the input in one instantiated AO21 (``tex_late_select``; Specification, Live path). The function is unchanged. A review of the change (one reviewer, who had no part in it) derived each new expression from the old one, ran the equivalence check with six mutants of its own, and found that the check relies on net names; the check now requires the clock gates' enables and the register files' inputs among its compared points.
     - ``make late-select-equiv`` (8,237 points proven against the RTL before the split; a swapped select fails it). ``make bench`` (11 of 11). Timing: top-place-06 and the top's tree after it.
   * - L2
     - After the tree, the dispatch register's clock-gate enable (``fire``, from FE4's registered state, to the gate's 41 copies beside the 326 dispatch registers) missed by 264.9 ps, 184 ps of it with equal clocks, mostly in wire (run top-cts-08).
     - high
     - The dispatch register's gate opens whenever FE4 holds a quad, on FE4's registered valid; the bank-cycle counter and the sequence number get their own gate on ``fire`` (Specification, Clock plan and Flow control). A review of the change (one reviewer, who had no part in it) traced every user of the dispatch fields to ``disp_valid`` or ``disp_banks``, found the port traces of all seven bench tests byte-identical before and after, saw the bench fail on a mutant that puts the counters back on the new gate and on a mutant that reads ``disp_seq`` without its qualifier, and asked for the Flow control sentence that now states the rule. Open: the register is clocked in stalled cycles too, whose power is not estimated, and no run after the change has measured the enable.
     - ``make bench`` (11 of 11), ``make xcheck``, the review's trace comparison. Timing: top-place-07 and the top's tree after it.

   * - L3
     - On the routed top, sign-off's timing put the 32 ``rel_row`` registers at -109.1 ps at the slow corner (the completion, through five buffers to the registers by the bank pins), and the misses' path from ``result_miss`` through the bank-order packing into the request queue's and the slot table's entries at -47.1 and -60.3 ps (run top-route-04).
     - high
     - ``rel_row`` takes the completion's rows in every cycle, since a bank reads it only with ``rel_valid``; the packing moves ahead of the miss unit's input register, where the bank outputs had 198.9 ps or more (Specification, Live path and Miss table and L2 requests). A review of the change (one reviewer, who had no part in it) proved the bank release decode of all 256 lines equal before and after with ``rel_row`` and ``rel_valid`` left out of the compared points (and unproven on a mutant that drops the episode select), proved the whole miss unit equivalent by induction from reset with a miter over its outputs and shared registers (the fill engine cut at its ports), and found that the packed fields differ from before only in and just after reset and only while ``alloc_valid`` is 0. Its eight mutants of the packing were killed by the bench except one that takes ``alloc_valid`` out of reset, which the banks' longer reset makes equivalent in the design, and no bench test sends a miss while the miss unit is in reset. The late-select check's gold copy now carries the ``rel_row`` change, so that check no longer compares the ``rel_row`` enable.
     - ``make bench`` (11 of 11), ``make late-select-equiv`` (8,237 points), ``make xcheck``, the review's proofs. Timing: top-grt-10.

Later changes to the architecture are reviewed the same way and added to this table.
