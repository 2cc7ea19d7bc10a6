Cribyn-TEX specification
========================

Cribyn-TEX is the texture L1 cache of one GPU streaming multiprocessor. Each cycle it can take one pixel quad from the sampler, fetch the 16 bilinear taps of the quad's four lanes from four cache banks, and return the live lanes' texels to the filter in quad order. Misses go to L2 over a credit-based link. A bank-cycle whose sectors are not all present is replayed from a lane-mask FIFO once its fills have arrived, and its beat still leaves in order.

The block is implemented in ASAP7 at 1.1 GHz (909 ps) with the yield-approved cell list only. It has two levels. The bank partition ``tex_bank`` is hardened once and placed four times in the top level ``cribyn_tex``. The top contains the front end, the record assembly and replay logic, the miss and fill logic, the register port and a two-stage pass-through bus that carries the load-store unit's return bus across the block.

The top ports, the register map and the ordering rules seen from outside are specified in *Cribyn-TEX interface*.

Names
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Top level
     - ``cribyn_tex``, sign-off configuration ``signoff/cribyn_tex.toml``
   * - Partition
     - ``tex_bank``, sign-off configuration ``signoff/tex_bank.toml``, instances ``u_bank0`` to ``u_bank3``
   * - Front end
     - ``tex_front`` (FE1 to FE5, quad skid buffer, descriptor table, pitch multiply, pass split, sector merge, conflict sequencing, bank credit counters, dispatch pointer and dispatch register)
   * - Return
     - ``tex_replay_return`` (record assembler, lane-mask FIFO, replay engine, four-bank merge, beat accumulator, output buffer, texel port, releases)
   * - Misses and fills
     - ``tex_miss_fill`` (miss table, request queue, L2 credits, fill buffer, fill engine)
   * - Register port
     - ``tex_reg_port`` (cfg_clk side, request and acknowledge crossing, register decode, invalidate sequencing, quads-in-flight counter)
   * - Wrappers
     - ``tex_sram_256x128``, ``tex_rf_128x64``, ``tex_sram_64x256``, ``tex_clock_gate``, ``tex_late_select``, ``tex_sync``, ``tex_reset_sync``
   * - Clocks
     - ``tex_clk``, ``cfg_clk`` (the SDC clock name equals the port name)
   * - Resets
     - ``tex_rst_n`` and ``cfg_rst_n`` at the top (active low, asynchronous to the block), ``rst_n`` at the partition (active low, synchronous to ``tex_clk``)
   * - Modes
     - ``func`` and ``shift``

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Logic
   * - ``tex_clk``
     - 909 ps
     - everything except the cfg side of the register port
   * - ``cfg_clk``
     - 4.0 ns
     - request register, acknowledge and read data of ``tex_reg_port``, cfg reset synchronizer

The two clocks are asynchronous to each other, and the reset pins are asynchronous to both. The crossings are listed below. No other signal crosses between the domains.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - Into
     - Scheme
   * - ``tex_rst_n``
     - tex_clk
     - ``tex_reset_sync``, two synchronizer stages and a third stage that feeds the logic reset
   * - ``cfg_rst_n``
     - cfg_clk
     - ``tex_reset_sync``, as above
   * - register request (registered on cfg_clk)
     - tex_clk
     - ``tex_sync``, two stages
   * - write bit, address and write data
     - tex_clk
     - held stable by the handshake, captured behind the synchronized request
   * - register acknowledge
     - cfg_clk
     - ``tex_sync``, two stages
   * - read data
     - cfg_clk
     - held stable by the tex_clk side, captured behind the synchronized acknowledge

In ``func`` mode the clocks run at their periods above. In ``shift`` mode both clocks run at 10 ns and the inputs and outputs have 4.0 ns of external delay. Setup is checked at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and fast corners, with 5% OCV derate, 27 ps setup uncertainty and 8 ps hold uncertainty.

Cell list
---------

Only the foundry's approved cells are used, at both levels and in all steps of the flow, including clock-tree, hold and tie cells. A script derives the list from the installed kit at each build and only removes cells. It removes four-input NAND and NOR, the AOI, OAI, AO and OA cells with a three-input group, full-adder, half-adder and majority cells, and the smallest drive of each flop, scan flop and clock gate. On the installed kit this is 171 cells, 57 in each threshold flavour (39 with a three-input group, 5 adder and majority cells, 4 four-input NAND and NOR, 9 sequential cells of the smallest drive). The five-input NAND and NOR are not named by the rule and stay on the list. The platform's own bans on the ``x1p`` and ``xp`` cells apply as well. The carry-save stages of the front end are therefore built from XOR and simple gates rather than adder cells. The list has no flop with an asynchronous reset, so each flop has a synchronous reset or none.

SLVT cells are allowed up to 25% of the instances at each level. Synthesis maps to RVT and LVT only, and SLVT is left to timing repair. In the first bank synthesis, which allowed SLVT, the SLVT share reached 25.87% at the floorplan step.

Address map and cache organization
----------------------------------

A descriptor gives the base tile address, the pitch in tiles and the clamped texture size. The clamp, the tap positions, the tile address T of a texel (x, y) and the sector address are defined in *Cribyn-TEX interface*, section Texel addressing. A tile is 8x4 texels of 32 bits (128 bytes) and holds four 32-byte sectors of 4x2 texels. The sector's place in its tile, {y[1], x[2]}, is its bank, so the four sectors of any 2x2-sector window fall in four different banks. A lane's four taps lie in a 2x2-texel window, so one lane touches at most one sector in each bank. The texel's word in its sector is {y[0], x[1:0]}.

A bank holds only the sectors with its bank number. A bank line is the four same-bank sectors of four consecutive tiles, so T[31:2] names a line and T[1:0] picks the sector within it. The set index folds the upper tile address bits into T[5:2] so that the tiles above and below one another in a texture with a power-of-two pitch do not share a set:

``set = T[5:2] ^ T[9:6] ^ T[13:10] ^ T[17:14] ^ T[21:18] ^ T[25:22] ^ T[29:26] ^ {2'b00, T[31:30]}``

The tag is T[31:6] (26 bits). Because the fold of T[31:6] is known from the tag, T[5:2] is recovered from set and tag, and no two lines of a set can alias. The number of ways is the ``tex_bank`` parameter ``WAYS`` (3 or 4), giving 48 or 64 lines per bank. It is set to 4, so each bank tracks 64 lines (see Budgets for the reason). Throughput does not depend on it. With three ways the pseudo-LRU tree has way 2 alone on its right branch.

.. list-table:: Line state, per line, in flops
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Meaning
   * - tag
     - 26
     - T[31:6] of the line
   * - sector state
     - 4 x 2
     - per sector: INVALID (0), PENDING (1), VALID (2)
   * - reference count
     - 8
     - bank-cycles dispatched to this line whose records have not been released

Each set also has its pseudo-LRU bits. At 64 lines the line state is 64 x 42 = 2,688 flops per bank, and 2,016 at 48 lines (derived). The tags have no reset. A tag hit therefore needs a line with at least one sector that is not INVALID, which is the case for every allocated line until an invalidate or reset clears its states.

The data row of a sector is {set[3:0], way[1:0], T[1:0]}. Both 256x128 data macros of a bank share this address. Macro 0 holds words 0 to 3 of the sector (bits [127:0]) and macro 1 holds words 4 to 7 (bits [255:128]). With ``WAYS`` = 3, a quarter of the rows are unused.

The front end sends each lane's position within the tile as 7 bits (lane i at [7i+6:7i] of a 28-bit field): uc[2:0] in [2:0], vc[1:0] in [4:3], the horizontal clamp bit in [5] and the vertical clamp bit in [6]. For tap j a bank forms x = uc[2:0] + (j[0] & !clamp_u) and y = vc[1:0] + (j[1] & !clamp_v), both wrapping within their width, and from them the tap's bank and word. Inside the bank only 5 bits per lane are kept ({clamp_v, clamp_u, vc[0], uc[1:0]}), because the per-bank tap mask already implies x[2] and y[1]. The tap bits are 16 bits, one per tap t = 4i + j. Tap t is set when it belongs to a live lane and its sector is served in this bank-cycle. A helper lane's sectors are looked up, but its taps are never selected, so they return zero. Each bank receives the tap bits of the taps that fall in it, and the record stores their union.

Pipeline
--------

Cycle 0 is the transfer at the quad port. The stage table assumes a quad of one bank-cycle whose sectors are all valid, with no replay episode and ``texel_ready`` high.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 68

   * - Cycle
     - Stage
     - Place
     - Work
   * - 0
     - port
     - top, west
     - quad input register and two-entry skid buffer
   * - 1
     - FE1
     - top, west
     - descriptor read, clamp, tile column, tile row and lane position of each lane
   * - 2
     - FE2
     - top, west
     - tile bounding box, pass split, radix-4 Booth recoding of the pitch, 3 x pitch
   * - 3
     - FE3
     - top, west
     - pass select, carry-save reduction of top tile row x pitch with the base added in, 16-bit tile offset per lane and bank
   * - 4
     - FE4
     - top, west
     - one 32-bit carry-propagate add for the row base, per-bank sector merge on the offsets, bank-cycle count
   * - 5
     - FE5
     - top, west
     - bank-cycle select, credit check, tile address = row base + offset, set index one-hot, dispatch register
   * - 6
     - BK1
     - bank
     - tag and state read, driven straight from ``lkp_set`` and ``lkp_valid``
   * - 7
     - BK2
     - bank
     - tag compare, allocate and pin, way select, macro address and enables at the macro pins
   * - 8
     - BK3
     - bank
     - macro read, 16-tap select, bank output registers
   * - 9
     - RT
     - top, east
     - four-bank merge, take or drop, output buffer written at the end of the cycle
   * - 10
     -
     - top, east
     - ``texel_valid`` high

The hit latency is therefore 10 cycles against the limit of 12, leaving 2 cycles of margin (derived). A quad of N bank-cycles returns its beat N - 1 cycles later.

The other bank operations take the following cycles. All of them use the macro port in the BK2 stage, where a fill write has priority over a replay read, and a replay read over a live lookup read.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Operation
     - Registered at the bank input
     - Macro or state
     - Result
   * - replay read
     - end of cycle R
     - macro arbitration in R + 1, data in R + 2
     - ``tap_`` answer in R + 3
   * - fill
     - end of cycle F
     - macro write in F + 1
     - sector VALID at the end of F + 1
   * - release
     - end of cycle L
     - count lowered at the end of L + 1
     -
   * - invalidate
     - ``inv_req`` registered at the bank input at the end of cycle I
     - all sectors INVALID and counts zero at the end of I + 1
     - ``inv_done`` high in I + 2, for one cycle

BK1 reads a set's state and BK2 changes it. BK2 sees the previous cycle's BK2 update of the same set through a bypass. Fills and releases are not bypassed, because the field-wise update described below keeps them. A fill that marks a sector VALID in the cycle in which BK1 reads it leaves BK2 seeing PENDING, which is still a hit, and the sector stays VALID.

The free-way flags are the exception to the BK1 copy. Each line has a flag that is set while its count is zero, and BK2 reads the flags of its set live from the line flops. A count that reaches zero at a clock edge therefore frees its way for the lookup in BK2 in the next cycle, even if BK1 read the set before the release. The flag comes from the count flops themselves, so it never shows a way free whose count is above zero. The pipeline model sees a release one cycle later than the bank does, which only delays the choice of a victim. The bypass, the live free-way flags and the hold described below are the only bypasses and stalls in the bank.

Footprint and bank conflicts
----------------------------

The footprint is taken over the active lanes, which are the lanes with a live or helper bit set. A lane with neither bit is ignored. The front end forms one bounding box in tile rows, from rmin = min(vc >> 2) to rmax = max(v1 >> 2) over the active lanes. A single multiply gives the base of the top tile row, R = base + (top tile row) x pitch. The pitch is Booth recoded in FE2, and the tile row is the multiplicand in FE3, which keeps the recoder off the critical path of FE2. The base enters the carry-save tree of FE3, and FE4 resolves R with one 32-bit add. In parallel, FE3 forms for each lane and bank a 16-bit offset L = (row offset) x pitch + (tile column), plus one for the next column, from the pitch and three times the pitch prepared in FE2. FE5 adds L to R. Because L is below 2^16, only its carry reaches the upper half of the tile address, which is chosen between the upper half of R and that value plus one. No stage chains two carry-propagate adds. The width of the footprint never splits a quad.

Sectors are merged on L rather than on the full tile address. Within a pass all lanes share R, so two offsets are equal exactly when the tile addresses are.

If rmax - rmin is at most 3, the quad is one pass. In a pass, each bank b collects the distinct sectors (by tile address) of the active lanes that have a tap in bank b, and n_b is their number. The pass takes N = max(1, max over b of n_b) bank-cycles. Bank-cycle k serves in bank b its k-th distinct sector, ordered by the lowest lane index that uses it. The tap bits of bank-cycle k are the live taps in the sectors served in that bank-cycle. The last bank-cycle of the last pass carries the last-of-quad bit. A quad therefore takes one bank-cycle, plus one for each bank conflict.

Per-lane passes are the one exception to that rule. A quad whose active lanes span more than four tile rows (rmax - rmin > 3, which needs a vertical spread of at least 12 texels between lanes) is split into one pass per active lane, in lane order, each with a multiply of its own. Each such pass has at most one sector per bank and takes one bank-cycle, so the quad takes one bank-cycle per active lane even when its conflicts would allow fewer. The quad stays in FE3 while its passes are issued, one per cycle. The stalls this needs are described in Flow control.

A quad with no active lane still issues one bank-cycle, with no bank, no taps and the last-of-quad bit set, so that its zero beat returns in order.

Each bank-cycle takes the next 7-bit sequence number from the dispatch pointer, which starts at 0 after reset. The sequence number is also the bank-cycle's slot in the lane-mask FIFO.

Lookup, misses and fills
------------------------

Lookup
~~~~~~

Each bank has a lookup queue of four entries, and the front end starts with four credits per bank after reset. A bank returns a credit when a lookup enters BK2, as a registered pulse on ``lkp_credit`` in the following cycle. With the queue empty and no lookup held in BK2, ``lkp_set`` and ``lkp_valid`` feed BK1 directly. A lookup that arrives at the port while BK2 holds goes into the queue. The front end adds a returned credit to its counter at the end of the cycle in which ``lkp_credit`` is high, so a credit spent at the dispatch decision in cycle c can be spent again in cycle c + 3, and four credits sustain one lookup per cycle (derived).

In BK2 a lookup is resolved as follows:

#. A tag hit on a sector that is VALID or PENDING is a hit.
#. A tag hit on an INVALID sector marks it PENDING, which is a miss.
#. Without a tag hit, the victim is the pseudo-LRU way if its count is zero, or else the lowest-numbered way with count zero. The line takes the new tag, and all its sectors become INVALID except this one, which becomes PENDING (a miss).
#. If all ways of the set have a nonzero count and none hits, the lookup is held.

In all cases except the held one, the line's count rises by one and the pseudo-LRU bits are updated. ``res_valid`` is sent for each lookup when it leaves BK2 unheld, with its sequence number, row, tile address, ``res_miss`` (the lookup made a sector PENDING) and ``res_data``. These are registered at the end of BK3, together with the ``tap_`` outputs.

A held lookup stays in BK2 with its copy of the set and its bypass registers, and is resolved again every cycle until a way is free. Only the free-way flags change under it, and they are read live. The tags and pseudo-LRU bits of the set are written only by BK2, which the held lookup occupies, and a fill cannot change its outcome because it has no tag hit. The next lookup waits in BK1 or in the queue, and no credit is returned until it enters BK2. A held lookup cannot wait forever, because the lines pinned in its set belong to older bank-cycles, and none of those waits for the held lookup.

A live lookup reads the data macros only if the sector was VALID at BK2, ``lkp_live`` is 1, and neither a fill nor a replay read is in the BK2 stage in that cycle. A replay read blocks the live read even when a fill has taken the macro port from it, because its BUSY answer takes the ``tap_`` output. A live read returns ``tap_valid`` = 1, ``tap_replay`` = 0, status DATA and ``res_data`` = 1 in the same cycle as ``res_valid``.

Field-wise update
~~~~~~~~~~~~~~~~~

The line state is updated field by field at the flops and is not written back as a copy read at BK1. In one cycle a line's count becomes count + (BK2 increment) - (release decrement). A fill sets its sector VALID and wins over BK2 marking the same sector PENDING in the same cycle. BK2 writes only the tag, the sector's PENDING state and the pseudo-LRU bits. This keeps a release or fill that arrives while a lookup of the same set is between BK1 and BK2. With this update BK2 never marks PENDING a sector whose fill is outstanding, so the priority of a fill over a PENDING mark is kept but never used (see *Protocol models*, section Design decisions).

Miss table and L2 requests
~~~~~~~~~~~~~~~~~~~~~~~~~~

The miss table has 64 slots, matching the 64 rows of the fill buffer. A slot keeps only the bank and row of its sector (10 bits). The ``res_`` outputs of the four banks are registered at the input of ``tex_miss_fill``, so a miss is allocated one cycle after its ``res_valid``. The misses are packed in bank order ahead of that register, where the bank outputs leave time, so that the register feeds the slot table and the request queue directly. Up to four misses, one per bank, are allocated per cycle. Two parallel prefix networks find the two lowest and the two highest free slots, and the misses of a cycle, packed in bank order, take the lowest, the highest, the second lowest and the second highest in turn.

The sector address waits in a request queue of 32 entries {slot, sector address} only until an L2 credit is held, and the request then leaves on ``l2_req_data``. The queue takes up to four entries per cycle. An entry's address is written in the allocation cycle and its slot one cycle later, because the slot comes late from the free-slot search, and the entry counts as present from then on. ``l2_req_valid`` is a register ANDed with the tex_clk port-open signal. The credit counter starts at ``L2_CREDITS`` (16) after reset. Returned credits and fills are gated by port-open at their input registers.

Dispatch reserves popcount(``disp_banks``) slots and queue entries for each bank-cycle, and each ``res_valid`` returns one reservation. ``room_miss`` (registered) is high while free slots minus reservations and free queue entries minus reservations are both at least 8, which covers two more bank-cycles of four misses each. It is computed from the next values of both counts, so it includes every dispatch up to the cycle before the one in which it is read. A lookup therefore never waits for the miss table.

Fills
~~~~~

A fill is registered at the top input and written into the 64x256 fill buffer at its slot. The fill engine reads an arrived slot in a cycle in which the RAM is not being written, taking the lowest-numbered arrived slot first, with no fairness between slots. It sends ``fill_valid`` for the bank, ``fill_row`` and ``fill_data`` over the fill bus shared by the four banks, one sector per cycle. It then frees the slot and pulses ``fill_write``. A sector that is PENDING belongs to a line with a nonzero count, so its line cannot be evicted before the fill lands.

Record assembly and replay
--------------------------

Records
~~~~~~~

Each bank-cycle has one record of 89 bits in its FIFO slot. The lane-mask FIFO is built from the two 128x64 register files, which share the read address, and the record is written in two parts:

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Part
     - Bits
     - Written
   * - dispatch word
     - 57
     - at dispatch, into the first register file: lane positions (28), tap bits (16), banks used (4), live mask (4), quad tag (4), last of quad (1)
   * - row word
     - 32
     - into the second register file, in sequence order, once every bank that the bank-cycle uses has returned ``res_``: the four bank rows (8 each)

The record assembler collects the rows. It has eight entries, indexed by seq[2:0], and an entry is taken at dispatch with the set of banks still to answer. Each ``res_valid`` stores its row and clears its bank in the entry named by the low bits of ``res_seq``. The oldest entry is written as the row word at slot seq as soon as no bank is outstanding for it.

Live path
~~~~~~~~~

Top flops carry each bank-cycle's sequence number, banks used, live mask, quad tag and last bit from dispatch to RT over three stages, so an isolated hit does not wait for the FIFO. The taps need no record on this path, because each bank returns only its own selected taps and zero elsewhere. RT takes the live result only when all of the following hold in cycle 9 of the bank-cycle:

* each bank of the bank-cycle has ``res_valid`` with ``res_seq`` equal to its sequence number and ``res_data`` = 1,
* the sequence number equals the head pointer,
* no replay episode is active,
* the output buffer can take the result in this cycle.

The output buffer can take a result when its write entry is free or when the beat in it leaves on the texel port in the same cycle. ``texel_ready`` is part of this decision, so a one-cycle drop of ``texel_ready`` inside a hit stream is absorbed without replay. Otherwise the live result is dropped and a replay episode starts.

``texel_ready`` arrives late in the cycle (its external delay is 360 ps of the 909 ps period, Cribyn-TEX interface, Ports). The live take, the replay engine's completion of the head, the completion that advances the head and sends ``rel_``, and the two output-buffer entries' clock-gate enables are each split into the part that holds with the write entry free and the part that needs the beat to leave, and the two meet with ``texel_ready`` in one AO21 cell (``tex_late_select``), instantiated like the clock gate so that synthesis keeps it. The drop and the replay engine's failure are one gate after the take and the completion, and the head's increment and ``rel_valid`` follow the completion. ``rel_row`` takes the completion's rows in every cycle, whether or not the completion happens, because a bank reads it only with ``rel_valid``. Before the split, synthesis had put the input 13 cells deep (run top-place-05). ``make late-select-equiv`` proves the split unit equivalent to the unit before it.

The head pointer is the oldest bank-cycle that has not completed. Completing a bank-cycle, live or by replay, ORs its taps into the beat accumulator, pushes the beat to the texel port if the bank-cycle is the last of its quad, sends ``rel_`` for each of its rows and advances the head. The accumulator is the write entry of the two-entry output buffer itself. A quad of several bank-cycles is ORed in place, and its last bank-cycle marks the entry valid.

Replay engine
~~~~~~~~~~~~~

The replay engine issues ``rd_`` for the records from the head onward, one per cycle, and only while the write entry of the output buffer is free. This issue condition uses registered buffer state only, so ``texel_ready`` does not reach the read port. The engine reads the FIFO one record ahead of the read it issues. The register file output is the staged record, and no copy of the head is kept in flops. The register file returns the old word when its read address is written in the same cycle, so a row word wanted in that cycle is taken from the write port instead. After a failed head the engine reads the head again, which adds one cycle to each retry.

Answers return in order. An answer counts as data only if every bank of the record answered DATA with ``tap_seq`` equal to the record's sequence number. A record with no bank answers data inside the top, with the same latency as a bank read. An answer that meets live data still arriving from a lookup that was queued before the episode started cannot be merged, and it fails without being PENDING.

A bank answers a replay read with ``tap_replay`` = 1, ``tap_seq`` = ``rd_seq`` and one of three statuses:

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Status
     - Code
     - Condition
   * - DATA
     - 0
     - the sector at ``rd_row`` is VALID and the port was free, data returned
   * - PENDING
     - 1
     - the sector at ``rd_row`` is not VALID
   * - BUSY
     - 2
     - a fill took the macro port

The engine handles the head's answer as follows:

* Data with room in the output buffer completes the head.
* PENDING discards the younger answers, waits for the wake-up flag and then retries from the head.
* Every other failure (BUSY, data without room in the output buffer, a missing or unmergeable answer) sets the wake-up flag, discards the younger answers and retries from the head.

The wake-up flag is sticky. Each ``fill_write``, each BUSY answer and each failure other than PENDING sets it, and issuing a retry clears it. A set in the cycle of a retry wins over the clear. A fill that lands between a retry and its answer therefore still causes another retry, and no head waits for a fill that has already come.

Episode and drain
~~~~~~~~~~~~~~~~~

While a replay episode is active, ``live`` is 0 and new bank-cycles are dispatched without live reads, so their lookups still allocate lines and raise misses. ``pause`` is 1 while an episode is active and the engine is streaming, that is while its last head answer was data and it is not waiting for the wake-up flag. The episode ends in a cycle in which ``pause`` is 1, the head pointer equals the dispatch pointer and ``disp_valid`` is 0. Both pointers are registered, so the end is seen one cycle after the last completion. Because the episode ends only while dispatch is paused, no bank-cycle dispatched without a live read can still be on its way when live reads resume.

Ending an episode once the engine has issued the newest record in the FIFO would not work. Under one quad per cycle new records arrive as fast as the engine issues them, and all later hits would stay on the replay path. Pausing dispatch while the engine streams lets the head catch up with the dispatch pointer. Dispatch continues while the engine waits for a fill, so that misses behind the head are still requested.

Flow control
------------

There is no global stall. A bank-cycle is dispatched only when all of the following hold:

* a lookup credit is held for each bank that it uses,
* ``room_miss`` is high,
* ``room_rr`` is high,
* ``pause`` is 0.

``room_rr`` is a register. It is high while fewer than 127 bank-cycles are dispatched and not completed and the record assembler holds fewer than 7 entries, which leaves room for the bank-cycle being dispatched and the one being decided. The completion and the record write of the current cycle are left out of it, to keep ``texel_ready`` off the dispatch path.

The front end stalls as a whole. During a hold a quad still enters the skid buffer's head, which FE1 reads, when it is empty; bubbles in FE2 to FE4 are kept. Two hold signals come from registered state. While FE5 cannot dispatch, or has more bank-cycles of its pass to issue, FE1 to FE4 and the skid buffer hold. A quad split into per-lane passes stays in FE3 until its last pass has left, and FE1, FE2 and the skid buffer hold meanwhile. ``quad_ready`` is a register behind the two-entry skid buffer, ANDed with the port-open signal of the tex_clk reset synchronizer, with no combinational path from the hold signals. ``disp_banks`` is zero while ``disp_valid`` is 0, and ``disp_set`` and ``disp_tile`` carry values on banks that the bank-cycle does not use. The other dispatch fields change while ``disp_valid`` is 0 (the dispatch register loads whenever FE4 holds a quad), and are unknown after reset until the first quad reaches FE4, so every user reads them only with ``disp_valid`` or ``disp_banks``.

When ``texel_ready`` is low, the two-entry output buffer absorbs the results already on their way. A longer stall drops live results into replay, and the FIFO fills until dispatch stops.

Register port
-------------

The register handshake, the register map and the rules for descriptor writes and invalidates are specified in *Cribyn-TEX interface*, sections Register port and Register map. Inside, the cfg_clk side of ``tex_reg_port`` (``regs_cfg_side``) issues each access to tex_clk as a rise of its ``request`` register, which passes through a two-flop ``tex_sync``. It issues only while ``cfg_req`` is high, both ports are open, the tex_clk side is seen settled and its acknowledge is seen low, and ``request`` is low for at least one cycle between issues. The write bit, address and write data are loaded into cfg_clk registers only as ``request`` rises, so they stay still for the whole time the tex_clk side may sample them. The acknowledge returns through another two-flop ``tex_sync``.

The tex_clk side (``regs_sequencer``) raises ``settled`` four cycles after its port opens, and clears it while the port is closed, so even the shortest reset holds it low for eight cycles, longer than one cfg_clk cycle. ``settled`` reaches cfg_clk through a third ``tex_sync``. After a reset the sequencer takes a request only once it has seen ``request`` low, so a request that was already acknowledged before the reset is not performed again, and it raises its acknowledge only while its port is open. Its read word has no reset and changes only after a new capture.

The cfg_clk side takes ``cfg_rdata`` at the first edge at which it sees the acknowledge of the present issue, and sets its acknowledge register two cycles later if ``settled`` and the acknowledge are still seen high, by which time the ``settled`` synchronizer has sampled the tex_clk side after the edge that took the word. ``cfg_ack`` is that register ANDed with the synchronized ``settled`` and the cfg_clk port-open signal. Where ``settled`` is seen low, or the acknowledge falls while ``cfg_req`` is held, ``request`` is dropped and the access is issued again once the tex_clk side is settled. An access that no reset delays is acknowledged 6 to 7 cfg_clk cycles after ``cfg_req`` rises.

The register port reads a descriptor through the front end's table and samples ``desc_rdata`` two cycles after it changes ``desc_addr``, which allows a registered read in the front end. It masks the pitch to bits [13:0] and returns 0 for the reserved word of each descriptor. A write to the reserved word makes no ``desc_write``. A descriptor write is applied at a cycle boundary, and a quad in FE1 in that cycle reads the old value.

An invalidate raises ``accept_stop``, which holds ``quad_ready`` low. It then waits until the quads-in-flight counter is zero, no quad is being accepted and the miss and fill logic is idle (``idle`` of ``tex_miss_fill``: miss table, request queue, fill buffer and fill engine empty), all in two consecutive cycles. The counter rises with each accepted quad and falls with each returned beat, so it covers the skid buffer, the front end, the bank queues, BK1 to BK3 and the FIFO. The second cycle lets releases and miss-table updates still in flight land before the clear. Accepted quads are checked as well because ``quad_ready`` falls one cycle after ``accept_stop`` rises. The port then pulses ``inv_req`` to the four banks, waits for all four ``inv_done`` pulses, lowers ``accept_stop`` and acknowledges.

After a cfg_clk reset the tex_clk side completes an operation it has started without acknowledging it, remembers that the request fell, and captures a new request only after the old operation has finished and the request has been seen low.

A tex_clk reset clears the tex_clk side of the port, including an acknowledge that is high. ``cfg_ack`` can then fall while ``cfg_req`` is still high. The cfg_clk side issues the request again once the tex_clk side is settled, and it is performed and acknowledged a second time. This is the one departure from four-phase order at the port.

Resets
------

Each reset pin has a ``tex_reset_sync`` of three flops in the pin's clock domain (stage 1 from the pin, then stages 2 and 3). The logic reset is the inverse of stage 3, synchronous and active high. The port-open signal is stage 2 AND stage 3. Nothing uses stage 1, because it may be metastable.

Counting from the first clock edge that samples the pin low, port-open falls after the second edge and the logic reset rises after the third, so the logic clears at the fourth edge while its ports are already closed. When the pin rises, the logic reset falls and port-open rises after the same edge, so the first cycle out of reset can transfer. A reset pin must be held low for at least 4 cycles of its clock.

While tex_clk port-open is low, ``quad_ready``, ``texel_valid`` and ``l2_req_valid`` are low and L2 fills are ignored. While cfg_clk port-open is low, ``cfg_ack`` is low. The banks take their ``rst_n`` from one flop per bank driven by the tex_clk logic reset, and each bank registers it once more on entry, as it does every other input but the lookup set and valid. A bank therefore clears two cycles after the top logic and leaves reset two cycles later. No lookup can reach a bank in those cycles, because the first quad accepted after reset reaches BK1 six cycles later.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``tex_rst_n`` alone
     - Clears the front end, descriptors, banks (all sectors INVALID, counts zero), FIFO pointers, record assembler, replay engine, miss table, request queue, fill buffer state, quads-in-flight counter and credits (L2 back to ``L2_CREDITS``, banks back to 4). The quads accepted before it are discarded without a beat. A register access that the reset meets is issued again by the cfg_clk side after the reset (see Register port). The pass-through stages have no reset and keep passing data.
   * - ``cfg_rst_n`` alone
     - Clears the request register, acknowledge and read data of the cfg side. The tex_clk side sees the request fall and completes any started operation without an acknowledge. Quad, texel and L2 traffic is not affected.

Memories
--------

Each macro sits behind a wrapper with a simulation model written for the project, because the kit ships no usable model for the register file or the 64x256 RAM. The kit's timing views are typical-only, so all macro timing figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 18 36

   * - Wrapper
     - Macro
     - Count
     - Place
     - Use
   * - ``tex_sram_256x128``
     - ``fakeram_256x128`` (1RW, 16.72 x 84.0 um)
     - 8
     - two per bank
     - one 32-byte sector per row across both macros
   * - ``tex_rf_128x64``
     - ``fakeregfile_128x64`` (1R1W, 8.36 x 33.6 um)
     - 2
     - top, east strip
     - lane-mask FIFO, 128 records of 128 bits
   * - ``tex_sram_64x256``
     - ``fakeram7_64x256`` (1RW, 33.25 x 46.8 um)
     - 1
     - top, north end of the east strip
     - fill buffer, one sector per miss slot

Clock gates use ``tex_clock_gate`` (an ICG of the approved sizes with its test enable tied to ``scan_en``), and synchronizers use ``tex_sync`` and ``tex_reset_sync``.

Partition ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 12 8 40 40

   * - Group
     - Edge
     - Signals
     - Timing
   * - ``lkp_``
     - west
     - in: valid, set (16, one-hot), seq (7), tile (32), live, lanes (28), taps (16), out: credit
     - set and valid feed the BK1 tag read directly, other inputs are registered
   * - ``res_``
     - east
     - out: valid, seq (7), row (8), miss, tile (32), data
     - registered at the end of BK3
   * - ``rd_``
     - east
     - in: valid, seq (7), row (8), lanes (28), taps (16)
     - registered
   * - ``tap_``
     - east
     - out: valid, replay, seq (7), status (2), data (512)
     - registered, taps of other banks are zero
   * - ``fill_``
     - east
     - in: valid, row (8), data (256)
     - registered
   * - ``rel_``
     - east
     - in: valid, row (8)
     - registered, ``rel_row[7:2]`` = {set, way}, read only with ``rel_valid``
   * - control
     - west
     - ``tex_clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``, ``inv_req``, ``inv_done``
     - ``inv_done`` registered

All partition outputs come from registers. The ``tap_`` output register returns to zero after each answer and in reset, because the top merges the four banks with a plain OR. ``inv_req`` is registered at the bank input, and ``inv_done`` is high two cycles after ``inv_req``. The partition's port budgets give the top 30% of the period (273 ps) on ``lkp_set`` and ``lkp_valid``, 40% (364 ps) on the other inputs and 50% (455 ps) on the outputs. All pins are on M4. The east edge carries 907 pins and the west edge 123 (counted from the port list).

Floorplan
---------

Top
~~~

The four banks form a 2x2 array, all in orientation R0, with a vertical and a horizontal channel of at most 12 um between them. A west strip holds the front end next to the quad pins. An east strip holds the record assembler, the lane-mask FIFO, the replay engine, the merge and the return stage next to the texel pins. The FIFO's two register files stand in one column 20 um east of the bank array, centred on the horizontal channel, with their pins facing west, so that the east banks' outputs have room to cross to the return path beside them. Its north end holds the miss table, the fill buffer, the fill engine and the register port, under the L2 and register pins. Thin south and north strips hold the two pass-through stages.

The banks stand on the site grid in x and on the M4 track grid in y, so that their M4 pins meet the top's tracks, and the channels are rounded down to those grids. The die of the first top placement attempt is 261.36 x 289.44 um (aspect ratio 1.107). That attempt used a placeholder bank of the planned outline on the grid (87.048 x 130.14 um), and the die is the sum of the strips, banks and channels:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Width (um)
     - Height (um)
   * - core inset, twice
     - 2 x 2.16
     - 2 x 2.16
   * - west strip
     - 23.004
     -
   * - east strip
     - 47.952
     -
   * - south strip
     -
     - 6.48
   * - north strip
     -
     - 6.372
   * - banks
     - 2 x 87.048
     - 2 x 130.14
   * - channel
     - 11.988
     - 11.988
   * - die
     - 261.36
     - 289.44

The bank outline has since been derived from synthesis as 90.72 x 136.08 um (see Bank below). The second top placement (run top-place-02) uses a die of 272.16 x 304.56 um, an aspect ratio of 1.12, with the same channels and the strips widened to the grid.

West bank outputs reach the east strip over the east banks on M6. Each west bank has 907 east-edge wires over a 136 um edge, about 6.7 per um against 15.6 M6 tracks per um, so they use about 43% of the M6 tracks over an east bank before the power vias are counted (estimate). The global router of the installed OpenROAD took about half of the M6 tracks over any macro with an M5 obstruction as well (top-route-01, top-route-02), which the detailed router does not: the top therefore routes over the banks with a copy of the bank cell that has no M5 obstruction and holds that obstruction as its own (``flow/cribyn_tex/bank_route_abstract.tcl``), and gives the banks their own cell back after the detailed route. With it the top's global route ended with no overflow after 18 rounds (top-route-02).

Pass-through bus
~~~~~~~~~~~~~~~~

``lsu_in[i]`` and ``lsu_out[i]`` stand at the same x, bit 0 westmost, on M7, and are spread over the width of the bank array. Each bit runs straight north over the banks from its first stage in the south strip to its second stage in the north strip, with one repeater in the horizontal channel. The bus tracks avoid the M7 via stacks of the power grid. At one bit per M7 track the 544 bits would need 34.8 um, and spread over the 193 um array of the derived bank outline they average one bit per 5.6 tracks (derived).

Bank
~~~~

Each bank is 90.72 x 136.08 um, exactly 1.5:1 in portrait, with its core inset 1.08 um from each edge (88.56 x 133.92 um, 11,860 um²). Utilization here counts the macros with the standard cells, as the floorplan tool does. The outline was derived from the synthesis of bank placement run bank-place-01:

* synthesis area 5,952.9 um², the two macros (2 x 16.72 x 84.0 = 2,809 um²) included,
* about 324 um² more when the flops are swapped for scan flops, so about 6,280 um², which needs 11,630 um² of core at 54%,
* an outline that is exactly 1.5:1, a whole number of sites wide and of rows high, and on the M4 track grid in height, steps by 6.48 um in height, so the candidates are 86.4 x 129.6 um (core 10,736 um², 58.5% utilization) and 90.72 x 136.08 um (core 11,860 um², 53%),
* the larger one is taken.

The floorplan step of bank-place-01 reports 6,439 um² of instances after the scan swap and the tap cells, 54% of the core.

M5 is the only bank layer over a data macro, and it runs north to south, so nothing inside a bank can cross a macro from east to west. The two macros therefore stand back to back on the bank's vertical centre line (x = 45.36 um) in its north part, 33.46 um wide together and 84 um tall. Their lower edges are at y = 49.68 um, the highest multiple of 2.16 um that keeps them inside the core, so they end 1.32 um below the north core edge. Each has a halo of 2.16 um. The west macro (``u_mem_low``, words 0 to 3) is in orientation R0 with its pins facing west. The east macro (``u_mem_high``, words 4 to 7) is mirrored (MY), with its pins facing east. The west column (27.54 um wide) holds the lookup pipeline, the tag array and the reference counts next to the lookup pins. The east column (27.56 um wide) holds the texel select and the fill and output registers next to the east-edge pins, which then have the whole edge. The band of 48.6 um south of the macros carries the west macro's data and the control between the columns.

On M4 the east edge has 136.08 / 0.048 = 2,835 tracks for its 907 pins, about one pin per three tracks (derived). With a macro on the east edge only about 48 um of the edge would remain, about 1,000 tracks for the same pins, which is why the macros are placed on the centre line.

Layers and power grid
---------------------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Signal layers
     - Power
   * - ``tex_bank``
     - M1 to M5
     - M1 and M2 rails, M5 straps (the bank's power pins)
   * - ``cribyn_tex``
     - M1 to M7
     - M8 and M9 mesh, reaching the bank straps and the strips' rails through M7 and M6 vias

M8 and M9 carry power only. The static drop limit of 3% per rail is shared between the levels because their drops add: 2.0% at the top and 1.0% in the bank (14 mV and 7 mV at the 0.7 V typical supply). The bank is fed at its M5 straps. The top is fed at points on its M9 straps on a 30 um grid, which stand for the chip grid above it. Each 256x128 or 64x256 macro is taken as 3 mW and each 128x64 macro as 1.5 mW, which is 6 mW per bank and 6 mW for the macros of the top. Cell power comes from the activity of the sustained workload run.

The top's M6 straps run at an 8.64 um pitch, and over the banks they are the banks' own: the drop analysis draws each bank pin's current at the middle of its M5 strap, so one VSS and VDD pair is centred on each bank's mid-height. The register files, which draw their current through M4 pins, have M5 straps at 1.08 um and M6 straps at 4.32 um of their own. On a placed trial top this grid is estimated at 0.98% on VDD and 1.19% on VSS, against 2.84% and 2.92% for the grid before it (top-ir-02).

Clocks and test
---------------

Clock plan
~~~~~~~~~~

``tex_clk`` enters the top at the north edge just west of its centre (``pins_north_control.txt``) and ``cfg_clk`` just east of it (``pins_north_link.txt``), and ``tex_clk`` enters each bank at the middle of its west edge. The skew targets follow from the period. The registers on port paths must stay within 45.5 ps (5% of 909 ps) of their mean arrival at every corner, which is the sign-off bar, and the plan holds every register of a level to the same band, so that its spread is at most 91 ps early to late. Register clock pins must see at most 60 ps of slew at TT.

In the bank, one buffer for each region takes ``tex_clk`` from the pin to the west column, the east column and the south band, because the data macros leave no horizontal track between the columns and a clock net must not cross them. The tree builder grows each region's tree from BUFx4f to BUFx12f cells, with clock wires estimated and routed on M4 and M5. The tree's buffers and clock gates are LVT at both levels: every picosecond of the bank's insertion delay is carried by the top's tree, and the derates on that tree are what the top's port paths miss by. Each clock gate of the RTL is copied beside every group of at most 12 of its registers (about 405 gates in all), and its registers stay on it while the tree is built, so that the builder balances each copy by the shallow subtree below it. The data macros leave the tree while it is built and are hung on the nearest register leaf of their column. The insertion delay at SS is 371.7 ps on average at the global route with the LVT tree (bank-route-07, global-route parasitics), against 481.7 ps with the RVT tree of bank-route-06; the routed figure, which the top's tree is balanced against, comes from the bank's clock report on its final database.

At the top, the tree builder grows one tree for the flops and clock gates of each clock, from the same cells, with clock wires on M5 to M7. Each clock gate is copied for every group of at most 24 flops within 40 um. The banks' clock pins are fed from the clock port through branches of their own, with delay buffers beside each pin, so that they arrive ahead of the top's mean flop arrival by the bank's insertion delay, and buffers at the tree's root delay the top's flops where the banks need more time. The register files and the fill buffer are hung on the nearest register leaf. The figures of the top's tree are given in its run records (top-cts-05 and later); with LVT trees its flops arrive 594 to 718 ps after the clock pin at the global route (top-grt-09).

Clock gates sit on the descriptor entries, the front-end stage registers, each tag line, the BK2 register group, the lookup queue entries, the wide bank and return registers, the output buffer entries and the fill path. The dispatch register's gate opens whenever stage 4 holds a quad, whether or not it is dispatched, since its users read it only with ``disp_valid`` or ``disp_banks``; its enable is thus a register output, where ``fire`` had reached the gate's 41 copies 184 ps late with equal clocks (run top-cts-08). The bank-cycle counter and the sequence number, which advance only on ``fire``, have a gate of their own. All flops are scan flops. The top has 40 chains:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Chains
     - Contents
   * - 0 to 7
     - top flops, both clock domains
   * - 8b to 8b + 7
     - the eight chains of bank b (``scan_in[7:0]`` and ``scan_out[7:0]`` of the partition)

The chains of each level are balanced. No chain passes between tex_clk and cfg_clk flops without a lockup latch, and no chain ends on the first stage of a synchronizer. The top chains are stitched after synthesis.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Budget
     - Value
     - Basis
   * - register to register at SS
     - 840 ps
     - derived: (909 - 27) / 1.05
   * - data macro read
     - 240 ps clock to output, 55 ps setup
     - estimate: 218 ps and 50 ps of the typical-only view plus 10%
   * - BK2 logic to the macro pins
     - 788 ps
     - derived: (909 - 27 - 55) / 1.05
   * - BK3 select after the macro
     - 611 ps
     - derived: (909 - 27 - 240) / 1.05
   * - BK1 tag read inside the bank
     - 636 ps, 580 ps after uncertainty and derate
     - derived: 70% of 909, then (636 - 27) / 1.05
   * - hit latency
     - 10 of 12 cycles
     - derived from the stage table
   * - bank size
     - 23,629 cells against 22,000, limit 44,000
     - synthesis of this RTL (RVT and LVT, synth-01)
   * - top size
     - 46,929 cells synthesized, limit 34,000, sign-off bar 51,000
     - per-unit count below (synth-01)
   * - SLVT share
     - at most 25% of instances at each level
     - limit
   * - static IR drop
     - 2.0% top plus 1.0% bank
     - limit, shared

The BK1 read previously needed about 590 ps including the set decode. The one-hot set from FE5 removes the decode from the bank side, and the 30% top share leaves the bank 636 ps.

Each bank tracks 64 lines (``WAYS`` = 4). The bank's synthesis in bank-place-01, mapped to RVT and LVT, gave 22,561 cells against the 22,000-cell target, and bank-place-02, whose RTL zeroes the tap register between answers, gave 23,585. The first bank synthesis, with SLVT allowed, gave 23,764. Three ways would move the bank further from the target. A generic-cell estimate of the bank gives 20,365 cells at three ways and 23,776 at four. Scaled by that ratio, the mapped bank of bank-place-02 would have about 20,200 cells at three ways, 1,800 below the target, against 1,585 above it at four ways (derived). The present synthesis gives 23,629 cells at four ways (synth-01), 1,629 above the target and within the 44,000 limit, and the bank stays at 64 lines.

The top's planned size of 17,000 cells was an estimate made before synthesis. The synthesized top has 46,929 cells, 9,035 of them flops. A synthesis that keeps the units apart (``SYNTH_HIERARCHICAL``, for counting only) gives the share of each unit below. It has 55,712 cells, 19% more than the flat netlist, because logic is not shared across unit boundaries.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flops
     - Share
   * - front-end address path (multiply, clamp, offset, merge, footprint)
     - 11,492
     - 0
     - 20.6%
   * - miss slot table (``u_miss.u_table``)
     - 9,335
     - 704
     - 16.8%
   * - miss request queue (``u_miss.u_queue``), four writes per cycle into 32 entries
     - 7,688
     - 1,329
     - 13.8%
   * - descriptor table (``u_front.u_desc_table``)
     - 6,121
     - 1,248
     - 11.0%
   * - front-end stage registers, dispatch and skid buffer
     - 6,159
     - 1,843
     - 11.1%
   * - return path (output buffer, assembler, replay, merge, lane FIFO, control)
     - 8,567
     - 1,824
     - 15.4%
   * - fill engine and miss control (``u_miss.u_fill``, ``u_miss``)
     - 3,250
     - 844
     - 5.8%
   * - pass-through bus and top-level glue
     - 2,193
     - 1,089
     - 3.9%
   * - register port and reset synchronizers
     - 907
     - 183
     - 1.6%

The sign-off size check allows the synthesized netlist 1.5 times the limit (51,000 cells), and the top passes it with 4,071 cells to spare. The estimate of 17,000 is replaced by this count, which is the top's planned size from here on. The kit's scan flops have only an inverted output (QN), so each flop needs an inverter on one side. On the output side, where synthesis puts it, the logic mapper folds some into the gates that follow, and the top keeps 8,359 inverters. A flop map that stores the inverted next state instead, with the inverter in front of D, took the top to 44,575 cells and 5,503 inverters, but its registers then hold the inverse of the RTL's, and sign-off's comparison of the RTL with the netlist, register by register, fails on every register (synth-01). The flops keep the RTL's polarity.

The sustained workload run ``+test=workload`` prints ``FIGURE cycles_per_quad`` over a phase of all-hit quads without conflicts (goal 1.0), ``FIGURE conflict_cycles_per_quad`` over a phase in which each quad has one conflict (goal 2.0) and ``FIGURE hit_latency_cycles`` for an isolated hit (goal 12). On the present RTL the Verilator run gave 1.000 (512 quads in 512 cycles), 1.977 (256 quads in 506 cycles) and 10, and the bench step of a partial sign-off run reported the same three figures.

Verification plan
-----------------

The self-checking top-level testbench is written from this specification and *Cribyn-TEX interface* by an engineer other than the RTL author. Its runs are listed below. Each of them passes on the present RTL in Verilator with no error, and the nine took 30.5 to 39.9 s together in Verilator at commit 173f2ae on this machine, depending on its load, against the 40 s allowed. The unit authors' own tests are separate from it and are not counted here.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``+test=workload``
     - all-hit quads at one per cycle, one conflict per quad, an isolated hit and mixed traffic, with the three figures above and the activity for power
   * - ``+test=misses``
     - fills out of order against replay reads, a fill landing while hits stream on its line, hits on one line while its records retire, five lines of one set in flight so that a lookup is held, hits after a miss episode returning to the live path, the slot survey, the sector sweep, the capacity sweep, the held lookup under traffic and the victim order described below
   * - ``+test=footprint``
     - conflicts, wide and tall footprints, per-lane passes, empty and helper-only quads inside a stream, taps at each word position and at both clamped edges, a texture 65536 texels wide, tile address wrap
   * - ``+test=backpressure``
     - ``texel_ready`` random, held low for long stretches and dropped for one cycle inside a hit stream, the replay stall sweep described below
   * - ``+test=reset``
     - tex_clk reset in mid-traffic with a register write held across it, cfg_clk reset in mid-traffic and during an invalidate followed by a descriptor write, an access in the first cycle after each reset, the capacity sweep after a tex_clk reset taken while all 256 lines of the four banks were referenced
   * - ``+test=registers``
     - ``INFO``, descriptor read-back, ignored addresses, descriptor writes and invalidates in mid-traffic, the invalidate sweep described below, an invalidate emptying the cache, the refill after an invalidate described below
   * - ``+test=passthrough``
     - ``lsu_in`` to ``lsu_out`` in two cycles, through traffic and a tex_clk reset
   * - ``+test=hold``
     - ``texel_ready`` drops of 1 to 9 cycles against the banks' PENDING replay answers
   * - ``+test=regreset``
     - a read of ``INFO`` and a descriptor write, each against a tex_clk reset whose pin falls 0 to 14 ns after the ``cfg_clk`` edge that raises ``cfg_req``, in 100 ps steps, for 4 to 18 cycles, with the requester dropping ``cfg_req`` at the acknowledge and raising the next access at once; it checks the read data, one acknowledge per request, no acknowledge rise while the tex_clk logic is in reset, and a read-back and a quad after each write

The directed sweeps check the following:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Sweep
     - Stimulus and check
   * - slot survey
     - Misses are kept outstanding while a window of eight free slots is moved up, down and up the miss table, on even and then on odd positions. Each of the 64 slots must be handed out, and no slot may be reused before its fill.
   * - sector sweep
     - Each sector of each way of every set is made PENDING, once by a new line and once by a tag hit on an INVALID sector, and is looked up a second time at once and a third time two cycles after the pair, past the bank's bypass, so that the stored state is read while its fill is outstanding. Each round of 16 sectors in each bank must make exactly 64 L2 requests.
   * - capacity sweep
     - For every set of every bank, four lines are made PENDING with their fills withheld, each looked up twice, and a fifth line is looked up behind them. Exactly the four lines are requested while the fills are withheld, the fifth only after one of the four has been released, and each line once in all.
   * - victim order
     - One line at a time, with every count back at zero before the next, four new lines of set 3 and four of set 7 are looked up in all four banks, with a hit on a line of set 12 before each lookup of set 7, since an idle bank resolves its last lookup again. All eight are then looked up again, and each set takes a fifth line after a hit out of order and is read again. A model of the pseudo-LRU tree, started from an empty set with its bits at zero, gives each lookup's hit or miss, and each must make 0 or 4 L2 requests. The start does not matter: four new lines of a set fill the four ways and leave the bits as they found them. Then twelve rounds run over all 16 sets of every bank at once: four new lines, hits on two of them in an order that differs by set, a fifth line, and lines 0 to 4 again, each round's L2 requests against the model, so that a set whose tree bits are written elsewhere shows.
   * - held lookup under traffic
     - Quads 0 to 3 miss on four lines of one set in bank 0 with their fills withheld, quad 4 needs a fifth line of that set, and quads 5 to 127 hit on primed lines of bank 1 only. ``quad_ready`` must stay low for 300 cycles with at most 15 quads accepted behind quad 4 (seven bank-cycles in the record assembler, five quads in the front end and three at the port), no fifth L2 request and no beat. The fill of quad 0 must return exactly one beat and release the way for the fifth line, and all beats must be correct and in order once the other fills return.
   * - replay stall sweep
     - Four quads that miss in all four banks, each followed by three hits (one of them with a bank conflict), wait for their 16 fills. The fills are then returned in consecutive cycles in random order, and ``texel_ready`` is held low for 20 cycles starting 0 to 40 cycles after the last fill. Every beat must be correct, in order and returned once.
   * - invalidate sweep
     - Two hits are held in the output buffer by ``texel_ready`` low, and a third hit on a valid sector is offered from 8 cycles before to 16 cycles after the ``CTRL`` write is requested. ``texel_ready`` stays low for 80 cycles after the request. The acknowledge must come after ``texel_ready`` rises and after every quad accepted before ``quad_ready`` fell has returned its beat. A third quad accepted before the invalidate must return correct texels without an L2 request, and the next lookup of its sector must miss. A third quad accepted after it must miss.
   * - refill after an invalidate
     - The four sectors of four new lines of every set are looked up in all four banks, which makes 1,024 L2 requests, and after an invalidate the same lookups in the same order must make 1,024 again. The pseudo-LRU bits survive the invalidate, so each line goes back to the way it had.

In every run an invalidate acknowledge is checked against the quads accepted before ``quad_ready`` fell for it. On the present RTL the held lookup stops dispatch with 13 quads accepted behind it. In the replay stall sweep the first replayed beat leaves about 29 cycles after the last fill, because the fill engine writes the banks only once the fills stop arriving, so offsets 29 to 40 lower ``texel_ready`` after 1 to 10 of the 16 beats have left, and the earlier offsets before the first. The third quad of the invalidate sweep was accepted before the invalidate at 15 of its 25 offsets and after it at 10.

The mutation step of sign-off passes on the present RTL with the testbench as it was before the held lookup, the replay stall sweep and the invalidate sweep were added. It caught 30 of 30 mutants in all and 19 of 20 control mutants, one more being proved equivalent. The surviving control mutant holds the retry term of the replay wake-up flag at 0 (``rtl/rr_replay.sv``, line 189), so the flag is not cleared when a retry is issued. A head that was answered PENDING then retries again without waiting for a new fill. This changes only the cycle on which its beat returns after the fill, and the testbench does not check that cycle.

The bank's own mutation step draws 30 mutants and 20 control mutants of ``tex_bank`` and runs the same testbench through the four banks. With the victim order and the refill after an invalidate it catches 29 of 30 and 20 of 20. The survivor inverts bit 17 of the lookup queue's second entry, lane 0's uc[1] in the word position, which only a live read uses. A lookup reaches that entry only behind a held lookup, which is a miss, so by the time the queued lookup's read reaches the tap bus an episode is active: either the held lookup was dispatched inside one, or its own live result, late and a miss, was dropped and began one. In an episode the top takes no live result, and a replay answer that meets live data fails on ``tap_valid`` without ``tap_replay`` whatever the data, so no input shows this mutant at the top's ports.

Two Murphi models are run by ``make model`` outside CI. The message model covers the bank's answers to replay reads, fills and the wake-up flag, with a message that a state does not expect treated as an error. The pipeline model covers BK1 and BK2 cycle by cycle with the line state, the hold, the field-wise update and the bypass stated above, and no other stalls. Both check ownership, data, order and deadlock at the smallest size at which requests collide. Both pass, and each broken variant ends in the counterexample expected of it. Their sizes, results and limits, and the decisions they fixed, are given in *Protocol models*.

The project's own checks cover what the sign-off command does not. Each has been seen to fail on a bad input kept in ``tests/cases/``. ``make checks`` runs the first five with those inputs, and ``make flat-timing clock-report utilization`` the last three, which need the final databases.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Check
     - What it holds
     - Bad input that fails it
   * - ``scripts/xcheck.sh``
     - A four-state Icarus run of the top with both reset orders, in which no control output (``quad_ready``, ``texel_valid``, ``l2_req_valid``, ``cfg_ack``, ``scan_out``) is unknown after reset has acted, and ``lsu_out`` is known two cycles after ``lsu_in``
     - a copy of the RTL with one register's reset removed
   * - ``scripts/scan_flush.tcl``
     - A shift through every chain of a netlist with the kit's cell models, with each chain's length and the pattern checked, the lengths of the chains within one flop of each other (at the top, within each group: its own eight chains, then the banks' 32), and the chains holding every scan flop of the netlist and of each block netlist linked under it
     - a netlist with a broken chain, and one with a short chain
   * - ``scripts/floorplan_check.tcl``
     - The placed design and the flow settings against the floorplan and scan targets: aspect ratio, starting utilization, macro position, orientation and keep-out, the edge of every pin and its place in the order of its pin-order file, the number of chains, the routing layers
     - a database with two neighbouring west-edge pins swapped, and a configuration with ``MAX_ROUTING_LAYER`` M6
   * - ``scripts/placed_check.tcl``
     - Macros inside the core, on the grid and apart, every cell legal, every supply pin connected and each supply net in one piece
     - a database with a macro moved onto another, and one with a cell's supply cut
   * - ``scripts/cell_audit.tcl``
     - No instance off the approved list (clock-tree, hold, tie, fill and tap cells included) and an SLVT share of at most 25%, per level
     - a netlist with a NAND4 and a full adder, and one at 40% SLVT
   * - ``scripts/flat_timing.tcl``
     - Timing of the whole hierarchy in OpenSTA: the top's final netlist with the four banks linked from the bank's final netlist, each level's SPEF (the bank's once per instance), the top's constraints of one mode, propagated clocks, one corner a session. Every loaded net must carry parasitics, no module may stay a black box, and setup and hold slack must not fall below the bound given
     - a bank SPEF that annotates one net
   * - ``scripts/clock_report.tcl``
     - Register clock arrival (least, mean, most) and the arrival at every macro and bank clock pin of a database with a built tree, at one corner. At the top the bank's own insertion delay, from the bank's report or its timing view, is added at each bank pin. The spread must stay within the bound given (91 ps, twice the 5% band of the clock plan)
     - a database with one flop moved from its leaf onto the clock port
   * - ``scripts/utilization.tcl``
     - The die and core outline, standard-cell and macro area and the utilization of a placed or final database, with every instance placed and the utilization within the bound given
     - a database with one cell unplaced

RTL freeze
----------

RTL freeze is declared, at commit of the first full pass (runs signoff-bank-03 and signoff-top-01). From here on an RTL change needs a reason from a report, a review finding or a failing test, named in its commit and in the run record that shows it.

The pass took both levels through scan, clock trees, routing, extraction, GDS and a whole sign-off run, and ran the own checks on the final databases. No run of it called for an RTL change:

* The bank's remaining misses (setup -38.3 ps at SS on 25 endpoints after two ECO rounds, scan-input hold, clock slew behind a few buffers, the port registers' clock skew, one M2 spacing to a data macro) are layout work (signoff-bank-03, bank-eco-03).
* The top's setup misses on the enables of clock gates, the candidate for an RTL change (register the enables one cycle earlier), were split into clock skew and data path on the global-route database (top-skew-01): 30 of the 38 failing enables would meet with their launch and capture clocks equal (mean skew -253.9 ps), and the worst of the other eight would miss by 39.6 ps. So those misses are the tree's, and the enables stay as they are.
* The data pins that miss at global route do so on skew (mean -74.9 ps) and on nets that the stage does not repair (top-skew-01: in the worst miss-queue path one gate behind a 38 fF net takes 242.6 ps). After the tree's repair, with placement parasitics, the same logic missed by at most 126.8 ps, on gate enables (top-cts-03). Whether every data path meets once the routed top is repaired is not known: no ECO round has run on the top. A path that then still misses on its logic alone would be a reason for an RTL change.
* On the second pass's tree, read at the global route (top-grt-04), the skew on failing paths fell to 32 ps on average, and 923 register paths miss by more than 100 ps with equal clock arrivals, 790 of them in the miss request queue (140 to 150 ps, before any repair at that stage and after a repair of 30% of the misses at the tree). The input ``texel_ready``, which enables the output buffer's clock gates, misses by 295.6 ps. A full repair and placement of the miss logic near its ports come first. What still misses after them is a reason for an RTL change (per-bank request queues, or the gate enable registered a cycle earlier), which needs a review, a row in the design review and a bench case.
* Two RTL changes followed from the second pass's trees, each with its reason, review and row in the design review: the ``texel_ready`` decisions of the return path meet the input in their last cell (row L1; the input was 13 cells deep and missed the output buffer's gate enables by 273.7 ps before repair, top-cts-07), and the dispatch register's gate opens on FE4's registered valid (row L2; ``fire`` reached the gate's copies 184 ps late with equal clocks, top-cts-08). After both, the top's tree with a repair of 30% of the misses reads -147.8 ps on 42 endpoints with placement parasitics (top-cts-09), against -232.6 ps on 410. The miss request queue no longer appears among the worst paths there; the worst are inputs into clock-gate enables (``quad_valid``, ``l2_fill_valid``) and top outputs into the banks.
* The top's routed misses (signoff-top-01) are the same tree skew, hold buffers that it calls for, and the router's violations where those buffers crowd (top-route-03).
* The top's crossings, read on its final netlist for the first time in signoff-top-01, are the register port's handshake as the specification describes it; they are now listed in the sign-off configuration and pass.

Each level's core outline is held by a goal in its sign-off configuration (bank 88.56 x 133.92 um, top 267.84 x 300.24 um), and the pin orders of both levels are fixed at freeze (``flow/tex_bank/pins_*.txt``, ``flow/cribyn_tex/pins_*.txt``).
