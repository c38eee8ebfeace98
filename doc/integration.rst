Alyara-CFE integration notes
============================

Alyara-CFE is delivered as one hardened block, ``cfe_top``, which contains four copies of the
hardened partition ``cfe_port`` and ten SRAM macros of the ASAP7 kit (8 ``fakeram_256x64`` and
2 ``fakeram7_256x32``). You place ``cfe_top`` as a black box with the views below. The ports and
registers are specified in *Alyara-CFE interface*, and the floorplan and budgets in *Alyara-CFE
specification*.


Hand-off views
--------------

``make handoff`` builds every level from the checkout and collects its views in
``build/handoff/LEVEL/``, where LEVEL is ``cfe_top`` or ``cfe_port``. The chip needs only the
``cfe_top`` views. The ``cfe_port`` views are the ones that the top was built with, for a flat
analysis of your own.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - File
     - Notes
   * - Layout
     - ``LEVEL.gds``
     - The ``cfe_top`` GDS holds the partitions. The SRAM layouts are the kit's and are merged
       from it.
   * - Abstract
     - ``LEVEL.lef``
     - pins, supply pins, and obstructions up to the level's top routing layer
   * - Timing models
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - one per corner, each written in a session with only that corner loaded
   * - Netlist
     - ``LEVEL.v``
     - the final netlist with scan chains and the partitions as instances
   * - Parasitics
     - ``LEVEL.spef``
     - The kit has one set of extraction rules, so one SPEF serves every corner.
   * - Constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - one per mode, copied from ``constraints/``

The figures that rest on the SRAMs are estimates, because the kit's macro models are abstract.
Their timing views are typical only and are timed with 10% derate, and their power is the
specification's 2.5 mW per ``fakeram_256x64`` and 1.5 mW per ``fakeram7_256x32``. Treat the
block's SRAM timing, power and drop figures as estimates until you replace the macros.


Clocks at the block pins
------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Clock
     - Period
     - Requirement at the pins
   * - ``core_clk``
     - 941 ps
     - Enters at the north centre. The block's insertion delay is at most 350 ps to its own flops
       and SRAMs and 595 ps to partition flops, which is the figure to balance against.
   * - ``rx_clk0`` to ``rx_clk3``
     - 3.2 ns
     - Forwarded with its data from the PHY die. Data must be valid from 250 ps before to 250 ps
       after each edge at the block pins, so route each port's 18 inputs and its clock as a
       matched group.
   * - ``hclk``
     - 2.5 ns
     - from the fabric, asynchronous to ``core_clk``

Every clock is asynchronous to every other, and every clock must run while its domain's reset is
asserted, because the flops that have a reset reset synchronously. In shift mode every clock runs at
10 ns. Inputs other than the rx group are timed from the mean clock arrival at the block's
registers. ``out_ready`` may arrive up to 380 ps after the clock edge and ``out_*`` are valid 425 ps
before the next. The AHB-Lite inputs may arrive 1.35 ns after the edge and its outputs are valid
1.25 ns before the next.


Resets at the block pins
------------------------

``rx_rst_n0`` to ``rx_rst_n3``, ``core_rst_n`` and ``hresetn`` are active low. You may assert each
one asynchronously, alone or together with the others. The block releases each one synchronously
inside, so no release timing is required at the pins. Each must stay low for at least 32 ns. What
each reset does alone is given in *Alyara-CFE interface*, section "Resets". Hold ``test_mode``
at 0 in functional mode, since with ``test_mode`` at 1 every internal reset follows its pin
directly.


Pins and layers
---------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Layer
   * - North
     - ``core_clk``, ``core_rst_n``, ``out_valid``, ``out_data[63:0]``, ``out_last``, ``out_ready``
     - M5
   * - South
     - ``rx_clkN``, ``rx_rst_nN``, ``rx_dataN[15:0]``, ``rx_ctrlN[1:0]``, each port's group centred
       under its partition in port order from west to east
     - M5
   * - West
     - the AHB-Lite port and ``irq``
     - M4
   * - East
     - ``scan_en``, ``test_mode``, ``scan_in[9:0]``, ``scan_out[9:0]``
     - M4

Signals route up to M7 in the top and up to M5 in the partitions, and M8 and M9 carry only the
block's power mesh. Chip signals therefore cannot cross the block on M1 to M7, and on M8 and M9
they must keep clear of its mesh.


Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.7 V nominal (0.63 V at SS and
0.77 V at FF). Its M8 and M9 mesh is the block's supply pins, and it is fed from the bump grid on
M9. The partitions' M5 straps are their supply pins, and the top's M6 straps land on them.

The static drop limit of 2% per rail is split as 0.5% inside ``cfe_port`` and 1.5% in the top,
measured from the M9 feed points. Your chip grid must deliver the supply to those points with its
own share of drop on top of the block's 2%.


Scan
----

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Chain
     - Clock
     - Contents
   * - 2p
     - ``rx_clkp``
     - port p's rx flops, beginning with one scan-only rising-edge flop, then the falling-edge
       flops, then the rising-edge flops
   * - 2p + 1
     - ``core_clk``
     - port p's core flops
   * - 8
     - ``core_clk``
     - the top's core flops
   * - 9
     - ``hclk``
     - the top's ``hclk`` flops

Each chain stays in one clock domain, so no chain needs a lockup latch. Shift with ``scan_en`` and
``test_mode`` at 1, every clock at 10 ns, and the reset pins high. ``scan_in`` may change 5 ns after
the rising edge. Each flop passes its inverted output to the next, so a pattern is inverted once per
flop along the chain. The scan-only head of each rx chain holds no functional state. The first
falling-edge flop takes the head's new bit half a cycle after the head, so an rx chain of n flops
is n - 1 shift cycles long. The reset synchronizers have asynchronous clears and are left out of
every chain.
