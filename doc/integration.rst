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
figure. The partition has since been rebuilt with the flow of commit 2a92caa and signed off again in
its sign-off run 11, and the top is being rebuilt around it. Until that build is signed off, these
notes describe the route-6 block.


Hand-off views
--------------

``make handoff`` collects the views of both levels in ``build/handoff/LEVEL/`` (LEVEL is ``cfe_top`` or
``cfe_port``) and checks them. It depends on the flow's own targets, so it runs a flow stage only where a view
is out of date. You need only the ``cfe_top`` views. The ``cfe_port`` views are those that the top was built
with, for a flat analysis of your own.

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
     - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - ``flow/views.tcl`` (``make LEVEL-views``)
     - one per corner, each written in a session with only that corner loaded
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
(``scripts/handoff.mk``). The SPEF is the one that the flow extracts for its timing views. On route-6 it
matches the sign-off's extraction of the same layouts line for line, apart from its header, at both levels.

The route-6 views are those of partition sign-off run 10 and top sign-off runs 7 and 8 (layouts of commit
575b131), checked with the scripts of commit 50ca549. ``make signoff`` writes only the partition's views, so
the top's route-6 views were written by ``make cfe_top-views`` on the same layout.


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
arrival. On route-6 the reference register's latency is 249.6 ps early and 294.7 ps late at SS, and 173.6 ps
and 201.9 ps at FF, so the hand-off files give:

.. code-block:: tcl

   # cfe_top_ss.func.sdc
   set_input_delay 249.612 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {out_ready}]
   set_input_delay 674.651 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {out_ready}]
   # cfe_top_ff.func.sdc
   set_input_delay 173.636 -clock [get_clocks {core_clk}] -min -add_delay [get_ports {out_ready}]
   set_input_delay 581.922 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {out_ready}]

``scripts/handoff_sdc.tcl`` reads the routed database, the corner's libraries and the SPEF in OpenROAD, reads
the project's constraints against the built clock tree as the flow does, and records the worst setup and hold
slack of every clock and port under them. It then writes the constraints back with ``write_sdc``, with each
reference register resolved to its latency. ``scripts/handoff_check.tcl`` then starts a fresh ``sta`` session on the corner's
libraries, ``LEVEL.v``, ``LEVEL.spef`` and the hand-off file alone. It fails on any warning while it reads the
file, on a file that sources anything or names a reference pin, and where any clock's or port's worst slack
differs from the recorded one by more than 0.5 ps. ``make handoff-check`` runs these checks alone. Every file of
route-6 passed, with its reports in ``build/handoff/check/``.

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
     - +59.6 ps (SS)
     - +2.8 ps (FF)
   * - ``cfe_port``
     - shift
     - SS, TT, FF
     - 834 each
     - 0.001 ps
     - +4579.2 ps (SS)
     - +5.8 ps (FF)
   * - ``cfe_top``
     - func
     - SS, TT, FF
     - 532 each
     - 0.001 ps
     - +34.4 ps (SS)
     - +7.6 ps (FF)
   * - ``cfe_top``
     - shift
     - SS, TT, FF
     - 532 each
     - 0.001 ps
     - +4344.3 ps (SS)
     - +7.6 ps (FF)

The ``cfe_top`` slacks are the top's own, with each partition timed through its Liberty view, so they leave out
the paths inside the partitions. "What was checked and what was not" gives the flat figures.


Timing views against the layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` also holds the three timing views of each level to the same pins and arcs
(``scripts/liberty_arcs.tcl``). On route-6 ``cfe_port`` passes, with 417 pins and 579 arcs in each view.
``cfe_top`` fails. Its SS and FF views have 541 arcs, but its TT view has 217 and lacks every arc that passes
through a partition (the rx inputs, ``rx_clkN``, ``rx_rst_nN`` and the partitions' scan ports), because the flow
wrote the top's TT view without the partition's TT view loaded. ``make handoff`` therefore fails at ``cfe_top``
on route-6, and you must not use that build's ``cfe_top_tt.lib``. Commit 490ad04 fixed the flow, so the next
build's TT view will carry those arcs.

``make handoff-liberty-check`` holds the partition's Liberty view to the layout that it models
(``scripts/liberty_check.tcl``). It times the worst path of each interface of the top in the functional mode at
SS and FF twice, once flat with the partition's netlist and SPEF in each of the four instances, and once with
each partition as its Liberty view. Both runs read the same hand-off constraints, netlists and SPEF, so they
differ only in the partition's model. The view may be pessimistic, but the check fails where it is optimistic
by more than the hold uncertainty of 10 ps. A positive difference below means that the view is optimistic.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 10 10 10 10

   * - Paths
     - Corner
     - Setup flat (ps)
     - Setup view (ps)
     - Difference
     - Hold flat (ps)
     - Hold view (ps)
     - Difference
   * - rx inputs to the capture flops
     - SS
     - 59.0
     - 63.1
     - +4.1
     - 270.2
     - 274.3
     - +4.1
   * -
     - FF
     - 126.5
     - 128.8
     - +2.3
     - 251.7
     - 254.5
     - +2.8
   * - merged output, ``out_*``
     - SS
     - 309.1
     - 309.1
     - 0.0
     - 81.6
     - 81.6
     - 0.0
   * -
     - FF
     - 389.8
     - 389.8
     - 0.0
     - 32.6
     - 32.6
     - 0.0
   * - ``out_ready``
     - SS
     - 101.5
     - 101.5
     - 0.0
     - 59.4
     - 59.4
     - 0.0
   * -
     - FF
     - 281.8
     - 281.8
     - 0.0
     - 15.9
     - 15.9
     - 0.0
   * - AHB-Lite inputs and outputs
     - SS
     - 786.1
     - 786.1
     - 0.0
     - 30.2
     - 30.2
     - 0.0
   * -
     - FF
     - 920.1
     - 920.1
     - 0.0
     - 7.6
     - 7.6
     - 0.0
   * - top into the partitions
     - SS
     - 198.5
     - 254.0
     - +55.5 (fails)
     - 84.9
     - 90.5
     - +5.6
   * -
     - FF
     - 514.6
     - 546.3
     - +31.7 (fails)
     - 13.3
     - 18.5
     - +5.2
   * - partitions into the top
     - SS
     - 94.4
     - 90.6
     - -3.8
     - 61.1
     - 82.4
     - +21.3 (fails)
   * -
     - FF
     - 396.8
     - 395.3
     - -1.4
     - 20.8
     - 31.7
     - +10.9 (fails)

The check fails on route-6 on four figures. The partition's Liberty view is optimistic against flat timing for
paths into the partition, by up to 55.5 ps at SS. The worst such path runs from ``u_ingress0.cell_ready_reg`` to
``u_port0/cell_ready``, whose pin sees about 270 ps of slew at SS. The view gives that pin one setup figure,
167.8 ps, whatever the slew, while flat the partition's first buffer behind the pin takes 50.3 ps at that slew.
The view is also optimistic for hold on paths out of the partition, by 21.3 ps at SS. The worst, from
``u_port3/desc_arrival[58]`` to ``u_ingress3.desc_arrival_q[58]_reg``, reaches that flop at 394.3 ps through the
view and at 372.9 ps flat, against the same capture clock. Paths that do not cross a partition agree exactly.
Time paths across the partition boundary flat, as the project's flat timing check does, and not through
``cfe_port_*.lib``.

``make handoff-bad`` shows each hand-off check failing on a wrong input. The constraints check fails on a file
with the latency left out of one input delay, on a file that names a missing port, and on the project's own
constraints. The Liberty check fails on a partition view with its setup constraints cut, and the arcs check on
a partition view with the arcs of one pin removed.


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

The figures below come from the route-6 layouts, top sign-off run 8 (scripts of commit 575b131) and partition
sign-off run 10 (scripts of 953189c, which 575b131 reproduces), reported with the scripts of commit 145039f.
Each spread is given late and early, in ps.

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
     - 2.1 and 1.5
     - 2.1 and 1.6
     - 80.0 and 163.8
     - ``rx_ctrl0[1]`` falling, setup slack 59.4
   * -
     - FF
     - 2.1 and 1.6
     - 2.2 and 1.7
     - 50.0 and 118.4
     - ``rx_ctrl0[1]`` falling, setup slack 126.8
   * - ``cfe_top``, ``rx_clk1``
     - SS
     - 2.6 and 2.1
     - 2.7 and 2.1
     - 80.1 and 163.8
     - ``rx_ctrl1[1]`` falling, setup slack 59.0
   * -
     - FF
     - 2.4 and 1.9
     - 2.4 and 1.9
     - 50.1 and 118.4
     - ``rx_ctrl1[1]`` falling, setup slack 126.5
   * - ``cfe_top``, ``rx_clk2``
     - SS
     - 2.2 and 1.6
     - 2.2 and 1.7
     - 80.0 and 163.7
     - ``rx_ctrl2[1]`` falling, setup slack 59.4
   * -
     - FF
     - 2.2 and 1.7
     - 2.2 and 1.7
     - 50.0 and 118.4
     - ``rx_ctrl2[1]`` falling, setup slack 126.7
   * - ``cfe_top``, ``rx_clk3``
     - SS
     - 2.3 and 1.8
     - 2.3 and 1.8
     - 80.0 and 163.8
     - ``rx_ctrl3[1]`` falling, setup slack 59.2
   * -
     - FF
     - 2.2 and 1.7
     - 2.3 and 1.8
     - 50.1 and 118.4
     - ``rx_ctrl3[1]`` falling, setup slack 126.6
   * - ``cfe_port`` alone, ``rx_clk``
     - SS
     - 1.9 and 1.4
     - 2.0 and 1.4
     - 60.5 and 146.3
     - ``rx_ctrl[1]`` falling, setup slack 178.0
   * -
     - FF
     - 2.0 and 1.6
     - 2.1 and 1.6
     - 38.0 and 106.5
     - ``rx_ctrl[1]`` falling, setup slack 185.4

No spread exceeds 2.7 ps against the 40 ps allowed, and no insertion delay exceeds 163.8 ps against 350 ps.
Taken across both edges' 36 flops instead of one edge's 18, the spread is at most 6.8 ps (``rx_clk1`` at SS,
late). At the top each bit reaches its flop about 168 ps after its pin at SS, against about 80 ps for the clock,
so d - c is near +90 ps and every port's worst input is ``rx_ctrlN[1]`` on its falling edge. Its setup slack is
59.0 to 59.4 ps at SS, while the least hold slack is 270.2 ps at SS and 251.7 ps at FF. Inside the partition
alone d - c is near -26 ps at SS. The window at the pins stays as the specification states, and these slacks
are the block's own margin beyond it.

The report covers the functional mode at SS and FF only. TT is not reported, and neither is shift mode, in
which every capture flop loads its scan input. Delays count from the pin as the timer carries it, with the
constraints' ``BUFx4_ASAP7_75t_L`` driving each input, so the driver's delay into each pin's load is in both d
and c. The top is timed with the partition's own extraction read into each of ``u_port0`` to ``u_port3`` by
instance path. The partition of sign-off run 11 has not been reported yet.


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
       0.76% (5.3 mV). Estimate.
     - ``signoff run --only power,ir`` with commit 537c9d9 on the route-6 layout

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
     - 57.2 mW
     - ``signoff run --only power,ir`` with commit 537c9d9 on the route-6 layout
   * - the top's own cells
     - 18.6 mW (clock 9.5, sequential 7.1, combinational 2.0)
     - same
   * - the four partitions
     - 15.6 mW, at the 3.90 mW of partition sign-off run 10 each
     - same
   * - the ten SRAMs (estimate)
     - 23.0 mW
     - same

The specification takes each ``fakeram_256x64`` at 2.5 mW and each ``fakeram7_256x32`` at 1.5 mW
(23.0 mW for the ten) as their whole power. Top sign-off runs 7 and 8 read 87.1 mW, because the
SRAMs' Liberty views still had their power groups there, so the kit's 29.9 mW (about 3.0 mW a
macro) was counted on top of the specification's 23.0 mW. Since commit 537c9d9 the sign-off reads
the SRAMs through copies of their views without power groups (``make sram-power-views``). The
partition of sign-off run 11 draws 3.82 mW.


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
   * - Hand-off constraints against the original constraints
     - every file of both levels within 0.5 ps at SS, TT and FF in both modes
     - ``make handoff`` on runs 10 and 8
   * - Timing views with the same pins and arcs
     - met in the partition. The top's TT view lacks every arc through a partition (fixed in the
       flow for the next build).
     - same
   * - Partition's Liberty view against flat timing
     - optimistic by up to 55.5 ps (setup at SS) into the partition and 21.3 ps (hold at SS) out
       of it. Time those paths flat.
     - ``make handoff-liberty-check`` on runs 10 and 8

Not checked: antenna rules (the kit has none), dynamic drop, electromigration, crosstalk, timing of
a scan capture mode (none is defined), DRC outside the windows that the deck ran on, the range of
``hclk`` insertion, and the hand-off views in your own tools.
