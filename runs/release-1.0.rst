Release 1.0 from a clean clone
==============================

One ``make signoff`` ran on the release commit, ``release-1.0`` (ce21217), from a clean clone: ``git clone`` of
the project beside the project's folder, so that the sign-off's lock check applied, ``git checkout release-1.0``,
an empty build/ (a link to an empty folder), an empty home folder, and only PATH, TMPDIR, FLOW_HOME, PDK_ROOT and
PYTHON_EXE in the environment. The flow ran at 8 threads beside the route-9 runs, from 23:30 to 03:10 (3 h 40
min). The log is kept outside the project.

The run rebuilt both levels from their sources and ended with status 0.

====================================  ===============================================================================
step                                  result
====================================  ===============================================================================
``cfe_port`` sign-off                 SIGNOFF PASS, 28 checks passed (lock and record among them); not applicable:
                                      frozen, macros, antenna, rebuilt, levels, faults
``cfe_top`` sign-off                  SIGNOFF PASS, 30 checks passed (lock and record among them); not applicable:
                                      frozen, antenna, rebuilt, faults
routed floorplan checks               PASS at both levels, and the top's bad strip case failed as it must
``make checks``                       every script PASS: capture skew and the per-port capture report at both
                                      levels, clock insertion at SS and FF, flat timing in both modes at SS and
                                      FF, Vt mix, reset simulation, scan shift
``make checks-bad``                   every script failed its bad case, as it must
====================================  ===============================================================================

Its figures equal route-8's (runs/route-8.rst) and lie within the record's tolerance of runs/signoff.csv, which
the record check passed at both levels:

==========  ============  ============  ===========  ==============  ================  ============
level       setup (ns)    hold (ns)     power (mW)   cells (um2)     wire length (um)  synth cells
==========  ============  ============  ===========  ==============  ================  ============
cfe_port    0.069943      0.000554      3.8214       3,204.4         143,270           21,692
cfe_top     0.005321      0.002711      57.515       9,375.8         576,600           50,834
==========  ============  ============  ===========  ==============  ================  ============

The top's power rests on the abstract SRAM models and is an estimate. The reports of ``make checks`` (clock
insertion, flat timing, capture skew and report, Vt mix) came out line for line as route-8's, apart from their
header lines.

So one ``make signoff`` from an empty build/ on the release commit gave SIGNOFF PASS at both levels, and every
project script passed in the same run.

Targets and measured results of release 1.0
--------------------------------------------

This table stood in the README while release 1.0 was current. Its figures come from route-8's ``make signoff``
on 3664704 (partition sign-off run 13, top sign-off run 11, ``make checks`` of the same run), which the clean run
above repeated. Every figure that includes the SRAMs rests on their abstract models and is an estimate.

::

    | target | limit | cfe_port | cfe_top | commit and run |
    |---|---|---|---|---|
    | setup, signoff, worst of SS, TT and FF, both modes | no negative slack | +69.9 ps | +5.3 ps | 3664704, partition run 13, top run 11 |
    | hold, signoff, worst of SS, TT and FF, both modes | no negative slack | +0.55 ps at FF | +2.7 ps at FF | same |
    | slew, capacitance, fanout, signoff | Liberty's limits | met | met (worst slew 0.307 ns at SS against 0.32 ns) | same |
    | a buffer at every port, signoff | all ports | met | met | same |
    | clock-pin slew, signoff | 60 ps at TT | 50.4 ps | 40.3 ps | same |
    | DRC and LVS, signoff | clean | clean (0 router markers, deck clean, LVS by trace) | clean (0 router markers, deck clean, LVS by trace) | same |
    | scan chains clear of synchronizers, signoff crossings | pass | pass | pass | same |
    | die area, signoff goal | the outlines at freeze, 5,934.0 to 5,934.1 um2 and 53,642.6 to 53,642.9 um2 | 59.4 x 99.9 um, goal met | 272.16 x 197.1 um, goal met | same |
    | static IR drop, signoff | 0.5% and 1.5% | 0.13% | 0.60% on VDD, 0.58% on VSS (estimate) | same |
    | power, signoff, workload run at TT | | 3.82 mW | 57.5 mW (estimate), 38.3 mW of it in macros: the ten SRAMs at the specification's figures and the partitions' own runs | same |
    | capture skew per port | 40 ps at SS and FF | up to 3.8 ps | up to 4.1 ps (flat) | `make checks` in the make signoff of 3664704 |
    | rx_clk insertion | 350 ps | 142.8 ps at SS to all rx flops, 63.1 ps to the capture flops | up to 160.3 ps at SS to all rx flops of a port (flat) | same |
    | core_clk insertion and skew | 350, 595, 80 and 100 ps | inside the partition, see the top | top flops 280.8 to 331.5 ps at SS, SRAMs 287.6 to 322.0 ps, partitions 307.7 to 352.6 ps; skew 50.7 ps in the top with the SRAMs and 71.8 ps across the hierarchy; all pass at FF (flat) | same |
    | utilization | 58% in the partition | 57.8% routed (3,204.4 um2 of cells) | 75.1% of the core with macros (9,375.8 um2 of its own cells) | 3664704, partition run 13, top run 11 |
    | SLVT share | at most 25% | 3.1% | 5.1% of its own, 4.0% over all levels (flat) | `make checks` in the make signoff of 3664704 |
    | cells | 22,000 and 16,000 (estimates) | 20,840 placed and routed | 59,823 placed and routed of its own, 143,183 over all levels | same |
    | logic cells after synthesis | at most 66,000 and 48,000 (1.5 x 44,000 and 32,000) | 18,128 | 46,849 | 3664704, partition run 13, top run 11 |
    | output throughput | at least 1,000 words per 1,000 cycles | | 1,000 | bench workload run, top run 11 |
    | frames of known streams dropped | 0 | | 0 | same |
    | bench runs, RTL and gate level | all pass | 12 of 12 on RTL, 24 of 24 at gate level | 12 of 12 on RTL, 24 of 24 at gate level | 3664704, partition run 13, top run 11 |
    | mutants caught | 85% of 30, 70% of 20 | 100%, 95% | 90%, 80% | same |
    | coverage | 90% of lines and branches | 99.5% lines, 98.2% branches | 99.3% lines, 98.9% branches | same |
    | scan shift through every chain | all pass | 2 of 2 chains | 10 of 10 chains | `make checks` in the make signoff of 3664704 |
    | flat timing across the hierarchy | no negative slack | | func setup +5.3 ps at SS and hold +0.6 ps at FF; shift hold +2.7 ps at FF | same |
    | reset simulation, four-state | no control output unknown | | pass | same |
