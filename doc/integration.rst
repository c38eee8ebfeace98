Alyara-CFE integration notes
============================

You receive Alyara-CFE as one hardened block, ``cfe_top``, of 272.16 x 197.10 um. It contains four
copies of the hardened partition ``cfe_port`` along its south edge and ten SRAM macros of the ASAP7
kit (8 ``fakeram_256x64`` and 2 ``fakeram7_256x32``). You place it as a black box. Its signals
route on M1 to M7, and M8 and M9 carry only its power mesh, so your signals cannot cross the block
below M8 and must keep clear of its mesh on M8 and M9. The ports and registers are specified in
*Alyara-CFE interface*, and the floorplan and budgets in *Alyara-CFE specification*.

The figures below come from route-6, namely partition sign-off run 10, on the layout built with
the scripts of commit 953189c (which those of 575b131 reproduce), and top sign-off run 8, on the
layout built with the scripts of commit 575b131. Run 8 repeated the figures of run 7 on the same
layout, and the project's own checks read run 7's extraction. Each table names the run of each
figure.


Hand-off views
--------------

``make handoff`` builds the hand-off views of both levels, whose files and generators are listed
here.


Pins
----

Every signal pin of ``cfe_top`` is 0.024 um wide and 0.192 um deep, on the layer and edge below. x
and y are the pin centres in um from the die's lower left corner. Along each edge the pins lie
0.192 um apart (four tracks), except the rx pins, which lie 1.392 um apart directly under their
partition's own pins.

.. list-table::
   :header-rows: 1
   :widths: 10 8 50 32

   * - Edge
     - Layer
     - Pins, in order
     - Place (top sign-off run 8)
   * - North
     - M5
     - ``out_ready``, ``out_valid``, ``out_last``, ``out_data[0]`` to ``out_data[63]``,
       ``core_rst_n``, ``core_clk`` (west to east)
     - x = 129.564 to 142.620, ``core_clk`` at 142.620
   * - South
     - M5
     - for each port N, in port order: ``rx_rst_nN``, ``rx_dataN[0]`` to ``[7]``,
       ``rx_ctrlN[0]``, ``rx_clkN``, ``rx_ctrlN[1]``, ``rx_dataN[8]`` to ``[15]`` (west to east)
     - port 0 at x = 17.580 to 44.028, port 1 at 87.756 to 114.204, port 2 at 157.980 to 184.428,
       port 3 at 228.156 to 254.604. ``rx_clkN`` at 31.500, 101.676, 171.900 and 242.076.
   * - West
     - M4
     - ``hclk``, ``hresetn``, ``hsel``, ``hwrite``, ``htrans[1:0]``, ``hsize[2:0]``,
       ``haddr[11:0]``, ``hwdata[31:0]``, ``hready``, ``hreadyout``, ``hresp``, ``hrdata[31:0]``,
       ``irq`` (south to north, low bits first)
     - y = 142.236 to 159.132
   * - East
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[9]``, ``scan_out[0]`` to ``[9]`` (south
       to north)
     - y = 148.668 to 152.700
   * - M9 straps
     - M9
     - ``VDD`` and ``VSS``, 25 straps each, 1.6 um wide and 10.8 um apart, from y = 1.071 to
       196.029
     - ``VDD`` centred at x = 6.08 + 10.8 k, ``VSS`` 2 um west of each

Each input drives one buffer next to its pin, and each output comes from one. The ingress buffers
sit in a strip of rows between the south edge and the partitions, right under the partition's
own pins. Route each port's 18 data and control inputs and its clock as a matched group, because
the capture window at the pins is only 500 ps wide (see "Port budgets").


Clocks
------

Every clock is asynchronous to every other. Every clock must run while its domain's reset is
asserted, because the flops that have a reset reset synchronously. In shift mode every clock
runs at 10 ns.

The insertion delays below run from the block's clock pin to the sinks, as late arrivals with
extracted parasitics and 5% OCV. Your clock balancing needs the ``core_clk`` figures. The
specification's limits are 350 ps to the top's flops and SRAMs and 595 ps to the partitions' flops,
and the skew limits are 80 ps within the top and 100 ps across the hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 24 10 16 16 34

   * - Clock and sinks
     - Sinks
     - SS (ps)
     - FF (ps)
     - Run
   * - ``core_clk`` (941 ps), the top's flops
     - 11,519
     - 266.0 to 320.0
     - 178.9 to 222.7
     - clock-insertion check on top run 7 and partition run 10
   * - ``core_clk``, the SRAM clock pins
     - 10
     - 280.9 to 302.9
     - 183.3 to 196.9
     - same
   * - ``core_clk``, the flops of ``u_port0``
     - 3,322
     - 318.7 to 356.9
     - 229.1 to 258.4
     - same
   * - ``core_clk``, the flops of ``u_port1``
     - 3,322
     - 306.3 to 344.5
     - 213.3 to 242.6
     - same
   * - ``core_clk``, the flops of ``u_port2``
     - 3,322
     - 332.4 to 370.6
     - 228.5 to 257.7
     - same
   * - ``core_clk``, the flops of ``u_port3``
     - 3,322
     - 305.4 to 343.7
     - 217.4 to 246.6
     - same
   * - ``core_clk`` skew, top and SRAMs
     - 11,529
     - 54.1
     - 43.8
     - same
   * - ``core_clk`` skew across the hierarchy
     - 24,817
     - 104.6 (over the 100 ps limit, open)
     - 79.5
     - same
   * - ``core_clk``, mean at the top's registers
     -
     - 272.1
     - 187.8
     - top sign-off run 8
   * - ``rx_clk0`` to ``rx_clk3`` (3.2 ns), the latest capture flop
     - 36 each
     - 80.0 to 80.1
     - 50.0 to 50.1
     - capture-skew check on top run 7 and partition run 10
   * - ``rx_clk0`` to ``rx_clk3``, the latest of all rx flops
     - 693 each
     - 163.7 to 163.8
     - 118.4
     - same
   * - ``hclk`` (2.5 ns), mean at its registers
     - 102
     -  81.0
     -  54.2
     - top sign-off run 8

``core_clk`` enters at the north edge near the centre and ``hclk`` at the west edge. Each
``rx_clkN`` enters under its partition, in the middle of its port's group. No project check
measures the range of ``hclk`` insertion, only the sign-off's mean.


Port budgets
------------

The block was closed to the budgets below (``constraints/cfe_top.func.sdc`` and
``constraints/cfe_top.shift.sdc``). The rx budgets count from the edges of ``rx_clkN`` at its pin.
The ``core_clk`` and ``hclk`` budgets count from the clock's mean arrival at the block's registers
(see "Clocks"), not from the pin. Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output
loaded with 4 fF. Setup uncertainty is 28 ps on ``core_clk``, 64 ps on the rx clocks and 75 ps on
``hclk``, and hold uncertainty is 10 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 34 18 16 16

   * - Interface
     - Ports
     - Clock
     - Input delay, max and min
     - Output delay, max and min
   * - Ingress
     - ``rx_dataN``, ``rx_ctrlN``
     - ``rx_clkN``, rising and falling edge, at the pin
     - 1.35 and 0.25 ns
     -
   * - Merged output
     - ``out_ready`` in, ``out_valid``, ``out_data`` and ``out_last`` out
     - ``core_clk``
     - 0.38 and 0 ns
     - 0.425 and 0 ns
   * - AHB-Lite
     - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hwdata`` and ``hready`` in,
       ``hreadyout``, ``hresp``, ``hrdata`` and ``irq`` out
     - ``hclk``
     - 1.35 and 0 ns
     - 1.25 and 0 ns
   * - Scan, functional mode
     - ``scan_in`` and ``scan_out`` [0], [2], [4] and [6]
     - ``rx_clkN``
     - 1.35 and 0 ns
     - 1.35 and 0 ns
   * - Scan, functional mode
     - ``scan_in`` and ``scan_out`` [1], [3], [5], [7] and [8]
     - ``core_clk``
     - 0.45 and 0 ns
     - 0.45 and 0 ns
   * - Scan, functional mode
     - ``scan_in[9]`` and ``scan_out[9]``
     - ``hclk``
     - 1.35 and 0 ns
     - 1.25 and 0 ns
   * - Every port, shift mode
     - all
     - the port's own clock, 10 ns
     - 5.0 and 0 ns
     - 5.0 and 0 ns

The ingress budget is the centre-aligned window of the specification, with data valid from 250 ps
before to 250 ps after each edge at the pins. The resets are asynchronous. Each is bounded by one
period of its domain (941 ps, 2.5 ns and 3.2 ns) to its synchronizer and has no hold check.


Capture skew per port
---------------------

``make capture-report`` builds the per-port capture-skew report of both levels at SS and FF, which
goes here.


Resets
------

``rx_rst_n0`` to ``rx_rst_n3``, ``core_rst_n`` and ``hresetn`` are active low. You may assert each
one asynchronously, alone or together with the others, and the block releases each synchronously
inside, so no release timing is required at the pins. Hold ``test_mode`` at 0 in functional mode,
because with ``test_mode`` at 1 every internal reset follows its pin directly. How the minimum
lengths follow from the clocks and handshakes, and the windows around each release, are specified
in *Alyara-CFE interface*, section "Resets".

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Reset
     - Minimum
     - Alone, it clears
     - The rest of the block
   * - ``rx_rst_nN``
     - 32 ns
     - port N's capture, decode and FIFO write side, and empties its FIFO
     - closes port N's open fragment with ``FRAME_ERROR`` and counts it in ``ABORTED``, so its
       pages return. The other ports, the core domain and the registers go on.
   * - ``core_rst_n``
     - 32 ns
     - the core domain of both levels, with its stream tables, counters, buffers, pool, reorder
       state, queues, merge, gPTP time and every register
     - Every rx side drops its frame, and the records in the pool are lost. AHB accesses get
       ERROR until it ends.
   * - ``hresetn``
     - 32 ns
     - the AHB-Lite slave, the ``hclk`` side of the register bridge and the ``irq`` flop
     - The core registers keep their values, and a write in flight completes intact or not at
       all. ``irq`` is 0 during the reset.


Scan
----

Shift with ``scan_en`` and ``test_mode`` at 1, every clock at 10 ns, and the reset pins high.
``scan_in`` may change 5 ns after the rising edge. Each chain stays in one clock domain, so no
chain needs a lockup latch, and the twelve reset synchronizer flops are left out of every chain.
Each rx chain begins with a scan-only rising-edge flop, which takes the same bit as the first
falling-edge flop, so an rx chain of n flops is n - 1 shift cycles long. Each flop passes its
inverted output to the next, so a chain with an odd number of flops inverts the pattern. The
chains hold 27,669 flops, and the longest takes 11,517 shift cycles (115.2 us at 100 MHz).

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 10 10 12 18

   * - Chain
     - ``scan_in``, ``scan_out``
     - Clock
     - Flops
     - Falling edge
     - Shift cycles
     - Inverted at ``scan_out``
   * - 0, 2, 4, 6 (port p)
     - [2p]
     - ``rx_clkp``
     - 691
     - 18
     - 690
     - yes
   * - 1, 3, 5, 7 (port p)
     - [2p + 1]
     - ``core_clk``
     - 3,322
     - 0
     - 3,322
     - no
   * - 8
     - [8]
     - ``core_clk``
     - 11,517
     - 0
     - 11,517
     - yes
   * - 9
     - [9]
     - ``hclk``
     - 100
     - 0
     - 100
     - no

The chain figures come from the scan shift simulation through every chain on partition run 10 and
top run 7, which passed. In shift mode hold is met at FF with +3.9 ps on ``core_clk``, +9.0 ps on
the rx clocks and +9.2 ps on ``hclk`` (flat timing on the same runs).


Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V nominal (0.63 V at SS and
0.77 V at FF). Its pins are the M9 straps listed under "Pins". The sign-off feeds the static drop
analysis at those straps as ideal supplies.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Layer
     - Grid
   * - both
     - M1, M2
     - rails along every row, 0.018 um wide
   * - ``cfe_port``
     - M5
     - straps 0.12 um wide at a 2.88 um pitch, which are the partition's supply pins
   * - ``cfe_top``
     - M5
     - straps 0.12 um wide at a 2.7 um pitch, and straps at a 2.88 um pitch over each SRAM that
       join its M4 rails
   * - ``cfe_top``
     - M6
     - straps 0.288 um wide at a 5.4 um pitch, which land on the partitions' M5 straps
   * - ``cfe_top``
     - M7
     - straps 0.544 um wide at a 10.8 um pitch
   * - ``cfe_top``
     - M8, M9
     - mesh of straps 1.6 um wide at a 10.8 um pitch, M9 being the block's supply pins

The specification's static drop limit of 2% per rail is shared between the levels, because their
drops add. ``cfe_port`` gets 0.5% and the top 1.5%, measured from the M9 straps. Your chip
grid must deliver the supply to those straps with its own drop on top of the block's 2%.

.. list-table::
   :header-rows: 1
   :widths: 14 14 44 28

   * - Level
     - Share
     - Static drop, workload run
     - Run
   * - ``cfe_port``
     - 0.5% (3.5 mV)
     - 0.17% (1.2 mV)
     - partition sign-off run 10
   * - ``cfe_top``
     - 1.5% (10.5 mV)
     - ``VSS`` 1.91% (13.4 mV) at ``clock_branch_u_port0``, over its share (open), and ``VDD``
       0.80% (5.6 mV). Estimate.
     - top sign-off run 8

Until the top's ``VSS`` drop is closed, the top's 1.91% and the partition's worst 0.17% can add to
2.08%, over the 2% per rail.

The power below is that of the bench's workload run (all four ports at line rate) at TT in
functional mode, from activity without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Part
     - Power
     - Run
   * - ``cfe_port``, each
     - 3.90 mW, 1.62 mW of it in the clock network
     - partition sign-off run 10
   * - ``cfe_top`` in all (estimate)
     - 87.1 mW
     - top sign-off run 8
   * - the top's own cells
     - 18.6 mW (clock 9.5, sequential 7.1, combinational 2.0)
     - same
   * - the four partitions
     - 15.6 mW
     - same
   * - the ten SRAMs (estimate)
     - 52.9 mW
     - same

The specification takes each ``fakeram_256x64`` at 2.5 mW and each ``fakeram7_256x32`` at 1.5 mW
(23.0 mW for the ten) as their whole power. In run 8 the SRAMs' Liberty views still had their power
groups, so the sign-off counted the kit's 29.9 mW (about 3.0 mW a macro) and the specification's
23.0 mW together. With the specification's figures alone the block would draw about 57.2 mW, and
the top's static drop would be lower near the SRAMs.


Estimates
---------

The kit's SRAM models are abstract and typical only, so every figure that rests on them is an
estimate. These are the timing of paths into and out of the SRAMs (timed with 10% derate at every
corner), their clock-pin insertion, the block's power and the top's static drop. DRC and LVS take
the SRAMs as black boxes with their LEF pins. Treat these figures as estimates until you replace
the macros.


What was checked and what was not
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Check
     - Result
     - Run
   * - Setup and hold at SS, TT and FF, both modes, extracted, 5% OCV
     - partition +59.6 ps and +2.8 ps, top +34.4 ps and +7.6 ps
     - sign-off runs 10 and 8
   * - Flat timing of both levels together
     - setup +34.4 ps at SS and hold +2.8 ps at FF, and in shift mode hold +3.9 ps at FF
     - project check on runs 10 and 7
   * - Clock insertion and skew
     - every limit met but the skew across the hierarchy at SS (104.6 ps, open)
     - same
   * - Capture skew
     - 1.4 to 2.7 ps against 40 ps at SS and FF
     - same
   * - Clock-pin slew at TT
     - 30.0 ps and 36.9 ps against 60 ps
     - sign-off runs 10 and 8
   * - Slew and capacitance
     - met in the partition. At the top 19 pins are over the slew limit at SS, up to 0.570 ns
       against 0.32 ns (open).
     - same
   * - Static IR drop
     - met in the partition. At the top ``VSS`` reads 1.91% against 1.5% (open, estimate).
     - same
   * - DRC
     - 0 router violations. The deck ran on 36 of the partition's 60 windows and 112 of the top's
       560, and found nothing beyond the rules that stock blocks also break.
     - same
   * - LVS
     - the GDS's metal and vias traced to the cells' pins, clean. The kit has no LVS deck, so no
       device was extracted, and the top traced the partitions only to their pins.
     - same
   * - Equivalence with the synthesized netlist
     - proved, with ``scan_en`` and ``test_mode`` at 0
     - same
   * - Clock-domain crossings
     - structure clean. The top's crossing of each rx reset into its partition is listed, not
       verified, and the partition's own run verifies the synchronizer behind it.
     - same
   * - Bench on RTL and gate level, coverage, mutants
     - every run passes, with 99.5% and 99.3% of lines covered and 93.3% and 90% of mutants caught
     - same
   * - Scan shift through every chain, four-state reset simulation
     - pass. The scan shift runs two-state, so an unknown at ``scan_out`` is not seen.
     - project checks on runs 10 and 7

Not checked: antenna rules (the kit has none), dynamic drop, electromigration, crosstalk, timing of
a scan capture mode (none is defined), DRC outside the windows that the deck ran on, the range of
``hclk`` insertion, and the hand-off views in your own tools.
