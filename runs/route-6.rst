SLVT clock trees, partition pins aimed together, top tree repairs
===================================================================

Both levels were rebuilt from synthesis at the flow's 8 threads: the partition with the scripts of 953189c
(``make cfe_port-views``), then the top against the partition's new views, with the scripts of 953189c and,
from its tree stage, of 575b131. The partition's tree stage and global route were run again under 575b131 and
gave databases identical to those of 953189c, so its layout stands for both. Each level was signed off with
``signoff run signoff/LEVEL.toml --record``: partition run 10, top runs 7 and 8.

What changed, and why
---------------------

Each change answers a miss of route-5 (partition run 9, top run 6, and the project's checks on them).

* Clock cells in SLVT at both levels (trunks, hub, tree buffers, capture spine, clock gates); the balancing
  buffers stay LVT, as delay. route-5's flat check read the top's flops 328.6 to 412.2 ps after the pin at SS
  against the 350 ps limit, and the partitions' up to 429.0 ps. An SLVT BUFx16f is about 15% faster than the LVT
  one at the tree's loads (Liberty tables at SS). The partition's own insertion fell from 231-261 ps to
  191-222 ps at SS at its tree stage, and its Liberty view's late clock tree path from about 240 to 205.1 ps.
* The partition pins aim at the latest pin when that comes after the top's mean less the partition's
  insertion: in route-5 the inner and outer partitions' registers arrived 346.6 to 429.0 ps after the top's pin,
  which alone nearly filled the 100 ps skew limit across the hierarchy.
* Trunk repeaters 80 um apart instead of 60 um: on one placement the latest partition pin arrived 150.5 ps after
  the top's pin at 60 um and 138.5 ps at 80 um (tree-stage estimates, scratch run).
* SRAM clock pins: the pads now go in front of the branch buffer (one in front of the SRAM's pin itself added
  49.7 ps, not 24), and each SRAM is fed from the nearest free-tree net within 100 ps of the registers' mean (the
  nearest of all fed one at about 110 ps, and six pads left it 58.7 ps early). The SRAMs then arrive 287.7 to
  311.6 ps at the tree stage, against 273.3 to 367.7 ps in the first tree of this pass.
* The hub's delay count is rounded down: one rounded up took the top's mean from 298.9 to 330.0 ps against
  the cap of 300 ps.
* Wide inner nets of the top's tree are split: the tree builder drove 14 leaf buffers of the gate tree, spread
  over 94 x 78 um, from one BUFx12f. With global-route parasitics that net took 163 ps to its farthest leaf (54 ps
  on placement estimates), the ingress registers behind it arrived at 429 ps at SS, and hold after global route
  stayed at -46.5 ps at FF with 1,387 endpoints to repair. Each tree net of six loads or more spread over 40 um
  now gets a copy of its driver per part (38 copies). A first form that split every net over 40 um, the
  H-tree's two-load levels too, moved the hub 31 um and raised the registers' mean from 298.9 to 340.6 ps; it was
  stopped at the tree stage.
* Global route: the incremental route after the timing repair stopped on a few gcells overflowed by one track in
  the ingress band (GRT-0116); it now falls back to a full route with extra iterations.
* The top's repairs hold slew to 220 ps (260 ps in the partition): a 71-load net met 260 ps on estimated wires at
  SS and routed to 352 ps at FF.
* The ECO may swap buffers and inverters to RVT for hold (the flow now reads the RVT buffer library for that
  alone): route-5's last hold miss was a path of LVT buffers from the ``scan_in[2]`` port.
* The partition's core is sized with a growth of 14% instead of a sixth, for 58%: route-5's routed partition was
  at 56.8%. The die is 59.4 x 99.9 um (101.52 um high before); the north pins still set the width.

cfe_port
--------

=======================  ============  ============  ============  ============  ============
figure                   placement     clock tree    global route  detail route  ECO
=======================  ============  ============  ============  ============  ============
core_clk WNS (SS)        +105.5 ps     +74.7 ps      +47.8 ps      +56.0 ps      nothing to repair
core_clk hold (FF)                     +4.0 ps       +5.1 ps       +2.8 ps
rx_clk WNS (SS)          +123.9 ps     +179.6 ps     +181.1 ps     +178.0 ps
overflow                                             0
DRC (router)                                                       0
=======================  ============  ============  ============  ============  ============

Insertion at the tree stage: core_clk 190.8 to 221.8 ps at SS (mean 209.7), rx_clk up to 148.9 ps; capture
offsets spread 5.1 ps at SS and 3.1 ps at FF. Detailed routing took 15 minutes.

Sign-off run 10 (``--record``)::

  SIGNOFF PASS cfe_port: 26 passed
  setup_slack_ns=0.059556 hold_slack_ns=0.002792 power_mw=3.9015 cell_area_um2=3188.8
  utilisation_pct=57.6 ir_drop_pct=0.172 drc_violations=0 clock_slew_ps=30.0 placed_cells=20714
  mutants 93.3% and 90%, coverage 99.5% lines and 98.2% branches, gate level 24 of 24

Power rose from 3.70 to 3.90 mW against route-5, 1.62 mW of it in the clock network; leakage is 0.068 mW.

cfe_top
-------

=======================  ============  ============  ============  ============  ============
figure                   placement     clock tree    global route  detail route  ECO
=======================  ============  ============  ============  ============  ============
core_clk WNS (SS)        +1.6 ps       +31.1 ps      -16.6 ps      -51.8 ps      +34.4 ps
core_clk TNS (SS)        0             0             -111.2 ps     -2,541 ps
core_clk hold (FF)                     +3.8 ps       -5.0 ps       +3.0 ps       +9.2 ps
overflow                                             0
DRC (router)                                                       0
slew and cap. misses                                               38            19
=======================  ============  ============  ============  ============  ============

The tree stage added 338 balancing buffers and 2,612 hold buffers, the shift stage 388 hold buffers, global
route 557 repair buffers and 190 hold buffers. Global route's incremental route after the timing repair
overflowed, and the full route that replaced it cost the repair's setup gain (+30 ps before it, -16.6 ps after).
Detailed routing took 62 minutes. The ECO swapped 1,644 cells to SLVT and 526 to slower flavours in 133 s.

The tree stage ran six times on the one placement before this layout, each judged on its log and stopped
where it showed a fault: (1) 60 um trunks, the hub delayed by a buffer rounded up (top mean 330.0 ps against
the cap of 300), stopped after the tree stage; (2) the rounding fixed, stopped in global route once (3) and (4)
had shown the SRAM pads' fault (one SRAM at 336.6 ps behind a pad on its pin); (3) and (4), scratch runs of the
tree stage alone, 80 and 60 um trunks with the SRAM fixes (latest partition pin 138.5 against 150.5 ps);
(5) the 80 um form, through global route, where a 14-load gate-tree net put the ingress registers at 429 ps at SS
and left hold at -46.5 ps at FF, stopped as detailed routing began; (6) every wide net split (mean 340.6 ps),
stopped in the tree stage; then this layout's tree, whose global route first stopped on GRT-0116 and was run
again with the fallback to a full route.

Sign-off run 7 (``--record``)::

  SIGNOFF FAIL cfe_top (not signed off): 26 passed; failed: ir, slack; open: electrical
  setup_slack_ns=0.034392 hold_slack_ns=0.007614 power_mw=87.087 cell_area_um2=8855.9
  utilisation_pct=74.1 ir_drop_pct=1.910 (VSS) drc_violations=0 router_violations=0 clock_slew_ps=36.9
  placed_cells=56442 mutants 90% and 80%, coverage 99.3% and 98.9%, gate level 24 of 24

* slack: setup +34.4 ps at SS and hold +7.6 ps at FF (+21.3 ps at SS) in both modes; the check failed only
  on route-5's pending row, under which nothing failed any more. The row was removed.
* electrical: 19 pins at SS up to 0.570 ns, 4 at TT and 10 at FF, on four nets whose drivers, buffers of the
  placement repair, stand 100 to 145 um from their loads (net6782: a BUFx5 at x = 237.7 um driving three gates at
  x = 93 to 141 um on one row; net7273: a BUFx5 at (191.2, 166.5) um driving nine ingress context registers near
  (88, 149) um). The repairs held these nets to 220 ps on estimated wires; routed, they reach up to 570 ps.
  route-5's 71-load net is gone.
* ir: VSS 1.91% (13.4 mV) at ``clock_branch_u_port0``, the branch buffer of partition 0's clock pin, in the
  row above the partition's halo; route-5 read 1.30% at the same cell with an LVT buffer. VDD passes.
* Clock-pin slew 36.9 ps at TT (45.5 ps in route-5).

Run 8 (``--record``, into its own folder, ``--out build/signoff/cfe_top_run8``) followed on the same layout with
the pending list brought up to date (the slack row removed, the electrical row's figures replaced and a row for
the drop added)::

  SIGNOFF OPEN cfe_top (not signed off): 27 passed; open: ir, electrical

with the figures of run 7.

Project checks (``make -k checks CHECK_FROM=signoff`` on partition run 10 and top run 7, then
``make cfe_port-check-final cfe_top-check-final cfe_top-check-final-bad`` and ``make checks-bad``):

=====================  ======================================================================  ======
check                  result                                                                  verdict
=====================  ======================================================================  ======
capture skew           partition 1.4 to 2.1 ps, rx insertion 146.3 ps at SS; flat at the top   PASS
                       up to 2.7 ps, rx insertion 163.8 ps at SS (80.0 ps to the capture
                       flops)
clock insertion, SS    top flops 266.0 to 320.0 ps, SRAMs 280.9 to 302.9 ps (54.1 ps of skew   FAIL
                       with the flops), partitions 305.4 to 370.6 ps; 104.6 ps across the
                       hierarchy against 100 ps, the only group over its limit
clock insertion, FF    every group within its limits                                           PASS
flat timing            func: setup +34.4 ps at SS, hold +2.8 ps at FF; shift: hold +3.9 ps     PASS
                       at FF
Vt mix                 6.8% SLVT at the top, 3.1% in the partition, 4.6% over all levels       PASS
reset simulation       no control output unknown after reset                                   PASS
scan shift             2 chains in the partition, 10 at the top                                PASS
routed floorplans      partition utilization 57.6%; top channels 10.82 um, 80 strip pins,      PASS
                       chains clear of synchronizers; the bad strip case rejected
bad inputs             ``make checks-bad``: every script failed its bad case                   PASS
=====================  ======================================================================  ======

route-5 against route-6, flat at SS: the top's flops from 328.6-412.2 to 266.0-320.0 ps, the SRAMs from
304.4-367.4 to 280.9-302.9 ps, the partitions from 346.6-429.0 to 305.4-370.6 ps; skew among the top's flops and
SRAMs from 107.8 to 54.1 ps, across the hierarchy from 124.6 to 104.6 ps. The latest partition sinks are
``u_port2``'s: at the tree stage its pin arrived 42.7 ps before the target of 138.5 ps and took two pads of about
26 ps, which left it 9.8 ps past the target, while the 12 ps tolerance let ``u_port1`` and ``u_port3`` stay up to
9 ps early.

CI (``.ci/run`` on a clean clone of 575b131): 8 passed, 0 failed.

Capture-skew report
-------------------

``make capture-report CHECK_FROM=signoff`` (scripts of commit 145039f) on partition run 10 and the top's run 7
folder passed at both levels. The top's netlist there is the same file as run 8's, and its SPEF differs from
run 8's only in its date line. The figures equal those of the capture-skew check above. Lines of the two
reports, for the widest port of the top and for the partition alone::

  rx_clk1 SS rise late  spread   2.6 ps (limit 40 ps) pass, d - c from 92.2 ps (rx_data1[14]) to 94.8 ps (rx_ctrl1[1])
  rx_clk1 SS fall late  spread   2.7 ps (limit 40 ps) pass, d - c from 88.0 ps (rx_data1[14]) to 90.6 ps (rx_ctrl1[1])
  rx_clk1 SS worst input rx_ctrl1[1] fall, setup slack 59.0 ps
  rx_clk1 FF fall late  spread   2.4 ps (limit 40 ps) pass, d - c from 35.8 ps (rx_data1[14]) to 38.3 ps (rx_ctrl1[1])
  rx_clk1 FF worst input rx_ctrl1[1] fall, setup slack 126.5 ps
  rx_clk  SS fall late  spread   2.0 ps (limit 40 ps) pass, d - c from -28.1 ps (rx_data[15]) to -26.1 ps (rx_ctrl[1])
  rx_clk  SS worst input rx_ctrl[1] fall, setup slack 178.0 ps
  rx_clk  FF fall late  spread   2.1 ps (limit 40 ps) pass, d - c from -21.3 ps (rx_data[15]) to -19.2 ps (rx_ctrl[1])
  rx_clk  FF worst input rx_ctrl[1] fall, setup slack 185.4 ps

``make checks`` now runs this report in place of the per-corner capture-skew targets, which stay available as
``make check-capture-skew-LEVEL-CORNER``. ``make checks-bad`` passed, with ``capture_skew`` failing its bad case
(four spreads over 40 ps) and the report failing each of its five faulty tables (an input missing, an edge
missing, an unreadable value, a table cut short, and one input 45 ps late, a spread of 46.0 ps). Not run: the TT
corner, shift mode, and the rest of ``make checks``.
