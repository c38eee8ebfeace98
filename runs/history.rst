Open items, RTL freeze and known weaknesses
===========================================

This record holds the detail behind the README's lists. Each figure names its run, and the run records beside
this file give the tool's own lines.


Open items
----------

Top slew on long nets
~~~~~~~~~~~~~~~~~~~~~

Top sign-off run 7 (route-6, commit 575b131) found 19 pins over the slew limit at SS, up to 0.570 ns against
0.32 ns, with 4 at TT and 10 at FF. They lie on four nets whose drivers, buffers added by the placement repair,
stand 100 to 145 um from their loads. Every repair before routing held slew to 220 ps on estimated wires, which
these nets met. Their routed wires do not. The ECO swaps flavours only and cannot strengthen a driver that is
already SLVT. The row ``cfe_top:electrical`` in signoff/pending holds the figure.

The flow of commit 2a92caa limits every repair to wires of 90 um (``repair_design -max_wire_length 90``), with
layer RC and placement wire RC taken from the routed top's extraction (*Alyara-CFE specification*, "Wire
estimates and repair limits"). The top has not been routed with it yet.

Top static drop
~~~~~~~~~~~~~~~

Top sign-off run 7 read 1.91% on VSS (13.4 mV) against the top's share of 1.5% at ``clock_branch_u_port0``, the
SLVT branch buffer of partition 0's clock pin, in the row just above that partition's halo. With an LVT buffer
there, route-5 read 1.30% at the same cell. VDD passes. The row ``cfe_top:ir`` holds the figure.

The sign-off run with the SRAMs' power counted once (``signoff run signoff/cfe_top.toml --only power,ir`` with
commit 537c9d9 on the route-6 layout) read 1.909% on VSS at the same cell and 0.757% on VDD (0.804% in run 7),
since the hot spot is a clock buffer far from the SRAMs. The branch buffers need a place clear of the
partition's halo, or more vias to the rails of that row.

core_clk skew across the hierarchy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-clock-insertion`` on top run 7 read 104.6 ps of skew across the hierarchy at SS against 100 ps.
Every other limit of that check passes (top flops 266.0 to 320.0 ps, SRAMs 280.9 to 302.9 ps with 54.1 ps of
skew among them, partitions 305.4 to 370.6 ps, and every figure at FF). The latest sinks are ``u_port2``'s. At the
tree stage its pin arrived 42.7 ps before the target of 138.5 ps on its short trunk and took two pads of about
26 ps, which left it 9.8 ps past the target, while the 12 ps tolerance let ``u_port1`` and ``u_port3`` stay up to
9 ps early. The flow of commit 2a92caa balances the partition pins to 6 ps with small pads, and that of commit
079ed42 tries each pad in every size and flavour. Neither has been tried on a routed top yet. No row in
signoff/pending holds this miss yet.

Hand-off views
~~~~~~~~~~~~~~

On route-6, ``make handoff-liberty-check`` (scripts of commit 50ca549) finds the partition's Liberty view
optimistic against flat timing by 55.5 ps (setup at SS into ``cell_ready``), 31.7 ps (setup at FF), 21.3 ps
(hold at SS out of the partition) and 10.9 ps (hold at FF), against its tolerance of 10 ps. The view gives the
``cell_ready`` pin one setup figure whatever its slew, while about 270 ps of slew reaches that pin at SS. Paths
across the partition boundary must be timed flat, as ``make check-flat-timing`` does, which passes on route-6.
The top's TT view of route-6 lacks every arc through a partition (217 arcs against 541 at SS and FF), because
the flow wrote it without the partition's TT view. Commit 490ad04 fixed the flow, and the next build's view will
carry them. No row in signoff/pending holds either miss yet. *Alyara-CFE integration notes*, "Hand-off views",
gives the figures.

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
* The top's tree-stage fixes of route-6 (trunk spacing, SRAM feeds, the split of wide tree nets) were each judged
  on one placement's tree-stage estimates and, for the split, one global route. None was tried on another
  placement.
* The repairs before routing judge slew on estimated wires, which four nets of the top exceeded by up to 350 ps
  once routed (route-6). The 90 um wire limit of commit 2a92caa bounds a driver's distance to its loads, but it
  has not been tried on the top yet.
* The partition's Liberty view is optimistic for paths into and out of the partition (see "Hand-off views"
  above), so the top's own sign-off slack on those paths must be confirmed by flat timing.
* Every figure that rests on the SRAMs' abstract models (top power, top IR drop, SRAM paths) is an estimate.

Resolved since route-6:

* The sign-off counted the SRAMs' power twice, from their Liberty views and at the specification's figures
  (87.1 mW for the top in runs 7 and 8). Since commit 537c9d9 it reads views without power groups, and the route-6
  top reads 57.2 mW (estimate).
* The loop over the tree builder's buffer nets in flow/cts_hub.tcl repeated eight lines of the leaf split in
  flow/cts.tcl. Commit 2a92caa folded both into one procedure.
