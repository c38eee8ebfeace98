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

Route-6 built both levels (runs/route-6.rst). Its partition was built with the scripts of commit 953189c, which
those of 575b131 reproduce, and passed partition sign-off run 10. Its top was built with the scripts of 575b131
and signed off in top runs 7 and 8, which gave the same figures. The partition was then rebuilt with the flow of
commit 2a92caa and passed partition sign-off run 11, which gives its sign-off figures below. The project's own
checks (`make checks`) have not run on that partition yet, so their figures are route-6's.

*Signoff* marks a figure of the `signoff` command on the routed layout with extracted parasitics, and *flat* a
figure of the project's scripts, which time both levels together. Every figure that includes the SRAMs rests on
their abstract models and is an estimate.

| target | limit | cfe_port | cfe_top | commit and run |
|---|---|---|---|---|
| setup, signoff, worst of SS, TT and FF, both modes | no negative slack | +69.9 ps | +34.4 ps | 2a92caa partition run 11, 575b131 top run 7 |
| hold, signoff, worst of SS, TT and FF, both modes | no negative slack | +0.55 ps at FF, +17.5 ps at SS | +7.6 ps at FF, +21.3 ps at SS | same |
| slew, capacitance, fanout, signoff | Liberty's limits | met | 19 pins of four long nets over at SS (up to 0.570 ns), 4 at TT and 10 at FF (open) | same |
| a buffer at every port, signoff | all ports | met | met | same |
| clock-pin slew, signoff | 60 ps at TT | 50.4 ps | 36.9 ps | same |
| DRC and LVS, signoff | clean | clean (0 router markers, deck clean on the 36 of 60 windows that it ran, LVS by trace) | clean (0 router markers, deck clean on the 112 of 560 windows that it ran, LVS by trace) | same |
| scan chains clear of synchronizers, signoff crossings | pass | pass | pass | same |
| die area, signoff goal | the outlines at freeze, 5,934.0 to 5,934.1 um2 and 53,642.6 to 53,642.9 um2 | 59.4 x 99.9 um = 5,934.1 um2, goal met | 272.16 x 197.1 um = 53,642.7 um2 (the goal came after top run 7 and has not been judged at the top) | same |
| static IR drop, signoff | 0.5% and 1.5% | 0.13% | 1.91% on VSS at one clock branch buffer (open, estimate) | 2a92caa partition run 11, 575b131 top run 7 and the power run below |
| power, signoff, workload run at TT | | 3.82 mW | 57.2 mW (estimate), 38.6 mW of it in macros: 23.0 mW for the ten SRAMs at the specification's figures and 4 x 3.90 mW for the partitions | 2a92caa partition run 11, `signoff run --only power,ir` with commit 537c9d9 on the route-6 top |
| capture skew per port | 40 ps at SS and FF | 1.4 to 2.1 ps | up to 2.7 ps (flat) | 953189c and 575b131, `make checks` on partition run 10 and top run 7 |
| rx_clk insertion | 350 ps | 146.3 ps at SS to all rx flops, 60.5 ps to the capture flops | 163.8 ps at SS to all rx flops, 80.0 ps to the capture flops (flat) | same |
| core_clk insertion and skew | 350, 595, 80 and 100 ps | 190.8 to 221.8 ps at SS inside the partition (clock-tree stage) | top flops 266.0 to 320.0 ps at SS, SRAMs 280.9 to 302.9 ps, partitions 305.4 to 370.6 ps, skew 54.1 ps in the top with the SRAMs and 104.6 ps across the hierarchy (flat, fails 100 ps at SS, passes at FF) | same |
| utilization | 58% in the partition | 57.8% routed (3,204.4 um2 of cells) | 74.1% of the core with macros (8,855.9 um2 of its own cells) | 2a92caa partition run 11, 575b131 top run 7 |
| channels between partitions | at most 12 um | | 10.82 um | routed floorplan check, top run 7 |
| SLVT share | at most 25% | 3.1% | 6.8% of its own, 4.6% over all levels (flat) | `make checks` on partition run 10 and top run 7 |
| cells | 22,000 and 16,000 (estimates) | 20,840 placed and routed | 56,442 placed and routed of its own, 139,298 over all levels with route-6's partition | 2a92caa partition run 11, 575b131 top run 7 |
| logic cells after synthesis | at most 66,000 and 48,000 (1.5 x 44,000 and 32,000) | 18,128 | 46,849 | same |
| output throughput | at least 1,000 words per 1,000 cycles | | 1,000 | bench workload run, top run 7 |
| frames of known streams dropped | 0 | | 0 | same |
| bench runs, RTL and gate level | all pass | 12 of 12 on RTL, 24 of 24 at gate level | 12 of 12 on RTL, 24 of 24 at gate level | 2a92caa partition run 11, 575b131 top run 7 |
| mutants caught | 85% of 30, 70% of 20 | 93.3%, 90% | 90%, 80% | same |
| coverage | 90% of lines and branches | 99.5% lines, 98.2% branches | 99.3% lines, 98.9% branches | same |
| scan shift through every chain | all pass | 2 of 2 chains | 10 of 10 chains | `make checks` on partition run 10 and top run 7 |
| flat timing across the hierarchy | no negative slack | | func setup +34.4 ps at SS and hold +2.8 ps at FF, shift hold +3.9 ps at FF | same |
| reset simulation, four-state | no control output unknown | | pass | same |

The top's power of 87.1 mW in runs 7 and 8 counted each SRAM twice, once from its Liberty view and once at the
specification's figure. Since commit 537c9d9 the sign-off reads the SRAMs through views without power groups
(`make sram-power-views`), and the route-6 top reads 57.2 mW, with VSS still at 1.91% and VDD at 0.76%.
runs/signoff.csv holds the figures that `signoff run --record` wrote for the last recorded run of each level.

## Status

`cfe_port` is **signed off**. Partition sign-off run 11 (`signoff run signoff/cfe_port.toml --record`) gave
SIGNOFF PASS with 27 checks passed, on the layout built with the flow of commit 2a92caa (layer RC from the
routed top's extraction, repair wires limited to 90 um). The flow has changed since (commits 079ed42 and
bf13db9), so the rebuild now running takes the partition through its clock tree and later stages again, and
that layout is to be signed off in turn.

`cfe_top` is **not signed off**. Its last full sign-off, top run 8 on the route-6 layout, is OPEN with 27 checks
passed and two items open in signoff/pending (slew and static drop). The project's clock-insertion check fails
on the skew across the hierarchy. The top is being rebuilt (route-7) around the new partition, and its column
keeps route-6's figures until that build is signed off.

The design is signed off once one `make signoff` gives SIGNOFF PASS at both levels and every project check
passes, which has not happened yet. The RTL is frozen, with the outlines of 59.4 x 99.9 um for `cfe_port` and
272.16 x 197.1 um for `cfe_top` (runs/history.rst).

## What is open

| item | figure | row in signoff/pending | detail |
|---|---|---|---|
| top slew on long nets | 19 pins at SS up to 0.570 ns against 0.32 ns | `cfe_top:electrical` | runs/route-6.rst, runs/history.rst |
| top static drop | 1.91% on VSS against 1.5% at `clock_branch_u_port0` (estimate) | `cfe_top:ir` | same |
| core_clk skew across the hierarchy | 104.6 ps at SS against 100 ps (`make check-clock-insertion`) | none yet | runs/history.rst |
| partition's Liberty view across the boundary | optimistic by up to 55.5 ps (setup) and 21.3 ps (hold) at SS against flat timing (`make handoff-liberty-check`) | none yet | doc/integration.rst, "Hand-off views" |
| the top's TT view | lacked every arc through a partition on route-6, so `make handoff` fails at `cfe_top` (flow fixed in commit 490ad04) | none, fixed in the next build | same |

## Known weaknesses

Each is detailed in runs/history.rst, and the surviving mutants in runs/top-mutants.rst.

- Seven mutants of the top survive (4, 6, 19, 101, 105, 106 and 109). Within the specification's clock rates and reset
  lengths no test through the ports can kill any of them.
- Four mutants of the partition survive (20, 23, 102 and 108, partition runs 10 and 11) and have not been analysed.
- The ingress FIFO's reset handshake has no formal proof.
- With the output stalled, the bench checks the OVERFLOW and POOL_DROP counters as ranges.
- The scan shift simulation runs two-state, so it cannot see an unknown at `scan_out`.
- The top's crossing of each rx reset into its partition is listed, not verified, by the sign-off.
- The flat scripts join the two levels' extractions by instance path.
- The routed floorplan check finds some synchronizer first stages by name alone.
- The ECO swaps flavours only, so it can neither add cells nor strengthen an SLVT driver.
- The top's tree-stage fixes of route-6 were each judged on one placement.
- Slew before detailed routing is judged on estimated wires, and the 90 um wire limit has not been tried on the top
  yet.
- The partition's Liberty view is optimistic across the boundary, so those paths must be timed flat.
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
