Alyara-CFE integration notes
============================

You receive Alyara-CFE as one hardened block, ``cfe_top``, of 272.16 x 197.10 um. It contains four
copies of the hardened partition ``cfe_port`` along its south edge and ten SRAM macros of the ASAP7
kit (8 ``fakeram_256x64`` and 2 ``fakeram7_256x32``). You place it as a black box. Its signals
route on M1 to M7, and M8 and M9 carry only its power mesh, so your signals cannot cross the block
below M8 and must keep clear of its mesh on M8 and M9. The ports and registers are specified in
*Alyara-CFE interface*, and the floorplan and budgets in *Alyara-CFE specification*.

The figures below come from route-9, one ``make signoff`` on commit a9e49d4. It kept route-8's
partition layout, wrote the partition's timing views again and signed it off in partition sign-off
run 16. It built the top again from its floorplan and signed it off in top sign-off run 14. The
project's own checks are those of ``make checks`` in the same ``make signoff``. Each table names the
run of each figure. These are the layouts of release 1.1 (commit 762492c), whose clean run, one
``make signoff`` from an empty build directory on that commit, gave the same figures at both levels with
SIGNOFF PASS (``runs/release-1.1.rst``).

The RTL after release 1.1 has no signed-off layout yet. Its layout keeps the top's outline of
272.16 x 197.1 um, with the same partitions, SRAM masters and pins. The two ``fakeram7_256x32`` at
the centre are now the reorder unit's descriptor SRAM (``u_reorder.u_desc_sram``) and the merge's
queue SRAM (``u_merge.u_queue_sram``). The figures below are release 1.1's until its layout is
signed off.

Partition sign-off run 16 gave SIGNOFF PASS with route-8's figures. Top sign-off run 14 ended FAIL
on its record check alone, which held it against the figures recorded for route-8. Its setup slack
of +27.8 ps lies more than 18.8 ps from route-8's +5.3 ps, and it excepts 7,600 endpoints against
7,592. Every check of the layout passed. Top sign-off run 15 (``--record``) on the same layout then
gave SIGNOFF PASS with the same figures. How route-9 was reached is in ``runs/route-9.rst``.


Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff/LEVEL/`` (LEVEL is ``cfe_top`` or
``cfe_port``) and checks them. It depends on the flow's own targets, so it runs a flow stage only where a view
is out of date. You need only the ``cfe_top`` views. The ``cfe_port`` views are those of the layout that the
top was built with, for a flat analysis of your own.

Read each corner's two timing views as the minimum and maximum library of that corner (``read_liberty -min``
with the early view and ``read_liberty -max`` with the late view in OpenSTA), under your own derates of 0.95
early and 1.05 late and no factor of ours.

.. list-table::
   :header-rows: 1
   :widths: 16 28 30 26

   * - View
     - File
     - Made by
     - Notes
   * - Layout
     - ``LEVEL.gds``
     - ``flow/finish.tcl`` (``make LEVEL-final``)
     - The ``cfe_top`` GDS holds the partitions. The SRAM layouts are the kit's.
   * - Abstract
     - ``LEVEL.lef``
     - ``flow/views.tcl`` (``make LEVEL-views``)
     - pins, supply pins, and obstructions up to the level's top routing layer
   * - Timing models
     - ``LEVEL_CORNER_early.lib`` and ``LEVEL_CORNER_late.lib``, CORNER ``ss``, ``tt`` or ``ff``
     - ``flow/views.tcl`` and ``flow/view_model.tcl`` (``make LEVEL-views``)
     - an early and a late view per corner, each pair written in a session with only that corner loaded and
       refined there with the level's own timing (see "Timing views against the layout")
   * - Netlist
     - ``LEVEL.v``
     - ``flow/finish.tcl``, copied by ``flow/views.tcl``
     - the final netlist with scan chains, and the partitions as instances
   * - Parasitics
     - ``LEVEL.spef``
     - ``flow/views.tcl`` (``make LEVEL-views``)
     - extraction of the routed layout, one for every corner, since the kit has one set of extraction rules
   * - Constraints
     - ``LEVEL_CORNER.MODE.sdc``, CORNER ``ss``, ``tt`` or ``ff`` and MODE ``func`` or ``shift``
     - ``scripts/handoff_sdc.tcl`` (``make LEVEL-handoff``)
     - stand-alone, one per corner and mode, checked by ``scripts/handoff_check.tcl``

``make LEVEL-handoff`` copies the layout and views from ``build/LEVEL/`` and writes the constraints
(``scripts/handoff.mk``). The SPEF is the one that the flow extracts for its timing views, from the layout that
the level's sign-off read. The GDS and netlist of each level are the files that its sign-off read. ``make
signoff`` writes only the partition's views, so the hand-off writes the top's views itself (``make
cfe_top-views``) on the same layout.

The figures in this section come from ``make handoff handoff-check handoff-liberty-check handoff-bad`` on
release 1.1's clean build (commit 762492c, ``runs/release-1.1.rst``), and equal those of the same targets on
route-9's layouts in the project's own build.


Stand-alone constraints
~~~~~~~~~~~~~~~~~~~~~~~

The project's constraints (``constraints/LEVEL.MODE.sdc``) count the ``core_clk`` and ``hclk`` budgets from the
mean clock arrival at the level's registers, through a procedure of the sign-off tool that you do not have. In the
hand-off files each such budget is a number. The latency of the register nearest the mean is added to an input
delay and taken from an output delay, the early latency for ``-min`` and the late one for ``-max``, which is
how the timer reads a reference pin. That latency changes with the corner, so you must time each corner with
its own file. The header of each file names its reference register and latencies. The rx budgets count from
the ``rx_clkN`` pin and stay as they are, and ``constraints/`` gives the written reason for each exception.

For example, ``out_ready`` has an input delay of 380 ps at most and 0 ps at least after the mean ``core_clk``
arrival. On route-9 the reference register at SS is ``u_reorder.g_stream[4].state[18]_reg``, with a latency
of 263.5 ps early and 307.7 ps late, and at FF ``u_ingress1.skid1[34]_reg``, with 181.4 ps and 214.4 ps, so
the hand-off files give:

.. code-block:: tcl

   # cfe_top_ss.func.sdc
   set_input_delay 263.491 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {out_ready}]
   set_input_delay 687.742 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {out_ready}]
   # cfe_top_ff.func.sdc
   set_input_delay 181.355 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {out_ready}]
   set_input_delay 594.396 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {out_ready}]

``scripts/handoff_sdc.tcl`` reads the routed database, the corner's libraries and the SPEF in OpenROAD, reads
the project's constraints against the built clock tree as the flow does, and records the worst setup and hold
slack of every clock and port under them. It then writes the constraints back with ``write_sdc``, with each
reference register resolved to its latency. ``scripts/handoff_check.tcl`` then starts a fresh ``sta`` session on the corner's
libraries, ``LEVEL.v``, ``LEVEL.spef`` and the hand-off file alone. It fails on any warning while it reads the
file, on a file that sources anything or names a reference pin, and where any clock's or port's worst slack
differs from the recorded one by more than 0.5 ps. ``make handoff-check`` runs these checks alone. Every file of
route-9 passed, with its reports in ``build/handoff/check/``.

The top's files are the top's own sign-off constraints. They read each partition through its early view alone,
as the top's sign-off does, and derate it late by 1.16 (see "Timing views against the layout"). If you time
the top with the partitions' early and late views read as a pair, remove the four ``set_timing_derate -late
1.16`` lines on ``u_port0`` to ``u_port3``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 16 16 16 16

   * - Level
     - Mode
     - Corners
     - Items compared
     - Largest difference
     - Worst setup
     - Worst hold
   * - ``cfe_port``
     - func
     - SS, TT, FF
     - 834 each
     - 0.001 ps
     - +69.9 ps (SS)
     - +0.6 ps (FF)
   * - ``cfe_port``
     - shift
     - SS, TT, FF
     - 834 each
     - 0.001 ps
     - +4579.5 ps (SS)
     - +7.0 ps (FF)
   * - ``cfe_top``
     - func
     - SS, TT, FF
     - 532 each
     - 0.001 ps
     - +27.8 ps (SS)
     - +8.8 ps (FF)
   * - ``cfe_top``
     - shift
     - SS, TT, FF
     - 532 each
     - 0.001 ps
     - +4297.9 ps (SS)
     - +8.8 ps (FF)

The ``cfe_top`` slacks are the top's own, with each partition timed through its early view, so they leave out
the paths inside the partitions. "What was checked and what was not" gives the flat figures.


Timing views against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` also holds the six timing views of each level to the same pins and arcs
(``scripts/liberty_arcs.tcl``). On route-9 both levels pass. Each ``cfe_port`` view has 417 pins and 579 arcs,
and each ``cfe_top`` view 262 pins and 541 arcs, so the top's TT views carry the arcs that pass through a partition (the
rx inputs, ``rx_clkN``, ``rx_rst_nN`` and the partitions' scan ports) as its SS and FF views do.

``write_timing_model`` alone gives each input one setup and one hold figure, taken at an ideal input slew and
without the level's 5% derates, which your timer does not put on a timing check. It also gives each output one
clock-to-output table, the late path without derates, which your timer would read for early paths too. The
views stage therefore refines each view in the same session (``flow/view_model.tcl``) and writes two views for
each corner:

* Each setup and hold figure is a table over the input pin's slew, from 5 to 350 ps, timed with the level's
  derates, in both views. Your timer reads it at the slew that your net gives the pin. The asynchronous resets
  (``core_rst_n``, ``hresetn`` and ``rx_rst_nN`` of ``cfe_top``, ``rx_rst_n`` of ``cfe_port``) keep the
  written figure, since a ``set_max_delay`` that ignores clock latency bounds them, not a clocked check.
* Each clock-to-output table of the early view is scaled by the derated early delay over the underated late
  one, both at a load of 4 fF, and divided by an early derate of 0.95. The late view's table is scaled by the
  derated late delay over the same underated one and divided by a late derate of 1.05. Your derates of 0.95
  and 1.05 thus give each path back. One table cannot serve both, since the kit's input pins carry a
  capacitance range whose low end early paths read and whose high end late paths read.
* Before it writes anything, the stage times each setup and hold figure as ``write_timing_model`` took it,
  with every derate cleared, and stops where one differs from the written figure by more than 1 ps.

On route-9, every setup and hold figure of the 292 refined groups of ``cfe_port`` and the 412 of ``cfe_top``
agreed with ``write_timing_model``'s to 0.00 ps at every corner. The late tables of ``cfe_port`` equal
``write_timing_model``'s, since the partition's derate is the same on every cell, and its early tables are
scaled by 0.915 to 0.962. The late tables of ``cfe_top`` are scaled by 1.000 to 1.087, where a path passes
through a partition or an SRAM, whose late derates in the top are 1.16 and 1.10.

The top's own sign-off takes one Liberty file a corner for each macro, so it reads the partition's early view
alone. Its constraints then derate the partitions late by 1.16, since a late path out of a partition is up to
1.093 times its early table at SS, underated, where a late derate of 1.05 alone would read it too early. The
views stage stops where a late path is longer than the top then reads it. On route-9 the closest stays 3.9 ps
inside at SS (``cell_valid``), and 5.0 and 5.2 ps at TT and FF.

``make handoff-liberty-check`` holds the views to the layout that they model (``scripts/liberty_check.tcl``).
It times the worst path of each interface of the top in the functional mode at SS and FF three times, on the
same hand-off constraints, netlists and SPEF: flat, with the partition's netlist and SPEF in each of the four
instances; with each partition as its early and late view; and with the top as its own early and late view in
a wrapper that holds only it, under the top's port budgets. The views are timed under the reader's derates of
0.95 and 1.05 alone. The top's constraints' late derate of 1.16 on the partitions is replaced by 1.05 there,
and the top's derates of its own SRAMs and partitions have no object in the wrapper. The view may be
pessimistic, but the check fails where it is optimistic by more than the hold uncertainty of 10 ps. A positive
difference (in parentheses, view less flat) means that the view is optimistic.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 14 14 10 14 14

   * - Paths
     - Corner
     - Setup flat (ps)
     - Setup, partition views
     - Setup, top views
     - Hold flat (ps)
     - Hold, partition views
     - Hold, top views
   * - rx inputs to the capture flops
     - SS
     - 59.9
     - 57.8 (-2.1)
     - 55.0 (-4.9)
     - 267.2
     - 270.4 (+3.2)
     - 275.0 (+7.8)
   * -
     - FF
     - 127.4
     - 126.2 (-1.2)
     - 125.0 (-2.4)
     - 248.5
     - 250.3 (+1.8)
     - 252.5 (+4.0)
   * - merged output, ``out_*``
     - SS
     - 324.2
     - 324.2 (+0.0)
     - 321.1 (-3.1)
     - 89.6
     - 89.6 (+0.0)
     - 93.2 (+3.6)
   * -
     - FF
     - 411.2
     - 411.2 (+0.0)
     - 409.7 (-1.5)
     - 41.7
     - 41.7 (+0.0)
     - 43.5 (+1.8)
   * - ``out_ready``
     - SS
     - 142.0
     - 142.0 (+0.0)
     - 139.6 (-2.4)
     - 45.3
     - 45.3 (+0.0)
     - 49.5 (+4.2)
   * -
     - FF
     - 309.1
     - 309.1 (+0.0)
     - 308.1 (-1.0)
     - 16.3
     - 16.3 (+0.0)
     - 18.1 (+1.8)
   * - AHB-Lite inputs and outputs
     - SS
     - 731.2
     - 731.2 (+0.0)
     - 727.8 (-3.4)
     - 39.6
     - 39.6 (+0.0)
     - 44.9 (+5.3)
   * -
     - FF
     - 893.2
     - 893.2 (+0.0)
     - 892.0 (-1.2)
     - 12.6
     - 12.6 (+0.0)
     - 14.8 (+2.2)
   * - ``scan_out``
     - SS
     - 82.5
     - 79.0 (-3.5)
     - 63.5 (-19.0)
     - 124.5
     - 124.5 (+0.0)
     - 128.3 (+3.8)
   * -
     - FF
     - 213.0
     - 212.2 (-0.8)
     - 200.8 (-12.2)
     - 60.0
     - 60.0 (+0.0)
     - 61.9 (+1.9)
   * - top into the partitions
     - SS
     - 238.6
     - 237.3 (-1.3)
     - inside the view
     - 103.2
     - 105.7 (+2.5)
     - inside the view
   * -
     - FF
     - 514.6
     - 513.8 (-0.8)
     - inside the view
     - 33.5
     - 35.1 (+1.6)
     - inside the view
   * - partitions into the top
     - SS
     - 84.2
     - 80.0 (-4.2)
     - inside the view
     - 61.3
     - 65.6 (+4.3)
     - inside the view
   * -
     - FF
     - 385.9
     - 391.3 (+5.4)
     - inside the view
     - 12.8
     - 15.5 (+2.7)
     - inside the view

Both comparisons pass. The partitions' views agree with flat timing within 5.4 ps. The top's views are
pessimistic for setup, most of all at ``scan_out``, whose late paths out of the partitions carry the top's
derate of 1.16, by 18.9 ps at SS. They are optimistic for hold at the top's inputs by up to 7.8 ps at SS
(the rx inputs). The constraint tables are timed with an ideal edge at the clock ports and are indexed by the
data pin's slew alone, while the hand-off constraints drive each clock port through a ``BUFx4`` cell, which
gives ``hclk`` 21.7 ps of slew at SS. Flat, that slew slows the first clock buffer (``input15``) from 16.3 to
20.7 ps and makes hold at ``hwdata[13]`` 4.6 ps harder than its table reads. With the clock ports' driving
cells taken out of the constraints, flat timing gives 51.1 ps of hold slack at ``hwdata[13]``, and the view's
path without its 7.1 ps of clock drive gives 51.9 ps (probes in scratch ``sta`` sessions on the same hand-off
files). Leave 8 ps of hold margin at the block's inputs, or time them
flat.

``make handoff-bad`` shows each hand-off check failing on a wrong input. The constraints check fails on a file
with the latency left out of one input delay, on a file that names a missing port, and on the project's own
constraints. The Liberty check fails on the partition's late view with its setup constraints cut, on its early
view with its hold constraints cut, and on the top's late view with its setup constraints cut. The arcs check
fails on a partition view with the arcs of one pin removed, and the views stage stops on a written figure
moved by 5 ps and on a late derate of 1.05 for the partitions.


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
     - Place (top sign-off run 14)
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
     - 287.7 to 345.0
     - 190.5 to 254.5
     - clock-insertion check, ``make checks`` in the route-9 ``make signoff``
   * - ``core_clk``, the SRAM clock pins (estimate)
     - 10
     - 303.9 to 328.2
     - 199.6 to 215.2
     - same
   * - ``core_clk``, the flops of ``u_port0``
     - 3,322
     - 302.2 to 338.9
     - 210.5 to 244.6
     - same
   * - ``core_clk``, the flops of ``u_port1``
     - 3,322
     - 309.5 to 346.2
     - 209.8 to 243.9
     - same
   * - ``core_clk``, the flops of ``u_port2``
     - 3,322
     - 308.9 to 345.6
     - 206.5 to 240.6
     - same
   * - ``core_clk``, the flops of ``u_port3``
     - 3,322
     - 318.1 to 354.8
     - 219.7 to 253.8
     - same
   * - ``core_clk`` skew, top and SRAMs
     - 11,529
     - 57.3
     - 64.1
     - same
   * - ``core_clk`` skew across the hierarchy
     - 24,817
     - 67.1
     - 64.1
     - same
   * - ``core_clk``, mean at the top's registers
     -
     - 285.6
     - 197.9
     - top sign-off run 14
   * - ``rx_clk0`` to ``rx_clk3`` (3.2 ns), the latest capture flop
     - 36 each
     - 82.6 to 82.7
     - 52.8
     - capture-skew check, ``make checks`` in the route-9 ``make signoff``
   * - ``rx_clk0`` to ``rx_clk3``, the latest of all rx flops
     - 693 each
     - 160.2 to 160.3
     - 117.6
     - same
   * - ``hclk`` (2.5 ns), mean at its registers
     - 102
     - 80.1
     - 53.9
     - top sign-off run 14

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

Each port's 16 data and 2 control inputs enter at the top's south pins and are captured inside its partition
``u_portN``, every bit by one flop on the rising edge of ``rx_clkN`` and one on the falling edge. For each of
these 36 flops the report gives d, the delay from the input pin to the flop's D pin, c, the delay from the
``rx_clkN`` pin to the flop's clock pin at its capturing edge, and the offset d - c, each late and early with 5%
OCV. The spread of d - c across a port's 18 inputs at each edge is limited to 40 ps at SS and FF
(*Alyara-CFE specification*, "Timing budgets", "Ingress capture"), and the ``rx_clk`` insertion delay to 350 ps
(*Alyara-CFE specification*, "Clock trees"). The worst input is the capture with the least setup or hold slack
against the input window of 250 ps either side of each edge.

You build the report with ``make capture-report CHECK_FROM=signoff``. It times each level flat from its
sign-off netlist and extracted parasitics, the top through its four partitions, and writes
``capture_report_cfe_top.txt`` and ``capture_report_cfe_port.txt`` in ``build/h_scripts/reports/``. It fails
when an input or edge is missing at either corner or a line of its tables cannot be read.

The figures below come from ``make checks`` in the route-9 ``make signoff`` (commit a9e49d4), which read the
layouts and extraction of top sign-off run 14 and partition sign-off run 16. Each spread is given late and
early, in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 8 14 14 18 30

   * - Port
     - Corner
     - Spread, rising edge
     - Spread, falling edge
     - ``rx_clk`` insertion, capture flops and all flops
     - Worst input
   * - ``cfe_top``, ``rx_clk0``
     - SS
     - 3.9 and 2.9
     - 3.8 and 2.9
     - 82.6 and 160.2
     - ``rx_ctrl0[1]`` falling, setup slack 60.3
   * -
     - FF
     - 3.9 and 3.0
     - 3.8 and 2.9
     - 52.8 and 117.6
     - ``rx_ctrl0[1]`` falling, setup slack 127.7
   * - ``cfe_top``, ``rx_clk1``
     - SS
     - 4.1 and 3.1
     - 4.0 and 3.0
     - 82.7 and 160.3
     - ``rx_ctrl1[1]`` falling, setup slack 59.9
   * -
     - FF
     - 4.0 and 3.1
     - 3.9 and 3.1
     - 52.8 and 117.6
     - ``rx_ctrl1[1]`` falling, setup slack 127.4
   * - ``cfe_top``, ``rx_clk2``
     - SS
     - 4.0 and 3.0
     - 3.9 and 2.9
     - 82.6 and 160.2
     - ``rx_ctrl2[1]`` falling, setup slack 60.3
   * -
     - FF
     - 3.9 and 3.1
     - 3.9 and 3.0
     - 52.8 and 117.6
     - ``rx_ctrl2[1]`` falling, setup slack 127.6
   * - ``cfe_top``, ``rx_clk3``
     - SS
     - 3.9 and 2.9
     - 3.8 and 2.9
     - 82.6 and 160.2
     - ``rx_ctrl3[1]`` falling, setup slack 60.1
   * -
     - FF
     - 3.9 and 3.0
     - 3.8 and 2.9
     - 52.8 and 117.6
     - ``rx_ctrl3[1]`` falling, setup slack 127.5
   * - ``cfe_port`` alone, ``rx_clk``
     - SS
     - 3.7 and 2.8
     - 3.6 and 2.7
     - 63.1 and 142.8
     - ``rx_ctrl[1]`` falling, setup slack 178.9
   * -
     - FF
     - 3.8 and 2.9
     - 3.7 and 2.9
     - 40.7 and 105.7
     - ``rx_ctrl[1]`` falling, setup slack 186.3

No spread exceeds 4.1 ps against the 40 ps allowed, and no insertion delay exceeds 160.3 ps against 350 ps.
Taken across both edges' 36 flops instead of one edge's 18, the spread is at most 8.5 ps (``rx_clk1`` at SS,
late). At the top each bit reaches its flop about 168 ps after its pin at SS, against 74 to 83 ps for the clock,
so d - c is near +90 ps and every port's worst input is ``rx_ctrlN[1]`` on its falling edge. Its setup slack is
59.9 to 60.3 ps at SS, while the least hold slack is 267.2 ps at SS and 248.5 ps at FF. Inside the partition
alone d - c is near -27 ps at SS. The window at the pins stays as the specification states, and these slacks
are the block's own margin beyond it.

The report covers the functional mode at SS and FF only. TT is not reported, and neither is shift mode, in
which every capture flop loads its scan input. Delays count from the pin as the timer carries it, with the
constraints' ``BUFx4_ASAP7_75t_L`` driving each input, so the driver's delay into each pin's load is in both d
and c. The top is timed with the partition's own extraction read into each of ``u_port0`` to ``u_port3`` by
instance path.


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

The chain figures come from the scan shift simulation through every chain, which passed in
``make checks`` in the route-9 ``make signoff`` on the netlists of partition run 16 and top run 14.
In shift mode hold is met at FF with +8.1 ps on ``core_clk``, +7.0 ps on each rx clock and +12.2 ps
on ``hclk`` (flat timing in the same ``make checks``).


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
     - ``VSS`` 0.13% (0.94 mV) and ``VDD`` 0.12% (0.87 mV), both at ``clkbuf_3_4__f_net44``
     - partition sign-off run 16
   * - ``cfe_top``
     - 1.5% (10.5 mV)
     - ``VSS`` 0.51% (3.59 mV) at ``clkbuf_leaf_290_net1`` and ``VDD`` 0.61% (4.27 mV) at
       ``clock_gates_48710``. Estimate.
     - top sign-off run 14

The top's worst 0.61% and the partition's worst 0.13% add to at most 0.74% per rail, within the 2%.

The power below is that of the bench's workload run (all four ports at line rate) at TT in
functional mode, from activity without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - Part
     - Power
     - Run
   * - ``cfe_port``, each
     - 3.82 mW, 1.54 mW of it in the clock network
     - partition sign-off run 16
   * - ``cfe_top`` in all (estimate)
     - 57.8 mW
     - top sign-off run 14
   * - the top's own cells
     - 19.5 mW (clock 10.2, sequential 7.0, combinational 2.3)
     - same
   * - the four partitions
     - 15.3 mW, at the 3.82 mW of partition sign-off run 16 each
     - same
   * - the ten SRAMs (estimate)
     - 23.0 mW
     - same

The specification takes each ``fakeram_256x64`` at 2.5 mW and each ``fakeram7_256x32`` at 1.5 mW
(23.0 mW for the ten) as their whole power. The sign-off therefore reads the SRAMs through copies of
their Liberty views without power groups (``make sram-power-views``), so the kit's own figures of
about 3.0 mW a macro are not counted on top.


Estimates
---------

The kit's SRAM models are abstract and typical only, so every figure that rests on them is an
estimate. These are the timing of paths into and out of the SRAMs (timed with 10% derate at every
corner), their clock-pin insertion, the block's power and the top's static drop. On route-9 the
top's worst setup and hold paths run between flops and touch no SRAM. DRC and LVS take the SRAMs
as black boxes with their LEF pins. Treat these figures as estimates until you replace the macros.


What was checked and what was not
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Check
     - Result
     - Run
   * - Sign-off verdict
     - partition SIGNOFF PASS. Top SIGNOFF FAIL in run 14 on the two record items named at the start
       of these notes only, and SIGNOFF PASS in run 15 (``--record``) on the same layout.
     - partition sign-off run 16 and top sign-off runs 14 and 15
   * - Setup and hold at SS, TT and FF, both modes, extracted, 5% OCV
     - partition +69.9 ps and +0.6 ps, top +27.8 ps and +8.8 ps (both on paths between flops)
     - partition sign-off run 16 and top sign-off run 14
   * - Flat timing of both levels together
     - setup +27.8 ps at SS and hold +0.6 ps at FF, and in shift mode hold +8.1 ps at FF
     - ``make checks`` in the route-9 ``make signoff``
   * - Clock insertion and skew
     - every limit met. At SS the top's latest flop is at 345.0 ps against 350 ps, with 57.3 ps of
       skew within the top and 67.1 ps across the hierarchy.
     - same
   * - Capture skew
     - 2.7 to 4.1 ps against 40 ps at SS and FF
     - same
   * - Vt mix
     - SLVT 5.9% of the top's cells, 3.1% of each partition's and 4.3% of the whole, against 25%
     - same
   * - Clock-pin slew at TT
     - 50.4 ps and 42.3 ps against 60 ps
     - partition sign-off run 16 and top sign-off run 14
   * - Slew and capacitance
     - met at both levels. The worst pins reach 0.319 ns in the partition (FF) and 0.305 ns at the top
       (SS), against 0.32 ns.
     - same
   * - Static IR drop
     - met, with 0.13% in the partition and 0.61% at the top (estimate)
     - same
   * - DRC
     - 0 router violations. The deck ran on 36 of the partition's 60 windows and 112 of the top's
       560, and found nothing beyond the rules that stock blocks also break.
     - same
   * - LVS
     - the GDS's metal and vias traced to the cells' pins, clean. The kit has no LVS deck, so no
       device was extracted, and the top traced the partitions only to their pins.
     - same
   * - Equivalence with the synthesized netlist and the RTL
     - proved, with ``scan_en`` and ``test_mode`` at 0, except one register of the partition against
       the RTL (``u_crc.state[24]``), which 64 random runs of 20,000 cycles compared without a
       difference
     - same
   * - Clock-domain crossings
     - structure clean. The top's crossing of each rx reset into its partition is listed, not
       verified, and the partition's own run verifies the synchronizer behind it.
     - same
   * - Bench on RTL and gate level, coverage, mutants
     - every run passes, with 99.5% and 99.3% of lines covered and 100% and 90% of mutants caught
     - same
   * - Scan shift through every chain, four-state reset simulation
     - pass. The scan shift runs two-state, so an unknown at ``scan_out`` is not seen.
     - ``make checks`` in the route-9 ``make signoff``
   * - Hand-off constraints against the original constraints
     - every file of both levels within 0.5 ps at SS, TT and FF in both modes, the largest
       difference 0.001 ps
     - ``make handoff-check`` on the route-9 layouts
   * - Timing views with the same pins and arcs
     - met at both levels, early and late views of every corner
     - ``make handoff`` on the route-9 layouts
   * - Early and late views against flat timing, under derates of 0.95 and 1.05 alone
     - within the limit of 10 ps. The partitions' views are optimistic by at most 5.4 ps (setup
       out of the partitions at FF), the top's by at most 7.8 ps (hold at the rx inputs at SS).
     - ``make handoff-liberty-check`` on the route-9 layouts

Not checked: antenna rules (the kit has none), dynamic drop, electromigration, crosstalk, timing of
a scan capture mode (none is defined), DRC outside the windows that the deck ran on, the range of
``hclk`` insertion, and the hand-off views in your own tools.
