First placement of both levels
==============================

Both levels were taken from synthesis through scan stitching and placement with ``make place THREADS=8``
at commit 6f6d72b, with the committed functional constraints at SS, ideal clocks and placement parasitics.

============================  ==============  ===============
figure                        cfe_port        cfe_top
============================  ==============  ===============
cells after synthesis         21,682          54,905
cells placed                  19,114          53,465
flops                         4,014           11,607
die (um)                      59.40 x 101.52  272.16 x 196.56
utilization                   52.2%           73.8% with macros
core_clk WNS / TNS (ps)       +134.1 / 0      -94.6 / -1,399
rx_clk WNS (ps)               +123.9          +128.6
hclk WNS (ps)                                 +760.7
SLVT share                    0.0%            4.1%
============================  ==============  ===============

The partition meets its target. Its worst path runs from ``cell_ready`` through a buffer tree to the 72 cell
output registers, at +134 ps.

All 20 failing endpoints of the top lie in one stage of ``cfe_reorder``::

  Startpoint: u_reorder.r2_op[1]_reg
  Endpoint: u_reorder.r2_state[16]_reg
                979.7   data arrival time
                885.0   data required time
                -94.6   slack (VIOLATED)

The path has about 30 logic levels, already mostly SLVT: the operation pick over 64 streams, the 64-to-1
read of the stream state, the forwarding mux from stage 2 and the stage-2 decision. Resizing cannot recover
it, so the fix is in the RTL: the pick gets its own stage and a stream is never in two stages at once, which
removes the forwarding mux from the loop.

An earlier top placement showed -223 ps on the partition's core ports. That came from clock-tree arcs of
535 and 1,254 ps in the partition's timing model, written from an unbuffered clock net. The abstract stage
now strips those arcs, so the top sees the partition as ideal, like the rest of this stage.

Not run in this round: clock trees, hold, the FF corner, the shift mode, routing and the power grid's drop.
