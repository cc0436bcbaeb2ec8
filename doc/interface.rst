Interface
=========

Oronsay-BIN is seen by the GPU through four interfaces: the geometry stream from the geometry engine, eight raster links to the raster engines, an AXI4-Lite register port, and the scan port. Every port of the top level ``binner`` is listed below, then the port of the hardened partition ``binner_partition``. Cycle numbers count core clock (``clk``) cycles. A handshake happens in a cycle whose rising edge at the end sees both valid and ready high. The document describes release 1.5, which has the function of release 1.1 with resets of any width from one cycle (section Resets). Release 1.1 is release 1.0 with the command ``COMMAND.CLEAR`` added (section Counter clear). Release 1.0 has no such command.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - west
     - core clock, 850 MHz
   * - ``axi_clk``
     - in
     - 1
     - west
     - AXI clock, ``clk`` divided by two, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - 1
     - west
     - core reset, active low, synchronous to ``clk``
   * - ``axi_rst_n``
     - in
     - 1
     - west
     - AXI reset, active low, synchronous to ``axi_clk``
   * - ``geom_valid``
     - in
     - 1
     - west
     - geometry word valid
   * - ``geom_ready``
     - out
     - 1
     - west
     - geometry word accepted
   * - ``geom_data``
     - in
     - 128
     - west
     - geometry word
   * - ``rastN_valid``
     - out
     - 1
     - north (N = 0 to 3), south (N = 4 to 7)
     - raster word valid on link N
   * - ``rastN_ready``
     - in
     - 1
     - as above
     - raster engine N takes the word
   * - ``rastN_data``
     - out
     - 160
     - as above
     - raster word on link N
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - west
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - west
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - west
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - west
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - west
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 36
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - west
     - scan chain outputs

The AXI port has no ``AxPROT`` signals, because no register depends on the access type. In the RTL the scan chains are not yet stitched: ``scan_in`` is unread and ``scan_out`` is driven low until scan insertion in the layout flow.

Every valid and data output leaves a flip-flop next to its pin. Every data input goes to a flip-flop. A ready input drives the load enable of the output register and the pop of the FIFO behind it directly, so a word is never lost or repeated.

Geometry stream
---------------

A geometry word is accepted in every cycle with ``geom_valid`` and ``geom_ready`` high. The source must hold ``geom_data`` stable while ``geom_valid`` is high and not yet accepted. ``geom_ready`` comes from the flip-flop of a two-entry skid buffer.

.. list-table:: Geometry word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 19:0
     - ``x0``
     - vertex 0 x, signed S15.4 fixed point, in 1/16 pixel
   * - 39:20
     - ``y0``
     - vertex 0 y
   * - 59:40
     - ``x1``
     - vertex 1 x
   * - 79:60
     - ``y1``
     - vertex 1 y
   * - 99:80
     - ``x2``
     - vertex 2 x
   * - 119:100
     - ``y2``
     - vertex 2 y
   * - 120
     - ``new_state``
     - close the open batch before this triangle
   * - 121
     - ``flush``
     - close the batch after this triangle
   * - 127:122
     - ``flags[7:2]``
     - passed through in the record

Bins and partitions
~~~~~~~~~~~~~~~~~~~

The screen is 3840 x 2160 pixels in bins of 128 x 128 pixels, 30 columns by 17 rows. With ``xmin``, ``xmax``, ``ymin`` and ``ymax`` the signed minimum and maximum of the three vertices, a triangle is culled when ``xmax < 0``, ``ymax < 0``, ``xmin >= 61440`` or ``ymin >= 34560``. Otherwise its bin range is

* ``bx_min = clamp(xmin >>> 11, 0, 29)``, ``bx_max = clamp(xmax >>> 11, 0, 29)``
* ``by_min = clamp(ymin >>> 11, 0, 16)``, ``by_max = clamp(ymax >>> 11, 0, 16)``

and it covers every bin in that rectangle. Its coverage is the number of those bins, ``(bx_max - bx_min + 1) * (by_max - by_min + 1)``. A culled triangle covers no bin and is not stored, but its ``new_state`` and ``flush`` flags still act.

Bin (bx, by) has the global number ``30 * by + bx`` and belongs to partition ``p = (bx + 3 * by) mod 8``, which drives raster link p. In bin row by, partition p owns the columns ``c``, ``c + 8``, ``c + 16`` and ``c + 24`` that are below 30, with ``c = (p - 3 * by) mod 8``. Its local bin index counts its bins in order of global number, from 0. Every partition owns 63 or 64 bins. The number of bins of partition p covered by a triangle is written k_p, and K is the largest k_p.

Batches
~~~~~~~

A batch holds up to 256 stored triangles, each with its index (0 to 255) in order of acceptance. A batch is closed by the first of these causes:

.. list-table:: Close causes
   :header-rows: 1

   * - Cause
     - Close
   * - ``new_state`` on a triangle while the open batch holds a stored triangle
     - before that triangle, which becomes index 0 of the next batch
   * - ``flush`` on a triangle
     - after that triangle
   * - the triangle takes index 255
     - after that triangle
   * - the coverage of the open batch's stored triangles reaches ``BIN_BUDGET`` (if not 0)
     - after that triangle
   * - a write of 1 to ``COMMAND.FLUSH``
     - at once, between two triangles

A batch that holds no stored triangle is never closed, so no close cause acts on an empty batch, and the batch sequence does not advance. ``BIN_BUDGET`` is sampled when a batch receives its first stored triangle, so a write takes effect from the next batch on. A write accepted at the rising edge that ends core cycle A applies to every batch whose first stored triangle is issued in cycle A + 2 or later.

Rate and close decision
~~~~~~~~~~~~~~~~~~~~~~~

Each triangle is issued to the partitions by the top in its issue cycle and holds the issue slot for ``max(1, K)`` cycles, so the top bins one triangle a cycle while no triangle covers more than one bin of any partition. For triangle i accepted in cycle g(i), the issue cycle is

``issue(i) = max(g(i) + 5, issue(i-1) + max(1, K(i-1)))``

unless a partition has run out of input credits (a partition that waits for room in its buffers, or that still catches up with the top after such a wait, section Two-buffer cost). ``geom_ready`` falls when the skid buffer is full, so a stream presented without gaps is accepted at that rate. Triangle i is accepted by cycle issue(i-1) + max(1, K(i-1)) - 5 when it is presented by then.

A close after a triangle (``flush``, slots and budget) is decided in the issue cycle of the closing triangle. A close before a ``new_state`` triangle i is decided in cycle ``max(g(i) + 5, issue(i-1) + 1)``, the first cycle in which triangle i is the top's next candidate. When the issue slot is still held in that cycle, the close is sent at once in a word without a triangle, and triangle i follows in its issue cycle as index 0 of a new batch. A ``COMMAND.FLUSH`` write accepted at the rising edge that ends core cycle A is decided in cycle A + 2. If a stored triangle is issued in that cycle, the close rides on it as a close before it. Otherwise the close is sent as a word of its own, during a hold too. A close word waits only for a credit of every partition. A ``FLUSH`` therefore never delays a triangle, and the issue formula above holds with it.

Turnaround
~~~~~~~~~~

A close is without contention when replay of every earlier batch has finished on every link, the links are ready, and the top's pipeline and the partitions' input FIFOs hold nothing older than the closing word. Then the first primitive of the closed batch is valid on each raster link that receives one no more than 16 cycles after the close decision. The design reaches it in 10 cycles, or 11 when the closing triangle covers the partition's lowest nonempty bin of the batch. This holds whatever the closing triangle covers, because replay of a closed batch starts behind the partition's walk of the last triangle's bins. It holds as well for a close sent during a hold, while the partitions still walk the triangle before it. Counted from the geometry handshake of a ``new_state`` triangle that meets an empty top pipeline, the first primitive of the batch that it closes follows within 16 cycles.

Two-buffer cost
~~~~~~~~~~~~~~~

A partition stores batches in two buffers, up to four batches in a buffer. A batch takes a free buffer, or is appended to the buffer that waits for replay once it has arrived whole in the partition's input FIFO (specification, section Batch swap, rule 4). When there is no room, the words of the next batch for that partition wait in its input FIFO until a buffer is released that no batch ahead of it takes, or until the batch can be appended, and then, once the words ahead of them have been binned, for at most 4 more cycles. A batch that waits behind another batch waiting for a free buffer therefore takes only a buffer released after the one that the other batch takes. Once the FIFO is full, the top stops. A partition runs out of room only while both of its buffers hold batches that it has not yet replayed, as where one partition receives most of the primitives of consecutive batches, so that its raster link is busy nearly every cycle, or where batches close behind a triangle that covers many bins of the partition, so that their replay waits for its walk. The partition bins the words that waited only when their wait ends, one cycle a bin, while the top has already spent their cycles, so the top can stop again each time the FIFO fills until the partition has caught up. In all, binning loses at most the cycles of the span from the issue cycle of the waiting batch's first triangle for that partition until 4 cycles after that link takes the last word of the batches that held, before it, the buffer that it takes or is appended to. Over a stream, it loses at most the cycles that lie in one or more such spans, of any batch that waits in any partition. Streams of one-bin triangles in which every draw of D triangles ends with ``flush`` and its last P triangles fall in one partition, in the same partition in every draw, and the other triangles in the other partitions in turn, keep the stated rate for every D up to 8 with P / D below two thirds. Replay goes on from one batch into the next on a link without an idle cycle when all of these hold:

* the next batch was closed at least 10 cycles before the cycle in which the first primitive of the current batch's last bin is valid
* when the first triangle for that partition of the current batch was issued, and again when that of the next batch was issued, the last word on that link of every batch older than the one before it had already been taken
* no triangle was still waiting at the geometry port in or after the cycle by which it is accepted, from the issue of the first triangle for that partition of the batch before the current one (or from the core reset, if there is none) until the first primitive of the next batch is valid

The one before a batch is the previous batch with a primitive on that link. Close decisions, issue cycles and the cycle by which a triangle is accepted are those of section Rate and close decision. A triangle that waits longer shows that a partition has run out of input credits, and the issue cycles given there then no longer hold. Idle cycles at any other batch boundary are two-buffer cost.

Raster links
------------

Link N carries the primitives of every bin of partition N. A word is transferred in every cycle with ``rastN_valid`` and ``rastN_ready`` high. Once valid, a word is held unchanged until it is taken. ``rastN_valid`` never waits for ``rastN_ready``, so a raster engine may raise ready only after it sees valid. While ready is high the link emits one primitive a cycle, with no idle cycle between the nonempty bins of a batch.

.. list-table:: Raster word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127:0
     - record
     - the geometry word as received
   * - 135:128
     - index
     - the primitive's index in its batch
   * - 144:136
     - bin
     - global bin number, ``30 * by + bx``
   * - 145
     - first in bin
     - first primitive of this bin in this batch
   * - 146
     - last in bin
     - last primitive of this bin in this batch
   * - 147
     - last of batch
     - last primitive of this batch on this link
   * - 159:148
     - sequence
     - batch sequence number, counting closed batches from 0 after the core reset, modulo 4096

Order on a link: batches in sequence order, within a batch the bins in ascending global number, and within a bin the primitives in ascending index, which is the order of acceptance. A primitive that covers several bins of a partition appears once in each. A batch with no primitive for a link sends nothing on it.

AXI4-Lite register port
-----------------------

The register port runs on ``axi_clk``. It accepts one write when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high, raising ``s_axi_awready`` and ``s_axi_wready`` together, and accepts no further write until the response has been taken. It accepts one read at a time in the same way. The readies rise in the AXI cycle after the slave sees both valids, or ``s_axi_arvalid`` for a read. The response is valid from the cycle after acceptance. Addresses are byte addresses of 32-bit registers, and bits 1:0 are ignored.

.. list-table:: Registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Description
   * - 0x000
     - ``INFO``
     - RO
     - constant
     - 0x0008_0100
     - [15:0] batch depth (256), [23:16] partitions (8)
   * - 0x004
     - ``BIN_BUDGET``
     - RW
     - ``axi_clk``
     - 0
     - [16:0] coverage budget of a batch, 0 for none; [31:17] read as 0
   * - 0x008
     - ``COMMAND``
     - WO
     - ``axi_clk``
     -
     - [0] ``FLUSH``: writing 1 closes the open batch; [8] ``CLEAR`` (release 1.1 only): writing 1 sets the counters to 0; reads return 0
   * - 0x00C
     - ``STATUS``
     - RO
     - ``clk``
     - 0
     - [0] idle, [1] batch open, [15:8] partition idle, [24:16] stored triangles in the open batch
   * - 0x010
     - ``TRIANGLE_COUNT``
     - RO
     - ``clk``
     - 0
     - triangles accepted on the geometry stream
   * - 0x014
     - ``CULLED_COUNT``
     - RO
     - ``clk``
     - 0
     - triangles culled
   * - 0x018
     - ``BATCH_COUNT``
     - RO
     - ``clk``
     - 0
     - batches closed
   * - 0x01C
     - ``COVERAGE_LO``
     - RO
     - ``clk``
     - 0
     - bits 31:0 of the 48-bit sum of the coverage of stored triangles; a read also loads ``COVERAGE_HI``
   * - 0x020
     - ``COVERAGE_HI``
     - RO
     - ``axi_clk``
     - 0
     - [15:0] bits 47:32 of the sum, as sampled by the last read of ``COVERAGE_LO``
   * - 0x040 + 4N
     - ``PRIMITIVE_COUNT_N``
     - RO
     - ``clk``
     - 0
     - primitives taken on raster link N (N = 0 to 7)

``STATUS`` follows the core's state with a delay of at most two core cycles. ``STATUS.idle`` is high when the top's pipeline is empty, the open batch holds no stored triangle, and every partition is idle. ``STATUS.batch open`` is high when the open batch holds a stored triangle. 32-bit counters wrap. A read accepted at the rising edge that ends core cycle R returns the value that the register holds in cycle R.

Writes to ``BIN_BUDGET`` use ``s_axi_wstrb``. A write to ``COMMAND`` gives ``FLUSH`` when ``s_axi_wstrb[0]`` and ``s_axi_wdata[0]`` are both 1, and ``CLEAR`` when ``s_axi_wstrb[1]`` and ``s_axi_wdata[8]`` are both 1. Both act when one write gives both. Every other bit of ``COMMAND`` is ignored, and release 1.0 ignores bit 8 as well. A write to a read-only register, and an access to any offset not listed, is answered with SLVERR and has no effect; a read of it returns 0. Every other access is answered with OKAY.

Counter clear
~~~~~~~~~~~~~

In release 1.1 ``COMMAND.CLEAR`` sets ``TRIANGLE_COUNT``, ``CULLED_COUNT``, ``BATCH_COUNT``, ``PRIMITIVE_COUNT_0`` to ``PRIMITIVE_COUNT_7`` and the 48-bit coverage sum to 0. ``STATUS``, ``BIN_BUDGET`` and the batch sequence number are not changed. Like ``FLUSH``, the command crosses to ``clk`` as a toggle in the ``axi_clk`` domain and its copy in the ``clk`` domain, and the clear acts in the one core cycle in which the two differ.

A ``CLEAR`` write accepted at the rising edge that ends core cycle A acts in cycle t = A + 1. The toggle changes at the acceptance edge, which is also a ``clk`` edge because the rising edges of the two clocks are aligned, and the copy follows at the next ``clk`` edge. The counters take 0 at the edge that ends cycle t. Every count has one register between its event and its counter, so the rule is stated at the ports and at the issue logic:

.. list-table:: Events counted after a clear in cycle t
   :header-rows: 1

   * - Event
     - Counters
     - Counted
     - Not counted
   * - handshake on the geometry stream
     - ``TRIANGLE_COUNT``
     - cycle t or later
     - cycle t - 1 or earlier
   * - handshake on raster link N
     - ``PRIMITIVE_COUNT_N``
     - cycle t or later
     - cycle t - 1 or earlier
   * - close decision
     - ``BATCH_COUNT``
     - cycle t + 1 or later
     - cycle t or earlier
   * - issue cycle of a culled triangle
     - ``CULLED_COUNT``
     - cycle t + 1 or later
     - cycle t or earlier
   * - issue cycle of a stored triangle (its coverage)
     - coverage sum
     - cycle t + 1 or later
     - cycle t or earlier

Close decisions and issue cycles are numbered as in section Rate and close decision, by the cycle in which the word leaves the issue register. The issue logic decides one cycle earlier and registers the decision for the counters at the edge that loads the issue register, so these events are counted from one cycle later than the handshakes. A ``FLUSH`` in the same write as a ``CLEAR`` is decided in cycle A + 2 = t + 1. When that flush closes a batch, ``BATCH_COUNT`` therefore reads 1 after the clear, and 0 when the open batch was empty.

A counter read accepted at a later AXI edge than the ``CLEAR`` write, which includes every read accepted after its write response, returns 0 plus the events counted since the clear acted. A read accepted at the same edge as the write returns the value before the clear. Each counter is built of bytes that carry from flags registered with the count, and the clear resets those flags together with the count, so the first carry out of a byte after a clear is exact, even when the clear acts in a cycle with a carry.

``COVERAGE_HI`` is not cleared. It keeps the bits sampled by the last read of ``COVERAGE_LO`` until the next read of ``COVERAGE_LO``, which samples the sum counted since the clear. The batch sequence number on the raster links goes on counting from its value before the clear, so after a ``CLEAR`` ``BATCH_COUNT`` no longer follows it.

Resets
------

Both resets are synchronous and active low. Each is taken through a pipeline of flip-flops in its own domain, so the logic leaves reset up to three cycles of its clock after the reset input is released. A reset of any width from one cycle acts as this section describes. ``geom_ready`` is low from the first rising edge that samples ``rst_n`` low until the core logic has left reset, and the AXI ready outputs are low in the same way for ``axi_rst_n``, so no port takes a transfer after its reset input was sampled low that the reset then drops. Every ``rastN_valid`` is low from the second rising edge after the one that samples ``rst_n`` low until the core logic has left reset.

A core reset alone clears all binning and replay state, the batch sequence and the counters, and drops every word in flight on the geometry stream and the raster links. The configuration in ``BIN_BUDGET`` is kept. While the core reset lasts the AXI port still answers. A write to ``COMMAND`` is refused with SLVERR, and neither ``FLUSH`` nor ``CLEAR`` acts. A ``COMMAND`` write accepted within three core cycles after ``rst_n`` falls or rises may be answered either way. One answered OKAY acts, and one answered SLVERR has no effect. The registers of the ``clk`` domain read as 0.

An AXI reset alone returns ``BIN_BUDGET`` to 0 (taken by the core at its next batch start) and ``COVERAGE_HI`` to 0, and drops the transaction in flight without a response. Binning and replay go on.

Commands cross from ``axi_clk`` to ``clk`` as a toggle and its core copy, one pair for ``FLUSH`` and one for ``CLEAR``. During a core reset the copy takes the toggle's value, and during an AXI reset the toggle takes the copy's value, so a reset of one domain alone never fires a command nor loses one that was answered with OKAY before the reset of the core. A command answered with OKAY just before an AXI reset still acts. Both commands follow these rules alike.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a read and a write of ``BIN_BUDGET`` accepted in the same AXI cycle
     - the read returns the value before the write
   * - a ``BIN_BUDGET`` write while a batch is open
     - the open batch keeps the budget it started with
   * - ``COMMAND.FLUSH`` while triangles stream in
     - the batch closes between two issued triangles; triangles accepted before the write response may fall on either side, and the order of triangles is kept
   * - ``COMMAND.FLUSH`` with an empty open batch, or a second ``FLUSH`` before the first has closed the batch
     - no further close
   * - ``COMMAND.FLUSH`` during a core reset
     - SLVERR, no close
   * - a ``COMMAND`` write accepted within three core cycles after ``rst_n`` falls or rises
     - OKAY and the command acts, or SLVERR and it has no effect
   * - ``new_state`` and ``flush`` on one triangle
     - the batch closes before it, and the new batch closes after it
   * - ``new_state`` or ``flush`` on a culled triangle
     - the close acts as on a stored one; a culled triangle itself takes no index
   * - a triangle that takes index 255 and carries ``flush``, or spends the budget
     - one close after it
   * - a read of ``COVERAGE_LO`` while the sum carries into bit 32
     - ``COVERAGE_LO`` and the sampled ``COVERAGE_HI`` come from the same cycle
   * - counters read while the counted event happens
     - the value before or after that event
   * - ``COMMAND.FLUSH`` and ``COMMAND.CLEAR`` in one write
     - both act, the clear in cycle t = A + 1 and the flush's close decision in cycle A + 2
   * - ``COMMAND.FLUSH`` with ``COMMAND.CLEAR`` while a batch is open
     - the flush's close is counted, and ``BATCH_COUNT`` reads 1
   * - ``COMMAND.CLEAR`` while events are counted
     - handshakes in cycle t or later, and close decisions and issue cycles in cycle t + 1 or later, are counted. Earlier ones are not.
   * - ``COMMAND.CLEAR`` in a cycle in which a counter carries out of a byte
     - the counter takes 0, and its first carry after the clear is exact
   * - ``COMMAND.CLEAR`` during a core reset
     - SLVERR, no clear
   * - ``COMMAND.CLEAR`` answered with OKAY just before an AXI reset
     - the clear acts once, and the AXI reset fires no further clear
   * - a read of ``COVERAGE_HI`` after a ``CLEAR`` and before the next read of ``COVERAGE_LO``
     - the bits sampled before the clear
   * - batches closed after a ``CLEAR``
     - ``BATCH_COUNT`` counts from 0, and the sequence numbers on the links go on from their value before the clear
   * - a counter read and a ``CLEAR`` write accepted at the same AXI edge
     - the value before the clear
   * - a counter read accepted after the write response of a ``CLEAR``
     - 0 plus the events counted since the clear acted
   * - a partition writing bin l of a batch while replay of that batch reads it
     - replay reads bin l only after the last write of the batch to it, so every primitive of the bin is replayed
   * - a closed batch while an older batch is still replayed
     - it waits, stored, and replay moves to it after the last read of the batch before
   * - a close word behind triangles in a partition's input FIFO
     - the close is taken when the word reaches the head of the FIFO, in order with the words ahead of it
   * - a close while both buffers of a partition are busy
     - the close is taken at once, since it needs no buffer; only the next triangle waits for room
   * - a record write of an appended batch and a record read of the same buffer
     - the read goes first, and the triangle waits at the head for a cycle without a pick from that buffer

Partition port
--------------

Each ``binner_partition`` is driven by the top's broadcast spine and drives one raster link. It learns its identity from ``partition_id``, tied at the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - inner
     - core clock
   * - ``rst_n``
     - in
     - 1
     - inner
     - core reset from the top's reset pipeline, active low, synchronous
   * - ``partition_id``
     - in
     - 3
     - inner
     - partition number p, static
   * - ``bcast_valid``
     - in
     - 1
     - inner
     - broadcast word valid
   * - ``bcast_data``
     - in
     - 167
     - inner
     - broadcast word
   * - ``credit_return``
     - out
     - 1
     - inner
     - one cycle high for every word popped from the input FIFO
   * - ``idle``
     - out
     - 1
     - inner
     - no word, batch or primitive held
   * - ``rast_valid``, ``rast_ready``, ``rast_data[159:0]``
     - out, in, out
     -
     - outer
     - raster link, as at the top
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     -
     - inner
     - scan

.. list-table:: Broadcast word
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 127:0
     - record
     - the geometry word
   * - 135:128
     - index
     - index of the triangle in its batch
   * - 140:136, 145:141
     - ``bx_min``, ``bx_max``
     - clamped bin columns
   * - 150:146, 155:151
     - ``by_min``, ``by_max``
     - clamped bin rows
   * - 156
     - triangle
     - the word carries a stored triangle
   * - 157
     - close before
     - close the open batch before the triangle
   * - 158
     - close after
     - close the open batch after the triangle, or at once in a word without one
   * - 166:159
     - target
     - bit p set when the triangle covers a bin of partition p

A partition takes a word into its input FIFO when ``bcast_valid`` is high and the word carries a close bit or its own target bit; it ignores every other word. The FIFO holds 8 words. The top keeps one credit counter a partition, reset to 8, sends a word only when every partition that takes it has a credit, and returns the credit when ``credit_return`` is seen. The broadcast word is registered at the partition's input, and a word that arrives at the port in cycle t of an uncontended close gives the closed batch's first primitive at ``rast_valid`` by cycle t + 10. Every partition counts the closes it takes to keep the batch sequence, so all eight count alike.

Scan
----

``scan_in[k]`` and ``scan_out[k]`` carry chain k. Chains 0 to 3 belong to the top's own flip-flops. Chain 4 + 4p + j is chain j of partition p. Scan flip-flops capture on the rising edge of their clock, and every clock gate passes the clock while ``scan_en`` is high, the gates of the SRAM clocks of release 1.3 among them. In shift mode both clocks run at 100 MHz from the tester, and ``scan_en`` is held at 1.
