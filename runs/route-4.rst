Both levels rebuilt: strip under the partitions, shift-mode hold stage, denser top grid
=======================================================================================

Both levels were rebuilt from synthesis with the scripts of commit a2c9ddf: ``make cfe_port-views``, then
``make build/cfe_top/final.gds`` against the partition's new views, each at the flow's 8 threads. The
partition was signed off with ``signoff run signoff/cfe_port.toml --record`` (runs 6 and 7 of the partition).

What changed, and why
---------------------

Each change answers a miss of the route-2 and route-3 sign-off runs.

* The partition's timestamp-latency assertion is armed once the core reset has been seen asserted (the top's
  gate-level runs from random starts failed on it 4 ns in).
* Every top port has a buffer. The rx pins' buffers sit in a strip of eight rows between the die's south edge
  and the partitions' halo, right under the partitions' pins, with the hold delay that the shift mode needs
  there. A soft blockage keeps the global placer out of the strip (see the trials below).
* Hold in the shift mode is repaired in a stage of its own, ``7_shift``, after the clock-tree stage, with the
  shift constraints alone in the session.
* ``repair_design`` runs with ``scan_en`` and ``test_mode`` free after the tree and in the ECO, as it already
  did at placement, so the test-enable net of the clock-gate copies is buffered. It also runs with a limit of
  24 loads a net (see "What this run shows").
* A leaf of the tree builder whose registers spread over more than 30 um gets a copy of its buffer for each
  part: a leaf of the top had spanned an SRAM and reached 270 ps of clock slew.
* The scan-chain regrouping after the tree follows each link through buffers.
* The clock trunk rule keeps the layer's width on M6 and M7, since the deck bars widths of an even multiple of
  the minimum there (39 markers in route-3), and keeps double spacing.
* The top's grid: M5 straps every 5.4 um (10.8 before), M7 every 10.8 um (21.6), M8 and M9 every 10.8 um
  (43.2). route-3 read a static drop of 5.8%, 1.8% of it on average over M7 and M8, and up to 41 mV at clock
  buffers 10 um along the rails from the one M5 strap of a channel between SRAMs.
* Repair margins per level: the top repairs setup to 30 ps at the tree stage and to 50 ps in the ECO, and
  hold to 10 ps; the partition repairs setup to 0 and 20 ps and hold to 5 ps. A hold margin of 10 ps stopped
  the partition's repair on the scan links of the fixed capture row (RSZ-3009, no loads to buffer).

Trial runs of the top to global route
-------------------------------------

Before the top's own pass, its floorplan to global route ran in scratch folders against the partition's views of
route-2 (same LEF outline and pins), one change at a time. Figures are the flow's own, at SS with placement
parasitics.

=======  ===============================================  ================  =====================  ======================
trial    change against the scripts of the pass           global placement  clock gate             registers' tree target
                                                          overflow (tiles)  copies                 at the gate tree (SS)
=======  ===============================================  ================  =====================  ======================
route-3  its layout (7de2d4e)                             0.29%             156                    351.5 ps
t1       strip, M5 5.4 um, M7 10.8 um, M8 and M9 10.8 um  0.78%             453                    408.6 ps
t2       as t1 with M5 at 10.8 um                         0.76%             404                    423.2 ps
t3       as t1 with M7 at 21.6 um                         0.33%             525                    409.2 ps
t4       as t1 with no strip (to placement only)                            (mean spread 53.1 um)
t5       as t1 with the soft blockage over the strip      0.45%
=======  ===============================================  ================  =====================  ======================

The registers of a clock gate spread over 51 um on average in the route-3 placement, 76 to 83 um in t1 to t3 and
53 um in t4. In t1's global placement 914 cells lay in the strip, among them 157 of ``u_ingress1`` and 57 of
``u_ingress2``, a partition's height away from the ingress band: the placer had spread the ingress logic into the
new rows. A soft blockage over the strip keeps the global placer out, and the 80 buffers of the partitions' south
pins are then moved right under their pins, where legalization keeps them. t5 placed only those 80 cells in the
strip, and the mean spread fell to 47.9 um. The denser M7 raised the placer's overflow estimate (t3 against t1),
but t1 routed globally with no overflow, so M7 keeps its 10.8 um pitch for the static drop.

t1 also showed two faults of the first scripts, fixed before the pass: the scan-chain regrouping stopped at the
first fanout buffer on a link (the top's core chain was regrouped over 234 of its flops, and 11,345 hold buffers
followed; 4,670 in t3 with the walk through buffers), and reading the shift constraints into the clock-tree
session and the functional ones back left the reset pins with the shift mode's 5 ns input delay.

cfe_port
--------

=======================  ============  ============  ============  ============  ============
figure                   placement     clock tree    global route  detail route  ECO
=======================  ============  ============  ============  ============  ============
core_clk WNS (SS)        +2.2 ps       +2.5 ps       +0.4 ps       -7.6 ps       -8.5 ps
core_clk hold (FF)                     +4.9 ps       +5.1 ps       +1.5 ps       +0.7 ps
rx_clk WNS (SS)          +123.9 ps     +190.0 ps     +191.8 ps     +189.4 ps     +188.7 ps
overflow                                             0
DRC (router)                                                       0             0
=======================  ============  ============  ============  ============  ============

The tree stage added 708 hold buffers and the shift stage one. Detailed routing took 19 minutes and the ECO
15. Insertion at the tree stage: core_clk 231 to 261 ps at SS (mean 246), rx_clk 71 to 166 ps; capture offsets
spread 5.4 ps at SS and 3.1 ps at FF.

Sign-off run 6 (``--record``) failed slack and electrical: the pending row of the FF slew miss matched nothing
any more, and setup missed by 8.5 ps. Run 7, with that row removed and the setup miss listed::

  SIGNOFF OPEN cfe_port (not signed off): 25 passed; open: slack
  setup_slack_ns=-0.008493 hold_slack_ns=0.000693 power_mw=3.7164 cell_area_um2=3211.4
  utilisation_pct=57.0 ir_drop_pct=0.135 drc_violations=0 mutants 93.3% and 90%, coverage 99.5% and 98.2%

What this run shows
-------------------

The limit of 24 loads a net cost the partition its setup margin. The worst paths now run through buffers that
repair added to split enable nets of 100 loads (``fanout2394``, ``fanout3735``: ``BUFx2`` with 20 to 24
loads, 75 to 85 ps each) into the clock-gate enables of the stream table, whose clocks arrive 130 ps before the
registers'. The same placement scripts with the limit changed gave, at the placement stage (trials p64 and p0,
scratch folders)::

  limit 24 loads:   core_clk WNS +2.2 ps,   19,823 cells, 2,991 um2
  limit 64 loads:   core_clk WNS +50.3 ps,  19,435 cells, 3,000 um2
  no limit:         core_clk WNS +100.9 ps, 19,259 cells, 2,971 um2

Trial p0, the partition without the limit, was carried on to the ECO in its scratch folder (not signed off):
setup +88.1 ps after the tree, +46.4 ps at global route, +50.2 ps after detailed routing and +59.8 ps after the
ECO, hold +4.0 ps. It kept 10 slew misses at FF, all on the scan enable's tree, up to 321.7 ps against 320 ps,
after a repair with a 15% slew margin: the repair meets the slow corner's slew limit, not the fast one's. The
next pass takes the limit out and gives the repair the fast corner's slew limit less a margin.

cfe_top
-------

=======================  ============  ============  ============  ============  ============
figure                   placement     clock tree    global route  detail route  ECO
=======================  ============  ============  ============  ============  ============
core_clk WNS (SS)        +2.6 ps       +28.7 ps      -22.2 ps      -22.2 ps      -19.2 ps
core_clk TNS (SS)        0             0             -234.2 ps     -338.5 ps
core_clk hold (FF)                     +3.3 ps       -4.9 ps       -5.9 ps       -7.4 ps
rx_clk WNS (SS)          +103.6 ps     +183.2 ps     +52.2 ps      +57.0 ps      +57.0 ps
overflow                                             0
DRC (router)                                                       0             0
slew and cap. misses                                               121           33
=======================  ============  ============  ============  ============  ============

The clock-tree stage made 128 clock-gate copies and 60 leaf copies, added 365 balancing buffers and 3,080 hold
buffers, and regrouped the core chain over all its 11,517 flops. Its registers arrive 27 to 399 ps after the
pin at SS (mean 371 ps). The shift stage took the rx pins' hold from -47.9 ps at SS and -39.8 ps at FF to
+19.4 ps and +10.0 ps with 492 delay cells in the strip; that delay is what the rx setup lost between the tree
stage and global route. Detailed routing took 54 minutes (12.5 GB) and the ECO 67 (14.0 GB), most of it routing
every net again; the ECO added 90 buffers for slew, resized 940 cells for setup and added 196 hold buffers, and
every cell was legalized again since the hold buffers found no room among the locked ones. The worst setup
path at global route ran from ``u_merge.cell_number`` through a fanout buffer (``BUFx2``, 24 loads) into a
clock-gate enable.

Sign-off run 3 (``--record``) failed only where a pending row had gone stale: clocks (clock-pin slew now at
most 60 ps at TT), gate-level simulation (25 of 25) and DRC (deck clean) all pass under rows that the
route-3 misses had needed. With those rows removed, run 4 read the same layout; see the README's table. Its
open items:

* slack: setup -19.2 ps at SS on 55 endpoints (``u_reorder.scan_index[0]`` to ``u_reorder.expired[7]`` the
  worst), hold -7.4 ps at FF on 8 endpoints, the same paths in both modes. The shift mode's rx hold passes.
* electrical: 33 pins over 0.32 ns at SS, up to 0.400 ns, 19 at FF up to 0.351 ns, on nets that the ECO's
  setup repair cloned or resized after its slew repair had run. Every port now meets a buffer.
* ir: 1.69% on VDD (11.8 mV) at the clock-gate tree's first buffer, against 5.84% in route-3; VSS passes.
* levels: open through the partition's setup item.

Project checks (``make checks CHECK_FROM=signoff``, then the rest with ``make -k``, on the signed-off netlists and
parasitics; the same layout as runs 3 and 4):

=====================  ====================================================================  ======
check                  result                                                                verdict
=====================  ====================================================================  ======
capture skew           partition 1.4 to 2.1 ps, rx insertion 167 ps at SS; flat at the top    PASS
                       up to 20.9 ps (each rx pin now has its buffer and shift-mode delay
                       in the strip), rx insertion 187 ps at SS
clock insertion, SS    top flops 344 to 407 ps, SRAMs 306 to 380 ps, partitions 324 to       FAIL
                       441 ps; skew 62.9 ps in the top, 100.7 ps with the SRAMs, 134.3 ps
                       across the hierarchy
clock insertion, FF    2 groups over their limits                                            FAIL
flat timing            func: core_clk setup -19.2 ps at SS (67 endpoints), hold -7.4 ps at   FAIL
                       FF (8); shift: PASS at SS and FF
Vt mix                 3.2% SLVT at the top, 0.7% in the partition, 1.7% over all levels     PASS
reset simulation       no control output unknown after reset                                 PASS
scan shift             2 chains in the partition, 10 at the top                              PASS
=====================  ====================================================================  ======

``make checks-bad`` passed before the pass (every script failed its bad case). CI (``.ci/run`` on a clean clone
of c731b94): 8 passed, 0 failed.
