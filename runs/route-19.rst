Route-19: the RTL repairs with the port and merge order mends
=============================================================

Route-19 is the layout of 76090ff, the RTL of route-18 with two more mends: a port's next report waits until the
records released behind a filled base have left, and the merge takes no head while a port whose list holds
records has no settled head. It started from synthesis on an empty build, since route-18's build was lost. The
partition was laid out again from the same RTL. d920272 changes only the indexing of the report hold, and its
top synthesis netlist is byte-identical to 76090ff's.

Stages
------

The flow ran at 8 threads, the top's detailed route at 14.

=================================  ==========================================  ======================
Stage                              Figure                                      Run time
=================================  ==========================================  ======================
``cfe_port``, synthesis to GDS     18,128 logic cells, as in route-9           about 24 min
``cfe_top``, synthesis             51,928 cells, 47,628 logic cells, 11,270     48 s
                                   flops
``cfe_top``, placement             core_clk +1.2 ps, 54,020 cells, top cell     7 min from the
                                   area 8,415.0 um2, SLVT 0.5%                  floorplan
``cfe_top``, first tree stage      core_clk +27.8 ps, hold +5.4 ps; top         23 min
                                   registers 264.6 to 385.5 ps at SS, mean
                                   338.1 ps
``cfe_top``, first global route    overflow 0; core_clk -2.6 ps, hold +10.0     51 min
                                   ps at FF
=================================  ==========================================  ======================

The synthesis figures are the flow's. ``signoff run signoff/cfe_port.toml -j 6`` on the routed partition, in its own
output folder while the top ran, gave ``SIGNOFF PASS cfe_port: 28 passed`` with setup +69.9 ps and hold +0.55 ps,
the figures of route-9. This is not the one sign-off run of both levels that ``make signoff`` makes. The top stays 372 logic cells under the size check's ceiling of 48,000.
The detailed route of the first tree was stopped after 31 minutes, in its first pass (26,652 violations at 40%),
because the tree missed the insertion limit.

The first tree
--------------

The tree stage put the top's latest register at 385.5 ps at SS against the 350 ps of the insertion limit
(placement estimates), and 2,320 top registers over 345 ps. The register tree's root stood behind three balancing
pads (83 ps), which delayed the free registers to the 0.9 quantile of the gate groups on its net::

    net1 round 1, groups from 228.3 ps (u_ingress3.u_skid0_gate.u_icg_part61)
                        to 328.5 ps (u_merge.g_release[5].u_key_gate.u_icg) for 311.8 ps
    top leaves round 6, groups from 305.9 ps to 367.5 ps (leaf_gate_357_clk) for 317.9 ps

The late gate groups are the queue fronts' and release buffer's gates, which the RTL repairs added to the merge,
and the ingresses' skid and descriptor gates. Each hangs its registers on a small tree of its own behind a gate
tree whose gate pins the clock reaches at 260 to 310 ps. Scratch tree stages on route-19's placement, at 4 or 6
threads beside the main run, each with one change to the top's settings:

==================================================  =========  =========  =========  =========  ==========
change to the top's tree settings                   net1       latest     mean       setup      hold
                                                    target     register                         at FF
==================================================  =========  =========  =========  =========  ==========
none (first tree)                                   311.8 ps   385.5 ps   338.1 ps   +27.8 ps   +5.4 ps
merge queue, release and check gates (T1)           311.2 ps   362.0 ps   327.5 ps   +8.1 ps    +6.3 ps
T1 and the reorder unit's 64 stream gates (T2)      270.7 ps   403.0 ps   366.1 ps   stopped
T1 and the ingresses' skid gates (T3)               325.4 ps   425.9 ps   385.3 ps   stopped
T1 and the ingresses' skid and descriptor gates     282.3 ps   356.8 ps   314.1 ps   +24.7 ps   +7.3 ps
(T4)
T4 with leaf gate copies of at most 12 registers    not read   432.5 ps   386.4 ps   stopped
(T5)
T4 with the banks' leaf gate copies of at most 8    not read   356.0 ps   314.6 ps   stopped
registers (T6)                                      (leaves)
T4 with the root balanced to the median of its      260.1 ps   327.8 ps   288.9 ps   +27.7 ps   +3.0 ps
groups, not to nine in ten (T7)
T4 with the root balanced to seven in ten (T8)      272.5 ps   not read   290.5 ps   stopped
T7 with the SRAM pins 20 ps ahead of the mean (T9)  260.1 ps   327.8 ps   288.9 ps   +27.5 ps   +5.3 ps
==================================================  =========  =========  =========  =========  ==========

The latest register and the mean are of the top's registers at SS. T2, T3 and T5 were stopped once their leaf
balancing had ended late, with a reorder stream gate's group or the padded free registers the latest. T6's latest
leaf group stood at 356.0 ps after its leaf balancing, against 340.3 ps in T4 at the same point, so it was stopped
there too. Their cause
was not traced. 326d7ff takes T4's leaf gates. Its
latest registers are the write data registers of banks 0 and 3 behind leaf gate copies, 126 registers over
350 ps at the tree stage, up to 356.8 ps. On route-14's layout the routed latest register came 3 ps under the tree
stage's estimate, and on fe741cf's 22 ps over it, so the routed figure is not known before extraction.

Later runs
----------

``make signoff`` started again at 326d7ff and reran the top from its floorplan (the settings are an input of every
stage of the top); its placement is the first run's. Its tree stage wrote the same tree as T4, and its global
route took 29 minutes with no overflow, core_clk setup +29.7 ps and hold +10.0 ps at FF. Its detailed route was
stopped after half an hour, once T7 had brought the tree stage's latest register to 327.8 ps.

The root's quantile is a setting of the top's tree stage alone, so ``make signoff`` at b5d28bd reran the top from
its tree stage, which wrote the same tree as T7. Its global route was stopped a few minutes in, when T9 had
ended.

T7 moves the SRAM pins with the registers: they stand at 253.8 to 273.2 ps, 74.0 ps from the latest top register
against the skew limit of 80 ps, and the partitions' registers at about 335 to 345 ps (tree stage), so the skew
across the hierarchy, whose limit is 100 ps, is near 91 ps before routing. T9 (T7 with the SRAM pins 20 ps rather
than 30 ps ahead of the register mean) put them at 272.4 to 286.4 ps with the latest register unchanged at
327.8 ps, setup +27.5 ps and hold +5.3 ps. a044880 takes it, and ``make signoff`` started a fourth time from the
tree stage. Its tree stage wrote T9's tree. Its global route took 35 minutes with no
overflow, core_clk setup +28.6 ps and hold +10.0 ps at FF. It was in its detailed route when this round ended, so
route-19 has no routed layout.

Fifth run
---------

The machine came with an empty build, so ``make signoff`` ran again from synthesis at e6bc0a7 (RTL d920272,
tree settings of a044880). Every stage up to global route repeated the fourth run's figures exactly:

=================================  ==========================================  ======================
Stage                              Figure                                      Run time
=================================  ==========================================  ======================
``cfe_port``, synthesis to views   18,128 logic cells; before the ECO setup     about 62 min (detailed
                                   +70.4 ps, hold +0.6 ps                       route 40 min)
``cfe_top``, synthesis             51,928 cells, 47,628 logic cells, 11,270     81 s
                                   flops
``cfe_top``, placement             core_clk +1.2 ps                             13 min from the
                                                                                floorplan
``cfe_top``, tree stage            core_clk +27.5 ps, hold +5.3 ps; top         43 min
                                   registers 23.7 to 327.8 ps at SS, mean
                                   288.9 ps; SRAM pins 273.4 to 286.4 ps
``cfe_top``, shift-mode hold       151 hold cells                               2.4 min
``cfe_top``, global route          overflow 0; core_clk +28.6 ps, hold +10.0    47 min
                                   ps at FF
``cfe_top``, detailed route        230 violations after pass five, stopped     2 h 50 min
                                   in pass six when the round ended
=================================  ==========================================  ======================

The partition's detailed route and the top's tree stage took about twice their times of earlier runs, because
Verilator builds and bench runs of the bench's new part shared the machine with them (load up to 14 on 15
cores). The detailed route's passes left 32,293, 5,776, 4,303, 676 and 230 violations, the first three after
30, 50 and 35 minutes. No later stage of the top ran, so the routed tree, the ECO and the sign-off have no figures.

Open
----

Route-19 has no finished detailed route and no sign-off of the top, and ``make signoff`` has not run both levels
in one run. The tree of a044880 is judged on placement estimates alone. The fifth run's detailed route passes took
30 to 50 minutes each at 14 threads on a machine shared with bench work, so a run from an empty build needs more
than one round unless the machine runs the layout alone.
