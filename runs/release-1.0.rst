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
