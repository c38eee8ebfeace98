# Alyara-CFE

Alyara-CFE is the capture front end for four tapped 10 Gb/s IEEE 1722 camera links of an automotive logger
chip. Each link arrives from the PHY die on a forwarded-clock DDR bus. The block checks and parses each frame,
matches its stream, stamps its arrival time, strips the headers, reorders the fragments of each stream in a
16 KB cell pool, and merges the four ports by presentation time onto one 64-bit valid/ready output. Firmware
reaches it over AHB-Lite. It is built in ASAP7 at a 1.0625 GHz core clock, in two levels: the port partition
`cfe_port`, hardened once and placed four times, and the top `cfe_top` with ten SRAMs.

![cfe_top routed, with its four cfe_port partitions along the south edge](runs/cfe_top_route.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and integration notes in [doc/integration.rst](doc/integration.rst).

## Targets and measured results

Route-8 built both levels in one `make signoff` from an empty build/ on commit 3664704 (runs/route-8.rst), and
a second `make signoff` from a clean clone of that commit gave the same figures. Partition sign-off run 13 and
top sign-off run 11 are that run's; top run 12 repeated the top's sign-off on the same layout once the pending
list was brought up to date (commit fe0c0c3). The project's own checks (`make checks`) ran in the same
`make signoff`.

*Signoff* marks a figure of the `signoff` command on the routed layout with extracted parasitics, and *flat* a
figure of the project's scripts, which time both levels together. Every figure that includes the SRAMs rests on
their abstract models and is an estimate.

| target | limit | cfe_port | cfe_top | commit and run |
|---|---|---|---|---|
| setup, signoff, worst of SS, TT and FF, both modes | no negative slack | +69.9 ps | +5.3 ps | 3664704, partition run 13, top run 11 |
| hold, signoff, worst of SS, TT and FF, both modes | no negative slack | +0.55 ps at FF | +2.7 ps at FF | same |
| slew, capacitance, fanout, signoff | Liberty's limits | met | met (worst slew 0.307 ns at SS against 0.32 ns) | same |
| a buffer at every port, signoff | all ports | met | met | same |
| clock-pin slew, signoff | 60 ps at TT | 50.4 ps | 40.3 ps | same |
| DRC and LVS, signoff | clean | clean (0 router markers, deck clean, LVS by trace) | clean (0 router markers, deck clean, LVS by trace) | same |
| scan chains clear of synchronizers, signoff crossings | pass | pass | pass | same |
| die area, signoff goal | the outlines at freeze, 5,934.0 to 5,934.1 um2 and 53,642.6 to 53,642.9 um2 | 59.4 x 99.9 um, goal met | 272.16 x 197.1 um, goal met | same |
| static IR drop, signoff | 0.5% and 1.5% | 0.13% | 0.60% on VDD, 0.58% on VSS (estimate) | same |
| power, signoff, workload run at TT | | 3.82 mW | 57.5 mW (estimate), 38.3 mW of it in macros: the ten SRAMs at the specification's figures and the partitions' own runs | same |
| capture skew per port | 40 ps at SS and FF | up to 3.8 ps | up to 4.1 ps (flat) | `make checks` in the make signoff of 3664704 |
| rx_clk insertion | 350 ps | 142.8 ps at SS to all rx flops, 63.1 ps to the capture flops | up to 160.3 ps at SS to all rx flops of a port (flat) | same |
| core_clk insertion and skew | 350, 595, 80 and 100 ps | inside the partition, see the top | top flops 280.8 to 331.5 ps at SS, SRAMs 287.6 to 322.0 ps, partitions 307.7 to 352.6 ps; skew 50.7 ps in the top with the SRAMs and 71.8 ps across the hierarchy; all pass at FF (flat) | same |
| utilization | 58% in the partition | 57.8% routed (3,204.4 um2 of cells) | 75.1% of the core with macros (9,375.8 um2 of its own cells) | 3664704, partition run 13, top run 11 |
| SLVT share | at most 25% | 3.1% | 5.1% of its own, 4.0% over all levels (flat) | `make checks` in the make signoff of 3664704 |
| cells | 22,000 and 16,000 (estimates) | 20,840 placed and routed | 59,823 placed and routed of its own, 143,183 over all levels | same |
| logic cells after synthesis | at most 66,000 and 48,000 (1.5 x 44,000 and 32,000) | 18,128 | 46,849 | 3664704, partition run 13, top run 11 |
| output throughput | at least 1,000 words per 1,000 cycles | | 1,000 | bench workload run, top run 11 |
| frames of known streams dropped | 0 | | 0 | same |
| bench runs, RTL and gate level | all pass | 12 of 12 on RTL, 24 of 24 at gate level | 12 of 12 on RTL, 24 of 24 at gate level | 3664704, partition run 13, top run 11 |
| mutants caught | 85% of 30, 70% of 20 | 100%, 95% | 90%, 80% | same |
| coverage | 90% of lines and branches | 99.5% lines, 98.2% branches | 99.3% lines, 98.9% branches | same |
| scan shift through every chain | all pass | 2 of 2 chains | 10 of 10 chains | `make checks` in the make signoff of 3664704 |
| flat timing across the hierarchy | no negative slack | | func setup +5.3 ps at SS and hold +0.6 ps at FF; shift hold +2.7 ps at FF | same |
| reset simulation, four-state | no control output unknown | | pass | same |

runs/signoff.csv holds the figures that `signoff run --record` wrote in partition run 14 and top run 12, on the
layouts of route-8.

### Route-9, on main after release 1.0

Route-9 (runs/route-9.rst) refined both levels' timing views with each level's own timing, added a late derate of
1.16 on the partitions' views to the top's constraints, and ran the top's ECO to its margins. One `make signoff`
on a9e49d4 wrote the partition's views again on route-8's partition layout and built the top again from its
floorplan:

| figure | cfe_port | cfe_top | run |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS, 28 checks | SIGNOFF FAIL on the record alone (route-8's figures in runs/signoff.csv), the 29 other checks passing | partition run 16, top run 14, in the make signoff of a9e49d4 |
| setup, worst of SS, TT and FF, both modes | +69.9 ps | +27.8 ps | same |
| hold, worst of SS, TT and FF, both modes | +0.55 ps at FF | +8.8 ps at FF | same |
| static IR drop | 0.13% | 0.61% (estimate) | same |
| power | 3.82 mW | 57.8 mW (estimate) | same |
| cells placed, cell area, utilization | 20,840, 3,204.4 um2, 57.8% | 59,636, 9,356.0 um2, 75.0% | same |
| clock-pin slew at TT | 50.4 ps | 42.3 ps | same |
| DRC and LVS | clean | clean | same |

In the same `make signoff`, the routed floorplan checks, capture skew, clock insertion (top flops 287.7 to 345.0 ps
at SS against 350, 67.1 ps of skew across the hierarchy), flat timing (functional setup +27.8 ps at SS and hold
+0.6 ps at FF, shift hold +8.1 ps at FF), Vt mix (5.9% SLVT at the top), reset simulation and scan shift all
passed, and `make checks-bad` failed every bad case.

Top run 15 (`signoff run --record`, same layout) then gave SIGNOFF PASS with 29 checks, and runs/signoff.csv
now holds route-9's top figures, so release 1.0's commit keeps route-8's.

## Status

Release 1.0 is the commit tagged `release-1.0`. Its figures come from the layouts that commit 3664704
built; between 3664704 and release 1.0 only the pending list, two scripts' shared procedures (whose reports on
route-8's layouts came out the same), the records and the documents changed.

`cfe_port` is **signed off**: SIGNOFF PASS in partition run 13 (inside the `make signoff`, 28 checks passed),
run 14 (recorded) and run 15 (`signoff run --release`, 28 checks passed).

`cfe_top` is **signed off** on route-8's layout: SIGNOFF PASS in top run 12 (recorded, 29 checks passed) and
under the release bars in top run 13 (`signoff run --release`, 30 checks passed). Top run 11, inside route-8's
`make signoff`, gave SIGNOFF FAIL on two items of bookkeeping alone: the pending row of route-7's slew miss, under which nothing failed any more, and the record, which still held
route-7's setup figure.

One `make signoff` from a clean clone of the release commit, with an empty build/ and an empty home folder, then
gave SIGNOFF PASS at both levels (28 and 30 checks, lock and record among them), and every project check, the
routed floorplan checks and `make checks-bad` passed in the same run, with route-8's figures
(runs/release-1.0.rst).

In release 1.0 the one item open is a hand-off check of the project's own: the partition's Liberty view is
optimistic across the partition boundary against flat timing (`make handoff-liberty-check`). Route-9's refined
views passed that check on route-8's layouts in a scratch trial and on route-9's own layouts, so main's pending
list is empty (runs/route-9.rst). The RTL is frozen, with the outlines
of 59.4 x 99.9 um for `cfe_port` and 272.16 x 197.1 um for `cfe_top` (runs/history.rst).

## What is open

| item | figure | row in signoff/pending | detail |
|---|---|---|---|
| partition's Liberty view across the boundary, release 1.0 only | optimistic by up to 43.6 ps (setup into the partitions) and 21.5 ps (hold out of them) at SS on route-8; on main, route-9's refined views pass `make handoff-liberty-check` on route-9's layouts (largest difference 21.3 ps, pessimistic; at most 4.3 ps optimistic, against 10 ps) | none on main (signoff/pending is empty) | runs/route-8.rst, runs/route-9.rst |
| route-9's top record | top run 14 failed only its record, which held route-8's figures; top run 15 (`--record`) passed; a `make signoff` that passes at the top within the one run has not been run on route-9 | none: the sign-off's own record check | runs/route-9.rst |

## Known weaknesses

Each is detailed in runs/route-8.rst and runs/history.rst, and the surviving mutants in runs/top-mutants.rst and
runs/port-mutants.rst.

- Release 1.0's top margins are thin: +5.3 ps setup and +2.7 ps hold at sign-off, +0.6 ps flat functional hold
  at FF. Route-9's ECO to the margins gave +27.8 ps and +8.8 ps, with 512 more SLVT cells.
- Detailed route costs the top 27 ps (route-8) to 50 ps (route-9) of setup against global route, against the
  aim of 10 ps; route-9's ECO took it back by swapping flavours.
- The partition's hold margin is thin: +0.55 ps at FF.
- Release 1.0's partition Liberty view is optimistic across the boundary, so with it those paths must be timed
  flat. Route-9's refined view is pessimistic for setup out of the partitions, by up to 21 ps at SS on route-8's
  layouts, and optimistic for hold out of them by up to 4.4 ps, within the check's 10 ps.
- A Liberty view has one clock-to-output table for early and late paths, so the refined views need the reading
  level to derate them late by more than its own late derate (1.16 for the partitions in the top, 1.134 times
  the chip's for the top); that figure rests on each output's ratio at one load of 4 fF.
- Route-9's top tree stage put its latest register at 338.7 ps at SS, against 322.8 ps on route-8 and the limit
  of 350 ps flat.
- Seven mutants of the top survive (4, 6, 19, 101, 105, 106 and 109). Within the specification's clock rates and reset
  lengths no test through the ports can kill any of them.
- One mutant of the partition survives (108): it changes only cell bytes past `cell_bytes`, which the top
  masks.
- The ingress FIFO's reset handshake has no formal proof.
- With the output stalled, the bench checks the OVERFLOW and POOL_DROP counters as ranges.
- The scan shift simulation runs two-state, so it cannot see an unknown at `scan_out`.
- The top's crossing of each rx reset into its partition is listed, not verified, by the sign-off.
- The flat scripts join the two levels' extractions by instance path.
- The routed floorplan check finds some synchronizer first stages by name alone.
- The ECO swaps flavours only, so it can neither add cells nor strengthen an SLVT driver.
- The top's tree-stage fixes were each judged on route-7's and route-8's placements only.
- The extra hold margin of 15 ps on the top's core outputs is a flow allowance for flat timing, not derived per
  corner.
- `duplicates` still finds two loops that repeat in shape only (the net bounding boxes of
  scripts/estimate_compare.tcl and scripts/wire_rc.tcl, the rx input names of scripts/capture_report.tcl and
  scripts/capture_skew.tcl), and the verdict lines of scripts/capture_skew.tcl and scripts/clock_insertion.tcl.
- Every figure that rests on the SRAMs' abstract models is an estimate.

## Building and testing

The project needs these tools: the `signoff` command, which is the project's sign-off, Yosys with `read_slang`,
OpenROAD with OpenSTA, Verilator, Icarus Verilog, KLayout, SBY with Z3 for the proof of the gPTP time counter
in formal/, rumur for the protocol models, Python 3, and ImageMagick for the layout pictures. The ASAP7 platform
is read from `$FLOW_HOME/platforms/asap7` where it lies.

| command | what it does |
|---|---|
| `make test` | the CI suite: reference model cases, the sign-off's bench runs at both levels, the top's mutants and coverage, `cfe_port` through scan insertion with its floorplan check, and early constraint runs at both levels |
| `make bench` | the 12 bench runs under Verilator |
| `make model` | the Murphi models of the reorder protocol (outside CI) |
| `make model-check` | the reference model against the directed cases in tests/cases |
| `make place` | both levels from synthesis through placement |
| `make gds`, `make views` | both levels to GDS, and each level's LEF, Liberty at SS, TT and FF, netlist and SPEF (`make cfe_port-views` for the partition alone) |
| `make signoff` | both levels to GDS, the partition's views, `signoff run` at both levels, the routed floorplan checks with the top's bad strip case, `make checks` and `make checks-bad` |
| `make checks` | the project's own checks on the signed-off layouts: capture report, clock insertion, flat timing, Vt mix, reset and scan simulations |
| `make checks-bad` | each project check, and the SRAM power views, on a bad case that must fail |
| `make capture-report` | each level's per-port capture skew at SS and FF, with every input and edge (`CHECK_FROM=signoff`) |
| `make handoff` | GDS, LEF, Liberty, netlist and SPEF of both levels in build/handoff, with stand-alone constraints for each corner and mode, checked, and the three timing views held to the same pins and arcs |
| `make handoff-check` | the stand-alone constraints alone, each timed in a fresh session against the original constraints |
| `make handoff-liberty-check` | each interface of the top timed flat and through the partition's Liberty view at SS and FF |
| `make handoff-bad` | each hand-off check on a wrong input, which it must fail |
| `make sram-power-views` | the SRAM Liberty views without power groups that the top's sign-off reads |
| `make wire-rc` | wire R and C per layer and per micron of bounding box on the routed top (a measurement, no verdict) |
| `make estimate-compare` | the top's placement and global-route wire estimates against its detailed route's extraction (a measurement) |
| `make hold-classes` | the top's hold buffers by stage and path class (a measurement) |
| `scripts/unit_cells.sh [LEVEL...]` | logic cells, flops and clock gates per unit of each level, from the flow's synthesis with the hierarchy kept |
| `signoff run signoff/LEVEL.toml` | the project's sign-off of one level (`--only GROUPS` for some checks, `--record` to write runs/signoff.csv) |

The flow always runs at 8 threads, since its results depend on the thread count, and `THREADS` sets the
parallelism of the tests only. Each flow stage runs again when the content of its inputs or settings changes,
and saves its database under `build/LEVEL/`.

## Layout

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench and its vectors |
| model/ | the reference model, its case checker, and the Murphi models |
| constraints/ | SDC per level and mode |
| flow/ | Yosys and OpenROAD stage scripts and their make targets |
| scripts/ | the project's own checks, measurements and hand-off |
| signoff/ | sign-off configurations, the specification's limits and the pending list |
| formal/ | the proof of the gPTP time counter |
| tests/cases/ | the directed cases and the bad inputs of the project's checks |
| runs/ | the run table, run records, history and layout pictures |
| doc/ | specification, interface, review table, integration notes |
