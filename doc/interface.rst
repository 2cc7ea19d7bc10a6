Cribyn-TEX interface
====================

Cribyn-TEX takes one pixel quad per cycle on a valid/ready port at its west edge and returns one beat of texels per accepted quad, in acceptance order, on a valid/ready port at its east edge. It requests 32-byte sectors from L2 over a credit-based link and takes their fills in any order at its north edge. Descriptors and invalidates are written through a request/acknowledge register port on ``cfg_clk``. A 544-bit bus of the load-store unit passes through the block from south to north in two cycles.

All ports are sampled and launched on the rising edge of their clock. The only parameter seen at the top is ``L2_CREDITS`` (default 16), the number of L2 request credits held after reset.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 10 42

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - External delay (func)
   * - ``tex_clk``
     - in
     - 1
     -
     - north
     - 909 ps period
   * - ``tex_rst_n``
     - in
     - 1
     - none
     - north
     - asynchronous, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - 4.0 ns period
   * - ``cfg_rst_n``
     - in
     - 1
     - none
     - north
     - asynchronous, active low
   * - ``quad_valid``
     - in
     - 1
     - tex_clk
     - west
     - 360 ps
   * - ``quad_ready``
     - out
     - 1
     - tex_clk
     - west
     - 360 ps
   * - ``quad_data``
     - in
     - 144
     - tex_clk
     - west
     - 360 ps
   * - ``texel_valid``
     - out
     - 1
     - tex_clk
     - east
     - 360 ps
   * - ``texel_ready``
     - in
     - 1
     - tex_clk
     - east
     - 360 ps
   * - ``texel_data``
     - out
     - 520
     - tex_clk
     - east
     - 360 ps
   * - ``l2_req_valid``
     - out
     - 1
     - tex_clk
     - north
     - 500 ps
   * - ``l2_req_data``
     - out
     - 40
     - tex_clk
     - north
     - 500 ps
   * - ``l2_req_credit``
     - in
     - 1
     - tex_clk
     - north
     - 500 ps
   * - ``l2_fill_valid``
     - in
     - 1
     - tex_clk
     - north
     - 500 ps
   * - ``l2_fill_slot``
     - in
     - 6
     - tex_clk
     - north
     - 500 ps
   * - ``l2_fill_data``
     - in
     - 256
     - tex_clk
     - north
     - 500 ps
   * - ``cfg_req``
     - in
     - 1
     - cfg_clk
     - north
     - 2.0 ns
   * - ``cfg_ack``
     - out
     - 1
     - cfg_clk
     - north
     - 2.0 ns
   * - ``cfg_write``
     - in
     - 1
     - cfg_clk
     - north
     - 2.0 ns
   * - ``cfg_addr``
     - in
     - 8
     - cfg_clk
     - north
     - 2.0 ns
   * - ``cfg_wdata``
     - in
     - 32
     - cfg_clk
     - north
     - 2.0 ns
   * - ``cfg_rdata``
     - out
     - 32
     - cfg_clk
     - north
     - 2.0 ns
   * - ``lsu_in``
     - in
     - 544
     - tex_clk
     - south
     - 455 ps
   * - ``lsu_out``
     - out
     - 544
     - tex_clk
     - north
     - 455 ps
   * - ``scan_en``
     - in
     - 1
     - both
     - north
     - held low in func, 4.0 ns in shift
   * - ``scan_in``
     - in
     - 40
     - both
     - north
     - 4.0 ns in shift
   * - ``scan_out``
     - out
     - 40
     - both
     - north
     - 4.0 ns in shift

The external delay is the input delay of an input and the output delay of an output, both against the clock of the port. In ``shift`` mode both clocks run at 10 ns and all ports have 4.0 ns. For timing, inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs drive 5 fF.

Bit fields
----------

.. list-table:: ``quad_data``
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - [32i+15:32i]
     - u of lane i (i = 0 to 3), unsigned
   * - [32i+31:32i+16]
     - v of lane i, unsigned
   * - [131:128]
     - live mask, bit i for lane i
   * - [135:132]
     - helper mask, bit i for lane i
   * - [139:136]
     - descriptor index d
   * - [143:140]
     - quad tag

.. list-table:: ``texel_data``
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - [128i+32j+31:128i+32j]
     - texel of lane i, tap j (i, j = 0 to 3)
   * - [515:512]
     - live mask of the quad
   * - [519:516]
     - quad tag of the quad

.. list-table:: ``l2_req_data``
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - [33:0]
     - sector address, in 32-byte units
   * - [39:34]
     - slot, returned with the fill on ``l2_fill_slot``

``l2_fill_data`` holds the 32 bytes of the sector, word w (w = 0 to 7) in bits [32w+31:32w].

Texel addressing
----------------

Descriptor d has four fields, all 0 after a tex_clk reset: base (32 bits, tile address in units of 128 bytes), pitch (14 bits, in tiles), width_m1 and height_m1 (16 bits each). A lane is active when its live or helper bit is set. A lane with both bits set is live.

For an active lane with coordinates (u, v), the block clamps uc = min(u, width_m1) and vc = min(v, height_m1). Then u1 = uc + 1, unless uc = width_m1, in which case u1 = uc. In the same way v1 = vc + 1, unless vc = height_m1, in which case v1 = vc. The four taps of the lane are

.. list-table::
   :header-rows: 1
   :widths: 15 30

   * - Tap j
     - Texel (x, y)
   * - 0
     - (uc, vc)
   * - 1
     - (u1, vc)
   * - 2
     - (uc, v1)
   * - 3
     - (u1, v1)

Texel (x, y) of descriptor d lies in the tile at address T = (base + (y >> 2) x pitch + (x >> 3)) mod 2^32. Its sector address is {T[31:0], y[1], x[2]} (34 bits) and its word in that sector is {y[0], x[1:0]}. Texture memory therefore spans 2^39 bytes, and the texel is the 32-bit word at byte address 32 x (sector address) + 4 x (word).

Each tap of a live lane returns the texel so defined, as L2 supplied it in the fill of its sector. Taps of helper lanes and of inactive lanes return zero, and the beat carries the quad's live mask and tag unchanged. The block does not see writes to texture memory. After a texture in memory changes, the cache must be invalidated through ``CTRL`` before it is sampled again.

Quad and texel ports
--------------------

A transfer takes place at a rising edge of ``tex_clk`` at which valid and ready are both high.

* Once the sampler raises ``quad_valid``, it must hold ``quad_valid`` high and ``quad_data`` unchanged until the transfer.
* ``quad_ready`` does not depend on ``quad_valid``. It is low while the skid buffer is full, while an invalidate is in progress and while the tex_clk port is closed by reset.
* Once the block raises ``texel_valid``, it holds ``texel_valid`` high until the transfer. While ``texel_valid`` is high and ``texel_ready`` is low, ``texel_data`` does not change. A tex_clk reset is the only exception, because it lowers ``texel_valid`` and discards the beat.
* ``texel_ready`` may change in any cycle and does not need ``texel_valid``.

Each accepted quad returns one beat, and the beats leave in the order in which the quads were accepted. A tex_clk reset is the only exception, because it discards the quads accepted before it without a beat.

L2 link
-------

The block holds ``L2_CREDITS`` request credits after a tex_clk reset. It raises ``l2_req_valid`` for one cycle per request, only while it holds a credit, and each such cycle spends one credit. There is no ready signal, and L2 must take each request. Each cycle in which ``l2_req_credit`` is high returns one credit. A request and a credit in the same cycle are both counted. L2 must not return more credits than it has taken requests since the reset.

L2 answers each request with one fill: ``l2_fill_valid`` high for one cycle, the request's slot on ``l2_fill_slot`` and the sector on ``l2_fill_data``. Fills may return in any order, with any latency, and in consecutive cycles. A fill needs no credit and has no ready, because the slot was reserved before the request was sent. At most 64 requests are outstanding, and a sector address is not requested again while its request is outstanding. A fill for a slot with no outstanding request is not allowed. L2 must be reset together with ``tex_rst_n``. Fills that arrive while the tex_clk port is closed are ignored.

Register port
-------------

The register port is a four-phase handshake on ``cfg_clk``:

#. The requester sets ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. It holds all four until ``cfg_ack`` rises.
#. The block performs the access and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high. For a write its value is not specified.
#. The requester drops ``cfg_req``.
#. The block drops ``cfg_ack``. The next request may then start.

Each request is acknowledged once, including writes to read-only or unused addresses. A tex_clk reset while ``cfg_ack`` is high is the one exception to this order. ``cfg_ack`` then falls within two ``cfg_clk`` cycles of the reset while ``cfg_req`` is still high, and the request is performed and acknowledged again. The time from ``cfg_req`` to ``cfg_ack`` is not fixed, because the request crosses to ``tex_clk`` and back, and an invalidate waits for the traffic in flight. At the rated clocks an access is acknowledged within 8 ``cfg_clk`` cycles of ``cfg_req``, and an invalidate within 8 ``cfg_clk`` cycles after the last beat that it waits for, unless a reset, or an invalidate that a ``cfg_clk`` reset cut, delays it.

A tex_clk reset that meets an access before its acknowledge stops it. The block performs the access again once the tex_clk side has left reset, and ``cfg_ack`` rises only then, with the read data of that access, so an acknowledged write is in effect after the reset. ``cfg_ack`` does not rise while the tex_clk logic is in reset, with one exception. A ``tex_rst_n`` fall less than one ``cfg_clk`` cycle and four ``tex_clk`` cycles before ``cfg_ack`` would rise may not stop it, because the block learns of the reset through a synchronizer. That acknowledge belongs to the access performed before the reset, which the reset can undo. If the requester drops ``cfg_req`` after ``cfg_ack`` has fallen for a reset but before it rises again, a repeated write may or may not have been performed.

A descriptor write takes effect before ``cfg_ack`` rises. Quads accepted after ``cfg_ack`` rises use the new value. Quads accepted before then use the old or the new value, and this order is free.

An invalidate holds ``quad_ready`` low from its start. It starts, and ``quad_ready`` falls, within 2 ``cfg_clk`` cycles and 8 ``tex_clk`` cycles after ``cfg_req`` rises, or within 3 and 8 if ``cfg_req`` rises in the first ``cfg_clk`` cycle after either domain's ports open from a reset. An invalidate that a reset meets, or that is raised during one, can start later (see Requests that meet). It waits until all quads accepted before it have returned their beats and all outstanding L2 requests have been filled, then clears all sectors in the four banks, allows quads again and acknowledges. Quads accepted before the invalidate are served as if it had not been requested. Quads accepted after it find the cache empty. Holding ``texel_ready`` low or withholding fills delays the acknowledge.

Register map
------------

Registers are 32 bits wide and ``cfg_addr`` is a word address. Descriptor d (d = 0 to 15) occupies four words from 4d.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - Address
     - Name
     - Access
     - Content
   * - 0x00 + 4d
     - ``DESC_BASE(d)``
     - RW
     - [31:0] base tile address
   * - 0x01 + 4d
     - ``DESC_PITCH(d)``
     - RW
     - [13:0] pitch in tiles, [31:14] read 0
   * - 0x02 + 4d
     - ``DESC_SIZE(d)``
     - RW
     - [15:0] width_m1, [31:16] height_m1
   * - 0x03 + 4d
     - reserved
     - RO
     - reads 0
   * - 0x40
     - ``CTRL``
     - WO
     - a write with bit 0 set starts an invalidate, a write with bit 0 clear has no effect, reads 0
   * - 0x41
     - ``INFO``
     - RO
     - [7:0] lines per bank (64), [15:8] ``L2_CREDITS``, [31:16] read 0
   * - others
     -
     -
     - read 0, writes ignored

All descriptor fields read 0 after a tex_clk reset.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Case
     - Cycles of ``tex_clk``
   * - isolated quad, all sectors valid, no conflict, ``texel_ready`` high, from the quad transfer to the beat's
     - 10 rising edges (``texel_valid`` is high at the 10th), limit 12
   * - sustained quads, all sectors valid, no conflict
     - one quad per cycle
   * - quad whose busiest bank needs n different sectors (n - 1 bank conflicts)
     - n cycles, so each conflict adds one
   * - quad with max(v1 >> 2) - min(vc >> 2) > 3 over its active lanes (per-lane passes)
     - one cycle per active lane, even where its conflicts would allow fewer
   * - quad with no active lane
     - one cycle, zero beat in order
   * - pass-through bus, ``lsu_in`` to ``lsu_out``
     - 2, in all states including reset, while ``scan_en`` is low

Sectors are counted over the active lanes, helper lanes included, and two lanes whose taps need the same sector share one lookup, which is not a conflict. The latency of a quad with a miss depends on L2. After a miss or a ``texel_ready`` stall longer than the output buffer covers, beats are returned by replay, and isolated hits return to 10 cycles once the replay has caught up with the quads dispatched since. A one-cycle drop of ``texel_ready`` inside a stream of hits starts no replay, but the beats after it can keep one cycle of extra latency while the stream lasts, because the output buffer then holds one beat.

Resets
------

Each reset pin is synchronized in the domain of its clock. A pin must be held low for at least 4 cycles of that clock. Counting from the first edge that samples the pin low, the domain's ports close after the second edge and its logic clears at the fourth. When the pin rises, the ports open in the same cycle as the logic leaves reset, and a transfer in that first cycle is accepted.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Behaviour at the ports
   * - ``tex_rst_n`` alone
     - While the port is closed, ``quad_ready``, ``texel_valid`` and ``l2_req_valid`` are low and fills are ignored. The quads accepted before the reset are discarded without a beat. Descriptors return to 0, the cache is empty, and credits return to ``L2_CREDITS``. A register access that the reset meets is performed again after it and acknowledged then (see Register port). ``lsu_out`` keeps following ``lsu_in`` two cycles later.
   * - ``cfg_rst_n`` alone
     - While the port is closed, ``cfg_ack`` is low. A register operation that had started completes without an acknowledge (see the row for a cfg_clk reset during a descriptor access in Requests that meet). The block takes a new request only after that operation has finished and it has seen the request low. The reset itself shows the request low, so a ``cfg_req`` held high through it is taken again (see Requests that meet). Quad, texel, L2 and pass-through traffic is not affected.

Requests that meet
------------------

Every outcome below keeps the rule of the quad and texel ports that each accepted quad returns one beat, in acceptance order, with the texels that L2 supplied. A tex_clk reset is the only exception. Where two requests meet on one sector, line or bank, only the latency changes.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - the same sector in two lanes of one quad
     - One lookup serves both lanes in the same cycle. It is not a conflict.
   * - two different sectors of one quad in one bank, including two sectors of one bank line
     - One extra cycle (a bank conflict). The sectors are served in order of the lowest lane that uses each, and each sector that misses is requested from L2 once.
   * - the same sector in two bank-cycles, of one quad (per-lane passes) or of two quads, the second before the first one's fill
     - One L2 request only. The beats return in order after the fill.
   * - a fill and a lookup of the same line close together
     - The fill's sector becomes valid and stays valid, and no second L2 request is made for it. A lookup that still finds the sector pending is a hit whose data are returned by replay after the fill. A lookup whose data read loses the macro port to the fill is replayed as well. Both return correct data with a longer latency.
   * - a fill and a replay read in one bank in the same cycle
     - The fill takes the macro port. The read is retried, and its beat returns correct data with a longer latency.
   * - a replay read and a live lookup in one bank in the same cycle
     - The live read gives way, and its bank-cycle is replayed with correct data and a longer latency.
   * - a release, a fill and an allocation on one line in the same cycle
     - Each takes effect. The reference count takes the allocation and the release together, and the fill's sector ends valid. A line whose count reaches zero in that cycle can be chosen as a victim from the next cycle on, so a lookup that needs it waits one cycle. No count is lost.
   * - a lookup whose set has every way referenced by bank-cycles not yet completed
     - The lookup waits in its bank until one of those lines is released, and that bank takes no further lookup meanwhile. The wait always ends, because those lines belong to older bank-cycles, which need only their fills and ``texel_ready`` to complete. Quads are accepted until the front end is full, and ``quad_ready`` then stays low.
   * - a descriptor write against quads in flight
     - Quads accepted after ``cfg_ack`` rises use the new value. Quads accepted earlier use the old or the new value, and the order is free. A quad reads all fields of its descriptor in one cycle, so it never sees a write without every write acknowledged before it.
   * - a register read, or a write that has no effect (``CTRL`` with bit 0 clear, ``INFO``, a reserved word, an unused address), against traffic
     - Traffic is not affected, and the access is acknowledged.
   * - two register accesses
     - They cannot overlap, because the four-phase handshake admits one request at a time. A descriptor write never meets an invalidate.
   * - an invalidate against traffic
     - ``quad_ready`` falls at the start of the invalidate. Quads accepted up to that cycle are served as if the invalidate had not been requested, their misses included, so the invalidate waits for every outstanding L2 request to be filled. The cache is then cleared, and ``quad_ready`` rises again, which can be before ``cfg_ack`` rises. Quads accepted from then on find the cache empty. No beat is lost or reordered.
   * - fills returned in any order
     - Allowed. Beats still return in quad order.
   * - fills in consecutive cycles
     - Each fill is stored as it arrives. The banks are written only in cycles in which no fill arrives, so an unbroken train of fills delays every bank write, and the beats that wait on them, until the train ends. A train holds at most 64 fills, because a slot is freed only when its fill leaves for the banks.
   * - several fills waiting in the fill buffer
     - They are written into the banks one per cycle, lowest slot first, with no fairness between slots. The order is free to the user, because beats return in quad order in any case.
   * - a request and a credit on the L2 link in the same cycle
     - Both are counted.
   * - two quads in flight with the same quad tag
     - Allowed. The tag is returned unchanged and plays no part in ordering.
   * - ``tex_rst_n`` alone
     - See Resets. Quads accepted before it return no beat. A quad transferred in the first cycle after it is accepted.
   * - ``tex_rst_n`` while L2 requests are outstanding
     - The block forgets them, so L2 must be reset with it and must not return their fills once the reset has ended.
   * - ``cfg_rst_n`` alone
     - See Resets. Texel and L2 traffic continue unchanged.
   * - a register request during a tex_clk reset
     - Acknowledged only after the reset ends, and performed after it, so a descriptor write is not undone by the reset.
   * - a tex_clk reset during a register access
     - The access is performed again after the reset and acknowledged once, unless the pin fell less than one ``cfg_clk`` cycle and four ``tex_clk`` cycles before the acknowledge (see Register port). If ``cfg_ack`` was already high, it falls during the reset while ``cfg_req`` is still high, and rises again for the repeated access. An access acknowledged before the reset keeps no effect beyond it, because the reset clears the descriptors and the cache.
   * - a cfg_clk reset while ``cfg_req`` stays high
     - The block sees the request fall during the reset and takes it as a new request once the reset has ended and any started operation has finished. The access is then performed once more and acknowledged once, so an access that had started before the reset is performed twice.
   * - a cfg_clk reset during an invalidate
     - The invalidate completes (the cache is cleared and quads are accepted again) without an acknowledge. A request raised after the reset is taken only after the invalidate has finished, and its acknowledge belongs to it.
   * - a cfg_clk reset during a descriptor access
     - A write completes without an acknowledge. A write may or may not have been performed, so the requester writes it again. A read has no effect.
