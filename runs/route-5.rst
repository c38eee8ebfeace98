No fanout limit, slew repaired to 260 ps, denser M5 at the top
================================================================

Both levels were rebuilt at the flow's 8 threads: the partition with ``make cfe_port-views`` (scripts of
07ad389; its ECO found nothing to repair, so the later ECO commits leave its layout as it is), then the top with
``make gds`` against the partition's new views, twice: with the scripts of 4fe4f30 and, from its floorplan, of
4ac961d. Each was signed off with ``signoff run signoff/LEVEL.toml --record``: partition runs 8 and 9, top
runs 5 and 6.

What changed, and why
---------------------

Each change answers a miss of the route-4 sign-off runs.

* No fanout limit. The limit of 24 loads a net had cost the partition about 100 ps of setup at placement
  (route-4 trials p64 and p0) and put weak fanout buffers on the worst paths of both levels.
* ``repair_design`` meets the slow corner's slew limit only, while the scan flops' SE pins load a net more at
  FF: on one 75-load scan-enable net of trial p0, 61 to 80 fF of pins at SS and 74 to 92 fF at FF, and 321.7 ps
  of slew at FF against 320 ps with none over at SS (read from p0's ECO database at both corners). Every
  repair now holds slew to 260 ps at all nets, with the scan controls free, at placement, after the tree, at
  global route (which ran ``repair_design`` under case analysis before) and in the ECO, where the margin is 5%
  instead of 15% of the library's limit.
* Global route repairs setup and hold to the level's margins (30 ps and 10 ps at the top; 0 and 5 ps before).
* The ECO repairs slew and capacitance again after its setup repair, which had cloned and resized cells into
  33 slew misses at the top. Where new cells overlap after legalization among the locked cells, only the cells
  within 5 um of an overlap are freed and legalized again, instead of every cell.
* The top's M5 straps stand 2.7 um apart (5.4 um before). The route-4 drop of 1.69% (11.8 mV) sat at the east
  end of the register channel between bank 1's SRAMs, where the VDD rails ran 5.5 um past their last via to
  M5; a few microns west the drop was under 6 mV. A script that measures each M2 rail's longest run from a
  via (on the top's grid stage alone, in a scratch folder) read 5.48 um worst with 5.4 um straps and 2.78 um
  with 2.7 um straps. A second trial, a wider halo on the SRAMs' own grid with M2 joined to its straps,
  removed the core straps over the rows just above the SRAMs (a 30 um run) and was dropped.
* The routed floorplan check now walks back from every pin on a partition's south half through buffers and
  delay cells to the top input, and fails on any such cell outside the strip or more than 5 um from its pin.
  On the route-4 top it passed (80 pins); on tests/cases/check_floorplan_bad_strip.tcl, a one-row strip, it
  failed with 318 cells outside. ``make signoff`` runs that bad case.

cfe_port
--------

=======================  ============  ============  ============  ============  ============
figure                   placement     clock tree    global route  detail route  ECO
=======================  ============  ============  ============  ============  ============
core_clk WNS (SS)        +100.5 ps     +88.2 ps      +53.2 ps      +59.1 ps      nothing to repair
core_clk hold (FF)                     +3.2 ps       +5.1 ps       +1.5 ps
rx_clk WNS (SS)          +123.9 ps     +190.0 ps     +191.4 ps     +188.8 ps
overflow                                             0
DRC (router)                                                       0
slew and cap. misses                                               0
=======================  ============  ============  ============  ============  ============

Placement repair buffered 3 nets (76 buffers); the tree stage added 52 balancing buffers and 715 hold buffers,
the shift stage 1 and global route 48. Detailed routing took 14 minutes. Insertion at the tree stage:
core_clk 231 to 261 ps at SS (mean 246), rx_clk 71 to 166 ps; capture offsets spread 5.4 ps at SS and 3.1 ps
at FF.

A scratch rerun of the global-route stage at 2 threads gave the same figures as the flow's 8-thread run
(+53.2 ps), and with plain ``repair_design`` in place of the scan-free repair +50.0 ps.

Sign-off run 8 (``--record``) failed only on the pending row of route-4's setup miss, under which nothing failed
any more. Run 9, with that row removed::

  SIGNOFF PASS cfe_port: 26 passed
  setup_slack_ns=0.061058 hold_slack_ns=0.001543 power_mw=3.7022 cell_area_um2=3195.9
  utilisation_pct=56.8 ir_drop_pct=0.134 drc_violations=0 clock_slew_ps=27.7
  mutants 93.3% and 90%, coverage 99.5% lines and 98.2% branches, gate level 24 of 24

cfe_top, first layout (scripts of 4fe4f30)
------------------------------------------

=======================  ============  ============  ============  ============  ============
figure                   placement     clock tree    global route  detail route  ECO
=======================  ============  ============  ============  ============  ============
core_clk WNS (SS)        +4.4 ps       +24.1 ps      +25.2 ps      -5.2 ps       +26.6 ps
core_clk TNS (SS)        0             0             0             -9.3 ps
core_clk hold (FF)                     +4.8 ps       +9.9 ps       -1.3 ps       -1.3 ps
rx_clk WNS (SS)          +103.6 ps     +183.3 ps     +52.2 ps      +57.0 ps
overflow                                             0
DRC (router)                                                       0
slew and cap. misses                                               6             5
=======================  ============  ============  ============  ============  ============

The tree stage added 337 balancing buffers, 38 leaf copies and 2,672 hold buffers, the shift stage 469 and
global route 496; the registers arrive 360 ps after the pin on average at SS (385 ps at most). Global route now
repairs setup to the level's 30 ps: before its repair the worst setup read -84.3 ps, after it +25.2 ps (route-4:
-22.2 ps). Detailed routing took 63 minutes.

The ECO went through three forms in this pass, each run on this layout's detailed route (-5.2 ps, -1.3 ps, 6
misses):

* Repair with new and resized cells, then every net routed again (the form of route-4, with the slew repair
  run again after the setup repair and only the cells around an overlap freed). A scratch trial of it on the
  route-4 top, with the 260 ps slew limit, ended at -41.1 ps of setup and -6.3 ps of hold against +50.1 ps and
  +10 ps before the reroute: a slew buffer of the repair stood 46 um from the loads it took over. Stopped on
  this layout before its reroute, since route-4 and the trial both lost the repair's gain in the reroute.
* The same repair with only the touched nets routed again (1,102 nets, 976 of them with wires taken off): the
  router routed every net over the old wires and reached 1.9 million markers after one pass. Stopped.
* Flavour swaps only (commit 4fe4f30): cells on setup paths below the level's 30 ps margin go to SLVT, drivers
  of slew misses to SLVT, cells on hold paths below 10 ps back to LVT where setup keeps its margin. The wires
  and parasitics stand. 449 cells went to SLVT and 62 to LVT in 143 s: setup +26.6 ps, hold -1.3 ps (one
  endpoint, all its cells already LVT), 5 slew misses (one 72-load scan-enable net of the stream table's clock
  gates, driven by an SLVT BUFx24 56 um away, 0.3246 ns at FF).

Sign-off run 5 (``--record``) of this layout::

  SIGNOFF FAIL cfe_top (not signed off): 22 passed; failed: crossings, routing, ir, drc, lvs; open: slack, electrical
  setup_slack_ns=0.026551 hold_slack_ns=-0.001331 power_mw=84.776 cell_area_um2=8807.9
  utilisation_pct=74.1 ir_drop_pct=1.299 clock_slew_ps=47.6 mutants 90% and 80%, coverage 99.3% and 98.9%

* routing, drc and lvs: the ECO had extracted the database before writing it, which drops the router's patches:
  five M2 shapes were missing from the GDS and the router-rule check found 33,931 markers, the deck 28,456 on
  the same spots. Fixed in d54e647 (the ECO times on the detailed route's extraction and never extracts).
* crossings: the hclk scan chain ended on ``u_regs.u_sync_to_hclk.stage1[0]``, since the settings' pattern
  ``*_sync.stage1*`` did not match that synchronizer's name. Fixed in 7a75742 (``*.stage1*``); the routed
  floorplan check also finds such a flop from its D input now, and fails on this layout.
* ir: 1.30% (9.1 mV) on VDD, within 1.5%: only the pending row of route-4's 1.69% failed.
* slack: setup +26.6 ps at SS passes; hold -1.3 ps at FF on one endpoint
  (``u_ingress0.skid0[124]`` to ``u_pool.u_bank1.wdata_q[124]``, clocks 184.6 ps and 280.3 ps after the pin:
  96 ps of skew between the ingress and bank registers at FF).
* electrical: 5 SE pins of the stream table's clock gates at FF, up to 0.3246 ns against 0.32 ns.

cfe_top, second layout (scripts of 4ac961d)
-------------------------------------------

The top was built again from its floorplan with the synchronizer pattern fixed (7a75742), the ECO timing on the
detailed route's extraction (d54e647) and the hold swaps of 4ac961d. Its placement and tree stage read as in
the first layout (the pattern changes only which flop ends the hclk chain); global routing and detailed routing
then came out apart.

=======================  ============  ============  ============  ============  ============
figure                   placement     clock tree    global route  detail route  ECO
=======================  ============  ============  ============  ============  ============
core_clk WNS (SS)        +4.4 ps       +24.1 ps      +4.4 ps       -19.8 ps      +26.1 ps
core_clk TNS (SS)        0             0             0             -70.7 ps
core_clk hold (FF)                     +4.8 ps       +9.7 ps       -1.4 ps       -1.4 ps
overflow                                             0
DRC (router)                                                       0
slew and cap. misses                                               28            27
=======================  ============  ============  ============  ============  ============

Global route read -122.8 ps before its repair (-84.3 ps in the first layout) and +4.4 ps after it; global route
added 360 hold buffers. Detailed routing took 57 minutes. The ECO swapped 522 cells to SLVT and 151 to slower
flavours in 115 s. Left after it: hold -1.4 ps at FF on ``out_ready`` to ``u_merge.out_last_reg``, a path from
an input port (no launch flop to slow, every cell LVT), and 27 slew misses, the worst on a 71-load net driven by
an SLVT BUFx10 at one end of its 23 um span (0.352 ns at SS on ``_79349_/A2``), and the scan-enable net of the
first layout.

Sign-off run 6 (``--record``) of this layout::

  SIGNOFF OPEN cfe_top (not signed off): 27 passed; open: slack, electrical
  setup_slack_ns=0.02606 hold_slack_ns=-0.000183 power_mw=84.763 cell_area_um2=8794.8
  utilisation_pct=74.1 ir_drop_pct=1.304 (VSS; VDD 0.52%) drc_violations=0 router_violations=0
  clock_slew_ps=45.5 mutants 90% and 80%, coverage 99.3% and 98.9%, gate level 24 of 24

* Passing now that failed in run 5: crossings (the hclk chain ends clear of the synchronizer), routing, DRC and
  LVS (the router's patches are in the GDS), ir (the stale row removed). The VDD drop fell from 1.69% in
  route-4 to 0.52%; VSS reads 1.30% at ``clock_branch_u_port0``, the partition clock pin's branch buffer.
* slack: setup +26.1 ps at SS and hold +6.0 ps at FF pass; hold -0.18 ps at SS on one endpoint, top port
  ``scan_in[2]`` to ``u_port1/scan_in[0]``, a path of buffers from a port, so no flop for the ECO to slow.
  The ECO's own last figure (-1.4 ps at FF on ``out_ready``) passes in sign-off's timing.
* electrical: 27 pins at FF up to 0.352 ns and 12 at TT, all on net5775 (71 loads) driven by an SLVT BUFx10
  from one end of its 23 um span. The scan-enable net of the first layout passes here.

Project checks (``make -k checks CHECK_FROM=signoff`` on partition run 9 and top run 6, then
``make cfe_port-check-final cfe_top-check-final cfe_top-check-final-bad``):

=====================  ========================================================================  =======
check                  result                                                                    verdict
=====================  ========================================================================  =======
capture skew           partition 1.5 to 2.1 ps, rx insertion 164.5 ps at SS; flat at the top     PASS
                       up to 20.8 ps, rx insertion 184.9 ps at SS
clock insertion, SS    top flops 328.6 to 412.2 ps, SRAMs 304.4 to 367.4 ps, partitions          FAIL
                       346.6 to 429.0 ps; skew 83.6 ps in the top, 107.8 ps with the SRAMs,
                       124.6 ps across the hierarchy
clock insertion, FF    top and SRAMs 91.4 ps, hierarchy 111.7 ps                                 FAIL
flat timing            func: SS passes; hold -1.3 ps at FF on 3 endpoints (``u_port2``           FAIL
                       outputs into ``u_ingress2.desc_seq_q`` and ``desc_ptime_q``);
                       shift: PASS at SS and FF
Vt mix                 2.4% SLVT at the top, 0.5% in the partition, 1.2% over all levels         PASS
reset simulation       no control output unknown after reset                                     PASS
scan shift             2 chains in the partition, 10 at the top                                  PASS
routed floorplans      partition utilization 56.8%; top channels 10.82 um, 80 strip pins,        PASS
                       chains clear of synchronizers; the bad strip case rejected
=====================  ========================================================================  =======

CI (``.ci/run`` on clean clones of d54e647 and 4ac961d): 8 passed, 0 failed each time.
