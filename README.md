# Alyara-CFE

Alyara-CFE is the capture front end for four tapped 10 Gb/s IEEE 1722 camera links of an automotive logger
chip. Each link arrives from the PHY die on a forwarded-clock DDR bus. The block checks and parses each frame,
matches its stream, stamps its arrival time, strips the headers, reorders the fragments of each stream in a
16 KB cell pool, and merges the four ports by presentation time onto one 64-bit valid/ready output. Firmware
reaches it over AHB-Lite. It is built in ASAP7 at a 1.0625 GHz core clock, in two levels: the port partition
`cfe_port`, hardened once and placed four times, and the top `cfe_top` with ten SRAMs.

![cfe_top routed (route-15, the clean run of 74b62c4), with its four cfe_port partitions along the south edge](runs/cfe_top_route.png)

![cfe_top placed (route-19, the RTL of d920272), with the SRAM row across the middle](runs/cfe_top_place.png)

The specification is in [doc/spec.rst](doc/spec.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), and integration notes in [doc/integration.rst](doc/integration.rst).

## Releases

| release | commit | layouts | clean run: `make signoff` from a clean checkout | record |
|---|---|---|---|---|
| 1.0 | ce21217 | route-8, built by 3664704 | `cfe_port` SIGNOFF PASS (28 checks), `cfe_top` SIGNOFF PASS (30 checks), every project check passing | runs/release-1.0.rst |
| 1.1 | 762492c | route-9, built by a9e49d4 | `cfe_port` SIGNOFF PASS (28 checks), `cfe_top` SIGNOFF PASS (30 checks), every project check passing; hand-off targets passing on its layouts | runs/release-1.1.rst |

## Targets and measured results

The figures are those of release 1.1's clean run: one `make signoff` from a clean checkout of 762492c with an
empty build/ and an empty home folder, the sign-off of each level and `make checks` in that run, and the hand-off
targets on its layouts (runs/release-1.1.rst). They equal route-9's (a9e49d4, runs/route-9.rst).
*Signoff* marks a figure of the `signoff` command on the routed layout with extracted parasitics, and *flat* a
figure of the project's scripts, which time both levels together. Every figure that includes the SRAMs rests on
their abstract models and is an estimate.

| target | limit | cfe_port | cfe_top |
|---|---|---|---|
| setup, signoff, worst of SS, TT and FF, both modes | no negative slack | +69.9 ps | +27.8 ps |
| hold, signoff, worst of SS, TT and FF, both modes | no negative slack | +0.55 ps at FF | +8.8 ps at FF |
| slew, capacitance, fanout, signoff | Liberty's limits | met | met (worst slew 0.305 ns at SS against 0.32 ns) |
| a buffer at every port, signoff | all ports | met | met |
| clock-pin slew, signoff | 60 ps at TT | 50.4 ps | 42.3 ps |
| DRC and LVS, signoff | clean | clean | clean |
| scan chains clear of synchronizers, signoff crossings | pass | pass | pass |
| die area, signoff goal | the outlines at freeze | 59.4 x 99.9 um, met | 272.16 x 197.1 um, met |
| static IR drop, signoff | 0.5% and 1.5% | 0.13% | 0.51% on VDD, 0.61% on VSS (estimate) |
| power, signoff, workload run at TT | | 3.82 mW | 57.8 mW (estimate), 38.3 mW of it in the SRAMs and partitions |
| capture skew per port | 40 ps at SS and FF | up to 3.8 ps | up to 4.1 ps (flat) |
| rx_clk insertion | 350 ps | 142.8 ps at SS | up to 160.3 ps at SS (flat) |
| core_clk insertion and skew | 350, 595, 80 and 100 ps | see the top | top flops 287.7 to 345.0 ps at SS, SRAMs 303.9 to 328.2 ps, partitions 302.2 to 354.8 ps; skew 57.3 ps in the top and 67.1 ps across the hierarchy (flat) |
| utilization | 58% in the partition | 57.8% (3,204.4 um2 of cells) | 75.0% of the core with macros (9,356.0 um2 of its own cells) |
| SLVT share | at most 25% | 3.1% | 5.9% of its own, 4.3% over all levels (flat) |
| cells | 22,000 and 16,000 (estimates) | 20,840 | 59,636 of its own, 142,996 over all levels |
| logic cells after synthesis | at most 66,000 and 48,000 | 18,128 | 46,849 |
| output throughput, frames of known streams dropped | 1,000 words per 1,000 cycles, 0 | | 1,000 and 0 |
| bench runs, RTL and gate level | all pass | 12 of 12 and 24 of 24 | 12 of 12 and 24 of 24 |
| mutants caught | 85% of 30, 70% of 20 | 100%, 95% | 90%, 80% |
| coverage | 90% of lines and branches | 99.5%, 98.2% | 99.3%, 98.9% |
| scan shift through every chain | all pass | 2 of 2 | 10 of 10 |
| flat timing across the hierarchy | no negative slack | | func setup +27.8 ps at SS, hold +0.6 ps at FF; shift hold +8.1 ps at FF |
| reset simulation, four-state | no control output unknown | | pass |
| early and late timing views against flat timing, under derates of 0.95 and 1.05 alone | optimistic by at most 10 ps | at most 5.4 ps (setup out of the partitions at FF) | at most 7.8 ps (hold at the rx inputs at SS) |

runs/signoff.csv holds the figures that `signoff run --record` wrote on route-9's layouts, which the release's
record check passed at both levels. Release 1.0's table is in runs/release-1.0.rst.

## What is open

The RTL repairs below have no signed-off layout yet. The table above gives release 1.1's figures, which are not
those of the current RTL.

### RTL repairs after route-15

Commits f440365 to a452149, 70b0678, c6d57f9 and 76090ff mend eight defects of the top's RTL, each with a
bench part that failed before the mend and passes after it (Verilator, the twelve runs of tb/tb.mk):

- A release never waits for room in its queue, and no report waits for another stream's release. Each port's
  release queue is a front of four entries in flops backed by a list in the queue SRAM, kept by the record's first
  page, so the queues together hold a record for every page of the pool. A commit at the base is stepped in the
  next pick, so streams in sequence leave in the order their fragments closed.
- A queue front takes a refill only when the refill is its own (70b0678).
- An ingress asks for a page only when a descriptor waits or the next cell starts a page, and holds none while
  idle.
- `RECORDS` counts at the release.
- A tv = 0 record keeps its port's previous key only while that key lies from now to now + `MAX_TRANSIT`.
- A port's next report waits while an op of one of its streams is in the reorder unit's read or decide stage and
  while one of its streams has a step due: a committed head, a hole at the head, or an empty head with a commit
  behind it once its age has run out. The records released behind a filled base, with the holes between them
  passed, therefore leave before the record of any later fragment of that port, even while releases wait for
  release slots (76090ff, d920272, f371b4a). The hold of holes and timed-out heads (f371b4a) came after route-19's
  layout had started, so it has no layout.
- The merge takes no head while a port whose list holds records, or whose refill is on its way, has no settled
  head in its front, so a front that runs empty during refills no longer lets another port's later head go first
  (76090ff). The output buffer's six cells cover the wait.

The first form of the queues kept the lists in a store of 64 entries in flops, which took the top's logic cells
after synthesis to 58,709, over the size check's ceiling of 48,000, and grew the die past the outline fixed at
freeze. c6d57f9 moves the lists into the second 256x32 SRAM, which held only each slot's presentation time: the
reorder unit keeps page, length and tv in its descriptor SRAM, and the merge reads the presentation time from the
record's descriptor cell in the pool. The top synthesizes to 47,628 logic cells at 76090ff and to 47,592 at f371b4a, and the floorplan
keeps the outline of 272.16 x 197.1 um and stops on any other die. b944a5a pipelines the reorder unit's age scan,
which missed by 56.7 ps in route-18's first placement.

The merge's and the reorder unit's assertions are armed once the reset has been seen asserted, as the partition's
check already was, since the partition sign-off's gate-level simulation powers the registers up as ones. The
top's global route ends with one more slew repair, a setup repair within the slew limit (5aefde4), and a hold
repair under the same limits (70b0678) that keeps a net it cannot buffer from the repair (7009102). No ECO script
or metal patch of an earlier layout is left in the tree to keep.

Route-17 (runs/route-17.rst), the layout of the store in flops, was stopped in its detailed route. Route-18
(runs/route-18.rst), the layout of b944a5a, was stopped in its tree stage, and its build was lost. Route-19
(runs/route-19.rst) lays out 76090ff from synthesis. Its partition is routed again from the same synthesis netlist
as route-9's. The top's first tree put its latest register at 385.5 ps at SS against the insertion limit of
350 ps (tree stage, placement estimates). 326d7ff moves the merge's queue and release gates and the ingresses'
skid and descriptor gates to the leaves (356.8 ps), b5d28bd balances the tree's root to the median of its groups
(327.8 ps), and a044880 aims the SRAM pins 20 ps ahead of the register mean to keep the skew across the hierarchy
clear of its limit. The fourth run of route-19, from a044880, wrote the tree of its scratch trial (latest top register 327.8 ps at
SS, setup +27.5 ps, hold +5.3 ps) and had no overflow at global route, core_clk setup +28.6 ps and hold +10.0 ps
at FF. A fifth run, one `make signoff` at e6bc0a7 from an empty build, repeated these figures at every stage up
to global route, and was in the sixth pass of its detailed route, with 230 violations left after the fifth,
when this round ended (runs/route-19.rst).
Route-19 has no routed top and no sign-off of both levels in one run (its partition alone gave SIGNOFF PASS, 28
checks, in a run of its own), so the mends above, those of 76090ff among them, have no signed-off layout, and f371b4a has no layout at all. From an
empty build, `make signoff` takes longer than this round held: the fifth run spent about 3 h on the partition and
the top up to global route, and its detailed route had run for 2 h 50 min. The last layouts that passed sign-off at both levels are release 1.1's (route-9,
762492c): `cfe_port` SIGNOFF PASS (28 checks) and `cfe_top` SIGNOFF PASS (30 checks). Route-15 (74b62c4) is the
last layout before the repairs that ran sign-off (below).

### Release 1.2

Release 1.2, a power and area recovery at the top, is deferred until the defects above are mended and laid out; its
record is runs/release-1.2.rst. Its targets, measured at the top against release 1.1: power at TT in the workload
at most 55.8 mW (57.8 mW, an estimate), cell area at most 9,000 um2 (9,356.0 um2), hold buffers over all stages at
most 1,635 (3,271), no more SLVT cells than release 1.1's 3,507, and every limit of release 1.1 met. The power and
cell area are goals in signoff/cfe_top.toml, and each miss stands in signoff/pending until it is met.

Route-15 is one `make signoff` from a clean clone of 74b62c4 with an empty build/ and an empty home folder
(runs/release-1.2.rst), the last layout before the RTL repairs. `cfe_port` gave SIGNOFF PASS (28 checks).
`cfe_top` gave SIGNOFF FAIL on one check: electrical, one pin (`u_pool.u_bank2.wdata_q[38]_reg/SI`) at 324.6 ps
against 320 ps in both modes. The cell-area goal is open at 9,508.8 um2 after three attempts. The record passed and
28 checks passed, among them slack (setup +7.0 ps, hold +7.7 ps), gatesim, equiv, mutants, drc, lvs and ir. Power
is 52.251 mW (estimate), the goal of 55.8 met. The picture above is route-15's routed top.

| change of release 1.2 | state |
|---|---|
| SRAM clock pins 30 ps ahead of the top's registers at SS | in route-10 to route-13: SRAM-input hold buffers 2,084 to 1,105 (route-10) |
| no shift-mode hold at `rx_data` and `rx_ctrl` | in route-10 and route-11; withdrawn in 764d114, since the sign-off keeps the hold check of every clocked port (check `constrained` failed on 72 ports) |
| nets of over 32 loads split at global route | in route-10 to route-13: detailed route cost 24.5 ps of setup in route-11 against 50.5 in route-9 |
| recovery stage after the ECO (SLVT to LVT off the critical paths) | in route-11 to route-13: 820 cells in route-13, SLVT cells 3,538 to 2,718 |
| balancing pads behind clock gates where the enable keeps 70 ps of setup slack | in route-12 and route-13 (764d114): pads ahead of gates 453 (1.362 mW) to 67 (0.210 mW) |
| hold repair with the kit's delay cells (HB4xp67) at the top | in route-12 and route-13 (764d114): 1,494 hold buffers over the stages in route-13 |
| early leaves lifted to 12 ps of the register mean instead of 6 ps | in route-13 (a19808a): lift pads 470 to 264 at the tree stage |
| clock gates on the counters, configuration, link table, port keys and bank registers | withdrawn from route-10 to route-13 (a gate of many registers in front of its own tree passed 350 ps); back in 8cb009f, at the leaves |
| power recovery at global route | tried in route-10 and turned off: it left 35 slew and capacitance misses after routing |
| clock gates at the leaves of the register tree (the same 15 gates, 307 leaf copies) | in route-14 and route-15 (8cb009f): 52.251 mW, latest top register 348.1 ps at SS (flat, route-15) |
| two slew-repair passes at the top's global route | in route-15 (74b62c4): scan-enable slew misses 35 to 0; one bank scan input left at 324.6 ps |


## Known weaknesses

Each is detailed in runs/route-9.rst and runs/history.rst, and the surviving mutants in runs/top-mutants.rst and
runs/port-mutants.rst.

- The partition's hold margin is thin: +0.55 ps at FF.
- The top's latest register sees 345.0 ps of insertion at SS, 5 ps inside the limit of 350 ps (flat).
- Detailed route costs the top up to 50 ps of setup against global route; the ECO takes it back with SLVT swaps.
- The ECO swaps flavours only, so it can neither add cells nor strengthen an SLVT driver.
- The partition's early view, which the top's sign-off reads alone, needs a late derate of 1.16 in the top's constraints; that factor rests on each output's ratio at one load of 4 fF.
- The top's views read hold at its inputs up to 7.8 ps optimistic against flat timing (limit 10 ps), since their constraint tables are timed with an ideal edge at the clock ports.
- Five mutants of the top survive in the draw of d920272 (5, 7, 16, 92 and 104, runs/top-mutants.rst), and the same five in a run of the mutant check at f371b4a: 90% of 30 and 90% of 20 control mutants caught. Three are release 1.1's survivors under new numbers, none killable through the ports within the specification's clock rates and reset lengths. Mutant 16 inverts `in_valid` in the port keys' gate enable and would change only the merge order after a `tv` = 0 record, which the bench does not check in that test. Mutant 92 changes only where the pool's page search starts after a reset (both readings, not simulated).
- One mutant of the partition survives (108); it changes only cell bytes past `cell_bytes`, which the top masks.
- The ingress FIFO's reset handshake has no formal proof.
- With the output stalled, the bench checks the OVERFLOW and POOL_DROP counters exactly where the pool has room, and as ranges where the pool runs out (the pool back-up in `frames`, the pool fill in `pool_full`).
- The bench's runs take about 44 s in the sign-off's bench check, over its 40 s budget, which the sign-off notes as slowing gatesim and mutants. The releases during refills have since added about 8 s to `out_ready` (17.0 s to 25.1 s in a bench built by hand), and the unbroken drains of short records and the simultaneous timeouts add 21 us of simulated time to `out_ready` (112 us to 133 us) and 17 us to `reorder_gap` (14 us to 31 us), about 4 s and 3 s at the bench's usual 4 to 5 us a second. The base release order and list merge order parts at the end of `out_ready` add 313 us of simulated time (152 us to 465 us), or 27 s of wall time in a bench built by hand (22 s to 49 s). The hole release order part adds 202 us of simulated time to `out_ready` (465 us to 667 us), 25 to 35 s of wall time on a loaded machine; it was not timed on an idle one. That check has measured none of these.
- The scan shift simulation runs two-state, so it cannot see an unknown at `scan_out`.
- The top's crossing of each rx reset into its partition is listed, not verified, by the sign-off.
- The flat scripts join the two levels' extractions by instance path.
- The routed floorplan check finds some synchronizer first stages by name alone.
- The top's tree-stage fixes were each judged on route-7's and route-8's placements only.
- The extra hold margin of 15 ps on the top's core outputs is a flow allowance for flat timing, not derived per corner.
- `duplicates` finds two loops that repeat in shape only (scripts/estimate_compare.tcl and scripts/wire_rc.tcl, scripts/capture_report.tcl and scripts/capture_skew.tcl), and the verdict lines of scripts/capture_skew.tcl and scripts/clock_insertion.tcl.
- Every figure that rests on the SRAMs' abstract models is an estimate.
- The global-route estimate gives the clock trunks' wide-spaced nets 1.4 times their extracted capacitance, so
  global route sees clock skew that the routed tree does not have and adds hold buffers for it (249 on core_clk
  register paths in route-10, 292 in route-13).
- The top's hold cells (HB4xp67) are about three times slower at SS than at FF, so a hold repair that places
  them can take a path's setup close to zero (+5.3 ps after a trial global route of route-13's tree, two of them
  on one path at 79 and 89 ps at SS).
- The top's latest register in route-15 stands 1.9 ps inside the 350 ps insertion limit (flat, SS). The tree stage's
  estimate of the west edge's registers (``u_ptp_time``, ``u_regs``) was 2 to 3 ps high in route-14 and route-15
  and 22 ps low in fe741cf's clean run, so a new placement can move it past the limit.
- A leaf gate copy is about 8 ps slower than a leaf buffer at SS, and its registers are the latest of the top.
- The leaf regrouping in flow/cts.tcl halves register groups as split_driver does, in a loop of its own.
- Route-13's 12 ps lift took 0.27 mW of pad power out against route-12, yet its own cells read only 0.024 mW
  lower, since its other clock buffers took 0.22 mW more; the cause is not found.
- The flow keeps three settings that the top leaves off, each with the trial that turned it off: delay-cell
  balancing pads, a cap on a clock gate's registers, and power recovery at global route.
- `duplicates` also finds the set-up of flow/recover.tcl repeating that of flow/eco.tcl (the extraction read at
  both corners, the worst-slack procedure).
- `duplicates` finds the set-up of the order parts in tb/cfe_tb.sv (reset, streams, bases and rest ahead of the
  shared trial loop) repeating over about 19 lines, which differ in their streams' names.
- `duplicates` also finds the seven lines that arm the assertions once the reset has been seen repeated in
  rtl/cfe_port.sv, rtl/cfe_merge.sv and rtl/cfe_reorder.sv.
- A net on which the resizer's hold repair fails (RSZ-3009) is kept from that repair at global route, so a hold
  miss behind it is left to later repairs and the ECO; route-17's top met one such net.
- The output's rule of no idle cycle while records wait rests, for records refilled from the lists, on the
  refill's timing (fronts of four entries, one list refilled every second cycle, a refill ahead of an append) and
  on the bench's drains of 40 to 60 short records, which took 138 to 188 cycles with no idle cycle. It is not
  proved. Since 76090ff the merge also waits while a port's refilled head settles, and the output buffer of six
  cells covers that wait only while appends take few of the queue SRAM's cycles: an append takes two, and a list
  refills one record every second cycle at best, the output's rate for records of two words. While refills run
  back to back, appends wait, the release buffer fills and the reorder unit's releases wait for a slot; the other
  ports' reports still go ahead of them, and that port's own reports wait.
- The top synthesizes to 47,592 logic cells at f371b4a, 408 under the size check's ceiling of 48,000. Other
  wordings of the same hold gave 47,825 and 48,227 logic cells, so a small change of the reorder unit can cross
  the ceiling.
- The top's tree of a044880 is judged on the tree stage's placement estimates alone: latest top register 327.8 ps
  at SS, SRAM pins 272.4 to 286.4 ps, partition registers near 345 ps. The routed figures differed from the tree
  stage's by -3 to +22 ps in earlier layouts, and no routed layout of this tree exists (runs/route-19.rst).
- The two order parts of `out_ready` (base release order, list merge order) fail on the RTL before 76090ff in only
  2 or 3 of their 20 and 12 trials, in windows 10 to 20 ns wide, and their links start at fixed phases, so a
  change of the top's latency could move the windows out of the sweep. Their check of idle output cycles never
  fired, nor did the merge-order check in the base release order part.
- The hole release order part of `out_ready` fails on the RTL before f371b4a in 3 of its 12 trials with A's
  n + 1 lost and in 2 of 12 with A's n lost (rises 8 to 24 ns after D's terminate), and only with frames that
  carry no padding (42 or 46 bytes with the FCS). With the bench's usual 64-byte frames B's report came after A's
  hole had been passed, and none of about 570 trials at other link phases and rises failed.
- `.ci/run` took 26 min 43 s on a clean clone of 585202a with the machine otherwise idle, over the 20 minutes that
  the suite aims at. The bench runs inside the mutant and coverage checks grew with the new `out_ready` part.
- The hold of f371b4a has no layout. Its top netlist differs from route-19's, so a layout of it starts again from
  synthesis.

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
| `make gds`, `make views` | both levels to GDS, and each level's LEF, early and late Liberty at SS, TT and FF, netlist and SPEF (`make cfe_port-views` for the partition alone) |
| `make signoff` | both levels to GDS, the partition's views, `signoff run` at both levels, the routed floorplan checks with the top's bad strip case, `make checks` and `make checks-bad` |
| `make checks` | the project's own checks on the signed-off layouts: capture report, clock insertion, flat timing, Vt mix, reset and scan simulations |
| `make checks-bad` | each project check, and the SRAM power views, on a bad case that must fail |
| `make capture-report` | each level's per-port capture skew at SS and FF, with every input and edge (`CHECK_FROM=signoff`) |
| `make handoff` | GDS, LEF, early and late Liberty, netlist and SPEF of both levels in build/handoff, with stand-alone constraints for each corner and mode, checked, and the six timing views of each level held to the same pins and arcs |
| `make handoff-check` | the stand-alone constraints alone, each timed in a fresh session against the original constraints |
| `make handoff-liberty-check` | each interface of the top timed flat, through the partition's early and late views, and through the top's own views at its ports, at SS and FF |
| `make handoff-bad` | each hand-off check on a wrong input, which it must fail |
| `make sram-power-views` | the SRAM Liberty views without power groups that the top's sign-off reads |
| `make wire-rc` | wire R and C per layer and per micron of bounding box on the routed top (a measurement, no verdict) |
| `make estimate-compare` | the top's placement and global-route wire estimates against its detailed route's extraction (a measurement) |
| `make hold-classes` | the top's hold buffers by stage and path class (a measurement) |
| `make power-breakdown` | the top's power at TT in the workload by group, unit and register group, from the sign-off's power table (a measurement, which fails only when the table does not add up to the sign-off's total; `make power-breakdown-bad` shows it failing on a bad table) |
| `scripts/unit_cells.sh [LEVEL...]` | logic cells, flops and clock gates per unit of each level, from the flow's synthesis with the hierarchy kept |
| `signoff run signoff/LEVEL.toml` | the project's sign-off of one level (`--only GROUPS` for some checks, `--record` to write runs/signoff.csv) |

The flow runs at 8 threads and the top's detailed route at 14, since results can depend on the thread count,
and `THREADS` sets the parallelism of the tests only. The top's detailed route wants a machine of 15 or more
cores with nothing else running. Each flow stage runs again when the content of its inputs or settings changes,
and saves its database under `build/LEVEL/`.
