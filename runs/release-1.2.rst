Release 1.2: power and area recovery at the top
===============================================

Release 1.2 takes back power and area that release 1.1's top spent in its implementation, with the function, the
outlines, the partition's layout and every limit unchanged. Release 1.2 has not been cut yet. This record holds
release 1.1's figures, the changes so far with the trial that judged each, and the route-10 build.

Targets
-------

Measured at the top in one clean ``make signoff`` of the release commit, against release 1.1's clean run. The
power and the cell area are goals in signoff/cfe_top.toml, so the sign-off judges them. Each missed target
stands in signoff/pending with route-11's figure.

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

The shift mode no longer times hold from ``rx_data`` and ``rx_ctrl`` (constraints/cfe_top.shift.sdc). Every
capture flop loads SI in shift, so those paths carry nothing, as their setup already did not. The same trial
put 57 buffers in the shift stage against 435.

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
