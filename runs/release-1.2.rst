Release 1.2: power and area recovery at the top
===============================================

Release 1.2 takes back power and area that release 1.1's top spent in its implementation, with the function, the
outlines, the partition's layout and every limit unchanged. Release 1.2 has not been cut yet. This record holds
release 1.1's figures, the changes so far with the trial that judged each, and the builds route-10 to route-13.
Route-11 was the first of the three attempts that the targets allow, route-12 and route-13 the second.

Targets
-------

Measured at the top in one clean ``make signoff`` of the release commit, against release 1.1's clean run. The
power and the cell area are goals in signoff/cfe_top.toml, so the sign-off judges them. Each missed target
stands in signoff/pending with its best build's figure.

============================================  ===================  ======================================
figure                                        release 1.1          release 1.2
============================================  ===================  ======================================
power at TT in the workload (estimate)        57.8 mW              at most 55.8 mW
cell area                                     9,356.0 um2          at most 9,000 um2
hold buffers over all stages                  3,271                at most 1,635
SLVT cells in the top                         3,507 (5.9%)         no more than release 1.1's
every limit of release 1.1                    met                  met
============================================  ===================  ======================================

Release 1.1's power
-------------------

``make power-breakdown`` on release 1.1's clean run (the sign-off's power table at TT in the workload, its
activity and the routed netlist). The SRAMs' figure is the specification's and the partitions' is their own
sign-off's, so both are estimates. The top's own cells reconcile with the sign-off's total to 0.00%.

==================================  ===========  ========
group                               mW           cells
==================================  ===========  ========
clock buffers and inverters         10.003       2,961
clock gates                         0.195        284
registers                           7.010        11,621
logic                               0.878        35,122
hold buffers                        0.176        3,271
repair buffers                      1.183        6,126
port buffers                        0.054        251
SRAMs (specified power)             23.000       10
partitions                          15.285       4
total                               57.802
==================================  ===========  ========

===================  ==========  ========  ==============  =======  ======
unit                 registers   clock     combinational   total    share
===================  ==========  ========  ==============  =======  ======
u_regs               1.846       1.484     0.017           3.346    17.2%
top level            0.091       2.932     0.198           3.222    16.5%
u_reorder            0.633       1.453     0.477           2.563    13.1%
u_merge              0.641       0.749     0.717           2.106    10.8%
u_pool               0.656       0.492     0.101           1.249    6.4%
u_pool.u_bank0 to 3  1.612       1.335     0.513           3.460    17.7%
u_ingress0 to 3      0.874       1.466     0.110           2.452    12.6%
u_ptime_check        0.309       0.206     0.024           0.539    2.8%
u_ptp_time           0.310       0.081     0.134           0.525    2.7%
u_xbar, resets       0.038       0.000     0.001           0.039    0.2%
===================  ==========  ========  ==============  =======  ======

The top level's clock is the tree above the leaves that serves several units: the trunk, the hub, and 949
balancing pads (2.39 mW, from their names in the power table). The 302 leaf buffers take 4.25 mW.

Register groups that are clocked in every cycle but whose outputs change in almost none (toggles per flop and
cycle in the workload): ``u_regs.counter_q`` 896 flops 1.195 mW (0.000), ``u_pool.link_table`` 384 flops
0.487 mW (0.000), the configuration registers of ``u_regs`` (0.000), ``u_ptime_check.previous_key`` 128 flops
0.164 mW (0.000). The banks' ``wdata_q`` and ``rdata`` registers (4 x 128 flops each, 1.54 mW together) change
in 5 and 10% of cycles. These were the candidates for new clock gates.

Release 1.1's hold buffers
--------------------------

``make hold-classes`` on route-9, whose layouts release 1.1 carries (the worst hold path through each buffer at
FF, placement estimates of each stage's database):

======================  ========  =======  ============
class                   tree      shift    global route
======================  ========  =======  ============
SRAM inputs             1,941     51       92
scan links              424       1        161
partition boundary      5         361      38
core_clk registers      94        1        70
hclk registers          10        21       1
total                   2,474     435      362
======================  ========  =======  ============

The partition boundary's 361 shift-stage buffers sit on ``rx_data`` and ``rx_ctrl``, five a pin, not on scan
links. The SRAM inputs' worst paths had a median skew of -21.5 ps at FF: the write registers were clocked
before their SRAM.

Changes and the trials behind them
----------------------------------

Before the first RTL edit, the change plan (which groups get gates, the SRAMs' clock advance, the shift-mode
change, the recovery step) was read against the specification, the interface and the RTL by a reviewer who had
no part in it. Its findings and fixes are in *Alyara-CFE design review*, section "Findings on the power and area
plan of release 1.2".

SRAM clock advance
~~~~~~~~~~~~~~~~~~

Each SRAM clock pin aims ahead of the top's register mean at SS (flow/cts_partitions.tcl), finely balanced and
trimmed. Tree-stage trials on route-9's placement (placement estimates):

=========  =======================  ==========================  ===============================
advance    SRAM pins at SS          latest register at SS       hold buffers, tree and shift
=========  =======================  ==========================  ===============================
none       303.9 to 328.2 ps        345.0 ps (flat, routed)     2,474 and 435 (route-9)
40 ps      261.2 to 280.4 ps        343.9 ps                    1,210 and 57
=========  =======================  ==========================  ===============================

At 40 ps the earliest SRAM pin stood 82.7 ps before the latest register, over the 80 ps limit within the top,
so the advance is 30 ps, as the specification's section on clock trees derives.

Shift-mode hold at the rx pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Route-10 and route-11 did not time hold from ``rx_data`` and ``rx_ctrl`` in the shift mode
(constraints/cfe_top.shift.sdc), since every capture flop loads SI in shift, and the shift stage then took 57 to
83 buffers against 435. The sign-off keeps the hold check of every clocked port: its check ``constrained``
failed on these 72 ports in route-12 trial a, the first full sign-off of a build with the change (route-11's
partial run had left that check out). The specification gives every port a minimum input delay of 0 in shift,
so the hold check stands again from route-12 on, and the shift stage repairs it. Where those buffers come from
is unchanged: the partitions' capture flops are clocked through their rx spines about 140 ps after the pin,
against data that the budget lets change at the pin's edge. No change to the scan or clock structure that removes
them was found within the specification's shift budget; the delay cells below make them fewer.

Clock gates
~~~~~~~~~~~

Gates on the register groups above were written with the existing wrapper (f9eb396, 9bad805). The bench's 12 runs
passed at RTL with both sets of gates, and CI passed with the 45 gates (c80b1ad: the top's mutants and coverage
included). The tree
stage could not balance them within the insertion limit:

=====================================  ==========  ============  ==============  =================  =================
trial (tree stage, estimates)          gate pins   hub loads     gate target     free registers     top registers
=====================================  ==========  ============  ==============  =================  =================
route-9 (no new gates)                 284         2             293.2 ps        in the groups      311.7 ps
45 new gates                           467         8             322.7 ps        218.0 ps           408 ps
45 gates, parts of 48 registers        549         8             330.5 ps        218.7 ps           354.8 ps
15 gates, parts of 128 registers       366         7             327.4 ps        213.2 ps           stopped
the same, two passes of net splits     366         2             327.7 ps        215.6 ps           353.7 ps
15 gates, parts unlimited, two passes  362         2             322.5 ps        215.5 ps           352.5 ps
15 gates, regional gate trees          362         10            296.1 ps        in the groups      394.3 ps
regional roots at the centre           362         10            284.4 ps        in the groups      311.6 ps
late gates moved to the hub            362         10            284.4 ps        in the groups      319.9 ps
gates aimed at the free registers      362         10            214.3 ps        214.3 ps           696.2 ps
=====================================  ==========  ============  ==============  =================  =================

The top registers' figure is the mean arrival at SS that the tree stage aims the registers below the hub at.
The gate tree, one tree from the hub to every gate's clock pin, deepens as gates and their copies are added, and
its upper nets were split until the hub drove 7 to 8 loads through 9 to 13 trunk repeaters (2 loads and 7 in
route-9). Every gate then arrives later, the balancing target (the 0.9 quantile of the groups) follows, and the
free registers are padded up to it, past the 350 ps limit. Limiting the splits to two passes kept the hub at two
loads but left the target at 322.5 to 327.7 ps. Regional gate trees of 160 pins brought the target back to 296.1 ps, but
the gates farthest from the hub arrived up to 360 ps and their leaves up to 462 ps. Feeding the gate tree from the
trunk ahead of the hub left the SRAM pins at 518 to 542 ps, since the script takes their feeds below the hub.
Regional trees whose roots all stand at the centre of the gates came closest: the registers' mean was 311.6 ps,
as in route-9, but the latest register stood at 360.3 ps at SS, with 1,519 hold buffers and setup at +18.2 ps
after the tree stage. Moving the four latest gates to the hub net and padding them down left a free-tree leaf at
356.9 ps. Aiming every gate at the free registers (214.3 ps) moved 355 gates to the hub net, whose load then put
them at 291.6 to 880.3 ps. These trials ran on scratch copies of the flow scripts, none of which landed. The gates are therefore
withdrawn from route-10 (c410a8d), whose RTL is release 1.1's.

Delay-cell pads
~~~~~~~~~~~~~~~

Balancing pads of HB1xp67 to HB4xp67 in place of several BUFx4 pads took the top's register mean from 311.7 to
320.1 ps (tree stage on the route-10 placement): an HB cell's slow edge also slows the cell behind it, so the
pads overshot. Route-10 uses buffer pads as before, and a gate group of many pins keeps them in any case (an
HB4xp67 in front of the free tree added 317 ps).

Detailed route's setup loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On route-9's 200 worst setup endpoints after detailed route (global-route estimates against the detailed route's
extraction, SS), the loss decomposes as follows (slack effect, ps):

=================================  ======  ======  ============
term                               median  mean    worst path
=================================  ======  ======  ============
launch clock                       +21.7   +21.9   +21.7
capture clock                      -19.4   -19.6   -17.7
data-path cells                    0.0     +5.8    -12.6
data-path wires                    -32.1   -30.4   -42.5
slack change                       -21.1   -23.5   -51.2
=================================  ======  ======  ============

The clock is not the cause. The global-route estimate gives the trunks' wide-spaced nets 1.4 times their
extracted capacitance, so it overstates insertion by about 20 ps on both sides of each path. The data wires are
the cause: the detailed router chains the pins of a net of many loads, which doubled the resistance from the
driver to the far loads (``net10072``, 57 loads: 1,759 to 3,475 ohm, 43.6 to 80.2 ps), and nets of 20 loads or
more lay on 185 of the 200 paths. Long nets between repeaters on M5 to M7 add the rest (1.15 to 1.3 times the
estimated capacitance on the worst path). No detour and no layer change was found. Route-10's global route
splits nets of over 32 loads (flow/cfe_top_route.tcl). Wider spacing for long critical nets, which cut the
trunks' capacitance to 0.72 times the estimate, is not tried yet.

Power recovery
~~~~~~~~~~~~~~

Two steps: ``repair_timing -recover_power`` after the global route's repairs (flow/grt.tcl, top only), and a
stage after the ECO (flow/recover.tcl, 9_recover) that swaps SLVT cells on data paths back to LVT where setup at
SS stays 15 ps above zero. Clock nets, port buffers and cells that repair leaves alone keep their cells. On
release 1.1's routed top the stage swapped 716 cells, took the SLVT cells from 3,507 to 2,791 and setup from
+27.8 to +16.3 ps (scratch session). On release 1.1's global-routed top the first step resized 1,818 cells and
took back 138 um2 (scratch session, placement estimates).

Route-10 (c410a8d)
------------------

The top was built from its floorplan on release 1.1's RTL with the SRAM clock advance, the shift-mode rx false
path, the global route's fanout limit of 32, power recovery at global route and the recovery stage after the
ECO, at 8 threads. The partition's stages ran again where their scripts changed and wrote the same databases.

=======================  ==========================  ================================================
stage                    core_clk setup / hold (ps)  notes
=======================  ==========================  ================================================
clock tree               +29.6 / +7.5                1,559 hold buffers (2,474 in route-9); registers
                                                     310.7 ps mean and 338.7 ps latest at SS; SRAM pins
                                                     276.3 to 294.6 ps at SS, 183.2 to 192.3 ps at FF
shift-mode hold          +34.3 / +9.9 (shift)        83 hold buffers (435)
global route             +28.7 / after repair        555 hold buffers (362), 0 overflow
power recovery at        +14.4 / +10.0               2,000 cells resized, 5 hold buffers
global route
detailed route           -27.2 / +2.3                0 routing violations; 314 slew and capacitance
                                                     misses
ECO                      +6.1 / +6.2                 2,140 cells to SLVT, 391 slower; 35 misses left
recovery stage           stopped                     the ECO had left setup below its 15 ps margin
=======================  ==========================  ================================================

``make hold-classes`` on route-10 (tree, shift, global route): SRAM inputs 1,036, 59 and 10; scan links 416, 0
and 270; partition boundary 5, 1 and 30; core_clk registers 92, 2 and 249; hclk registers 10, 21 and 1; 2,202
in all against 3,271. The SRAM inputs' median skew at FF moved from -21.5 to -32.1 ps, so the advance worked as
derived. The global route added 249 buffers on core_clk register paths whose median capture-less-launch skew
read +35.8 ps on global-route estimates, which overstate the trunks' delay (see above); most of those buffers
answer an estimate, not the routed tree.

The global route's power recovery caused the detailed route's misses: the downsized drivers broke the slew
limit once routed, and the ECO, which swaps flavours only, could not mend 35 of them. Route-10 was not signed
off. The recovery at global route is off from ab20dd6 on.

Route-11 (ab20dd6)
------------------

Route-10's database from its global route on, without the global route's power recovery, and with the recovery
stage's check taken against where the ECO leaves the top. The tree stage and the shift-mode hold are route-10's.

=======================  ==========================  ================================================
stage                    core_clk setup / hold (ps)  notes
=======================  ==========================  ================================================
global route             +28.7 / +9.4                555 hold buffers, 0 overflow
detailed route           +4.2 / +3.7                 0 routing violations; 92 slew and capacitance
                                                     misses
ECO                      +31.1 / +7.5                431 cells to SLVT (512 in route-9), 229 slower,
                                                     no misses left
recovery stage           +15.6 / +7.5                756 cells back to LVT, SLVT cells 3,680 to 2,924
=======================  ==========================  ================================================

Detailed route cost 24.5 ps of setup against global route, against 50.5 ps in route-9: the fanout limit of 32
at global route halved the loss. The routed top has 9,315.1 um2 of cells (9,356.0 in release 1.1), 2,197 hold
buffers (160.2 um2, against 3,271 and 238.5 um2), 952 balancing pads and 2,924 SLVT cells (3,507).

``signoff run signoff/cfe_top.toml --only power,slack,electrical`` on route-11 (its own output folder) gave::

    PASS  electrical   13 of 13 items passed, 99 s
    PASS  slack        42 of 42 items passed, 100 s
    PASS  power        8 of 8 items passed, 167 s
    figures: power_mw=42.411 period_ns=0.941 setup_slack_ns=0.015595 hold_slack_ns=0.008569
    SIGNOFF PARTIAL cfe_top (not signed off): 3 passed; ...

That scratch build had no partition sign-off report beside it, so its power leaves out the partitions' 15.285 mW:
with them the top reads 57.70 mW (estimate), against 57.80 mW in release 1.1. The top's own cells take 19.395 mW
(clock network 10.187, registers 7.014, combinational 2.194, leakage 0.221), against 19.500 mW. Without the clock
gates, route-11 saves 0.1 mW.

Targets against route-11
------------------------

====================================  ==============  ===============  ===========================================
figure                                release 1.1     route-11         state
====================================  ==============  ===============  ===========================================
power at TT in the workload           57.8 mW         57.7 mW          missed: the clock gates that carry the
                                                                       saving are not in the build
cell area                             9,356.0 um2     9,315.1 um2      missed
hold buffers over all stages          3,271           2,197            missed (1,559, 83 and 555 by stage)
SLVT cells in the top                 3,507           2,924            met
setup and hold at the top (sign-off)  +27.8, +8.8 ps  +15.6, +8.6 ps   met (partial run: slack, electrical, power)
====================================  ==============  ===============  ===========================================

Route-11 is the first of the three attempts that the targets allow. The full sign-off, the project's checks and
the hand-off targets have not run on it. What the next build needs: a clock structure that takes the gates (the
regional gate trees came within 10 ps of the insertion limit), global-route clock estimates that do not add hold
buffers for skew the routed tree lacks (249 in route-10), and an area saving, which neither the gates (their
registers keep their load logic) nor the hold buffers (78 um2) give in the needed measure.

Second attempt: route-12 and route-13
-------------------------------------

Where route-11's clock power and cell area went
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make power-breakdown`` now counts the balancing pads by their place in the tree (cfee5ad). On route-11's
partial sign-off:

====================  ======  ========
place                 pads    mW
====================  ======  ========
ahead of a gate       453     1.362
behind a gate         103     0.015
elsewhere             396     1.015
====================  ======  ========

A pad behind a gate switches only while the gate is open. Elsewhere means ahead of a leaf of registers (the lift
of early leaves) or of an SRAM or partition pin. In a scratch session on route-11's tree stage (placement
estimates), 237 of the 284 gates had 460 pads ahead of them, and the enables of 227 of those gates kept 75 ps or
more of setup slack at SS, 233 of them 50 ps or more.

The cell area by group, from the cell outlines in a scratch session on route-11's routed database:

=========================================  =======  ==========
group                                      cells    um2
=========================================  =======  ==========
registers (nearly all SDFHx1, 0.3645 um2)  11,621   4,235.9
logic                                      29,455   3,076.4
repair buffers (place, wire, load_slew,    7,028    996.3
fanout, rebuffer and others)
clock buffers                              1,530    402.4
inverters                                  5,665    253.0
hold buffers                               2,197    160.2
balancing pads                             952      84.5
clock gates                                284      78.7
port buffers                               259      27.8
total                                               9,315.1
=========================================  =======  ==========

Of the logic, 5,891 NAND2x1 (515.3 um2) and 3,766 OA211x2 (439.3 um2) are mostly the hold-their-value logic of
the registers that no gate serves. A cell-area cut of 315 um2 is not in the hold buffers (160 um2 in all) nor in
the pads (85 um2); the one group of that size that a change of this release can reach is the registers' own load
logic, which clock gates could replace where the registers have a reset of the gate's domain (the review's
finding keeps it in the registers without one).

Changes
~~~~~~~

- **Pads behind the gates** (764d114, flow/cts.tcl with the top's setting in flow/cts_hub.tcl). Where the tree
  stage delays a gate's registers, its next pad goes between the gate's output and its tree while the gate's
  enable keeps 70 ps of setup slack at SS, the level's 30 ps setup margin and about 40 ps for the pad. Otherwise
  it goes ahead of the gate as before. The partition keeps its pads ahead of its gates, so its layout is unchanged.
- **Delay cells for hold repair** (764d114, flow/corners.tcl and flow/cfe_top.tcl). The platform bars every cell
  named ``*xp*`` and so the kit's delay cells, and hold repair strung BUFx2 cells of 11 ps at FF. The top frees
  HB1xp67 to HB4xp67 for hold repair alone; the repair takes HB4xp67, 28.6 ps at FF for 0.102 um2.
- **Shift-mode hold at the rx pins timed again** (764d114), as described above.
- **Early leaves lifted to 12 ps** (a19808a, flow/cts_partitions.tcl with the top's setting in
  flow/cts_hub.tcl). The lift of early leaves below the hub stops 12 ps before the top's register mean instead of
  6 ps. The 6 ps dated from route-6, when the earliest leaf set the skew across the hierarchy; the SRAM pins, 30 ps
  ahead of the mean since route-10, now set both skew figures.

The tree stage of a19808a wrote a layout byte-identical to the scratch trial that had judged the 12 ps
(DEF compared), and that of 764d114's scripts one byte-identical to route-12's.

Trials that did not land:

- **Weaker leaf drivers instead of lift pads.** Each early leaf tried weaker drivers (BUFx12f in LVT, BUFx10,
  BUFx8) before any pad. In a scratch session on route-11's tree stage a BUFx8 in LVT added 9 to 11 ps at SS
  with 20 to 27 ps of clock slew, and a BUFx6f or smaller added no more. The first version read the arrivals
  only up to each register's clock pin, which the timer had not updated after a swap, and changed no leaf; the
  second timed each trial swap fully and had not finished the top's 1,097 leaves after 25 minutes of the tree
  stage, so it was stopped. The 12 ps lift serves the same end.
- **Route-12 trial a** (764d114's tree and hold repair with the shift-mode rx hold cut): routed, ECO and
  recovery passed, and the full sign-off passed every check it reached but ``constrained`` (72 rx ports timed
  for setup with hold cut) before it was stopped. Its power table put the top's own cells at 18.423 mW against
  route-11's 19.395 mW, so 56.71 mW with the SRAMs' 23.0 mW and the partitions' 15.285 mW (estimate), with
  1,275 hold buffers and 3,031 SLVT cells.
- A ``make signoff`` of 9d79fcb begun as a release candidate at the start of this attempt stopped at the top's
  tree stage and was not resumed, since route-12 supersedes 9d79fcb.

Route-12 (764d114) and route-13 (a19808a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both were built at 8 threads from route-10's placement, which the changes do not touch, in scratch copies of the
build: the tree, shift and global-route stages by the stage scripts directly, the later stages by ``make``. The
partition's layout is route-11's. Route-12 carries the pads behind the gates, the delay cells for hold repair and
the shift-mode rx hold; route-13 adds the 12 ps lift.

=======================  ===========================  ===========================  ===============================
stage                    route-12 setup / hold (ps)   route-13 setup / hold (ps)   notes (route-12; route-13)
=======================  ===========================  ===========================  ===============================
clock tree               +30.5 / +6.9                 +30.3 / +8.2                 registers' mean 310.8 and
                                                                                   308.0 ps at SS, latest 343.4
                                                                                   and 338.7 ps; 347 of the gates'
                                                                                   418 pads behind them in both
shift-mode hold          (shift stage)                (shift stage)                182; 162 hold cells
global route             +10.9 / +7.2                 +26.8 / +10.0                0 overflow in both
detailed route           -4.5 / +5.2                  +7.2 / +2.6                  0 routing violations; 94 and 99
                                                                                   slew and capacitance misses
ECO                      +31.1 / +7.4                 +22.4 / +7.3                 671 and 530 cells to SLVT, 127
                                                                                   and 121 slower; 24 misses left
                                                                                   in route-12, none in route-13
recovery stage           +16.0 / +7.4                 +15.6 / +7.3                 831 and 820 cells to LVT; SLVT
                                                                                   cells 2,990 and 2,718
=======================  ===========================  ===========================  ===============================

``make hold-classes`` on each build's tree, shift and global-route databases:

======================  =====================  =====================
class                   route-12               route-13
======================  =====================  =====================
SRAM inputs             464, 23, 19            410, 4, 5
scan links              323, 1, 110            310, 0, 160
partition boundary      2, 144, 65             2, 144, 89
core_clk registers      58, 1, 55              53, 1, 292
hclk registers          10, 13, 1              10, 13, 1
total                   857, 182, 250 (1,289)  785, 162, 547 (1,494)
======================  =====================  =====================

Every hold cell is an HB4xp67. The global route of route-13 added 292 buffers on core_clk register paths whose
worst skew read a median +19.6 ps on global-route estimates; route-12's added 55. The two trees differ only in
the lift, so most of that difference answers the global route's estimate of the clock (runs/release-1.2.rst,
route-10), not the tree.

A partial sign-off of each (its own output folder for route-12; ``--only
power,slack,electrical,clocks,constrained,sdc,exceptions,corners,parasitics,size`` for route-13) gave::

    route-12: FAIL  electrical   11 of 13 items passed
                      fail slew/func/SS: 24 pins over; worst _60045_/B 0.3395 ns (at most 0.32)
              FAIL  slack        41 of 42 items passed
                      fail hold/shift/FF: -0.002856 ns (at least 0), rx_data1[0] to u_port1/rx_data[0]; 58 of 24682 endpoints miss, by 0.098 ns in all
              PASS  power        8 of 8 items passed
              figures: power_mw=56.723 period_ns=0.941 setup_slack_ns=0.016044 hold_slack_ns=-0.002856

    route-13: PASS  size         2 of 2 items passed
              PASS  electrical   13 of 13 items passed
              PASS  parasitics   3 of 3 items passed
              PASS  corners      11 of 11 items passed
              FAIL  slack        41 of 42 items passed
                      fail hold/shift/FF: -0.002856 ns (at least 0), rx_data1[0] to u_port1/rx_data[0]; 58 of 24682 endpoints miss, by 0.098 ns in all
              PASS  power        8 of 8 items passed
              PASS  constrained  19 of 19 items passed
              PASS  clocks       16 of 16 items passed
              PASS  exceptions   3 of 3 items passed
              PASS  sdc          25 of 25 items passed
              figures: synth_cells=50834 power_mw=56.699 period_ns=0.941 setup_slack_ns=0.015564 hold_slack_ns=-0.002856

Both builds miss shift-mode hold at the same 58 rx endpoints by the same amounts, so the cause lies in what they
share. After its repair the shift stage read the worst hold of the four rx clocks at +14.3 to +35.9 ps at FF on
placement estimates (route-13's log), so the loss came later. On the worst pin, ``rx_data1[0]``, the shift stage put two HB4xp67 cells on the path, one
ahead of the port buffer and one between it and the partition pin; the global route's functional setup repair
removed the second (databases of route-13's shift, global-route and final stages compared in a scratch
session). The functional stages neither time the shift mode nor keep its hold cells, and 70 of the 1,494 hold
cells that the stages placed were gone from route-13's routed top. Two repairs were tried and did not land:

- RVT flavours in the recovery stage (scratch copy of flow/recover.tcl): with every buffer and delay cell of
  those paths in RVT, functional setup fell to +1.8 ps, below the stage's 15 ps margin, so it made no swap.
- The rx pins held 15 ps beyond the shift stage's margin (scratch copy of flow/shift_hold.tcl): the stage wrote
  a database byte-identical to route-13's, since those paths already stood above it.

The next build keeps the shift stage's hold cells through the later repairs.

``make power-breakdown`` on route-13's partial sign-off, against route-11's:

====================================  ==========  ==========
group (mW)                            route-11    route-13
====================================  ==========  ==========
clock buffers and inverters           9.991       8.931
clock gates                           0.196       0.252
registers                             7.014       7.014
logic                                 0.878       0.896
hold buffers                          0.076       0.028
repair buffers                        1.185       1.221
port buffers                          0.055       0.055
top's own cells                       19.395      18.397
total with the SRAMs and partitions   57.70       56.699
====================================  ==========  ==========

Pads ahead of gates fell from 453 (1.362 mW) to 67 (0.210 mW), with 368 behind gates (0.018 mW), and the pads
elsewhere from 396 (1.015 mW) to 266 (0.718 mW). Route-12 read 56.723 mW, with 65 pads ahead of gates and 385
elsewhere (0.985 mW). The 119 pads that the 12 ps lift took out saved 0.27 mW of pad power, but the top's own
cells read only 0.024 mW below route-12's: the other clock buffers took 0.22 mW more. That difference is not yet
explained. Route-11's partial sign-off had no partition report beside it, so its table holds the partitions at
zero; the 57.70 mW adds their 15.285 mW.

Targets after the second attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================================  ==============  ===============  ===============  ==========================
figure                                release 1.1     route-11         route-13         state
====================================  ==============  ===============  ===============  ==========================
power at TT in the workload           57.8 mW         57.70 mW         56.699 mW        missed by 0.9 mW
(estimate)
cell area                             9,356.0 um2     9,315.1 um2      9,294.9 um2      missed by 295 um2
hold buffers over all stages          3,271           2,197            1,494            met
SLVT cells in the top                 3,507           2,924            2,718            met
setup at the top (sign-off)           +27.8 ps        +15.6 ps         +15.6 ps         met
hold at the top (sign-off)            +8.8 ps         +8.6 ps          -2.9 ps          missed in shift mode at
                                                                                        58 rx endpoints
====================================  ==============  ===============  ===============  ==========================

Route-13's cell area is read from the cell outlines of its routed database, fill, decap and tap cells left out
(scratch session, the same reading that gives route-11's 9,315.1 um2); route-12's reads 9,274.0 um2. Route-13 is the second of the three attempts.
Its full sign-off, the project's checks and the hand-off targets have not run on it. What is left:

- **Power**, 0.9 mW over the goal. The pads behind the gates and the 12 ps lift took the top's own cells from
  19.395 to 18.397 mW. What is left in the clock is the registers' own clock power (7.0 mW) and the leaf buffers,
  which only clock gates on the groups that load in few cycles reduce (about 3.5 mW of register and leaf power in
  release 1.1's breakdown). The gates wait on a tree that balances them within the insertion limit.
- **Cell area**, 295 um2 over the goal. The hold cells in the routed top went from 160.2 to 145.3 um2 (2,197
  BUFx2 to 1,424 HB4xp67, some of the stages' cells having been removed again by later repairs) and the pads from
  84.5 to 64.8 um2. No change of this attempt reaches a group of the size needed; the registers' load logic is
  the one that does, through the same gates.
- **Shift-mode hold at 58 rx endpoints**, -2.9 ps: a new miss of this attempt. The global route's setup repair
  removes shift-stage hold cells that the functional mode does not need. It stands in signoff/pending as
  ``cfe_top:slack:hold/shift/FF`` with route-13's figure until a build keeps those cells.

Shift-mode hold cells kept
~~~~~~~~~~~~~~~~~~~~~~~~~~

The shift stage now marks the hold cells that it adds dont_touch at the top (``keep_shift_hold`` in the top's
settings), so the functional repairs of the later stages can neither resize nor remove them. The first clean run
of this change (ae623b4) stopped in the shift stage: global_connect skips a cell marked dont_touch, and the
stage's supply check found 324 supply pins of the 162 kept cells on no net. fe741cf marks them after
global_connect. On route-13's tree the stage then kept 162 cells and every supply pin was joined (scratch run of
the stage script), and the release candidate's run below kept the same 162.

Third attempt: clock gates at the leaves
----------------------------------------

The second attempt left the clock gates of release 1.2's plan waiting on a tree that balances them within the
insertion limit. Every earlier trial hung a gate of many registers in front of a tree of its own, so the gate and
that tree arrived 100 to 150 ps after the gate's clock pin, and the free registers were padded up to them. This
attempt keeps the 15 gates of 9bad805 in the RTL (2,754 registers: each port's counters, the configuration and
snapshot registers, the link table, the port keys, and each bank's write and read data) and moves them to the
leaves of the register tree:

- Before the tree builder runs, the registers of each listed gate hang on the root with the free registers, and
  the gate itself is taken out.
- Below each inner net of the built tree whose leaves reach such registers, the leaves' registers are grouped
  again by gate, the free ones as a group of their own. Each group is halved until no part holds more than 16
  registers or spans more than 20 um, the tree builder's own cluster limits. Each part of a gate gets a copy of
  the gate (ICGx3 up to four registers, ICGx5 above), each free part a leaf buffer.
- An inner net that then drives more than 16 leaves gets a copy of its driver for each part of up to 16.

A gate copy then adds no level to the tree. It is slower than a leaf buffer, about 34 ps against 26 ps at SS into
10 to 14 registers.

The trials ran on a scratch build of the gates' RTL, synthesized and placed at 6 threads, so their placement is
not route-10's. Figures are the tree stage's, on placement estimates at SS:

=========================================  ================  ====================  ===============  ==========
trial                                      gate copies       latest register       hold buffers     lift pads
=========================================  ================  ====================  ===============  ==========
copies beside the leaf buffers             486               405.4 ps              928              785
regrouped below each inner net             261               367.4 ps              not read         not read
and inner nets split at 16 leaves          261               356.9 ps              791              not read
and late copies on the kit's DC gates      261 (19 DC)       358.5 ps              795              not read
regrouped parts also split at 20 um        307               351.9 ps              866              274
=========================================  ================  ====================  ===============  ==========

Route-13's tree stage read 338.5 ps, 785 hold buffers and 264 lift pads on route-10's placement.

- Beside the leaf buffers, the copies of one inner net reached 98 loads, since the configuration and counter
  registers of ``u_regs`` share leaves among five gates.
- Regrouped without splitting, nets of 19 to 34 leaves gave the copies' clock pins 100 to 154 ps of slew.
- The kit's ICGx5p33DC to ICGx8DC gates are 7 to 9 ps faster than an ICGx5, but their 5.9 fF clock pin, against
  2.2 fF, delayed the other leaves on the same net. The free ``u_ptp_time`` leaves then reached 357 ps, so that
  step was taken out again.
- Regrouped parts of 12 registers over 31 um put them at 357 ps, which the 20 um split fixed.

The latest registers are the configuration and snapshot registers of ``u_regs``, behind gate copies on the west
edge, 130 um from the hub. Their inner nets arrive about 15 ps later than route-13's, and a gate copy adds about
8 ps more than a leaf buffer.

Route-14 (8cb009f) is the last trial's tree stage taken to GDS by ``make`` at 6 threads in the scratch build, with
the shift stage of fe741cf. Its stage scripts equal 8cb009f's but for one comment in flow/cts.tcl. A partial
sign-off (``--only power,slack,electrical,clocks,parasitics,size,corners``, in its own output folder) and the
project's clock-insertion check on its layout gave::

    PASS  power        8 of 8 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 35 pins over; worst u_merge.g_buffer[2].u_data_gate.u_icg/SE 0.3515 ns (at most 0.32)
            fail slew/shift/SS: 35 pins over; worst u_merge.g_buffer[2].u_data_gate.u_icg/SE 0.3515 ns (at most 0.32)
    FAIL  slack        42 of 43 items passed
            fail pending/hold/shift/FF: nothing fails under the pending row cfe_top:slack:hold/shift/FF: remove the row
    PASS  clocks       16 of 16 items passed
    figures: synth_cells=50907 power_mw=52.225 period_ns=0.941 setup_slack_ns=0.007022 hold_slack_ns=0.008671

    group             sinks    min_ps    max_ps  limit_ps   skew_ps  limit_ps  status
    top               11517     280.8     348.9       350      68.1         -  pass
    top and SRAMs     11527     280.3     348.9       350      68.6        80  pass
    hierarchy         24815     280.3     360.1       595      79.8       100  pass
    clock_insertion: cfe_top SS: PASS
    clock_insertion: cfe_top FF: PASS

On the routed layout the latest top register came in 3 ps earlier than the tree stage's estimate, where
fe741cf's came in 22 ps later (below). The other figures of route-14:

=================================  ==================  ==================  ===================
figure                             fe741cf clean run   route-14            target
=================================  ==================  ==================  ===================
power at TT (estimate)             56.715 mW           52.225 mW           at most 55.8 mW
cell area                          9,303.1 um2         9,457.7 um2         at most 9,000 um2
hold buffers over all stages       1,494               1,417               at most 1,635
SLVT cells                         2,804               3,059               at most 3,507
setup, hold (sign-off)             +7.0, +10.0 ps      +7.0, +8.7 ps       no negative slack
latest top register, SS (flat)     360.1 ps            348.9 ps            350 ps
skew within the top, SS (flat)     96.4 ps             68.6 ps             80 ps
slew and capacitance misses        0                   35                  0
=================================  ==================  ==================  ===================

Route-14's cell area is read from its cell outlines in a scratch session (the same reading gives 9,301.9 um2 for
fe741cf's layout, whose sign-off reads 9,303.1). Its hold buffers are 866, 149 and 402 by stage
(``make hold-classes``). Not run on route-14: the rest of the sign-off (bench at gate level, equivalence,
mutants, drc, lvs, ir and the others), the project's checks other than the clock insertion, and the hand-off
targets. The 35 slew misses are scan-enable pins of existing gates that share nets with the leaf gate copies,
which add 307 SE loads; the repair that left them over is not yet traced.

Release candidate run of fe741cf
--------------------------------

One ``make signoff`` from a clean clone of fe741cf (route-13's scripts with the kept shift-stage hold cells), with
an empty build/ and an empty home folder, at 8 threads, took 2 h 40 min. Its tree stage and global route match
route-13's (785, 162 and 547 hold buffers by stage, 162 kept cells)::

    SIGNOFF PASS cfe_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    FAIL  slack        42 of 43 items passed
            fail pending/hold/shift/FF: nothing fails under the pending row cfe_top:slack:hold/shift/FF: remove the row
    OPEN  goals        4 of 6 items passed
            fail power_mw: 56.715 (at most 55.8)
            fail cell_area_um2: 9303.1 (at most 9000)
    FAIL  record       16 of 17 items passed
            fail setup_slack_ns: 0.007022, recorded as 0.027844 (within 0.0188)
    figures: ... cell_area_um2=9303.1 ... power_mw=56.715 period_ns=0.941 setup_slack_ns=0.007022 hold_slack_ns=0.010001
    SIGNOFF FAIL cfe_top (not signed off): 27 passed; failed: slack, record; open: goals

The shift-mode hold miss is gone, so its pending row was stale. The record still holds route-9's setup slack. Of
the project's checks, the floorplan check failed on chain 8 (0 flops traced), because its walk stopped at the HB
delay cells that hold repair has placed on scan links since 764d114. 9e1cc5f lets it pass them. With that fix it
passed on this build, as did the capture, flat-timing, Vt-mix, reset and scan-shift checks (``make -k checks``
again on the same build). The clock-insertion check failed::

    top               11519     283.7     360.1       350      76.4         -  FAIL
    top and SRAMs     11529     263.7     360.1       350      96.4        80  FAIL
    clock_insertion: cfe_top SS: FAIL (2 groups over their limits)
    clock_insertion: cfe_top FF: FAIL (1 groups over their limits)

147 registers of ``u_ptp_time`` and ``u_regs`` on the west edge stand over 350 ps at SS, where the tree stage
estimated the latest at 338.5 ps, and one SRAM pin came 19 ps before its 282.5 ps aim. Route-12 and route-13 share
this tree and had no project checks, so both very likely miss these limits as well. ``make handoff``,
``handoff-check``, ``handoff-liberty-check`` (largest difference 20.0 ps) and ``handoff-bad`` passed on a copy of
this build. fe741cf is therefore not a release. The power breakdown of its sign-off matches route-13's to within
0.02 mW in every group.

Targets after the third attempt
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- **Power** is met in route-14 (52.225 mW). Its row in signoff/pending is gone.
- **Cell area** is missed after three attempts: fewer hold buffers (route-11), delay cells and fewer pads
  (route-13), and the gates at the leaves (route-14, 155 um2 more). No change found reaches the 295 um2 still
  needed. Kogge-Stone adders cost 86 um2 against the default tree at synthesis (scratch synthesis of the top), a small part
  of the gap, and the 64-bit time add needs their speed.
- **Hold buffers** (1,417), **SLVT cells** (3,059), setup and hold are met in route-14, and so are the insertion
  and skew limits.
- **Open for the release**: the 35 scan-enable slew misses, the record, and a clean run of the release commit
  with the full sign-off and the project's checks.
