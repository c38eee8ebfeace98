Open items, RTL freeze and known weaknesses
===========================================

This record holds the detail behind the README's lists. Each figure names its run, and the run records beside
this file give the tool's own lines.


Open items
----------

Closed since route-6
~~~~~~~~~~~~~~~~~~~~

* Top slew on long routed nets (route-6, four nets up to 0.570 ns at SS): closed in route-7 by layer RC and
  placement wire RC from the routed top's extraction and a 90 um wire limit for every repair (commit 2a92caa).
* Top static drop (route-6, 1.91% on VSS at ``clock_branch_u_port0``): closed in route-7 by the partitions' grid
  halo of 0.54 um, so that the core grid's straps reach the first row above the partitions (0.89% in route-7,
  0.60% in route-8).
* Top slew on one high-fanout net (route-7, net10108, 100 loads, 0.434 ns at SS): closed in route-8 by a fanout
  limit of 64 in the top's repairs (commit 7b903cb). Route-8's worst slew is 0.307 ns at SS.
* core_clk insertion and skew (route-6: 104.6 ps across the hierarchy; route-7: the top's latest flop at
  361.4 ps and 83.1 ps in the top): closed in route-8 (commits 7b903cb, 21152d4 and 3664704), with the top's flops
  at 280.8 to 331.5 ps, 50.7 ps of skew in the top and 71.8 ps across the hierarchy at SS.
* Flat hold in the shift mode at ``out_data[8]`` (route-7, -0.5 ps at FF): closed in route-8 by 15 ps of extra
  hold on the core outputs in every repair (commit 7b903cb), +2.7 ps at FF.
* The top's TT view without the partition arcs (route-6): closed by commit 490ad04; both levels' three views
  carry the same arcs since route-7.

Hand-off views
~~~~~~~~~~~~~~

``make handoff-liberty-check`` on route-8's layouts found the partition's Liberty view optimistic against flat
timing by 43.6 ps (setup at SS into the partitions), 30.7 ps (setup at FF), 21.5 ps (hold at SS out of the
partitions) and 11.2 ps (hold at FF), against its tolerance of 10 ps. The view gave each input pin one setup
figure, taken at an ideal input slew and without the partition's own derates, and each output arc one table for
early and late paths alike. This is closed for release 1.1. Route-9 refined the views with each level's own
timing (tables over the input slew), and release 1.1 writes an early and a late view per corner, read as the
minimum and maximum library under the reader's own derates. On route-9's layouts the partitions' views agree
with flat timing within 5.4 ps, and the top's own views, timed at its ports, within 7.8 ps on the optimistic
side (``make handoff-liberty-check``, runs/release-1.1.rst).

The top's views stay optimistic for hold at its inputs by up to 7.8 ps at SS. Their constraint tables are timed
with an ideal edge at the clock ports, while a driven clock port's slew (21.7 ps on ``hclk`` at SS under the
hand-off constraints) slows the first clock buffer by 4.4 ps in flat timing. A scratch trial wrote the top's SS
views on route-9's layouts with every constraint table indexed by the clock pin's slew as well (5, 20 and 50 ps),
through a modified copy of flow/view_model.tcl, and ran the wrapper check on them. The optimism at the inputs fell
to 3.3 ps (rx inputs, hold) and 0.3 ps (AHB, hold), and setup at the inputs came within 1.3 ps; the outputs did
not change. The views stage took 1,330 s at SS on 4 threads, against about 450 s on 8 with one-dimensional
tables. It is not in release 1.1, since the partition's early view, which the top was built with, would change
with it, and the top would have to be built again.

Limits of the ECO and of global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO does not add, move or resize cells. It swaps Vt flavours, which keep the wires as routed. Repair with
new cells followed by routing every net again lost the gain in the reroute (route-4: +50.1 ps before it,
-19.2 ps after, and -41.1 ps in a scratch trial), and routing only the touched nets in a new session made the
router route every net over the old wires. Misses that need new cells therefore go back to the stages before
detailed routing.

Global route falls back to a full route when the incremental route after the timing repair overflows. On the
route-6 top this cost the repair's gain (+30 ps before it, -16.6 ps after), which detailed routing and the ECO
then carried. The flow of commit 2a92caa runs the repairs again after a full global route.


RTL freeze
----------

The RTL is frozen. The runs of route-5 and route-6 called for no RTL change, since the partition is signed off
and the top's open items belong to the clock tree and the repairs. After the freeze an RTL change needs a reason
from a report, a review or a failing test. The outlines at freeze, both built in route-6, are goals in the
locked limits since commit 7e84494.

* ``cfe_port``: a die of 59.4 x 99.9 um (core 57.24 x 97.74 um). The north pins, three M5 tracks apiece, set the
  width. The height follows from the scan netlist's cell area at 58% with 14% of growth for the trees and
  repairs. The routed partition's cells and taps fill 57.6% of the core in partition sign-off run 10 and 57.8% in
  run 11. route-5's die of 59.4 x 101.52 um, sized with a sixth of growth, came to 56.8%. A narrower die would put
  the north pins closer than three tracks.
* ``cfe_top``: the die that the floorplan script derives from that row of four partitions, with 10.8 um channels,
  the ingress band and SRAM rows above them and the strip of rows beneath them, 272.16 x 197.1 um (core
  270.0 x 194.94 um).


Known weaknesses
----------------

* Seven mutants of the top survive every sign-off run from top run 3 on. None of them changes an output of
  ``cfe_top`` in any cycle within the specification's clock rates and minimum reset lengths in the functional
  mode. A differential simulation of each mutant's netlist against the RTL over the 12 bench runs and random
  reset runs, and a reading of the RTL, showed this. runs/top-mutants.rst gives the argument for each one and
  corrects the earlier reasons for mutants 106, 109 and 6.
* One mutant of the partition survives, 108 (``flush_cell`` stuck at 0 in ``u_strip.cell_contents``,
  cfe_strip.sv:154). It changes only bytes of ``cell_data`` past ``cell_bytes`` in the last cell of a fragment,
  which the interface leaves undefined and the merge masks, so no test through the top can catch it. Mutants 20,
  23 and 102, which survived partition runs 10 and 11, are caught by the entry pair sweep in ``frames`` and the
  cell buffer fill in ``pool_full``. With that bench the partition's mutant check catches 30 of 30 mutants and 19
  of 20 control mutants. runs/port-mutants.rst gives the argument for each and a differential simulation.
* The ingress FIFO's reset handshake has no formal proof. It rests on the minimum reset length of 32 ns and on
  the bench's reset runs.
* With the output stalled, the split of lost fragments between the partition's OVERFLOW counter and the top's
  POOL_DROP counter depends on timing, so the bench checks both as ranges in its back-up phases.
* The scan shift simulation runs two-state under Verilator, so an unknown value at ``scan_out`` is not seen
  there. The random start state and random SRAM outputs cover this only in part.
* The top's crossing of each rx reset into its partition is listed as ``other`` and is not verified by the
  sign-off's structural search, which does not look inside the partitions. The partition's own run verifies
  the synchronizer behind it.
* The flat timing and clock-insertion scripts read both levels' signed-off netlists, so a result of theirs rests
  on the partition's own extraction and the top's, joined by instance path.
* The routed floorplan check finds a scan chain's last flop as a synchronizer's first stage by the settings'
  name pattern and by a D input fed from a flop of another clock through buffers and inverters. A first stage
  fed through other logic, or a reset synchronizer's (whose D is tied), is found by the name alone.
* The ECO's slew repair swaps only the driver's flavour, so a net whose driver is already SLVT keeps its miss.
* The top's tree-stage fixes (trunk spacing, SRAM feeds, the split of wide tree nets, route-8's leaf lift and
  repeater spacing) were each judged on one or two placements' tree-stage estimates.
* The repairs before routing judge slew on estimated wires. Long nets (route-6) and a net of 100 loads (route-7)
  routed far above their estimates; the 90 um wire limit and the fanout limit of 64 bound both kinds, and
  route-7 and route-8 show no other such net, but the estimate of a net's routed chain is still not modelled.
* Detailed route loses 27 ps (route-8) to 50 ps (route-9) of setup against global route. Route-9's ECO to the
  margins takes it back with SLVT swaps, to +27.8 ps setup and +8.8 ps hold at sign-off.
* The top's views read hold at its inputs up to 7.8 ps optimistic (see "Hand-off views" above).
* Every figure that rests on the SRAMs' abstract models (top power, top IR drop, SRAM paths) is an estimate.

Resolved since route-6:

* The sign-off counted the SRAMs' power twice, from their Liberty views and at the specification's figures
  (87.1 mW for the top in runs 7 and 8). Since commit 537c9d9 it reads views without power groups, and the route-6
  top reads 57.2 mW (estimate).
* The loop over the tree builder's buffer nets in flow/cts_hub.tcl repeated eight lines of the leaf split in
  flow/cts.tcl. Commit 2a92caa folded both into one procedure.
* The view and parasitic-annotation checks of scripts/flat_timing.tcl and scripts/handoff_check.tcl are shared
  procedures in scripts/load_checks.tcl since route-8; the flat timing, clock insertion and hand-off reports of
  route-8 came out the same with them, and ``make checks-bad`` and ``make handoff-bad`` still fail every bad
  case.
