Route-17: the top with the per-front push entry (stopped in detailed route)
===========================================================================

Route-17 is the layout of the RTL at 4f650b0, which adds to route-16's RTL the per-front push entry of the
merge (70b0678) and the armed assertions of the merge and the reorder unit. Its flow adds a hold repair after the
global route's final setup repair (70b0678), the top's detailed route at 14 threads (5c9a704) and the hold repair
that runs again past a net it cannot buffer (7009102).

How it was built
----------------

The build began from a copy of route-16's partition stages. The partition's synthesis netlist matched, and its
global route ran again for the changed ``flow/grt.tcl`` and wrote the same database, so its later stages, views
and GDS were reused. The top ran from synthesis at 8 threads.

==========================================  ==================  ==================
Figure                                      Route-16            Route-17
==========================================  ==================  ==================
Top synthesis, logic cells / flops          58,858 / 15,228     58,709 / 15,228
Top die                                     272.16 x 213.3 um   272.16 x 212.76 um
Tree stage                                  2,557 s             3,077 s
Global route, after repair round 1          (not kept)          -20.6 ps setup
Global route, end of stage                  +25.1 ps setup      -19.1 ps setup
Global route, end of stage, TNS / hold      0 / -10.4 ps        -119.8 ps / +10.0 ps
Global route, overflow / time               0 / not kept        0 / 5,601 s
==========================================  ==================  ==================

The first global route stopped in its second repair round. Round 1 ended at -20.6 ps of setup; round 2's setup
repair left -24.9 ps (``u_reorder.read_msg[57]_reg/D``, "Unable to repair all setup violations"), and its hold
repair found 116 endpoints and stopped on an error of the resizer::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_reorder.decide_msg\[20\]_reg/QN'.

The resizer drops from the loads that it picked to delay every load it may not touch, and fails when none is
left. The stage's hold repairs now keep such a net from the repair and run it again (7009102).

The second global route, with 7009102, ran to its end in 5,601 s with no overflow. Its hold repair met RSZ-3009 once more, on the same
driver, and went on with that net kept from it (``hold repair cannot buffer at
u_reorder.decide_msg[20]_reg/QN, net _001752_ kept from it``). It left
core_clk at -19.1 ps of setup (TNS -119.8 ps) at SS and +10.0 ps of hold at FF; the rx clocks kept 0.2 to
1.2 ps. Its detailed route started at 14 threads and had reached its third optimization iteration (5,902
violations at 10%) after 2 h 23 min when the session that ran it ended. It was not started again: the size
check and the outline (below) ask for a change of the RTL and of the floorplan, so this layout can no longer be
the one signed off.

Partition sign-off
------------------

``signoff run signoff/cfe_port.toml -j 6`` on this build at 7009102: SIGNOFF PASS, 28 checks passed (lock, record 17 of 17, gatesim, mutants, drc, lvs and slack among them), with route-9's figures: setup +69.9 ps, hold +0.55 ps, 3.82 mW. The gate-level
simulation passed 24 of 24 items; before the assertions were armed it passed 0 of 24, the reorder unit's
urgent-pick assertion firing at 4 ns when the registers powered up as ones.

Detailed route threads
----------------------

A scratch run of the top's detailed route on route-16's global route at 6 threads ended its first iteration at
40,357 violations, the same count as route-16's run at 8 threads. It was stopped in its second iteration.

Open
----

- Route-17's top was never routed in detail nor signed off. Its RTL kept the release store in flops, which took
  the size check (58,709 logic cells against 48,000) and the die (272.16 x 212.76 um against the outline fixed
  at freeze) past their limits. Route-18 (runs/route-18.rst) lays out the mend.
- The global route ended at -19.1 ps of setup, against +25.1 ps at the end of route-16's stage, on a die 0.54 um
  lower; the paths were not read, since the run was stopped.
