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
8. ``cfe_reorder`` keeps a window of four sequence numbers per stream in a descriptor SRAM and
   releases records in sequence order into a release queue per port. ``cfe_ptime_check`` flags
   late and early records and clamps their merge keys, with the presentation time that the merge
   reads from each record's descriptor cell.
9. ``cfe_merge`` keeps the release queues, with their lists in the queue SRAM, picks the queue head
   with the earliest key, reads its cells from the pool and sends the record as 64-bit words.

``cfe_ptp_time`` keeps the gPTP time that stamps arrivals and judges presentation times.
``cfe_regs`` is the AHB-Lite slave, with a request and acknowledge bridge into the core domain,
where every configuration register lives.

Only the four release queue heads are merged. Records of one port therefore leave in their release
order, and a stream, which lives on one port, is never reordered by the merge.


Levels and sizes
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 18 26

   * - Level
     - Module and instances
     - Logic cells after synthesis
     - Macros
     - Sign-off configuration
   * - Partition
     - ``cfe_port``, placed as ``u_port0`` to ``u_port3`` in port order
     - 18,128 each (planned 22,000)
     - none
     - ``signoff/cfe_port.toml``
   * - Top
     - ``cfe_top``, once
     - 47,705 of its own (planned 16,000)
     - 8 ``fakeram_256x64``, 2 ``fakeram7_256x32``
     - ``signoff/cfe_top.toml``

``cfe_port`` is hardened once and instantiated four times without parameter overrides. Its size is
set by ``STREAM_ENTRIES`` in ``cfe_pkg``, which may lie between 10 and 16 and was meant to bring
the partition nearest 22,000 cells. At 16, the top of that range, the partition synthesizes to
18,128 logic cells, so ``STREAM_ENTRIES`` is 16. Global stream numbers are 16 x port + entry, and
they address the 256 descriptor slots as {stream, seq mod 4}. The top's per-stream state in flops
is sized for 4 x ``STREAM_ENTRIES`` streams. The SRAMs are instantiated only through
``cfe_sram_256x64`` and ``cfe_sram_256x32``.

Cells per unit
~~~~~~~~~~~~~~

A logic cell is a synthesized cell other than a buffer or a tie cell, as the flow and the
sign-off's size check count them. The planned 22,000 and 16,000 cells were estimates made before
any synthesis. The flow's synthesis at commit b944a5a (``make cfe_port-synth cfe_top-synth``) gives
18,128 logic cells for the partition and 47,705 for the top's own logic. The top is 3.0 times its
estimate and 295 cells under the sign-off's size ceiling of 48,000. The release queues hold a
record for each of the 64 pages in the queue SRAM, not in flops, and the ingresses' fragment
contexts no longer carry the presentation time, which the descriptor cell holds.

Most of the top's cells hold or load state. It has 11,270 flops, about two thirds of the estimate.
The kit's flop has only an inverted output, so most flops drive an inverter, and the load enables
and synchronous resets of most registers map to a NAND2 and an OA211 cell per bit. In the flat
netlist the flops and these three cell types (5,424 INV, 6,154 NAND2 and 3,745 OA211) make up
26,593 of the 47,705 logic cells.

The flat synthesis gives no figure per unit. The tables below come from
``scripts/unit_cells.sh`` at commit b944a5a. For each level the script runs ``flow/synth.tcl`` twice
with the flow's own settings. The first run is the flow's, and it gives the totals above again.
The second keeps the hierarchy (``read_slang --keep-hierarchy`` and ``synth`` without
``-flatten``), and the script sums each unit's modules from its ``stat`` report. With the
hierarchy kept, synthesis cannot share or remove logic across unit boundaries, so the totals come
out higher, with 19,265 logic cells in the partition (6.3% more than the flat run) and 50,895 in
the top (6.7% more). The flops agree (4,014 in both runs of the partition, 11,302 against 11,270
in the top), so the difference is almost all combinational logic. Take the shares from these
tables and the size from the flat totals. ``scripts/unit_cells.sh`` writes its tables to
``build/h_scripts/unit_cells/`` in about two minutes, and fails when a synthesis fails or a unit is missing from the hierarchy.

.. list-table:: ``cfe_port``, synthesis with the hierarchy kept
   :header-rows: 1
   :widths: 20 10 8 8 54

   * - Unit
     - Logic cells
     - Share
     - Flops
     - Where the cells go
   * - ``u_capture``
     - 144
     - 0.7%
     - 72
     - 36 capture flops and the 36-bit word register
   * - ``u_decode``
     - 34
     - 0.2%
     - 1
     - code decoding in the word stage
   * - ``u_fifo``
     - 1,923
     - 10.0%
     - 678
     - 16 words of 37 bits (592 flops) behind 16 clock gates, the read register, the Gray
       pointers and their synchronizers
   * - ``u_crc``
     - 876
     - 4.5%
     - 33
     - the 32-bit state, advanced 32 bits a cycle, with tails of 1 to 4 bytes
   * - ``u_parser``
     - 774
     - 4.0%
     - 184
     - header offsets with and without VLAN, and the ID, timestamp and length fields held for
       the match
   * - ``u_table``
     - 7,099
     - 36.8%
     - 1,301
     - 16 entries of 81 bits (64-bit ID, 16-bit format, enable) behind 16 clock gates, each bit
       with its load and reset logic, and 16 parallel 64-bit compares
   * - ``u_stamp``
     - 548
     - 2.8%
     - 174
     - the 64-bit time sample and the 110-bit descriptor register
   * - ``u_strip``
     - 896
     - 4.7%
     - 167
     - the 128-bit cell being packed, the remaining length and the close status
   * - ``u_cell_buffer``
     - 2,971
     - 15.4%
     - 1,102
     - seven stored cells of 136 bits (952 flops) behind 7 clock gates, and the 137-bit output
       register, which is the buffer's eighth cell
   * - ``u_regs``
     - 3,990
     - 20.7%
     - 299
     - seven 32-bit counters (224 flops) with their incrementers, and the read-back of the 16
       table entries
   * - ``u_rx_reset_sync``
     - 7
     - 0.0%
     - 2
     - the rx reset synchronizer
   * - ``cfe_port`` itself
     - 3
     - 0.0%
     - 1
     - the registered core reset
   * - Total
     - 19,265
     - 100%
     - 4,014
     - 18,128 logic cells and 4,014 flops in the flat run

The stream table (36.8%) and the register block that reads it back and counts (20.7%) hold more
than half of the partition. ``u_table`` alone takes about 444 logic cells per entry.

.. list-table:: ``cfe_top``, synthesis with the hierarchy kept
   :header-rows: 1
   :widths: 20 10 8 8 54

   * - Unit
     - Logic cells
     - Share
     - Flops
     - Where the cells go
   * - ``u_ingress0`` to ``u_ingress3``
     - 2,134 to 2,162 each
     - 4.2% each
     - 672 to 673 each
     - nine fragment contexts of 20 bits (180 flops) behind 9 clock gates, a two-entry skid
       buffer of 138-bit bank requests (276 flops), and the registered descriptor (109 flops)
   * - ``u_xbar``
     - 2,669
     - 5.2%
     - 24
     - a 4-to-1 selection of 138-bit requests and a round-robin arbiter for each bank. It holds
       only its grants, because the waiting requests stay in the ingresses' skid buffers.
   * - ``u_pool``
     - 6,045
     - 11.9%
     - 1,588
     - the write and read registers of each bank (4 x 268 flops, 2,228 logic cells), the page
       link table of 64 six-bit links (384 flops) with its read ports, the 64-bit free bitmap and
       the page allocation and return
   * - ``u_reorder``
     - 10,042
     - 19.7%
     - 2,142
     - the state of 64 streams, 19 bits and a 9-bit age stamp each (1,792 flops) behind 64 clock
       gates, the 64-to-1 read of one stream's state and its write-back, the pick, read and
       decide pipeline, the age scan and the release slot count
   * - ``u_ptime_check``
     - 2,070
     - 4.1%
     - 239 (207 in the flat run)
     - the wrap-aware compares of each key against the time and the maximum transit, and each
       port's previous key (128 flops) for records with tv = 0
   * - ``u_merge``
     - 11,246
     - 22.1%
     - 2,913
     - the release buffer of eight records of 24 bits with their 34-bit keys and flags (464
       flops) behind 16 clock gates, the four queue fronts of four 55-bit entries (880 flops),
       each list's head, tail, count and tail fields with the queue SRAM's command and return
       registers, the six-cell output buffer (768 data and 120 control flops), the two-word skid
       buffer and the output register, the order matrix and its key compares, and 29 more clock
       gates
   * - ``u_ptp_time``
     - 1,849
     - 3.6%
     - 190
     - the 92-bit time, the 64-bit register in which a load or step waits, and the registered
       fraction output, with the 64-bit and 28-bit adds
   * - ``u_regs``
     - 8,193
     - 16.1%
     - 1,446
     - the 28 counters of 32 bits, seven for each port (896 flops), with their incrementers and
       read-back, the load, step, rate, transit and timeout registers (256 flops), and the
       AHB-Lite slave with its bridge
   * - ``u_core_reset``, ``u_hclk_reset``
     - 7 each
     - 0.0%
     - 2 each
     - the reset synchronizers
   * - ``cfe_top`` itself
     - 194
     - 0.4%
     - 65
     - the ``time_ns`` register to the partitions (64 flops) and their reset register
   * - Total
     - 50,895
     - 100%
     - 11,302
     - 47,705 logic cells and 11,270 flops in the flat run

The ingresses, the reorder unit, the registers and the merge take three quarters of the top. Their
fragment contexts, per-stream state, queue fronts, buffers and counters are held in flops, as the
plan places them, and the release lists in the queue SRAM.

Link rate and pool
~~~~~~~~~~~~~~~~~~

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
     - A register right above its partition takes the descriptor and cells. The ingress asks for
       a page when a descriptor waits or the next cell starts a page, holds no page while idle, and
       keeps a context for each open fragment (up to 9, the cell buffer's 8 plus one). A descriptor
       or cell waits for its grant only while the pool has a free page, so the ingress never lowers
       ``cell_ready`` for lack of pages.
   * - ``cfe_xbar``
     - A round-robin arbiter per bank gives a registered grant. A 2-entry skid buffer per port
       holds the cells that wait. The winner's cell goes into a write register beside the bank.
   * - ``cfe_pool``
     - Each bank is two ``fakeram_256x64``. A read and a write to one bank in one cycle give the
       read priority. The free bitmap and page link table are in flops.
   * - ``cfe_reorder``
     - A commit reads the stream's state and writes the slot's page, length and tv to the
       descriptor SRAM (``fakeram7_256x32``) at address {global stream, seq mod 4}. A release reads
       the head slot. A stream in the read or decide stage is not picked again, so each op sees the
       state that the stream's previous op left. Each release takes one of the merge's eight
       release slots. Steps that would release wait while two slots or fewer are free, so the
       other ports' reports go ahead of a burst of releases, and a release that finds no slot
       holds the decide stage. A port's next report waits while an op of one of its streams is in
       the read or decide stage and while one of its streams has a step due (a committed head, a
       hole at the head, or an empty head with a commit behind it once the age has run out). The
       records released behind a filled base, with the holes between them passed, therefore leave
       before the record of any later fragment of that port.
   * - ``cfe_merge``
     - The select is a one-cycle loop. A 6-bit order matrix holds the pairwise order of the four
       heads, and the next entry of each queue is compared with the other heads one cycle ahead,
       so the loop is only the select from the matrix and its update. A release waits in a
       buffer of eight while the merge reads its presentation time from the descriptor cell (a
       peek on the pool's read port, which goes ahead of the engine while five or more cells are
       reserved) and ``cfe_ptime_check`` sets its key. Each port's queue is a front of four
       entries in flops, backed by a list in the queue SRAM (``fakeram7_256x32``) kept by the
       record's first page, in a key row and a link row with the length and flags. A refill goes
       ahead of an append, and one list refills every second cycle. While a port whose list holds
       records has no settled head, the merge takes no head, and the output buffer covers the
       wait. Pool reads are issued only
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
shift, and any capture flop that loaded its D input would corrupt the chain's output. Hold from
these pins stays timed in the shift mode, against the budget's minimum input delay of 0 at the
pin, since the sign-off keeps the hold check of every clocked port. The partitions clock their
capture flops through the rx spines, about 140 ps after the pin at SS, so these paths need hold
delay at the top: five BUFx2 a pin in release 1.1 (361 in all), about two HB4xp67 a pin from
route-12 on (144). The flow repairs them in its shift stage only, and the later stages time the
functional mode alone, so the top marks the shift stage's hold cells dont_touch. In route-13 the
global route's setup repair removed one of the two on ``rx_data1[0]``, and 58 rx endpoints then
missed shift-mode hold by up to 2.9 ps at FF. With
``test_mode`` high the reset pins drive the register resets directly, so they are bounded by one
shift period and have no removal check.


Floorplan
---------

The outline is a rectangle fixed at RTL freeze. The floorplan script derived it from the scan
netlist of each synthesis, and the result of route-6 became the outline at RTL freeze:
59.40 x 99.90 um for the partition and 272.16 x 197.10 um for the top. The top's settings now give
its outline, and the script stops on any other die. The partition's settings still derive its
outline from its scan netlist, which has not changed since. The plan's first estimate,
at 0.16 um2 a cell, had been a partition core of about 60 x 100 um and a die of about
300 x 200 um.

The partition's width is set by its north edge, which holds 389 core-domain pins and 6 scan pins
at three M5 tracks apiece. That is 395 x 3 x 0.048 um = 56.9 um, rounded up to 57.24 um in steps of
10 sites. The south edge holds the 20 rx pins, centred, and behind them the 36 capture flops
(1.35 um each, 48.6 um in one row) with ``rx_clk`` entering at the middle of the row. The height is
the scan netlist's cell area, grown by 14% for clock tree, repair and hold buffers, over
0.58 x 57.24 um. In route-6 the scan netlist held 2,841.4 um2 of cells, which gives 97.57 um,
rounded up to 97.74 um in steps of two rows. With a margin of 1.08 um on each side the partition
is 59.40 x 99.90 um. Routed, its cells and taps fill 57.6% of the core (partition sign-off
run 10).

The top's width is the row of partitions with 10.8 um channels, 4 x 59.40 + 3 x 10.8 = 270.0 um
of core, or 272.16 um with the margins. Its height is the sum of these rows, in which the upper
band takes what the outline leaves.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Row, south to north
     - Height
     - Derivation
   * - Strip
     - 3.24 um
     - eight rows for the rx pins' buffers and their shift-mode hold delay, and the partitions'
       halo
   * - Partitions
     - 99.90 um
     - the partition's outline
   * - Ingress band
     - 16.20 um
     - the ingress registers above each partition and the crossbar's wires to the banks. The
       plan's count of about 560 wires asked for 31 um. 16.2 um routed without overflow in
       route-6 and route-7. In route-6 the incremental route after the timing repair overflowed a
       few gcells under the SRAM row by one track; with long nets broken at 90 um, route-7's
       incremental routes left none.
   * - SRAM row
     - 44.16 um
     - 42 um macros with 1.08 um halos. The five pairs and their register channels take
       236.9 um of the width.
   * - Upper band
     - 31.44 um
     - the rest of the top's cells. At freeze it was sized for route-6's scan netlist
       (7,593.5 um2) grown by 16% and taken at 55%, less what the register channels between the
       SRAM pairs hold, over the core width, which gave 31.36 um and 194.86 um of rows.
   * - Die
     - 197.10 um
     - 194.94 um of rows, a whole number of row pairs, and the margins

Routed, the top's own cells take 8,855.9 um2 (top sign-off run 8), about 39% of the 22,577 um2
of core outside the partitions and SRAMs.

In route-19's placement of commit 76090ff, whose queue lists are in an SRAM, the top's own cells
take 8,415.0 um2, 37.3% of the same 22,577 um2, with setup met at +1.2 ps on estimated wires. The
die keeps the frozen outline of 272.16 x 197.1 um. Its global route has no overflow, with core_clk
setup at +28.6 ps and hold at +10.0 ps at FF. Route-19 has no finished detailed route of the top
and no sign-off, so no routed area is known for it.

::

         north: out_*, core_rst_n, core_clk
       +--------------------------------------------------------+
  west | merge, output skid, read mux, gPTP time, reorder, regs | east
  AHB  |--------------------------------------------------------| test
       | [B0 pair]  [B1 pair]  [D ][Q ]  [B2 pair]  [B3 pair]   |
       |--------------------------------------------------------|
       | ingress 0   | ingress 1   | ingress 2   | ingress 3    |
       | [ u_port0 ]   [ u_port1 ]   [ u_port2 ]   [ u_port3 ]  |
       | strip                                                  |
       +--------------------------------------------------------+
         south: rx_*0 to rx_*3, each under its partition

Placement rules:

* The partitions sit in port order along the south edge, each directly behind its ingress pins.
  Channels between them are plain and at most 12 um wide. A strip of eight rows between the die's
  south edge and the partitions' halo holds the top's buffer for each ingress pin and the delay that
  hold in the shift mode needs there, right under the partition's own pin.
* Bank b sits above ``u_portb``. Its two SRAMs face each other, the west one mirrored (MY), with
  the bank's write and read registers in the channel between them and room for hold buffers on
  the SRAM inputs. Every signal pin of these macros is on one long edge, which is why they face.
* The reorder unit's descriptor SRAM and the merge's queue SRAM sit at the centre and face each
  other in the same way, with their registers between them and the rest of the reorder logic and
  the merge above.
* The top's pins are ``out_*``, ``core_clk`` and ``core_rst_n`` on the north edge, AHB-Lite on the
  west edge, the test pins on the east edge, and each port's rx pins centred under its partition.
  The partition's pins are on M5 on its north and south edges.

Wire estimates and repair limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repairs before detailed routing judge slew and delay on estimated wires, so the estimates are
set to what the router builds. The figures below come from the routed top of route-6, extracted
by the sign-off at SS, and the method is in runs/route-7.rst. For each layer, R and C are the
median over nets routed nine tenths on that layer, or a least-squares fit over every net where a
layer carries few such nets (M2, M7).

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Layer
     - R extracted (ohm/um)
     - R platform (ohm/um)
     - C extracted (fF/um)
     - C platform (fF/um)
   * - M2
     - 32.0
     - 46.2
     - 0.173
     - 0.185
   * - M3
     - 32.4
     - 36.3
     - 0.156
     - 0.154
   * - M4
     - 19.8
     - 20.3
     - 0.195
     - 0.189
   * - M5
     - 19.4
     - 19.3
     - 0.178
     - 0.172
   * - M6
     - 12.4
     - 11.9
     - 0.195
     - 0.176
   * - M7
     - 10.9
     - 12.5
     - 0.178
     - 0.147

Global-route estimates use these per layer. Placement estimates know only a net's Steiner tree,
which for nets of up to five pins is its bounding box. Nets of 60 um and more were routed 1.07 to
1.30 times their bounding box at the median and up to 1.6 times at the 90th percentile, and
their extraction per micron of bounding box is 24.7 ohm and 0.241 fF at the median, against the
platform's single 32.3 ohm and 0.173 fF. Placement estimates take the median figures.

A repair holds slew to a target below the libraries' 320 ps, 260 ps in the partition and 220 ps
at the top, on estimated wires. A long net can still exceed the limit once routed, because its
detour and layer are unknown before routing. The wire's own share of the slew at the far end of a
distributed RC line is about 2.2 x rcL^2/2. With the 90th percentile of rc per micron of bounding
box on nets of 60 um and more, 0.0106 ps/um^2, and the 100 ps between the top's target and the
limit, L = sqrt(100 / (1.1 x 0.0106)) = 93 um. Every repair therefore breaks nets longer than
90 um (``repair_design -max_wire_length 90``), at both levels and in each stage that repairs
(placement, clock tree, global route).

A net of many loads routes slower than its global-route estimate, because the detailed router
joins its pins in chains rather than in the estimate's Steiner tree. On route-9's top, nets of 20
to 31 loads came out 8.5 ps slower, of 32 to 64 loads 12.8 ps and one of 81 loads 26.6 ps, and
the worst setup paths lost a median 21 ps between global and detailed route. The top's repairs
split nets of over 64 loads up to the tree stage, and its global route's repairs over 32.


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
pins hang on the register tree, not on a tree of their own, and are clocked ahead of the registers
(see below). The branch to each partition pin is set so that the partition's flops arrive within
100 ps of the top's. The 595 ps limit is the
figure the chip's clock balancing assumes for its neighbours, and the skew target keeps the real
figure well below it. ``hclk`` serves only ``cfe_regs``.

SRAM clock advance
~~~~~~~~~~~~~~~~~~

Each SRAM clock pin is aimed 30 ps at SS ahead of the mean arrival of the top's registers. The
abstract SRAM view gives a setup and a hold time of 50 ps and a clock-to-output of 218 ps at every
corner, and the SRAM derate of 1.10 applies on top. The write registers (``ce_q``, ``we_q``,
``addr_q`` and ``wdata_q``) sit beside their SRAM, so their paths are short. An advance helps
hold at the SRAM inputs by its whole amount and costs setup there by the same amount. The read
path gains it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Effect of an advance X at SS (about 0.68 X at FF)
   * - hold at an SRAM input, FF
     - clock-to-output and wire of about 20 ps against 50 ps of hold, 10 ps of uncertainty and the
       flow's 10 ps margin. Each write register arrived 18 to 29 ps before its SRAM in release 1.1,
       which also counts against hold. The shortfall of about 50 to 80 ps shrinks by 0.68 X.
   * - setup at an SRAM input, SS
     - at least 536 ps of slack in release 1.1, so X costs nothing that matters
   * - read path to the bank's ``rdata`` register, SS
     - at least 327 ps of slack, and X is added to it. Hold at ``rdata`` is covered by the SRAM's
       clock-to-output of 196 ps or more at FF.
   * - skew within the top, SS and FF, limit 80 ps
     - the earliest SRAM pin against the latest top register. In release 1.1 the latest top
       register was 36.6 ps after the mean at SS (345.0 against 308.4 ps, flat), and the SRAM
       pins land within 6 ps of their target once finely balanced, so X is at most
       80 - 36.6 - 6 = 37.4 ps. FF allows about 38 ps at SS too, since the top's skew there was
       64.1 ps against 57.3 ps at SS.
   * - skew across the hierarchy, limit 100 ps
     - the latest partition register (354.8 ps) against the earliest SRAM pin. With the top's
       register mean M, X is at most M - 254.8 ps: about 50 ps at release 1.1's 308.4 ps, and
       34 ps at route-19's 288.9 ps
   * - insertion, limit 350 ps
     - an earlier SRAM pin only lowers it

At release 1.1's mean the skew within the top binds, and X = 30 ps left about 7 ps for the tree's
own spread to move between builds. Route-19's tree balances its root to the median of its groups,
which takes the mean to 288.9 ps, and the skew across the hierarchy then binds. X is 20 ps, which
leaves about 14 ps below that limit and puts the SRAM pins at 272.4 to 286.4 ps at SS (tree
stage, placement estimates). A trial of the tree stage on release 1.1's placement at X = 40 ps put the SRAM
pins 261.2 to 280.4 ps at SS against a latest register of 343.9 ps (82.7 ps apart, over the
limit), and cut the tree stage's hold buffers from 2,474 to 1,210.

Balancing pads and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree brings its groups together with buffer pads: the registers behind each clock gate,
the early leaves, and each SRAM and partition pin. A pad switches whenever the net ahead of it
does, so its place decides its power. In route-11's layout the 453 pads ahead of gates took
1.362 mW at TT in the workload, the 396 ahead of leaves and macro pins 1.015 mW, and the 103
behind gates 0.015 mW (``make power-breakdown`` on its partial sign-off, an estimate).

- A gate's next pad goes behind the gate, between its output and its registers' tree, while the
  gate's enable keeps 70 ps of setup slack at SS: the 30 ps setup margin and about 40 ps for the
  pad, since the pad no longer delays the gate's own clock pin. Otherwise it goes ahead of the
  gate, as before.
- The leaves below the hub are lifted to within 12 ps of the top's register mean at SS. The lift
  was 6 ps when the earliest leaf set the skew across the hierarchy. The SRAM pins now stand
  20 ps before the mean, so they, not the leaves, set both skew figures.

Hold repair at the top may take the kit's delay cells HB1xp67 to HB4xp67, which the platform
bars from every other repair. It takes HB4xp67, 28.6 ps at FF for 0.102 um2, 2.6 times the delay
of a BUFx2 for 1.4 times its area, so a path needs fewer cells.

Clock slew and the rx spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold side of the capture budget limits the ``rx_clk`` spine. A late clock must stay within
240 ps - t_hold of the data delay, so the spine is kept short rather than the data delayed.

No constraint file of either level limits slew on clock paths. None of the SDC files in
``constraints/`` sets ``set_max_transition``, with ``-clock_path`` or without it. Clock slew is
judged by the sign-off's clock check instead, which holds the slew at every register's clock pin
to 60 ps at the typical corner, its limit for ASAP7. Neither level's limits change that bar. In
route-6 it read 30.0 ps in the partition (sign-off run 10) and 36.9 ps at the top (sign-off
runs 7 and 8). Separately, the sign-off's electrical check holds every pin to the libraries' own
slew limit of 320 ps.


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
interface*, not from the RTL. ``cfe_port`` is tested where it stands, as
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
       over-long frames. One stream ID in every pair of port 0's entries, each pair matched by a frame.
   * - ``+test=model``
     - Replays the frames that the reference model generated (``tb/vectors``) and checks every
       record and port counter against the model's expected results.
   * - ``+test=out_ready``
     - Random ``out_ready`` with single-cycle lows and a low in the first valid cycle of a record.
       It opens with 16 trials of releases during refills. With ``out_ready`` low, port 0 sends 12
       fragments of one stream, which fill its queue front and leave eight records in its list in
       the queue SRAM. Port 1 starts six short fragments 0.4 us later, and ``out_ready`` rises 40 to 80 ns
       after that, so port 1's records are released while port 0's front refills. Every record
       must leave exactly once, each stream in sequence with lost 0. Then 64 one-page fragments of
       192 to 240 bytes on the two ports must all be released with ``POOL_DROP`` at 0, which needs
       every page freed. Next, with ``out_ready`` held low on port 0, come four draws of 24
       fragments of one stream, after which ``RECORDS``, ``GOOD``, ``OVERFLOW`` and ``POOL_DROP``
       must read 24, 24, 0 and 0 and all 24 records must leave in order with lost 0, then eight
       trials of four streams in random order, whose records must leave in the order their
       fragments closed. Last come six backlogs of 40 to 60 fragments of 0 to 15 bytes, sent with
       ``out_ready`` low and counted in ``RECORDS`` before it rises: two of one stream on port 0, two
       spread over three streams on each port, and two of at most 50 on port 0 while ports 1 to 3
       run at line rate through the drain, starting 100 to 200 ns before ``out_ready`` rises. A word
       must leave in every cycle from the rise of ``out_ready`` until the last waiting record is
       out, and each port's records must leave once, in the order they were sent. The run ends with two
       parts that each start from all resets. In the first, port 0 holds 52 records of one stream with
       ``out_ready`` low while a stream on each of ports 0 and 1 waits behind its missing base, and
       ``out_ready`` rises 20 ns before to 75 ns after those bases close, in 20 trials. The records
       committed behind port 1's base must leave before the next fragment of its other stream. In the
       second, port 0's 46 records, keyed 0.5 ms before those of ports 1 to 3, must all leave first while
       port 0's queue list refills its front, in 12 trials with ``out_ready`` rising 40 ns before to 48 ns
       after a base closes. In both parts each port's records must leave once and in release order, no
       record may leave while a head keyed at least 10 us earlier waits in another port's queue, a word
       must leave in every cycle while records wait, and ``POOL_DROP`` must stay at 0.
   * - ``+test=pool_full``
     - ``out_ready`` low for 5 us on all four ports, a descriptor at a full pool, two 9,018-byte
       frames, and 20 us of data without terminate under a watchdog. Records and drop counts are
       checked, and the pool must take 64 pages of traffic again when idle, with exact drop
       counts. Before that, port 0 sends a fragment of exactly 8 cells and a 100-byte fragment
       behind port 1's jump with the output stopped, and both must close good. Ten 1,408-byte
       fragments behind missing bases (60 of the 64 pages) must then be taken with no drop while
       the other ingresses are idle.
   * - ``+test=reorder_gap``
     - Gaps, holes, duplicates, stale numbers, a lost fragment followed by later ones, timeouts and
       a restarted talker. In two rounds, 16 streams (entries 2 to 5 of every port) each miss the
       number at their base and hold one to three later fragments while all four links run at line
       rate with other streams in sequence. ``REORDER_TIMEOUT`` is then lowered from its reset value
       to 2, below every age, so that all 16 streams time out together. Every record must leave in
       sequence with the right lost count, ``LOST`` and ``TIMEOUT`` must rise by exactly 4 on each
       port, and no fragment of the running streams may be dropped (``POOL_DROP`` and ``OVERFLOW``
       stay at 0).
   * - ``+test=merge_wrap``
     - The keys 0x1000_0000, 0x6000_0000 and 0xB000_0000 under a watchdog, random keys across the
       wrap, late and early records, and tv = 0 records inheriting and clamping their keys.
       ``RECORDS`` must count three records that wait behind another port's record, and a tv = 0
       record after time loads of 2.2, 3.0 and 4.0 s must be keyed now and leave before a record
       keyed now + 1 ms.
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

A fragment that the pool may drop leaves no mark at the output when it is dropped, so the bench
gives up its record only when two conditions hold: at least 1 us has passed since the last byte of
every fragment that it still expects was captured, and ``out_valid`` has then stayed low for about
200 ns. A quiet output alone is not enough, because short fragments at line rate can leave the
output idle while later ones are still on their way through the top. The bench therefore needs
every record to enter its release queue within 1 us of its fragment's last byte, unless the reorder
unit holds it for an earlier number. A record that waits for a reorder timeout is not covered by
this rule.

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
