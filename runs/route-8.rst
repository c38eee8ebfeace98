Fanout limit, output hold margin, early-leaf lift, and one make signoff from an empty build
=========================================================================================

Route-8 works on the three misses that route-7 left: the slew of one high-fanout net at the top, the top's
clock insertion (latest flop and skew among the top's flops and SRAMs), and flat hold in the shift mode at one
output port. The fixes landed in commits 7b903cb, 21152d4 and 3664704. Both levels were then built by one
``make signoff`` from an empty build/ on commit 3664704, and a second ``make signoff`` from a clean clone of the
same commit, with its own empty build/ and an empty home folder, gave the same figures.

Slew on a high-fanout net
-------------------------

Route-7's only sign-off miss was net10108, the select ``u_merge.read_index[0]`` after the placement repair had
buffered it: one SLVT BUFx10 driving 100 loads within a box of 22 um. Measured on route-7's routed top at SS
(a scratch STA session on the final database with the sign-off's extraction):

==========================  ===============================  ================
figure                      placement estimate               extraction
==========================  ===============================  ================
driver output slew                                           59.3 ps
worst load slew             120.1 ps                         434.3 ps
wire capacitance            38.2 fF                          29.2 fF
sum of segment resistance                                    12.2 kohm
==========================  ===============================  ================

The driver was strong enough and the estimated wire was not short. The detailed router joined the 100 pins in
long chains, and the far loads sat behind kilohms of M1 to M3 segments. The same measurement over every net of
24 loads or more gave 334.8 ps for a 93-load net (net9700) and at most 273.3 ps for every net of 80 loads or
fewer. The fix is a fanout limit of 64 in every repair of the top (flow/cfe_top.tcl, applied in
``repair_electrical``), which splits the nets of that kind and leaves the rest as they were. The partition keeps
no fanout limit. Placement's repair found 53 fanout violations on route-8's top.

Result: no slew or capacitance miss at any corner or mode. The worst slew is 0.307 ns at SS (``wire15782/A``)
against 0.32 ns (top sign-off run 11).

Clock insertion to the top's flops
----------------------------------

Route-7's latest top flop arrived at 361.4 ps at SS, behind the gate tree's far loads, which were fed through
repeaters 40 um apart. Two trial tree stages on saved placements (scratch folders, 6 and 8 threads, placement
estimates at SS; the means and latest figures are the flow log's, the earliest from a scratch STA session on
each tree-stage database) found two more causes on the early side:

=================================================  ==================  ==================  =============
tree stage                                         latest gate group   top registers       earliest
                                                                       (mean, latest)      top register
=================================================  ==================  ==================  =============
route-7 (flow log)                                 336.9 ps            316.0, 353.8 ps
repeaters 80 um apart, route-7's placement         311.5 ps            305.4, 329.5 ps     262.9 ps
as above, with the lift over split copies          311.7 ps            305.6, 329.6 ps     260.6 ps
(the stopped run, tree script of 21152d4)
as above, with own leaves for registers on inner   311.7 ps            303.1, 322.8 ps     292.1 ps
nets (3664704, trial and route-8 alike)
=================================================  ==================  ==================  =============

* Repeaters 80 um apart, the trunk's spacing, in place of 40 um (7b903cb): the gate tree's latest groups came
  in 25 ps earlier.
* The early-leaf lift took only the tree builder's own nets (``clknet_*``). The leaves that the flow's splits had
  copied (``*_part*``) were never lifted, and their registers arrived 42 ps before the mean. The lift now takes
  every buffer net below the hub whose loads are all registers (21152d4).
* A register hanging on an inner net of the tree beside buffers could not be lifted without delaying the
  subtree: ``u_reorder.sram_wdata0[10]_reg`` sat on a split copy of an inner driver at 260.6 ps. Such registers
  now get a leaf buffer of their own before the lift: 30 leaf buffers on route-8 (3664704). A ``make signoff``
  from empty, begun on 7b903cb with its top tree stage reading 21152d4's script, was stopped after that stage
  for this, and the build started again from empty on 3664704.

Route-8 against route-7, from the project's check on the routed layouts (``make checks``, flat at SS):

=====================================  ===============  ===============  ========
figure                                 route-7          route-8          limit
=====================================  ===============  ===============  ========
top flops                              278.3 to 361.4   280.8 to 331.5   350
SRAM clock pins                        313.2 to 340.1   287.6 to 322.0   350
partition flops                        313.3 to 370.1   307.7 to 352.6   595
skew among the top's flops and SRAMs   83.1             50.7             80
skew across the hierarchy              91.7             71.8             100
=====================================  ===============  ===============  ========

Every figure passes at SS and FF. The aim of 85 ps across the hierarchy is met.

Flat hold at the outputs in the shift mode
-------------------------------------------

``out_data[8]`` missed hold by 0.5 ps at FF in route-7's flat shift-mode timing, while the top's own sign-off
passed it. The output budgets count from the registers' mean clock arrival. Flat, the partitions' registers,
about 30 ps later than the top's, join the mean, so the reference pin moved later (221.3 ps at FF against the
top's own mean of 212.1 ps at the tree stage) and the hold budget grew. The repair stages now hold the top's core
outputs to 15 ps of extra hold (a flow-only ``set_output_delay -min`` of -15 ps from the same reference, set in
flow/setup.tcl for the ports listed in flow/cfe_top.tcl). The sign-off constraints are unchanged.

Result (``make checks``, route-8): flat shift-mode hold at FF is +2.7 ps on ``core_clk``, and flat functional hold
at FF +0.6 ps.

The build
---------

``make signoff`` from an empty build/ on 3664704, with the flow at 8 threads, ran from 18:49 to 22:10 (log lines):

::

   flow: cfe_port 1_synth ... flow: cfe_port 10_final, flow: cfe_port 11_views_*
   flow: cfe_top 1_synth ... flow: cfe_top 10_final
   SIGNOFF PASS cfe_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cfe_top (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults
           fail pending/*: nothing fails under the pending row cfe_top:electrical: remove the row
           fail setup_slack_ns: 0.005321, recorded as 0.031762 (within 0.0188)
   checks-bad: every script failed its bad case, as it must
   signoff: make signoff ends with status 1

The partition passed (partition sign-off run 13). The top failed on two items of bookkeeping alone: the pending
row of route-7's slew miss, which nothing failed under any more, and the record, which still held route-7's
setup figure. Every check of the design itself passed. The routed floorplan checks, every project check and
``make checks-bad`` passed in the same run. The pending row was then removed (fe0c0c3) and the figures recorded;
the runs that followed on the same layouts are listed under "Sign-off after the pending list".

Stages of the top (worst core_clk slack, setup at SS and hold at FF, flow estimates; the repair stages hold the
core outputs to their extra 15 ps):

==============  =========  ========  ==============================================================
stage           setup      hold      notes
==============  =========  ========  ==============================================================
placement       +2.6 ps              53 fanout violations, 1,575 repair buffers in 710 nets
tree            +30.3 ps   +7.7 ps   2,448 hold buffers; registers 303.1 ps mean, 322.8 ps latest
shift           n/a        +9.6 ps   411 hold buffers (shift mode)
global route    +32.1 ps   +9.9 ps   0 overflow, no full route; first route -65.8 and -24.5 ps;
                                     606 hold buffers
detailed route  +5.3 ps    +2.7 ps   0 violations, 86 minutes
ECO             +5.3 ps    +2.7 ps   nothing to repair: it acts only on a negative figure
==============  =========  ========  ==============================================================

Detailed route lost 26.8 ps of setup and 7.2 ps of hold against global route (route-7: 31.2 ps). Since neither
went negative, the ECO, which swaps flavours only where a figure is below zero, left the layout as routed.

Sign-off figures of the make signoff run
-----------------------------------------

====================================  ==========================  =================================
figure                                cfe_port (run 13)           cfe_top (run 11)
====================================  ==========================  =================================
setup, worst of all corners and modes +69.9 ps                    +5.3 ps
hold, worst of all corners and modes  +0.55 ps (FF)               +2.7 ps (FF)
slew and capacitance                  met                         met (worst slew 0.307 ns at SS)
clock-pin slew at TT                  50.4 ps                     40.3 ps
static drop                           0.13%                       0.60% VDD, 0.58% VSS (estimate)
power, workload at TT                 3.82 mW                     57.5 mW (estimate), 38.3 mW in macros
cells placed                          20,840                      59,823 of its own
cell area, utilization                3,204.4 um2, 57.8%          9,375.8 um2, 75.1% with macros
DRC, LVS                              clean                       clean
mutants, coverage                     100% and 95%; 99.5%, 98.2%  90% and 80%; 99.3%, 98.9%
====================================  ==========================  =================================

The partition's layout is the same as route-7's: its figures equal partition run 12's.

Project checks (``make checks`` in the same run)
------------------------------------------------

==================================  ================================================  =======
check                               figure                                            verdict
==================================  ================================================  =======
capture report                      spread up to 3.8 ps (partition), 4.1 ps (top,     PASS
                                    flat); rx insertion up to 160.3 ps at SS
clock insertion and skew            see the table above                               PASS
flat timing, func                   setup +5.3 ps at SS, hold +0.6 ps at FF           PASS
flat timing, shift                  hold +2.7 ps at FF                                PASS
Vt mix                              5.1% SLVT in the top, 3.1% in each partition,     PASS
                                    4.0% over all levels (143,183 cells)
reset simulation                    no control output unknown                         PASS
scan shift                          2 chains in the partition, 10 at the top          PASS
routed floorplan checks             both levels, and the top's bad strip case fails   PASS
==================================  ================================================  =======

Hand-off (``make -k handoff handoff-liberty-check`` on route-8's layouts)
-----------------------------------------------------------------------

The stand-alone constraints of both levels (12 files) read cleanly in fresh sessions and matched the original
constraints' slack. The three timing views of each level carry the same arcs. The partition's Liberty view is
still optimistic across the boundary (Liberty slack less flat slack, worst path of each class):

=====================  ==========  ==========  ==========  ==========
class                  SS setup    SS hold     FF setup    FF hold
=====================  ==========  ==========  ==========  ==========
rx inputs              +4.2        +4.3        +2.3        +2.9
into the partitions    +43.6       +8.6        +30.7       +7.5
out of the partitions  -4.4        +21.5       -0.2        +11.2
other classes          0.0         0.0         0.0         0.0
=====================  ==========  ==========  ==========  ==========

The cause is the view's form. write_timing_model gives each input pin one setup figure, taken at the ideal
input slew of the view's session, while the top drives some partition pins at up to about 270 ps of slew at SS.
A scratch STA session on the partition's hand-off netlist, SPEF and SS constraints found a second part: on the
worst pin, 150 ps of slew added 30.9 ps (the first buffer took 48.6 ps against 20.0 ps at an ideal slew), and
the view's setup figure equals the partition's internal path timed without the 5% derates, so the partition's
own OCV is left out of it. Each output arc has one clock-to-output table for early and late paths alike. The pending row
``handoff-liberty-check`` stays, and paths across the boundary are judged flat.

Clean-clone rerun
-----------------

``make signoff`` ran from a clean clone of 3664704 (``git clone``, empty build/, empty home folder, the flow at 8
threads), beside the first run. Its figures equal the first run's at both levels: the partition's setup
0.069943 ns, hold 0.000554 ns and power 3.8214 mW, the top's setup 0.005321 ns, hold 0.002711 ns, power
57.515 mW, 59,823 cells placed and wire length 576,596 um. It ended as the first did: the partition PASS, the top
FAIL on the same two bookkeeping items, every project check and ``make checks-bad`` passing. The lock check was not applicable there, since the clone lies outside the
project's folder.

Sign-off after the pending list
-------------------------------

On commit fe0c0c3 (pending list updated, no design file changed), on route-8's layouts:

=====================  =========================================  =====================================================
level                  run                                        verdict
=====================  =========================================  =====================================================
cfe_port               run 14, ``signoff run --record``           SIGNOFF PASS, 27 passed (record not applicable while
                                                                  it is written); figures unchanged in runs/signoff.csv
cfe_port               run 15, ``signoff run --release``          SIGNOFF PASS, 28 passed
cfe_top                run 12, ``signoff run --record``           SIGNOFF PASS, 29 passed; runs/signoff.csv now holds
                                                                  route-8's figures
cfe_top                run 13, ``signoff run --release``          SIGNOFF PASS, 30 passed (record compared)
=====================  =========================================  =====================================================

Each run had its own ``--out`` folder (build/signoff_record/LEVEL and build/signoff_release/LEVEL), so the
``make signoff`` run's folders, which ``make checks`` reads, stayed as they were.

Weaknesses
----------

* The top's margins are thin: +5.3 ps setup and +2.7 ps hold at sign-off, +0.6 ps flat functional hold at FF.
  The ECO acts only on a negative figure, so it did not restore the 30 ps and 10 ps margins after detailed
  route.
* Detailed route still costs the top about 27 ps of setup against global route (aim: 10 ps).
* The partition's hold is +0.55 ps at FF.
* The partition's Liberty view stays optimistic across the boundary.
* The tree-stage fixes were judged on route-7's and route-8's placements only.
* The output hold margin of 15 ps is a flow-side allowance for the move of the reference in flat timing; it is
  not derived per corner.
