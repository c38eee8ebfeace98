Release 1.1 from a clean clone
==============================

Release 1.1 is commit 762492c. It carries route-9's layouts (built by a9e49d4) and writes each level's timing
views as an early and a late view per corner, read as the minimum and maximum library under the reader's own
derates.

One ``make signoff`` ran on 762492c from a clean clone beside the project's folder, so that the sign-off's lock
check applied, with an empty build/ (a link to an empty folder), an empty home folder, and only PATH, TMPDIR,
FLOW_HOME, PDK_ROOT and PYTHON_EXE in the environment. The flow ran at 8 threads from 10:01 to 14:30 (4 h 29 min,
beside the hand-off targets on a copy of its build from 13:39, and for its first hour beside a CI run and a scratch
views trial). The logs are kept outside the project.

====================================  ===============================================================================
step                                  result
====================================  ===============================================================================
``cfe_port`` sign-off                 SIGNOFF PASS, 28 checks passed (lock 2 of 2 items, record 17 of 17); not
                                      applicable: frozen, macros, antenna, rebuilt, levels, faults
``cfe_top`` sign-off                  SIGNOFF PASS, 30 checks passed (lock 2 of 2 items, record 17 of 17); not
                                      applicable: frozen, antenna, rebuilt, faults
routed floorplan checks               PASS at both levels, and the top's bad strip case failed as it must
``make checks``                       every script PASS: capture skew and the per-port capture report at both
                                      levels, clock insertion at SS and FF, flat timing in both modes at SS and
                                      FF, Vt mix, reset simulation, scan shift
``make checks-bad``                   every script failed its bad case, as it must
end of the run                        ``signoff: make signoff ends with status 0``
====================================  ===============================================================================

The tool's last lines at each level::

    SIGNOFF PASS cfe_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS cfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal route-9's (runs/route-9.rst) to the last digit that the reports give, and runs/signoff.csv's
within its tolerance:

==========  ============  ============  ===========  ==========  ==============  ================  ===========
level       setup (ns)    hold (ns)     power (mW)   drop (%)    cells (um2)     wire length (um)  cells placed
==========  ============  ============  ===========  ==========  ==============  ================  ===========
cfe_port    0.069943      0.000554      3.8214       0.134       3,204.4         143,271           20,840
cfe_top     0.027844      0.008846      57.802       0.610       9,356.0         578,961           59,636
==========  ============  ============  ===========  ==========  ==============  ================  ===========

The top's power and drop rest on the abstract SRAM models and are estimates. The flow's stage reports of the top
(placement, clock tree, global route) came out byte for byte as route-9's, and so did the partition's early
views, which the top was built with. The reports of ``make checks`` (clock insertion, flat timing, capture skew
and report, Vt mix) equal route-9's apart from their header lines.


Hand-off
--------

``make handoff handoff-check``, ``make handoff-liberty-check`` and ``make handoff-bad`` ran in a clean clone of
the same commit, on a copy of the release build taken once ``make signoff`` had finished the layouts and views
(``make gds cfe_port-views sram-power-views``, 13:39), so that they ran beside its sign-off. They wrote the top's
views (``make cfe_top-views``) and every hand-off file, and ended with status 0:

================================  ===================================================================================
target                            result
================================  ===================================================================================
``make handoff``                  both levels collected; six timing views per level with the same pins and arcs
                                  (``cfe_port`` 417 pins and 579 arcs, ``cfe_top`` 262 pins and 541 arcs)
``make handoff-check``            every stand-alone constraints file of both levels at SS, TT and FF in both modes
                                  PASS, largest difference 0.001 ps (834 items a file in the partition, 532 in the
                                  top)
``make handoff-liberty-check``    PASS twice: the partition's early and late views in the top, 28 figures, at most
                                  5.4 ps optimistic (setup out of the partitions at FF); the top's own views at its
                                  ports, 20 figures, at most 7.8 ps optimistic (hold at the rx inputs at SS)
``make handoff-bad``              every case failed as it must: three constraints cases, the partition's late view
                                  with setup cut, its early view with hold cut, the top's late view with setup cut,
                                  the arcs case and both cases of the views stage
================================  ===================================================================================

Their lines::

    liberty_check: 28 figures, largest difference 5.4 ps: PASS
    liberty_check: 20 figures, largest difference 18.9 ps: PASS
    handoff-bad: PASS (the checks failed every bad case, as they must)

The largest difference of the top's views, 18.9 ps, is on the pessimistic side (setup at ``scan_out`` at SS,
whose late paths out of the partitions carry the top's late derate of 1.16). The reports equal those that the
same targets wrote on the project's own build of route-9's layouts with this commit's scripts.

So one ``make signoff`` from an empty build/ on the release commit gave SIGNOFF PASS at both levels with every
project check passing, and the hand-off targets passed on its layouts.
