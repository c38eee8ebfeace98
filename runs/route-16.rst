Route-16: the top after the RTL repairs (unfinished)
====================================================

Route-16 is the first layout of the RTL at f440365. In that RTL the release queues are backed by a shared store,
the queue credits are gone, pages are asked for on demand, ``RECORDS`` counts at the release, and tv = 0 keys stay
within the transit window. The run also has the global route stage of 5aefde4.

How it was built
----------------

The partition's synthesis netlist matched that of 06c8896, so its later stages were reused from a build of
06c8896 on the same machine at 8 threads. The top ran from synthesis at 8 threads. The run was stopped in
detailed route at the session's end, so it has no sign-off and no layout picture.

==========================================  ==================  ==================
Figure                                      Before (06c8896)    Route-16
==========================================  ==================  ==================
Top synthesis, logic cells / flops          46,872 / 11,619     58,858 / 15,228
Global route: setup at SS, hold at FF       (not rerun)         +25.1 ps, -10.4 ps
Global route overflow                       (not rerun)         0
==========================================  ==================  ==================

The stage log shows the global route's slew repair finding 210, then 77, then 9 slew violations.

Trial of the final slew repair
------------------------------

The global route stage was run twice by hand on route-15's placement (the build of 06c8896).

- With only the final slew repair, the stage ended at -60.6 ps. The repair split the 64-load ``read_stream`` net
  of the reorder's read stage with a BUFx2 at 184.2 ps of slew and 93.9 ps of delay (``grt_paths.txt``).
- 5aefde4 adds a setup repair after it, with the slew and fanout limits in force. With that, the stage ended at
  +27.0 ps setup, +4.4 ps hold and overflow 0.

Open
----

- The hold miss of -10.4 ps at global route was left for the ECO stage, which the run never reached.
- The size check fails at 58,858 logic cells against 48,000 (``signoff run --only size``), and it stands in
  signoff/pending.
- What route-16 still needs is a full ``make signoff`` from a clean clone.
