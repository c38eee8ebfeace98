Refined timing views and an ECO to the top's margins
====================================================

Route-9 works on the one item that route-8 left open, the partition's Liberty view against flat timing
(``make handoff-liberty-check``), and on the top's thin margins after detailed route. It also reran release 1.0
from a clean clone. The partition's layout is route-8's: only its timing views were written again. The top was
built again from its floorplan, since the views and its constraints changed.

Release 1.0 from a clean clone
------------------------------

``make signoff`` ran once from a clean clone of ``release-1.0`` (ce21217), cloned beside the project's folder so
that the lock check applied, with its own empty build/ (a link to an empty folder) and an empty home folder, at 8
flow threads beside the route-9 runs (log kept outside the project). It rebuilt both levels from their sources.

=====================  ==========================================  ==========================================
level                  verdict                                     figures
=====================  ==========================================  ==========================================
cfe_port               SIGNOFF PASS, 28 checks (lock and record     setup 0.069943 ns, hold 0.000554 ns,
                       passed)                                     3.8214 mW, 3,204.4 um2 of cells
cfe_top                SIGNOFF PASS, 30 checks (lock and record     setup 0.005321 ns, hold 0.002711 ns,
                       passed)                                     57.515 mW, 9,375.8 um2 of cells, wire length
                                                                   576,600 um
=====================  ==========================================  ==========================================

The figures equal route-8's, and runs/signoff.csv's within its tolerance (the record check passed at both
levels). Every project check passed in the same run, and ``make checks-bad`` failed every bad case as it must. The
reports of ``make checks`` came out line for line as route-8's, apart from their header lines.

Partition timing views
----------------------

Route-8's views were written by ``write_timing_model`` alone. Scratch STA sessions on the partition's hand-off
netlist, SPEF and SS constraints (and route-8's record) found three causes of the optimism:

* each input has one setup and one hold figure, taken at the session's ideal input slew, while the top drives
  ``u_port3/cfg_addr[3]`` at 150 ps of slew at SS;
* those figures leave out the partition's own 5% derates, which the top does not apply to a timing check;
* each output has one clock-to-output table, the late path without derates, which the top reads for early paths
  too, less its early derate of 0.95. The partition's early paths are shorter still: the kit's input pins carry a
  capacitance range (0.39 to 0.53 fF on the rise of BUFx4's A pin, in the SS view), and early paths read its low end. With every
  derate at 1, ``desc_ptime[2]`` takes 284.6 ps early and 304.1 ps late from the ``core_clk`` pin at SS.

A second timing group on the same pin and related pin, with an early table 20 ps lower, did not serve: OpenSTA
kept the first group (scratch session on route-8's top, the worst hold path unchanged).

``flow/view_model.tcl`` refines each view in the views stage, after ``write_timing_model`` and the stage's
reports:

* every setup and hold figure becomes a table over the input pin's slew (5, 20, 50, 100, 200 and 350 ps), timed
  with the partition's derates and no uncertainty, with an input delay of 0 at the related clock's edge: the
  period less the worst slack for setup, the negative slack for hold;
* every clock-to-output table is scaled by the derated early delay over the underated late one, both at the
  constraints' load of 4 fF, and divided by the top's early derate of 0.95, so that the top reads the early path
  as flat;
* the top's constraints derate the partitions' views late by 1.16 (constraints/cfe_top.func.sdc and .shift.sdc;
  flat, the partitions are hierarchical and the line selects nothing), and the refinement stops the stage where a
  late path is longer than 1.16 times its table over 0.95;
* before it writes anything, the refinement times each setup and hold figure as write_timing_model took it (no
  derate, no uncertainty, ideal slew) and stops the stage where one differs from the written figure by more
  than 1 ps. The inputs bounded by a ``set_max_delay -ignore_clock_latency`` (the asynchronous resets) keep their
  written figure, since theirs is not a clocked check's.

``make handoff-bad`` runs the refinement on two bad cases (``scripts/view_model_bad.tcl``): a written setup
figure moved by 5 ps, and a late derate of 1.05. It stopped on each with that case's message.

The top's own views are refined the same way for the chip, where the reader's late derate is not known: the
refinement then reports the largest ratio of a late path to its table, by which the chip is to scale its late
derate on ``cfe_top`` (doc/integration.rst).

Two forms on route-8's layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each form was written from route-8's routed partition in scratch sessions (the views stage's own script, each
corner in a session of its own) and checked with ``scripts/liberty_check.tcl`` against the flat figures of
route-8's layouts, with the top's hand-off constraints of SS and FF and the form's derate line added. Each figure
is view less flat, in ps, so a positive one is optimistic:

=====================  ============  ============  ============  ============  ============  ============
class                  route-8 view                early table, late         late table, early
                                                   derate 1.16 (902d966 with derate 0.86 (902d966)
                                                   a9e49d4)
---------------------  --------------------------  --------------------------  --------------------------
                       SS setup/hold FF setup/hold SS setup/hold FF setup/hold SS setup/hold FF setup/hold
=====================  ============  ============  ============  ============  ============  ============
rx inputs              +4.2 / +4.3   +2.3 / +2.9   -2.1 / +3.2   -1.2 / +1.8   -2.1 / +3.2   -1.2 / +1.8
into the partitions    +43.6 / +8.6  +30.7 / +7.5  -0.7 / +2.5   -0.3 / +1.7   -0.7 / +2.5   -0.3 / +1.7
out of the partitions  -4.4 / +21.5  -0.2 / +11.2  -21.0 / +4.4  -11.7 / +2.4  -4.4 / -6.1   -0.2 / -6.0
=====================  ============  ============  ============  ============  ============  ============

The other classes read 0.0 in every form. Both refined forms pass (largest difference 21.0 and 6.1 ps, against
the limit of 10 ps on the optimistic side).

The late-table form came first. Its derate left hold out of the partitions 6 ps pessimistic, and the top built
with it (run stopped at detailed route, build folder) met 1,400 hold endpoints at global route against route-8's
518: the repair inserted 88 buffers, stopped (RSZ-0064) and left -8.1 ps at FF on a scan link
(``u_reorder.expired[61]_reg`` to ``u_reorder.g_stream[56].state[3]_reg/SI``, 80 ps of clock skew between them)
and -6.0 ps on ``u_port3/desc_arrival[7]`` into ``u_ingress3.desc_arrival_q[7]_reg``, a path with no top cell
but the capture flop. Since hold is the thinner margin at the top and the boundary's setup has 33 ps and more
flat, the early-table form puts the pessimism on setup instead (a9e49d4), and the top was built again with it.

Top's ECO to its margins
------------------------

Route-8's ECO swapped flavours only where a figure was negative, so the top kept the +5.3 ps of setup that
detailed route left. A scratch ECO on route-8's routed top (its 9_drt.odb and extraction, the late-table views
and their constraints, 4 threads), with the swaps run wherever setup lay below the top's margin of 30 ps or hold
below 10 ps, took setup from +5.3 to +29.9 ps with 258 cells to SLVT and 223 cells slowed for hold. Hold stayed
at +1.8 ps, on the path from ``u_port3/desc_ptime[14]`` into ``u_ingress3.desc_ptime_q[14]_reg``, which has no
top cell but the capture flop, and capture flops keep their flavour. The top now runs its ECO that way
(``ECO_TO_MARGINS=1``, 5a66af7); the partition still repairs misses only, so that its layout stands.

The build
---------

``make signoff`` ran on a9e49d4 in the project's build folder, where the partition's layout of route-8 stood: the
partition's stages up to its GDS kept their databases (their inputs' content had not changed; its ECO stage ran
again under 5a66af7's script and found nothing to repair), its views were written again, and the top was built
from its floorplan. Flow at 8 threads, beside the release run until 03:10.

Stage figures of the top (the flow's own reports: placement estimates to the tree stage, global-route estimates,
then the detailed route's extraction; core_clk, setup at SS and hold at FF):

=======================  ==================  ==================  ===========================================
stage                    route-8             route-9             notes
=======================  ==================  ==================  ===========================================
placement                +2.6 / not run      +2.7 / not run
clock tree               +30.3 / +7.7        +29.6 / +3.9        2,474 hold buffers (route-8 2,448); latest
                                                                 top register 338.7 ps at SS (322.8)
shift-mode hold                                                  435 hold buffers (411)
global route             +32.1 / +9.9        +30.5 / +6.2        0 overflow; 327 hold endpoints, 362 buffers
                                                                 (518 and 606)
detailed route           +5.3 / +2.7         -20.0 / +3.1        0 routing violations; TNS -22.2 ps
ECO                      nothing to repair   +27.8 / +7.9        512 cells to SLVT, 398 slowed
=======================  ==================  ==================  ===========================================

Detailed route cost 50.5 ps of setup against global route, against 26.8 ps on route-8. The worst path after it
ran from ``u_ingress0.msg_stream[1]_reg`` to ``u_reorder.read_msg[35]_reg``. The ECO to the margins took it back.

Sign-off
~~~~~~~~

=====================  ==========================================================================================
run                    verdict
=====================  ==========================================================================================
partition run 16       SIGNOFF PASS, 28 checks, in the ``make signoff``: the figures of route-8 (setup +69.9 ps,
                       hold +0.55 ps, 3.82 mW)
top run 14             SIGNOFF FAIL in the ``make signoff`` on the record alone (15 of 17 items: route-8's setup
                       slack, and its 7,592 excepted endpoints against 7,600); the 29 other checks passed
top run 15             ``signoff run --record`` on the same layout: SIGNOFF PASS, 29 checks (record not applicable
                       while it is written); runs/signoff.csv now holds route-9's figures of the top
=====================  ==========================================================================================

Top run 14's figures: setup +27.8 ps at SS (route-8 +5.3), hold +8.8 ps at FF (+2.7), static drop 0.61%
(estimate), 57.8 mW (estimate), 59,636 cells placed with 9,356.0 um2 of cell area (75.0% utilization), wire
length 578,961 um, clock-pin slew 42.3 ps at TT, DRC and LVS clean, mutants 90% and 80%.

The project's checks in the same ``make signoff`` (build/h_scripts), as far as this record reaches:

=====================================  ===============================================  =========
check                                  route-9                                          verdict
=====================================  ===============================================  =========
routed floorplan checks                both levels, the bad strip case failing          PASS
capture skew and per-port report       both levels, SS and FF                           PASS
clock insertion at SS                  top flops 287.7 to 345.0 ps (limit 350), SRAMs   PASS
                                       303.9 to 328.2 ps, partitions 302.2 to 354.8 ps
                                       (595); skew 57.3 ps in the top with the SRAMs
                                       (80) and 67.1 ps across the hierarchy (100)
clock insertion at FF                                                                   PASS
flat timing, functional                setup +27.8 ps at SS, hold +0.6 ps at FF         PASS
flat timing, shift                     hold +8.1 ps at FF                               PASS
Vt mix                                 SLVT 5.9% of the top's cells, 4.3% of the whole  PASS
=====================================  ===============================================  =========

Reset simulation and scan shift passed in the same run, and ``make checks-bad`` failed every bad case as it
must. The ``make signoff`` ended with status 1, for top run 14's record alone. ``make handoff-bad`` was not run
on route-9 (its view-refinement cases ran by hand on route-8's
hand-off partition, and stopped the refinement as they must).

``make handoff-liberty-check`` on route-9's layouts (view less flat, ps; a positive figure is optimistic):

=====================  ==========  ==========  ==========  ==========
class                  SS setup    SS hold     FF setup    FF hold
=====================  ==========  ==========  ==========  ==========
rx inputs              -2.1        +3.2        -1.2        +1.8
into the partitions    -1.3        +2.5        -0.8        +1.6
out of the partitions  -21.3       +4.3        +0.2        +2.7
other classes          0.0         0.0         0.0         0.0
=====================  ==========  ==========  ==========  ==========

Largest difference 21.3 ps, against the limit of 10 ps on the optimistic side: PASS. The pending row
``handoff-liberty-check`` is taken out, and signoff/pending is empty.

The top's views for the chip (``make cfe_top-views``): all 412 refined setup and hold groups agreed with
``write_timing_model``'s figures to 0.00 ps at SS, TT and FF, and the largest late ratio of an output to its
table was 1.134 at SS, 1.133 at TT and 1.132 at FF, at ``scan_out[6]``. ``make handoff-check`` passed every
stand-alone constraints file of both levels, and the arcs check passed at both levels.

What route-9 leaves
-------------------

* The top's record run (top run 15) passed, but no single ``make signoff`` on route-9's commit has given SIGNOFF
  PASS at the top, since the record still held route-8's figures when top run 14 read it.
* Detailed route cost 50.5 ps of setup against global route; the ECO took it back with 512 cells to SLVT.
* The refined partition view is pessimistic by up to 21 ps for setup out of the partitions, and its late derate
  of 1.16 rests on each output's early-to-late ratio at one load of 4 fF.
* The top's latest flop arrives at 345.0 ps at SS flat, 5 ps inside the limit of 350 ps (route-8: 331.5 ps).
