Alyara-CFE interface
====================

Alyara-CFE takes four DDR camera links and gives one stream of records on a 64-bit valid/ready
output. Each record is one good AVTP fragment of a known stream, with its arrival time, its
presentation time and its payload. Firmware sets the stream tables and the gPTP time, and reads
the counters, over AHB-Lite. This document gives what you see at the ports and registers of
``cfe_top`` and ``cfe_port``, fully enough to write a self-checking testbench from it. The
structure and budgets are in *Alyara-CFE specification*.

In what follows, G is the gPTP time, 64 bits of nanoseconds and 28 bits of fraction, and G(c) is
its value in core cycle c. A global stream number is 16 x port + entry.


Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 22 32

   * - Port
     - Dir
     - Width
     - Timing
     - Notes
   * - ``rx_clk0`` to ``rx_clk3``
     - in
     - 1
     -
     - forwarded DDR clocks, 312.5 MHz, south edge
   * - ``rx_rst_n0`` to ``rx_rst_n3``
     - in
     - 1
     - asynchronous
     - active low
   * - ``rx_data0`` to ``rx_data3``
     - in
     - 16
     - both edges of ``rx_clkN``
     - lanes 0 and 1 on the rising edge, lanes 2 and 3 on the falling edge
   * - ``rx_ctrl0`` to ``rx_ctrl3``
     - in
     - 2
     - both edges of ``rx_clkN``
     - control bit of each lane
   * - ``core_clk``
     - in
     - 1
     -
     - 1.0625 GHz, north edge
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - active low, north edge
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - from a flop
   * - ``out_data``
     - out
     - 64
     - ``core_clk``
     - from flops
   * - ``out_last``
     - out
     - 1
     - ``core_clk``
     - from a flop, high on the last word of a record
   * - ``out_ready``
     - in
     - 1
     - ``core_clk``
     - load enable of the output flops
   * - ``hclk``
     - in
     - 1
     -
     - 400 MHz, west edge
   * - ``hresetn``
     - in
     - 1
     - asynchronous
     - active low
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``haddr[11:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     -
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     -
     - ``hclk``
     - from flops
   * - ``irq``
     - out
     - 1
     - ``hclk``
     - from a flop, active high
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode, east edge
   * - ``scan_in``
     - in
     - 10
     -
     - east edge
   * - ``scan_out``
     - out
     - 10
     -
     - east edge, tied to 0 in the RTL and stitched by the flow

Scan chain 2p is port p's rx chain and chain 2p+1 its core chain, passed to ``u_portp`` as
``scan_in[0]`` and ``scan_in[1]``. Chain 8 is the top's own ``core_clk`` chain and chain 9 its
``hclk`` chain.


Partition ports
---------------

Every core-domain port of ``cfe_port`` is driven by, or goes straight to, a flop beside its pin.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 18 44

   * - Port
     - Dir
     - Width
     - Timing
     - Notes
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
     - ``rx_rst_n`` is synchronized inside
   * - ``rx_data``, ``rx_ctrl``
     - in
     - 16, 2
     - both edges of ``rx_clk``
     - as at the top
   * - ``core_clk``
     - in
     - 1
     -
     -
   * - ``core_rst_n``
     - in
     - 1
     - ``core_clk``
     - synchronous, from a top flop, registered once more inside
   * - ``time_ns``
     - in
     - 64
     - ``core_clk``
     - G in nanoseconds, one register after the counter (``time_ns`` in cycle c is G(c-1))
   * - ``cfg_req``, ``cfg_write``
     - in
     - 1
     - ``core_clk``
     - one-cycle request
   * - ``cfg_addr``
     - in
     - 8
     - ``core_clk``
     - byte offset in the port's 256-byte window
   * - ``cfg_wdata``
     - in
     - 32
     - ``core_clk``
     -
   * - ``cfg_ack``
     - out
     - 1
     - ``core_clk``
     - one-cycle answer, two cycles after ``cfg_req``
   * - ``cfg_rdata``
     - out
     - 32
     - ``core_clk``
     - valid with ``cfg_ack``, 0 for writes and unmapped offsets
   * - ``desc_valid``
     - out
     - 1
     - ``core_clk``
     - one-cycle pulse, no backpressure
   * - ``desc_stream``
     - out
     - 4
     - ``core_clk``
     - matched entry index
   * - ``desc_seq``
     - out
     - 8
     - ``core_clk``
     - AVTP ``sequence_num``
   * - ``desc_ptime``
     - out
     - 32
     - ``core_clk``
     - ``avtp_timestamp``
   * - ``desc_tv``
     - out
     - 1
     - ``core_clk``
     - AVTP ``tv``
   * - ``desc_arrival``
     - out
     - 64
     - ``core_clk``
     - arrival stamp in nanoseconds
   * - ``cell_valid``
     - out
     - 1
     - ``core_clk``
     -
   * - ``cell_ready``
     - in
     - 1
     - ``core_clk``
     - from a top flop
   * - ``cell_data``
     - out
     - 128
     - ``core_clk``
     - byte i of the cell at [8i+7:8i]
   * - ``cell_last``
     - out
     - 1
     - ``core_clk``
     - last cell of a fragment
   * - ``cell_bytes``
     - out
     - 5
     - ``core_clk``
     - valid bytes in the cell, 0 to 16
   * - ``cell_status``
     - out
     - 2
     - ``core_clk``
     - close status, valid with ``cell_last``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     -
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     -
     - [0] the ``rx_clk`` chain, [1] the ``core_clk`` chain

There is no format output. The partition checks the format against the matched entry, so a
delivered record's format is implied by its stream.


Link format
-----------

Each rx cycle carries one word {lane 3, lane 2, lane 1, lane 0}, and lane 0 is first on the wire.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Edge of ``rx_clk``
     - ``rx_data[7:0]``, ``rx_ctrl[0]``
     - ``rx_data[15:8]``, ``rx_ctrl[1]``
   * - rising
     - lane 0
     - lane 1
   * - following falling
     - lane 2
     - lane 3

Data is valid from 250 ps before to 250 ps after each edge at the pins. A lane with its control
bit set carries a code: idle 0x07, start 0xFB (valid in lane 0 only), terminate 0xFD (any lane) or
error 0xFE. A start in lanes 1 to 3 is an unexpected control code and begins no frame.

A frame is sent as the start word {0x55, 0x55, 0x55, start}, then {0xD5, 0x55, 0x55, 0x55}, then
the frame bytes from the destination address to the FCS, then a terminate in the lane after the
last FCS byte, then idles. The preamble bytes are not checked, and a control code in lanes 1 to 3
of the start word is ignored. The frame begins at its start code, so a control code in the second
preamble word ends it with no bytes. The FCS is the Ethernet CRC-32 over the
bytes from the destination address on. A frame of fewer than 4 bytes has a bad FCS. The length
limit of a frame is 1,522 bytes from the destination address to the FCS. A frame ends at the first
lane whose control bit is set. If that lane holds anything but a terminate, the frame is bad.
Between frames every lane is ignored except a start in lane 0. No idle word is needed between
frames, and a start may come in the word after the terminate's.

After the 6-byte destination and 6-byte source addresses comes the EtherType. An EtherType of
0x8100 means one VLAN tag of 4 bytes, and the real EtherType follows. Only one tag is read. A frame
is AVTP if its EtherType is 0x22F0, AVTP byte 0 (subtype) is 0x03 and bit 7 of AVTP byte 1 (sv) is
1. Every other frame is ignored and counted only if its FCS is bad.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - AVTP bytes
     - Field
     - Use
   * - 0
     - subtype
     - must be 0x03
   * - 1, bit 7
     - sv
     - must be 1
   * - 1, bit 0
     - tv
     - ``desc_tv``
   * - 2
     - ``sequence_num``
     - ``desc_seq``
   * - 4 to 11
     - ``stream_id``, byte 4 the most significant
     - matched against the stream table
   * - 12 to 15
     - ``avtp_timestamp``, big-endian
     - ``desc_ptime``
   * - 16, 17
     - format, format_subtype
     - checked against the entry's expected format
   * - 20, 21
     - ``stream_data_length``, big-endian
     - payload bytes kept
   * - 24 on
     - payload
     -

Other AVTP bits are not checked.


Frame handling
--------------

The 64-bit stream ID is compared with every enabled entry, and the lowest matching index wins. A
frame of a matched stream whose {format, format_subtype} equals the entry's expected format becomes
a fragment. Both checks are decided when AVTP byte 17 has arrived (every frame byte counts, the FCS
included), and the partition issues the descriptor at that point. It then offers exactly
``stream_data_length`` payload bytes from AVTP byte 24 on, packed into 16-byte cells. Padding and
FCS are dropped. The last cell is offered only after the FCS has been checked, and its
``cell_status`` gives the close status.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Close status
     - Cause
   * - ``GOOD`` (0)
     - none of the others
   * - ``FRAME_ERROR`` (1)
     - bad FCS, an error code or any other unexpected control code in the frame, a start inside the
       frame, or an abort because the rx side entered reset
   * - ``LENGTH_ERROR`` (2)
     - the frame ends, or its FCS begins, before its last stated payload byte, or the frame exceeds
       1,522 bytes
   * - ``OVERFLOW`` (3)
     - the cell buffer filled. The fragment is truncated and one entry is kept for the closing cell.

When several causes apply, the status is the first of ``FRAME_ERROR``, ``OVERFLOW`` and
``LENGTH_ERROR``. A frame that exceeds 1,522 bytes is closed in the word that holds its 1,523rd
byte, its FCS is not checked, and the rest of it is ignored. Without a fragment it counts only what
the table gives when AVTP byte 17 has arrived (``UNKNOWN_STREAM``, ``BAD_FORMAT`` or ``OVERFLOW``),
and never ``CRC_ERROR``. A start in lane 0 inside a frame closes that frame as bad and begins a new
one.

Each frame changes the port counters as follows. The first row that applies is taken, and a bad
FCS means a bad FCS, an error code or an unexpected control code.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Frame
     - Fragment
     - Counters
   * - cut by an rx reset before its descriptor
     - none
     - none
   * - not AVTP, or ends before its EtherType, subtype and sv are known
     - none
     - ``CRC_ERROR`` if the FCS is bad
   * - AVTP, ends before AVTP byte 17
     - none
     - ``CRC_ERROR`` if the FCS is bad, else ``LENGTH_ERROR``
   * - AVTP, no enabled entry matches
     - none
     - ``UNKNOWN_STREAM``, and ``CRC_ERROR`` if the FCS is bad
   * - matched, wrong format
     - none
     - ``BAD_FORMAT``, and ``CRC_ERROR`` if the FCS is bad
   * - matched, but the cell buffer still holds the close of the previous fragment
     - none
     - ``OVERFLOW``, and ``CRC_ERROR`` if the FCS is bad
   * - fragment, cut by an rx reset
     - ``FRAME_ERROR``
     - ``ABORTED``
   * - fragment, closed with ``FRAME_ERROR``
     - ``FRAME_ERROR``
     - ``CRC_ERROR``
   * - fragment, closed with ``OVERFLOW``
     - ``OVERFLOW``
     - ``OVERFLOW``
   * - fragment, closed with ``LENGTH_ERROR``
     - ``LENGTH_ERROR``
     - ``LENGTH_ERROR``
   * - fragment, closed good
     - ``GOOD``
     - ``GOOD``


Descriptor and cell ports
-------------------------

``desc_valid`` is a one-cycle pulse with all ``desc_*`` fields valid in that cycle. Each descriptor
is followed by exactly one cell sequence closed by ``cell_last``, and comes at least one cycle
before the first ``cell_valid`` of its fragment. The next descriptor may come before the previous
fragment's ``cell_last`` has been taken, because the cell buffer holds 8 cells. The top therefore
keeps up to 9 open fragments per port.

The cell port transfers in every cycle in which ``cell_valid`` and ``cell_ready`` are both high.
Once ``cell_valid`` is high, it stays high and the cell stays unchanged until it is taken. Payload
byte k of a fragment is byte k mod 16 of cell k / 16 (rounded down). Every cell but the last carries
16 bytes, and the last carries 0 to 16. It carries 0 only when the fragment ends with no payload
byte in it, for example with a ``stream_data_length`` of 0 or an early close.

One of the 8 cells is kept for a closing cell. A payload cell that finds 7 cells waiting is dropped
and its fragment closes with ``OVERFLOW``, and a closing cell that finds 8 waiting stays in the
partition until a cell is taken. A fragment of at most 8 cells that finds the buffer empty therefore
never overflows, however long ``cell_ready`` stays low.

Arrival stamp
~~~~~~~~~~~~~

``desc_arrival`` equals G in nanoseconds three core cycles before the cycle in which ``desc_valid``
is high. It is ``time_ns`` as the partition registers it at its pin, taken by the descriptor
register.

The specification's limit on the timestamp latency is 4 rx plus 6 core cycles (18.45 ns), from the
rx edge at the pins that captures the stream ID's last byte to the core edge that launches
``desc_valid``. This edge is a rising edge, because the last stream ID byte falls in lane 1 with
and without a VLAN tag. The design's path is 3 rx cycles plus 3 to 5 core cycles. At the output
you check it through the stamp. With t the capturing rx edge, T(t) the nanoseconds of G in the
core cycle that contains t, and ``RATE`` at its nominal value, every record's arrival time minus
T(t) lies between 9 ns and 13 ns.


Pool, reorder and release
-------------------------

The ingress above each partition writes each fragment into the pool as a descriptor cell followed
by its payload cells, in pages of 16 cells. A fragment with n payload cells takes
(n + 1) / 16 pages, rounded up. The ingress drops a fragment that closes with a bad status, or for
which a page was missing when it needed one, frees its pages at ``cell_last``, counts it in
``POOL_DROP`` and reports its sequence number to the reorder unit as lost. It commits every other
fragment to the reorder unit. The ingress asks the pool for a page only when a descriptor waits or
the next cell starts a page, and holds no page while idle, so a fragment can have every page that
no record or open fragment holds. While the pool has a free page, the descriptor or cell waits a
few cycles for its grant. Once the pool is empty it goes on without a page, so the ingress never
holds ``cell_ready`` low for lack of pages.

The reorder unit keeps for each stream a base (the next sequence number it waits for), a window of
four slots for base to base + 3, and an age. A slot is empty, committed or a hole. With
d = (seq - base) mod 256, each report is handled by the first row that applies.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Case
     - Commit of a good fragment
     - Lost report
   * - stream waits for a restart (see below)
     - seq becomes the base, and the fragment is stored
     - ignored
   * - d in 0 to 3, slot empty
     - stored
     - the slot becomes a hole
   * - d in 0 to 3, slot committed or a hole
     - a duplicate, dropped with its pages freed and counted in ``DUPLICATE``
     - ignored
   * - d in 4 to 127
     - The wait ends. The base moves to seq - 3, committed records passed over are released in
       order, each other number passed over is counted in ``LOST``, and the fragment is stored.
     - ignored
   * - d in 128 to 255
     - stale, dropped with its pages freed and counted in ``DUPLICATE``
     - ignored

Whenever the slot at the base is committed, its record is released and the base moves on. A hole
at the base is passed without waiting and counted in ``LOST``.

A stream's age is cleared whenever one of its fragments is stored or released, and whenever it
takes a new base. Passing a hole or a timed-out number does not clear it. The age counts ticks of
256 core cycles and runs out when it exceeds ``REORDER_TIMEOUT``, between 256 x ``REORDER_TIMEOUT``
and 256 x (``REORDER_TIMEOUT`` + 1) core cycles after it was cleared. Once it has run out, two
rules apply.

* Timeout. If the slot at the base is not committed but a later slot is, every number before the
  first committed slot is passed, each empty one counted in both ``LOST`` and ``TIMEOUT`` and each
  hole in ``LOST`` only, and the committed records are released. This happens at the latest
  256 x (``REORDER_TIMEOUT`` + 2) core cycles after the age was cleared.
* Restart. If no slot is committed, the stream waits for a restart. A lost report is then ignored,
  and the next commit clears the window without counting and its sequence number becomes the new
  base. A talker that restarts its numbers is taken this way. After a core reset every stream waits
  for a restart.

Each released record carries in ``lost`` the count of numbers passed over without a record since
the previous record of its stream, or since its last restart, saturated at 7. The per-port counters
count every such number.

A released record enters its port's release queue a few cycles later, whatever the output does.
The four queues together hold 64 records, as many as the pool can hold, so a release never waits
for room. The record's merge key is set on its way into the queue from now = G[31:0] of one cycle
of that path, by the first rule that applies.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Condition
     - Key
     - Flag
   * - tv = 0
     - the previous key of the port if it lies from now to now + ``MAX_TRANSIT``, else now
     - none
   * - ptime before now
     - now
     - late
   * - now + ``MAX_TRANSIT`` before ptime
     - now + ``MAX_TRANSIT`` (mod 2^32)
     - early
   * - otherwise
     - ptime
     - none

Key a is before key b when (a - b) mod 2^32 >= 2^31. The previous key of a port is the key of the
last record that entered its queue since the core reset. A port with no previous key gives a
tv = 0 record the key now. Late and early records are counted in ``LATE`` and ``EARLY``.

The merge sends the record of one queue head at a time. It picks the lowest-numbered valid head
whose key no other valid head's key is before. Equal keys therefore go to the lowest-numbered port,
and if no head qualifies the lowest-numbered valid head is taken, so the merge never stops. The
clamping keeps every head's key within 2^31 ns of the others, and the order is then total, as long
as ``MAX_TRANSIT`` plus the time a record waits at a head stays below 2^31 ns (about 2.1 s). The
merge can pick the next head in the cycle in which it issues the pool read of the previous record's
last cell, while up to 15 words of that record, its last word included, still wait to leave.

Records of one port leave in their release order and the records of one stream in sequence order.
Only the heads are merged, so with several talkers on a port the keys of the whole output can run
backward, and a bench must not expect a globally sorted output. The cycle in which a record enters
its queue is free within its path through the top, so a bench that checks flags or the merge order
should keep each compared key at least 10 us from the boundary it tests.


Output record
-------------

Each record is sent as consecutive words, a transfer in every cycle in which ``out_valid`` and
``out_ready`` are both high. Once ``out_valid`` is high it stays high, and the word stays unchanged,
until it is taken. While ``out_ready`` is high and records wait, records follow each other with no
idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Word
     - Bits
     - Content
   * - 0
     - [63:0]
     - arrival time in nanoseconds (``desc_arrival``)
   * - 1
     - [63:32]
     - ptime, the fragment's ``avtp_timestamp`` as received
   * - 1
     - [31:20]
     - length, payload bytes (12 bits)
   * - 1
     - [19:12]
     - seq, the AVTP sequence number
   * - 1
     - [11:6]
     - stream, the global stream number
   * - 1
     - [5]
     - tv
   * - 1
     - [4]
     - late
   * - 1
     - [3]
     - early
   * - 1
     - [2:0]
     - lost, numbers passed over just before this record, saturated at 7
   * - 2 on
     - [8i+7:8i]
     - payload byte 8w + i in payload word w, for length / 8 words rounded up. Unused bytes of the
       last word are 0.

``out_last`` is high on the final word, which is word 1 when the length is 0. The merge frees each
page of a record once it has read the record's last cell in that page, while up to 15 words up to
that cell's last word may still wait to leave.


gPTP time
---------

G advances by ``RATE`` every core cycle as one exact 92-bit fixed-point sum,
G(c+1) = G(c) + ``RATE``, with ``RATE`` read as an unsigned number with 4 integer and 28 fraction
bits. A command takes effect in the core cycle c in which its register write reaches the core
domain.

* Load. G(c+1) = G(c) + ``RATE``, G(c+2) = {``LOAD_NS``, ``LOAD_FRAC``} exactly, and G advances from
  there.
* Step. G(c+2) = G(c+1) + ``RATE`` + {``STEP_NS``, ``STEP_FRAC``}, once, with the step read as a
  signed two's-complement number of 92 bits. The fraction sum may carry 2 into the nanoseconds.
* Load and step in one write. The load is done and the step is dropped.
* A new ``RATE`` applies to every increment from at most three core cycles after its write.

Reading ``TIME_NS_LO`` returns G[31:0] of the nanoseconds in the core cycle of the read and holds
the upper nanoseconds and the fraction of that same cycle in ``TIME_NS_HI`` and ``TIME_FRAC``. With
``RATE`` set to 0, G holds still, so you can check a load and a step exactly by reading G back.


Registers
---------

The register port is an AHB-Lite slave on ``hclk`` for 32-bit accesses. A transfer starts when
``hsel``, ``htrans[1]`` and ``hready`` are high. Its response is chosen by the first rule that
applies.

1. ``hsize`` is not 2 or ``haddr[1:0]`` is not 0. The response is ERROR.
2. The core domain is in reset. The response is ERROR, unmapped addresses included.
3. The address is unmapped. The access waits like the others, then reads 0 or ignores the write,
   with an OKAY response.
4. Otherwise the access waits (``hreadyout`` low) until the core side has answered, then ends with
   OKAY. An access ends within 16 ``hclk`` cycles after its address phase.

ERROR is the usual two-cycle response, ``hresp`` high with ``hreadyout`` low and then with
``hreadyout`` high. Writes to read-only registers and to unused bits are ignored, unused bits read 0,
and ``TIME_CMD`` reads 0. ``irq`` is high while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``, and it follows them within 8 ``hclk`` cycles.

Top window
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 16 42

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``INFO``
     - RO
     - 0x1722_0410
     - [31:16] 0x1722, [15:8] ports (4), [7:0] ``STREAM_ENTRIES`` (16 in the reset value)
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] pool drop, [1] lost, [2] timeout, [3] late, [4] early, [5] duplicate, set by the event
       of any port
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [5:0], bits as ``IRQ_STATUS``
   * - 0x010
     - ``TIME_NS_LO``
     - RO
     - live
     - G nanoseconds [31:0], and takes the snapshot
   * - 0x014
     - ``TIME_NS_HI``
     - RO
     - 0
     - snapshot of G nanoseconds [63:32]
   * - 0x018
     - ``TIME_FRAC``
     - RO
     - 0
     - [27:0] snapshot of the G fraction
   * - 0x020, 0x024
     - ``LOAD_NS_LO``, ``LOAD_NS_HI``
     - RW
     - 0
     - load value, nanoseconds
   * - 0x028
     - ``LOAD_FRAC``
     - RW
     - 0
     - [27:0] load value, fraction
   * - 0x02C
     - ``TIME_CMD``
     - WO
     - 0
     - [0] load, [1] step
   * - 0x030, 0x034
     - ``STEP_NS_LO``, ``STEP_NS_HI``
     - RW
     - 0
     - step, nanoseconds and sign
   * - 0x038
     - ``STEP_FRAC``
     - RW
     - 0
     - [27:0] step, fraction
   * - 0x03C
     - ``RATE``
     - RW
     - 0x0F0F_0F0F
     - rate word, nominally 16/17 ns
   * - 0x040
     - ``MAX_TRANSIT``
     - RW
     - 0x001E_8480
     - nanoseconds (2,000,000)
   * - 0x044
     - ``REORDER_TIMEOUT``
     - RW
     - 0x53
     - [7:0] ticks of 256 core cycles (83, about 20 us)
   * - 0x080 + 0x20 p
     - port p counters
     - RO
     - 0
     - +0x00 ``POOL_DROP``, +0x04 ``LOST``, +0x08 ``DUPLICATE``, +0x0C ``TIMEOUT``, +0x10 ``LATE``,
       +0x14 ``EARLY``, +0x18 ``RECORDS``
   * - 0x400 + 0x100 p
     - port p window
     -
     -
     - forwarded to ``u_portp`` as ``cfg_addr`` = ``haddr[7:0]``

Every other offset up to 0xFFF is unmapped.

Port window
~~~~~~~~~~~

Entry e runs from 0 to ``STREAM_ENTRIES`` - 1. Offsets of higher entries are unmapped, and so are
0xDC to 0xFF.

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 8 44

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00 + 4e
     - ``STREAM_ID_LO[e]``
     - RW
     - 0
     - ``stream_id[31:0]``. A write is ignored while the entry is enabled.
   * - 0x40 + 4e
     - ``STREAM_ID_HI[e]``
     - RW
     - 0
     - ``stream_id[63:32]``, with the same rule
   * - 0x80 + 4e
     - ``STREAM_CTRL[e]``
     - RW
     - 0
     - [31] enable, [15:8] expected format, [7:0] expected format_subtype
   * - 0xC0
     - ``GOOD``
     - RO
     - 0
     - fragments closed good
   * - 0xC4
     - ``CRC_ERROR``
     - RO
     - 0
     - frames with a bad FCS, an error code or an unexpected control code
   * - 0xC8
     - ``UNKNOWN_STREAM``
     - RO
     - 0
     - AVTP frames that matched no enabled entry
   * - 0xCC
     - ``BAD_FORMAT``
     - RO
     - 0
     - matched frames of the wrong format
   * - 0xD0
     - ``OVERFLOW``
     - RO
     - 0
     - fragments closed with ``OVERFLOW``
   * - 0xD4
     - ``LENGTH_ERROR``
     - RO
     - 0
     - fragments closed with ``LENGTH_ERROR``, and frames that ended too early
   * - 0xD8
     - ``ABORTED``
     - RO
     - 0
     - fragments cut by an rx reset

Counters
~~~~~~~~

Every counter is 32 bits wide, wraps, is not cleared by a read and is cleared by the core reset.
The port counters are counted by frame as given in the frame handling table. ``UNKNOWN_STREAM``,
``BAD_FORMAT`` and the ``OVERFLOW`` of a frame that finds the close of the previous fragment still
in the cell buffer are counted when AVTP byte 17 has arrived. The other port counters are counted
when the frame ends, or for a frame of more than 1,522 bytes when it is closed. The top counters
count per port.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Counter
     - Counts
   * - ``POOL_DROP``
     - fragments dropped at the ingress, for a bad close status or a missing page
   * - ``LOST``
     - sequence numbers passed over without a record (holes, numbers skipped ahead of the window,
       timeouts)
   * - ``DUPLICATE``
     - commits dropped as duplicates or as stale
   * - ``TIMEOUT``
     - numbers passed over by a timeout
   * - ``LATE``, ``EARLY``
     - records flagged late or early
   * - ``RECORDS``
     - records released into the port's queue

The configuration port
~~~~~~~~~~~~~~~~~~~~~~

``cfe_regs`` forwards a port window access as a one-cycle ``cfg_req`` with ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` valid in that cycle. The port answers with a one-cycle ``cfg_ack``
exactly two cycles later, with ``cfg_rdata`` valid in that cycle. A new ``cfg_req`` is issued only
after the ack. A write takes effect in the cycle of the ack. ``cfg_addr[1:0]`` other than 0 is
unmapped.


Resets
------

Each reset is active low, asserted asynchronously at its pin and released synchronously inside.
Every clock must run while a reset is asserted. While a domain is in reset, none of its ports
accepts a transfer. ``cell_ready``, ``cell_valid``, ``desc_valid`` and ``out_valid`` are 0 during a
core reset, and during an ``hclk`` reset ``hreadyout`` is 1, ``hresp`` is OKAY and no transfer is
taken.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - What it clears
     - What the rest of the block sees
   * - ``rx_rst_nN``
     - port N's capture, decode and FIFO write side. The FIFO is emptied.
     - An open fragment of port N is closed with ``FRAME_ERROR`` and counted in ``ABORTED``, so its
       pages return. The other ports, the core domain and the registers go on. After release port N
       takes the next start code, and a frame in progress is ignored.
   * - ``core_rst_n``
     - the core domain of both levels: stream tables (entries disabled, IDs 0), all counters, cell
       buffers, the pool (all pages free), the reorder state (no bases), the release queues, the
       merge, G (0) and every register, which takes its reset value
     - Every rx side drops the frame it is receiving and its FIFO is emptied. Records in the pool
       are lost. AHB accesses get ERROR. After release every stream table is empty, so AVTP frames
       count as unknown streams until it is written.
   * - ``hresetn``
     - the AHB slave, the ``hclk`` side of the register bridge and the ``irq`` flop
     - The core registers keep their values. A write in flight completes intact or not at all,
       because the bridge's address, data and write-flag registers are not cleared by ``hresetn``
       and are held until the core side has finished or dropped the request. ``irq`` is 0 during
       the reset and follows the registers again after it.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Reset
     - Minimum
     - What it must clear
   * - ``rx_rst_nN``
     - 32 ns
     - The rx side's state reaches the core side in 1 rx plus 3 core cycles, the core side stops and
       answers in 1 core plus 3 rx cycles, and the rx side clears its pointer in the next rx cycle,
       about 20 ns in all. 8 rx cycles (25.6 ns) cover it, rounded up to 32 ns.
   * - ``core_rst_n``
     - 32 ns
     - The reset reaches the partition flops in 3 core cycles, the rx sides see it in 3 rx cycles
       and clear their pointers in one more, and the core side's copy of each write pointer settles
       in 3 core cycles, about 19 ns. ``cfe_regs`` sees it in 3 ``hclk`` cycles in parallel.
       8 rx cycles cover it, rounded up to 32 ns.
   * - ``hresetn``
     - 32 ns
     - A request that the core side has already sampled completes in at most 12 core cycles
       (11.3 ns), and its acknowledge reaches the ``hclk`` side in 3 ``hclk`` cycles (7.5 ns). With
       the first ``hclk`` cycle of the reset the bridge is idle after about 21 ns, and 32 ns leaves
       margin.

Around the edges of a reset the following windows apply. Outside them the block behaves normally,
so an access or a frame in the first cycle after a window is handled in full.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome
   * - a start code within 4 rx cycles after ``rx_rst_nN`` rises
     - the frame may be ignored without a count
   * - a start code within 8 rx cycles after ``core_rst_n`` rises
     - the frame may be ignored without a count
   * - an AHB access that starts within 12 ns after ``core_rst_n`` rises
     - ERROR or a normal response, both correct
   * - an AHB access in progress when ``core_rst_n`` falls
     - ERROR, or OKAY if the core side had answered already. A completed write is cleared by the
       reset.
   * - an AHB access whose address phase falls within 2 ``hclk`` cycles after ``hresetn`` rises
     - may be ignored as if in reset


Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests
     - Outcome
   * - a stream table write and a match in one cycle
     - The match sees the table as it was before the write.
   * - a write of ``STREAM_CTRL[e]`` while a frame of entry e is between its stream ID word and its
       format word (a few core cycles)
     - The order is free. The frame may be checked against the old or the new expected format.
   * - a write of ``STREAM_ID_LO`` or ``STREAM_ID_HI`` to an enabled entry
     - ignored, so an ID is never half written while it can match
   * - two ingresses on one bank in one cycle
     - Round robin per bank. The other cell waits in its port's skid buffer. No cell is lost and
       each port's cells stay in order.
   * - a merge read and an ingress write on one bank in one cycle
     - The read goes first and the write waits a cycle.
   * - a release and a descriptor for one stream in one cycle
     - They do not interact. The descriptor only opens a fragment at the ingress, and the reorder
       unit sees that fragment when it is committed after its ``cell_last``, after every release
       before it.
   * - two reports for one stream in consecutive cycles
     - Each sees the state that the earlier one left, releases included.
   * - reports of several ports in one cycle
     - Their order is free. The reports of one port are taken in the order its fragments closed.
   * - a commit for the base of a stream whose timeout is due
     - The order is free. If the timeout is taken first, the commit finds its number behind the
       window and is dropped as stale.
   * - a load and a step in one ``TIME_CMD`` write
     - The load is done and the step is dropped.
   * - an event and a write of 1 to the same ``IRQ_STATUS`` bit in one cycle
     - The bit stays set.
   * - a page freed and a page allocated in one cycle
     - A freed page can be allocated from the next cycle on.
   * - equal merge keys, or no earliest head
     - the lowest-numbered valid head
   * - an AHB access during a core reset
     - ERROR
   * - ``hresetn`` during a register write in flight
     - The write completes intact or not at all.
