Wire estimates set from extraction, 90 um repair limit, drop at the partitions' edge, finer partition balancing
===============================================================================================================

This pass works on the top's four misses of route-6 by their cause: slew on long routed nets, the static drop
at partition 0's clock branch, the skew across the hierarchy, and the hold buffers. Every figure names the run
that gave it. The partition was rebuilt with the scripts of 2a92caa and signed off (partition run 11); its tree
stage and global route were run again under 079ed42, bf13db9 and 7e59c63, which gave identical databases.

Estimates against extraction (route-6 top)
------------------------------------------

The routed top of route-6 (575b131, top sign-off run 8) was measured against its own extraction at SS with
``make wire-rc`` and ``make estimate-compare`` (``BUILD`` pointed at a saved copy of route-6's databases). The
first compares each net's routed length per layer (DEF) with its extracted R and C (SPEF); the second times the
same netlist three ways: with placement estimates on the routed placement, with global-route estimates on the
global route, and with the detailed route's extraction.

Per layer, over nets routed nine tenths on one layer (median, vias taken out at 15 ohm a cut), or a
least-squares fit over every net of 10 um or more where a layer has few such nets:

======  ======  =============  =============  =============  =============
layer   nets    R extracted    R platform     C extracted    C platform
                (ohm/um)       (ohm/um)       (fF/um)        (fF/um)
======  ======  =============  =============  =============  =============
M2      10      32.0 (fit)     46.2           0.173 (fit)    0.185
M3      145     32.4           36.3           0.156          0.154
M4      215     19.8           20.3           0.195          0.189
M5      147     19.4           19.3           0.178          0.172
M6      451     12.4           11.9           0.195          0.176
M7      10      10.9 (fit)     12.5           0.178 (fit)    0.147
======  ======  =============  =============  =============  =============

Per micron of bounding box, nets of up to five pins (``make wire-rc``):

==============  ======  ====================  ================  ================  =================
bounding box    nets    routed / box          R per box um      C per box um      rc per box um2
                        (p10, p50, p90)       (p50, p90, ohm)   (p50, p90, fF)    (p90, ps/um2)
==============  ======  ====================  ================  ================  =================
10 to 30 um     2,845   1.00, 1.03, 1.12      40.6, 54.8        0.190, 0.231      0.0111
30 to 60 um     1,780   1.00, 1.02, 1.62      25.6, 42.7        0.210, 0.321      0.0126
60 to 100 um    798     1.00, 1.09, 1.49      24.3, 38.0        0.236, 0.298      0.0107
100 um and up   359     1.02, 1.27, 1.52      25.6, 36.4        0.256, 0.305      0.0106
60 um and up    1,157   1.00, 1.16, 1.51      24.7, 37.2        0.241, 0.303      0.0106
==============  ======  ====================  ================  ================  =================

The platform's placement estimate is 32.3 ohm and 0.173 fF per micron for every net. On long nets its
capacitance was a third low, and their routes ran 1.27 times the box at the median, up to twice it (net7056,
121 um box, 235 um routed with 118 vias). The four nets of route-6's slew miss were such nets:

==========  ======================  ==================================  ==================================
net         driver                  load slew at SS (ps):               wire delay at SS (ps):
                                    placement, global route, routed     placement, global route, routed
==========  ======================  ==================================  ==================================
net6782     BUFx5 (place buffer)    171.8, 513.0, 569.7                 54.5, 170.8, 190.0
net7056     BUFx2 (place buffer)    163.4, 437.5, 371.4                 39.7, 127.7, 107.5
net7273     BUFx5 (place buffer)    164.3, 286.6, 328.2                 51.4, 93.7, 108.5
net7272     BUFx5 (place buffer)    150.0, 269.7, 321.1                 46.6, 88.4, 106.5
==========  ======================  ==================================  ==================================

(placement estimates with the platform's wire RC; the global-route estimate is the flow's global route of
route-6, before its repair.) The placement repair judged these nets at 150 to 172 ps and left them; the global
route saw them over the limit, but its repair ran before the full route that replaced the incremental one
(see below), and nothing repaired them after it.

Worst 200 setup endpoints at SS, extracted slack less estimated slack, on route-6's detailed route (9_drt, before
the ECO; routed WNS -51.8 ps):

==============================================  =========  =========  =========  =========
estimate                                        mean       median     min        max
==============================================  =========  =========  =========  =========
placement, platform wire RC                     -115.6     -118.8     -276.9     -20.5
placement, wire RC of this pass                 -37.7      -39.4      -214.1     +65.1
global route, platform layer RC                 -40.1      -39.4      -74.0      -13.9
global route, layer RC of this pass             -39.2      -38.3      -73.7      -15.7
==============================================  =========  =========  =========  =========

(The two platform rows come from the same measurement run by hand before ``make estimate-compare`` existed; the
other two from ``make estimate-compare`` with the scripts of 079ed42.) With the new wire RC the placement estimate is as
close to the routed timing as the global-route estimate. Neither is within 10 ps: both read the worst paths
about 39 ps better than the extraction, and per net the global route's wire delay was 5.0 ps short on average
(28.8 ps at most). The per-layer figures are close to the platform's, so setting them changed the global
route's estimate little; the gap comes from the routes themselves, the detailed router's detours and vias beyond
the global route's guides. The flow's setup margin at global route (30 ps at the top) covers most of it.

What the flow takes from this:

* Layer R and C in the table above for global-route estimates, and 24.7 ohm and 0.241 fF per micron for
  placement estimates (the median per micron of box over nets of 60 um and more), in flow/setup.tcl.
* A wire-length limit for every repair (placement, tree stage, global route): at the 90th percentile of rc per
  micron of box on long nets (0.0106 ps/um2), a wire adds 2.2 x rcL^2/2 of slew at its far end, and the 100 ps
  between the top's 220 ps target and the 320 ps limit allows L = 93 um. The repairs use 90 um
  (``repair_design -max_wire_length 90``). The derivation is in the specification's floorplan section.

Static drop at the partitions' north edge (route-6 top)
-------------------------------------------------------

The sign-off's drop map of route-6 (top sign-off run 8, VSS, worst per 10 um tile, mV) shows one row of tiles
far above the rest, the row just north of the partitions (y = 100 to 110 um):

============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
x (um)        0       30      60      90      120     150     180     210     240     270
============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
y 110 to 120  1.2     1.4     1.1     1.3     1.1     1.5     0.8     0.9     0.4     0.3
y 100 to 110  13.4    10.9    1.1     11.1    3.9     10.1    9.4     3.4     7.3     7.3
============  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

(every third tile shown.) The ten worst instances all sit on the VSS rail at y = 105.30 um, the first row above
partition 0's 1.08 um halo: ``clock_branch_u_port0`` (13.37 mV, 1.91%), then fillers and a tap cell of the same
row from x = 1.1 to 22.6 um at 13.35 mV. The drop falls to about 1 mV in the channels between partitions and
rises again over each partition, so the rail was fed only in the channels. The core grid's M5 straps were cut at
the partitions' grid halo of 1.08 um, which ends exactly on that rail, so the rail had no via to M5 over a
partition's width. With the halo at 0.54 um the straps reach past the rail (flow/cfe_top.tcl).

Global route's overflow after the repair
----------------------------------------

In route-6 the incremental route after the timing repair stopped with GRT-0116 on eight gcells, each
overflowed by one horizontal track, at x = 118 to 127 um and y = 119 to 121 um: the rows just below
``u_reorder.u_desc_sram0`` and the halo of the SRAM row (grt_congestion_timing.rpt). The cells there fill 27 to
45% of the rows (``6_place`` density over 9 x 2.16 um bins), so the cause was wiring, not cell density: the nets
named in the report are mostly the place-repair buffers' long nets (net6775 to net6958) from the crossbar to the
pool banks, which run east and west along the south edge of the SRAM row, where M2 to M4 are blocked above them.
The full route that replaced the incremental one cleared it, but its new routes undid the repair (+30.2 ps before,
-16.6 ps after at SS).

Two changes answer it. The 90 um limit breaks those long nets into buffered pieces that the router can lay on
the upper layers, and global route now repairs again after any full route, up to three rounds. In route-7 the
incremental routes after both repairs left no overflow (``repair round 1, 0 full routes``), and setup held at
+30.5 ps at SS after the last route, against +30.0 ps reported by the repair itself.

Clock tree
----------

Three changes aim at the skew across the hierarchy (104.6 ps at SS in route-6, against 100 ps):

* The partition pins are balanced to within 6 ps, with a BUFx2 SLVT pad once a pin is less than 30 ps early,
  and each pad is then tried in every size and flavour from BUFx2 to BUFx5 (SLVT, LVT, RVT) and the one nearest
  the target kept. The SLVT pad alone adds about 19 ps in front of a partition pin, and left two pins 9.2 and
  10.2 ps late in a first try of this pass (tree stage, stopped). With the trim, three pins came within 0.6 ps of
  the 140.5 ps target and the fourth (``u_port3``, one pad) 7.3 ps late; after the tree stage's repair the pins
  read 139.3, 141.2, 142.4 and 149.3 ps at SS (tree-stage estimates).
* The top's early leaves are lifted: each leaf of registers below the hub that arrives more than 6 ps before the
  top's mean gets pads in front of its buffer (495 pads over 1,041 leaves). In route-6 the earliest top flops
  arrived at 266.0 ps at SS against a mean of about 300 ps.
* Loads of an inner tree net that lie over 50 um from its driver are fed through repeaters at most 40 um apart
  (26 loads). This answers a hold miss of the first global route of this pass (below), not the skew.

The first global route of this pass (scripts of 079ed42, stopped before detailed routing) read hold at -109.2 ps
at FF, 2,738 endpoints, and the hold repair left -52.8 ps after 625 buffers. The worst path was a scan link into
``u_ingress1.g_context[5].entry[17]_reg/SI``, whose clock ran from the gate tree's root buffer
``clock_gates_48710`` through ``clkbuf_0_clock_gates_48710_clk_part211``. The tree stage's split of wide nets
had put nine copies of the gate tree's root buffer on one BUFx16f net spread over 200 x 70 um (103 fF). The
flow's global route took 158.1 ps from that driver to the copy 58 um away, against 48.7 ps in a plain global
route of the same database without the wide rule and the layer adjustments (a scratch session). The hold miss
was there after the flow's first route already, before any repair (-110.8 ps, a scratch run of the stage's first
half), so holding the clock cells in place during the repair's legalization (bf13db9), tried first, does not
address it; it is kept, since it costs nothing. The repeaters for far loads do: the rebuilt tree's first global
route read hold at -38.7 ps, and the stage ended at +8.1 ps with 645 hold buffers.

The repeaters cost insertion delay. The latest gate group arrived 336.9 ps at the tree stage against 308.8 ps
without them, the balancing pads behind the gates rose from 227 to 426, and the top's registers reached 316.0 ps
on average and 353.8 ps at the latest at SS (tree-stage estimates), over the 350 ps limit. Repeaters 80 um apart,
as on the trunks, would add about half as much; that waits for the next rebuild.

Hold buffers by stage and path class
------------------------------------

``make hold-classes`` follows the worst hold path through each hold buffer at FF (placement estimates of the
stage's database) and counts the buffers by the stage that added them:

======================  =====================  =====================
class                   route-6                route-7
                        tree, shift, global    tree, shift, global
======================  =====================  =====================
SRAM inputs             2,021, 0, 57           1,826, 30, 61
scan links              492, 1, 100            412, 4, 330
top register to         73, 1, 28              43, 0, 244
register (core_clk)
hclk registers          20, 1, 3               7, 0, 8
partition boundary      6, 360, 2              5, 361, 2
total                   2,612, 388, 190        2,293, 395, 645
======================  =====================  =====================

(route-6 counted on the saved databases of that run with the scripts of 786cc19.) Most of the tree stage's
buffers serve the SRAMs' 50 ps hold time, which the kit's abstract view gives at every corner. The SRAMs' clocks
are balanced to the top's mean, and their write registers often arrive earlier: in route-6's shift stage a
bank's write register was clocked at 174.8 ps at FF and its SRAM at 211.4 ps. The median capture-less-launch
skew on those paths is -9.5 ps in route-7 (-18.8 ps in route-6), so the tree no longer works against them, but
the 50 ps remain. Clocking each SRAM earlier than its write registers would remove most of them, at the cost of
the skew within the top and across the hierarchy, which left no room for it in this pass. The partition
boundary's buffers are the shift mode's, on the scan ports between the top and the partitions. Only the
register-to-register class follows the tree's skew, and it is small at the tree stage (43 buffers); after
global route it rose to 244, with the scan links, since the global route's clock arrivals differ from the tree
stage's estimates more than before (the far-load repeaters and the 495 leaf pads are new).

Results
-------

Both levels were built at 8 threads: the partition with the scripts of 2a92caa (its tree stage and global route
then ran again under 079ed42, bf13db9 and 7e59c63 and gave identical databases), the top with those of 7e59c63
from its tree stage on (placement under 2a92caa). The partition was signed off twice: run 11 with the bench of
2a92caa, run 12 with that of 5845e34, which adds two bench phases. The top's sign-off run 9 failed only on a
pending row for the drop that no longer failed; with the row removed, run 10 on the same layout is recorded in
runs/signoff.csv.

cfe_port
~~~~~~~~

=======================  ============  ============  ============  ============  ============
figure                   placement     clock tree    global route  detail route  ECO
=======================  ============  ============  ============  ============  ============
core_clk WNS (SS)        +90.1 ps      +75.7 ps      +75.4 ps      +70.4 ps      nothing to do
core_clk hold (FF)                     +3.5 ps       +5.0 ps       +0.6 ps
overflow                                             0
DRC (router)                                                       0
=======================  ============  ============  ============  ============  ============

Sign-off run 12: SIGNOFF PASS, 27 passed. Setup +69.9 ps, hold +0.55 ps, drop 0.134% (VSS), power 3.82 mW,
utilization 57.8%, cell area 3,204.4 um2, 20,840 cells, clock-pin slew 50.4 ps at TT (30.0 ps in run 10),
mutants 100% (30 of 30) and 95% (19 of 20), die 5,934.1 um2 against the goal of 5,934.0 to 5,934.1 um2.

cfe_top
~~~~~~~

=======================  ============  ============  ============  ============  ============
figure                   placement     clock tree    global route  detail route  ECO
=======================  ============  ============  ============  ============  ============
core_clk WNS (SS)        +3.0 ps       +29.8 ps      +30.5 ps      -0.7 ps       +31.8 ps
core_clk hold (FF)                     +7.9 ps       +8.1 ps       +5.4 ps       +8.6 ps
overflow                                             0
DRC (router)                                                       0
slew and cap misses                                                120           118
=======================  ============  ============  ============  ============  ============

route-6 for comparison: detail route -51.8 ps after +30 ps before global route's full route and -16.6 ps after
it. The detail route now lost 31 ps against global route's estimate (35 ps in route-6, measured from -16.6 ps),
and 1,060 buffers of the global route's repair (842 nets over 90 um) and 1,079 of the placement's (650 nets) keep
long nets short. ``make estimate-compare`` on route-7's detail route, worst 200 endpoints, extracted less
estimated slack: placement -17.0 ps mean (-83.5 to +70.7), global route -18.5 ps (-43.8 to +21.2), against
-37.7 and -39.2 ps on route-6's layout. The aim of 10 ps is not reached.

Sign-off run 10, SIGNOFF OPEN with 28 checks passed (run 9 on the same layout read the same figures): setup +31.8 ps, hold +9.7 ps, power 57.7 mW
(estimate; 38.6 mW of it in the macros), cell area 9,302.2 um2, 50,834 synthesized cells counted by the
sign-off, die 53,643 um2 against the goal, DRC and LVS clean, every group passed but one:

* electrical, open: 109 pins at SS up to 0.434 ns (118 at FF up to 0.466 ns), all loads of net10108, the
  select ``u_merge.read_index[0]`` that the placement repair buffered into one BUFx10 driving 101 loads within
  22 um. The four long nets of route-6 are gone. The repairs set no fanout limit; a limit at the top, or an ECO
  that splits the net, is next.
* ir: the drop passes, 6.24 mV (0.89%) on VSS at ``clock_trunk_25`` in the row under the SRAM row's halo and
  4.48 mV (0.64%) on VDD, against 13.37 mV (1.91%) in route-6. The ten worst VSS instances of route-7 all sit on
  that row at x = 50.9 to 55.5 um and y = 120.42 um (``clock_trunk_25``, ``clock_trunk_26``, ``_60904_``,
  ``_72271_``, ``_72248_`` and fillers, 5.47 to 6.24 mV).

Project checks (``make -k checks CHECK_FROM=signoff`` on partition run 12 and top run 9)
----------------------------------------------------------------------------------------

==================================  ======================================  ===========
check                               figure                                  verdict
==================================  ======================================  ===========
capture report, partition           spread up to 3.8 ps, rx insertion       PASS
                                    142.8 ps at SS (63.1 ps to the
                                    capture flops)
capture report, top (flat)          spread up to 4.1 ps, rx insertion       PASS
                                    up to 160.2 ps at SS
clock insertion, SS                 top flops 278.3 to 361.4 ps, SRAMs      FAIL
                                    313.2 to 340.1 ps, partitions 313.3 to
                                    370.1 ps; top and SRAM skew 83.1 ps,
                                    hierarchy 91.7 ps
clock insertion, FF                 top flops 186.9 to 264.8 ps, hierarchy  PASS
                                    80.9 ps
flat timing, func                   setup +31.8 ps at SS, hold +0.4 ps      PASS
                                    at FF
flat timing, shift                  hold -0.5 ps at FF (``out_data[8]``)    FAIL
Vt mix                              5.8% SLVT in the top, 3.1% in each      PASS
                                    partition, 4.2% over all levels
reset simulation                    0 probes unknown after reset            PASS
==================================  ======================================  ===========

The skew across the hierarchy fell from 104.6 to 91.7 ps (the aim was 85 ps): the earliest top flops rose from
266.0 to 278.3 ps, and the partitions span 313.3 to 370.1 ps. The same change that lifted the early sinks, the
repeaters for the gate tree's far loads, took the latest top flop to 361.4 ps (``u_ingress1.g_context[8]``,
behind its gate), which fails the 350 ps limit and the 80 ps skew among the top's flops and SRAMs. Repeaters
80 um apart instead of 40 um, and a cap on the gate groups that the balancing chases, are the next step.

The flat shift-mode miss is one output port: ``out_data[8]`` leaves ``u_merge.out_data[8]_reg`` (clocked at
176.6 ps at FF) and its hold budget counts from a partition register's clock (``u_port3``'s cell buffer at
221.3 ps), so 230.8 ps of arrival misses 231.3 ps by 0.5 ps. The top's own sign-off, which reads the partition
through its Liberty view, passes it.

The routed floorplan checks (``make cfe_port-check-final cfe_top-check-final cfe_top-check-final-bad``) and
``make checks-bad`` passed. The scan shift passed through the partition's 2 chains and the top's 10 (27,669
flops). Not run on route-7: one ``make signoff`` from an empty build/.

Hand-off (``make -k handoff handoff-liberty-check`` on the route-7 layouts, scripts of 64fb974)
----------------------------------------------------------------------------------------------

The stand-alone constraints of both levels, one per corner and mode, each read cleanly in a fresh session and
matched the original constraints' slack of every clock and port (12 files, all PASS). The three timing views of
each level carry the same pins and arcs (PASS at both levels); the top's typical view now holds the arcs through
the partitions that route-6's lacked. The partition's Liberty view against flat timing, worst path of each
class, Liberty slack less flat slack in ps (positive is optimistic):

=====================  ==========  ==========  ==========  ==========
class                  SS setup    SS hold     FF setup    FF hold
=====================  ==========  ==========  ==========  ==========
rx inputs              +4.2        +4.3        +2.3        +2.9
out_* outputs          0.0         0.0         0.0         0.0
out_ready              0.0         0.0         0.0         0.0
AHB                    0.0         0.0         0.0         0.0
into the partitions    +34.7       +8.5        +21.9       +7.4
out of the partitions  +1.0        +21.1       +4.8        +11.3
=====================  ==========  ==========  ==========  ==========

Four figures are optimistic by more than the check's 10 ps, so ``make handoff-liberty-check`` fails (pending
row ``handoff-liberty-check``); route-6 read +55.5 ps into the partitions at SS. Paths across the partition
boundary are timed flat.

Weaknesses
----------

* The estimates still read the worst 200 paths 17 to 19 ps better than the extraction.
* Holding the clock cells during global route's legalization (bf13db9) was tried on a wrong cause and kept.
* The partition's hold is thin: +0.55 ps at FF in its own sign-off and +0.4 ps flat.
* Each fix of the clock tree was judged on this one placement.
