# Runs

## Releases

| release | commit | layouts | clean run | record |
|---|---|---|---|---|
| 1.0 | ce21217 | route-8, built by 3664704 | `make signoff` from a clean clone: `cfe_port` SIGNOFF PASS (28 checks), `cfe_top` SIGNOFF PASS (30 checks), every project check passing | release-1.0.rst |
| 1.1 | 762492c | route-9, built by a9e49d4 | `make signoff` from a clean clone: `cfe_port` SIGNOFF PASS (28 checks), `cfe_top` SIGNOFF PASS (30 checks), every project check passing; hand-off targets passing on its layouts | release-1.1.rst |

## Flow runs

| run | commit | level | stage reached | WNS core_clk (ps) | TNS (ps) | hold (ps) | overflow | DRC | cell area (um2) | cells placed |
|---|---|---|---|---|---|---|---|---|---|---|
| placement-1 | 6f6d72b | cfe_port | placement | +134.1 | 0 | not run | not run | not run | 2,939 | 19,114 |
| placement-1 | 6f6d72b | cfe_top | placement | -94.6 | -1,399 | not run | not run | not run | 8,192 | 53,465 |
| placement-2 | 426dbb5 | cfe_port | placement | +124.0 | 0 | not run | not run | not run | 2,940 | |
| placement-2 | 426dbb5 | cfe_top | placement | +3.8 | 0 | not run | not run | not run | 8,143 | 52,611 |
| placement-3 | 5fb5633 | cfe_top | placement | +3.2 | 0 | not run | not run | not run | 7,844 | 49,555 |
| route-1 | 69c4746 | cfe_port | global route (detailed route stopped) | +53.6 | 0 | +6.4 | 0 | not converged | 2,940 placed | |
| route-2 | 187b490 | cfe_port | GDS, sign-off OPEN (one slew item) | +62.6 | 0 | +4.0 | 0 | 0 | 3,188.5 | |
| route-3 | 7de2d4e, 5b4fe5b | cfe_top | GDS, sign-off OPEN (6 checks listed, levels open) | -37.5 | -577 | -5.3 (func), -54.4 (shift) | 0 | 0 router, 39 deck | 8,737.0 | |
| route-4 trials t1 to t5 | drafts of 0ebfdc1 (scratch) | cfe_top | global route (t1), clock tree (t2, t3, t5), placement (t4) | +27.7 (t1, clock tree) | | | 0 (t1) | not run | see runs/route-4.rst | |
| route-4 trials p64, p0 | a2c9ddf (scratch) | cfe_port | placement (p64), ECO (p0) | +50.3 (p64), +59.8 (p0) | | +4.0 (p0) | 0 (p0) | 0 router (p0) | 3,000 (p64), 2,971 (p0) placed | |
| route-4 | a2c9ddf | cfe_port | GDS, sign-off OPEN (setup) | -8.5 | -64.6 | +0.7 | 0 | 0 | 3,211.4 | |
| route-4 | a2c9ddf | cfe_top | GDS, sign-off OPEN (slack, electrical, ir, levels) | -19.2 | -537.6 | -7.4 | 0 | 0 router, deck clean | 8,894.6 | |
| route-5 | 07ad389 | cfe_port | GDS, sign-off PASS (run 9) | +61.1 | 0 | +1.5 | 0 | 0 | 3,195.9 | |
| route-5 | 4fe4f30 | cfe_top | GDS, sign-off FAIL (run 5: crossings, routing, ir, drc, lvs; slack and electrical open) | +26.6 | 0 | -1.3 | 0 | 33,931 router, 28,456 deck | 8,807.9 | |
| route-5 | 4ac961d | cfe_top | GDS, sign-off OPEN (run 6: slack, electrical) | +26.1 | 0 | -0.18 | 0 | 0 router, deck clean | 8,794.8 | |
| route-6 | 953189c (reproduced by 575b131) | cfe_port | GDS, sign-off PASS (run 10) | +59.6 | 0 | +2.8 | 0 | 0 | 3,188.8 | 20,714 |
| route-6 trials 1 to 6 | drafts of 575b131 (stopped runs, scratch) | cfe_top | clock tree (1, 3, 4, 6), global route (2, 5) | | | -46.5 (5, global route) | 0 (5) | not run | see runs/route-6.rst | |
| route-6 | 575b131 | cfe_top | GDS, sign-off FAIL (run 7: ir and a stale slack row; electrical open), OPEN (run 8: ir, electrical) | +34.4 | 0 | +7.6 | 0 | 0 router, deck clean | 8,855.9 | 56,442 |
| route-7 | 2a92caa (reproduced by 7e59c63) | cfe_port | GDS, sign-off PASS (run 11; run 12 with the bench of 5845e34) | +69.9 | 0 | +0.55 | 0 | 0 | 3,204.4 | 20,840 |
| route-7 trial a | 079ed42 | cfe_top | clock tree (stopped: its script was edited while it ran) | | | | | not run | 8,238.7 placed | 51,555 placed |
| route-7 trial b | 079ed42, bf13db9 | cfe_top | global route (stopped: hold -109.2 ps after the first route, -52.8 ps after repair) | -11.4 (global route) | -14.9 | -52.8 | 0 | not run | see runs/route-7.rst | |
| route-7 | 7e59c63 | cfe_top | GDS, sign-off FAIL (run 9: a stale drop row; electrical open), OPEN (run 10: electrical) | +31.8 | 0 | +9.7 | 0 | 0 router, deck clean | 9,302.2 | 59,414 |
| route-8 trial cts80 | route-7's scripts with the repeater spacing of 7b903cb (tree stage on route-7's placement, scratch) | cfe_top | clock tree | +30.8 | 0 | +8.0 | not run | not run | see runs/route-8.rst | |
| route-8 stopped run | make signoff from empty begun on 7b903cb, whose top tree stage read the script of 21152d4 (stopped after that stage) | both | partition GDS, top clock tree | +32.2 (top tree) | 0 | +7.7 | | not run | | |
| route-8 trial t2 | 3664704 (tree stage on 21152d4's placement, scratch) | cfe_top | clock tree | +30.3 | 0 | +7.7 | not run | not run | see runs/route-8.rst | |
| route-8 | 3664704 | cfe_port | GDS, sign-off PASS (run 13 in make signoff; run 14 recorded; run 15 release) | +69.9 | 0 | +0.55 | 0 | 0 | 3,204.4 | 20,840 |
| route-8 | 3664704 | cfe_top | GDS, sign-off FAIL (run 11 in make signoff: a stale pending row and the old record), PASS (run 12 recorded, fe0c0c3), release run 13 | +5.3 | 0 | +2.7 | 0 | 0 router, deck clean | 9,375.8 | 59,823 |
| route-8 clean clone | 3664704 | both | the same as route-8, figures equal | +69.9, +5.3 | 0 | +0.55, +2.7 | 0 | 0 | 3,204.4, 9,375.8 | 20,840, 59,823 |
| route-9 stopped run | 902d966 (views with an early derate of 0.86), 5a66af7 | cfe_top | global route (stopped at detailed route: hold -8.1 ps at FF after global route, 1,400 hold endpoints, repair stopped at 88 buffers) | +25.2 (global route) | 0 | -8.1 | 0 | not run | | |
| route-9 trial ECO | route-8's routed top with 5a66af7's ECO (scratch) | cfe_top | ECO | +29.9 | 0 | +1.8 | | | | |
| route-9 | a9e49d4 | cfe_port | views only, sign-off PASS (run 16 in make signoff) | +69.9 | 0 | +0.55 | 0 | 0 | 3,204.4 | 20,840 |
| route-9 | a9e49d4 | cfe_top | GDS, sign-off FAIL (run 14 in make signoff: the record alone), PASS (run 15 recorded) | +27.8 | 0 | +8.8 | 0 | 0 router, deck clean | 9,356.0 | 59,636 |
| release 1.0 clean clone | ce21217, make signoff from an empty build/ | both | GDS, sign-off PASS at both levels in the one run (partition 28 checks, top 30), every project check passing | +69.9, +5.3 | 0 | +0.55, +2.7 | 0 | 0 | 3,204.4, 9,375.8 | 20,840, 59,823 |
| route-9 views, stopped run | draft of b946ed0 (project build) | cfe_top | views and hand-off (stopped: the top's scan_out late tables read 28 ps optimistic, 110.6 ps through the view against 82.5 ps flat, since the underated timing kept the top's per-cell derates; fixed in b946ed0) | | | | | | | |
| top views, 2D-table trial | modified copy of flow/view_model.tcl (scratch, not landed) | cfe_top | SS views with constraint tables over the clock slew too: hold optimism at the inputs 3.3 ps against 7.8 (history.rst) | | | | | | | |
| route-9 views | b946ed0 (route-9 layouts, project build) | both | views and hand-off: early and late views per corner, make handoff-liberty-check PASS (partitions within 5.4 ps, top within 7.8 ps), make handoff-bad PASS | | | | | | | |
| release 1.1 clean clone | 762492c, make signoff from an empty build/ | both | GDS, sign-off PASS at both levels in the one run (partition 28 checks, top 30), every project check passing; hand-off targets passing | +69.9, +27.8 | 0 | +0.55, +8.8 | 0 | 0 | 3,204.4, 9,356.0 | 20,840, 59,636 |
| release 1.1 hand-off on its own build | 762492c, after its make signoff | both | stopped at the top's views to land within the session; the same targets passed on a byte copy of that build (release-1.1.rst) | | | | | | | |
| release 1.2 trial, SRAM advance 40 ps | draft of f9eb396 on route-9's placement (scratch) | cfe_top | shift-mode hold (tree stage +29.6 ps, 1,210 and 57 hold buffers; SRAM pins 82.7 ps before the latest register, over the skew limit) | +29.6 (tree) | 0 | +8.1 | | not run | | |
| release 1.2 gate trials 1 to 3 | f9eb396 and drafts of 9bad805 (project build, stopped) | cfe_top | clock tree (stopped: registers' mean 353.7 to 408 ps at SS against the 350 ps limit) | | | | | not run | | |
| release 1.2 gate trials 4 to 10 | 9bad805 with scratch copies of the tree scripts | cfe_top | clock tree (registers' mean 311.6 to 696.2 ps; best: latest register 360.3 ps) | +18.2 (best, tree) | | -1.6 | | not run | | |
| route-10 | c410a8d | cfe_top | ECO (recovery stage stopped: the ECO left 35 slew and capacitance misses and +6.1 ps); not signed off | +6.1 (ECO) | 0 | +6.2 | 0 | 0 router | | |
| route-11 | ab20dd6 (route-10's database from its global route) | cfe_top | GDS; partial sign-off (power, slack, electrical PASS: setup +15.6 ps, hold +8.6 ps, 57.70 mW with the partitions, estimate); full sign-off not run | +15.6 | 0 | +8.6 | 0 | 0 router | 9,315.1 | |
| release 1.2 candidate run | 9d79fcb, make signoff from an empty build/ | both | stopped at the top's tree stage and not resumed, since route-12 supersedes 9d79fcb | | | | | not run | | |
| release 1.2 trials, weaker leaf drivers | scratch copies of flow/cts_partitions.tcl on route-10's placement | cfe_top | clock tree (first version changed no leaf, second stopped after 25 minutes; not landed) | | | | | not run | | |
| release 1.2 trial, lift of 12 ps | 764d114's tree scripts with the lift at 12 ps (scratch; a19808a wrote the same tree) | cfe_top | clock tree: lift pads 470 to 264, hold buffers 857 to 785 | +30.3 (tree) | 0 | +8.2 | | not run | | |
| route-12 trial a | 764d114's tree and hold scripts with route-11's shift constraints (scratch) | cfe_top | GDS; full sign-off stopped after `constrained` failed (72 rx ports timed for setup with hold cut); own cells 18.423 mW | +16.3 (recovery) | 0 | +7.2 | 0 | 0 router | | |
| route-12 | 764d114 (route-10's placement, scratch build) | cfe_top | GDS; partial sign-off FAIL: electrical (24 slew misses), shift-mode hold -2.9 ps at FF; 56.723 mW (estimate) | +16.0 | 0 | -2.9 | 0 | 0 router | 9,274.0 | |
| route-13 | a19808a (route-10's placement, scratch build) | cfe_top | GDS; partial sign-off (power, slack, electrical, clocks, constrained, sdc, exceptions, corners, parasitics, size): all pass but shift-mode hold -2.9 ps at FF at 58 rx endpoints; 56.699 mW (estimate); full sign-off not run | +15.6 | 0 | -2.9 | 0 | 0 router | 9,294.9 | |
| release candidate | fe741cf (clean `make signoff`, 8 threads) | both | GDS; `cfe_port` SIGNOFF PASS; `cfe_top` SIGNOFF FAIL (a stale pending row, the record; goals open at 56.715 mW and 9,303.1 um2); flat clock insertion 360.1 ps and 96.4 ps skew within the top, over the limits; hand-off targets pass | +7.0 | 0 | +10.0 | 0 | 0 router | 9,303.1 | |
| route-14 | 8cb009f (scratch build, 6 threads) | cfe_top | GDS; partial sign-off (power, slack, electrical, clocks, parasitics, size, corners): 52.225 mW (estimate), 35 scan-enable slew misses; flat clock insertion 348.9 ps, pass; full sign-off not run | +7.0 | 0 | +8.7 | 0 | 0 router | 9,457.7 | 58,750 |
| route-15 | 74b62c4 (clean run, 8 threads) | cfe_top | GDS; full sign-off: SIGNOFF FAIL on electrical alone (1 pin at 324.6 ps against 320), cell-area goal open at 9,508.8 um2, record passing; 52.251 mW (estimate); flat clock insertion 348.1 ps, pass; `cfe_port` SIGNOFF PASS in the same run | +7.0 | 0 | +7.7 | 0 | 0 router, 0 drc | 9,508.8 | 58,990 |
| route-16 trial (scratch, route-15 placement) | 74b62c4 placement, global route of f440365 and 5aefde4 | cfe_top | global route | -60.6 (final slew repair alone), +27.0 (with the setup repair after it) | 0 | +4.4 | 0 | not run | | |
| route-16 | 5aefde4 (RTL f440365) | cfe_top | detailed route, stopped | +25.1 (global route) | 0 | -10.4 (global route, FF) | 0 | not run | | |
| route-17 | 7009102 (RTL 4f650b0) | cfe_port | GDS reused from route-9, sign-off PASS (28 checks) | +69.9 | 0 | +0.55 | 0 | 0 | 3,204.4 | |
| route-17 | 7009102 (RTL 4f650b0) | cfe_top | detailed route, stopped (outline and size) | -19.1 (global route) | -119.8 | +10.0 (global route, FF) | 0 | not run | | |
| route-18 first placement | c6d57f9 | cfe_top | placement | -56.7 | -3,471.8 | | | not run | 8,435.5 | 54,125 |
| route-18 | c462b14 (RTL b944a5a) | cfe_top | tree stage, stopped, build not kept | +2.0 (placement) | 0 | | | not run | 8,444.1 (placement) | 54,398 (placement) |
| route-19 | 76090ff | cfe_port | GDS, sign-off PASS (28 checks, own run) | +69.9 | 0 | +0.55 | 0 | 0 | 3,204.4 | |
| route-19 first tree | 76090ff | cfe_top | detailed route, stopped (tree over the insertion limit) | -2.6 (global route) | -2.6 | +10.0 (global route, FF) | 0 | not run | 8,415.0 (placement) | 54,020 (placement) |
| route-19 second run | 326d7ff (RTL 76090ff) | cfe_top | detailed route, stopped (tree changed) | +29.7 (global route) | 0 | +10.0 (global route, FF) | 0 | not run | 8,415.0 (placement) | 54,020 (placement) |
| route-19 third run | b5d28bd (RTL 76090ff) | cfe_top | global route, stopped (tree changed) | +27.7 (tree stage) | 0 | +3.0 (tree stage, FF) | | not run | 8,415.0 (placement) | 54,020 (placement) |
| route-19 fourth run | a044880 (RTL 76090ff) | cfe_top | detailed route, stopped when the round ended | +28.6 (global route) | 0 | +10.0 (global route, FF) | 0 | not run | 8,415.0 (placement) | 54,020 (placement) |
| route-19 fifth run | e6bc0a7 (RTL d920272) | cfe_top | detailed route, stopped when the round ended (230 violations after the fifth pass) | +28.6 (global route) | 0 | +10.0 (global route, FF) | 0 | not run | 8,415.0 (placement) | 54,020 (placement) |

The cell area is the standard-cell area of the placed or routed layout, macros left out. The cells
placed are given where the run's record holds them.

Each run that decided something has a record beside this table. history.rst holds the detail of the open
items, the RTL freeze and the known weaknesses, top-mutants.rst the analysis of the top's surviving mutants, and
port-mutants.rst that of the partition's.
