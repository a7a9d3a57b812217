.. ==========================================================================
.. interface.rst
.. Ports, packets and registers of Tulle-RDR
.. ==========================================================================

=========================
Tulle-RDR interface
=========================

1. Overview
===========

Tulle-RDR is configured and fed through one 128-bit mask stream and answers
on one 96-bit render stream. Both are valid/ready streams on the core clock
``clk``. A 512-bit pass-through bus crosses the block and is only delayed.
This document gives everything that is seen at the ports, the packet
formats, the registers and the outcome wherever two requests meet on one
resource. Figures that depend on the tile width are given for ``PIXELS`` =
3, the width of this design, with the general rule beside them. ``W`` = 16 x ``PIXELS`` is the strip
width in pixels.

2. Ports
========

The top-level ports are listed in the following table. Every port is
synchronous to the rising edge of ``clk``.

=================  =====  =====  ======  ==================================================
Port               Dir    Width  Edge    Function
=================  =====  =====  ======  ==================================================
``clk``            in     1      west    Core clock, 1.0625 GHz
``rst_n``          in     1      west    Synchronous reset, active low
``msk_data``       in     128    west    Mask stream beat
``msk_first``      in     1      west    Beat is the first (header) beat of a packet
``msk_valid``      in     1      west    Mask stream beat valid
``msk_ready``      out    1      west    Mask stream ready, from a register
``rnd_data``       out    96     east    Render stream beat, from a register
``rnd_kind``       out    2      east    Beat kind (section 4.1), from a register
``rnd_last``       out    1      east    Last beat of a packet, from a register
``rnd_valid``      out    1      east    Render stream beat valid, from a register
``rnd_ready``      in     1      east    Render stream ready
``bus_in_data``    in     512    north   Pass-through bus, ingest side
``bus_in_valid``   in     1      north   Pass-through bus valid, ingest side
``bus_out_data``   out    512    south   Pass-through bus, comparator side
``bus_out_valid``  out    1      south   Pass-through bus valid, comparator side
``scan_en``        in     1      west    Scan shift enable, 0 in functional mode
``scan_in``        in     129    west    Scan chain inputs
``scan_out``       out    129    west    Scan chain outputs
=================  =====  =====  ======  ==================================================

A beat is transferred on a rising edge of ``clk`` at which both valid and
ready are 1. A source that has raised valid keeps the beat and its
sideband unchanged until it is transferred. ``msk_ready`` may fall
without a transfer.

Scan chains 0 to 16 belong to the top level. Chain ``17 + 7 x t + k`` is
chain ``k`` (0 to 6) of tile ``t`` (0 to 15). In functional mode
``scan_en`` is 0 and ``scan_in`` is not read. The tester changes
``scan_en`` at least ten cycles before the first clock edge that depends
on its new value, so that it need not settle within one functional
period. It changes ``scan_in``, and samples ``scan_out``, only while
``scan_en`` has been 1 for ten cycles. Every flop is on a chain,
and every chain holds at most 450 flops. The ASAP7 scan flops have only
an inverted output, so a bit that enters a chain can leave it inverted.

3. Mask stream
==============

3.1 Packets
-----------

Every packet begins with a header beat, which is marked by ``msk_first`` =
1, and is followed by the number of data beats that its header states.
Data beats have ``msk_first`` = 0. Bits of a beat that this section does
not name are ignored. The header's opcode lies in ``msk_data[3:0]``.

The packets are listed in the following table.

======  ============  ===========  ====================================================
Code    Packet        Data beats   Header fields
======  ============  ===========  ====================================================
1       ROW           6            none
2       KERNEL        n            ``[4]`` set, ``[15:8]`` first word, ``[23:16]`` n
3       GRID          n            ``[24:8]`` first node, ``[40:32]`` n
4       REG_WRITE     0            ``[15:8]`` address, ``[63:32]`` value
5       REG_READ      0            ``[15:8]`` address
======  ============  ===========  ====================================================

**ROW** carries one mask row of 96 pixels. Byte ``k`` of data beat ``b``
(``msk_data[8k+7:8k]``) is pixel ``16b + k`` of the row, an 8-bit
unsigned coverage value.

**KERNEL** writes ``n`` consecutive words of kernel set ``set``, starting
at word ``first``. Each data beat carries one word in ``msk_data[47:0]``.
Word ``t`` = 9 x ``i`` + ``j`` holds tap (``i``, ``j``) of all four
kernels, kernel ``k`` in bits ``[12k+11:12k]`` as a 12-bit signed value.
``i`` is the kernel row and ``j`` the kernel column, both 0 to 8. The
header is legal when 1 <= ``n`` and ``first`` + ``n`` <= 81.

**GRID** writes ``n`` consecutive grid nodes, starting at node ``first``.
Node number ``17 x gy + gx`` is the node at grid column ``gx`` and grid row
``gy``, both 0 to 16. Each data beat carries one node in
``msk_data[63:0]``, the coefficient of kernel ``k`` in bits
``[16k+15:16k]`` as a 16-bit signed value with 14 fraction bits. The
header is legal when 1 <= ``n`` and ``first`` + ``n`` <= 289.

**REG_WRITE** and **REG_READ** access the registers of section 5.

3.2 Malformed packets
---------------------

A packet is handled as follows when it does not follow section 3.1.

* A header with an opcode other than 1 to 5 is answered with error
  BAD_OPCODE. The parser then discards beats until the next beat with
  ``msk_first`` = 1.
* A KERNEL or GRID header with an illegal range is answered with error
  BAD_RANGE. Its data beats are discarded up to the next beat with
  ``msk_first`` = 1, and nothing is written.
* A beat with ``msk_first`` = 1 that arrives while data beats are still
  expected ends the open packet. The parser answers error TRUNCATED and
  decodes the new beat as a header. A truncated ROW is dropped. The words
  of a truncated KERNEL or GRID packet that arrived before the new header
  are written, and the rest are not.
* A beat with ``msk_first`` = 0 that arrives while a header is expected is
  discarded without a response and counted in register ERRORS. The data
  beats that follow a rejected header are discarded without being
  counted. A register access answered with BAD_ADDRESS or BAD_RANGE is
  complete and no rejected header, so a data beat after it is counted.

An ERROR beat carries the opcode and header bits ``[15:8]`` of the packet
that it answers, which for TRUNCATED is the packet that was cut short.

After reset the parser expects a header, so it discards beats until one
has ``msk_first`` = 1. A packet that was cut by the reset is therefore
never decoded from its middle.

3.3 Order of requests
---------------------

Packets take effect in the order in which they arrive, with the following
rules where they meet on one resource.

* A ROW packet is accepted while a strip is open and fewer than ``H`` + 8
  rows of that strip have arrived (section 6). Otherwise it is answered
  with error ROW_UNEXPECTED and dropped. Such a ROW is a rejected header
  (section 3.2), so its data beats are discarded without being counted up
  to the next header, and that header gives no TRUNCATED. The row buffer
  holds 64 rows.
  While it is full, ``msk_ready`` stays low until a pass releases a row.
* REG_WRITE, REG_READ, GRID and a KERNEL packet to the active kernel set
  are barriers. Before a barrier takes effect, every pass that the rows
  received ahead of it allow is rendered, and the pixel beats of those
  passes are in the output queue, and so is the CRC beat of a strip that
  those passes complete. A READ of STATUS right after a strip's last row
  therefore sees the strip closed. The barrier's response, if any,
  follows those beats on the render stream. While a barrier waits,
  ``msk_ready`` is low, although the one beat that follows the barrier's
  header can still be accepted before it falls.
* A KERNEL packet to the inactive set is no barrier, so a kernel set can
  be loaded while a strip renders. It takes effect when it is decoded.
  The active set is the value of register KERNEL_SET when the header is
  decoded.
* An error response to a packet that is no barrier (BAD_OPCODE,
  TRUNCATED, ROW_UNEXPECTED, or BAD_RANGE of a KERNEL packet to the
  inactive set) is queued when the packet is decoded. It follows every
  beat queued before it and lies between two passes, but where it falls
  among the passes still in flight depends on timing, so the host must
  not rely on it. An error response to a barrier follows the beats of
  the passes that the barrier waited for.
* The words of a KERNEL or GRID packet are kept through a reset unless
  the packet was in flight. With ``T`` the rising edge at which its last
  beat was transferred and ``E`` the first rising edge at which
  ``rst_n`` is sampled low (section 7), the packet was in flight unless
  ``E`` >= ``T`` + 3 and ``msk_ready`` was 1 at some rising edge from
  ``T`` + 3 to ``E``. The host sends a packet that was in flight again.
  ``msk_ready`` is held at 0 while a KERNEL or GRID header is queued and
  while a word of such a packet waits for its memory, which takes one
  word a pass while passes run.
* Because of these rules, each pass uses exactly the kernel set, grid,
  strip origin, row offset and shift that were written ahead of the last
  row that it needs, whatever the timing of the stream. A configuration
  that the host sends after the last row of a strip never reaches a pass
  of that strip.

4. Render stream
================

4.1 Beats
---------

Every render beat is a packet of its own kind. The kinds are listed in the
following table.

========  ========  ========================================================
Kind      Name      ``rnd_data`` fields
========  ========  ========================================================
0         PIXELS    Eight 12-bit pixels, pixel ``q`` in ``[12q+11:12q]``
1         READ      ``[31:0]`` register value, ``[39:32]`` address
2         ERROR     ``[7:0]`` code, ``[11:8]`` opcode, ``[23:16]`` header bits ``[15:8]``
3         CRC       ``[31:0]`` strip signature, ``[42:32]`` rows rendered
========  ========  ========================================================

Bits that a kind does not name are 0. A pass of ``W`` pixels gives
``W`` / 8 PIXELS beats (6 at ``PIXELS`` = 3). Beat ``b`` of a pass holds
strip pixels 8b to 8b + 7, and ``rnd_last`` is 1 on the last beat of the
pass. Every READ, ERROR and CRC beat has ``rnd_last`` = 1.

The error codes are listed in the following table.

=====  ==============  ===========================================================
Code   Name            Cause
=====  ==============  ===========================================================
1      BAD_OPCODE      Header opcode is not 1 to 5
2      TRUNCATED       A new header arrived before the open packet was complete
3      BAD_RANGE       KERNEL or GRID range, or a register value, out of range
4      BAD_ADDRESS     Unknown register, or a write to a read-only register
5      ROW_UNEXPECTED  ROW with no open strip, or after the strip's last row
=====  ==============  ===========================================================

4.2 Order and flow control
--------------------------

Beats leave in the order in which they entered the 128-entry output queue.
``rnd_valid`` rises as soon as the queue holds a beat and never waits for
``rnd_ready``, and a beat, once offered, is held until it is taken.
The PIXELS beats of one pass are contiguous. A response can lie between
two passes. Before a pass starts, room for all its beats and for one CRC
beat is reserved in the queue, so no pixel is ever lost or delayed by
``rnd_ready`` beyond what the queue absorbs. Responses use only queue
entries that no pass has reserved.

While ``rnd_ready`` is low, passes continue until the queue has no room
for another pass. The engine then waits, and the mask stream backs up
once the row buffer is full. Because register accesses are barriers, a
register access also holds the mask stream until the passes ahead of it
have room, so only the error responses of packets that are no barrier
compete with passes for queue entries.

4.3 Strip signature
-------------------

The CRC beat immediately follows the last PIXELS beat of a strip. Its signature is
CRC-32 with the reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF and final XOR 0xFFFFFFFF (the CRC of zlib and IEEE 802.3).
It runs over the 12 bytes of ``rnd_data`` of every PIXELS beat of the
strip, in output order, byte 0 (``rnd_data[7:0]``) first within a beat.
The CRC of the ASCII string "123456789" is 0xCBF43926.

5. Registers
============

Registers are 32 bits wide at 8-bit addresses. Bits that a register does
not name read as 0 and are ignored on a write. A write of an illegal
value is answered with error BAD_RANGE and leaves the register unchanged.
A successful write gives no response. A read is answered with one READ
beat.

The registers are listed in the following table.

=======  ============  ======  =======  =====================================================
Addr     Name          Access  Reset    Fields
=======  ============  ======  =======  =====================================================
0x00     ID            RO      --       ``[31:16]`` 0x5244, ``[15:8]`` version 1, ``[7:0]`` ``PIXELS``
0x01     STRIP_X       RW      0        ``[9:0]`` strip origin, 0 to 1024 - ``W``
0x02     ROW_OFFSET    RW      0        ``[6:0]`` first row pixel of the window, 0 to 88 - ``W``
0x03     SHIFT         RW      0        ``[5:0]`` output shift, 0 to 63
0x04     KERNEL_SET    RW      0        ``[0]`` active kernel set
0x05     STRIP_START   RW      0        ``[9:0]`` first output row ``y0``, ``[26:16]`` row count ``H``
0x06     STATUS        RO      0        ``[10:0]`` rows received (ROW packets accepted whole, not dropped or truncated ones), ``[26:16]`` passes finished, ``[31]`` strip open
0x07     ERRORS        RO      0        ``[15:0]`` error responses, ``[31:16]`` discarded beats
=======  ============  ======  =======  =====================================================

STRIP_START is legal when 1 <= ``H`` and ``y0`` + ``H`` <= 1024. A legal
write opens a new strip, empties the row buffer and restarts the strip
signature. A strip that was still open is abandoned without a CRC beat.
The strip closes after its CRC beat is queued. The counters in STATUS
refer to the open or last strip. The counters in ERRORS saturate at
0xFFFF.

6. Rendering
============

6.1 Strip and rows
------------------

A strip renders output rows ``y`` = ``y0`` to ``y0`` + ``H`` - 1 at image
columns ``x`` = ``X`` to ``X`` + ``W`` - 1, where ``X`` is STRIP_X. The
host sends ``H`` + 8 ROW packets after STRIP_START. Row ``a`` of the strip
(0 first) is mask row ``y0`` + ``a`` - 4, and its pixel ``m`` is mask
column ``X`` - 4 - ``R`` + ``m``, where ``R`` is ROW_OFFSET. The host
supplies zero coverage outside the mask. Output row ``y0`` + ``r`` is
rendered by pass ``r`` from rows ``r`` to ``r`` + 8, as soon as they have
arrived.

6.2 Arithmetic
--------------

All arithmetic is exact unless a rounding is named. For strip pixel ``c``
(0 to ``W`` - 1) of pass ``r``, with ``M(a, m)`` pixel ``m`` of row ``a``
and ``K_k(i, j)`` tap (``i``, ``j``) of kernel ``k`` in the active set:

* Accumulation: ``A_k = sum over i, j of K_k(i, j) x M(r + i, R + c + j)``,
  for ``i`` and ``j`` from 0 to 8. ``|A_k|`` < 2^26, held in 28 bits.
  The sum is a correlation, with no flip of the kernel. A convolution
  with a kernel ``G`` is rendered by loading tap (``i``, ``j``) =
  ``G(8 - i, 8 - j)``.
* Coefficient: with ``x`` = ``X`` + ``c``, ``y`` = ``y0`` + ``r``,
  ``gx`` = ``x`` / 64, ``fx`` = ``x`` mod 64, ``gy`` = ``y`` / 64,
  ``fy`` = ``y`` mod 64 and ``N_k(gx, gy)`` the grid nodes,
  ``S_k = ((64 - fy)(64 - fx) N_k(gx, gy) + (64 - fy) fx N_k(gx + 1, gy)
  + fy (64 - fx) N_k(gx, gy + 1) + fy fx N_k(gx + 1, gy + 1))``.
  The coefficient is ``C_k = S_k / 4096`` rounded to nearest, ties away
  from zero. It lies within the range of the nodes, so it fits 16 bits.
* Weighted sum: ``V = sum over k of C_k x A_k``, exact in 46 bits.
* Output: ``V / 2^s``, where ``s`` is SHIFT, rounded to nearest with ties
  to even, then saturated to 0 to 4095.

6.3 Throughput
--------------

A pass takes 82 cycles: 81 tap cycles and one cycle in which the row
buffer is not read. Passes follow each other without a gap while rows
and output queue room allow. A strip of ``H`` rows therefore renders
``W`` x ``H`` pixels in about 82 x ``H`` cycles, which is 48 / 82 = 0.585
pixels a cycle at ``PIXELS`` = 3.

7. Reset
========

``rst_n`` is sampled on the rising edge of ``clk``. Every control flop of
the engine is reset synchronously. Wide data registers whose contents are
never used before they are loaded again have no reset, and neither have
the pass-through bus flops. The
reset is registered at the top and once more inside each tile, so it
takes effect in the top's units one cycle after ``rst_n`` is first
sampled low, and the engine leaves reset two cycles after ``rst_n`` is
first sampled high. With ``E`` the first rising edge at which ``rst_n``
is sampled low, ``msk_ready`` is cleared by ``rst_n`` itself, so the
last mask beat transfers at ``E``, before the logic behind the port is
in reset. That beat is lost with the rest of the engine's state.
``rnd_valid`` comes from the output queue's register, so a render beat
can still transfer at ``E`` and ``E`` + 1, and it is the correct next
beat of the stream. ``msk_ready`` is 0 at every rising edge from ``E`` +
1, and ``rnd_valid`` from ``E`` + 2, until the engine has left reset. A
beat presented in the first cycle in which ``msk_ready`` is 1 again is
accepted as usual.

A reset ends the open strip, clears every register to its reset value,
empties the row buffer and the output queue, and makes the parser wait for
a header. The contents of the kernel and grid memories are kept through a
reset, and the rows in flight are lost. The host must repeat every
register write and send a new STRIP_START before it sends rows again.

The pass-through bus has no reset. ``bus_out_data`` and ``bus_out_valid``
repeat ``bus_in_data`` and ``bus_in_valid`` of two cycles earlier in every
cycle, during and after a reset.
