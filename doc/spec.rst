Alyara-CFE specification
========================

Alyara-CFE is the capture front end for four tapped 10 Gb/s IEEE 1722 camera links. Each link
arrives from the PHY die on a forwarded-clock DDR bus of 16 data and 2 control bits. A port
partition checks and parses each frame, matches its stream, stamps its arrival time and strips the
headers. The top stores the payload in a 16 KB cell pool, puts the fragments of each stream back in
sequence order, and merges the four ports by presentation time onto one 64-bit valid/ready output
to the storage writer. Firmware reaches the block over AHB-Lite. The kit is ASAP7 and the core
clock runs at 1.0625 GHz.

What is seen at the ports and registers is specified in *Alyara-CFE interface*.


Data flow
---------

A frame takes the following path. You can follow it on the floorplan, because the units are
placed in this order from the south edge to the north edge.

1. ``cfe_rx_capture`` captures lanes 0 and 1 on the rising edge of ``rx_clk`` and lanes 2 and 3
   on the falling edge, in 18 rising-edge and 18 falling-edge flops in a row behind the pins.
2. ``cfe_xgmii_decode`` assembles one 32-bit word with 4 control bits per rx cycle and decodes the
   start, terminate, error and idle codes in the same stage.
3. ``cfe_async_fifo`` carries the words into ``core_clk``. It holds 16 words in flops, and its Gray
   pointers cross through ``cfe_sync``.
4. ``cfe_crc32``, ``cfe_parser`` and ``cfe_stream_table`` check the FCS, read the Ethernet, VLAN
   and AVTP headers, and match the stream ID against ``STREAM_ENTRIES`` entries in flops.
5. ``cfe_stamp`` samples ``time_ns`` and drives the descriptor port.
6. ``cfe_strip`` keeps exactly ``stream_data_length`` payload bytes and packs them into 128-bit
   cells. ``cfe_cell_buffer`` holds 8 cells before the cell port.
7. In the top, ``cfe_ingress`` (one per port) allocates pool pages and writes the descriptor and
   the payload cells through ``cfe_xbar`` into ``cfe_pool``.
8. ``cfe_reorder`` keeps a window of four sequence numbers per stream in two descriptor SRAMs and
   releases records in sequence order into a release queue per port. ``cfe_ptime_check`` flags
   late and early records and clamps their merge keys.
9. ``cfe_merge`` picks the queue head with the earliest key, reads its cells from the pool and sends
   the record as 64-bit words.

``cfe_ptp_time`` keeps the gPTP time that stamps arrivals and judges presentation times.
``cfe_regs`` is the AHB-Lite slave, with a request and acknowledge bridge into the core domain,
where every configuration register lives.

Only the four release queue heads are merged. Records of one port therefore leave in their release
order, and a stream, which lives on one port, is never reordered by the merge.


Levels and sizes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 22 26

   * - Level
     - Module and instances
     - Cells (estimate)
     - Macros
     - Sign-off configuration
   * - Partition
     - ``cfe_port``, placed as ``u_port0`` to ``u_port3`` in port order
     - 22,000 each
     - none
     - ``signoff/cfe_port.toml``
   * - Top
     - ``cfe_top``, once
     - 16,000 of its own
     - 8 ``fakeram_256x64``, 2 ``fakeram7_256x32``
     - ``signoff/cfe_top.toml``

``cfe_port`` is hardened once and instantiated four times without parameter overrides. Its size is
set by ``STREAM_ENTRIES`` in ``cfe_pkg``, which is 16 and may move within 10 to 16 to bring the
partition nearest 22,000 cells after the first synthesis. Global stream numbers are
16 x port + entry, and they address the 256 descriptor slots as {stream, seq mod 4}. The top's
per-stream state in flops is sized for 4 x ``STREAM_ENTRIES`` streams. The SRAMs are instantiated
only through ``cfe_sram_256x64`` and ``cfe_sram_256x32``.

The main sizes follow from the link rate and the pool.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Derivation
   * - Line rate per port
     - 4 bytes per rx cycle at 312.5 MHz is 1.25 GB/s, or 10 Gb/s.
   * - Pool
     - 8 SRAMs of 256 x 64 bits hold 16 KB. Paired as four 128-bit banks, they hold 1,024 cells of
       16 bytes, which form 64 pages of 16 cells. Cell c of page p lies in bank c mod 4, so a
       fragment's cells stream through all four banks.
   * - Records in the pool
     - Every fragment holds at least one page, so the pool holds at most 64 records.
   * - Camera-size fragment
     - A fragment of 1,408 payload bytes takes 88 payload cells and its descriptor cell, so 6 pages.
       The pool then holds 10 such records, or 1,780 output words. The largest payload that fits
       in a 1,522-byte frame (1,480 bytes) also takes 6 pages.
   * - Frame time
     - The same fragment is a 1,450-byte frame. With 8 bytes of preamble and 12 of gap it takes
       367.5 rx cycles, or 1,176 ns (1,250 core cycles).
   * - Pool fill time
     - Four ports at line rate bring 24 pages every 1,176 ns, so an empty pool fills in about
       3.1 us when the output stops.
   * - Output bandwidth
     - One 64-bit word per core cycle is 8.5 GB/s. A camera-size record is 2 header words and
       176 payload words, so four ports at line rate need 712 words in 1,250 cycles, or 57% of
       the output.
   * - Pool write bandwidth
     - Four banks take one 16-byte cell each per core cycle (68 GB/s) against 5 GB/s from the
       four links, so bank conflicts cost only short waits in the crossbar.
   * - Pool read bandwidth
     - One cell read gives two output words, so the merge reads one cell every other cycle.
       Consecutive cells lie in consecutive banks, so a streaming record reads each bank in one
       cycle of eight.

The bench's throughput window needs records waiting for at least 1,000 cycles. With camera-size
fragments a full pool alone holds 1,780 words. Minimum frames give at most 64 records of
5 words, so they cannot fill such a window.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Clock (port and SDC name)
     - Period
     - Domain
   * - ``core_clk``
     - 941 ps
     - everything after the ingress FIFOs, including all configuration
   * - ``rx_clk0`` to ``rx_clk3`` (``rx_clk`` in ``cfe_port``)
     - 3.2 ns
     - DDR capture, decode and FIFO write side of one port. Each is forwarded by the PHY die and
       runs within 100 ppm of its link partner.
   * - ``hclk``
     - 2.5 ns
     - AHB-Lite slave and the hclk side of the register bridge

Every clock is asynchronous to every other. Setup uncertainty is 28 ps on ``core_clk``, 64 ps on
the rx clocks and 75 ps on ``hclk``, and hold uncertainty is 10 ps, in both modes. Setup is
signed off at SS (0.63 V, 100 C), and hold at SS and FF, with 5% OCV on cells and nets and 10% on
the SRAMs, whose views are typical only.

In mode ``func``, ``scan_en`` and ``test_mode`` are 0. In mode ``shift`` both are 1 and every clock
runs at 10 ns. There is no capture mode to sign off. Scan chains are built per clock domain, so no
chain needs a lockup latch. Each partition has one rx chain and one core chain. The top adds one
core chain and one hclk chain, for 10 chains in all.

Each rx chain begins with a scan-only rising-edge flop that holds no functional state. It is added
by the scan stitching script. Its falling-edge flops follow, then its functional rising-edge flops.
In shift, ``scan_in`` changes 5 ns after the rising edge, so the first flop has half a period of
setup. Because the first falling-edge flop captures, half a cycle later, the bit that the first
rising-edge flop has just taken, those two flops always hold the same bit. A scan-only first flop
keeps every functional flop on a bit of its own.


Resets
------

Each domain has its own active-low reset pin, asserted asynchronously and released synchronously:
``rx_rst_n0`` to ``rx_rst_n3``, ``core_rst_n`` and ``hresetn``. ``cfe_top`` synchronizes
``core_rst_n`` and ``hresetn`` with ``cfe_reset_sync``. It drives each partition's ``core_rst_n``
from a ``core_clk`` flop, and the partition registers it once more beside its pin. Each partition
synchronizes its own ``rx_rst_n``.

ASAP7 scan flops have no asynchronous reset, so every flop that has a reset resets synchronously.
Every clock must therefore run while its reset is asserted. Control state, counters and configuration
are reset. Data registers that are always written before they are read, such as queue entries, skid
words, fragment contexts and SRAM command data, carry no reset, because their valid bits and pointers
are reset instead. Only the flops of ``cfe_reset_sync`` have
an asynchronous clear, and they stay out of the scan chains. In ``test_mode`` each synchronized
reset follows its pin. The enable of every clock gate includes its domain's reset, so gated
registers get clock edges during reset and are cleared by it.

A reset reaches live logic of another domain only through ``cfe_sync``, so it asserts and
releases synchronously there. Each ingress FIFO is reset whole while either side is in reset, and
a side clears its pointer only after the other side has stopped using it. What each reset does at
the ports, and its minimum length, is given in *Alyara-CFE interface*, section "Resets".


Pipelines
---------

Port partition
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Clock
     - Stage
     - Work
   * - rx
     - capture
     - 18 rising-edge flops take lanes 0 and 1, then 18 falling-edge flops take lanes 2 and 3.
   * - rx
     - word
     - The two halves form one word with 4 control bits. Codes, byte enables and the start and end
       of frame are decoded here.
   * - rx
     - FIFO write
     - The word is written and the Gray write pointer moves.
   * - core
     - synchronizer
     - Two ``cfe_sync`` stages carry the write pointer.
   * - core
     - FIFO read
     - One word a cycle is read into a register. The core side reads 3.4 times faster than the link
       writes, so the FIFO never backs up.
   * - core
     - parse and match
     - The CRC advances 32 bits a cycle. The parser tracks header offsets with and without VLAN.
       The stream ID of word W is compared with every entry while word W+1 crosses.
   * - core
     - descriptor
     - The format of word W+1 is checked against the matched entry, and the descriptor register
       at the pin is loaded with the stamp.
   * - core
     - strip and cells
     - Payload bytes are realigned by 2 bytes, packed into cells and held in the 8-cell buffer.
       The last cell waits for the FCS check.

Every core-domain port of ``cfe_port`` is driven by, or goes straight to, a flop beside its pin.

Timestamp latency
~~~~~~~~~~~~~~~~~

Firmware subtracts a constant from each arrival stamp, so the specification's limit on the
timestamp latency is 4 rx plus 6 core cycles (18.45 ns), from the rx edge that captures the stream
ID's last byte to the core edge that launches ``desc_valid``. The descriptor also carries the
presentation time and the format, which end in the next word W+1. The worst case is counted from
the capture of the last stream ID byte in word W.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - rx cycles
     - core cycles
   * - W+1 is captured (its last byte 1.5 rx cycles after W's) and then formed into a word
     - 2
     -
   * - W+1 is written and the write pointer moves
     - 1
     -
   * - The first synchronizer stage samples the pointer
     -
     - 1
   * - That stage resolves late and samples again
     -
     - 1
   * - Second synchronizer stage
     -
     - 1
   * - FIFO read of W+1
     -
     - 1
   * - Descriptor register launches ``desc_valid``
     -
     - 1
   * - Worst case
     - 3
     - 5

The worst case is 9.6 ns + 4.7 ns = 14.3 ns. The 4.1 ns left under the limit cover clock insertion
and clock-to-output. Without a late sample and with an early first sample the path is 3 rx plus
about 3 core cycles. The descriptor port has no backpressure, so the bound holds under any backlog.
An assertion in the ``cfe_port`` RTL checks it on every descriptor, and the bench checks each
record's arrival stamp against the time at which it drove the byte.

Top
~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Pipeline
   * - ``cfe_ingress``
     - A register right above its partition takes the descriptor and cells. The ingress allocates
       a page at the descriptor and every 16 cells, and keeps a context for each open fragment (up
       to 9, the cell buffer's 8 plus one). It never lowers ``cell_ready`` for lack of pages.
   * - ``cfe_xbar``
     - A round-robin arbiter per bank gives a registered grant. A 2-entry skid buffer per port
       holds the cells that wait. The winner's cell goes into a write register beside the bank.
   * - ``cfe_pool``
     - Each bank is two ``fakeram_256x64``. A read and a write to one bank in one cycle give the
       read priority. The free bitmap and page link table are in flops.
   * - ``cfe_reorder``
     - A commit reads the stream's state and its descriptor slot from the two ``fakeram7_256x32``
       at address {global stream, seq mod 4}, decides, and writes back. A later event for the same
       stream takes the state from a bypass, so back-to-back events see each other.
   * - ``cfe_merge``
     - The select is a one-cycle loop. A 6-bit order matrix holds the pairwise order of the four
       heads, and the next entry of each queue is compared with the other heads one cycle ahead,
       so the loop is only the select from the matrix and its update. Pool reads are issued only
       against free space in the output buffer. The SRAM output is valid only in the cycle after a
       read, so each read is captured in that cycle. A skid buffer sits one stage before the output
       flops, and ``out_ready`` drives the output flops' load enable directly.
   * - ``cfe_ptp_time``
     - The 28-bit fraction add sets a carry that the 64-bit nanosecond add uses a cycle later,
       corrected so that the outputs advance by exactly the rate word each cycle.


Timing budgets
--------------

Core clock
~~~~~~~~~~

Of the 941 ps period, 28 ps go to uncertainty, which leaves 913 ps. The 5% late derate on the data
path brings that to about 870 ps of nominal delay, and the capture flop's setup to about 860 ps.
At about 34 ps a loaded gate at SS, that is roughly 25 gate levels between flops. These paths set
the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Path
     - Budget
   * - Partition to bank
     - The partition's output flop, an ingress register right above the partition, then
       arbitration and the 4-to-1 mux into a write register beside the bank. The longest wire is
       about 220 um, from port 0 to bank 3. Each partition port is budgeted at 450 ps outside the
       partition, which leaves 463 ps inside for the path between pin and flop.
   * - Bank to output
     - SRAM clock-to-output of 218 ps (240 ps with the 10% derate), a read register beside the
       bank, the word select, and the output register at the north edge.
   * - Merge output
     - The output flops drive the pins directly. With 425 ps of output delay, 488 ps remain for
       clock-to-output and the wire to the pin.
   * - ``out_ready``
     - After its 380 ps input delay and the uncertainty, 533 ps remain, or about 505 ps after the
       flop's setup. The input buffer, the fanout tree to the load enables and the enable mux take
       about 150 ps of it.
   * - Time counter
     - The fraction add and the nanosecond add are in separate cycles, so no cycle holds a 92-bit
       carry chain.

Ingress capture
~~~~~~~~~~~~~~~

Data is centre-aligned and valid from 250 ps before to 250 ps after each ``rx_clk`` edge at the
pins. Each word half is therefore launched by the previous edge, half a period (1.6 ns) earlier,
and the SDC gives a maximum input delay of 1.35 ns and a minimum of 0.25 ns against both edges.
At the pins this leaves 250 - 64 = 186 ps for setup and 250 - 10 = 240 ps for hold. With d the
data delay from pin to D and c the ``rx_clk`` delay from pin to CK, every capture flop must meet
t_hold - 240 ps <= d - c <= 186 ps - t_setup at SS and FF. Across the 18 inputs of a port, d - c
may spread by at most 40 ps at both corners. The capture flops sit at fixed places behind their
pins, so only placement and clock routing can fix a miss.

AHB-Lite
~~~~~~~~

With 1.35 ns of input delay and 75 ps of uncertainty, 1,075 ps remain from an input pin to a flop.
With 1.25 ns of output delay, 1,175 ps remain from a flop to an output pin. A path from an input
straight to an output would have 2,500 - 1,350 - 1,250 - 75 = -175 ps, so ``hreadyout``,
``hresp``, ``hrdata`` and ``irq`` come from flops.

Crossings
~~~~~~~~~

Every crossing is bounded with ``set_max_delay -ignore_clock_latency`` and has its hold check
removed with ``set_false_path -hold``. Gray pointers and FIFO words are bounded by the faster
clock's period, 941 ps in both directions, because the read pointer can step every core cycle.
Handshake data is bounded by the destination period (941 ps into ``core_clk``, 2.5 ns into
``hclk``). A reset pin is bounded by one period of its domain, since it only clears its
synchronizer.

Scan shift mode
~~~~~~~~~~~~~~~

In the shift mode every clock runs at 100 MHz and every port has 5 ns on each side, counted from
the registers' mean clock arrival. While ``scan_en`` is high each capture flop loads its scan
input, so the half-cycle paths from ``rx_data`` and ``rx_ctrl`` to the falling-edge capture flops
carry nothing and are excluded from setup with ``set_false_path -setup``. The scan shift
simulation backs this exclusion: it drives random data on every functional input through the
shift, and any capture flop that loaded its D input would corrupt the chain's output. With
``test_mode`` high the reset pins drive the register resets directly, so they are bounded by one
shift period and have no removal check.


Floorplan
---------

The outline is a rectangle fixed at RTL freeze. The first estimate, at 0.16 um2 a cell after scan,
clock tree and repair, was a partition core of about 60 x 100 um at 58% and a die of about
300 x 200 um. The floorplan script derives the outline from each synthesis in the same way, and at
RTL freeze its result becomes the outline.

The partition's width is set by its north edge, which holds 389 core-domain pins and 6 scan pins
at three M5 tracks apiece. That is 395 x 3 x 0.048 um = 56.9 um, rounded up to 57.24 um in steps of
10 sites. The south edge holds the 20 rx pins, centred, and behind them the 36 capture flops
(1.35 um each, 48.6 um in one row) with ``rx_clk`` entering at the middle of the row. The height is
the scan netlist's cell area, grown by a sixth for clock tree, repair and hold buffers, over
0.58 x 57.24 um. At 22,000 cells and 3,520 um2 after growth that is 106.0 um, rounded up to
106.38 um in steps of two rows. With a margin of 1.08 um on each side the partition is
59.40 x 108.54 um. A round 60 x 100 um core would already be at 58.7%.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Row, south to north
     - Height
     - Derivation
   * - Partitions
     - 108.54 um
     - A 12 um west column for ``cfe_regs``, the four partitions, three channels of 12 um and a
       12 um east column give the width, 12 + 4 x 59.40 + 3 x 12 + 12 = 297.6 um, rounded up to
       302.4 um.
   * - Ingress row
     - 31 um
     - Four 128-bit write paths with address reach all four banks, about 560 horizontal wires. M4
       and M6 give 36 tracks per um, and with half of them free 560 wires need 31 um.
   * - SRAM row
     - 48 um
     - 42 um macros with 3 um halos. The macros take 150.5 um of the width.
   * - Logic row
     - 20 um
     - merge, output skid, read mux, gPTP time and reorder logic
   * - Die
     - about 210 um
     - about 305 x 210 um with the core margins

The top's own cells take about 2,560 um2, about 8% of the 31,900 um2 of the die outside the
partitions and SRAMs, because the die's width is set by the partitions and its height by the
SRAMs and the crossbar wiring.

::

    north: core_clk, core_rst_n, out_*
   +--------------------------------------------------------------+
   | AHB  | merge, output skid, read mux, gPTP time, reorder       |
   | regs |--------------------------------------------------------|
   |      | [B0 pair]  [B1 pair]  [D0][D1]  [B2 pair]  [B3 pair]   |
   |      |--------------------------------------------------------|
   |      | ingress 0  | ingress 1  | ingress 2  | ingress 3       |
   |------+--------------------------------------------------------|
   | [ u_port0 ]  [ u_port1 ]  [ u_port2 ]  [ u_port3 ]            |
   +--------------------------------------------------------------+
    south: rx_*0 to rx_*3, each under its partition

Placement rules:

* The partitions sit in port order along the south edge, each directly behind its ingress pins.
  Channels between them are plain and at most 12 um wide. A strip of eight rows between the die's
  south edge and the partitions' halo holds the top's buffer for each ingress pin and the delay that
  hold in the shift mode needs there, right under the partition's own pin.
* Bank b sits above ``u_portb``. Its two SRAMs face each other, the west one mirrored (MY), with
  the bank's write and read registers in the channel between them and room for hold buffers on
  the SRAM inputs. Every signal pin of these macros is on one long edge, which is why they face.
* The two descriptor SRAMs sit at the centre and face each other in the same way, with the reorder
  logic's registers between them and the rest of the reorder logic above.
* The top's pins are ``out_*``, ``core_clk`` and ``core_rst_n`` on the north edge, AHB-Lite on the
  west edge, the test pins on the east edge, and each port's rx pins centred under its partition.
  The partition's pins are on M5 on its north and south edges.


Clock trees
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Limit
     - Design
   * - ``core_clk`` insertion to the top's flops and SRAMs
     - 350 ps
     - about 150 ps of H-tree to a leaf and 150 ps of local tree
   * - ``core_clk`` insertion to partition flops
     - 595 ps
     - about 150 ps to the partition pin and 180 ps inside
   * - ``core_clk`` skew within the top
     - 80 ps
     -
   * - ``core_clk`` skew across the hierarchy
     - 100 ps
     - partition flops near 330 ps against top flops near 300 ps
   * - ``rx_clk`` insertion
     - 350 ps
     - a short spine along the capture row and a small tree for the FIFO write side

``core_clk`` enters at the north centre and runs on an M6 and M7 trunk to an H-tree. Its leaves
are the banks, the ingress and merge registers, and the four partition clock pins. The SRAM clock
pins hang on the register tree, not on a tree of their own. The branch to each partition pin is
set so that the partition's flops arrive within 100 ps of the top's. The 595 ps limit is the
figure the chip's clock balancing assumes for its neighbours, and the skew target keeps the real
figure well below it. ``hclk`` serves only ``cfe_regs``.

The hold side of the capture budget limits the ``rx_clk`` spine. A late clock must stay within
240 ps - t_hold of the data delay, so the spine is kept short rather than the data delayed.


Power
-----

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Level
     - Grid
     - Static drop budget
   * - ``cfe_port``
     - M1 and M2 rails, M5 straps that are its block pins
     - 0.5% (3.5 mV at 0.7 V)
   * - ``cfe_top``
     - M1 and M2 rails, M5 and M6 straps, M7 straps to an M8 and M9 mesh that carries only power
     - 1.5% (10.5 mV at 0.7 V)

The limit of 2% per rail is split between the levels because their drops add. Over each partition
the top's M6 straps land on its M5 pins. Over the SRAMs, M5 straps cross the macros' M4 rails. The
top is fed at a bump grid on M9 (``power.sources``), not over all its straps.

Each ``fakeram_256x64`` is taken at 2.5 mW and each ``fakeram7_256x32`` at 1.5 mW, 23 mW for the
ten macros. The sign-off command adds these figures to each macro's Liberty power, so the SRAM
Liberty views used for power are built at run time from the kit's with their power groups removed,
and the specification's figures are their whole power.


gPTP time
---------

The time is 64 bits of nanoseconds and 28 bits of fraction. Each core cycle adds the rate word
``RATE``, an unsigned fixed-point number with 4 integer and 28 fraction bits. This is the
representation of *FPGA: Numeri a virgola fissa (prima parte)*, in its passage on the ``ufixed`` and
``sfixed`` types, where ``RATE`` is a ``ufixed(3 downto -28)``. The step is signed two's complement
with 64 integer bits, an ``sfixed(63 downto -28)``. As *Punto fijo y coma flotante en FPGA*, section
"Punto fijo en VHDL", explains, such numbers add as plain integers with the point ignored, and a
negative step is added as its two's complement. The counter is therefore one 92-bit integer add.

The nominal rate is one core period, 16/17 ns. Its word is 2^28 x 16/17 = 2^32/17 =
252,645,135.06, which rounds to 252,645,135 = 0x0F0F0F0F, the reset value of ``RATE``. The word is
low by 1/17 of an LSB, so the counter runs slow by exactly 2^-32 of its rate (0.23 ppb), about
0.23 ns per second. One LSB of ``RATE`` moves the rate by 17 x 2^-32 (4.0 ppb), and 100 ppm is
about 25,265 LSB, so firmware can trim the rate far below the link partners' tolerance.

A load replaces the time exactly, and a step adds a signed offset once, as defined in
*Alyara-CFE interface*, section "gPTP time".


Verification
------------

The reference model in ``model/`` comes before the RTL and is checked against the directed cases
in ``tests/cases/``. The reorder protocol is model-checked in Murphi before its RTL is written
(*Reorder protocol models*). The self-checking top-level bench is written from *Alyara-CFE
interface* by an engineer other than the RTL's author. ``cfe_port`` is tested where it stands, as
``dut.u_port0`` to ``dut.u_port3``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Bench run
     - What it covers
   * - ``+test=workload``
     - All four ports at line rate with camera-size fragments, random ``out_ready`` pauses, every
       word checked. It prints both figures below and gives the activity for power.
   * - ``+test=frames``
     - Parsing and stripping, with payload lengths 1 to 16 mod 16, padded minimum frames with and
       without VLAN, a maximum frame, bad FCS, XGMII errors, unknown stream, bad format, short and
       over-long frames.
   * - ``+test=model``
     - Replays the frames that the reference model generated (``tb/vectors``) and checks every
       record and port counter against the model's expected results.
   * - ``+test=out_ready``
     - Random ``out_ready`` with single-cycle lows and a low in the first valid cycle of a record.
   * - ``+test=pool_full``
     - ``out_ready`` low for 5 us on all four ports, a descriptor at a full pool, two 9,018-byte
       frames, and 20 us of data without terminate under a watchdog. Records and drop counts are
       checked, and the pool must take 64 pages of traffic again when idle.
   * - ``+test=reorder_gap``
     - Gaps, holes, duplicates, stale numbers, a lost fragment followed by later ones, timeouts and
       a restarted talker.
   * - ``+test=merge_wrap``
     - The keys 0x1000_0000, 0x6000_0000 and 0xB000_0000 under a watchdog, random keys across the
       wrap, late and early records, and tv = 0 records inheriting and clamping their keys.
   * - ``+test=regs``
     - Every register's reset value and access type, stream table writes while enabled, time load
       and step with fractions, ``RATE`` and ``irq``.
   * - ``+test=regs_reset``
     - ``hresetn`` alone during a write in flight, AHB accesses during a core reset and in the
       first cycle after each reset.
   * - ``+test=reset_rx``
     - Each ``rx_rst_n`` alone in mid-frame and in each cycle of a FIFO transfer, at minimum length.
   * - ``+test=reset_core``
     - ``core_rst_n`` in mid-frame at minimum length, then frames with the old stream IDs as soon
       as the reset ends, which must count as unknown streams.
   * - ``+test=reset_all``
     - All resets together at minimum length from a random start state, then normal traffic.

The workload prints two figures that the top's goals hold.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Definition
     - Target
   * - ``FIGURE out_words_per_kcycle``
     - 64-bit output words per 1,000 core cycles, in a window of at least 1,000 cycles with
       ``out_ready`` high and records waiting throughout
     - at least 1,000
   * - ``FIGURE rx_dropped_frames``
     - frames of known streams dropped or truncated
     - 0

The sign-off command checks the bench on RTL and netlists, coverage, mutants, equivalence,
crossings, timing, layout, power, drop, DRC and LVS. The project's own scripts measure what it
does not.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Script
     - Check
   * - Capture skew
     - The spread of d - c across the 18 inputs of each port at SS and FF, at most 40 ps
   * - Clock insertion and skew
     - Insertion and skew per level and across the hierarchy, in flat timing of both levels
   * - Utilization and channels
     - 58% in the partitions, channels at most 12 um
   * - Vt mix
     - SLVT at most 25% of the cells at each level
   * - Scan shift simulation
     - A pattern through every chain in shift mode, with ``scan_in`` changing 5 ns after the rising
       edge and every functional input random on both clock edges
   * - Four-state reset simulation
     - A short Icarus run from an unknown start in which no control output is unknown after reset
   * - Floorplan check (in CI)
     - Utilization, keep-outs, pin sides, macro orientation, scan chains and routing layers of the
       placed design and the flow's settings
