cfe_top to GDS and its first whole sign-off
============================================

``cfe_top`` was built from floorplan to detailed route by ``make build/cfe_top/final.gds`` with the scripts
of commit 7de2d4e and the partition's views after its second ECO. Its ECO and fill stages were then run by
hand with the commands that make gives them (flow/eco.tcl of commit 5b4fe5b, flow/finish.tcl), because the
partition's third ECO had changed its Liberty views in the meantime and make would have restarted the top
from its floorplan. The top's stage stamps are therefore stale, and the next ``make`` rebuilds the top. The
partition's LEF did not change. Sign-off then read the partition's final views, GDS and run 5.

Clock tree
----------

The top's own tree had placed its registers 190 to 400 ps after the pin before balancing, and 459 ps on
average after it. Three changes brought the mean to 366 ps at SS at the clock-tree stage. The clock gates
are ``ICGx2_ASAP7_75t_L`` and the trees use ``BUFx12f`` alone. A hub buffer amid the tree roots takes the
port buffer's loads, so the partition trunks no longer load the register tree's root. And the gated groups
are balanced to the arrival that nine in ten of them reach. Two ideas were tried on the placed database and
dropped: hanging each clock gate on the register tree's branches (the top's mean rose to 468 ps, because the
long branch wires slowed the tree), and lifting late gates up their gate tree (the latest group rose to
569 ps). The partition trunks now run from the port buffer through repeaters at most 60 um apart.

=======================  ============  ============  ============  ============  ============
figure                   placement     clock tree    global route  detail route  ECO
=======================  ============  ============  ============  ============  ============
core_clk WNS (SS)        +6.7 ps       +0.8 ps       -0.1 ps       -49.0 ps      -37.5 ps
core_clk TNS (SS)        0             0             -0.1 ps       -1,804.9 ps
core_clk hold (FF)                     +0.1 ps       -2.8 ps       -6.1 ps       -5.3 ps
hclk WNS (SS)            +737.9 ps     +723.6 ps     +721.2 ps     +744.7 ps     +744.5 ps
rx_clk WNS (SS)          +135.0 ps     +192.6 ps     +192.4 ps     +191.7 ps     +191.7 ps
overflow                                             0
DRC (router)                                                       0             0
slew and cap. misses                                               454           254
=======================  ============  ============  ============  ============  ============

The detailed route took 62 minutes on 8 threads (12 GB), and the ECO 55 minutes, most of it routing every
net again. The ECO added 100 buffers for slew, resized 35 cells for setup and added 154 hold buffers. The
hold buffers found no room between locked cells (ten overlaps), so every cell was legalized again.

The worst setup path runs from the crossbar's grant register through ten gates to a bank's write-data
register. Its launch clock arrives at 371 ps and its capture clock at 300 ps, so 71 ps of the 49 ps miss
are clock skew inside the top's own tree.

Sign-off run 1 (``--record``)::

  SIGNOFF FAIL cfe_top: 21 passed; failed: gatesim, structure, ir, drc, slack, clocks, electrical;
  open: levels
  setup_slack_ns=-0.037465 hold_slack_ns=-0.054383 power_mw=84.641 cell_area_um2=8737
  utilisation_pct=75.2 ir_drop_pct=5.84 drc_violations=39 mutants 90% and 80%, coverage 99.3% and 98.9%

Every failure stands in signoff/pending with its figure, apart from structure: ``htrans[0]`` is unread,
since the register block treats SEQ and NONSEQ alike, and its allowance was added to signoff/cfe_top.toml
after this run.

Sign-off run 2, on the same layout with that allowance and the pending list::

  SIGNOFF OPEN cfe_top: 23 passed; open: gatesim, ir, drc, slack, clocks, electrical, levels
  record: 17 of 17 figures within 2% of runs/signoff.csv

Project checks (``make checks CHECK_FROM=signoff``, flat netlists of both levels with their extracted
parasitics):

=====================  ========================================================================  =======
check                  result                                                                    verdict
=====================  ========================================================================  =======
capture skew           3.8 to 4.2 ps spread per port at SS and FF; rx insertion 189 ps           PASS
clock insertion, SS    top 329 to 436 ps, SRAMs 305 to 397 ps, partitions 330 to 422 ps;         FAIL
                       131 ps across the hierarchy
clock insertion, FF    top 202 to 311 ps, SRAMs 183 to 237 ps; 127 ps across the hierarchy       FAIL
flat timing            func: core_clk setup -37.5 ps at SS (41 endpoints), hold -5.3 ps and      FAIL
                       -2.1 ps at FF; shift: rx_clk hold -60.4 ps at SS, -45.2 ps at FF
                       (18 capture paths a port)
Vt mix                 0.8% SLVT over all levels                                                 PASS
reset simulation       RTL and netlists, no control output unknown after reset                   PASS
scan shift             10 chains at the top, 2 at the partition                                  PASS
=====================  ========================================================================  =======

The first flat run read core_clk setup -219 ps, hold -162 ps and rx_clk setup -420 ps at SS. Every one of
those paths was an ingress FIFO crossing inside a partition, timed as a synchronous path because the top's
constraints see the partition as a block. The flat script now bounds those crossings as the partition's own
constraints do, and the second run agrees with the top's own sign-off: the same setup miss, hold misses of a
few picoseconds at FF, and the shift-mode hold misses of the rx pins into the capture flops.
